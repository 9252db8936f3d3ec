"""Bit-accurate model of the eigen partition (spe_eigen).

The partition diagonalizes a 16x16 Hermitian covariance with a cyclic complex
Jacobi method in round-robin order and returns its four dominant eigenvectors.
Every step below is integer arithmetic and matches the RTL bit for bit; the
document "Eigen partition" of the specification gives the same rules in prose.
"""

N = 16
PAIRS = 8
ROUNDS = 90
ROUNDS_PER_SWEEP = 15

# rotation pipelines
PHASE_STEPS = 12
THETA_STEPS = 14
GUARD = 4
SCALE_GUARD = 3
DATA_BITS = 17 + GUARD

# angle unit
ANGLE_GUARD = 3
DOUBLE_ANGLE_STEPS = 15
ANGLE_FRACTION = 18

# (sign, shift) digits of the gain constants
X_GAIN_TERMS = ((1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 13), (-1, 14))
Y_GAIN_TERMS = ((1, 2), (1, 3), (-1, 7), (1, 9), (-1, 11), (1, 13), (-1, 16))
PHASE_GAIN_TERMS = ((1, 0), (1, 1), (1, 3), (1, 6), (1, 7), (-1, 9), (1, 12), (1, 15))

# round(atan(2^-i) * 2^18)
ATAN_TABLE = (205887, 121542, 64220, 32599, 16363, 8189, 4096, 2048,
              1024, 512, 256, 128, 64, 32, 16)

IDENTITY_ONE = 1 << 14


def round_robin_move():
    """Position that each matrix index moves to after a round."""
    seat_position = [1] + [2 * k for k in range(1, 8)] + [2 * (15 - s) + 1 for s in range(8, 15)]
    move = [0] * N
    for seat in range(15):
        move[seat_position[seat]] = seat_position[(seat + 1) % 15]
    return tuple(move)


MOVE = round_robin_move()


def shift_round(value, amount):
    """Arithmetic right shift that adds back the last bit shifted out."""
    if amount == 0:
        return value
    return (value >> amount) + ((value >> (amount - 1)) & 1)


def constant_product(value, terms, left, negate=False):
    shifted = value << left
    total = sum(sign * (shifted >> shift) for sign, shift in terms)
    if negate:
        total = -total
    return (total + (1 << (SCALE_GUARD - 1))) >> SCALE_GUARD


def saturate16(value):
    return max(-32768, min(32767, value))


