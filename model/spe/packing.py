"""Packing of complex 16-bit elements into 128-bit words."""

MASK16 = 0xFFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_word(elements):
    """Four (re, im) pairs into one 128-bit word, element j in bits 32j+31:32j."""
    word = 0
    for j, (re, im) in enumerate(elements):
        word |= ((re & MASK16) << 16 | (im & MASK16)) << (32 * j)
    return word


def unpack_word(word):
    """One 128-bit word into four (re, im) pairs."""
    elements = []
    for j in range(4):
        lane = (word >> (32 * j)) & 0xFFFFFFFF
        elements.append((to_signed(lane >> 16, 16), to_signed(lane, 16)))
    return elements


def pack_vector(vector):
    """Sixteen (re, im) pairs into four beats."""
    return [pack_word(vector[4 * k:4 * k + 4]) for k in range(4)]


def unpack_vector(beats):
    vector = []
    for beat in beats:
        vector.extend(unpack_word(beat))
    return vector


def pack_matrix(matrix):
    """A 16x16 matrix of (re, im) pairs into 64 row-major words."""
    words = []
    for row in matrix:
        words.extend(pack_vector(row))
    return words


def unpack_matrix(words):
    return [unpack_vector(words[4 * i:4 * i + 4]) for i in range(16)]
