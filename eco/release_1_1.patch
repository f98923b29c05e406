diff --git a/model/fdn_model.py b/model/fdn_model.py
index 86b548d..e872948 100644
--- a/model/fdn_model.py
+++ b/model/fdn_model.py
@@ -19,6 +19,7 @@ KIND_CFG_HI = 4
 
 REG_SLOT_EN = 0
 REG_RATE = 1
+REG_MUTE = 2
 
 # coefficient word fields, (word, half) with half 0 = bits 31:0
 COEF_B = (0, 0)
@@ -132,6 +133,10 @@ def pack_return(slot, phase, overflow, left, right):
         | ((right & MASK32) << 32) | (left & MASK32)
 
 
+def silenced(beat):
+    return beat & ~MASK64
+
+
 def pack_beat(slot, kind, payload):
     return ((slot & 7) << 37) | ((kind & 31) << 32) | (payload & MASK32)
 
@@ -150,6 +155,7 @@ class FdnModel:
         self.coef = [0] * TABLE_WORDS
         self.state = [0] * TABLE_WORDS
         self.enabled = [False] * SLOTS
+        self.muted = [False] * SLOTS
         self.rate = 0
         self.time = [0] * SLOTS
         self.pending_left = [None] * SLOTS
@@ -158,6 +164,8 @@ class FdnModel:
         self.packet_addr = 0
         self.packet_low = 0
         self.last_lines = None
+        self.deferred = False
+        self.in_flight = []
 
     @property
     def length(self):
@@ -179,7 +187,11 @@ class FdnModel:
                 return []
             left = self.pending_left[slot]
             self.pending_left[slot] = None
-            return [self.slot_sample(slot, signed(left, 32), signed(payload, 32))]
+            raw = self.slot_sample(slot, signed(left, 32), signed(payload, 32))
+            if self.deferred:
+                self.in_flight.append(raw)
+                return []
+            return [self.enter_fifo(raw)]
 
         if kind == KIND_CFG_ADDR:
             self.packet_stage = 1
@@ -213,6 +225,8 @@ class FdnModel:
             self.set_enable(slot, value)
         elif number == REG_RATE:
             self.set_rate(value)
+        elif number == REG_MUTE:
+            self.set_mute(slot, value)
 
     def set_enable(self, slot, value):
         if not value:
@@ -240,6 +254,26 @@ class FdnModel:
         self.rate = value
         self.full_clear()
 
+    # Kept across SLOT_EN and RATE writes and their clears
+    def set_mute(self, slot, value):
+        if self.rate and slot >= 4:
+            return
+        self.muted[slot] = bool(value)
+
+    # The MUTE bit is read as a return enters the FIFO. With deferred set,
+    # returns wait in in_flight until the caller enters them, so that a
+    # MUTE write can be placed before or after the entry of a return that
+    # was computed earlier in stream order.
+    def enter_fifo(self, raw):
+        slot = (raw >> 69) & 7
+        return silenced(raw) if self.muted[slot] else raw
+
+    def enter_returns(self, count=None):
+        count = len(self.in_flight) if count is None else count
+        entered = [self.enter_fifo(raw) for raw in self.in_flight[:count]]
+        del self.in_flight[:count]
+        return entered
+
     def full_clear(self):
         for bank in self.banks:
             for addr in range(BANK_WORDS):
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 274ae68..a6f3043 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -12,12 +12,12 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from fdn_model import (FdnModel, pack_beat, sat, MASK32, LINES,
+from fdn_model import (FdnModel, pack_beat, sat, MASK32, MASK64, LINES,
                        KIND_LEFT, KIND_RIGHT, KIND_CFG_ADDR, KIND_CFG_LO,
-                       KIND_CFG_HI, REG_SLOT_EN, REG_RATE)
+                       KIND_CFG_HI, REG_SLOT_EN, REG_RATE, REG_MUTE)
 
 OUTPUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)),
-                          "..", "tests", "cases", "vectors")
+                          "..", "eco", "vectors")
 
 OP_BEAT = 0x00
 OP_IDLE = 0x01
@@ -30,6 +30,9 @@ OP_JTAG = 0x07
 OP_JTAGEXP = 0x08
 OP_CHECKPT = 0x09
 OP_ARMRESET = 0x0A
+OP_PLACE = 0x0B
+OP_WAITCOEF = 0x0C
+OP_WAITSLOT = 0x0D
 OP_END = 0xFF
 
 # RESET data [15:8] also pulses jtag_trst_n for that many TCK cycles.
@@ -37,6 +40,10 @@ OP_END = 0xFF
 # after the Update-DR of the next DR shift, so that it can land inside the
 # MBIST request crossing. JTAGEXP compares the low arg bits of the capture
 # of the preceding DR shift or, after an MBIST action, the final status.
+# PLACE offers its beat so that it is accepted arg cycles before the
+# return of the slot's oldest pair still due enters the FIFO, from the
+# latency that the bench measured on the slot's last return into an empty
+# FIFO.
 
 JTAG_TRST = 0
 JTAG_IR = 1
@@ -48,11 +55,12 @@ IR_MBIST_CTRL = 0x4
 IR_MBIST_STATUS = 0x5
 IR_BYPASS = 0xF
 
-IDCODE = 0x1FDC00A3
+IDCODE = 0x2FDC00A3
 MBIST_ALL = 0x7FE
 MBIST_STATE = 1 << 10
 FLAG_CHECK_ALL = 0x3
 FLAG_OPTIONAL = 0x4
+FLAG_MUTED = 0x8
 JTAG_IDLE = 5
 JTAG_BACKGROUND = 1 << 35
 JTAG_WAIT = 15
