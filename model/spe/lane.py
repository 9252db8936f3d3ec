"""Bit-accurate model of one lane: covariance update, projection and registers."""

from .packing import pack_vector, unpack_vector, pack_matrix

SLOTS = 8
DITHER_RESET = 0xACE1
DITHER_TAPS = 0xB400
FORGET_RESET = 6
LANE_INFO = 0x0801
LANE_INFO_GAIN = 0x0802

# Coefficient gains of the late change (lane version 2), Q2.10
GAIN_BITS = 12
GAIN_FRACTION = 10
GAIN_UNITY = 1 << GAIN_FRACTION

REG_LANE_INFO = 0x00
REG_FORGET = 0x01
REG_SLOT_CLEAR = 0x02
REG_SLOT_STATUS = 0x03
REG_VECTOR_COUNT = 0x04
REG_SLOT_SCALE = 0x08
REG_GAIN = 0x40


def satsym(value):
    return max(-32767, min(32767, value))


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd14(value):
    return (value + 8192) >> 14


def signed_gain(word):
    """A gain register's 12 bits as a signed integer (1024 is 1.0)."""
    word &= (1 << GAIN_BITS) - 1
    return word - (1 << GAIN_BITS) if word >> (GAIN_BITS - 1) else word


def apply_gain(coefficient, gain):
    """sat18((c * g + 512) >>> 10) on each part of a coefficient."""
    half = 1 << (GAIN_FRACTION - 1)
    return tuple(saturate((part * gain + half) >> GAIN_FRACTION, 18) for part in coefficient)


def dither_step(state):
    return (state >> 1) ^ (DITHER_TAPS if state & 1 else 0)


def scale_of(x):
    """Scale s of a slot's first vector, from its largest beam power."""
    power = max(re * re + im * im for re, im in x)
    return max(0, power.bit_length() - 14)


def outer_product(x, scale):
    """P = (x x^H + h) >>> s, entry by entry, with the upper triangle's
    imaginary parts negated below the diagonal."""
    half = (1 << (scale - 1)) if scale > 0 else 0
    p = [[(0, 0)] * 16 for _ in range(16)]
    for i in range(16):
        for j in range(16):
            a, b = min(i, j), max(i, j)
            re = x[i][0] * x[j][0] + x[i][1] * x[j][1]
            im = x[a][1] * x[b][0] - x[a][0] * x[b][1]
            p_re = satsym((re + half) >> scale)
            p_im = satsym((im + half) >> scale)
            if i > j:
                p_im = -p_im
            elif i == j:
                p_im = 0
            p[i][j] = (p_re, p_im)
    return p


def dither(state, a, b, forget):
    pattern = (a << 12) | (b << 8) | (a << 4) | b
    return (state ^ pattern) & ((1 << forget) - 1)


def covariance_update(r, x, first, scale, forget, state):
    """One update of a slot's covariance.

    r is the 16x16 list of (re, im) entries, x the 16 (re, im) beams, first
    tells that the covariance-valid bit was clear, scale is the slot's scale
    (ignored when first), forget the shift k and state the dither register L
    before its step. Returns the new covariance and the scale in use."""
    if first:
        scale = scale_of(x)
    p = outer_product(x, scale)
    if first:
        return [row[:] for row in p], scale
    mask = (1 << forget) - 1
    new = [[(0, 0)] * 16 for _ in range(16)]
    for i in range(16):
        for j in range(16):
            a, b = min(i, j), max(i, j)
            r_dither = dither(state, a, b, forget)
            r_re, r_im = r[i][j]
            d_re = p[i][j][0] - r_re
            d_im = p[i][j][1] - r_im
            im_dither = mask - r_dither if i > j else r_dither
            new[i][j] = (r_re + ((d_re + r_dither) >> forget),
                         r_im + ((d_im + im_dither) >> forget))
    return new, scale


def complex_mul(u, x):
    return (u[0] * x[0] - u[1] * x[1], u[0] * x[1] + u[1] * x[0])


def conj_mul(u, x):
    return (u[0] * x[0] + u[1] * x[1], u[0] * x[1] - u[1] * x[0])


