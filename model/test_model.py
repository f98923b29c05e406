#!/usr/bin/env python3
# ======================================================================
# test_model.py
# Self-checks of the fdn_core reference model
# ======================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fdn_model as fm
from fdn_model import FdnModel, pack_beat, signed, MASK32

ONE = 1 << 31
COEF_ONE = 1 << 29

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(f"{name}: {detail}")
        print(f"FAIL {name} {detail}")


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def write_word(model, slot, addr, word):
    model.beat(pack_beat(slot, fm.KIND_CFG_ADDR, addr))
    model.beat(pack_beat(slot, fm.KIND_CFG_LO, word & MASK32))
    model.beat(pack_beat(slot, fm.KIND_CFG_HI, word >> 32))


def write_fields(model, slot, line, fields):
    words = {}
    for (word, half), value in fields.items():
        words[word] = words.get(word, 0) | ((value & MASK32) << (32 * half))
    for word in range(8):
        write_word(model, slot, (line << 3) | word, words.get(word, 0))


def plain_line(model, slot, line, gain_h=0, b0=COEF_ONE, gl=0, gr=0):
    write_fields(model, slot, line, {
        fm.COEF_B: 2 << 18, fm.COEF_GAIN_IN: gain_h,
        fm.COEF_B0: b0, fm.COEF_B0P: COEF_ONE,
        fm.COEF_GL: gl, fm.COEF_GR: gr,
    })


def enable(model, slot, value=1):
    write_word(model, slot, 0x80000000 | fm.REG_SLOT_EN, value)


def send_pair(model, slot, left, right):
    out = model.beat(pack_beat(slot, fm.KIND_LEFT, left & MASK32))
    out += model.beat(pack_beat(slot, fm.KIND_RIGHT, right & MASK32))
    return out


def poke_line(model, slot, line, index, value):
    addr = slot * model.length + index
    word = model.banks[line >> 1][addr]
    shift = 32 * (line & 1)
    word &= ~(MASK32 << shift)
    word |= (value & MASK32) << shift
    model.banks[line >> 1][addr] = word


def hadamard_sign(i, j):
    return -1 if bin(i & j).count("1") & 1 else 1


# ----------------------------------------------------------------------
# Lagrange coefficients
# ----------------------------------------------------------------------

check("lagrange m=0", fm.lagrange(0) == (0, COEF_ONE, 0, 0), str(fm.lagrange(0)))
worst = 0
for m in list(range(0, 65536, 97)) + [1, 32768, 65535]:
    worst = max(worst, abs(sum(fm.lagrange(m)) - COEF_ONE))
check("lagrange sum", worst < COEF_ONE * 1e-5, f"worst error {worst}")
c = fm.lagrange(32768)
check("lagrange half symmetry", c[0] == c[3] and c[1] == c[2], str(c))


# ----------------------------------------------------------------------
# Saturation and rounding
# ----------------------------------------------------------------------

check("r32 half up", fm.r32(1 << 12) == 1 and fm.r32((1 << 12) - 1) == 0)
check("r32 negative half", fm.r32(-(1 << 12)) == 0 and fm.r32(-(1 << 12) - 1) == -1)
check("r32 high", fm.r32((1 << 44)) == ONE - 1)
check("r32 low", fm.r32(-(1 << 44) - (1 << 13)) == -ONE)
check("r35 range", fm.r35(1 << 47) == (1 << 34) - 1 and fm.r35(-(1 << 47)) == -(1 << 34))
check("mul extremes", fm.mul(-ONE, -ONE) == 1 << 46 and fm.mul(-ONE, ONE - 1) == -(1 << 46) + (1 << 15))
check("mul floor", fm.mul(1, -1) == -1 and fm.mul(1, 1) == 0)
top = (1 << 47) - 1
check("acc saturates each step", fm.acc([top, 1, -1]) == top - 1)
check("acc low", fm.acc([-(1 << 47), -1, 1]) == -(1 << 47) + 1)
check("triangle", fm.triangle(0) == -ONE and fm.triangle(1 << 30) == 0
      and fm.triangle(1 << 31) == ONE - 1 and fm.triangle(MASK32) == -ONE + 1)
check("position clamp low", fm.tap_position(0x80000000, 256) == (2, 0))
check("position clamp high", fm.tap_position(300 << 16, 256) == (253, 0xFFFF))
check("position pass", fm.tap_position((17 << 16) | 0x1234, 512) == (17, 0x1234))

