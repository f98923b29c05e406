#!/usr/bin/env python3
# ======================================================================
# gen_vectors.py
# Testbench stimulus and expected returns from the model
# ======================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fdn_model import (FdnModel, pack_beat, sat, MASK32, MASK64, LINES,
                       KIND_LEFT, KIND_RIGHT, KIND_CFG_ADDR, KIND_CFG_LO,
                       KIND_CFG_HI, REG_SLOT_EN, REG_RATE, REG_MUTE)

OUTPUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                          "..", "eco", "vectors")

OP_BEAT = 0x00
OP_IDLE = 0x01
OP_WAITRET = 0x02
OP_RESET = 0x03
OP_AOUTMODE = 0x04
OP_WAITFRAME = 0x05
OP_EXPSYNC = 0x06
OP_JTAG = 0x07
OP_JTAGEXP = 0x08
OP_CHECKPT = 0x09
OP_ARMRESET = 0x0A
OP_PLACE = 0x0B
OP_WAITCOEF = 0x0C
OP_WAITSLOT = 0x0D
OP_END = 0xFF

# RESET data [15:8] also pulses jtag_trst_n for that many TCK cycles.
# ARMRESET pulses rst_n for arg cycles, phase [7:0], at [31:16] clk cycles
# after the Update-DR of the next DR shift, so that it can land inside the
# MBIST request crossing. JTAGEXP compares the low arg bits of the capture
# of the preceding DR shift or, after an MBIST action, the final status.
# PLACE offers its beat so that it is accepted arg cycles before the
# return of the slot's oldest pair still due enters the FIFO, from the
# latency that the bench measured on the slot's last return into an empty
# FIFO.

JTAG_TRST = 0
JTAG_IR = 1
JTAG_DR = 2
JTAG_MBIST = 3

IR_IDCODE = 0x1
IR_MBIST_CTRL = 0x4
IR_MBIST_STATUS = 0x5
IR_BYPASS = 0xF

IDCODE = 0x2FDC00A3
MBIST_ALL = 0x7FE
MBIST_STATE = 1 << 10
FLAG_CHECK_ALL = 0x3
FLAG_OPTIONAL = 0x4
FLAG_MUTED = 0x8
JTAG_IDLE = 5
JTAG_BACKGROUND = 1 << 35
JTAG_WAIT = 15

# The request reaches the core about 190 cycles after the background
# MBIST action starts, so offsets from 184 on span its arrival.
MBIST_SWEEP = 10
MBIST_CROSSING = 184

FRAME_48K = 1792
FRAME_96K = 896
CLEAR_CYCLES = 2048
SLOT_SAMPLE_CYCLES = 168

# An unmute at least this many cycles after the last coefficient packet
# follows every queued write (interface specification, section 3.2).
UNMUTE_WAIT = 1568


# ----------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------

def q_coef(value):
    return sat(round(value * (1 << 29)), 32)


def q_sample(value):
    return sat(round(value * (1 << 31)), 32)


def q_delay(samples):
    return round(samples * (1 << 18))


def q_depth(samples):
    return round(samples * (1 << 16))


def q_rate(cycles):
    return round(cycles * (1 << 32)) & MASK32


def hadamard_gain(gains):
    out = []
    for i in range(LINES):
        total = 0.0
        for j, gain in enumerate(gains):
            total += -gain if bin(i & j).count("1") & 1 else gain
        out.append(total / 4)
    return out


# ----------------------------------------------------------------------
# Presets
# ----------------------------------------------------------------------

def shelf(kind, gain_db, corner_hz, sample_hz):
    amp = 10 ** (gain_db / 40)
    omega = 2 * math.pi * corner_hz / sample_hz
    cosw = math.cos(omega)
    alpha = math.sin(omega) / 2 * math.sqrt(2)
    root = 2 * math.sqrt(amp) * alpha
    if kind == "low":
        b0 = amp * ((amp + 1) - (amp - 1) * cosw + root)
        b1 = 2 * amp * ((amp - 1) - (amp + 1) * cosw)
        b2 = amp * ((amp + 1) - (amp - 1) * cosw - root)
        a0 = (amp + 1) + (amp - 1) * cosw + root
        a1 = -2 * ((amp - 1) + (amp + 1) * cosw)
        a2 = (amp + 1) + (amp - 1) * cosw - root
    else:
        b0 = amp * ((amp + 1) + (amp - 1) * cosw + root)
        b1 = -2 * amp * ((amp - 1) + (amp + 1) * cosw)
        b2 = amp * ((amp + 1) + (amp - 1) * cosw - root)
        a0 = (amp + 1) - (amp - 1) * cosw + root
        a1 = 2 * ((amp - 1) - (amp + 1) * cosw)
        a2 = (amp + 1) - (amp - 1) * cosw - root
    return [b0 / a0, b1 / a0, b2 / a0, a1 / a0, a2 / a0]


