import collections
import copy

LANES = 4
LATENCY = 13
T_DELAY = 7
SEEDS = (0x1234567, 0x2345678, 0x3456789, 0x456789A)
DECISION_POS = 24
SET_POS = 32
COEF_MIN = -(1 << 17)
COEF_MAX = (1 << 17) - 1
ACC_MIN = -(1 << 39)
ACC_MAX = (1 << 39) - 1
NEAR_HIGH = 1663
NEAR_LOW = -2175
CAPTURE_WORDS = 256
CAPTURE_LANDING = 2

ADDR_ID = 0x000
ADDR_STATUS = 0x008
ADDR_COMMIT = 0x00C
ADDR_BLOCK_CNT = 0x014
ADDR_SET_BLOCK = 0x018
ADDR_CAP_CTRL = 0x01C
ADDR_SHADOW = 0x040
ADDR_ACTIVE = 0x080
ADDR_SUMS = 0x0C0
ADDR_CAPTURE = 0x2000
ID_VALUE = 0x000100


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def split_raw(raw):
    return signed(raw >> 12, 4), signed(raw >> 9, 3), signed(raw, 9)


def pack_raw(c1, c2, r):
    return ((c1 & 0xF) << 12) | ((c2 & 0x7) << 9) | (r & 0x1FF)


def lfsr_advance(state):
    for _ in range(5):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
    return state


def send_code(raw_code, dither_en, shift, second_half):
    if not dither_en:
        return 0
    code = raw_code >> shift
    return ~code if second_half else code


def reconstruct(raw, d, cs):
    """Return (e1, t, y) of one sample, t and y in quarter LSBs."""
    c1, c2, r = split_raw(raw)
    e1 = c2 * 512 + r
    c3 = (e1 * e1 * e1) >> 14
    t = ((cs.g2 * c2) >> 5) + ((cs.gr * r) >> 14) + ((cs.a3 * c3) >> 24) - ((cs.gd * d) >> 9)
    y = ((cs.g1 * c1) >> 2) + t
    return e1, t, y


def round_output(total):
    o = (total + (1 << 17) - (1 if total < 0 else 0)) >> 18
    return clamp(o, -32768, 32767)


def correlator_terms(t, d):
    s = -1 if d < 0 else 1
    tl = clamp(t >> 2, -8192, 8191)
    t8 = clamp(t >> 6, -128, 127)
    return s * tl, s * t8 * t8 * t8


def is_near(e1):
    return e1 > NEAR_HIGH or e1 < NEAR_LOW


class CoefficientSet:
    """One set of the sample path and loop settings, coefficients as Q2.16 integers."""

    def __init__(self):
        self.g1 = 1 << 16
        self.g2 = 1 << 16
        self.gr = 1 << 16
        self.a3 = 0
        self.gd = 1 << 16
        self.taps = [1 << 16, 0, 0, 0]
        self.delay = 8
        self.shift_min = 0
        self.block_log2 = 12
        self.cal_en = 0
        self.auto_scale = 0
        self.dither_en = 1
        self.step_g = 4
        self.step_a = 4

    def copy(self):
        return copy.deepcopy(self)

    def ctrl_word(self):
        return (self.cal_en | (self.auto_scale << 1) | (self.dither_en << 2)
                | (self.step_g << 8) | (self.step_a << 16))

    def set_ctrl(self, value):
        self.cal_en = value & 1
        self.auto_scale = (value >> 1) & 1
        self.dither_en = (value >> 2) & 1
        self.step_g = (value >> 8) & 0xF
        self.step_a = (value >> 16) & 0xF


def decide(active, shift, sums, near):
    """Next set and dither shift from the previous block's sums, with no commit pending."""
    following = active.copy()
    new_shift = shift
    if active.cal_en:
        linear = sums[0] + sums[1]
        cubic = sums[2] + sums[3]
        step_g = 1 << active.step_g
        step_a = 1 << active.step_a
        if linear > 0:
            following.g1 = clamp(active.g1 + step_g, COEF_MIN, COEF_MAX)
            following.gd = clamp(active.gd + step_g, COEF_MIN, COEF_MAX)
        elif linear < 0:
            following.g1 = clamp(active.g1 - step_g, COEF_MIN, COEF_MAX)
            following.gd = clamp(active.gd - step_g, COEF_MIN, COEF_MAX)
        if cubic > 0:
            following.a3 = clamp(active.a3 - step_a, COEF_MIN, COEF_MAX)
        elif cubic < 0:
            following.a3 = clamp(active.a3 + step_a, COEF_MIN, COEF_MAX)
    if active.auto_scale:
        if near and shift < 3:
            new_shift = shift + 1
        elif not near and shift > active.shift_min:
            new_shift = shift - 1
    return following, new_shift


