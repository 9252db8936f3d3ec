#!/usr/bin/env python3
"""Checks of the eigen model: convergence, the review's cases and the packing."""

import math
import os
import random
import sys

import numpy

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(__file__))

from model.spe import jacobi  # noqa: E402
from make_cases import hermitian_from_vectors  # noqa: E402

# Every stored entry is rounded twice a round in both parts (variance 1/3 LSB^2
# a round), which the rotations cannot remove from the skew part, so after 90
# rounds the off-diagonal norm of the 240 entries settles near 240 * 30 LSB^2.
NOISE_FLOOR = 240 * 32

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def leading_angle(matrix, detail, count):
    """Largest principal angle (degrees) between the model's and numpy's leading vectors."""
    values, vectors = numpy.linalg.eigh(numpy.array([[complex(*z) for z in row] for row in matrix]))
    reference = vectors[:, ::-1][:, :count]
    rows = [[complex(*detail["w"][m][j]) / 16384.0 for j in range(16)] for m in detail["order"][:count]]
    got, _ = numpy.linalg.qr(numpy.array(rows).T)
    cosines = numpy.linalg.svd(reference.conj().T @ got, compute_uv=False)
    return math.degrees(math.acos(min(1.0, cosines.min())))


def theta_of(angle):
    return sum(s * math.atan(2.0 ** -i) for i, s in enumerate(angle.theta))


def test_sweeps():
    rng = random.Random(7)
    for rank in (1, 4, 16):
        matrix = hermitian_from_vectors(rng, rank, 32767)
        norms = jacobi.decompose_detail(matrix)["sweep_norms"]
        falling = all(after < before or after <= NOISE_FLOOR for before, after in zip(norms, norms[1:]))
        check(falling, "rank %d: off-diagonal norm falls each sweep until the rounding floor %s"
              % (rank, " ".join("%.3g" % n for n in norms)))
        check(norms[-1] <= NOISE_FLOOR, "rank %d: off-diagonal norm after six sweeps %d <= %d"
              % (rank, norms[-1], NOISE_FLOOR))


def test_converged_pair():
    angle = jacobi.compute_angle(100, 1000, 2, 0)
    theta = theta_of(angle)
    check(abs(theta) < 0.01, "converged pair 100, 1000, |a_pq| = 1: theta %.5f rad is the inner rotation" % theta)
    matrix = [[(0, 0)] * 16 for _ in range(16)]
    for i in range(16):
        matrix[i][i] = (50 + 3 * i, 0)
    matrix[0][0] = (100, 0)
    matrix[1][1] = (1000, 0)
    matrix[0][1] = (1, 0)
    matrix[1][0] = (1, 0)
    detail = jacobi.decompose_detail(matrix)
    w = detail["w"]
    check(abs(detail["diagonal"][0] - 100) <= 2 and abs(detail["diagonal"][1] - 1000) <= 2,
          "converged pair keeps its places: diagonal %d, %d" % (detail["diagonal"][0], detail["diagonal"][1]))
    check(abs(complex(*w[0][0])) > 16300 and abs(complex(*w[1][1])) > 16300,
          "converged pair: W rows 0 and 1 stay unit vectors (%d, %d)" % (abs(complex(*w[0][0])), abs(complex(*w[1][1]))))
    check(detail["order"][0] == 1, "converged pair: the 1000 entry ranks first")


def test_equal_beams():
    matrix = [[(0, 0)] * 16 for _ in range(16)]
    for i in range(16):
        matrix[i][i] = (200, 0)
    matrix[5][5] = (20000, 0)
    matrix[6][6] = (20000, 0)
    matrix[5][6] = (0, 20000)
    matrix[6][5] = (0, -20000)
    detail = jacobi.decompose_detail(matrix)
    check(detail["shift"] == 1, "two equal beams: load shift %d (trace 42800)" % detail["shift"])
    top = detail["diagonal"][detail["order"][0]]
    check(abs(top - 20000) <= 16, "two equal beams: largest diagonal %d, 40000 / 2 expected" % top)
    angle = leading_angle(matrix, detail, 1)
    check(angle < 0.1, "two equal beams: leading vector within %.4f deg of numpy" % angle)


def test_full_scale_and_rank_one():
    # The stored 16-bit A carries rounding noise of about 40 LSB in norm, so
    # a subspace is good to about 40 / gap radians, gap being the distance in
    # stored LSB from its last eigenvalue to the next. W adds about 0.1 deg.
    rng = random.Random(11)
    for rank in (1, 2, 4, 8, 16):
        matrix = hermitian_from_vectors(rng, rank, 32767)
        detail = jacobi.decompose_detail(matrix)
        count = min(rank, 4)
        angle = leading_angle(matrix, detail, count)
        values = numpy.linalg.eigvalsh(numpy.array([[complex(*z) for z in row] for row in matrix]))[::-1]
        gap = (values[count - 1] - values[count]) / 2 ** detail["shift"]
        limit = 0.15 + math.degrees(40.0 / gap)
        check(angle < limit, "full scale rank %d: %d leading vectors within %.3f deg of numpy (gap %.0f LSB, limit %.2f deg)"
              % (rank, count, angle, gap, limit))


def test_angles_are_inner():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(2000):
        angle = jacobi.compute_angle(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                                     rng.randint(-65536, 65534), rng.randint(-65536, 65534))
        worst = max(worst, abs(theta_of(angle)))
    check(worst <= math.pi / 4 + 2.0 ** -12, "random blocks: |theta| at most %.5f rad (pi/4 = %.5f)" % (worst, math.pi / 4))


def test_packing_and_ties():
    rng = random.Random(5)
    matrix = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)] for _ in range(16)]
    check(jacobi.words_to_matrix(jacobi.matrix_to_words(matrix)) == matrix, "covariance beats pack and unpack")
    zero = [[(0, 0)] * 16 for _ in range(16)]
    detail = jacobi.decompose_detail(zero)
    check(detail["order"] == [0, 1, 2, 3], "equal diagonal values rank by index: %s" % detail["order"])
    rows = numpy.array([[complex(*detail["w"][m][j]) / 16384.0 for j in range(16)] for m in detail["order"]])
    error = numpy.abs(rows @ rows.conj().T - numpy.eye(4)).max()
    check(error < 0.01, "zero covariance returns orthonormal vectors (largest error %.4f)" % error)


def test_move_returns():
    position = list(range(16))
    for _ in range(jacobi.ROUNDS):
        position = [jacobi.MOVE[p] for p in position]
    check(position == list(range(16)), "the round-robin move is the identity after 90 rounds")
    met = set()
    order = list(range(16))
    for _ in range(jacobi.ROUNDS_PER_SWEEP):
        for k in range(8):
            met.add(frozenset((order[2 * k], order[2 * k + 1])))
        moved = [0] * 16
        for p in range(16):
            moved[jacobi.MOVE[p]] = order[p]
        order = moved
    check(len(met) == 120, "a sweep meets every pair once (%d pairs)" % len(met))


def main():
    test_move_returns()
    test_packing_and_ties()
    test_angles_are_inner()
    test_converged_pair()
    test_equal_beams()
    test_full_scale_and_rank_one()
    test_sweeps()
    if failures:
        print("%d model checks failed" % len(failures))
        sys.exit(1)
    print("model checks passed")


if __name__ == "__main__":
    main()