def reverb_preset(rng, rate, short_lines=10, depth=(2.0, 6.0),
                  cycles=(1 / 40, 1 / 6), input_gain=0.6, output_gain=(0.1, 0.5)):
    sample_hz = 96000 if rate else 48000
    length = 512 if rate else 256

    # base delays, most short enough to recirculate within a short run
    delays = [rng.uniform(3.0, 24.0) for _ in range(short_lines)]
    delays += [rng.uniform(25.0, length - 4.0) for _ in range(LINES - short_lines - 2)]
    delays += [2.5, length - 3.5]
    rng.shuffle(delays)

    gains = [rng.uniform(-input_gain, input_gain) for _ in range(LINES)]
    gains_h = hadamard_gain(gains)

    lines = []
    for line in range(LINES):
        loop_gain = rng.uniform(0.6, 0.9)
        low = shelf("low", rng.uniform(-2.0, -0.2), rng.uniform(200, 800), sample_hz)
        high = shelf("high", rng.uniform(-6.0, -1.0), rng.uniform(2000, 8000), sample_hz)
        low = [value * loop_gain for value in low[:3]] + low[3:]
        sign_left = rng.choice((-1, 1))
        sign_right = rng.choice((-1, 1))
        lines.append({
            "B": q_delay(delays[line]),
            "Dd": q_depth(rng.uniform(*depth)),
            "rate": q_rate(rng.uniform(*cycles)),
            "g": q_coef(gains_h[line]),
            "b0": q_coef(low[0]), "b1": q_coef(low[1]), "b2": q_coef(low[2]),
            "na1": q_coef(-low[3]), "na2": q_coef(-low[4]),
            "b0p": q_coef(high[0]), "b1p": q_coef(high[1]), "b2p": q_coef(high[2]),
            "na1p": q_coef(-high[3]), "na2p": q_coef(-high[4]),
            "gl": q_coef(sign_left * rng.uniform(*output_gain)),
            "gr": q_coef(sign_right * rng.uniform(*output_gain)),
        })
    return lines


def plain_preset(gains_h, delay=2, b0=1.0, b0p=1.0, gl=0.0, gr=0.0):
    lines = []
    for line in range(LINES):
        lines.append({
            "B": q_delay(delay), "Dd": 0, "rate": 0, "g": q_coef(gains_h[line]),
            "b0": q_coef(b0), "b1": 0, "b2": 0, "na1": 0, "na2": 0,
            "b0p": q_coef(b0p), "b1p": 0, "b2p": 0, "na1p": 0, "na2p": 0,
            "gl": q_coef(gl), "gr": q_coef(gr),
        })
    return lines


WORD_FIELDS = [("B", "Dd"), ("rate", "g"), ("b0", "b1"), ("b2", "na1"),
               ("na2", "b0p"), ("b1p", "b2p"), ("na1p", "na2p"), ("gl", "gr")]


def preset_words(preset):
    words = []
    for line, fields in enumerate(preset):
        for word, (low, high) in enumerate(WORD_FIELDS):
            value = ((fields[high] & MASK32) << 32) | (fields[low] & MASK32)
            words.append((line, word, value))
    return words


# ----------------------------------------------------------------------
# Audio
# ----------------------------------------------------------------------

class Audio:

    def __init__(self, rng, peak=0.9):
        self.rng = rng
        self.peak = peak
        self.tones = [(rng.uniform(0.002, 0.2), rng.uniform(0, 2 * math.pi))
                      for _ in range(2)]
        self.index = 0

    def next_pair(self):
        n = self.index
        self.index += 1
        tone = 0.6 * math.sin(2 * math.pi * self.tones[0][0] * n + self.tones[0][1]) \
            + 0.3 * math.sin(2 * math.pi * self.tones[1][0] * n + self.tones[1][1])
        left = self.peak * (tone + 0.1 * self.rng.uniform(-1, 1))
        right = self.peak * (0.8 * tone + 0.2 * self.rng.uniform(-1, 1))
        return q_sample(left), q_sample(right)


# ----------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------

