#!/usr/bin/env python3
"""Writes the scripts of the top-level testbench into tests/cases/top/.

Every expected value comes from the reference model in model/spe. The
scripts are deterministic: each run uses its own fixed seed.
"""

import argparse
import concurrent.futures
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from spe.lane import project, vectors_from_words  # noqa: E402
from spe.packing import pack_vector, unpack_vector  # noqa: E402
from spe.system import (  # noqa: E402
    LANE_FORGET, LANE_SLOT_CLEAR, LANE_SLOT_SCALE, LANE_SLOT_STATUS,
    LANE_VECTOR_COUNT, MASK32, REG_CTRL, REG_DECOMP_COUNT, REG_DECOMP_CYCLES,
    REG_DISABLED_DROPS, REG_FRAME_ERRORS, REG_ID, REG_PAIR, REG_STATUS,
    REG_STEER, REG_USER_ENABLE, REG_VOID_COUNT, System, lane_register)

# script operations, as in tb/spe_top_tb.sv
OP_END = 0x00
OP_HEADER = 0x01
OP_PHASE = 0x02
OP_WRITE = 0x10
OP_READ = 0x11
OP_POLL = 0x12
OP_IDLE_TRANSFER = 0x13
OP_PIPELINE = 0x14
OP_VECTOR = 0x20
OP_BEAT = 0x21
OP_DRAIN = 0x22
OP_WAIT = 0x23
OP_MODE = 0x24
OP_RESET = 0x30
OP_SWEEP_AHB_RESET = 0x31
OP_SWEEP_CORE_RESET = 0x32
OP_RANDOM = 0x33
OP_WORKLOAD = 0x40
OP_FIGURE = 0x41
OP_DATA = 0xFE

MAGIC = 0x53504542

KIND_EXACT = 0
KIND_DROP = 1
KIND_ANY = 2
KIND_EITHER = 3

PROP_REAL_AT_LEAST = 1

FIGURE_LATENCY = 1
FIGURE_DECOMPOSITION = 2

RESET_CORE = 1
RESET_AHB = 2

OPTION_PROBE_DURING_CORE_RESET = 1
OPTION_FIRST_VECTOR = 2
OPTION_FIRST_READ = 4
OPTION_FIRST_WRITE = 8
OPTION_FIRST_BEAT_OFFERED = 16

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3

CORE_RESET_MIN = 32
AHB_RESET_MIN = 8

# a job is at most 65,536 cycles of decomposition plus readout and write-back
JOB_TIMEOUT_KCYCLES = 72

# settling time after the last output, so that every covariance update is done
SETTLE_CYCLES = 400

# A stream of vectors starts this long after a job has been seen in the eigen
# partition, so that it runs across the job's write-back (about 41,000 to
# 44,600 cycles after the job starts).
STREAM_WAIT_CYCLES = 40000
STREAM_VECTORS = 40

MAX_ELEMENT = 32767


def all_users(*users):
    value = 0
    for user in users:
        value |= 1 << user
    return value


