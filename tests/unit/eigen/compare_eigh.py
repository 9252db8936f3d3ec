#!/usr/bin/env python3
"""Compares the eigen model's four vectors with numpy.linalg.eigh on random covariances."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=48, help="covariances, ranks 1 to 16 in turn")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    angles = []
    print("rank  vectors  angle_deg  gap_lsb  shift  off_diagonal_by_sweep")
    for index in range(args.count):
        rank = 1 + index % 16
        matrix = hermitian_from_vectors(rng, rank, 32767)
        detail = jacobi.decompose_detail(matrix)
        dense = numpy.array([[complex(*z) for z in row] for row in matrix])
        values, vectors = numpy.linalg.eigh(dense)
        values = values[::-1]
        # below rank 4 only the leading `rank` vectors are defined
        count = min(rank, 4)
        reference = vectors[:, ::-1][:, :count]
        rows = [[complex(*detail["w"][m][j]) / 16384.0 for j in range(16)] for m in detail["order"][:count]]
        got, _ = numpy.linalg.qr(numpy.array(rows).T)
        cosines = numpy.linalg.svd(reference.conj().T @ got, compute_uv=False)
        angle = math.degrees(math.acos(min(1.0, cosines.min())))
        gap = (values[count - 1] - values[count]) / 2 ** detail["shift"]
        angles.append(angle)
        print("%4d  %7d  %9.3f  %7.0f  %5d  %s" % (rank, count, angle, gap, detail["shift"],
                                                  " ".join("%.3g" % n for n in detail["sweep_norms"])))
    print("subspace angle over %d covariances: median %.3f deg, 90th percentile %.3f deg, largest %.3f deg"
          % (len(angles), numpy.median(angles), numpy.percentile(angles, 90), max(angles)))


if __name__ == "__main__":
    main()