model = FdnModel()
for line in range(16):
    plain_line(model, 0, line)
enable(model, 0)
out = send_pair(model, 0, -ONE, -ONE)
check("mono input low", model.last_lines["x"] == -ONE)
send_pair(model, 0, ONE - 1, ONE - 1)
check("mono input high", model.last_lines["x"] == ONE - 1)
send_pair(model, 0, -1, 0)
check("mono input floor", model.last_lines["x"] == -1)


# ----------------------------------------------------------------------
# Hadamard identity w = H f / 4 + g x
# ----------------------------------------------------------------------

rng = random.Random(16)
for trial in range(20):
    model = FdnModel()
    gains = [rng.randrange(-4, 5) / 4 for _ in range(16)]
    gains_h = [sum(hadamard_sign(i, j) * gains[j] for j in range(16)) / 4 for i in range(16)]
    for line in range(16):
        plain_line(model, 1, line, gain_h=round(gains_h[line] * COEF_ONE))
    enable(model, 1)
    f_in = [4 * rng.randrange(-(1 << 20), 1 << 20) for _ in range(16)]
    for line in range(16):
        poke_line(model, 1, line, 254, f_in[line])
    x = 64 * rng.randrange(-(1 << 18), 1 << 18)
    send_pair(model, 1, x, x)
    w = model.last_lines["w"]
    want = [sum(hadamard_sign(j, i) * f_in[i] for i in range(16)) // 4 + round(gains[j] * x)
            for j in range(16)]
    check(f"hadamard identity {trial}", w == want and model.last_lines["f"] == f_in,
          f"w {w[:4]} want {want[:4]}")
    stored = [model.line_sample(1, line, 0) for line in range(16)]
    check(f"write-back {trial}", stored == want)


# ----------------------------------------------------------------------
# Hadamard range
# ----------------------------------------------------------------------

def preload_run(lines_value, b0=COEF_ONE, gains=None, x_first=0, gl=0):
    model = FdnModel()
    gains = gains or [0.0] * 16
    gains_h = [sum(hadamard_sign(i, j) * gains[j] for j in range(16)) / 4 for i in range(16)]
    for line in range(16):
        plain_line(model, 2, line, gain_h=round(gains_h[line] * COEF_ONE), b0=b0, gl=gl)
    enable(model, 2)
    for line, value in lines_value.items():
        poke_line(model, 2, line, 254, value)
    beats = send_pair(model, 2, x_first, x_first)
    return model, beats[0]


three_quarter = 3 << 29
model, beat = preload_run({0: three_quarter, 8: three_quarter})
w = model.last_lines["w"]
check("two lines at 0.75", w == [3 << 28] * 8 + [0] * 8 and not (beat >> 67) & 1, str(w))

model, beat = preload_run({line: three_quarter for line in range(16)})
w = model.last_lines["w"]
check("sixteen lines at 0.75", w == [ONE - 1] + [0] * 15 and (beat >> 67) & 1, str(w))

for value, want in ((2, 1), (1, 0), (-2, 0), (-3, -1), (6, 2), (-6, -1)):
    model, beat = preload_run({0: value})
    w = model.last_lines["w"]
    check(f"w rounding {value}", w == [want] * 16, str(w[:2]))

model, beat = preload_run({line: -three_quarter for line in range(16)})
check("sixteen lines at -0.75", model.last_lines["w"][0] == -ONE and (beat >> 67) & 1)

model, beat = preload_run({}, gains=[0.5] * 16, x_first=three_quarter)
check("input gain 0.5 h0", model.last_lines["h"][0] == 3 << 30, str(model.last_lines["h"][0]))
check("input gain 0.5 w", model.last_lines["w"] == [3 << 28] * 16 and not (beat >> 67) & 1)

# stored 0.375 doubled by b0 = 2, then the same sum through the filters
model = FdnModel()
for line in range(16):
    plain_line(model, 3, line, gain_h=(2 * COEF_ONE if line == 0 else 0), b0=2 * COEF_ONE,
               gl=COEF_ONE)
enable(model, 3)
first = send_pair(model, 3, three_quarter, three_quarter)[0]
send_pair(model, 3, 0, 0)
third = send_pair(model, 3, 0, 0)[0]
check("r2 through filters w", model.last_lines["f"] == [three_quarter] * 16
      and model.last_lines["w"] == [ONE - 1] + [0] * 15)
check("r2 return saturates", signed(third, 32) == ONE - 1 and (third >> 67) & 1)
check("r2 first return clean", first == fm.pack_return(3, 0, 0, 0, 0), hex(first))