def project(x, own, interferer, own_valid, interferer_valid, gains=None):
    """Projection of x onto the slot's own eigenvectors after removing the
    interferer's directions. own is four and interferer two lists of 16
    (re, im) elements in Q2.14. gains, when given, are the four signed
    coefficient gains (1024 is 1.0) applied to c before back-projection."""
    if not interferer_valid:
        interferer = [[(0, 0)] * 16, [(0, 0)] * 16]
    if not own_valid:
        own = [[(0, 0)] * 16 for _ in range(4)]

    coeff_a = []
    for u in interferer:
        terms = [conj_mul(u[n], x[n]) for n in range(16)]
        coeff_a.append((saturate(rnd14(sum(t[0] for t in terms)), 18),
                        saturate(rnd14(sum(t[1] for t in terms)), 18)))

    y = []
    for n in range(16):
        terms = [complex_mul(interferer[m][n], coeff_a[m]) for m in range(2)]
        y.append((saturate(x[n][0] - rnd14(sum(t[0] for t in terms)), 18),
                  saturate(x[n][1] - rnd14(sum(t[1] for t in terms)), 18)))

    coeff_c = []
    for v in own:
        terms = [conj_mul(v[n], y[n]) for n in range(16)]
        coeff_c.append((saturate(rnd14(sum(t[0] for t in terms)), 18),
                        saturate(rnd14(sum(t[1] for t in terms)), 18)))
    if gains is not None:
        coeff_c = [apply_gain(c, g) for c, g in zip(coeff_c, gains)]

    z = []
    for n in range(16):
        terms = [complex_mul(own[m][n], coeff_c[m]) for m in range(4)]
        z.append((saturate(rnd14(sum(t[0] for t in terms)), 16),
                  saturate(rnd14(sum(t[1] for t in terms)), 16)))
    return z


def vectors_from_words(words, count):
    """Eigenvector words (word 4m+c holds elements 4c..4c+3 of vector m)."""
    return [unpack_vector(words[4 * m:4 * m + 4]) for m in range(count)]


class Slot:
    def __init__(self):
        self.covariance = [[(0, 0)] * 16 for _ in range(16)]
        self.scale = 0
        self.covariance_valid = False
        self.own_valid = False
        self.interferer_valid = False
        self.eigen_words = [0] * 24
        self.gains = [GAIN_UNITY] * 4


class Lane:
    """version 1 is the lane as first signed off, version 2 the lane with
    the coefficient gains of the late change."""

    def __init__(self, version=1):
        self.version = version
        self.slots = [Slot() for _ in range(SLOTS)]
        self.forget = FORGET_RESET
        self.dither = DITHER_RESET
        self.vector_count = 0

    def take_vector(self, slot, user, beats):
        state = self.slots[slot]
        x = unpack_vector(beats)

        own = vectors_from_words(state.eigen_words[0:16], 4)
        interferer = vectors_from_words(state.eigen_words[16:24], 2)
        gains = [signed_gain(g) for g in state.gains] if self.version >= 2 else None
        z = project(x, own, interferer, state.own_valid, state.interferer_valid, gains)

        first = not state.covariance_valid
        state.covariance, state.scale = covariance_update(
            state.covariance, x, first, state.scale, self.forget, self.dither)
        state.covariance_valid = True
        self.dither = dither_step(self.dither)

        self.vector_count = (self.vector_count + 1) & 0xFFFFFFFF
        return pack_vector(z)

    def covariance_words(self, slot):
        return pack_matrix(self.slots[slot].covariance)

    def write_eigenvectors(self, slot, words):
        assert len(words) == 16
        self.slots[slot].eigen_words[0:16] = list(words)
        self.slots[slot].own_valid = True

    def write_interferer(self, slot, words):
        assert len(words) == 8
        self.slots[slot].eigen_words[16:24] = list(words)
        self.slots[slot].interferer_valid = True

    def slot_clear(self, value):
        for n in range(SLOTS):
            if value >> n & 1:
                state = self.slots[n]
                state.covariance_valid = False
                state.own_valid = False
                state.interferer_valid = False
                state.scale = 0
                state.gains = [GAIN_UNITY] * 4
            if value >> (8 + n) & 1:
                self.slots[n].interferer_valid = False

    def cfg_write(self, addr, data):
        addr &= 0xFF
        if addr == REG_FORGET:
            self.forget = data & 0xF
        elif addr == REG_SLOT_CLEAR:
            self.slot_clear(data & 0xFFFF)
        elif self.version >= 2 and REG_GAIN <= addr < REG_GAIN + 4 * SLOTS:
            offset = addr - REG_GAIN
            self.slots[offset >> 2].gains[offset & 3] = data & ((1 << GAIN_BITS) - 1)

    def cfg_read(self, addr):
        addr &= 0xFF
        if addr == REG_LANE_INFO:
            return LANE_INFO_GAIN if self.version >= 2 else LANE_INFO
        if addr == REG_FORGET:
            return self.forget
        if addr == REG_SLOT_STATUS:
            value = 0
            for n, state in enumerate(self.slots):
                value |= state.covariance_valid << n
                value |= state.own_valid << (8 + n)
                value |= state.interferer_valid << (16 + n)
            return value
        if addr == REG_VECTOR_COUNT:
            return self.vector_count
        if REG_SLOT_SCALE <= addr < REG_SLOT_SCALE + SLOTS:
            return self.slots[addr - REG_SLOT_SCALE].scale
        if self.version >= 2 and REG_GAIN <= addr < REG_GAIN + 4 * SLOTS:
            offset = addr - REG_GAIN
            return self.slots[offset >> 2].gains[offset & 3]
        return 0
