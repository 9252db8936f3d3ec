"""Block-level model of the estimator as seen at its ports and registers.

It sits on the lane and eigen models and adds what the top level does:
framing, steering, pairing, the user enables, the scheduler's write-back and
the clears. Time is not modelled. A decomposition is a call, so a caller must
order vector traffic and decompositions the way the hardware will order them.
"""

from . import jacobi
from .lane import Lane

LANES = 4
SLOTS = 8
USERS = 32

ID_VALUE = 0x53504501

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_USER_ENABLE = 0x00C
REG_FRAME_ERRORS = 0x010
REG_DISABLED_DROPS = 0x014
REG_DECOMP_COUNT = 0x018
REG_DECOMP_CYCLES = 0x01C
REG_VOID_COUNT = 0x020
REG_STEER = 0x100
REG_PAIR = 0x200
REG_LANE = 0x400
REG_END = 0x1400

LANE_FORGET = 0x01
LANE_SLOT_CLEAR = 0x02
LANE_SLOT_STATUS = 0x03
LANE_VECTOR_COUNT = 0x04
LANE_SLOT_SCALE = 0x08
LANE_GAIN = 0x40

MASK32 = 0xFFFFFFFF


def lane_register(lane, word):
    """Byte address of a lane register."""
    return REG_LANE + 0x400 * lane + 4 * word


def eigenvector_words(covariance_words):
    return jacobi.decompose(covariance_words)


class System:
    """lane_version 2 gives lanes with the coefficient gains of the late change."""

    def __init__(self, lane_version=1):
        self.lane_version = lane_version
        self.reset_core()

    def reset_core(self):
        self.lanes = [Lane(self.lane_version) for _ in range(LANES)]
        self.ctrl = 0
        self.user_enable = 0
        self.frame_errors = 0
        self.disabled_drops = 0
        self.decomp_count = 0
        self.void_count = 0
        self.steer = list(range(USERS))
        self.pair = list(range(USERS))
        self.has_data = [False] * USERS
        self.last_served = USERS - 1
        self.pending_beats = []

    # steering

    def place(self, user):
        entry = self.steer[user]
        return entry >> 3, entry & 7

    def enabled(self, user):
        return bool(self.user_enable >> user & 1)

    # clears

    def _clear_slot(self, lane, slot):
        self.lanes[lane].slot_clear(1 << slot)

    def _clear_interferer(self, lane, slot):
        self.lanes[lane].slot_clear(1 << (8 + slot))

    def _clear_pairs_of(self, user):
        for other in range(USERS):
            if self.pair[other] == user:
                self._clear_interferer(*self.place(other))

    def _drop_user(self, user):
        self._clear_slot(*self.place(user))
        self._clear_pairs_of(user)
        self.has_data[user] = False

    # registers

    def read(self, addr):
        if addr >= REG_END:
            return 0
        if addr >= REG_LANE:
            lane = (addr - REG_LANE) >> 10
            return self.lanes[lane].cfg_read((addr >> 2) & 0xFF)
        if REG_STEER <= addr < REG_STEER + 4 * USERS:
            return self.steer[(addr - REG_STEER) >> 2]
        if REG_PAIR <= addr < REG_PAIR + 4 * USERS:
            return self.pair[(addr - REG_PAIR) >> 2]
        return {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_STATUS: 0,
            REG_USER_ENABLE: self.user_enable,
            REG_FRAME_ERRORS: self.frame_errors,
            REG_DISABLED_DROPS: self.disabled_drops,
            REG_DECOMP_COUNT: self.decomp_count,
            REG_VOID_COUNT: self.void_count,
        }.get(addr, 0)

    def write(self, addr, data):
        data &= MASK32
        if addr >= REG_END:
            return
        if addr >= REG_LANE:
            lane = (addr - REG_LANE) >> 10
            self.lanes[lane].cfg_write((addr >> 2) & 0xFF, data)
        elif REG_STEER <= addr < REG_STEER + 4 * USERS:
            user = (addr - REG_STEER) >> 2
            self._clear_slot(*self.place(user))
            self.steer[user] = data & 0x1F
            self._clear_slot(*self.place(user))
            self._clear_pairs_of(user)
            self.has_data[user] = False
        elif REG_PAIR <= addr < REG_PAIR + 4 * USERS:
            user = (addr - REG_PAIR) >> 2
            self.pair[user] = data & 0x1F
            self._clear_interferer(*self.place(user))
        elif addr == REG_CTRL:
            self.ctrl = data & 1
        elif addr == REG_USER_ENABLE:
            falling = self.user_enable & ~data
            rising = ~self.user_enable & data
            self.user_enable = data
            for user in range(USERS):
                if falling >> user & 1:
                    self._drop_user(user)
                if rising >> user & 1:
                    self.has_data[user] = False

    # ingress

    def beat(self, data, user, last):
        """One ingress beat. Returns (lane, user, output beats) when it ends
        a vector that reaches a lane, else None."""
        self.pending_beats.append((data, user, last))
        if not last and len(self.pending_beats) < 4:
            return None
        beats = self.pending_beats
        self.pending_beats = []
        good = (len(beats) == 4
                and [b[2] for b in beats] == [False, False, False, True]
                and all(b[1] == beats[0][1] for b in beats))
        if not good:
            self.frame_errors = (self.frame_errors + 1) & MASK32
            return None
        if not self.enabled(user):
            self.disabled_drops = (self.disabled_drops + 1) & MASK32
            return None
        lane, slot = self.place(user)
        self.has_data[user] = True
        out = self.lanes[lane].take_vector(slot, user, [b[0] for b in beats])
        return lane, user, out

    def vector(self, user, beats):
        result = None
        for k, data in enumerate(beats):
            result = self.beat(data, user, k == 3)
        return result

    # scheduler

    def ready_users(self):
        return [u for u in range(USERS) if self.enabled(u) and self.has_data[u]]

    def next_job(self):
        """The user that the scheduler takes next, or None."""
        for step in range(1, USERS + 1):
            user = (self.last_served + step) % USERS
            if self.enabled(user) and self.has_data[user]:
                return user
        return None

    def run_job(self, user):
        """One finished job: read out, decompose and write back."""
        lane, slot = self.place(user)
        words = eigenvector_words(self.lanes[lane].covariance_words(slot))
        self.lanes[lane].write_eigenvectors(slot, words)
        for other in range(USERS):
            if other != user and self.enabled(other) and self.pair[other] == user:
                self.lanes[self.place(other)[0]].write_interferer(
                    self.place(other)[1], words[0:8])
        self.last_served = user
        self.decomp_count = (self.decomp_count + 1) & MASK32
        return words

    def run_round(self):
        """Serve every user with data once, in round-robin order."""
        served = []
        while True:
            user = self.next_job()
            if user is None or user in served:
                return served
            self.run_job(user)
            served.append(user)

    def void_job(self, user):
        """A job of user that a clear voided: nothing is written back."""
        self.last_served = user
        self.void_count = (self.void_count + 1) & MASK32