# ----------------------------------------------------------------------
# Modulator
# ----------------------------------------------------------------------

model = FdnModel()
for line in range(16):
    write_fields(model, 4, line, {
        fm.COEF_B: (10 << 18) + (1 << 17), fm.COEF_DEPTH: 4 << 16,
        fm.COEF_RATE: 1 << 30, fm.COEF_B0: COEF_ONE, fm.COEF_B0P: COEF_ONE,
    })
enable(model, 4)
positions = []
for _ in range(5):
    send_pair(model, 4, 0, 0)
    positions.append(signed(model.state_word(4, 0, fm.STATE_POS), 32))
want = [(6 << 16) + (1 << 15), (10 << 16) + (1 << 15), (14 << 16) + (1 << 15) - 1,
        (10 << 16) + (1 << 15) - 1, (6 << 16) + (1 << 15)]
check("modulator triangle", positions == want, str(positions))


# ----------------------------------------------------------------------
# Stream semantics
# ----------------------------------------------------------------------

model = FdnModel()
for line in range(16):
    plain_line(model, 0, line)
check("disabled slot drops", send_pair(model, 0, 5, 5) == [])
enable(model, 0)
check("right without left", model.beat(pack_beat(0, fm.KIND_RIGHT, 1)) == [])
model.beat(pack_beat(0, fm.KIND_LEFT, 1))
model.beat(pack_beat(0, fm.KIND_LEFT, 100))
model.beat(pack_beat(0, fm.KIND_RIGHT, 300))
check("left replaced", model.last_lines["x"] == 200)

model.beat(pack_beat(0, fm.KIND_CFG_ADDR, 0x80000000 | fm.REG_SLOT_EN))
model.beat(pack_beat(0, fm.KIND_CFG_LO, 0))
model.beat(pack_beat(0, fm.KIND_CFG_ADDR, (5 << 3) | 7))
model.beat(pack_beat(0, fm.KIND_CFG_LO, 0x11))
model.beat(pack_beat(0, fm.KIND_CFG_HI, 0x22))
check("addr drops unfinished packet", model.enabled[0] and model.coef[(5 << 3) | 7] == 0x2200000011)
model.beat(pack_beat(0, fm.KIND_CFG_HI, 0x33))
check("stray hi ignored", model.coef[(5 << 3) | 7] == 0x2200000011)

write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
check("rate needs every slot disabled", model.rate == 0)
enable(model, 0, 0)
write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
check("rate change", model.rate == 1 and model.length == 512)
enable(model, 5)
check("slot 5 absent at 96 kHz", not model.enabled[5])
enable(model, 0)
phases = [(send_pair(model, 0, 0, 0)[0] >> 68) & 1 for _ in range(4)]
check("phase bit", phases == [0, 1, 0, 1], str(phases))


# ----------------------------------------------------------------------
# MUTE register
# ----------------------------------------------------------------------

def mute(model, slot, value=1):
    write_word(model, slot, 0x80000000 | fm.REG_MUTE, value)