class Run:

    def __init__(self, name, scenario, seed):
        self.name = name
        self.scenario = scenario
        self.rng = random.Random(seed)
        self.model = FdnModel()
        self.stim = []
        self.expected = []
        self.sync = 0
        self.returns = 0
        self.count_known = True
        self.audio = {}
        self.model.deferred = True
        self.holding = False
        self.entries = []

    # stimulus words
    def op(self, code, arg=0, data=0):
        self.stim.append((code << 56) | ((arg & 0xFFFF) << 40) | (data & ((1 << 40) - 1)))

    # An optional return may be missing, and it is left out of the count.
    def beat(self, slot, kind, payload, optional=False, code=OP_BEAT, arg=0):
        data = pack_beat(slot, kind, payload)
        self.op(code, arg, data)
        self.model.beat(data)
        if optional:
            self.enter(optional=True)
        elif not self.holding:
            self.enter()

    # Returns enter the FIFO, and take the MUTE bit of their slot, in the
    # stream order of the model. While holding, the caller enters them.
    # A nonzero distance asks the bench to check that the return entered
    # exactly that many cycles after the slot's last MUTE write was passed on.
    def enter(self, count=None, distance=0, optional=False):
        in_flight = self.model.in_flight
        count = len(in_flight) if count is None else count
        for raw in in_flight[:count]:
            slot = (raw >> 69) & 7
            muted = self.model.muted[slot]
            flags = FLAG_CHECK_ALL | (FLAG_OPTIONAL if optional else 0) \
                | (FLAG_MUTED if muted else 0)
            value = self.model.enter_fifo(raw)
            self.expected.append((self.sync << 88) | (flags << 80) | (distance << 72) | value)
            self.entries.append((slot, muted, raw))
            if not optional:
                self.returns += 1
        del in_flight[:count]

    # muted and unmuted returns with data of one slot since a mark
    def tally(self, slot, mark):
        entries = [entry for entry in self.entries[mark:] if entry[0] == slot and entry[2] & MASK64]
        muted = sum(1 for entry in entries if entry[1])
        return muted, len(entries) - muted

    def expect_tally(self, slot, mark, muted=0, plain=0):
        have = self.tally(slot, mark)
        if have[0] < muted or have[1] < plain:
            raise SystemExit(f"{self.name}: slot {slot} has {have[0]} muted and {have[1]} "
                             f"unmuted returns with data, the run needs {muted} and {plain}")

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFF)
            self.op(OP_IDLE, step)
            cycles -= step

    def checkpoint(self, number):
        self.op(OP_CHECKPT, number)

    def wait_frame(self, period):
        self.op(OP_WAITFRAME, period)

    def aout_mode(self, mode, probability=0, seed=0, hold=0):
        self.op(OP_AOUTMODE, hold, ((seed & 0xFFFFFF) << 16) | ((probability & 0xFF) << 8) | mode)

    # Every started slot-sample has returned after this. Once a reset has
    # dropped an unknown number of returns, the total count is no longer
    # known, so a fixed idle time that covers the outstanding work is used.
    def drain(self, outstanding=8):
        if self.count_known:
            self.op(OP_WAITRET, 0, self.returns)
        else:
            self.idle((outstanding + 2) * SLOT_SAMPLE_CYCLES)

    def reset(self, cycles=4, phase=None, trst_cycles=0):
        if phase is None:
            phase = self.rng.randrange(16)
        self.op(OP_RESET, cycles, ((trst_cycles & 0xFF) << 8) | phase)
        self.after_reset()

    def armed_reset(self, delay, cycles=4, phase=0):
        self.op(OP_ARMRESET, cycles, ((delay & 0xFFFF) << 16) | (phase & 0xFF))

    def after_reset(self):
        self.model.reset()
        self.model.deferred = True
        self.sync += 1
        self.count_known = False
        self.op(OP_EXPSYNC, 0, self.sync)

    def end(self):
        self.op(OP_END)

    # TAP actions
    def jtag_trst(self, tck_cycles):
        self.op(OP_JTAG, 0, (JTAG_TRST << 36) | tck_cycles)

    def jtag_ir(self, value):
        self.op(OP_JTAG, 0, (JTAG_IR << 36) | value)

    def jtag_dr(self, length, value, expect=None):
        self.op(OP_JTAG, length, (JTAG_DR << 36) | (value & MASK32))
        if expect is not None:
            self.op(OP_JTAGEXP, length, expect & MASK32)

    def jtag_idle(self, tck_cycles):
        self.op(OP_JTAG, tck_cycles, JTAG_IDLE << 36)

    def jtag_wait(self):
        self.op(OP_JTAG, 0, JTAG_WAIT << 36)

    def jtag_mbist(self, control, status, background=False):
        self.jtag_ir(IR_MBIST_CTRL)
        self.jtag_dr(12, control & ~1)
        self.op(OP_JTAG, 0, (JTAG_MBIST << 36) | ((control | 1) & 0xFFF)
                | (JTAG_BACKGROUND if background else 0))
        self.op(OP_JTAGEXP, 13, status)
        if not background:
            self.mbist_end()

    def mbist_end(self):
        self.model.mbist()
        self.model.deferred = True

    # configuration
    def write_word(self, slot, addr, word, splits=None):
        self.beat(slot, KIND_CFG_ADDR, addr)
        if splits:
            splits()
        self.beat(slot, KIND_CFG_LO, word & MASK32)
        if splits:
            splits()
        self.beat(slot, KIND_CFG_HI, (word >> 32) & MASK32)

    def write_coef(self, slot, line, word, value):
        self.write_word(slot, (line << 3) | word, value)

    def write_reg(self, slot, number, value):
        self.write_word(slot, 0x80000000 | number, value & 1)

    def place(self, lead, slot, kind, payload):
        self.beat(slot, kind, payload, code=OP_PLACE, arg=lead)

    def enable(self, slot, value=1):
        self.write_reg(slot, REG_SLOT_EN, value)

    def set_rate(self, value):
        self.write_reg(0, REG_RATE, value)

    # Waiting for the slot's returns puts the write ahead of the entry of
    # every later return of the slot and behind every earlier one.
    def mute(self, slot, value=1):
        self.op(OP_WAITSLOT, slot)
        self.write_reg(slot, REG_MUTE, value)

    def load_preset(self, slot, preset):
        for line, word, value in preset_words(preset):
            self.write_coef(slot, line, word, value)

    # samples
    def pair(self, slot, left, right):
        self.beat(slot, KIND_LEFT, left)
        self.beat(slot, KIND_RIGHT, right)

    def next_audio(self, slot):
        if slot not in self.audio:
            self.audio[slot] = Audio(self.rng)
        return self.audio[slot].next_pair()

    def audio_pair(self, slot):
        self.pair(slot, *self.next_audio(slot))

    # output
    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        header = [
            "// Generated by `python3 model/gen_vectors.py`, do not edit.",
            f"// Run {self.name}: {self.scenario}",
        ]
        stim_path = os.path.join(directory, f"{self.name}.stim.hex")
        with open(stim_path, "w") as out:
            out.write("\n".join(header) + "\n")
            out.write("// Word: op [63:56], arg [55:40], beat or data [39:0].\n")
            for word in self.stim:
                out.write(f"{word:016x}\n")
        exp_path = os.path.join(directory, f"{self.name}.exp.hex")
        with open(exp_path, "w") as out:
            out.write("\n".join(header) + "\n")
            out.write("// Word: sync [95:88], check flags [87:80], return beat [71:0].\n")
            for word in self.expected:
                out.write(f"{word:024x}\n")
        return len(self.stim), len(self.expected)