class KokyuLin:
    """Cycle model of kokyu_lin: call step() once per clk_adc cycle from cycle 0."""

    def __init__(self, fir_taps=3):
        if not 2 <= fir_taps <= 4:
            raise ValueError("FIR_TAPS must be 2 to 4")
        self.fir_taps = fir_taps
        self.sram = [[None] * CAPTURE_WORDS for _ in range(LANES)]
        self.reset()

    # RESET

    def reset(self):
        self.cycle = 0
        self.pos = 0
        self.block_cnt = 0
        self.set_block = 0
        self.shadow = CoefficientSet()
        self.active = CoefficientSet()
        self.shift = 0
        self.commit_pending = 0
        self.decision = None
        self.lfsr = list(SEEDS)
        self.sent = [collections.deque([0] * 13, maxlen=13) for _ in range(LANES)]
        self.previous_y = [0] * LANES
        self.out_pipe = collections.deque([[0] * LANES for _ in range(LATENCY)])
        self.t_pipe = collections.deque([[0] * LANES for _ in range(T_DELAY)])
        self.acc = [0, 0, 0, 0]
        self.sums = [0, 0, 0, 0]
        self.near_acc = False
        self.near_last = False
        self.acc_ovf = 0
        self.cap_armed = 0
        self.cap_busy = 0
        self.cap_done = 0
        self.cap_start = None
        self.last = None

    def load_active(self, coefficient_set, shift=None):
        """Start from a given active and shadow set, as if committed before cycle 0."""
        self.active = coefficient_set.copy()
        self.shadow = coefficient_set.copy()
        self.shift = coefficient_set.shift_min if shift is None else shift

    # REGISTER ACCESS

    def write(self, address, data):
        """One register write, seen from the next step(). Returns False for PSLVERR."""
        address &= 0x3FFC
        data &= 0xFFFFFFFF
        shadow = self.shadow
        if address == ADDR_STATUS:
            if data & 1:
                self.acc_ovf = 0
            return True
        if address == ADDR_COMMIT:
            if data & 1:
                self.commit_pending = 1
            return True
        if address == ADDR_CAP_CTRL:
            if data & 1 and not self.cap_busy:
                self.cap_armed = 1
                self.cap_busy = 1
                self.cap_done = 0
            return True
        if ADDR_SHADOW <= address <= 0x06C:
            index = (address - ADDR_SHADOW) >> 2
            value = signed(data, 18)
            if index < 5:
                setattr(shadow, ("g1", "g2", "gr", "a3", "gd")[index], value)
            elif index < 9:
                tap = index - 5
                if tap < self.fir_taps:
                    shadow.taps[tap] = value
            elif index == 9:
                shadow.delay = clamp(data & 0xF, 6, 12)
                shadow.shift_min = (data >> 4) & 3
            elif index == 10:
                shadow.block_log2 = clamp(data & 0x1F, 8, 18)
            else:
                shadow.set_ctrl(data)
            return True
        return False

    def read(self, address):
        """One register read. Returns (data, ok); capture words not yet written read as None."""
        address &= 0x3FFC
        if address == ADDR_ID:
            return (ID_VALUE << 8) | self.fir_taps, True
        if address == ADDR_STATUS:
            value = (self.acc_ovf | (self.commit_reading() << 1) | (self.cap_busy << 2)
                     | (self.cap_done << 3) | (self.shift << 4))
            return value, True
        if address in (ADDR_COMMIT, ADDR_CAP_CTRL):
            return 0, True
        if address == ADDR_BLOCK_CNT:
            return self.block_cnt, True
        if address == ADDR_SET_BLOCK:
            return self.set_block, True
        if ADDR_SHADOW <= address <= 0x06C:
            return self._set_word(self.shadow, (address - ADDR_SHADOW) >> 2), True
        if ADDR_ACTIVE <= address <= 0x0AC:
            return self._set_word(self.active, (address - ADDR_ACTIVE) >> 2), True
        if ADDR_SUMS <= address <= 0x0DC:
            index = (address - ADDR_SUMS) >> 3
            value = self.sums[index] & ((1 << 40) - 1)
            if address & 4:
                return signed(value >> 32, 8) & 0xFFFFFFFF, True
            return value & 0xFFFFFFFF, True
        if ADDR_CAPTURE <= address <= 0x3FFC:
            if self.cap_busy:
                return 0, False
            lane = (address >> 11) & 3
            word = self.sram[lane][(address >> 3) & 0xFF]
            if word is None:
                return None, True
            return (word >> 32 if address & 4 else word) & 0xFFFFFFFF, True
        return 0, False

    def commit_reading(self):
        """COMMIT_PENDING: a commit not yet taken, or one taken and waiting for its set cycle."""
        taken = self.decision is not None and self.decision[2]
        return 1 if self.commit_pending or taken else 0

    def _set_word(self, coefficient_set, index):
        if index < 5:
            value = getattr(coefficient_set, ("g1", "g2", "gr", "a3", "gd")[index])
            return value & 0xFFFFFFFF
        if index < 9:
            tap = index - 5
            return coefficient_set.taps[tap] & 0xFFFFFFFF if tap < self.fir_taps else 0
        if index == 9:
            return coefficient_set.delay | (coefficient_set.shift_min << 4)
        if index == 10:
            return coefficient_set.block_log2
        return coefficient_set.ctrl_word()

    # ONE CYCLE

    def step(self, raw):
        """Advance one cycle. raw holds the four input register values of this cycle.
        Returns (dith, dout, dout_valid), dith as signed codes."""
        n = self.cycle
        pos = self.pos

        # block start
        if pos == 0:
            if n > 0:
                self.block_cnt = (self.block_cnt + 1) & 0xFFFF
            self.sums = list(self.acc)
            self.near_last = self.near_acc
            self.acc = [0, 0, 0, 0]
            self.near_acc = False
            if self.cap_armed:
                self.cap_armed = 0
                self.cap_start = n

        # decision and set cycles
        if pos == DECISION_POS:
            if self.commit_pending:
                self.commit_pending = 0
                self.decision = (self.shadow.copy(), self.shadow.shift_min, True)
            else:
                following, new_shift = decide(self.active, self.shift, self.sums, self.near_last)
                self.decision = (following, new_shift, False)
        if pos == SET_POS:
            following, new_shift, committed = self.decision
            self.active = following
            self.shift = new_shift
            if committed:
                self.set_block = self.block_cnt
            self.decision = None
        cs = self.active
        half = 1 << (cs.block_log2 - 1)
        second_half = pos >= half

        # dither
        dith = [0] * LANES
        aligned = [0] * LANES
        for lane in range(LANES):
            self.lfsr[lane] = lfsr_advance(self.lfsr[lane])
            code = send_code(signed(self.lfsr[lane], 5), cs.dither_en, self.shift, second_half)
            history = self.sent[lane]
            history.append(code)
            dith[lane] = code
            aligned[lane] = history[-1 - cs.delay]

        # reconstruction and correlators
        y = [0] * LANES
        t = [0] * LANES
        linear = 0
        cubic = 0
        for lane in range(LANES):
            e1, t[lane], y[lane] = reconstruct(raw[lane], aligned[lane], cs)
            if is_near(e1):
                self.near_acc = True
            product_l, product_c = correlator_terms(t[lane], aligned[lane])
            linear += product_l
            cubic += product_c
        half_index = 1 if second_half else 0
        for index, value in ((half_index, linear), (2 + half_index, cubic)):
            total = self.acc[index] + value
            if total > ACC_MAX or total < ACC_MIN:
                self.acc_ovf = 1
                total = clamp(total, ACC_MIN, ACC_MAX)
            self.acc[index] = total

        # polyphase FIR
        outputs = [0] * LANES
        for lane in range(LANES):
            total = 0
            for j in range(self.fir_taps):
                source = lane - j
                sample = y[source] if source >= 0 else self.previous_y[source + LANES]
                total += cs.taps[j] * sample
            outputs[lane] = round_output(total)
        self.previous_y = y

        # output register
        dout = self.out_pipe.popleft()
        self.out_pipe.append(outputs)
        t_old = self.t_pipe.popleft()
        self.t_pipe.append(t)

        # capture
        if self.cap_start is not None:
            word_index = n - self.cap_start
            if word_index < CAPTURE_WORDS:
                for lane in range(LANES):
                    self.sram[lane][word_index] = (
                        (dout[lane] & 0xFFFF) | ((t_old[lane] & 0xFFFF) << 16)
                        | ((raw[lane] & 0xFFFF) << 32) | ((aligned[lane] & 0x1F) << 48))
            if word_index == CAPTURE_WORDS - 1 + CAPTURE_LANDING:
                self.cap_busy = 0
                self.cap_done = 1
                self.cap_start = None

        self.last = {"aligned": aligned, "t": t, "y": y}
        self.cycle = n + 1
        self.pos = pos + 1 if pos + 1 < (1 << cs.block_log2) else 0
        return dith, list(dout), n >= LATENCY