class Script:
    def __init__(self, name, watchdog_kcycles):
        self.name = name
        self.watchdog_kcycles = watchdog_kcycles
        self.model = System()
        self.words = []
        self.extra_jobs = 0
        self.decomposed = False
        self.pending = {lane: [] for lane in range(4)}
        self.either_differ = 0

    def emit(self, op, flags=0, arg=0, fields=(0, 0, 0, 0)):
        f3, f2, f1, f0 = [value & MASK32 for value in fields]
        self.words.append(op << 152 | flags << 144 | (arg & 0xFFFF) << 128
                          | f3 << 96 | f2 << 64 | f1 << 32 | f0)

    def emit_data(self, value):
        self.words.append(OP_DATA << 152 | value)

    # structure

    def phase(self, label):
        assert len(label) <= 16
        text = int.from_bytes(label.encode().rjust(16, b"\0"), "big")
        self.words.append(OP_PHASE << 152 | text)

    def mode(self, ready=100, gap=0, latency=False):
        self.emit(OP_MODE, fields=(ready, gap, int(latency), 0))

    def wait(self, cycles):
        self.emit(OP_WAIT, fields=(cycles, 0, 0, 0))

    def drain(self, idle=0, limit=None):
        outstanding = sum(len(queue) for queue in self.pending.values())
        if limit is None:
            limit = 4000 + 1200 * outstanding
        self.emit(OP_DRAIN, arg=idle, fields=(limit, 0, 0, 0))
        self.pending = {lane: [] for lane in range(4)}

    def settle(self):
        self.drain(idle=SETTLE_CYCLES)

    # registers

    def write(self, addr, data, error=False, size=2, trans=HTRANS_NONSEQ):
        if not error:
            self.model.write(addr, data)
        self.emit(OP_WRITE, flags=int(error), arg=size | (trans << 8),
                  fields=(addr, data, 0, 0))

    def read(self, addr, value=None, mask=MASK32, low=None, high=None,
             error=False, size=2, trans=HTRANS_NONSEQ, figure=False, show=False,
             remember=False, same=False):
        if value is None and low is None:
            value = self.model.read(addr) & mask
        if low is None:
            low = high = value
        flags = (int(error) | (int(figure) << 1) | (int(show) << 2)
                 | (int(remember) << 3) | (int(same) << 4))
        self.emit(OP_READ, flags=flags, arg=size | (trans << 8),
                  fields=(addr, mask, low, high))

    def poll(self, addr, mask, low, high, kcycles):
        self.emit(OP_POLL, arg=kcycles, fields=(addr, mask, low, high))

    def pipeline(self, transfers):
        """Reads and writes issued back to back by a pipelining master."""
        start = len(self.words)
        transfers()
        count = len(self.words) - start
        assert all(word >> 152 in (OP_READ, OP_WRITE) for word in self.words[start:])
        self.words.insert(start, OP_PIPELINE << 152 | count << 128)

    def idle_transfer(self, trans, write=False, addr=0):
        self.emit(OP_IDLE_TRANSFER, flags=int(write), arg=trans, fields=(addr, 0, 0, 0))

    def read_decomp_count(self):
        count = self.model.decomp_count
        self.read(REG_DECOMP_COUNT, low=count, high=count + self.extra_jobs)

    def read_void_count(self):
        count = self.model.void_count
        self.read(REG_VOID_COUNT, value=count)

    def read_decomp_cycles(self, remember=False, same=False):
        if self.decomposed:
            self.read(REG_DECOMP_CYCLES, mask=0x1FFFF, low=1, high=0x1FFFF, figure=True,
                      remember=remember, same=same)
        else:
            self.read(REG_DECOMP_CYCLES, value=0)

    def check_registers(self):
        for addr in (REG_ID, REG_CTRL, REG_STATUS, REG_USER_ENABLE,
                     REG_FRAME_ERRORS, REG_DISABLED_DROPS):
            self.read(addr)
        self.read_void_count()
        self.read_decomp_count()
        self.read_decomp_cycles()
        for user in range(32):
            self.read(REG_STEER + 4 * user)
            self.read(REG_PAIR + 4 * user)
        for lane in range(4):
            for word in (0, LANE_FORGET, LANE_SLOT_STATUS, LANE_VECTOR_COUNT):
                self.read(lane_register(lane, word))
            for slot in range(8):
                self.read(lane_register(lane, LANE_SLOT_SCALE + slot))

    def check_status(self, lanes=range(4)):
        for lane in lanes:
            self.read(lane_register(lane, LANE_SLOT_STATUS))

    def check_counts(self):
        self.read(REG_FRAME_ERRORS)
        self.read(REG_DISABLED_DROPS)
        for lane in range(4):
            self.read(lane_register(lane, LANE_VECTOR_COUNT))

    # traffic

    def vector(self, user, elements, prop=None, before=None):
        """One vector. With before, a copy of the model from before a job,
        the output may also be the one that the copy gives."""
        beats = pack_vector(elements)
        result = self.model.vector(user, beats)
        alternative = None
        if before is not None:
            alternative = before.vector(user, beats)
            assert (alternative is None) == (result is None)
        prop_kind = prop_index = prop_min = 0
        if prop is not None:
            prop_kind, prop_index, prop_min = prop
        if result is None:
            kind, lane, out = KIND_DROP, 0, [0] * 4
        else:
            kind = KIND_EXACT if alternative is None else KIND_EITHER
            lane, _, out = result
            for other in range(4):
                if other != lane and user in self.pending[other]:
                    raise ValueError(f"{self.name}: user {user} has outputs pending on two lanes")
            self.pending[lane].append(user)
        self.emit(OP_VECTOR, flags=kind, arg=user,
                  fields=(lane, prop_kind, prop_index, prop_min))
        for beat in beats:
            self.emit_data(beat)
        for beat in out:
            self.emit_data(beat)
        if kind == KIND_EITHER:
            for beat in alternative[2]:
                self.emit_data(beat)
            self.either_differ += int(alternative[2] != out)
        return None if result is None else unpack_vector(out)

    def beat(self, data, user, last):
        assert self.model.beat(data, user, last) is None, "a raw beat must not end a good vector"
        self.emit(OP_BEAT, flags=int(last), arg=user, fields=(
            data >> 96, data >> 64, data >> 32, data))

    # scheduler phases

    def serve(self, expected_users, stream=None):
        """Run the scheduler until every user with data has had one job.

        SCHED_ENABLE is cleared while the last wanted job is in the eigen
        partition, so no further job starts. With a single user, stream
        gives vectors of that user that are sent while its eigenvectors are
        written back (see stream_across)."""
        ready = self.model.ready_users()
        assert sorted(ready) == sorted(expected_users), (self.name, ready, expected_users)
        start = self.model.decomp_count
        self.write(REG_CTRL, 1)
        if len(ready) > 1:
            self.poll(REG_DECOMP_COUNT, MASK32, start + len(ready) - 1, start + len(ready) - 1,
                      JOB_TIMEOUT_KCYCLES * len(ready))
        self.poll(REG_STATUS, 2, 2, 2, JOB_TIMEOUT_KCYCLES)
        self.write(REG_CTRL, 0)
        before = copy.deepcopy(self.model)
        self.model.run_round()
        if stream:
            assert len(ready) == 1
            self.stream_across(ready[0], stream, before)
        self.poll(REG_STATUS, 3, 0, 0, JOB_TIMEOUT_KCYCLES)
        self.decomposed = True
        self.read_decomp_count()
        self.read_decomp_cycles()

    def stream_across(self, user, stream, before):
        """Vectors of user sent while its new eigenvectors are written back.
        A projection that is in flight when the write-back reaches the slot
        holds it off, so each output is the projection on the old set or on
        the new one, never on a mix of the two. The covariance updates of
        these vectors come after the job's readout, so the model applies
        them after the job."""
        self.wait(STREAM_WAIT_CYCLES)
        differ = self.either_differ
        for elements in stream:
            self.vector(user, elements, before=before)
        assert self.either_differ > differ, (self.name, "the two sets give the same outputs")

    def single_job(self, user, remember_cycles=False, same_cycles=False, stream=None):
        """Exactly one job, which must be user's."""
        assert self.model.next_job() == user
        self.write(REG_CTRL, 1)
        self.poll(REG_STATUS, 2, 2, 2, JOB_TIMEOUT_KCYCLES)
        self.write(REG_CTRL, 0)
        before = copy.deepcopy(self.model)
        self.model.run_job(user)
        if stream:
            self.stream_across(user, stream, before)
        self.poll(REG_STATUS, 3, 0, 0, JOB_TIMEOUT_KCYCLES)
        self.decomposed = True
        self.read_decomp_count()
        self.read_decomp_cycles(remember=remember_cycles, same=same_cycles)

    # resets

    def reset(self, which, core_length=CORE_RESET_MIN, ahb_length=AHB_RESET_MIN,
              options=0, arg=0):
        self.emit(OP_RESET, arg=arg, fields=(which, core_length, ahb_length, options))
        if which & RESET_CORE:
            self.model.reset_core()
            self.extra_jobs = 0
            self.decomposed = False
            self.pending = {lane: [] for lane in range(4)}
            if options & OPTION_FIRST_VECTOR:
                probe = [(0x1234_5678 ^ k) & MASK32 for k in range(4)]
                beats = [sum(word << (32 * j) for j in range(4)) for word in probe]
                assert self.model.vector(arg, beats) is None
        if which == RESET_AHB and options & OPTION_FIRST_WRITE:
            self.model.write(REG_PAIR + 4 * 31, arg)

    def sweep_ahb_reset(self, addr, value_a, value_b, mask, final):
        assert self.model.read(addr) & mask in (value_a, value_b)
        self.emit(OP_SWEEP_AHB_RESET, fields=(addr, value_a, value_b, mask))
        self.model.write(addr, value_b)
        self.model.write(addr, value_a)
        self.write(addr, final)

    def sweep_core_reset(self, addr, value, reset_value, mask):
        self.emit(OP_SWEEP_CORE_RESET, fields=(addr, value, reset_value, mask))
        self.model.reset_core()
        self.extra_jobs = 0
        self.decomposed = False

    def random_phase(self, cycles, which):
        self.emit(OP_RANDOM, fields=(cycles, 0, which, 0))
        if which & RESET_CORE:
            self.model.reset_core()
            self.extra_jobs = 0
            self.decomposed = False

    def figure(self, which):
        self.emit(OP_FIGURE, arg=which)

    def workload(self, vectors_per_lane, jobs, warmup):
        self.emit(OP_WORKLOAD, fields=(vectors_per_lane, jobs, warmup, 0))

    def write_file(self, folder):
        length = len(self.words) + 2
        header = (OP_HEADER << 152 | MAGIC << 96 | length << 64
                  | self.watchdog_kcycles << 32)
        end = OP_END << 152 | MAGIC << 96
        path = folder / f"{self.name}.hex"
        with open(path, "w") as out:
            out.write("// generated by tests/gen_cases.py from the model in model/spe; do not edit\n")
            for word in [header] + self.words + [end]:
                out.write(f"{word:040x}\n")
        return path, length