# ----------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------

def configure(run, slots, presets, rate=0):
    run.set_rate(rate)
    for slot in slots:
        run.load_preset(slot, presets[slot])
    for slot in slots:
        run.enable(slot)


def run_workload():
    run = Run("workload", "eight slots at 48 kHz, deep modulation, sixteen beats "
              "at each frame start, 20 frames", seed=4801)
    slots = range(8)
    presets = {slot: reverb_preset(run.rng, 0) for slot in slots}
    configure(run, slots, presets)

    for frame in range(20):
        run.wait_frame(FRAME_48K)
        for slot in slots:
            run.audio_pair(slot)
    run.end()
    return run


def back_to_back(run, slots, rounds):
    for _ in range(rounds):
        for slot in slots:
            run.audio_pair(slot)


def run_rate96():
    run = Run("rate96", "rate change to 96 kHz first, four slots, eight beats "
              "at each frame start, 24 frames", seed=9601)
    slots = range(4)
    presets = {slot: reverb_preset(run.rng, 1) for slot in slots}
    configure(run, slots, presets, rate=1)

    for frame in range(24):
        run.wait_frame(FRAME_96K)
        for slot in slots:
            run.audio_pair(slot)
    run.end()
    return run


def run_config_traffic():
    run = Run("config_traffic", "coefficient writes during back-to-back traffic, "
              "to running and idle slots, and a full preset loaded while eight slots run",
              seed=3301)
    rng = run.rng
    presets = {slot: reverb_preset(rng, 0) for slot in range(8)}
    spares = {slot: reverb_preset(rng, 0) for slot in range(8)}
    running = list(range(7))
    configure(run, running, presets)
    run.load_preset(7, presets[7])

    # single words, some split by sample beats
    def other_pair():
        run.audio_pair(rng.choice(running))

    for _ in range(10):
        back_to_back(run, running, 1)
        for _ in range(4):
            slot = rng.choice(range(8))
            line, word, value = rng.choice(preset_words(spares[slot]))
            splits = other_pair if rng.random() < 0.5 else None
            run.write_word(slot, (line << 3) | word, value, splits)
    run.checkpoint(1)

    # dropped and stray packet beats
    run.beat(2, KIND_CFG_ADDR, (3 << 3) | 7)
    run.beat(2, KIND_CFG_LO, 0x12345678)
    run.write_coef(2, 4, 7, preset_words(spares[2])[4 * 8 + 7][2])
    run.beat(2, KIND_CFG_HI, 0x0BADF00D)
    run.beat(2, KIND_CFG_LO, 0x0BADF00D)
    run.beat(2, 9, 0x0BADF00D)
    back_to_back(run, running, 2)

    # idle slot joins, then a full preset under eight running slots
    run.enable(7)
    running = list(range(8))
    back_to_back(run, running, 3)
    run.checkpoint(2)
    run.load_preset(3, spares[3])
    back_to_back(run, running, 2)
    for index, (line, word, value) in enumerate(preset_words(spares[5])):
        run.write_coef(5, line, word, value)
        if index % 16 == 15:
            back_to_back(run, running, 1)
    back_to_back(run, running, 8)
    run.checkpoint(3)
    run.end()
    return run


def run_backpressure():
    run = Run("backpressure", "eight slots, random aout_ready at the frame rate, "
              "aout_ready held low 2,000 cycles from a frame start, then slow random "
              "aout_ready under back-to-back traffic", seed=4401)
    slots = range(8)
    presets = {slot: reverb_preset(run.rng, 0) for slot in slots}
    configure(run, slots, presets)

    run.aout_mode(1, probability=128, seed=0x5EED01)
    for frame in range(6):
        run.wait_frame(FRAME_48K)
        for slot in slots:
            run.audio_pair(slot)
    run.checkpoint(1)

    run.aout_mode(0)
    for frame in range(5):
        run.wait_frame(FRAME_48K)
        if frame == 1:
            run.aout_mode(2, hold=2000)
        for slot in slots:
            run.audio_pair(slot)
    run.checkpoint(2)

    run.aout_mode(1, probability=1, seed=0x5EED02)
    back_to_back(run, slots, 6)
    run.aout_mode(1, probability=24, seed=0x5EED03)
    back_to_back(run, slots, 6)
    run.aout_mode(0)
    run.end()
    return run


