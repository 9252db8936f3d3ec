#!/usr/bin/env python3
"""Writes the lane unit bench cases (tests/cases/lane/*.txt) from the lane model.

A case is a list of phases. The operations of one phase run concurrently on
the lane's ports, and the bench lets the lane go quiet between phases. Within
a phase the model's results do not depend on the order in which the ports
meet, except where an expectation lists alternatives (a write-back racing a
projection of its slot, a readout racing updates of its slot).

Lines (numbers in hex):
  P kind reset_cycle        phase start; kind 0 normal, 1 reset, 2 latency, 3 throughput,
                            4 directed (no stalls or gaps, nothing measured)
  V slot user b0 b1 b2 b3   vector
  O count user beats...     expected output of the next vector, count alternatives of 4 beats
  W slot word last data     write-back word
  M                         write-back marker: the words after it wait for the A write
  R slot count words...     readout, count alternatives of 64 words
  S slot count words...     readout requested once every vector of the phase is sent
  C addr data               configuration write
  A addr data               configuration write once the write-back has reached its marker
  B addr data               configuration write once every vector of the phase is sent
  Q addr data               configuration read and its expected data
  E                         end of phase

The alternatives of an output are the states of its slot's eigenvectors in
the order in which they are written, and a slot's vectors must see them in
that order.
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from spe import lane as model  # noqa: E402
from spe.packing import pack_vector, unpack_vector  # noqa: E402

NORMAL, RESET, LATENCY, THROUGHPUT, DIRECTED = 0, 1, 2, 3, 4


def random_vector(rng):
    amplitude = rng.choice((60, 300, 2000, 9000, 32767))
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, min(amplitude, 32767)))
            for _ in range(16)]


def extreme_vector(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(16)]


def orthonormal(rng, count):
    """count random orthonormal complex vectors in Q2.14."""
    basis = []
    while len(basis) < count:
        v = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(16)]
        for b in basis:
            projection = sum(x * y.conjugate() for x, y in zip(v, b))
            v = [x - projection * y for x, y in zip(v, b)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in v))
        basis.append([x / norm for x in v])
    return [[(max(-32768, min(32767, round(x.real * 16384))),
              max(-32768, min(32767, round(x.imag * 16384)))) for x in v] for v in basis]


def eigen_words(rng, count):
    if rng.random() < 0.15:
        vectors = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
                   for _ in range(count)]
    else:
        vectors = orthonormal(rng, count)
    words = []
    for v in vectors:
        words.extend(pack_vector(v))
    return words


class Phase:
    def __init__(self, kind=NORMAL, reset_cycle=0):
        self.kind = kind
        self.reset_cycle = reset_cycle
        self.vectors = []
        self.writes = []
        self.readouts = []
        self.readouts_after = []
        self.ordered = []
        self.configs = []

    def lines(self):
        out = [f"P {self.kind:x} {self.reset_cycle:x}"]
        for slot, user, beats, outputs in self.vectors:
            out.append(f"V {slot:x} {user:x} " + " ".join(f"{b:x}" for b in beats))
            flat = [b for alternative in outputs for b in alternative]
            out.append(f"O {len(outputs):x} {user:x} " + " ".join(f"{b:x}" for b in flat))
        for write in self.writes:
            if write is None:
                out.append("M")
            else:
                slot, word, last, data = write
                out.append(f"W {slot:x} {word:x} {int(last):x} {data:x}")
        for item in self.ordered:
            out.append(item)
        for slot, alternatives in self.readouts:
            flat = [w for alternative in alternatives for w in alternative]
            out.append(f"R {slot:x} {len(alternatives):x} " + " ".join(f"{w:x}" for w in flat))
        for slot, alternatives in self.readouts_after:
            flat = [w for alternative in alternatives for w in alternative]
            out.append(f"S {slot:x} {len(alternatives):x} " + " ".join(f"{w:x}" for w in flat))
        for kind, addr, data in self.configs:
            out.append(f"{kind} {addr:x} {data:x}")
        out.append("E")
        return out


class Builder:
    """Runs the model phase by phase and records the expectations."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lane = model.Lane()
        self.phases = []
        self.eigen_written = [False] * 8

    def phase(self, vectors=(), bursts=(), readouts=(), configs=(), kind=NORMAL, reset_cycle=0,
              readouts_after=()):
        """vectors: (slot, user, x); bursts: (slot, 'own' or 'interferer', words);
        readouts: slots; configs: ('C', addr, data) or ('Q', addr); readouts_after:
        slots read once every vector is sent."""
        lane = self.lane
        phase = Phase(kind, reset_cycle)
        raced = {slot for slot, _, _ in bursts}
        history = {slot: [lane.covariance_words(slot)] for slot in readouts}
        # A readout requested after the vectors may still go before their
        # updates, except before the first update of a slot without a valid
        # covariance, so the states before that one are not allowed.
        after_history = {slot: [lane.covariance_words(slot)] for slot in readouts_after}

        after = model.Lane()
        for slot, kind_name, words in bursts:
            after.slots[slot].eigen_words = list(lane.slots[slot].eigen_words)
            after.slots[slot].own_valid = lane.slots[slot].own_valid
            after.slots[slot].interferer_valid = lane.slots[slot].interferer_valid
        for slot, kind_name, words in bursts:
            if kind_name == "own":
                after.write_eigenvectors(slot, words)
            else:
                after.write_interferer(slot, words)

        for slot, user, x in vectors:
            beats = pack_vector(x)
            outputs = [self.projection(lane.slots[slot], x)]
            if slot in raced:
                outputs.append(self.projection(after.slots[slot], x))
            first = not lane.slots[slot].covariance_valid
            lane.take_vector(slot, user, beats)
            phase.vectors.append((slot, user, beats, outputs))
            if slot in history:
                history[slot].append(lane.covariance_words(slot))
            if slot in after_history:
                if first:
                    after_history[slot] = []
                after_history[slot].append(lane.covariance_words(slot))

        for slot, alternatives in history.items():
            unique = []
            for words in alternatives:
                if words not in unique:
                    unique.append(words)
            phase.readouts.append((slot, unique))
        for slot, alternatives in after_history.items():
            unique = []
            for words in alternatives:
                if words not in unique:
                    unique.append(words)
            phase.readouts_after.append((slot, unique))

        for slot, kind_name, words in bursts:
            first = 0 if kind_name == "own" else 16
            for index, word in enumerate(words):
                phase.writes.append((slot, first + index, index == len(words) - 1, word))
            if kind_name == "own":
                lane.write_eigenvectors(slot, words)
                self.eigen_written[slot] = True
            else:
                lane.write_interferer(slot, words)

        for config in configs:
            if config[0] in "CB":
                lane.cfg_write(config[1], config[2])
                phase.configs.append(config)
            else:
                phase.configs.append(("Q", config[1], lane.cfg_read(config[1])))

        if kind == RESET:
            self.lane = model.Lane()
            self.eigen_written = [False] * 8
        self.phases.append(phase)

    def race_phase(self, slot, vectors, events, readout=False):
        """Vectors (slot, user, x) while write-back and clears of one slot land in
        order. events is a list of ('own' | 'interferer', words) bursts and
        ('clear', value) writes; each clear follows the bursts before it and
        precedes the ones after it."""
        lane = self.lane
        phase = Phase()
        states = [model.Lane() for _ in range(len(events) + 1)]
        for index, state in enumerate(states):
            state.slots[slot].eigen_words = list(lane.slots[slot].eigen_words)
            state.slots[slot].own_valid = lane.slots[slot].own_valid
            state.slots[slot].interferer_valid = lane.slots[slot].interferer_valid
            for kind, payload in events[:index]:
                if kind == "own":
                    state.write_eigenvectors(slot, payload)
                elif kind == "interferer":
                    state.write_interferer(slot, payload)
                else:
                    state.slot_clear(payload)
        history = [lane.covariance_words(slot)]
        for vector_slot, user, x in vectors:
            beats = pack_vector(x)
            if vector_slot == slot:
                outputs = [self.projection(state.slots[slot], x) for state in states]
            else:
                outputs = [self.projection(lane.slots[vector_slot], x)]
            lane.take_vector(vector_slot, user, beats)
            phase.vectors.append((vector_slot, user, beats, outputs))
            if vector_slot == slot:
                history.append(lane.covariance_words(slot))
        if readout:
            phase.readouts.append((slot, history))
        writes_done = False
        for kind, payload in events:
            if kind == "clear":
                assert payload == 0x100 << slot
                phase.ordered.append(f"A 2 {payload:x}")
                lane.slot_clear(payload)
                phase.writes.append(None)
            else:
                first = 0 if kind == "own" else 16
                for index, word in enumerate(payload):
                    phase.writes.append((slot, first + index, index == len(payload) - 1, word))
                if kind == "own":
                    lane.write_eigenvectors(slot, payload)
                else:
                    lane.write_interferer(slot, payload)
        self.phases.append(phase)

    @staticmethod
    def projection(state, x):
        own = model.vectors_from_words(state.eigen_words[0:16], 4)
        interferer = model.vectors_from_words(state.eigen_words[16:24], 2)
        z = model.project(x, own, interferer, state.own_valid, state.interferer_valid)
        return pack_vector(z)

    def random_vectors(self, count, slots=range(8)):
        slots = list(slots)
        return [(slot, self.rng.randrange(32), random_vector(self.rng))
                for slot in (self.rng.choice(slots) for _ in range(count))]

    def status_reads(self):
        reads = [("Q", model.REG_SLOT_STATUS), ("Q", model.REG_VECTOR_COUNT), ("Q", model.REG_FORGET)]
        reads += [("Q", model.REG_SLOT_SCALE + n) for n in range(8)]
        return reads

    def write(self, path):
        lines = []
        for phase in self.phases:
            lines.extend(phase.lines())
        header = "# Generated by tests/unit/lane/make_cases.py from the lane model; do not edit"
        path.write_text(header + "\n" + "\n".join(lines) + "\n")


