# ----------------------------------------------------------------------------
# prc_model.py
# Bit-accurate reference model of the precoder
# ----------------------------------------------------------------------------

LAYERS          = 8
ANTENNAS        = 8
GROUP_SIZE      = 48
GROUPS          = 69
SET_WORDS       = GROUPS * LAYERS
SET_BEATS       = SET_WORDS * 4
CAPTURE_WORDS   = 64
BANKS           = 5
LAMBDA_RESET    = 0x7EB8
LAMBDA_MIN      = 0x6000
LAMBDA_MAX      = 0x8000
COEF_RESET      = (0x4000, 0)
P_RESET         = 0x1000
P_MIN           = 0x0010
P_MAX           = 0xFFFF

OP_LAMBDA       = 0x1
OP_SELECT       = 0x2
OP_BIST_START   = 0x3
OP_STATUS       = 0x4


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack_iq(i, q, bits=16):
    mask = (1 << bits) - 1
    return (i & mask) | ((q & mask) << bits)


def unpack_iq(word, bits=16):
    return signed(word, bits), signed(word >> bits, bits)


# ----------------------------------------------------------------------------
# Calibration of one weight
# ----------------------------------------------------------------------------

def calibrate(weight, coef):
    wr, wi = weight
    cr, ci = coef
    re = wr * cr - wi * ci
    im = wr * ci + wi * cr
    return (saturate((re + (1 << 17)) >> 18, 12),
            saturate((im + (1 << 17)) >> 18, 12))


# ----------------------------------------------------------------------------
# Lane accumulation and rounding
# ----------------------------------------------------------------------------

def lane(weights, symbols):
    acc_i = 0
    acc_q = 0
    for (wr, wi), (xr, xi) in zip(weights, symbols):
        acc_i += wr * xr - wi * xi
        acc_q += wr * xi + wi * xr
    assert -(1 << 31) <= acc_i < (1 << 31)
    assert -(1 << 31) <= acc_q < (1 << 31)
    return (saturate((acc_i + (1 << 10)) >> 11, 16),
            saturate((acc_q + (1 << 10)) >> 11, 16))


# ----------------------------------------------------------------------------
# RLS update of one antenna
# ----------------------------------------------------------------------------