def reverb_slot(model, slot, seed):
    local = random.Random(seed)
    for line in range(16):
        write_fields(model, slot, line, {
            fm.COEF_B: local.randrange(3, 20) << 18, fm.COEF_DEPTH: 1 << 16,
            fm.COEF_RATE: local.randrange(1 << 24, 1 << 28),
            fm.COEF_GAIN_IN: local.randrange(-COEF_ONE // 4, COEF_ONE // 4),
            fm.COEF_B0: COEF_ONE * 3 // 4, fm.COEF_B0P: COEF_ONE,
            fm.COEF_GL: local.randrange(-COEF_ONE // 2, COEF_ONE // 2),
            fm.COEF_GR: local.randrange(-COEF_ONE // 2, COEF_ONE // 2),
        })
    enable(model, slot)


def noise_pairs(seed, count):
    local = random.Random(seed)
    return [(local.randrange(-ONE // 2, ONE // 2), local.randrange(-ONE // 2, ONE // 2))
            for _ in range(count)]


def same_state(first, second):
    return (first.banks == second.banks and first.state == second.state
            and first.time == second.time)


# muted returns against a twin that is never muted
plain = FdnModel()
quiet = FdnModel()
for model in (plain, quiet):
    reverb_slot(model, 2, 21)
    reverb_slot(model, 6, 22)
mute(quiet, 2)
check("mute sets slot bit", quiet.muted == [False, False, True] + [False] * 5)
pairs = noise_pairs(23, 40)
differ = 0
for index, (left, right) in enumerate(pairs):
    if index == 30:
        mute(quiet, 2, 0)
    for slot in (2, 6):
        want = send_pair(plain, slot, left, right)[0]
        got = send_pair(quiet, slot, left, right)[0]
        if slot == 2 and index < 30:
            differ += want & fm.MASK64 != 0
            check(f"muted return {index}", got == want & ~fm.MASK64, f"{got:018x} {want:018x}")
        else:
            check(f"running return {slot} {index}", got == want, f"{got:018x} {want:018x}")
check("muted returns carried data", differ > 20, str(differ))
check("muted slot keeps running", same_state(plain, quiet))

# slot, phase and overflow of a muted return
model, beat = preload_run({line: three_quarter for line in range(16)})
mute(model, 2)
for line in range(16):
    poke_line(model, 2, line, 255, three_quarter)
quiet_beat = send_pair(model, 2, 0, 0)[0]
check("muted overflow kept", (quiet_beat >> 67) & 1 and quiet_beat & fm.MASK64 == 0
      and quiet_beat >> 69 == 2, f"{quiet_beat:018x}")

model = FdnModel()
write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
reverb_slot(model, 1, 24)
mute(model, 1)
phases = [send_pair(model, 1, 5, 5)[0] for _ in range(4)]
check("muted phase kept", [(beat >> 68) & 1 for beat in phases] == [0, 1, 0, 1]
      and all(beat & fm.MASK64 == 0 for beat in phases))

# register 3 stays unused
model = FdnModel()
write_word(model, 4, 0x80000000 | 3, 1)
check("register 3 ignored", not any(model.muted) and not any(model.enabled) and model.rate == 0)

# kept across SLOT_EN, RATE and their clears, cleared by reset and MBIST
model = FdnModel()
mute(model, 3)
reverb_slot(model, 3, 25)
enable(model, 3, 0)
enable(model, 3)
check("mute kept across enable", model.muted[3])
enable(model, 3, 0)
write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
check("mute kept across rate", model.rate == 1 and model.muted[3])
mute(model, 5)
mute(model, 3, 0)
mute(model, 3)
check("96 kHz mute of slot 5 ignored", not model.muted[5] and model.muted[3])
model.rate = 0
mute(model, 6)
write_word(model, 0, 0x80000000 | fm.REG_RATE, 1)
mute(model, 6, 0)
write_word(model, 0, 0x80000000 | fm.REG_RATE, 0)
check("96 kHz unmute of slot 6 ignored", model.rate == 0 and model.muted[6])
model.reset()
check("reset unmutes", not any(model.muted))
mute(model, 0)
mute(model, 7)
model.mbist()
check("MBIST end unmutes", not any(model.muted))

# packet rules apply to MUTE packets
model = FdnModel()
model.beat(pack_beat(4, fm.KIND_CFG_ADDR, 0x80000000 | fm.REG_MUTE))
model.beat(pack_beat(4, fm.KIND_CFG_HI, 0))
model.beat(pack_beat(4, fm.KIND_CFG_LO, 1))
check("mute needs its CFG_LO first", not model.muted[4])
model.beat(pack_beat(1, fm.KIND_CFG_HI, 0))
check("mute takes the CFG_ADDR slot", model.muted[4] and not model.muted[1])

# the bit is read as a return enters the FIFO
model = FdnModel()
reverb_slot(model, 0, 26)
for left, right in noise_pairs(27, 12):
    send_pair(model, 0, left, right)
model.deferred = True
check("deferred return waits", send_pair(model, 0, 1 << 28, 1 << 27) == [])
mute(model, 0)
entered = model.enter_returns()
check("return entering after a mute", len(entered) == 1 and entered[0] & fm.MASK64 == 0
      and model.in_flight == [])
send_pair(model, 0, 1 << 28, 1 << 27)
mute(model, 0, 0)
entered = model.enter_returns()[0]
check("return entering after an unmute", entered & fm.MASK64 != 0)
send_pair(model, 0, 1 << 28, 1 << 27)
entered = model.enter_returns()[0]
mute(model, 0)
check("return entered before a mute", entered & fm.MASK64 != 0)
model.reset()
check("reset drops returns in flight", model.in_flight == [] and not model.deferred)


if failures:
    print(f"test_model: {len(failures)} check(s) failed")
    sys.exit(1)
print("test_model: all checks passed")