def run_frame_offset():
    run = Run("frame_offset", "eight slots at the frame rate, frame offset swept "
              "over the frame, random stalls between LEFT and RIGHT, replaced LEFT "
              "words and RIGHT words without a LEFT", seed=5501)
    rng = run.rng
    slots = list(range(8))
    presets = {slot: reverb_preset(rng, 0) for slot in slots}
    configure(run, slots, presets)

    for frame in range(20):
        run.wait_frame(FRAME_48K)
        run.idle((frame * 89) % 800)
        order = slots[:]
        rng.shuffle(order)
        for slot in order:
            left, right = run.next_audio(slot)
            if rng.random() < 0.1:
                run.beat(slot, KIND_RIGHT, right ^ 0x5555)
            if rng.random() < 0.15:
                run.beat(slot, KIND_LEFT, left ^ 0x00FF00FF)
                run.idle(rng.randrange(1, 40))
            run.beat(slot, KIND_LEFT, left)
            run.idle(rng.randrange(0, 110))
            run.beat(slot, KIND_RIGHT, right)
    run.end()
    return run


def run_enable_rate():
    run = Run("enable_rate", "slot enable and disable under traffic, samples to "
              "disabled and absent slots, rate change 48 to 96 to 48 kHz", seed=6601)
    rng = run.rng
    presets = {slot: reverb_preset(rng, 0) for slot in range(8)}
    configure(run, range(6), presets)
    run.load_preset(6, presets[6])
    run.load_preset(7, presets[7])

    # samples for disabled slots are dropped
    back_to_back(run, range(8), 4)
    run.checkpoint(1)

    # disable and re-enable from cleared lines and state
    run.drain()
    run.enable(2, 0)
    back_to_back(run, range(8), 2)
    run.enable(2)
    run.enable(4)
    back_to_back(run, range(6), 4)
    run.drain()
    run.enable(1, 0)
    run.enable(1)
    run.enable(6)
    back_to_back(run, range(8), 4)
    run.checkpoint(2)

    # rate write with slots running is ignored
    run.set_rate(1)
    back_to_back(run, range(8), 2)

    # 96 kHz
    run.drain()
    for slot in range(8):
        run.enable(slot, 0)
    run.set_rate(1)
    run.load_preset(1, reverb_preset(rng, 1))
    run.load_preset(2, reverb_preset(rng, 1))
    for slot in range(8):
        run.enable(slot)
    back_to_back(run, range(8), 8)
    run.checkpoint(3)

    # back to 48 kHz
    run.drain()
    for slot in range(4):
        run.enable(slot, 0)
    run.set_rate(0)
    for slot in range(8):
        run.enable(slot)
    back_to_back(run, range(8), 4)
    run.end()
    return run


def run_hadamard_overflow():
    run = Run("hadamard_overflow", "directed Hadamard range cases: two and sixteen "
              "lines at 0.75, input gain 0.5 on every line, saturation of w and of "
              "the returns", seed=7701)
    rng = run.rng

    # two lines at 0.75 after one pass, the design review case
    two = [1.0 if line in (0, 8) else 0.0 for line in range(LINES)]
    slot0 = plain_preset(hadamard_gain(two), gl=0.0)
    for line in range(LINES):
        slot0[line]["gl"] = q_coef(2.0 ** -(line + 1))
        slot0[line]["gr"] = q_coef(-(2.0 ** -(16 - line)))

    # every line written 0.375 with h0 = 1.5, then 0.75 through b0 = 2
    half = hadamard_gain([0.5] * LINES)
    slot1 = plain_preset(half, b0=2.0, gl=0.25, gr=-0.25)
    slot2 = plain_preset(half)
    for line in range(LINES):
        slot2[line]["gl"] = q_coef(2.0 ** -(line + 1))
        slot2[line]["gr"] = q_coef(2.0 ** -(16 - line))
    slot3 = plain_preset(half, b0=2.0, gl=-0.25, gr=0.25)

    # dense network near full scale
    slot4 = reverb_preset(rng, 0, input_gain=1.0, output_gain=(0.4, 0.5))
    for line in range(LINES):
        for field in ("b0", "b1", "b2"):
            slot4[line][field] = round(slot4[line][field] * 1.3)

    # largest input gain on every line, so e_0 needs all 39 bits
    slot5 = plain_preset([0.0] * LINES, gl=0.0)
    for line in range(LINES):
        slot5[line]["g"] = (1 << 31) - 1
        slot5[line]["gl"] = q_coef(0.5 ** (line + 1))
        slot5[line]["gr"] = q_coef(-(0.5 ** (line + 1)))

    presets = {0: slot0, 1: slot1, 2: slot2, 3: slot3, 4: slot4, 5: slot5}
    configure(run, range(6), presets)

    three_quarter = q_sample(0.75)
    full_low = -(1 << 31)
    full_high = (1 << 31) - 1
    noise = Audio(rng, peak=0.99)
    for step in range(32):
        run.pair(0, three_quarter if step in (0, 12) else 0, three_quarter if step in (0, 12) else 0)
        run.pair(1, three_quarter if step == 0 else 0, three_quarter if step == 0 else 0)
        run.pair(2, three_quarter if step == 0 else 0, three_quarter if step == 0 else 0)
        value = {0: -three_quarter, 9: full_low, 20: full_high}.get(step, 0)
        run.pair(3, value, value)
        run.pair(4, *noise.next_pair())
        value = full_low if step % 8 in (5, 6) else full_high
        run.pair(5, value, value)
    run.end()
    return run