@@ -67,6 +75,10 @@ FRAME_96K = 896
 CLEAR_CYCLES = 2048
 SLOT_SAMPLE_CYCLES = 168
 
+# An unmute at least this many cycles after the last coefficient packet
+# follows every queued write (interface specification, section 3.2).
+UNMUTE_WAIT = 1568
+
 
 # ----------------------------------------------------------------------
 # Number formats
@@ -231,20 +243,54 @@ class Run:
         self.returns = 0
         self.count_known = True
         self.audio = {}
+        self.model.deferred = True
+        self.holding = False
+        self.entries = []
 
     # stimulus words
     def op(self, code, arg=0, data=0):
         self.stim.append((code << 56) | ((arg & 0xFFFF) << 40) | (data & ((1 << 40) - 1)))
 
     # An optional return may be missing, and it is left out of the count.
-    def beat(self, slot, kind, payload, optional=False):
+    def beat(self, slot, kind, payload, optional=False, code=OP_BEAT, arg=0):
         data = pack_beat(slot, kind, payload)
-        self.op(OP_BEAT, 0, data)
-        flags = FLAG_CHECK_ALL | (FLAG_OPTIONAL if optional else 0)
-        for value in self.model.beat(data):
-            self.expected.append((self.sync << 88) | (flags << 80) | value)
+        self.op(code, arg, data)
+        self.model.beat(data)
+        if optional:
+            self.enter(optional=True)
+        elif not self.holding:
+            self.enter()
+
+    # Returns enter the FIFO, and take the MUTE bit of their slot, in the
+    # stream order of the model. While holding, the caller enters them.
+    # A nonzero distance asks the bench to check that the return entered
+    # exactly that many cycles after the slot's last MUTE write was passed on.
+    def enter(self, count=None, distance=0, optional=False):
+        in_flight = self.model.in_flight
+        count = len(in_flight) if count is None else count
+        for raw in in_flight[:count]:
+            slot = (raw >> 69) & 7
+            muted = self.model.muted[slot]
+            flags = FLAG_CHECK_ALL | (FLAG_OPTIONAL if optional else 0) \
+                | (FLAG_MUTED if muted else 0)
+            value = self.model.enter_fifo(raw)
+            self.expected.append((self.sync << 88) | (flags << 80) | (distance << 72) | value)
+            self.entries.append((slot, muted, raw))
             if not optional:
                 self.returns += 1
+        del in_flight[:count]
+
+    # muted and unmuted returns with data of one slot since a mark
+    def tally(self, slot, mark):
+        entries = [entry for entry in self.entries[mark:] if entry[0] == slot and entry[2] & MASK64]
+        muted = sum(1 for entry in entries if entry[1])
+        return muted, len(entries) - muted
+
+    def expect_tally(self, slot, mark, muted=0, plain=0):
+        have = self.tally(slot, mark)
+        if have[0] < muted or have[1] < plain:
+            raise SystemExit(f"{self.name}: slot {slot} has {have[0]} muted and {have[1]} "
+                             f"unmuted returns with data, the run needs {muted} and {plain}")
 
     def idle(self, cycles):
         while cycles > 0:
@@ -281,6 +327,7 @@ class Run:
 
     def after_reset(self):
         self.model.reset()
+        self.model.deferred = True
         self.sync += 1
         self.count_known = False
         self.op(OP_EXPSYNC, 0, self.sync)
@@ -313,7 +360,11 @@ class Run:
                 | (JTAG_BACKGROUND if background else 0))
         self.op(OP_JTAGEXP, 13, status)
         if not background:
-            self.model.mbist()
+            self.mbist_end()
+
+    def mbist_end(self):
+        self.model.mbist()
+        self.model.deferred = True
 
     # configuration
     def write_word(self, slot, addr, word, splits=None):
@@ -331,12 +382,21 @@ class Run:
     def write_reg(self, slot, number, value):
         self.write_word(slot, 0x80000000 | number, value & 1)
 
+    def place(self, lead, slot, kind, payload):
+        self.beat(slot, kind, payload, code=OP_PLACE, arg=lead)
+
     def enable(self, slot, value=1):
         self.write_reg(slot, REG_SLOT_EN, value)
 
     def set_rate(self, value):
         self.write_reg(0, REG_RATE, value)
 
+    # Waiting for the slot's returns puts the write ahead of the entry of
+    # every later return of the slot and behind every earlier one.
+    def mute(self, slot, value=1):
+        self.op(OP_WAITSLOT, slot)
+        self.write_reg(slot, REG_MUTE, value)
+
     def load_preset(self, slot, preset):
         for line, word, value in preset_words(preset):
             self.write_coef(slot, line, word, value)
@@ -782,7 +842,7 @@ def run_mbist_pass():
         run.idle(MBIST_CROSSING + offset)
         run.beat(0, KIND_RIGHT, right, optional=True)
         run.jtag_wait()
-        run.model.mbist()
+        run.mbist_end()
     run.checkpoint(3)
 
     configure(run, (1,), presets)
@@ -812,6 +872,194 @@ def run_mbist_fail():
     return run
 
 