def case_basic(seed):
    b = Builder(seed)
    rng = b.rng

    # Registers after reset
    b.phase(configs=[("Q", 0x00), ("Q", 0x01), ("Q", 0x02), ("Q", 0x03), ("Q", 0x04),
                     ("Q", 0x05), ("Q", 0x0A), ("Q", 0x10), ("Q", 0xFF)])

    # Latency with an idle lane, no eigenvectors, then back to back on every slot
    b.phase(vectors=b.random_vectors(1, [0]), kind=LATENCY)
    b.phase(vectors=[(slot, slot + 8, random_vector(rng)) for slot in range(8)])
    b.phase(configs=b.status_reads())
    b.phase(readouts=[0, 5])

    # Eigenvectors and interferers for every slot, then projections
    bursts = []
    for slot in range(8):
        bursts.append((slot, "own", eigen_words(rng, 4)))
        if slot % 3 != 2:
            bursts.append((slot, "interferer", eigen_words(rng, 2)))
    b.phase(bursts=bursts)
    b.phase(configs=[("Q", model.REG_SLOT_STATUS)])
    b.phase(vectors=b.random_vectors(12))
    b.phase(vectors=b.random_vectors(1, [3]), kind=LATENCY)
    b.phase(vectors=[(4, 1, extreme_vector(rng)), (4, 1, extreme_vector(rng)),
                     (6, 2, [(-32768, -32768)] * 16)])

    # Forgetting shift across its range
    for forget in (0, 1, 15, 9, 6):
        b.phase(configs=[("C", model.REG_FORGET, forget | 0xFFF0), ("Q", model.REG_FORGET)])
        b.phase(vectors=b.random_vectors(4, [1, 2, 7]))
    b.phase(readouts=[1, 2, 7])

    # Clears, one slot fully and one interferer only
    b.phase(configs=[("C", model.REG_SLOT_CLEAR, 0x0402)] + b.status_reads())
    b.phase(vectors=b.random_vectors(6, [1, 2, 3]))
    b.phase(readouts=[1, 2], configs=b.status_reads())

    # A clear that lands just after the first update of the slot has started
    b.phase(configs=[("C", model.REG_SLOT_CLEAR, 0x20)])
    b.phase(vectors=[(5, 5, random_vector(rng))], configs=[("B", model.REG_SLOT_CLEAR, 0x20)])
    b.phase(configs=b.status_reads())

    # Weak user at k = 6 alternating between two beams
    b.phase(configs=[("C", model.REG_FORGET, 6), ("C", model.REG_SLOT_CLEAR, 0x01)])
    beams = [[(1024, 0)] + [(0, 0)] * 15, [(0, 0), (1024, 0)] + [(0, 0)] * 14]
    b.phase(vectors=[(0, 4, beams[n % 2]) for n in range(40)])
    b.phase(readouts=[0], configs=b.status_reads())

    # A readout requested in the cycle after a slot's first vector is taken,
    # while that vector waits for the update engine. Slots 2 and 6 are cleared
    # but keep their old words, which the readout must not return. Slot 2
    # shares its SRAM with the update ahead of it (slot 1), slot 6 does not.
    b.phase(configs=[("C", model.REG_SLOT_CLEAR, 0x44)])
    b.phase(vectors=[(1, 20, random_vector(rng)), (2, 21, random_vector(rng))],
            readouts_after=[2], kind=DIRECTED)
    b.phase(vectors=[(1, 20, random_vector(rng)), (6, 22, random_vector(rng))],
            readouts_after=[6], kind=DIRECTED)

    # The same readout of a slot whose covariance is valid may go first
    b.phase(vectors=[(1, 20, random_vector(rng)), (2, 21, random_vector(rng))],
            readouts_after=[2], kind=DIRECTED)
    b.phase(configs=b.status_reads())

    # Carries at the split of the pair sums: with u_0 = u_1 = 2^-14 e_0 and
    # x[0] = -16384 - 16384i, both a are -1 - i, and each y product is -1,
    # whose low part is 2^20 - 1. Two of them and the rounding constant carry
    # past bit 20 of the pair sum. Unit eigenvectors then pass y to z.
    unit = [[(16384 if n == m else 0, 0) for n in range(16)] for m in range(4)]
    tiny = [[(1 if n == 0 else 0, 0) for n in range(16)] for _ in range(2)]
    b.phase(bursts=[(3, "own", [w for v in unit for w in pack_vector(v)]),
                    (3, "interferer", [w for v in tiny for w in pack_vector(v)])])
    x = [(-16384, -16384)] + [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(15)]
    b.phase(vectors=[(3, 3, x), (3, 3, [(-16384, 16383)] + x[1:])])
    return b