# vector shapes

def random_vector(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(16)]


def beam_vector(beams):
    """Only the given beams, as {beam: (re, im)}."""
    return [beams.get(n, (0, 0)) for n in range(16)]


def full_scale_vector(rng):
    return [(rng.choice((-MAX_ELEMENT, MAX_ELEMENT)), rng.choice((-MAX_ELEMENT, MAX_ELEMENT)))
            for _ in range(16)]


def two_beam_vector(rng, amplitude):
    """Beams 5 and 6 of equal power and a random common phase, so that
    R55 = R66 = |R56|, plus a little of every other beam."""
    vector = random_vector(rng, 60)
    phase = rng.choice(((1, 0), (0, 1), (-1, 0), (0, -1)))
    vector[5] = (amplitude * phase[0], amplitude * phase[1])
    vector[6] = (-amplitude * phase[1], amplitude * phase[0])
    return vector


def negative_full_scale_vector():
    return [(-32768, -32768)] * 16


def is_zero(vector):
    return all(re == 0 and im == 0 for re, im in vector)


# runs

def run_framing():
    s = Script("framing", watchdog_kcycles=400)
    rng = random.Random(11)

    s.phase("reset values")
    s.check_registers()

    s.phase("register map")
    for addr in (0x024, 0x028, 0x0FC, 0x180, 0x1FC, 0x280, 0x3FC, 0x1400, 0x1FFC):
        s.read(addr)
        s.write(addr, 0xFFFFFFFF)
        s.read(addr)
    for lane in range(4):
        for word in (0x05, 0x07, 0x10, 0xFF):
            s.read(lane_register(lane, word))
            s.write(lane_register(lane, word), 0xFFFFFFFF)
            s.read(lane_register(lane, word))
        s.read(lane_register(lane, LANE_SLOT_CLEAR))
    for addr in (REG_ID, REG_STATUS, REG_FRAME_ERRORS, REG_DECOMP_COUNT, REG_VOID_COUNT,
                 lane_register(2, 0), lane_register(1, LANE_VECTOR_COUNT)):
        s.write(addr, 0xA5A5A5A5)
        s.read(addr)

    s.phase("field widths")
    s.write(REG_CTRL, 0xFFFFFFFE)
    s.read(REG_CTRL)
    s.write(REG_STEER + 4 * 30, 0xFFFFFFE0 | 30)
    s.read(REG_STEER + 4 * 30)
    s.write(REG_PAIR + 4 * 29, 0xFFFFFF00 | 17)
    s.read(REG_PAIR + 4 * 29)
    s.write(REG_PAIR + 4 * 29, 29)
    s.write(lane_register(3, LANE_FORGET), 0xFFFFFFF9)
    s.read(lane_register(3, LANE_FORGET))
    s.write(lane_register(3, LANE_FORGET), 6)
    s.write(REG_USER_ENABLE, 0xDEADBEEF)
    s.read(REG_USER_ENABLE)
    s.write(REG_USER_ENABLE, 0)

    s.phase("AHB errors")
    s.read(REG_ID, error=True, size=0)
    s.read(REG_ID, error=True, size=1)
    s.read(REG_ID, error=True, size=3)
    s.read(REG_ID + 1, error=True)
    s.read(REG_ID + 2, error=True)
    s.read(REG_ID, trans=HTRANS_SEQ)
    s.read(REG_USER_ENABLE + 2, error=True, trans=HTRANS_SEQ)
    s.write(REG_USER_ENABLE + 1, 0xFFFFFFFF, error=True)
    s.write(REG_USER_ENABLE, 0xFFFFFFFF, error=True, size=0)
    s.write(REG_STEER + 4 * 3, 0x1F, error=True, size=1)
    s.read(REG_USER_ENABLE)
    s.read(REG_STEER + 4 * 3)
    s.idle_transfer(HTRANS_IDLE, addr=REG_ID)
    s.idle_transfer(HTRANS_BUSY, addr=REG_CTRL, write=True)
    s.idle_transfer(HTRANS_IDLE, addr=REG_ID + 1)
    s.read(REG_ID)

    s.phase("AHB pipeline")

    def burst():
        for user in range(24, 32):
            s.write(REG_PAIR + 4 * user, user ^ 7,
                    trans=HTRANS_NONSEQ if user == 24 else HTRANS_SEQ)
        for user in range(24, 32):
            s.read(REG_PAIR + 4 * user, trans=HTRANS_NONSEQ if user == 24 else HTRANS_SEQ)
        s.write(REG_CTRL, 0)
        s.read(REG_ID)
        s.read(REG_ID + 2, error=True)
        s.write(lane_register(2, LANE_FORGET), 5)
        s.read(lane_register(2, LANE_FORGET))
        s.write(REG_STEER + 4 * 30, 7, error=True, size=0)
        s.read(REG_STEER + 4 * 30)
        s.write(lane_register(2, LANE_FORGET), 6)
        s.read(lane_register(2, LANE_FORGET))
        s.read(REG_USER_ENABLE)
        for user in range(24, 32):
            s.write(REG_PAIR + 4 * user, user)
        s.read(REG_PAIR + 4 * 31)
    s.pipeline(burst)

    s.phase("lane window")
    for lane in range(4):
        s.read(lane_register(lane, 0))
        s.write(lane_register(lane, LANE_FORGET), 3 + lane)
        s.read(lane_register(lane, LANE_FORGET))
    for lane in range(4):
        s.write(lane_register(lane, LANE_FORGET), 6)

    s.phase("good vectors")
    s.mode(ready=60, gap=30)
    s.write(REG_USER_ENABLE, 0xFFFF_FFFF & ~all_users(6, 13, 22, 31))
    for index in range(16):
        user = [0, 9, 18, 27][index % 4] + index // 4
        out = s.vector(user, random_vector(rng, 3000))
        assert is_zero(out)
    s.drain()
    s.check_counts()
    s.check_status()

    s.phase("framing errors")
    good = random_vector(rng, 2000)
    beats = pack_vector(good)
    # last on the second beat
    s.beat(beats[0], 4, False)
    s.beat(beats[1], 4, True)
    s.vector(4, good)
    # four beats without last
    for k in range(4):
        s.beat(beats[k], 12, False)
    s.vector(12, good)
    # last on the first beat
    s.beat(beats[0], 20, True)
    s.vector(20, good)
    # user changes on the third beat
    s.beat(beats[0], 28, False)
    s.beat(beats[1], 28, False)
    s.beat(beats[2], 29, False)
    s.beat(beats[3], 29, True)
    s.vector(28, good)
    # last on the second and the fourth beat
    s.beat(beats[0], 1, False)
    s.beat(beats[1], 1, True)
    s.beat(beats[2], 1, False)
    s.beat(beats[3], 1, True)
    s.vector(1, good)
    # five beats: four without last, then a stray beat with last
    for k in range(4):
        s.beat(beats[k], 2, False)
    s.beat(beats[0], 2, True)
    s.vector(2, good)
    # a bad vector of a disabled user counts as a framing error only
    s.beat(beats[0], 6, False)
    s.beat(beats[1], 6, True)
    s.drain()
    s.check_counts()

    s.phase("disabled users")
    for user in (6, 13, 22, 31, 6):
        assert s.vector(user, random_vector(rng, 2000)) is None
    s.vector(7, random_vector(rng, 2000))
    s.drain()
    s.write(REG_USER_ENABLE, s.model.user_enable & ~all_users(7))
    s.vector(7, random_vector(rng, 2000))
    s.drain()
    s.check_counts()
    s.check_status()

    s.phase("scale")
    s.mode()
    s.write(REG_USER_ENABLE, 0xFFFF_FFFF)
    scales = {
        6: [(3, -2)] * 16,
        13: beam_vector({0: (127, 0)}),
        22: beam_vector({9: (128, 0)}),
        31: beam_vector({15: (-1000, 999)}),
        14: beam_vector({3: (MAX_ELEMENT, 0)}),
        23: beam_vector({3: (MAX_ELEMENT, MAX_ELEMENT)}),
    }
    for user, vector in scales.items():
        s.vector(user, vector)
        s.vector(user, random_vector(rng, 500))
    s.drain()
    for user in scales:
        lane, slot = s.model.place(user)
        s.read(lane_register(lane, LANE_SLOT_SCALE + slot))

    s.phase("slot clear")
    s.write(lane_register(2, LANE_SLOT_CLEAR), 0x40)
    s.write(lane_register(3, LANE_SLOT_CLEAR), 0x8000)
    s.check_status()
    s.read(lane_register(2, LANE_SLOT_SCALE + 6))
    s.read(lane_register(2, LANE_SLOT_CLEAR))
    s.vector(22, random_vector(rng, 100))
    s.drain()
    s.read(lane_register(2, LANE_SLOT_SCALE + 6))
    s.check_status()
    s.check_counts()

    # the largest negative input gives a scale one above the others
    s.phase("scale of -32768")
    s.write(REG_USER_ENABLE, all_users(5))
    s.write(REG_STEER + 4 * 5, 5)
    s.vector(5, negative_full_scale_vector())
    s.drain()
    s.read(lane_register(0, LANE_SLOT_SCALE + 5))
    s.check_registers()
    return s