+# The pair's return enters an empty FIFO in cycle e, and the MUTE CFG_HI
+# is accepted in cycle e - lead and passed on in e - lead + 1. The return
+# takes the new bit exactly when it enters two or more cycles after the
+# pass-on, so from a lead of 3 on. Beats of extra stand between the pair
+# and the MUTE packet, and returns of their pairs enter after the write.
+def placed_mute(run, slot, value, lead, extra=None):
+    if run.model.muted[slot] == bool(value):
+        raise SystemExit(f"{run.name}: MUTE {value} of slot {slot} changes nothing")
+    run.holding = True
+    run.audio_pair(slot)
+    if extra:
+        extra()
+    run.beat(slot, KIND_CFG_ADDR, 0x80000000 | REG_MUTE)
+    run.beat(slot, KIND_CFG_LO, value)
+    distance = lead - 1
+    mark = len(run.entries)
+    if distance < 2:
+        run.enter(1, distance)
+    run.place(lead, slot, KIND_CFG_HI, 0)
+    if distance >= 2:
+        run.enter(1, distance)
+    run.holding = False
+    run.enter()
+
+    raw = run.entries[mark][2]
+    if raw & MASK32 == 0 or (raw >> 32) & MASK32 == 0:
+        raise SystemExit(f"{run.name}: placed return of slot {slot} has a zero side")
+
+
+def run_return_mute():
+    run = Run("return_mute", "MUTE writes placed one and two cycles before the entry "
+              "of a return, into an empty FIFO, behind aout_ready low and with coefficient "
+              "writes queued, the unmute after a coefficient load, muted slots beside "
+              "running ones, across enables, rate changes, MBIST and rst_n", seed=11201)
+    rng = run.rng
+    presets = {slot: reverb_preset(rng, 0) for slot in range(8)}
+    spares = {slot: reverb_preset(rng, 0) for slot in range(8)}
+    configure(run, range(3), presets)
+    cases = ((1, 2), (0, 2), (1, 3), (0, 3))
+
+    # one slot muted while two run
+    back_to_back(run, range(3), 8)
+    mark = len(run.entries)
+    back_to_back(run, (0, 2), 1)
+    run.mute(1)
+    back_to_back(run, range(3), 6)
+    run.expect_tally(1, mark, muted=6)
+    run.expect_tally(0, mark, plain=7)
+    back_to_back(run, (0, 2), 1)
+    mark = len(run.entries)
+    run.mute(1, 0)
+    back_to_back(run, range(3), 4)
+    run.expect_tally(1, mark, plain=4)
+    run.checkpoint(1)
+
+    # boundary into an empty FIFO, latency first measured on a lone pair
+    run.drain()
+    run.idle(200)
+    run.audio_pair(0)
+    run.drain()
+    for value, lead in cases:
+        run.idle(200)
+        placed_mute(run, 0, value, lead)
+        run.drain()
+    run.checkpoint(2)
+
+    # boundary with aout_ready low, a second return queued behind
+    def queued_pair():
+        run.idle(50)
+        run.audio_pair(2)
+
+    run.idle(200)
+    run.audio_pair(2)
+    run.drain()
+    for value, lead in cases:
+        run.idle(200)
+        run.aout_mode(2, hold=500)
+        placed_mute(run, 2, value, lead, queued_pair)
+        run.drain()
+    run.checkpoint(3)
+
+    # boundary with three coefficient writes queued behind a later pair
+    def queued_writes():
+        run.idle(100)
+        run.audio_pair(1)
+        for line in range(3):
+            run.write_coef(1, line, 7, preset_words(spares[1])[line * 8 + 7][2])
+
+    for value, lead in cases:
+        run.idle(200)
+        placed_mute(run, 0, value, lead, queued_writes)
+        run.drain()
+    run.checkpoint(4)
+
+    # coefficient load of a muted slot, unmute after the wait
+    mark = len(run.entries)
+    run.mute(2)
+    back_to_back(run, (0, 2), 2)
+    for index, (line, word, value) in enumerate(preset_words(spares[2])):
+        run.write_coef(2, line, word, value)
+        if index % 16 == 15:
+            back_to_back(run, (0, 2), 1)
+    back_to_back(run, (0, 2), 2)
+    run.expect_tally(2, mark, muted=10)
+    mark = len(run.entries)
+    run.op(OP_WAITSLOT, 2)
+    run.beat(2, KIND_CFG_ADDR, 0x80000000 | REG_MUTE)
+    run.beat(2, KIND_CFG_LO, 0)
+    run.op(OP_WAITCOEF, UNMUTE_WAIT - 1)
+    run.beat(2, KIND_CFG_HI, 0)
+    back_to_back(run, (0, 2), 6)
+    run.expect_tally(2, mark, plain=6)
+    run.checkpoint(5)
+
+    # muted while disabled, then enabled, disabled and enabled again
+    mark = len(run.entries)
+    run.mute(3)
+    run.load_preset(3, presets[3])
+    run.enable(3)
+    back_to_back(run, (0, 3), 10)
+    run.drain()
+    run.enable(3, 0)
+    run.enable(3)
+    back_to_back(run, (0, 3), 10)
+    run.expect_tally(3, mark, muted=10)
+    mark = len(run.entries)
+    run.mute(3, 0)
+    back_to_back(run, (0, 3), 4)
+    run.expect_tally(3, mark, plain=4)
+    run.checkpoint(6)
+
+    # rate change with slots muted; slots 4 to 7 ignore MUTE at 96 kHz
+    run.mute(6)
+    run.mute(2)
+    run.drain()
+    for slot in range(4):
+        run.enable(slot, 0)
+    run.set_rate(1)
+    run.mute(5)
+    run.mute(6, 0)
+    run.enable(0)
+    run.enable(2)
+    mark = len(run.entries)
+    back_to_back(run, (0, 2), 10)
+    run.expect_tally(2, mark, muted=6)
+    run.expect_tally(0, mark, plain=6)
+    run.drain()
+    run.enable(0, 0)
+    run.enable(2, 0)
+    run.set_rate(0)
+    run.load_preset(5, presets[5])
+    run.load_preset(6, presets[6])
+    run.enable(5)
+    run.enable(6)
+    mark = len(run.entries)
+    back_to_back(run, (5, 6), 10)
+    run.expect_tally(5, mark, plain=6)
+    run.expect_tally(6, mark, muted=6)
+    run.checkpoint(7)
+
+    # the end of an MBIST run unmutes
+    run.drain()
+    run.jtag_mbist(MBIST_STATE, 0x002)
+    configure(run, (6,), presets)
+    mark = len(run.entries)
+    back_to_back(run, (6,), 8)
+    run.expect_tally(6, mark, plain=4)
+    run.checkpoint(8)
+
+    # rst_n with slots muted, then a MUTE packet from the first cycle after it
+    configure(run, (0, 1, 4), presets)
+    run.mute(0)
+    run.mute(4)
+    mark = len(run.entries)
+    back_to_back(run, (0, 1, 4), 8)
+    run.expect_tally(4, mark, muted=4)
+    run.expect_tally(1, mark, plain=4)
+    run.reset(4)
+    run.write_reg(4, REG_MUTE, 1)
+    configure(run, (0, 4), presets)
+    mark = len(run.entries)
+    back_to_back(run, (0, 4), 10)
+    run.expect_tally(0, mark, plain=6)
+    run.expect_tally(4, mark, muted=6)
+    run.end()
+    return run
+
+
 RUNS = {
     "workload": run_workload,
     "rate96": run_rate96,
@@ -824,6 +1072,7 @@ RUNS = {
     "jtag_resets": run_jtag_resets,
     "mbist_pass": run_mbist_pass,
     "mbist_fail": run_mbist_fail,
+    "return_mute": run_return_mute,
 }
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 7cfe91e..f3e91a1 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -254,6 +254,144 @@ phases = [(send_pair(model, 0, 0, 0)[0] >> 68) & 1 for _ in range(4)]
 check("phase bit", phases == [0, 1, 0, 1], str(phases))
 
 
+# ----------------------------------------------------------------------
+# MUTE register
+# ----------------------------------------------------------------------
+
+def mute(model, slot, value=1):
+    write_word(model, slot, 0x80000000 | fm.REG_MUTE, value)
+
+
+def reverb_slot(model, slot, seed):
+    local = random.Random(seed)
+    for line in range(16):
+        write_fields(model, slot, line, {
+            fm.COEF_B: local.randrange(3, 20) << 18, fm.COEF_DEPTH: 1 << 16,
+            fm.COEF_RATE: local.randrange(1 << 24, 1 << 28),
+            fm.COEF_GAIN_IN: local.randrange(-COEF_ONE // 4, COEF_ONE // 4),
+            fm.COEF_B0: COEF_ONE * 3 // 4, fm.COEF_B0P: COEF_ONE,
+            fm.COEF_GL: local.randrange(-COEF_ONE // 2, COEF_ONE // 2),
+            fm.COEF_GR: local.randrange(-COEF_ONE // 2, COEF_ONE // 2),
+        })
+    enable(model, slot)
+
+
+def noise_pairs(seed, count):
+    local = random.Random(seed)
+    return [(local.randrange(-ONE // 2, ONE // 2), local.randrange(-ONE // 2, ONE // 2))
+            for _ in range(count)]
+
+
+def same_state(first, second):
+    return (first.banks == second.banks and first.state == second.state
+            and first.time == second.time)
+
+
+# muted returns against a twin that is never muted
+plain = FdnModel()
+quiet = FdnModel()
+for model in (plain, quiet):
+    reverb_slot(model, 2, 21)
+    reverb_slot(model, 6, 22)
+mute(quiet, 2)
+check("mute sets slot bit", quiet.muted == [False, False, True] + [False] * 5)
+pairs = noise_pairs(23, 40)
+differ = 0
+for index, (left, right) in enumerate(pairs):
+    if index == 30:
+        mute(quiet, 2, 0)
+    for slot in (2, 6):
+        want = send_pair(plain, slot, left, right)[0]
+        got = send_pair(quiet, slot, left, right)[0]
+        if slot == 2 and index < 30:
+            differ += want & fm.MASK64 != 0
+            check(f"muted return {index}", got == want & ~fm.MASK64, f"{got:018x} {want:018x}")
+        else:
+            check(f"running return {slot} {index}", got == want, f"{got:018x} {want:018x}")
+check("muted returns carried data", differ > 20, str(differ))
+check("muted slot keeps running", same_state(plain, quiet))
+
+# slot, phase and overflow of a muted return
+model, beat = preload_run({line: three_quarter for line in range(16)})
+mute(model, 2)
+for line in range(16):
+    poke_line(model, 2, line, 255, three_quarter)
+quiet_beat = send_pair(model, 2, 0, 0)[0]
+check("muted overflow kept", (quiet_beat >> 67) & 1 and quiet_beat & fm.MASK64 == 0
+      and quiet_beat >> 69 == 2, f"{quiet_beat:018x}")
+
+model = FdnModel()
+write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
+reverb_slot(model, 1, 24)
+mute(model, 1)
+phases = [send_pair(model, 1, 5, 5)[0] for _ in range(4)]
+check("muted phase kept", [(beat >> 68) & 1 for beat in phases] == [0, 1, 0, 1]
+      and all(beat & fm.MASK64 == 0 for beat in phases))
+
+# register 3 stays unused
+model = FdnModel()
+write_word(model, 4, 0x80000000 | 3, 1)
+check("register 3 ignored", not any(model.muted) and not any(model.enabled) and model.rate == 0)
+
+# kept across SLOT_EN, RATE and their clears, cleared by reset and MBIST
+model = FdnModel()
+mute(model, 3)
+reverb_slot(model, 3, 25)
+enable(model, 3, 0)
+enable(model, 3)
+check("mute kept across enable", model.muted[3])
+enable(model, 3, 0)
+write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
+check("mute kept across rate", model.rate == 1 and model.muted[3])
+mute(model, 5)
+mute(model, 3, 0)
+mute(model, 3)
+check("96 kHz mute of slot 5 ignored", not model.muted[5] and model.muted[3])
+model.rate = 0
+mute(model, 6)
+write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
+mute(model, 6, 0)
+write_word(model, 0, 0x80000000 | fm.REG_RATE, 0)
+check("96 kHz unmute of slot 6 ignored", model.rate == 0 and model.muted[6])
+model.reset()
+check("reset unmutes", not any(model.muted))
+mute(model, 0)
+mute(model, 7)
+model.mbist()
+check("MBIST end unmutes", not any(model.muted))
+
+# packet rules apply to MUTE packets
+model = FdnModel()
+model.beat(pack_beat(4, fm.KIND_CFG_ADDR, 0x80000000 | fm.REG_MUTE))
+model.beat(pack_beat(4, fm.KIND_CFG_HI, 0))
+model.beat(pack_beat(4, fm.KIND_CFG_LO, 1))
+check("mute needs its CFG_LO first", not model.muted[4])
+model.beat(pack_beat(1, fm.KIND_CFG_HI, 0))
+check("mute takes the CFG_ADDR slot", model.muted[4] and not model.muted[1])
+
+# the bit is read as a return enters the FIFO
+model = FdnModel()
+reverb_slot(model, 0, 26)
+for left, right in noise_pairs(27, 12):
+    send_pair(model, 0, left, right)
+model.deferred = True
+check("deferred return waits", send_pair(model, 0, 1 << 28, 1 << 27) == [])
+mute(model, 0)
+entered = model.enter_returns()
+check("return entering after a mute", len(entered) == 1 and entered[0] & fm.MASK64 == 0
+      and model.in_flight == [])
+send_pair(model, 0, 1 << 28, 1 << 27)
+mute(model, 0, 0)
+entered = model.enter_returns()[0]
+check("return entering after an unmute", entered & fm.MASK64 != 0)
+send_pair(model, 0, 1 << 28, 1 << 27)
+entered = model.enter_returns()[0]
+mute(model, 0)
+check("return entered before a mute", entered & fm.MASK64 != 0)
+model.reset()
+check("reset drops returns in flight", model.in_flight == [] and not model.deferred)
+
+
 if failures:
     print(f"test_model: {len(failures)} check(s) failed")
     sys.exit(1)
diff --git a/rtl/ain_rx.sv b/rtl/ain_rx.sv
index 0cf775e..8f978a7 100644
--- a/rtl/ain_rx.sv
+++ b/rtl/ain_rx.sv
@@ -29,6 +29,7 @@ module ain_rx (
 
   output logic [7:0]  slot_en,
   output logic        rate,
+  output logic [7:0]  mute,
   output logic [7:0]  slot_clear_req,
   output logic        rate_clear_req
 );
@@ -61,6 +62,7 @@ module ain_rx (
 
   logic [7:0]  slot_en_q;
   logic        rate_q;
+  logic [7:0]  mute_q;
   logic [7:0]  slot_clear_req_q;
   logic        rate_clear_req_q;
 
@@ -210,20 +212,25 @@ module ain_rx (
   logic slot_enable;
   logic slot_disable;
   logic rate_change;
+  logic mute_write;
+  logic mute_change;
 
   assign enable_write = register_write & (packet_addr_q[1:0] == 2'd0);
   assign rate_write   = register_write & (packet_addr_q[1:0] == 2'd1);
+  assign mute_write   = register_write & (packet_addr_q[1:0] == 2'd2);
 
   // Slots 4 to 7 do not exist at 96 kHz
   assign slot_enable  = enable_write & packet_low_q[0] & ~slot_en_q[packet_slot_q]
                       & ~(rate_q & packet_slot_q[2]);
   assign slot_disable = enable_write & ~packet_low_q[0];
   assign rate_change  = rate_write & (slot_en_q == 8'd0) & (packet_low_q[0] != rate_q);
+  assign mute_change  = mute_write & ~(rate_q & packet_slot_q[2]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slot_en_q        <= 8'd0;
       rate_q           <= 1'b0;
+      mute_q           <= 8'd0;
       slot_clear_req_q <= 8'd0;
       rate_clear_req_q <= 1'b0;
     end else begin
@@ -232,6 +239,7 @@ module ain_rx (
       if (disable_all) begin
         slot_en_q <= 8'd0;
         rate_q    <= 1'b0;
+        mute_q    <= 8'd0;
       end else begin
         if (slot_enable) begin
           slot_en_q[packet_slot_q]        <= 1'b1;
@@ -244,12 +252,16 @@ module ain_rx (
           rate_q           <= packet_low_q[0];
           rate_clear_req_q <= 1'b1;
         end
+        if (mute_change) begin
+          mute_q[packet_slot_q] <= packet_low_q[0];
+        end
       end
     end
   end
 
   assign slot_en        = slot_en_q;
   assign rate           = rate_q;
+  assign mute           = mute_q;
   assign slot_clear_req = slot_clear_req_q;
   assign rate_clear_req = rate_clear_req_q;
 
diff --git a/rtl/fdn_core.sv b/rtl/fdn_core.sv
index 3e5e7bf..e5fb13d 100644
--- a/rtl/fdn_core.sv
+++ b/rtl/fdn_core.sv
@@ -88,6 +88,7 @@ module fdn_core #(
   logic                  cfg_allowed;
   logic [7:0]            slot_en;
   logic                  rate;
+  logic [7:0]            mute;
   logic [7:0]            slot_clear_req;
   logic                  rate_clear_req;
 
@@ -210,6 +211,7 @@ module fdn_core #(
     .cfg_take       (cfg_take),
     .slot_en        (slot_en),
     .rate           (rate),
+    .mute           (mute),
     .slot_clear_req (slot_clear_req),
     .rate_clear_req (rate_clear_req)
   );
@@ -621,6 +623,7 @@ module fdn_core #(
     .push_slot    (push_slot),
     .push_phase   (push_phase),
     .push_clipped (had_clipped),
+    .mute         (mute),
     .aout_valid   (aout_valid),
     .aout_data    (aout_data),
     .aout_ready   (aout_ready)
diff --git a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
index 8443709..d2d94ac 100644
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -43,7 +43,7 @@ module jtag_tap (
   localparam logic [3:0]  INSTR_MBIST_CTRL   = 4'b0100;
   localparam logic [3:0]  INSTR_MBIST_STATUS = 4'b0101;
   localparam logic [3:0]  IR_CAPTURE         = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE       = 32'h1FDC00A3;
+  localparam logic [31:0] IDCODE_VALUE       = 32'h2FDC00A3;
 
   // ====================================================================
   // Reset
diff --git a/rtl/out_tx.sv b/rtl/out_tx.sv
index b75adb2..077d1e4 100644
--- a/rtl/out_tx.sv
+++ b/rtl/out_tx.sv
@@ -20,6 +20,7 @@ module out_tx (
   input  logic [2:0]         push_slot,
   input  logic               push_phase,
   input  logic               push_clipped,
+  input  logic [7:0]         mute,
 
   output logic               aout_valid,
   output logic [71:0]        aout_data,
@@ -97,6 +98,7 @@ module out_tx (
   logic [2:0]  push_slot_q;
   logic        push_phase_q;
   logic        push_clipped_q;
+  logic        muted;
   logic [71:0] beat;
 
   always_ff @(posedge clk) begin
@@ -115,9 +117,14 @@ module out_tx (
     end
   end
 
+  // Muted at the entry write, because a beat already queued must keep its data
+  assign muted = mute[push_slot_q];
+
   assign beat = {push_slot_q, push_phase_q,
                  push_clipped_q | left_round_q[32] | right_round_q[32],
-                 3'b000, right_round_q[31:0], left_round_q[31:0]};
+                 3'b000,
+                 right_round_q[31:0] & ~{32{muted}},
+                 left_round_q[31:0] & ~{32{muted}}};
 
   // ====================================================================
   // FIFO
diff --git a/tb/fdn_core_tb.sv b/tb/fdn_core_tb.sv
index 3996723..2e2c738 100644
--- a/tb/fdn_core_tb.sv
+++ b/tb/fdn_core_tb.sv
@@ -3,7 +3,7 @@
 // Self-checking top-level testbench of fdn_core
 // ======================================================================
 //
-// Stimulus word, tests/cases/vectors/<test>.stim.hex, 64 bits
+// Stimulus word, eco/vectors/<test>.stim.hex, 64 bits
 //   [63:56] op  [55:40] arg  [39:0] data
 //   00 BEAT      offer ain_data = data until it is accepted
 //   01 IDLE      ain_valid low for arg cycles
@@ -31,12 +31,21 @@
 //   09 CHECKPT   print arg
 //   0A ARMRESET  RESET of arg cycles at phase data[3:0], data[31:16] + 1
 //                rising edges of clk after the next Update-DR
+//   0B PLACE     offer ain_data = data so that it is accepted arg cycles
+//                before the return of the oldest pair of slot data[39:37]
+//                still due enters the FIFO, predicted from the latency of
+//                the slot's last return into an empty FIFO
+//   0C WAITCOEF  wait until a beat offered next is accepted at least arg
+//                cycles after the last coefficient CFG_HI was passed on
+//   0D WAITSLOT  wait until every pair of slot arg has returned
 //   FF END       wait for every expected return, then finish
 //
-// Expected word, tests/cases/vectors/<test>.exp.hex, 96 bits
+// Expected word, eco/vectors/<test>.exp.hex, 96 bits
 //   [95:88] sync  [87:80] flags (0 overflow checked, 1 phase checked,
-//   2 optional)  [79:72] zero  [71:0] aout_data
+//   2 optional, 3 muted)  [79:72] distance  [71:0] aout_data
 //   An optional entry may be missing and is not counted by WAITRET or END.
+//   A nonzero distance is the number of cycles by which the return must
+//   enter an empty FIFO after the last MUTE write of its slot is passed on.
 // ======================================================================
 
 `timescale 1ns/1ps
@@ -51,7 +60,7 @@ module fdn_core_tb;
   localparam int EXP_DEPTH = 1 << 15;
   localparam int FRAME_LIMIT = 1 << 13;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1FDC00A3;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2FDC00A3;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
@@ -64,6 +73,7 @@ module fdn_core_tb;
   localparam int WATCHDOG_CYCLES = 60000;
   localparam int RUN_LIMIT_CYCLES = 4000000;
   localparam int POLL_LIMIT = 2000;
+  localparam string VECTOR_DIR = "eco/vectors/";
 
   // ====================================================================
   // Ports
@@ -199,6 +209,23 @@ module fdn_core_tb;
   bit ready_seen = 1;
   bit mbist_requested = 0;
 
+  // MUTE writes in the order they are passed on, -1 until then
+  int mute_slot [$];
+  bit mute_value [$];
+  int mute_accepted [$];
+  int mute_passed [$];
+  int coef_accepted = -1;
+  int coef_passed = -1;
+
+  // per-slot pair edges and the latency into an empty FIFO
+  int slot_pairs [8][$];
+  int slot_latency [8];
+  bit valid_before = 0;
+  bit head_shown = 0;
+  int head_first = 0;
+  bit head_exact = 0;
+  int timed_checked = 0;
+
   // frame checks
   int frame_length = 0;
   int frame_origin = -1;
@@ -236,11 +263,22 @@ module fdn_core_tb;
       slot_enabled[slot] = 0;
       left_pending[slot] = 0;
       slot_outstanding[slot] = 0;
+      slot_pairs[slot].delete();
     end
     rate_96 = 0;
     packet_state = 0;
     clear_from = -1;
     clear_to = -1;
+    mute_forget();
+  endfunction
+
+  function automatic void mute_forget();
+    mute_slot.delete();
+    mute_value.delete();
+    mute_accepted.delete();
+    mute_passed.delete();
+    coef_accepted = -1;
+    coef_passed = -1;
   endfunction
 
   function automatic void register_write(int edge_number);
@@ -267,6 +305,14 @@ module fdn_core_tb;
           clear_to = edge_number + CLEAR_CYCLES;
         end
       end
+      2: begin
+        if (slot_exists(slot)) begin
+          mute_slot.push_back(slot);
+          mute_value.push_back(value);
+          mute_accepted.push_back(edge_number);
+          mute_passed.push_back(-1);
+        end
+      end
       default: ;
     endcase
   endfunction
@@ -292,6 +338,7 @@ module fdn_core_tb;
           if (slot_outstanding[slot] > 0)
             disarm(edge_number);
           slot_outstanding[slot]++;
+          slot_pairs[slot].push_back(edge_number);
           pair_edge.push_back(edge_number);
           pair_slot.push_back(slot);
           frame = frame_of(edge_number);
@@ -316,8 +363,12 @@ module fdn_core_tb;
         disarm(edge_number);
         if (packet_state == 2) begin
           packet_state = 0;
-          if (packet_address[31])
+          if (packet_address[31]) begin
             register_write(edge_number);
+          end else begin
+            coef_accepted = edge_number;
+            coef_passed = -1;
+          end
         end
       end
       default: ;
@@ -333,17 +384,77 @@ module fdn_core_tb;
     return (beat & mask) == (entry[71:0] & mask);
   endfunction
 
+  // The MUTE bit of a slot in cycle at, which a write changes from the
+  // cycle after its CFG_HI is passed on
+  function automatic bit mute_bit(int slot, int at);
+    bit value = 0;
+    for (int index = 0; index < mute_slot.size(); index++)
+      if (mute_slot[index] == slot && mute_passed[index] >= 0 && mute_passed[index] + 1 <= at)
+        value = mute_value[index];
+    return value;
+  endfunction
+
+  // The bit is read in the cycle before the entry, which is known exactly
+  // for a return into an empty FIFO and bounded by its pair otherwise.
+  function automatic void check_mute(logic [71:0] beat, logic [95:0] entry, int pair_accepted);
+    int slot = int'(beat[71:69]);
+    int distance = int'(entry[79:72]);
+    int low;
+    int high = head_first;
+    bit value;
+    bit known = 1;
+    int last_pass = -1;
+
+    if (head_exact)
+      low = head_first;
+    else if (pair_accepted >= 0)
+      low = pair_accepted + 1;
+    else
+      low = -1;
+
+    value = mute_bit(slot, high - 1);
+    if (low >= 0 && mute_bit(slot, low - 1) != value)
+      known = 0;
+    for (int index = 0; index < mute_slot.size(); index++) begin
+      if (mute_slot[index] != slot || mute_passed[index] < 0)
+        continue;
+      if (mute_passed[index] < head_first)
+        last_pass = mute_passed[index];
+      if ((low < 0 || mute_passed[index] + 1 > low - 1) && mute_passed[index] + 1 <= high - 1
+          && mute_value[index] != value)
+        known = 0;
+    end
+    if (known && value != entry[83])
+      fail($sformatf("return %h of slot %0d entered the FIFO in cycles %0d to %0d with MUTE %0d, the vectors have %0d",
+                     beat, slot, low, high, value, entry[83]));
+
+    if (distance != 0) begin
+      timed_checked++;
+      if (!head_exact)
+        fail($sformatf("return %h of slot %0d is placed against a MUTE write but did not enter an empty FIFO",
+                       beat, slot));
+      else if (last_pass < 0 || head_first - last_pass != distance)
+        fail($sformatf("return %h of slot %0d entered in cycle %0d, %0d cycles after its MUTE write was passed on, the vectors place it %0d after",
+                       beat, slot, head_first, head_first - last_pass, distance));
+    end
+  endfunction
+
   function automatic void check_return(logic [71:0] beat, int edge_number);
     int slot = int'(beat[71:69]);
     int index;
     int frame;
     int pair_number;
     int bound;
+    int pair_accepted = -1;
     logic [71:0] want;
     logic [7:0] flags;
 
     returns_total++;
     note_progress();
+    if (slot_pairs[slot].size() > 0)
+      pair_accepted = slot_pairs[slot].pop_front();
+    if (head_exact && pair_accepted >= 0)
+      slot_latency[slot] = head_first - pair_accepted;
 
     // per-slot order against the expected entries of the current sync
     while (slot_queue[slot].size() > 0 && expected[slot_queue[slot][0]][95:88] < current_sync)
@@ -363,6 +474,7 @@ module fdn_core_tb;
       if (!return_matches(beat, expected[index]))
         fail($sformatf("return %0d of slot %0d is %h, expected %h (entry %0d)",
                        matched_current, slot, beat, want, index));
+      check_mute(beat, expected[index], pair_accepted);
       if (!flags[2]) begin
         matched_current++;
         remaining_current--;
@@ -482,6 +594,15 @@ module fdn_core_tb;
     if (clear_from >= 0 && upcoming >= clear_from && upcoming <= clear_to && ain_ready)
       fail("ain_ready high during the full clear of a rate change");
 
+    // a CFG_HI is passed on in the first cycle after its transfer with ain_ready high
+    if (rst_n && ain_ready) begin
+      for (int index = 0; index < mute_passed.size(); index++)
+        if (mute_passed[index] < 0 && upcoming > mute_accepted[index])
+          mute_passed[index] = upcoming;
+      if (coef_accepted >= 0 && coef_passed < 0 && upcoming > coef_accepted)
+        coef_passed = upcoming;
+    end
+
     // frame boundary: close the frame, arm the frame checks
     if (frame_origin >= 0 && upcoming > frame_origin && (upcoming - frame_origin) % frame_length == 0) begin
       frame = (upcoming - frame_origin) / frame_length;
@@ -514,14 +635,24 @@ module fdn_core_tb;
 
     // return transfer and the valid/ready rule
     if (rst_n) begin
+      if (aout_valid && !head_shown) begin
+        head_shown = 1;
+        head_first = upcoming;
+        head_exact = !valid_before;
+      end
       if (hold_seen && !(aout_valid && aout_data == hold_data))
         fail($sformatf("return %h changed or withdrawn while aout_ready was low", hold_data));
-      if (aout_valid && aout_ready)
+      if (aout_valid && aout_ready) begin
         check_return(aout_data, upcoming);
+        head_shown = 0;
+      end
       hold_seen = aout_valid && !aout_ready;
       hold_data = aout_data;
+      valid_before = aout_valid;
     end else begin
       hold_seen = 0;
+      head_shown = 0;
+      valid_before = 0;
     end
 
     // watchdog and end after a failure
@@ -753,6 +884,7 @@ module fdn_core_tb;
     end
     rate_96 = 0;
     packet_state = 0;
+    mute_forget();
     disarm(cycle + 1);
   endfunction
 
@@ -849,6 +981,38 @@ module fdn_core_tb;
     @(negedge clk);
   endtask
 
+  task automatic place_beat(input logic [39:0] beat, input int lead);
+    int slot = int'(beat[39:37]);
+    int target;
+
+    if (slot_pairs[slot].size() == 0 || slot_latency[slot] <= 0) begin
+      fail($sformatf("PLACE with no pair of slot %0d in flight or no latency measured", slot));
+      offer_beat(beat);
+      return;
+    end
+    target = slot_pairs[slot][0] + slot_latency[slot] - lead;
+    while (cycle + 1 < target) begin
+      note_progress();
+      @(negedge clk);
+    end
+    if (cycle + 1 > target || !ain_ready)
+      fail($sformatf("beat %h could not be accepted in cycle %0d", beat, target));
+    offer_beat(beat);
+  endtask
+
+  task automatic wait_coefficient(input int cycles);
+    if (coef_accepted < 0) begin
+      fail("WAITCOEF with no coefficient packet");
+      return;
+    end
+    while (coef_passed < 0)
+      @(negedge clk);
+    while (cycle + 1 < coef_passed + cycles) begin
+      note_progress();
+      @(negedge clk);
+    end
+  endtask
+
   task automatic go_idle();
     ain_valid = 1'b0;
     ain_data = {8'($urandom), $urandom};
@@ -884,6 +1048,8 @@ module fdn_core_tb;
     if (frames_checked > 0)
       $display("frames checked %0d, latency checked on %0d returns, least slack %0d cycles",
                frames_checked, latency_checked, latency_worst_slack);
+    if (timed_checked > 0)
+      $display("returns placed against a MUTE write %0d", timed_checked);
     if (frames_per_count > 0)
       $display("FIGURE slot_cycles %0d", slot_cycles);
     if (error_count == 0) begin
@@ -999,6 +1165,10 @@ module fdn_core_tb;
         8'h08: fail("JTAGEXP without a DR shift before it");
         8'h09: $display("checkpoint %0d at cycle %0d", arg, cycle);
         8'h0A: arm_reset(arg, int'(word[3:0]), int'(word[31:16]));
+        8'h0B: place_beat(word[39:0], arg);
+        8'h0C: wait_coefficient(arg);
+        8'h0D: while (slot_outstanding[arg & 7] > 0)
+          @(negedge clk);
         8'hFF: end_of_stimulus();
         default: fail($sformatf("unknown op %h", op));
       endcase
@@ -1028,8 +1198,8 @@ module fdn_core_tb;
       fail("no +test=NAME given");
       return;
     end
-    stim_path = {"tests/cases/vectors/", test_name, ".stim.hex"};
-    exp_path = {"tests/cases/vectors/", test_name, ".exp.hex"};
+    stim_path = {VECTOR_DIR, test_name, ".stim.hex"};
+    exp_path = {VECTOR_DIR, test_name, ".exp.hex"};
     if (!file_exists(stim_path) || !file_exists(exp_path)) begin
       fail($sformatf("missing vector file %s or %s", stim_path, exp_path));
       return;
@@ -1064,7 +1234,7 @@ module fdn_core_tb;
         if (sync == 0)
           remaining_current++;
       end
-      if (expected[index][79:72] != 0 || expected[index][66:64] != 0)
+      if (expected[index][66:64] != 0)
         fail($sformatf("expected entry %0d has nonzero reserved bits", index));
     end
     $display("test %s: %0d stimulus words, %0d expected returns", test_name, stim_count, expected_count);