def case_traffic(seed):
    """Vectors, write-back, readouts and clears all at once, with races."""
    b = Builder(seed)
    rng = b.rng
    bursts = [(slot, "own", eigen_words(rng, 4)) for slot in range(8)]
    bursts += [(slot, "interferer", eigen_words(rng, 2)) for slot in range(0, 8, 2)]
    b.phase(vectors=b.random_vectors(8), bursts=[])
    b.phase(bursts=bursts)
    for round_index in range(14):
        slots = list(range(8))
        rng.shuffle(slots)
        vector_slots = slots[:4]
        vectors = b.random_vectors(rng.randint(3, 9), vector_slots)
        used = {slot for slot, _, _ in vectors}
        idle = [slot for slot in range(8) if slot not in used]
        bursts = []
        readouts = []
        configs = [("Q", 0x00), ("Q", 0x20)]
        # Write-back to idle slots and, every other round, one racing a projection
        for slot in idle[:2]:
            bursts.append((slot, rng.choice(("own", "interferer")),
                           None))
        if round_index % 2 == 1:
            bursts.append((vectors[0][0], rng.choice(("own", "interferer")), None))
        bursts = [(slot, kind, eigen_words(rng, 4 if kind == "own" else 2)) for slot, kind, _ in bursts]
        # Readouts of an idle slot on either SRAM and, every third round, one racing updates
        covariance_ready = [slot for slot in idle[2:] if b.lane.slots[slot].covariance_valid]
        readouts.extend(covariance_ready[:1])
        if b.lane.slots[vectors[0][0]].covariance_valid:
            readouts.append(vectors[0][0])
        # A clear of an idle slot that nothing else in the phase touches
        spare = [slot for slot in idle if slot not in readouts
                 and slot not in {s for s, _, _ in bursts}]
        if spare and round_index % 4 == 2:
            configs.append(("C", model.REG_SLOT_CLEAR, 1 << spare[0]))
        if spare and round_index % 4 == 0:
            configs.append(("C", model.REG_SLOT_CLEAR, 0x100 << spare[0]))
        b.phase(vectors=vectors, bursts=bursts, readouts=readouts, configs=configs)
        if round_index % 5 == 4:
            b.phase(configs=b.status_reads())
    b.phase(readouts=[slot for slot in range(8) if b.lane.slots[slot].covariance_valid][:4],
            configs=b.status_reads())
    return b