def run_resets():
    run = Run("resets", "rst_n of 4 cycles at random phases in mid-traffic, during "
              "a coefficient load and during a rate-change clear, each followed at once "
              "by a beat, reconfiguration and traffic", seed=8801)
    rng = run.rng
    presets = {slot: reverb_preset(rng, 0) for slot in range(8)}
    configure(run, range(4), presets)
    back_to_back(run, range(4), 6)

    # mid-traffic
    run.reset(4)
    configure(run, (0, 5), presets)
    back_to_back(run, (0, 5), 6)
    run.checkpoint(1)

    # inside a coefficient load, between CFG_LO and CFG_HI
    words = preset_words(presets[6])
    for line, word, value in words[:40]:
        run.write_coef(6, line, word, value)
    run.beat(6, KIND_CFG_ADDR, 3)
    run.beat(6, KIND_CFG_LO, 0x01234567)
    run.reset(4)
    configure(run, (6, 1), presets)
    back_to_back(run, (6, 1), 6)
    run.checkpoint(2)

    # inside the clear after a rate change
    run.drain(outstanding=4)
    run.enable(6, 0)
    run.enable(1, 0)
    run.set_rate(1)
    run.reset(4)
    configure(run, (2, 7), presets)
    back_to_back(run, (2, 7), 6)
    run.end()
    return run


def run_jtag_resets():
    run = Run("jtag_resets", "jtag_trst_n alone during traffic, both resets together, "
              "rst_n swept over the MBIST request transfer, TAP access right after "
              "jtag_trst_n", seed=9901)
    rng = run.rng
    presets = {slot: reverb_preset(rng, 0) for slot in range(8)}
    configure(run, (0, 1), presets)
    back_to_back(run, (0, 1), 4)

    # test reset alone, then IDCODE in the first TCK cycle
    run.jtag_trst(3)
    run.jtag_dr(32, 0, expect=IDCODE)
    back_to_back(run, (0, 1), 4)
    run.jtag_ir(IR_BYPASS)
    run.jtag_dr(1, 0, expect=0)
    run.checkpoint(1)

    # both resets together
    back_to_back(run, (0, 1), 2)
    run.reset(4, trst_cycles=3)
    run.jtag_dr(32, 0, expect=IDCODE)
    run.jtag_ir(IR_MBIST_STATUS)
    run.jtag_dr(13, 0, expect=0)
    configure(run, (2,), presets)
    back_to_back(run, (2,), 4)
    run.checkpoint(2)

    # rst_n in each cycle of the MBIST request transfer, state RAM only
    control = 1 << 10
    for delay in range(4):
        run.jtag_ir(IR_MBIST_CTRL)
        run.jtag_dr(12, control)
        run.armed_reset(delay, 4, phase=rng.randrange(16))
        run.jtag_dr(12, control | 1)
        run.after_reset()
    run.checkpoint(3)

    # rst_n in the middle of a run of all ten memories
    run.jtag_ir(IR_MBIST_CTRL)
    run.jtag_dr(12, MBIST_ALL)
    run.armed_reset(1000, 4, phase=rng.randrange(16))
    run.jtag_dr(12, MBIST_ALL | 1)
    run.after_reset()
    run.jtag_ir(IR_MBIST_STATUS)
    run.jtag_dr(13, 0, expect=0)
    run.checkpoint(4)

    configure(run, (3, 4), presets)
    back_to_back(run, (3, 4), 4)
    run.jtag_ir(IR_IDCODE)
    run.jtag_dr(32, 0, expect=IDCODE)
    run.end()
    return run


def mbist_intro(run):
    run.jtag_dr(32, 0, expect=IDCODE)
    run.jtag_ir(IR_BYPASS)
    run.jtag_dr(1, 0, expect=0)
    run.jtag_ir(IR_IDCODE)
    run.jtag_dr(32, 0, expect=IDCODE)


