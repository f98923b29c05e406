# ======================================================================
# fdn_model.py
# Bit-accurate reference model of fdn_core
# ======================================================================

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

SLOTS = 8
LINES = 16
BANK_WORDS = 2048
TABLE_WORDS = 1024

KIND_LEFT = 0
KIND_RIGHT = 1
KIND_CFG_ADDR = 2
KIND_CFG_LO = 3
KIND_CFG_HI = 4

REG_SLOT_EN = 0
REG_RATE = 1
REG_MUTE = 2

# coefficient word fields, (word, half) with half 0 = bits 31:0
COEF_B = (0, 0)
COEF_DEPTH = (0, 1)
COEF_RATE = (1, 0)
COEF_GAIN_IN = (1, 1)
COEF_B0 = (2, 0)
COEF_B1 = (2, 1)
COEF_B2 = (3, 0)
COEF_NA1 = (3, 1)
COEF_NA2 = (4, 0)
COEF_B0P = (4, 1)
COEF_B1P = (5, 0)
COEF_B2P = (5, 1)
COEF_NA1P = (6, 0)
COEF_NA2P = (6, 1)
COEF_GL = (7, 0)
COEF_GR = (7, 1)

STATE_POS = 0
STATE_PH = 1
STATE_X1 = 2
STATE_X2 = 3
STATE_Y1 = 4
STATE_Y2 = 5
STATE_Z1 = 6
STATE_Z2 = 7


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clipped(value, bits):
    return sat(value, bits) != value


def mul(coefficient, value):
    return (coefficient * value) >> 16


def acc(terms):
    total = 0
    for term in terms:
        total = sat(total + term, 48)
    return total


def r32(value):
    return sat((value + (1 << 12)) >> 13, 32)


def r35(value):
    return sat((value + (1 << 12)) >> 13, 35)


def lagrange(m):
    one = 1 << 16
    two = 1 << 17
    q0 = m * (m - one) * (m - two)
    q1 = (m + one) * (m - one) * (m - two)
    q2 = (m + one) * m * (m - two)
    q3 = (m + one) * m * (m - one)
    c0 = ((-q0) * 21845) >> 36
    c1 = q1 >> 20
    c2 = (-q2) >> 20
    c3 = (q3 * 21845) >> 36
    return (c0, c1, c2, c3)


def tap_position(pos, length):
    clamped = min(max(signed(pos, 32), 2 << 16), ((length - 3) << 16) + 0xFFFF)
    return clamped >> 16, clamped & 0xFFFF


def triangle(phase):
    q = ((phase << 1) & MASK32) ^ 0x80000000
    if phase >> 31:
        q = ~q & MASK32
    return signed(q, 32)


def hadamard(values):
    out = []
    for j in range(LINES):
        total = 0
        for i, value in enumerate(values):
            if bin(i & j).count("1") & 1:
                total -= value
            else:
                total += value
        out.append(total)
    return out


def pack_return(slot, phase, overflow, left, right):
    return ((slot & 7) << 69) | ((phase & 1) << 68) | ((overflow & 1) << 67) \
        | ((right & MASK32) << 32) | (left & MASK32)


def silenced(beat):
    return beat & ~MASK64


def pack_beat(slot, kind, payload):
    return ((slot & 7) << 37) | ((kind & 31) << 32) | (payload & MASK32)


# ----------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------

class FdnModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.banks = [[0] * BANK_WORDS for _ in range(8)]
        self.coef = [0] * TABLE_WORDS
        self.state = [0] * TABLE_WORDS
        self.enabled = [False] * SLOTS
        self.muted = [False] * SLOTS
        self.rate = 0
        self.time = [0] * SLOTS
        self.pending_left = [None] * SLOTS
        self.packet_stage = 0
        self.packet_slot = 0
        self.packet_addr = 0
        self.packet_low = 0
        self.last_lines = None
        self.deferred = False
        self.in_flight = []

    @property
    def length(self):
        return 512 if self.rate else 256

    # stream input
    def beat(self, data):
        slot = (data >> 37) & 7
        kind = (data >> 32) & 31
        payload = data & MASK32

        if kind == KIND_LEFT:
            if self.enabled[slot]:
                self.pending_left[slot] = payload
            return []

        if kind == KIND_RIGHT:
            if not self.enabled[slot] or self.pending_left[slot] is None:
                return []
            left = self.pending_left[slot]
            self.pending_left[slot] = None
            raw = self.slot_sample(slot, signed(left, 32), signed(payload, 32))
            if self.deferred:
                self.in_flight.append(raw)
                return []
            return [self.enter_fifo(raw)]

        if kind == KIND_CFG_ADDR:
            self.packet_stage = 1
            self.packet_slot = slot
            self.packet_addr = payload
            return []

        if kind == KIND_CFG_LO:
            if self.packet_stage == 1:
                self.packet_low = payload
                self.packet_stage = 2
            return []

        if kind == KIND_CFG_HI:
            if self.packet_stage == 2:
                self.packet_stage = 0
                word = (payload << 32) | self.packet_low
                self.configure(self.packet_slot, self.packet_addr, word)
            return []

        return []

    def configure(self, slot, addr, word):
        if not addr >> 31:
            self.coef[(slot << 7) | (addr & 0x7F)] = word & MASK64
            return

        number = addr & 3
        value = word & 1
        if number == REG_SLOT_EN:
            self.set_enable(slot, value)
        elif number == REG_RATE:
            self.set_rate(value)
        elif number == REG_MUTE:
            self.set_mute(slot, value)

    def set_enable(self, slot, value):
        if not value:
            self.enabled[slot] = False
            self.pending_left[slot] = None
            return

        if self.enabled[slot] or (self.rate and slot >= 4):
            return

        length = self.length
        for bank in self.banks:
            for addr in range(slot * length, (slot + 1) * length):
                bank[addr] = 0
        for addr in range(slot << 7, (slot + 1) << 7):
            self.state[addr] = 0
        self.time[slot] = 0
        self.pending_left[slot] = None
        self.enabled[slot] = True

    def set_rate(self, value):
        if any(self.enabled) or value == self.rate:
            return

        self.rate = value
        self.full_clear()

    # Kept across SLOT_EN and RATE writes and their clears
    def set_mute(self, slot, value):
        if self.rate and slot >= 4:
            return
        self.muted[slot] = bool(value)

    # The MUTE bit is read as a return enters the FIFO. With deferred set,
    # returns wait in in_flight until the caller enters them, so that a
    # MUTE write can be placed before or after the entry of a return that
    # was computed earlier in stream order.
    def enter_fifo(self, raw):
        slot = (raw >> 69) & 7
        return silenced(raw) if self.muted[slot] else raw

    def enter_returns(self, count=None):
        count = len(self.in_flight) if count is None else count
        entered = [self.enter_fifo(raw) for raw in self.in_flight[:count]]
        del self.in_flight[:count]
        return entered

    def full_clear(self):
        for bank in self.banks:
            for addr in range(BANK_WORDS):
                bank[addr] = 0
        for addr in range(TABLE_WORDS):
            self.state[addr] = 0

    # MBIST run through the TAP
    def mbist(self):
        # Every run ends in the state after reset, whatever it selected.
        self.reset()

    # memory views
    def coefficient(self, slot, line, field):
        word, half = field
        value = self.coef[(slot << 7) | (line << 3) | word]
        return signed(value >> (32 * half), 32)

    def state_word(self, slot, line, index):
        return self.state[(slot << 7) | (line << 3) | index]

    def set_state_word(self, slot, line, index, value):
        self.state[(slot << 7) | (line << 3) | index] = value & MASK32

    def line_sample(self, slot, line, index):
        word = self.banks[line >> 1][slot * self.length + index]
        return signed(word >> (32 * (line & 1)), 32)

    # one slot-sample
    def slot_sample(self, slot, left_in, right_in):
        length = self.length
        t = self.time[slot]
        x = (left_in + right_in) >> 1

        def coef(line, field):
            return self.coefficient(slot, line, field)

        outputs = []
        for line in range(LINES):
            # taps and interpolation
            delay, frac = tap_position(self.state_word(slot, line, STATE_POS), length)
            taps = [self.line_sample(slot, line, (t - (delay - 1 + k)) % length)
                    for k in range(4)]
            weights = lagrange(frac)
            u = r32(acc(mul(c, v) for c, v in zip(weights, taps)))

            # absorption biquads
            x1 = signed(self.state_word(slot, line, STATE_X1), 32)
            x2 = signed(self.state_word(slot, line, STATE_X2), 32)
            y1 = signed(self.state_word(slot, line, STATE_Y1), 32)
            y2 = signed(self.state_word(slot, line, STATE_Y2), 32)
            z1 = signed(self.state_word(slot, line, STATE_Z1), 32)
            z2 = signed(self.state_word(slot, line, STATE_Z2), 32)
            y = r32(acc([mul(coef(line, COEF_B1), x1),
                         mul(coef(line, COEF_B2), x2),
                         mul(coef(line, COEF_NA1), y1),
                         mul(coef(line, COEF_NA2), y2),
                         mul(coef(line, COEF_B0), u)]))
            f = r32(acc([mul(coef(line, COEF_B1P), y1),
                         mul(coef(line, COEF_B2P), y2),
                         mul(coef(line, COEF_NA1P), z1),
                         mul(coef(line, COEF_NA2P), z2),
                         mul(coef(line, COEF_B0P), y)]))
            self.set_state_word(slot, line, STATE_X2, x1)
            self.set_state_word(slot, line, STATE_X1, u)
            self.set_state_word(slot, line, STATE_Y2, y1)
            self.set_state_word(slot, line, STATE_Y1, y)
            self.set_state_word(slot, line, STATE_Z2, z1)
            self.set_state_word(slot, line, STATE_Z1, f)

            # modulator
            phase = self.state_word(slot, line, STATE_PH)
            a = sat((coef(line, COEF_B) << 13)
                    + mul(coef(line, COEF_DEPTH), triangle(phase)), 48)
            self.set_state_word(slot, line, STATE_POS, a >> 15)
            self.set_state_word(slot, line, STATE_PH,
                                phase + (coef(line, COEF_RATE) & MASK32))

            outputs.append((u, y, f))

        f_all = [entry[2] for entry in outputs]

        # returns
        left_sum = sum(mul(coef(line, COEF_GL), f_all[line]) for line in range(LINES))
        right_sum = sum(mul(coef(line, COEF_GR), f_all[line]) for line in range(LINES))
        left_raw = (left_sum + (1 << 12)) >> 13
        right_raw = (right_sum + (1 << 12)) >> 13
        overflow = clipped(left_raw, 32) or clipped(right_raw, 32)
        left = sat(left_raw, 32)
        right = sat(right_raw, 32)

        # input term and feedback
        h = [r35(sat((f_all[line] << 13) + mul(coef(line, COEF_GAIN_IN), x), 48))
             for line in range(LINES)]
        e = hadamard(h)
        w = []
        for value in e:
            raw = (value + 2) >> 2
            overflow = overflow or clipped(raw, 32)
            w.append(sat(raw, 32))

        # write-back at index t
        for bank in range(8):
            self.banks[bank][slot * length + t] = \
                ((w[2 * bank + 1] & MASK32) << 32) | (w[2 * bank] & MASK32)

        phase_bit = t & 1 if self.rate else 0
        self.time[slot] = (t + 1) % length
        self.last_lines = {"x": x, "u": [o[0] for o in outputs],
                           "y": [o[1] for o in outputs], "f": f_all,
                           "h": h, "e": e, "w": w, "t": t}
        return pack_return(slot, phase_bit, int(overflow), left, right)