def rls_update(coef, p, lam, x, y):
    ci, cq = coef
    xi, xq = x
    yi, yq = y
    m = xi * xi + xq * xq
    cxi = (ci * xi - cq * xq) >> 14
    cxq = (ci * xq + cq * xi) >> 14
    ei = yi - cxi
    eq = yq - cxq
    d = (lam << 1) + ((p * m) >> 26)
    g = min(P_MAX, (p << 16) // d)
    p_next = max(P_MIN, g)
    hi = (xi * ei + xq * eq) >> 15
    hq = (xi * eq - xq * ei) >> 15
    ci_next = saturate(ci + ((g * hi + (1 << 12)) >> 13), 16)
    cq_next = saturate(cq + ((g * hq + (1 << 12)) >> 13), 16)
    return (ci_next, cq_next), p_next


def clamp_lambda(value):
    return max(LAMBDA_MIN, min(LAMBDA_MAX, value & 0xFFFF))


# ----------------------------------------------------------------------------
# Weight word and address map
# ----------------------------------------------------------------------------

def word_address(buffer, word):
    return word % BANKS, 128 * buffer + word // BANKS


def pack_word(weights):
    word = 0
    for antenna, (wi, wq) in enumerate(weights):
        word |= pack_iq(wi, wq, 12) << (24 * antenna)
    return word


def unpack_word(word):
    return [unpack_iq(word >> (24 * antenna), 12) for antenna in range(ANTENNAS)]


def split_word(word):
    wide = 0
    narrow = 0
    for antenna, (wi, wq) in enumerate(unpack_word(word)):
        wi &= 0xFFF
        wq &= 0xFFF
        wide |= ((wi >> 4) | ((wq >> 4) << 8)) << (16 * antenna)
        narrow |= ((wi & 0xF) | ((wq & 0xF) << 4)) << (8 * antenna)
    return wide, narrow


def set_beats(raw_words):
    # raw_words: 552 lists of eight (I, Q) uncalibrated Q1.15 weights
    beats = []
    for weights in raw_words:
        for j in range(4):
            beats.append(pack_iq(*weights[2 * j]) | (pack_iq(*weights[2 * j + 1]) << 32))
    return beats


def beat_weights(beat):
    return unpack_iq(beat), unpack_iq(beat >> 32)


# ----------------------------------------------------------------------------
# Configuration beats
# ----------------------------------------------------------------------------

def config_beat(opcode, value=0):
    return ((opcode & 0xF) << 28) | (value & 0x0FFFFFFF)


# ----------------------------------------------------------------------------
# Transaction-level model of the block
# ----------------------------------------------------------------------------

class Precoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.live = 0
        self.select = 0
        self.valid = [False, False]
        self.memory = [[None] * SET_WORDS, [None] * SET_WORDS]
        self.coef = [COEF_RESET] * ANTENNAS
        self.p = [P_RESET] * ANTENNAS
        self.lam = LAMBDA_RESET
        self.capture_valid = [False, False]
        self.bist_done = False
        self.untested = False
        self.bist_fail = 0
        self.sticky = dict(framing=False, weight=False, capture=False, invalid=False, postponed=False)
        self.outputs = []
        self.restart_layers()
        self.restart_weights()
        self.restart_capture()

    def restart_layers(self):
        self.layer = 0
        self.subcarrier = 0
        self.group = 0
        self.in_symbol = False
        self.symbol_invalid = False
        self.symbols = []

    def restart_weights(self):
        self.weight_count = 0
        self.weight_target = None
        self.weight_words = []
        self.weight_pending = []
        self.weight_coef = None
        self.in_flight = False

    def restart_capture(self):
        self.capture_count = 0
        self.capture_words = []

    @property
    def pending(self):
        return self.select != self.live

    # layer stream
    def layer_beat(self, tdata, tuser=0, tlast=0):
        if tuser:
            self.config(tdata)
            return
        if not self.in_symbol:
            self.start_symbol()
        self.symbols.append(unpack_iq(tdata))
        if self.subcarrier >= GROUPS * GROUP_SIZE:
            self.sticky["framing"] = True
        if tlast and self.layer != LAYERS - 1:
            self.sticky["framing"] = True
        if tlast or self.layer == LAYERS - 1:
            self.close_subcarrier(tlast)
        else:
            self.layer += 1

    def start_symbol(self):
        if self.pending:
            if self.in_flight and self.weight_target == self.select:
                self.sticky["postponed"] = True
            else:
                self.live = self.select
        self.symbol_invalid = not self.valid[self.live]
        if self.symbol_invalid:
            self.sticky["invalid"] = True
        self.in_symbol = True

    def close_subcarrier(self, tlast):
        group = min(self.group, GROUPS - 1)
        if self.symbol_invalid:
            data = 0
        else:
            memory = self.memory[self.live]
            words = [unpack_word(memory[LAYERS * group + layer]) for layer in range(len(self.symbols))]
            data = 0
            for antenna in range(ANTENNAS):
                weights = [word[antenna] for word in words]
                data |= pack_iq(*lane(weights, self.symbols)) << (32 * antenna)
        self.outputs.append(dict(tdata=data, tuser=0, tlast=int(bool(tlast))))
        self.symbols = []
        self.layer = 0
        if tlast:
            self.subcarrier = 0
            self.group = 0
            self.in_symbol = False
        else:
            self.subcarrier += 1
            self.group = min(self.subcarrier // GROUP_SIZE, GROUPS - 1)

    def config(self, tdata):
        opcode = (tdata >> 28) & 0xF
        if opcode == OP_LAMBDA:
            self.lam = clamp_lambda(tdata)
        elif opcode == OP_SELECT:
            self.select = tdata & 1
        elif opcode == OP_BIST_START:
            self.bist()
        elif opcode == OP_STATUS:
            self.outputs.append(dict(tdata=self.status_flags(), tuser=1, tlast=0))
            self.outputs.append(dict(tdata=self.status_coef(), tuser=1, tlast=1))
            for key in self.sticky:
                self.sticky[key] = False

    def status_flags(self):
        flags = self.live
        flags |= int(self.pending) << 1
        flags |= int(self.valid[0]) << 2
        flags |= int(self.valid[1]) << 3
        flags |= int(self.capture_valid[0]) << 4
        flags |= int(self.capture_valid[1]) << 5
        flags |= int(self.bist_done) << 6
        flags |= int(self.untested) << 7
        flags |= (self.bist_fail & 0x7FF) << 8
        flags |= int(self.sticky["framing"]) << 19
        flags |= int(self.sticky["weight"]) << 20
        flags |= int(self.sticky["capture"]) << 21
        flags |= int(self.sticky["invalid"]) << 22
        flags |= int(self.sticky["postponed"]) << 23
        flags |= self.lam << 24
        return flags

    def status_coef(self):
        data = 0
        for antenna, (ci, cq) in enumerate(self.coef):
            data |= pack_iq(ci, cq) << (32 * antenna)
        return data

    # weight stream
    def weight_beat(self, tdata, tlast=0):
        if self.weight_count == 0:
            assert not self.pending, "first beat is held off while a select is pending"
            self.weight_target = 1 - self.live
            self.weight_coef = list(self.coef)
            self.valid[self.weight_target] = False
            self.weight_words = []
            self.in_flight = True
        if self.weight_count < SET_BEATS:
            j = self.weight_count % 4
            if j == 0:
                self.weight_words.append([None] * ANTENNAS)
            even, odd = beat_weights(tdata)
            word = self.weight_words[-1]
            word[2 * j] = calibrate(even, self.weight_coef[2 * j])
            word[2 * j + 1] = calibrate(odd, self.weight_coef[2 * j + 1])
            if j == 3:
                self.memory[self.weight_target][len(self.weight_words) - 1] = pack_word(word)
        if tlast:
            good = self.weight_count == SET_BEATS - 1
            if good:
                self.valid[self.weight_target] = True
            else:
                self.sticky["weight"] = True
            self.in_flight = False
            self.weight_count = 0
        else:
            self.weight_count += 1

    def weight_set(self, beats):
        for index, beat in enumerate(beats):
            self.weight_beat(beat, int(index == len(beats) - 1))

    # capture stream and replay
    def capture_word(self, tdata, tlast=0):
        if self.capture_count < CAPTURE_WORDS:
            self.capture_words.append(unpack_iq(tdata))
        if tlast:
            if self.capture_count == CAPTURE_WORDS - 1:
                self.replay(self.capture_words)
            else:
                self.sticky["capture"] = True
            self.restart_capture()
        else:
            self.capture_count += 1

    def capture_set(self, words):
        for index, word in enumerate(words):
            self.capture_word(word, int(index == len(words) - 1))

    def replay(self, samples):
        for index in range(0, CAPTURE_WORDS, 2):
            antenna = (index >> 1) & 7
            self.coef[antenna], self.p[antenna] = rls_update(
                self.coef[antenna], self.p[antenna], self.lam, samples[index], samples[index + 1])

    # memory BIST
    def bist(self, cal_running=True):
        self.valid = [False, False]
        self.capture_valid = [False, False]
        self.memory = [[0] * SET_WORDS, [0] * SET_WORDS]
        self.bist_done = True
        self.untested = not cal_running
        self.bist_fail = 0
        self.restart_weights()
        self.restart_capture()