def check_width(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("value %d does not fit %d bits" % (value, bits))
    return value


class Angle:
    """Direction bits of one rotation: half-turn flag, phase and theta."""

    def __init__(self, half_turn, phase, theta, double_angle=0):
        self.half_turn = half_turn
        self.phase = tuple(phase)
        self.theta = tuple(theta)
        self.double_angle = double_angle

    def bits(self):
        """Packed as in the direction table: bit 0 half turn, then phase, then theta (1 is +1)."""
        word = self.half_turn
        for i, d in enumerate(self.phase):
            word |= (1 if d > 0 else 0) << (1 + i)
        for i, s in enumerate(self.theta):
            word |= (1 if s > 0 else 0) << (1 + PHASE_STEPS + i)
        return word


def compute_angle(a_pp, a_qq, pair_re, pair_im):
    """Direction bits for one pair.

    pair_re, pair_im are a_pq + conj(a_qp), twice the Hermitian part of a_pq,
    so the skew part that rounding leaves in A does not steer the rotation.
    """
    # phase of a_pq
    x = pair_re << ANGLE_GUARD
    y = pair_im << ANGLE_GUARD
    half_turn = 0
    if x < 0:
        x, y, half_turn = -x, -y, 1
    phase = []
    for i in range(PHASE_STEPS):
        d = 1 if y >= 0 else -1
        phase.append(d)
        x, y = x + d * shift_round(y, i), y - d * shift_round(x, i)
        check_width(x, 22)
        check_width(y, 22)
    magnitude = x

    # 2 theta from (|a_pp - a_qq|, 2 |a_pq|)
    difference = a_pp - a_qq
    direction = 1 if difference <= 0 else -1
    x2 = constant_product(abs(difference), PHASE_GAIN_TERMS, ANGLE_GUARD + SCALE_GUARD)
    y2 = magnitude
    double_angle = 0
    if magnitude != 0:
        for i in range(DOUBLE_ANGLE_STEPS):
            e = 1 if y2 >= 0 else -1
            x2, y2 = x2 + e * shift_round(y2, i), y2 - e * shift_round(x2, i)
            double_angle += e * ATAN_TABLE[i]
            check_width(x2, 23)
            check_width(y2, 23)

    # recode theta into micro-rotation directions
    z = direction * double_angle
    theta = []
    for i in range(THETA_STEPS):
        s = 1 if z >= 0 else -1
        theta.append(s)
        z -= s * 2 * ATAN_TABLE[i]
        check_width(z, 21)
    return Angle(half_turn, phase, theta, direction * double_angle)


def rotate_pair(angle, x, y, conjugate, shift):
    """One element pair through a rotation pipeline.

    x, y are (re, im) tuples of 16-bit integers. conjugate selects the phase
    e^{+i phi} (row operation on A) instead of e^{-i phi}. shift is the load
    scaling exponent, applied to A in round 0 only.
    """
    # the half turn of the phase is taken in the sign of the y gain
    left = GUARD + SCALE_GUARD - shift
    x_re = constant_product(x[0], X_GAIN_TERMS, left)
    x_im = constant_product(x[1], X_GAIN_TERMS, left)
    y_re = constant_product(y[0], Y_GAIN_TERMS, left, angle.half_turn)
    y_im = constant_product(y[1], Y_GAIN_TERMS, left, angle.half_turn)

    for i in range(PHASE_STEPS):
        d = -angle.phase[i] if conjugate else angle.phase[i]
        y_re, y_im = y_re + d * shift_round(y_im, i), y_im - d * shift_round(y_re, i)
        check_width(y_re, DATA_BITS)
        check_width(y_im, DATA_BITS)

    for i in range(THETA_STEPS):
        s = angle.theta[i]
        x_re, y_re = x_re - s * shift_round(y_re, i), y_re + s * shift_round(x_re, i)
        x_im, y_im = x_im - s * shift_round(y_im, i), y_im + s * shift_round(x_im, i)
        for v in (x_re, y_re, x_im, y_im):
            check_width(v, DATA_BITS)

    half = 1 << (GUARD - 1)
    out = [saturate16((v + half) >> GUARD) for v in (x_re, x_im, y_re, y_im)]
    return (out[0], out[1]), (out[2], out[3])


def load_scale(diagonal):
    trace = sum(diagonal)
    shift = 0
    while shift < 4 and trace >= (1 << (15 + shift)):
        shift += 1
    return shift


def pair_angles(matrix):
    angles = []
    for k in range(PAIRS):
        p, q = 2 * k, 2 * k + 1
        pair_re = matrix[p][q][0] + matrix[q][p][0]
        pair_im = matrix[p][q][1] - matrix[q][p][1]
        angles.append(compute_angle(matrix[p][p][0], matrix[q][q][0], pair_re, pair_im))
    return angles


def run_round(a, w, shift):
    """One round: row operations, then column operations, on the stored order."""
    angles = pair_angles(a)
    rows = [[None] * N for _ in range(N)]
    w_next = [[None] * N for _ in range(N)]
    for k in range(PAIRS):
        p, q = 2 * k, 2 * k + 1
        for j in range(N):
            rows[MOVE[p]][j], rows[MOVE[q]][j] = rotate_pair(angles[k], a[p][j], a[q][j], True, shift)
            w_next[MOVE[p]][j], w_next[MOVE[q]][j] = rotate_pair(angles[k], w[p][j], w[q][j], False, 0)
    a_next = [[None] * N for _ in range(N)]
    for r in range(N):
        for l in range(PAIRS):
            a_next[r][MOVE[2 * l]], a_next[r][MOVE[2 * l + 1]] = rotate_pair(
                angles[l], rows[r][2 * l], rows[r][2 * l + 1], False, 0)
    return a_next, w_next, angles


def off_diagonal_norm(matrix):
    return sum(matrix[i][j][0] ** 2 + matrix[i][j][1] ** 2
               for i in range(N) for j in range(N) if i != j)


def select_top_four(diagonal):
    chosen = []
    for _ in range(4):
        best = None
        for i in range(N):
            if i in chosen:
                continue
            if best is None or diagonal[i] > diagonal[best]:
                best = i
        chosen.append(best)
    return chosen


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_element(word, index):
    bits = (word >> (32 * index)) & 0xFFFFFFFF
    return (to_signed16(bits >> 16), to_signed16(bits))


def pack_element(element):
    return ((element[0] & 0xFFFF) << 16) | (element[1] & 0xFFFF)


def words_to_matrix(words):
    """64 covariance beats (128-bit integers) to a 16x16 matrix of (re, im)."""
    if len(words) != 64:
        raise ValueError("a covariance is 64 beats")
    matrix = [[None] * N for _ in range(N)]
    for beat, word in enumerate(words):
        row, column_group = divmod(beat, 4)
        for j in range(4):
            matrix[row][4 * column_group + j] = unpack_element(word, j)
    return matrix


def matrix_to_words(matrix):
    words = []
    for row in range(N):
        for column_group in range(4):
            word = 0
            for j in range(4):
                word |= pack_element(matrix[row][4 * column_group + j]) << (32 * j)
            words.append(word)
    return words


def normalize_matrix(matrix):
    out = []
    for row in matrix:
        out_row = []
        for value in row:
            if isinstance(value, complex):
                value = (int(value.real), int(value.imag))
            re, im = int(value[0]), int(value[1])
            if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
                raise ValueError("entries are 16-bit signed")
            out_row.append((re, im))
        out.append(out_row)
    return out


def decompose_detail(covariance, rounds=ROUNDS):
    """Full decomposition with its intermediate results, for tests."""
    if len(covariance) == 64:
        a = words_to_matrix(covariance)
    else:
        a = normalize_matrix(covariance)
    w = [[(IDENTITY_ONE if i == j else 0, 0) for j in range(N)] for i in range(N)]
    shift = load_scale([a[i][i][0] for i in range(N)])
    sweep_norms = [off_diagonal_norm(a)]
    first_angles = None
    for r in range(rounds):
        a, w, angles = run_round(a, w, shift if r == 0 else 0)
        if r == 0:
            first_angles = angles
        if r % ROUNDS_PER_SWEEP == ROUNDS_PER_SWEEP - 1:
            sweep_norms.append(off_diagonal_norm(a))
    diagonal = [a[i][i][0] for i in range(N)]
    order = select_top_four(diagonal)
    words = []
    for row in order:
        for column_group in range(4):
            word = 0
            for j in range(4):
                word |= pack_element(w[row][4 * column_group + j]) << (32 * j)
            words.append(word)
    return {"a": a, "w": w, "shift": shift, "diagonal": diagonal, "order": order,
            "sweep_norms": sweep_norms, "first_angles": first_angles, "words": words}


def decompose(covariance):
    """Covariance (64 beats or a 16x16 matrix) to the 16 eigenvector beats."""
    return decompose_detail(covariance)["words"]
