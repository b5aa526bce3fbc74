"""Reference model of the reassembly buffer at the level of cells, release order and counters."""

SOURCES = 32
WINDOW = 32
SEQ_MOD = 4096
TICK_CYCLES = 16
RESYNC_DROPS = 32
SETTLE_TIME_RESET = 32

COUNTERS = ("ACCEPT", "WINDOW_DROP", "DUPLICATE_DROP", "LATE", "SKIP", "EGRESS")

# Grant timing is only bounded, so every grant is given a window of cycles. An idle cell is at
# the egress pins 8 cycles after ingress and is granted at most 3 cycles before that, so no grant
# is taken earlier than 4 cycles after the cell. A cell is taken as surely granted GRANT_MARGIN
# cycles after a greedy one-grant-per-cycle schedule would grant it (bank waits and arbitration).
GRANT_EARLIEST = 4
GRANT_NOMINAL = 5
GRANT_MARGIN = 24

# The window and the settling state are judged one cycle after the cell is at the pins, and
# the tick phase is unknown, so both get a guard of a few cycles.
JUDGE_GUARD = 2
SETTLE_GUARD = 4


class Unsure(Exception):
    """An offer whose outcome depends on timing that the interface leaves open."""


def field_source(header):
    return header & 0x1F


def field_sequence(header):
    return (header >> 5) & 0xFFF


def make_header(source, sequence, upper=0):
    return (upper & 0x7FFF) << 17 | (sequence & 0xFFF) << 5 | (source & 0x1F)


def distance(later, earlier):
    return (later - earlier) % SEQ_MOD


class Cell:
    def __init__(self, header, seed, cycle):
        self.header = header
        self.seed = seed
        self.cycle = cycle
        self.grant_early = None
        self.grant_late = None


class Source:
    def __init__(self):
        self.synced = False
        self.expected = 0
        self.held = {}
        self.drop_run = 0
        self.synced_at = 0
        self.settle_ticks = 0

    def settling_until(self):
        return self.synced_at + TICK_CYCLES * (self.settle_ticks - 1) - SETTLE_GUARD

    def settled_from(self):
        return self.synced_at + TICK_CYCLES * (self.settle_ticks + 1) + SETTLE_GUARD

    def settle_state(self, cycle):
        if not self.synced or self.settle_ticks == 0 or cycle >= self.settled_from():
            return "settled"
        if cycle < self.settling_until():
            return "settling"
        return "unsure"

    def chain(self):
        cells = []
        sequence = self.expected
        while sequence in self.held:
            cells.append(self.held[sequence])
            sequence = (sequence + 1) % SEQ_MOD
        return cells


class Model:
    def __init__(self, settle_time=SETTLE_TIME_RESET, head_timeout=0):
        if head_timeout:
            raise ValueError("the head timeout is not modelled, vectors must run with HEAD_TIMEOUT 0")
        self.settle_time = settle_time
        self.head_timeout = head_timeout
        self.sources = [Source() for _ in range(SOURCES)]
        self.count = dict.fromkeys(COUNTERS, 0)
        self.egress = [[] for _ in range(SOURCES)]
        self.schedule_end = 0
        self.cycle = -1

    # Grants
    def _time_chain(self, source):
        state = self.sources[source]
        chain = state.chain()
        for cell in set(state.held.values()) - set(chain):
            cell.grant_early = cell.grant_late = None

        settling_until = state.settling_until() if state.settle_ticks else 0
        settled_from = state.settled_from() if state.settle_ticks else 0
        early = late = -1
        for cell in chain:
            if cell.grant_early is None:
                cell.grant_early = max(cell.cycle + GRANT_EARLIEST, settling_until)
                nominal = max(cell.cycle, settled_from) + GRANT_NOMINAL
                nominal = max(nominal, self.schedule_end + 1)
                self.schedule_end = nominal
                cell.grant_late = nominal + GRANT_MARGIN
            cell.grant_early = max(cell.grant_early, early + 1)
            cell.grant_late = max(cell.grant_late, late + 1)
            early, late = cell.grant_early, cell.grant_late

    def _grant(self, source):
        state = self.sources[source]
        cell = state.held.pop(state.expected)
        state.expected = (state.expected + 1) % SEQ_MOD
        self.egress[source].append(cell)
        self.count["EGRESS"] += 1

    def _commit(self, cycle):
        for source, state in enumerate(self.sources):
            while state.expected in state.held:
                cell = state.held[state.expected]
                if cell.grant_late is None or cell.grant_late + JUDGE_GUARD >= cycle:
                    break
                self._grant(source)

    def _pending(self, source, cycle):
        cells = []
        for cell in self.sources[source].chain():
            if cell.grant_early is None or cell.grant_early > cycle + JUDGE_GUARD:
                break
            cells.append(cell)
        return cells

    # Ingress rules
    @staticmethod
    def _judge(state, sequence, settling, granted):
        expected = (state.expected + granted) % SEQ_MOD
        held = [p for p in state.held if distance(p, state.expected) >= granted]
        occupancy = len(held)
        if not state.synced:
            return "sync", None
        if settling:
            behind = distance(expected, sequence)
            high = max((distance(p, expected) for p in held), default=0)
            if 1 <= behind < WINDOW and behind + high < WINDOW:
                return "lower", None
        if distance(sequence, expected) >= WINDOW:
            return "window", occupancy == 0
        if sequence in held:
            return "duplicate", None
        return "accept", None

    def judge(self, cycle, header):
        if cycle <= self.cycle:
            raise ValueError(f"offer at cycle {cycle} is not after cycle {self.cycle}")
        self._commit(cycle)

        source = field_source(header)
        sequence = field_sequence(header)
        state = self.sources[source]
        settle = state.settle_state(cycle)
        pending = self._pending(source, cycle)
        settle_cases = [True, False] if settle == "unsure" else [settle == "settling"]
        outcomes = {self._judge(state, sequence, settling, granted)
                    for settling in settle_cases for granted in range(len(pending) + 1)}
        if len(outcomes) != 1:
            raise Unsure(f"cycle {cycle} source {source} sequence {sequence}: {sorted(outcomes, key=str)}")
        return outcomes.pop()

    def offer(self, cycle, header, seed):
        outcome, detail = self.judge(cycle, header)
        self.cycle = cycle
        state = self.sources[field_source(header)]
        sequence = field_sequence(header)

        if outcome == "sync":
            state.synced = True
            state.expected = sequence
            state.synced_at = cycle
            state.settle_ticks = self.settle_time
            state.drop_run = 0
        elif outcome == "lower":
            state.expected = sequence
        elif outcome == "window":
            self.count["WINDOW_DROP"] += 1
            if detail:
                state.drop_run += 1
            if state.drop_run >= RESYNC_DROPS:
                state.synced = False
                state.drop_run = 0
            return outcome
        elif outcome == "duplicate":
            self.count["DUPLICATE_DROP"] += 1
            return outcome

        state.held[sequence] = Cell(header, seed, cycle)
        state.drop_run = 0
        self.count["ACCEPT"] += 1
        self._time_chain(field_source(header))
        return outcome

    def expected_at(self, source, cycle):
        self._commit(cycle)
        return self.sources[source].expected

    def drain(self):
        for source, state in enumerate(self.sources):
            self._time_chain(source)
            while state.expected in state.held:
                self._grant(source)
            if state.held:
                left = sorted(state.held)
                raise ValueError(f"source {source} keeps {len(left)} cell(s) from sequence {left[0]} behind a gap")
        return self.count