def run_mbist_pass():
    run = Run("mbist_pass", "IDCODE and BYPASS, MBIST of all ten memories after "
              "traffic, then traffic from the cleared state, then state RAM runs "
              "with a RIGHT beat swept over the arrival of the request", seed=10101)
    presets = {slot: reverb_preset(run.rng, 0) for slot in range(8)}
    mbist_intro(run)
    configure(run, (0, 1), presets)
    back_to_back(run, (0, 1), 4)
    run.drain()

    run.jtag_mbist(MBIST_ALL, 0x002)
    run.jtag_ir(IR_MBIST_CTRL)
    run.jtag_dr(12, MBIST_ALL, expect=MBIST_ALL | 1)
    run.checkpoint(1)

    back_to_back(run, (0, 1), 1)
    configure(run, (0, 1), presets)
    back_to_back(run, (0, 1), 6)
    run.checkpoint(2)

    # Later runs, each with a RIGHT beat accepted as the request crosses
    # into the core. Whether its slot-sample starts ahead of the run
    # depends on the cycle, so its return is optional. The run must wait
    # for a slot-sample that did start.
    for offset in range(MBIST_SWEEP):
        run.drain()
        configure(run, (0,), presets)
        back_to_back(run, (0,), 2)
        run.drain()
        left, right = run.next_audio(0)
        run.beat(0, KIND_LEFT, left)
        run.jtag_idle(1)
        run.jtag_mbist(MBIST_STATE, 0x002, background=True)
        run.idle(MBIST_CROSSING + offset)
        run.beat(0, KIND_RIGHT, right, optional=True)
        run.jtag_wait()
        run.mbist_end()
    run.checkpoint(3)

    configure(run, (1,), presets)
    back_to_back(run, (1,), 4)
    run.end()
    return run


def run_mbist_fail():
    run = Run("mbist_fail", "MBIST of all ten memories with one stuck bit in u_bank5 "
              "(the bench sets +mem_fault=u_bank5), the coefficient and state "
              "RAMs alone, then traffic that does not read u_bank5", seed=10201)
    mbist_intro(run)
    run.jtag_mbist(MBIST_ALL, 0x002 | 0x004 | (1 << (5 + 3)))
    run.jtag_mbist((1 << 9) | (1 << 10), 0x002)
    run.checkpoint(1)

    # Lines 10 and 11 live in u_bank5, so their filters are muted to keep
    # the stuck bit out of every return.
    preset = reverb_preset(run.rng, 0)
    for line in (10, 11):
        for field in ("b0", "b1", "b2"):
            preset[line][field] = 0
    configure(run, (0,), {0: preset})
    back_to_back(run, (0,), 8)
    run.end()
    return run


# The pair's return enters an empty FIFO in cycle e, and the MUTE CFG_HI
# is accepted in cycle e - lead and passed on in e - lead + 1. The return
# takes the new bit exactly when it enters two or more cycles after the
# pass-on, so from a lead of 3 on. Beats of extra stand between the pair
# and the MUTE packet, and returns of their pairs enter after the write.
def placed_mute(run, slot, value, lead, extra=None):
    if run.model.muted[slot] == bool(value):
        raise SystemExit(f"{run.name}: MUTE {value} of slot {slot} changes nothing")
    run.holding = True
    run.audio_pair(slot)
    if extra:
        extra()
    run.beat(slot, KIND_CFG_ADDR, 0x80000000 | REG_MUTE)
    run.beat(slot, KIND_CFG_LO, value)
    distance = lead - 1
    mark = len(run.entries)
    if distance < 2:
        run.enter(1, distance)
    run.place(lead, slot, KIND_CFG_HI, 0)
    if distance >= 2:
        run.enter(1, distance)
    run.holding = False
    run.enter()

    raw = run.entries[mark][2]
    if raw & MASK32 == 0 or (raw >> 32) & MASK32 == 0:
        raise SystemExit(f"{run.name}: placed return of slot {slot} has a zero side")