def case_race(seed):
    """Write-back and interferer clears of a slot while its vectors are projected."""
    b = Builder(seed)
    rng = b.rng
    bursts = [(slot, "own", eigen_words(rng, 4)) for slot in range(8)]
    bursts += [(slot, "interferer", eigen_words(rng, 2)) for slot in range(8)]
    b.phase(bursts=bursts)
    for round_index in range(36):
        slot = rng.randrange(8)
        others = [n for n in range(8) if n != slot]
        vectors = [(slot, 24 + slot, random_vector(rng)) for _ in range(rng.randint(2, 3))]
        vectors += [(n, rng.randrange(24), random_vector(rng)) for n in rng.sample(others, rng.randint(1, 3))]
        rng.shuffle(vectors)
        choice = round_index % 3
        if choice == 0:
            events = [("own", eigen_words(rng, 4))]
        elif choice == 1:
            events = [("interferer", eigen_words(rng, 2)), ("clear", 0x100 << slot),
                      ("interferer", eigen_words(rng, 2))]
        else:
            events = [("interferer", eigen_words(rng, 2)), ("clear", 0x100 << slot)]
        b.race_phase(slot, vectors, events, readout=round_index % 2 == 0)
        b.phase(configs=[("Q", model.REG_SLOT_STATUS)])
    return b


