#!/usr/bin/env python3
"""Self-test of the lane model (model/spe/lane.py)."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from spe import lane as model  # noqa: E402
from spe.packing import pack_vector, unpack_matrix, unpack_vector  # noqa: E402

ZERO = [[(0, 0)] * 16 for _ in range(16)]


def beam(index, amplitude):
    x = [(0, 0)] * 16
    x[index] = (amplitude, 0)
    return x


def random_vector(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(16)]


# Update variants that the weak-user check must reject
def truncating_update(r, x, first, scale, forget, state):
    if first:
        return model.covariance_update(r, x, first, scale, forget, state)
    p = model.outer_product(x, scale)
    return [[(r[i][j][0] + ((p[i][j][0] - r[i][j][0]) >> forget),
              r[i][j][1] + ((p[i][j][1] - r[i][j][1]) >> forget))
             for j in range(16)] for i in range(16)], scale


def fixed_offset_update(r, x, first, scale, forget, state):
    if first:
        return model.covariance_update(r, x, first, scale, forget, state)
    p = model.outer_product(x, scale)
    half = 1 << (forget - 1)
    return [[(r[i][j][0] + ((p[i][j][0] - r[i][j][0] + half) >> forget),
              r[i][j][1] + ((p[i][j][1] - r[i][j][1] + half) >> forget))
             for j in range(16)] for i in range(16)], scale


def average_diagonal(update, first_vector, vectors, count, forget=6):
    """Feeds first_vector and then the list of vectors cyclically. Returns
    the mean of R00 and R11 over the last half of the run."""
    state = model.DITHER_RESET
    r, scale = update(ZERO, first_vector, True, 0, forget, state)
    state = model.dither_step(state)
    history = []
    for t in range(count):
        r, scale = update(r, vectors[t % len(vectors)], False, scale, forget, state)
        state = model.dither_step(state)
        history.append((r[0][0][0], r[1][1][0]))
    tail = history[count // 2:]
    return (sum(h[0] for h in tail) / len(tail), sum(h[1] for h in tail) / len(tail))


def weak_user_check(update):
    """Both diagonal entries must settle on the mean of what the vectors put
    there, for a 30 dB weak user and for a user that fades 30 dB below its
    first vector."""
    failures = []
    alternating = [beam(0, 1024), beam(1, 1024)]
    means = average_diagonal(update, beam(0, 1024), alternating, 800)
    if max(abs(m - 4096) for m in means) > 8:
        failures.append(f"alternating 1024: means {means}, expected 4096")

    faded = [beam(1, 32), beam(0, 32)]
    means = average_diagonal(update, beam(0, 1024), faded, 1200)
    if max(abs(m - 4) for m in means) > 2:
        failures.append(f"faded to 32: means {means}, expected 4")
    return failures


def check_weak_user():
    failures = weak_user_check(model.covariance_update)
    assert not failures, failures
    assert weak_user_check(truncating_update), "truncating update passed the weak-user check"
    assert weak_user_check(fixed_offset_update), "fixed-offset update passed the weak-user check"


def check_constant_input():
    rng = random.Random(1)
    for forget in (2, 6, 8):
        lane = model.Lane()
        lane.cfg_write(model.REG_FORGET, forget)
        lane.take_vector(0, 0, pack_vector(random_vector(rng, 20000)))
        x = random_vector(rng, 6000)
        for _ in range(12 << forget):
            lane.take_vector(0, 0, pack_vector(x))
        target = model.outer_product(x, lane.slots[0].scale)
        r = unpack_matrix(lane.covariance_words(0))
        error = max(abs(r[i][j][part] - target[i][j][part])
                    for i in range(16) for j in range(16) for part in (0, 1))
        assert error <= 3, f"k={forget}: settles {error} LSB away from the input"


def check_hermitian():
    rng = random.Random(2)
    lane = model.Lane()
    for t in range(300):
        if t % 50 == 0:
            lane.cfg_write(model.REG_FORGET, rng.randint(0, 15))
        slot = rng.randrange(8)
        lane.take_vector(slot, slot, pack_vector(random_vector(rng, rng.choice((40, 900, 32767)))))
    for slot in range(8):
        r = unpack_matrix(lane.covariance_words(slot))
        for i in range(16):
            assert r[i][i][1] == 0
            for j in range(16):
                assert r[i][j] == (r[j][i][0], -r[j][i][1]), (slot, i, j)


def check_scale():
    assert model.scale_of(beam(0, 127)) == 0
    assert model.scale_of(beam(0, 128)) == 1
    assert model.scale_of(beam(3, 1024)) == 7
    assert model.scale_of([(-32768, -32768)] * 16) == 18
    p = model.outer_product([(-32768, -32768)] * 16, 18)
    assert p[0][0] == (8192, 0)
    p = model.outer_product([(32767, -32768)] + [(-32768, 32767)] * 15, 0)
    assert p[0][1] == (-32767, 32767) and p[1][0] == (-32767, -32767)


def check_dither():
    state = model.DITHER_RESET
    seen = set()
    while state not in seen:
        seen.add(state)
        state = model.dither_step(state)
    assert len(seen) == 65535 and state == model.DITHER_RESET
    assert model.dither(0xACE1, 2, 9, 6) == (0xACE1 ^ 0x2929) & 63


def unit_vectors(first):
    words = []
    for m in range(4):
        v = [(0, 0)] * 16
        v[first + m] = (16384, 0)
        words.extend(pack_vector(v))
    return words


def check_projection():
    rng = random.Random(3)
    x = random_vector(rng, 30000)
    lane = model.Lane()
    assert unpack_vector(lane.take_vector(0, 0, pack_vector(x))) == [(0, 0)] * 16

    lane.write_eigenvectors(0, unit_vectors(4))
    z = unpack_vector(lane.take_vector(0, 0, pack_vector(x)))
    assert z == [(0, 0)] * 4 + x[4:8] + [(0, 0)] * 8

    lane.write_interferer(0, unit_vectors(5)[:8])
    z = unpack_vector(lane.take_vector(0, 0, pack_vector(x)))
    assert z == [(0, 0)] * 4 + [x[4], (0, 0), (0, 0), x[7]] + [(0, 0)] * 8

    lane.cfg_write(model.REG_SLOT_CLEAR, 1 << 8)
    z = unpack_vector(lane.take_vector(0, 0, pack_vector(x)))
    assert z == [(0, 0)] * 4 + x[4:8] + [(0, 0)] * 8

    # A coefficient of 1.9999 on every own vector saturates c and z
    big = [(32767, 32767)] * 16
    words = pack_vector(big) * 4
    lane.write_eigenvectors(1, words)
    z = unpack_vector(lane.take_vector(1, 1, pack_vector([(32767, 32767)] * 16)))
    assert all(abs(part) in (32767, 32768) for element in z for part in element)


def check_registers():
    lane = model.Lane()
    assert lane.cfg_read(model.REG_LANE_INFO) == 0x0801
    assert lane.cfg_read(model.REG_FORGET) == 6
    lane.cfg_write(model.REG_FORGET, 0x1234)
    assert lane.cfg_read(model.REG_FORGET) == 4
    assert lane.cfg_read(model.REG_SLOT_CLEAR) == 0
    assert lane.cfg_read(0x10) == 0 and lane.cfg_read(0xFF) == 0

    lane.take_vector(2, 9, pack_vector(beam(0, 1024)))
    lane.write_eigenvectors(2, [0] * 16)
    lane.write_interferer(2, [0] * 8)
    lane.write_interferer(5, [0] * 8)
    assert lane.cfg_read(model.REG_SLOT_STATUS) == 0x240404
    assert lane.cfg_read(model.REG_SLOT_SCALE + 2) == 7
    assert lane.cfg_read(model.REG_VECTOR_COUNT) == 1

    lane.cfg_write(model.REG_SLOT_CLEAR, 0x2000)
    assert lane.cfg_read(model.REG_SLOT_STATUS) == 0x040404
    lane.cfg_write(model.REG_SLOT_CLEAR, 0x0004)
    assert lane.cfg_read(model.REG_SLOT_STATUS) == 0
    assert lane.cfg_read(model.REG_SLOT_SCALE + 2) == 0


def main():
    checks = [check_scale, check_dither, check_hermitian, check_constant_input,
              check_weak_user, check_projection, check_registers]
    for check in checks:
        check()
        print(f"{check.__name__}: pass")
    print("MODEL PASS")


if __name__ == "__main__":
    main()
