# ============================================================================
# sre_model.py : transaction-level reference model of casement_sre
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PSN_BITS        = 24
PSN_MOD         = 1 << PSN_BITS
WINDOW          = 256
SLOTS_PER_BANK  = 64
NUM_BANKS       = 8

OP_FLUSH        = 0x8
OP_ATOMIC_WRITE = 0x9

KIND_FLUSH      = 0
KIND_ATOMIC     = 1

COUNTERS = (
    "ARR_FORWARDED",
    "ARR_IGNORED",
    "BAD_ID",
    "PLC_ACCEPTED",
    "FLS_ACCEPTED",
    "DROP_WINDOW",
    "DROP_CLOSED",
    "LATE",
    "SACK_SENT",
    "RSP_SENT",
    "SACK_SUPPRESSED",
)

# CTRL bits
SUPPRESS_DUP    = 0x1
SUPPRESS_LATE   = 0x2
SATURATE        = 0x4
CTRL_MASK       = SUPPRESS_DUP | SUPPRESS_LATE | SATURATE

# Counter range
COUNTER_MOD     = 1 << 32
COUNTER_TOP     = 1 << 31

# Window classes
CLOSED  = "closed"
BEYOND  = "beyond"
BEHIND  = "behind"
IN_WIN  = "window"


def events_per_cycle(num_banks):
    """Return the most events that each counter takes in one core cycle."""
    return {
        "ARR_FORWARDED":   1,
        "ARR_IGNORED":     1,
        "BAD_ID":          4,
        "PLC_ACCEPTED":    1,
        "FLS_ACCEPTED":    1,
        "DROP_WINDOW":     2 * num_banks,
        "DROP_CLOSED":     2 * num_banks,
        "LATE":            2 * num_banks,
        "SACK_SENT":       1,
        "RSP_SENT":        1,
        "SACK_SUPPRESSED": num_banks,
    }


def psn_add(psn, delta):
    return (psn + delta) % PSN_MOD


def psn_diff(psn, commit):
    return (psn - commit) % PSN_MOD


def classify(psn, commit):
    distance = psn_diff(psn, commit)
    if distance < WINDOW:
        return IN_WIN
    if distance >= PSN_MOD - WINDOW:
        return BEHIND
    return BEYOND


def lap_bit(psn):
    return (psn >> 8) & 1


# ----------------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Sack:
    msg:       int
    psn:       int
    commit:    int
    map:       int
    duplicate: bool
    late:      bool

    def placed(self, psn):
        """Return whether the map claims the given PSN placed."""
        if classify(psn, self.commit) != IN_WIN:
            return False
        return bool((self.map >> (psn % WINDOW)) & 1)

    def placed_psns(self):
        return [psn_add(self.commit, offset)
                for offset in range(WINDOW)
                if self.placed(psn_add(self.commit, offset))]


@dataclass(frozen=True)
class Response:
    msg:    int
    psn:    int
    kind:   int
    commit: int


@dataclass
class Pending:
    psn:  int
    kind: int


# ----------------------------------------------------------------------------
# Message state
# ----------------------------------------------------------------------------