def run_decomposition():
    s = Script("decomposition", watchdog_kcycles=600)
    rng = random.Random(23)
    rank_one = full_scale_vector(rng)

    s.phase("setup")
    s.write(REG_USER_ENABLE, all_users(0, 2, 20, 27))
    s.write(lane_register(0, LANE_FORGET), 2)

    # User 2 starts at half amplitude, which sets its scale, and then runs at
    # full scale, so its products saturate and the trace passes 2^18.
    s.phase("data")
    s.mode(ready=70, gap=20)
    s.vector(2, [(re // 2, im // 2) for re, im in rank_one])
    for index in range(24):
        s.vector(0, random_vector(rng, 8000))
        s.vector(2, rank_one)
        s.vector(20, two_beam_vector(rng, 20000))
        s.vector(27, random_vector(rng, 40))
    s.settle()
    covariance = s.model.lanes[0].slots[2].covariance
    assert sum(covariance[i][i][0] for i in range(16)) >= 1 << 18
    s.check_status()
    for user in (0, 2, 20, 27):
        lane, slot = s.model.place(user)
        s.read(lane_register(lane, LANE_SLOT_SCALE + slot))

    s.phase("jobs")
    s.mode()
    s.serve([0, 2, 20, 27])
    s.check_status()

    s.phase("compare")
    s.mode(ready=50, gap=30)
    for index in range(12):
        s.vector(0, random_vector(rng, 8000))
        s.vector(2, rank_one if index % 3 else negative_full_scale_vector())
        s.vector(20, two_beam_vector(rng, 20000) if index % 2 else random_vector(rng, 9000))
        s.vector(27, random_vector(rng, 40))
    s.drain()
    s.check_counts()
    s.figure(FIGURE_DECOMPOSITION)
    return s


def run_latency():
    s = Script("latency", watchdog_kcycles=200)
    rng = random.Random(29)

    def one_at_a_time(users):
        s.mode(latency=True)
        for index in range(3):
            for user in users:
                s.vector(user, random_vector(rng, 8000))
                s.drain(idle=200)
        s.mode()

    # user 0 is paired with user 20, whose covariance has no data yet
    s.phase("setup")
    s.write(REG_USER_ENABLE, all_users(0, 20, 21, 25))
    s.write(REG_PAIR + 4 * 0, 20)
    for index in range(16):
        s.vector(0, random_vector(rng, 8000))
    s.settle()
    s.serve([0], stream=[random_vector(rng, 8000) for _ in range(STREAM_VECTORS)])
    s.check_status()

    s.phase("no interferer")
    s.mode(ready=50, gap=30)
    for index in range(8):
        s.vector(0, random_vector(rng, 8000))
        s.vector(21, random_vector(rng, 8000))
    s.drain()
    one_at_a_time((0, 21, 25))

    # exactly one job, for user 20, which follows user 0 in round-robin order;
    # its first vector at full scale sets its scale to 16
    s.phase("interferer job")
    for index in range(16):
        s.vector(20, two_beam_vector(rng, MAX_ELEMENT if index == 0 else 20000))
    s.settle()
    s.single_job(20)
    s.check_status()
    assert s.model.lanes[0].slots[0].interferer_valid

    s.phase("with interferer")
    s.mode(ready=50, gap=30)
    for index in range(12):
        s.vector(0, random_vector(rng, 8000))
        s.vector(20, two_beam_vector(rng, 20000) if index % 2 else random_vector(rng, 9000))
        s.vector(21, random_vector(rng, 8000))
    s.drain()
    one_at_a_time((0, 20, 21, 25))
    s.figure(FIGURE_LATENCY)
    s.check_counts()
    return s


def run_weak_user():
    s = Script("weak_user", watchdog_kcycles=300)
    weak = 4
    faded = 12
    beam0 = beam_vector({0: (1024, 0)})
    beam5 = beam_vector({5: (1024, 0)})

    s.phase("setup")
    s.write(REG_USER_ENABLE, all_users(weak, faded))
    s.read(lane_register(0, LANE_FORGET), value=6)
    s.read(lane_register(1, LANE_FORGET), value=6)

    # The faded user's first vector sets its scale at full power, so its
    # later weak products are 16 LSB, well below 2^k.
    s.phase("averaging")
    s.vector(faded, beam_vector({0: (MAX_ELEMENT, 0)}))
    for index in range(96):
        vector = beam0 if index % 2 == 0 else beam5
        s.vector(weak, vector)
        s.vector(faded, vector)
    s.settle()
    s.read(lane_register(0, LANE_SLOT_SCALE + 4))
    s.read(lane_register(1, LANE_SLOT_SCALE + 4))
    for user in (weak, faded):
        lane, slot = s.model.place(user)
        covariance = s.model.lanes[lane].slots[slot].covariance
        assert covariance[5][5][0] > 0, (user, covariance[5][5])

    s.phase("jobs")
    s.serve([weak, faded])

    s.phase("probes")
    for user in (weak, faded):
        for probe in (beam5, beam0, beam5):
            index = 5 if probe is beam5 else 0
            out = s.vector(user, probe, prop=(PROP_REAL_AT_LEAST, index, 512))
            assert out[index][0] >= 512, (user, index, out)
    s.drain()
    s.check_status([0, 1])
    return s


def run_reconfig():
    s = Script("reconfig", watchdog_kcycles=800)
    rng = random.Random(47)

    s.phase("setup")
    s.write(REG_USER_ENABLE, all_users(3, 5, 12))
    s.write(REG_PAIR + 4 * 3, 12)

    # disable and enable user 5 while its decomposition runs
    s.phase("void job")
    for index in range(8):
        s.vector(5, random_vector(rng, 5000))
    s.settle()
    assert s.model.ready_users() == [5]
    s.write(REG_CTRL, 1)
    s.poll(REG_STATUS, 2, 2, 2, JOB_TIMEOUT_KCYCLES)
    s.write(REG_USER_ENABLE, all_users(3, 12))
    s.write(REG_USER_ENABLE, all_users(3, 5, 12))
    s.write(REG_CTRL, 0)
    s.poll(REG_STATUS, 3, 0, 0, JOB_TIMEOUT_KCYCLES)
    s.model.void_job(5)
    s.extra_jobs += 1
    s.read_void_count()
    s.read_decomp_count()
    s.check_status([0])
    for index in range(4):
        out = s.vector(5, random_vector(rng, 5000))
        assert is_zero(out)
    s.settle()
    s.check_status([0])

    # The second clear follows the start of the job at once, so it lands
    # around the readout of the covariance. STATUS is shown after it.
    s.phase("void at start")
    s.write(REG_CTRL, 1)
    s.poll(REG_STATUS, 1, 1, 1, JOB_TIMEOUT_KCYCLES)
    s.write(REG_USER_ENABLE, all_users(3, 12))
    s.read(REG_STATUS, mask=0, value=0, show=True)
    s.write(REG_USER_ENABLE, all_users(3, 5, 12))
    s.write(REG_CTRL, 0)
    s.poll(REG_STATUS, 3, 0, 0, JOB_TIMEOUT_KCYCLES)
    s.model.void_job(5)
    s.extra_jobs += 1
    s.read_void_count()
    s.read_decomp_count()
    s.check_status([0])
    for index in range(2):
        assert is_zero(s.vector(5, random_vector(rng, 5000)))
    s.drain()
    s.write(REG_USER_ENABLE, all_users(3, 12))
    s.write(REG_USER_ENABLE, all_users(3, 5, 12))

    s.phase("paired jobs")
    for index in range(8):
        s.vector(3, random_vector(rng, 7000))
        s.vector(12, random_vector(rng, 7000))
    s.settle()
    s.serve([3, 12])
    s.check_status()
    assert s.model.lanes[0].slots[3].interferer_valid

    s.phase("with removal")
    s.mode(ready=60, gap=20)
    probes = [random_vector(rng, 7000) for _ in range(6)]
    removed = []
    for x in probes:
        removed.append(s.vector(3, x))
        s.vector(12, random_vector(rng, 7000))
    s.drain()

    # disabling the interferer must end the removal for user 3
    s.phase("interferer off")
    s.write(REG_USER_ENABLE, all_users(3, 5))
    s.check_status()
    assert not s.model.lanes[0].slots[3].interferer_valid
    slot = s.model.lanes[0].slots[3]
    own = vectors_from_words(slot.eigen_words[0:16], 4)
    for x, old in zip(probes, removed):
        out = s.vector(3, x)
        assert out == project(x, own, None, True, False)
        assert out != old
    s.drain()
    s.check_counts()

    # user 5 is steered into the slot of user 3, which still holds state,
    # then user 3 moves to the free slot of user 31, with users 0 and 18
    # streaming all the while
    s.phase("re-steer")
    s.write(REG_USER_ENABLE, all_users(0, 3, 5, 18))
    s.mode(ready=80, gap=10)
    for index in range(10):
        s.vector(0, random_vector(rng, 6000))
        s.vector(18, random_vector(rng, 6000))
    s.wait(600)
    s.write(REG_STEER + 4 * 5, 3)
    s.check_status([0])
    for index in range(4):
        s.vector(0, random_vector(rng, 6000))
        s.vector(18, random_vector(rng, 6000))
        assert is_zero(s.vector(5, random_vector(rng, 3000)))
        assert is_zero(s.vector(3, random_vector(rng, 3000)))
    s.drain()
    s.write(REG_STEER + 4 * 3, 31)
    s.check_status([0, 3])
    for index in range(6):
        s.vector(0, random_vector(rng, 6000))
        s.vector(18, random_vector(rng, 6000))
        assert is_zero(s.vector(3, random_vector(rng, 3000)))
        assert is_zero(s.vector(5, random_vector(rng, 3000)))
    s.drain()
    s.read(lane_register(3, LANE_SLOT_SCALE + 7))
    s.read(lane_register(0, LANE_SLOT_SCALE + 3))
    s.check_counts()

    s.phase("new slot")
    s.mode()
    s.write(REG_USER_ENABLE, all_users(5))
    s.settle()
    s.serve([5])
    s.mode(ready=60, gap=20)
    for index in range(6):
        s.vector(5, random_vector(rng, 3000))
    s.drain()
    s.check_status([0, 3])

    # every other user is paired with user 16, then some are re-paired while
    # the interferer bursts of user 16's job are being written
    s.phase("pair setup")
    burst_source = 16
    rewritten = [31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 21, 20]
    s.write(REG_USER_ENABLE, 0)
    s.write(REG_STEER + 4 * 3, 3)
    s.write(REG_STEER + 4 * 5, 5)
    s.write(REG_USER_ENABLE, 0xFFFF_FFFF)
    for user in range(32):
        if user != burst_source:
            s.write(REG_PAIR + 4 * user, burst_source)
    for index in range(8):
        s.vector(burst_source, random_vector(rng, 9000))
    s.settle()

    s.phase("pair in burst")
    assert s.model.ready_users() == [burst_source]
    s.write(REG_CTRL, 1)
    s.poll(REG_STATUS, 2, 2, 2, JOB_TIMEOUT_KCYCLES)
    s.write(REG_CTRL, 0)
    s.poll(REG_STATUS, 2, 0, 0, JOB_TIMEOUT_KCYCLES)
    s.model.run_job(burst_source)
    # STATUS is shown between the writes: bit 0 still set means the job's
    # write-back was still going when the writes before it landed
    for index, user in enumerate(rewritten):
        s.write(REG_PAIR + 4 * user, user)
        if index % 4 == 3:
            s.read(REG_STATUS, mask=0, value=0, show=True)
    s.poll(REG_STATUS, 3, 0, 0, JOB_TIMEOUT_KCYCLES)
    s.check_status()
    for user in range(32):
        lane, slot = s.model.place(user)
        expected = user != burst_source and user not in rewritten
        assert s.model.lanes[lane].slots[slot].interferer_valid == expected
    s.check_registers()
    return s


def run_core_reset():
    s = Script("core_reset", watchdog_kcycles=250)
    rng = random.Random(61)

    s.phase("traffic")
    s.write(REG_USER_ENABLE, 0x0F0F_0F0F)
    s.write(REG_PAIR + 4 * 2, 9)
    s.write(lane_register(1, LANE_FORGET), 4)
    s.mode(ready=70, gap=10)
    for index in range(24):
        s.vector([0, 1, 8, 16, 24, 25][index % 6], random_vector(rng, 7000))
    s.wait(700)

    s.phase("reset mid-flow")
    s.reset(RESET_CORE, core_length=3 * CORE_RESET_MIN,
            options=OPTION_PROBE_DURING_CORE_RESET | OPTION_FIRST_VECTOR | OPTION_FIRST_READ,
            arg=3)
    s.mode()
    s.check_registers()

    # Users 6 and 30 get the same vectors in two lanes that have both just
    # left reset, so their dither sequences and covariances are equal and
    # their decompositions must take the same number of cycles. The first
    # vector is near full scale and sets the scale to 17.
    s.phase("after reset")
    twins = (6, 30)
    s.write(REG_USER_ENABLE, all_users(*twins, 11))
    first = random_vector(rng, 7000)
    first[9] = (MAX_ELEMENT, -MAX_ELEMENT)
    s.vector(twins[0], first)
    s.vector(twins[1], first)
    for index in range(7):
        elements = random_vector(rng, 7000)
        for user in twins:
            s.vector(user, elements)
    s.settle()
    for user in twins:
        lane, slot = s.model.place(user)
        s.read(lane_register(lane, LANE_SLOT_SCALE + slot), value=17)
    assert s.model.lanes[0].slots[6].covariance == s.model.lanes[3].slots[6].covariance
    s.single_job(twins[0], remember_cycles=True)
    s.single_job(twins[1], same_cycles=True)

    s.phase("compare")
    s.mode(ready=60, gap=20)
    for index in range(8):
        for user in twins:
            s.vector(user, random_vector(rng, 7000))
        s.vector(11, random_vector(rng, 500))
    s.drain()

    # a cleared slot must project to zero even though its old set is still stored
    s.write(REG_USER_ENABLE, all_users(twins[0], 11))
    s.write(REG_USER_ENABLE, all_users(*twins, 11))
    s.check_status([0, 3])
    for index in range(2):
        for user in twins:
            out = s.vector(user, random_vector(rng, 7000))
            assert is_zero(out) == (user == twins[1])
    s.drain()

    # User 7 shares the covariance SRAM of user 6, and its updates run when
    # user 6's readout is asked for, so the readout must wait for the running
    # one. User 6 then streams across the write-back of its second set while
    # the first is still valid.
    s.phase("readout waits")
    assert s.model.place(7)[0] == s.model.place(twins[0])[0]
    assert s.model.place(7)[1] >> 2 == s.model.place(twins[0])[1] >> 2
    s.write(REG_USER_ENABLE, all_users(*twins, 7, 11))
    for index in range(6):
        s.vector(twins[0], random_vector(rng, 7000))
    s.settle()
    for index in range(4):
        s.vector(7, random_vector(rng, 7000))
    s.single_job(twins[0], stream=[random_vector(rng, 7000) for _ in range(STREAM_VECTORS)])
    s.drain()

    s.phase("second set")
    s.mode(ready=60, gap=20)
    for index in range(4):
        for user in (twins[0], 7):
            s.vector(user, random_vector(rng, 7000))
    s.drain()
    s.check_registers()
    return s


def run_ahb_reset():
    s = Script("ahb_reset", watchdog_kcycles=250)
    rng = random.Random(67)

    def stream(count):
        for index in range(count):
            for user in (10, 20, 3):
                s.vector(user, random_vector(rng, 6000))

    s.phase("setup")
    s.write(REG_USER_ENABLE, 0x3FFF_FFFE)
    s.write(REG_PAIR + 4 * 20, 10)
    for index in range(8):
        s.vector(10, random_vector(rng, 6000))
    s.settle()
    s.serve([10], stream=[random_vector(rng, 6000) for _ in range(STREAM_VECTORS)])
    s.drain()
    s.check_status()

    s.phase("reset mid-flow")
    s.mode(ready=80, gap=0)
    stream(12)
    s.wait(500)
    s.reset(RESET_AHB, options=OPTION_FIRST_READ | OPTION_FIRST_BEAT_OFFERED)
    for addr in (REG_CTRL, REG_USER_ENABLE, REG_STEER + 4 * 10, REG_PAIR + 4 * 20,
                 lane_register(1, LANE_FORGET), REG_FRAME_ERRORS):
        s.read(addr)
    stream(6)
    s.wait(300)
    s.reset(RESET_AHB, options=OPTION_FIRST_WRITE | OPTION_FIRST_BEAT_OFFERED, arg=7)
    s.read(REG_PAIR + 4 * 31)
    s.drain()
    s.check_registers()
    return s


def run_reset_bridge():
    s = Script("reset_bridge", watchdog_kcycles=250)
    rng = random.Random(69)

    def stream(count):
        for index in range(count):
            for user in (10, 20, 3):
                s.vector(user, random_vector(rng, 6000))

    # users 0, 30 and 31 stay disabled, so that the swept entries touch only
    # their slots, and lane 3 carries no traffic while its FORGET is swept
    s.phase("hresetn in write")
    s.write(REG_USER_ENABLE, 0x3FFF_FFFE)
    s.write(REG_PAIR + 4 * 20, 10)
    s.mode(ready=80, gap=0)
    stream(30)
    s.wait(300)
    s.sweep_ahb_reset(REG_STEER + 4 * 31, 31, 0, 0x1F, final=31)
    s.sweep_ahb_reset(REG_PAIR + 4 * 30, 30, 1, 0x1F, final=30)
    s.sweep_ahb_reset(lane_register(3, LANE_FORGET), 6, 9, 0xF, final=6)
    s.drain()
    s.check_registers()

    # the covariances built during the sweeps decide this job's result
    s.phase("job after")
    s.settle()
    s.write(REG_USER_ENABLE, all_users(10))
    s.write(REG_USER_ENABLE, all_users(3, 10, 20))
    for index in range(4):
        s.vector(10, random_vector(rng, 6000))
    s.settle()
    s.serve([10], stream=[random_vector(rng, 6000) for _ in range(STREAM_VECTORS)])
    for index in range(6):
        s.vector(10, random_vector(rng, 6000))
        s.vector(20, random_vector(rng, 6000))
    s.drain()

    s.phase("rst_n in write")
    s.sweep_core_reset(REG_STEER + 4 * 5, 26, 5, 0x1F)
    s.sweep_core_reset(lane_register(2, LANE_FORGET), 9, 6, 0xF)
    s.check_registers()
    return s


def run_reset_min():
    s = Script("reset_min", watchdog_kcycles=350)
    rng = random.Random(71)

    s.phase("power-up")
    s.check_registers()

    s.phase("random, hresetn")
    s.random_phase(15000, RESET_AHB)
    s.phase("random, rst_n")
    s.random_phase(15000, RESET_CORE)
    s.check_registers()
    s.phase("random, both")
    s.random_phase(15000, RESET_CORE | RESET_AHB)
    s.check_registers()

    s.phase("minimum, flowing")
    s.write(REG_USER_ENABLE, all_users(6, 14, 30))
    s.mode(ready=70, gap=10)
    for index in range(12):
        s.vector([6, 14, 30][index % 3], random_vector(rng, 5000))
    s.wait(600)
    s.reset(RESET_CORE)
    s.mode()
    s.check_registers()
    s.write(REG_USER_ENABLE, all_users(6, 14, 30))
    for index in range(12):
        s.vector([6, 14, 30][index % 3], random_vector(rng, 5000))
    s.wait(600)
    s.reset(RESET_CORE | RESET_AHB)
    s.check_registers()

    s.phase("after resets")
    s.write(REG_USER_ENABLE, all_users(6, 14))
    s.write(REG_PAIR + 4 * 6, 14)
    for index in range(8):
        s.vector(6, random_vector(rng, 5000))
    s.settle()
    s.serve([6], stream=[random_vector(rng, 5000) for _ in range(STREAM_VECTORS)])
    s.mode(ready=60, gap=20)
    for index in range(8):
        s.vector(6, random_vector(rng, 5000))
        s.vector(14, random_vector(rng, 5000))
    s.drain()
    s.check_registers()
    return s


def run_workload():
    s = Script("workload", watchdog_kcycles=600)
    s.phase("workload")
    s.write(REG_USER_ENABLE, 0xFFFF_FFFF)
    for user in range(32):
        s.write(REG_PAIR + 4 * user, user ^ 8)
    s.write(REG_CTRL, 1)
    s.workload(vectors_per_lane=24, jobs=3, warmup=8)
    return s


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "decomposition": run_decomposition,
    "weak_user": run_weak_user,
    "reconfig": run_reconfig,
    "framing": run_framing,
    "core_reset": run_core_reset,
    "ahb_reset": run_ahb_reset,
    "reset_bridge": run_reset_bridge,
    "reset_min": run_reset_min,
}


def write_run(name, folder):
    return RUNS[name]().write_file(folder)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "top"))
    parser.add_argument("--jobs", type=int, default=3, help="worker processes")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    names = args.runs or list(RUNS)
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, length in zip(names, pool.map(write_run, names, [folder] * len(names))):
            print(f"{name}.hex: {length} lines")


if __name__ == "__main__":
    main()