def run_return_mute():
    run = Run("return_mute", "MUTE writes placed one and two cycles before the entry "
              "of a return, into an empty FIFO, behind aout_ready low and with coefficient "
              "writes queued, the unmute after a coefficient load, muted slots beside "
              "running ones, across enables, rate changes, MBIST and rst_n", seed=11201)
    rng = run.rng
    presets = {slot: reverb_preset(rng, 0) for slot in range(8)}
    spares = {slot: reverb_preset(rng, 0) for slot in range(8)}
    configure(run, range(3), presets)
    cases = ((1, 2), (0, 2), (1, 3), (0, 3))

    # one slot muted while two run
    back_to_back(run, range(3), 8)
    mark = len(run.entries)
    back_to_back(run, (0, 2), 1)
    run.mute(1)
    back_to_back(run, range(3), 6)
    run.expect_tally(1, mark, muted=6)
    run.expect_tally(0, mark, plain=7)
    back_to_back(run, (0, 2), 1)
    mark = len(run.entries)
    run.mute(1, 0)
    back_to_back(run, range(3), 4)
    run.expect_tally(1, mark, plain=4)
    run.checkpoint(1)

    # boundary into an empty FIFO, latency first measured on a lone pair
    run.drain()
    run.idle(200)
    run.audio_pair(0)
    run.drain()
    for value, lead in cases:
        run.idle(200)
        placed_mute(run, 0, value, lead)
        run.drain()
    run.checkpoint(2)

    # boundary with aout_ready low, a second return queued behind
    def queued_pair():
        run.idle(50)
        run.audio_pair(2)

    run.idle(200)
    run.audio_pair(2)
    run.drain()
    for value, lead in cases:
        run.idle(200)
        run.aout_mode(2, hold=500)
        placed_mute(run, 2, value, lead, queued_pair)
        run.drain()
    run.checkpoint(3)

    # boundary with three coefficient writes queued behind a later pair
    def queued_writes():
        run.idle(100)
        run.audio_pair(1)
        for line in range(3):
            run.write_coef(1, line, 7, preset_words(spares[1])[line * 8 + 7][2])

    for value, lead in cases:
        run.idle(200)
        placed_mute(run, 0, value, lead, queued_writes)
        run.drain()
    run.checkpoint(4)

    # coefficient load of a muted slot, unmute after the wait
    mark = len(run.entries)
    run.mute(2)
    back_to_back(run, (0, 2), 2)
    for index, (line, word, value) in enumerate(preset_words(spares[2])):
        run.write_coef(2, line, word, value)
        if index % 16 == 15:
            back_to_back(run, (0, 2), 1)
    back_to_back(run, (0, 2), 2)
    run.expect_tally(2, mark, muted=10)
    mark = len(run.entries)
    run.op(OP_WAITSLOT, 2)
    run.beat(2, KIND_CFG_ADDR, 0x80000000 | REG_MUTE)
    run.beat(2, KIND_CFG_LO, 0)
    run.op(OP_WAITCOEF, UNMUTE_WAIT - 1)
    run.beat(2, KIND_CFG_HI, 0)
    back_to_back(run, (0, 2), 6)
    run.expect_tally(2, mark, plain=6)
    run.checkpoint(5)

    # muted while disabled, then enabled, disabled and enabled again
    mark = len(run.entries)
    run.mute(3)
    run.load_preset(3, presets[3])
    run.enable(3)
    back_to_back(run, (0, 3), 10)
    run.drain()
    run.enable(3, 0)
    run.enable(3)
    back_to_back(run, (0, 3), 10)
    run.expect_tally(3, mark, muted=10)
    mark = len(run.entries)
    run.mute(3, 0)
    back_to_back(run, (0, 3), 4)
    run.expect_tally(3, mark, plain=4)
    run.checkpoint(6)

    # rate change with slots muted; slots 4 to 7 ignore MUTE at 96 kHz
    run.mute(6)
    run.mute(2)
    run.drain()
    for slot in range(4):
        run.enable(slot, 0)
    run.set_rate(1)
    run.mute(5)
    run.mute(6, 0)
    run.enable(0)
    run.enable(2)
    mark = len(run.entries)
    back_to_back(run, (0, 2), 10)
    run.expect_tally(2, mark, muted=6)
    run.expect_tally(0, mark, plain=6)
    run.drain()
    run.enable(0, 0)
    run.enable(2, 0)
    run.set_rate(0)
    run.load_preset(5, presets[5])
    run.load_preset(6, presets[6])
    run.enable(5)
    run.enable(6)
    mark = len(run.entries)
    back_to_back(run, (5, 6), 10)
    run.expect_tally(5, mark, plain=6)
    run.expect_tally(6, mark, muted=6)
    run.checkpoint(7)

    # the end of an MBIST run unmutes
    run.drain()
    run.jtag_mbist(MBIST_STATE, 0x002)
    configure(run, (6,), presets)
    mark = len(run.entries)
    back_to_back(run, (6,), 8)
    run.expect_tally(6, mark, plain=4)
    run.checkpoint(8)

    # rst_n with slots muted, then a MUTE packet from the first cycle after it
    configure(run, (0, 1, 4), presets)
    run.mute(0)
    run.mute(4)
    mark = len(run.entries)
    back_to_back(run, (0, 1, 4), 8)
    run.expect_tally(4, mark, muted=4)
    run.expect_tally(1, mark, plain=4)
    run.reset(4)
    run.write_reg(4, REG_MUTE, 1)
    configure(run, (0, 4), presets)
    mark = len(run.entries)
    back_to_back(run, (0, 4), 10)
    run.expect_tally(0, mark, plain=6)
    run.expect_tally(4, mark, muted=6)
    run.end()
    return run


RUNS = {
    "workload": run_workload,
    "rate96": run_rate96,
    "config_traffic": run_config_traffic,
    "backpressure": run_backpressure,
    "frame_offset": run_frame_offset,
    "enable_rate": run_enable_rate,
    "hadamard_overflow": run_hadamard_overflow,
    "resets": run_resets,
    "jtag_resets": run_jtag_resets,
    "mbist_pass": run_mbist_pass,
    "mbist_fail": run_mbist_fail,
    "return_mute": run_return_mute,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*")
    parser.add_argument("--out", default=OUTPUT_DIR)
    arguments = parser.parse_args()
    unknown = sorted(set(arguments.runs) - set(RUNS))
    if unknown:
        parser.error(f"unknown runs: {' '.join(unknown)}")
    for name in arguments.runs or RUNS:
        run = RUNS[name]()
        stim, expected = run.write(arguments.out)
        print(f"{name:20s} {stim:7d} stimulus words {expected:6d} returns")


if __name__ == "__main__":
    main()