@dataclass
class Message:
    is_open: bool = False
    commit:  int = 0
    placed:  list = field(default_factory=lambda: [0] * WINDOW)
    flushed: list = field(default_factory=lambda: [0] * WINDOW)
    early:   Pending = None
    late:    Pending = None

    def base(self):
        return self.commit & ~0xFF

    def expect(self, slot):
        return lap_bit(self.base()) ^ int(slot < (self.commit & 0xFF))

    def slot_set(self, word, psn):
        slot = psn % WINDOW
        return word[slot] == self.expect(slot)

    def write_empty(self):
        for slot in range(WINDOW):
            self.placed[slot] = self.expect(slot) ^ 1
            self.flushed[slot] = self.expect(slot) ^ 1

    def placed_map(self):
        value = 0
        for slot in range(WINDOW):
            if self.placed[slot] == self.expect(slot):
                value |= 1 << slot
        return value

    def first_gap(self):
        for offset in range(WINDOW):
            if not self.slot_set(self.flushed, psn_add(self.commit, offset)):
                return offset
        return WINDOW

    def offset(self, psn):
        return psn_diff(psn, self.commit)

    def covered(self, psn):
        return classify(psn, self.commit) == BEHIND


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """One engine at transaction level, one event merged at a time."""

    def __init__(self, num_banks=NUM_BANKS):
        self.num_banks = num_banks
        self.events_per_cycle = events_per_cycle(num_banks)
        self.messages = {}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.cmd_psn = 0
        self.last_command = (0, False, False)
        self.ctrl = 0

    # Counters
    def _count(self, name):
        self.count_cycle({name: 1})

    def read_counter(self, name):
        return self.counters[name]

    def clear_counter(self, name):
        self.counters[name] = 0

    def stopped(self, name):
        return self.ctrl & SATURATE != 0 and self.counters[name] & COUNTER_TOP != 0

    def largest_stopped(self, name):
        return COUNTER_TOP - 1 + self.events_per_cycle[name]

    def count_cycle(self, events, clear=()):
        """Count the events of one core cycle. A counter cleared in the cycle loses them."""
        for name, number in events.items():
            if not 0 <= number <= self.events_per_cycle[name]:
                raise ValueError(f"{name} takes at most {self.events_per_cycle[name]} "
                                 f"events in a cycle, not {number}")

        # The stop is judged on the value before the cycle, so a counter still
        # takes the events of the cycle in which its bit 31 sets.
        for name in self.counters:
            if name in clear:
                self.counters[name] = 0
            elif not self.stopped(name):
                self.counters[name] = (self.counters[name] + events.get(name, 0)) % COUNTER_MOD

    # Helpers
    def _bad(self, msg):
        return (msg >> 6) & 0xF >= self.num_banks

    def message(self, msg):
        if msg not in self.messages:
            self.messages[msg] = Message()
        return self.messages[msg]

    def reset(self):
        for state in self.messages.values():
            state.is_open = False
            state.early = None
            state.late = None
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.cmd_psn = 0
        self.last_command = (0, False, False)
        self.ctrl = 0

    # Control register
    def write_ctrl(self, value):
        self.ctrl = value & CTRL_MASK

    def read_ctrl(self):
        return self.ctrl

    def suppressed(self, duplicate, late):
        return ((duplicate and self.ctrl & SUPPRESS_DUP != 0) or
                (late and self.ctrl & SUPPRESS_LATE != 0))

    # Message commands
    def open(self, msg, psn):
        self.cmd_psn = psn % PSN_MOD
        return self.command(msg, True)

    def close(self, msg):
        return self.command(msg, False)

    def command(self, msg, is_open):
        msg &= 0x3FF
        if self._bad(msg):
            self._count("BAD_ID")
            self.last_command = (msg, is_open, True)
            return False
        state = self.message(msg)
        if is_open:
            state.is_open = True
            state.commit = self.cmd_psn
            state.write_empty()
        else:
            state.is_open = False
        state.early = None
        state.late = None
        self.last_command = (msg, is_open, False)
        return True

    # Placement
    def placement(self, msg, psn):
        """Merge one placement and return its SACK, or None when dropped or suppressed."""
        msg &= 0x3FF
        psn %= PSN_MOD
        self._count("PLC_ACCEPTED")
        if self._bad(msg):
            self._count("BAD_ID")
            return None
        state = self.message(msg)
        if not state.is_open:
            self._count("DROP_CLOSED")
            return None
        position = classify(psn, state.commit)
        if position == BEYOND:
            self._count("DROP_WINDOW")
            return None
        duplicate = False
        late = False
        if position == BEHIND:
            self._count("LATE")
            late = True
        else:
            duplicate = state.slot_set(state.placed, psn)
            state.placed[psn % WINDOW] = lap_bit(psn)

        # The map is written as before, and only the SACK is dropped.
        if self.suppressed(duplicate, late):
            self._count("SACK_SUPPRESSED")
            return None
        self._count("SACK_SENT")
        return Sack(msg, psn, state.commit, state.placed_map(), duplicate, late)

    # Flush completion
    def flush(self, msg, psn):
        """Merge one flush completion and return the responses it releases."""
        msg &= 0x3FF
        psn %= PSN_MOD
        self._count("FLS_ACCEPTED")
        if self._bad(msg):
            self._count("BAD_ID")
            return []
        state = self.message(msg)
        if not state.is_open:
            self._count("DROP_CLOSED")
            return []
        position = classify(psn, state.commit)
        if position == BEYOND:
            self._count("DROP_WINDOW")
            return []
        if position == BEHIND:
            self._count("LATE")
            return []
        advanced = self._mark(state, psn)
        return self._settle(msg, state, advanced, None)

    # Arrival
    def arrival(self, msg, psn, op):
        """Merge one arrival word and return the responses it releases."""
        if op not in (OP_FLUSH, OP_ATOMIC_WRITE):
            self._count("ARR_IGNORED")
            return []
        kind = KIND_FLUSH if op == OP_FLUSH else KIND_ATOMIC
        return self.request(msg, psn, kind)

    def request(self, msg, psn, kind):
        msg &= 0x3FF
        psn %= PSN_MOD
        self._count("ARR_FORWARDED")
        if self._bad(msg):
            self._count("BAD_ID")
            return []
        state = self.message(msg)
        if not state.is_open:
            self._count("DROP_CLOSED")
            return []
        position = classify(psn, state.commit)
        if position == BEYOND:
            self._count("DROP_WINDOW")
            return []
        advanced = False
        if position != BEHIND and kind == KIND_FLUSH:
            advanced = self._mark(state, psn)
        return self._settle(msg, state, advanced, Pending(psn, kind))

    # Flushed and placed marks, commit advance
    def _mark(self, state, psn):
        slot = psn % WINDOW
        state.flushed[slot] = lap_bit(psn)
        state.placed[slot] = lap_bit(psn)
        gap = state.first_gap()
        state.commit = psn_add(state.commit, gap)
        return gap > 0

    # Pending responses
    def _settle(self, msg, state, advanced, new):
        released = None
        if advanced or (new is not None and state.covered(new.psn)):
            candidates = [entry for entry in (state.early, state.late, new)
                          if entry is not None and state.covered(entry.psn)]
            if candidates:
                released = max(candidates,
                               key=lambda entry: psn_diff(entry.psn, state.commit))
            if state.early is not None and state.covered(state.early.psn):
                state.early = None
            if state.late is not None and state.covered(state.late.psn):
                state.late = None
            if new is not None and state.covered(new.psn):
                new = None
            if state.early is None and state.late is not None:
                state.early = state.late
                state.late = None
        if new is not None:
            self._insert(state, new)
        if released is None:
            return []
        self._count("RSP_SENT")
        return [Response(msg, released.psn, released.kind, state.commit)]

    def _insert(self, state, new):
        early = state.early
        late = state.late
        if early is None:
            state.early = new
            return
        if new.psn == early.psn:
            return
        if late is None:
            if state.offset(new.psn) > state.offset(early.psn):
                state.late = new
            else:
                state.late = early
                state.early = new
            return
        if new.psn == late.psn:
            return
        if state.offset(new.psn) > state.offset(late.psn):
            state.late = new
        elif state.offset(new.psn) < state.offset(early.psn):
            state.early = new

    # Inspection
    def is_placed(self, msg, psn):
        state = self.message(msg)
        return classify(psn, state.commit) == IN_WIN and state.slot_set(state.placed, psn)

    def is_flushed(self, msg, psn):
        state = self.message(msg)
        return classify(psn, state.commit) == IN_WIN and state.slot_set(state.flushed, psn)

    def commit(self, msg):
        return self.message(msg).commit

    def pending(self, msg):
        state = self.message(msg)
        return [(entry.psn, entry.kind)
                for entry in (state.early, state.late) if entry is not None]