def case_throughput(seed):
    """Back-to-back vectors with write-back and readouts going on."""
    b = Builder(seed)
    rng = b.rng
    b.phase(vectors=[(slot, slot, random_vector(rng)) for slot in range(8)],
            bursts=[(slot, "own", eigen_words(rng, 4)) for slot in range(8)])
    b.phase(bursts=[(slot, "interferer", eigen_words(rng, 2)) for slot in range(8)])
    b.phase(vectors=b.random_vectors(24, [0, 1, 2, 4, 5, 6]),
            bursts=[(3, "own", eigen_words(rng, 4)), (7, "interferer", eigen_words(rng, 2)),
                    (3, "interferer", eigen_words(rng, 2))],
            readouts=[3, 7], kind=THROUGHPUT)
    b.phase(readouts=[0, 4], kind=THROUGHPUT)
    b.phase(configs=b.status_reads())
    return b


def case_reset(seed):
    """Resets in the middle of traffic, then traffic straight after each."""
    b = Builder(seed)
    rng = b.rng
    for round_index in range(4):
        b.phase(vectors=[(slot, slot, random_vector(rng)) for slot in range(8)],
                bursts=[(slot, "own", eigen_words(rng, 4)) for slot in range(0, 8, 2)])
        b.phase(configs=[("C", model.REG_FORGET, rng.randint(1, 9))])
        b.phase(vectors=b.random_vectors(6), bursts=[(1, "own", eigen_words(rng, 4))],
                readouts=[3], configs=[("Q", 0x00)], kind=RESET,
                reset_cycle=rng.randint(5, 700))
        b.phase(vectors=b.random_vectors(3), bursts=[(5, "interferer", eigen_words(rng, 2))],
                configs=[("Q", 0x00), ("Q", 0x01)])
        b.phase(readouts=[slot for slot in range(8) if b.lane.slots[slot].covariance_valid][:2],
                configs=b.status_reads())
    return b


CASES = {"basic": case_basic, "traffic": case_traffic, "race": case_race,
         "throughput": case_throughput, "reset": case_reset}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "lane"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for seed, (name, build) in enumerate(CASES.items(), start=1):
        build(seed).write(out / f"{name}.txt")


if __name__ == "__main__":
    main()
