import math
import random
from dataclasses import dataclass

from . import layout

LATENCY = 512
QUERY_DELAY = 505
MASK_LATENCY = 2
MERGE_LATENCY = 1
REENCODER_LATENCY = 1
INJECTOR_LATENCY = 1
KE_PERIOD = 32
OUTER_KE_CYCLES = 18
OUTER_CHIEN_CYCLES = math.ceil(layout.OUTER_LENGTH / 32)
OUTER_PIPELINE = 4
OUTER_LIST_DELAY = OUTER_KE_CYCLES + OUTER_CHIEN_CYCLES + OUTER_PIPELINE


def lane_cycle(row, lane):
    return layout.ROW_WORDS * row + layout.word_of_lane(lane)


def bit_cycle(row, bit):
    return layout.ROW_WORDS * row + bit // layout.WORD_BITS


@dataclass
class OuterTiming:
    codeword: int
    first_data: int
    last_data: int
    last_parity: int
    start: int
    ready: int
    deadline: int

    @property
    def margin(self):
        return self.deadline - self.ready


def outer_arrivals():
    arrivals = []
    for codeword in range(layout.OUTER_CODEWORDS):
        first = lane_cycle(*layout.data_location(layout.outer_data_index(codeword, 0)))
        last = lane_cycle(*layout.data_location(layout.outer_data_index(codeword, layout.OUTER_DATA - 1)))
        parity = max(lane_cycle(*place) for place in layout.PARITY_LANES[codeword])
        arrivals.append((first, last, parity))
    return arrivals


def outer_starts(outer_wait):
    arrivals = outer_arrivals()
    count = layout.OUTER_CODEWORDS
    starts = [None] * count
    previous = -10 ** 9
    for sweep in range(4):
        for codeword in range(count):
            earliest = arrivals[codeword][2] + outer_wait + layout.MF_WORDS * sweep
            previous = max(earliest, previous + KE_PERIOD)
            starts[codeword] = previous - layout.MF_WORDS * sweep
    return starts


def outer_schedule(outer_wait):
    timings = []
    for codeword, ((first, last, parity), start) in enumerate(zip(outer_arrivals(), outer_starts(outer_wait))):
        timings.append(OuterTiming(codeword, first, last, parity, start,
                                   start + OUTER_LIST_DELAY, first + QUERY_DELAY))
    return timings


def largest_outer_wait(reserve=0):
    wait = 0
    while min(t.margin for t in outer_schedule(wait + 1)) >= reserve:
        wait += 1
    if min(t.margin for t in outer_schedule(wait)) < reserve:
        raise ArithmeticError("no outer wait meets the deadlines")
    return wait


def open_sets(timings):
    return _peak([(t.first_data, t.start) for t in timings])


def key_equation_queue(timings):
    return _peak([(t.last_parity + 1, t.start) for t in timings])


def _peak(intervals):
    period = layout.MF_WORDS
    span = max(end for _, end in intervals) + period
    counts = [0] * (span + 2 * period)
    for begin, end in intervals:
        for shift in range(-2, 3):
            for cycle in range(begin + shift * period, end + shift * period):
                if 0 <= cycle < len(counts):
                    counts[cycle] += 1
    return max(counts[period:2 * period])


# A list record opens with the locator and is read up to the query of the codeword's last data symbol or the
# gather of its last parity lane, whichever is later. The gather takes a row's outer field one lane a word
# from word 0 of the row's query. Records are taken in start order.
RECORD_COUNT = 8


def field_gather(codeword):
    return max(layout.ROW_WORDS * row + lane - layout.OUTER_FIELD_FIRST_LANE
               for row, lane in layout.PARITY_LANES[codeword])


def record_lives(timings):
    return [(t.start + OUTER_KE_CYCLES, max(t.last_data, field_gather(t.codeword)) + QUERY_DELAY)
            for t in timings]


# Cycles from a record's last query to its next open, count starts later. A query in the cycle of the open
# already finds the new record, so the margin must be positive.
def record_margins(timings, count):
    lives = record_lives(timings)
    margins = []
    for codeword, (_, last) in enumerate(lives):
        later, index = divmod(codeword + count, len(lives))
        margins.append(lives[index][0] + layout.MF_WORDS * later - last)
    return margins


# The key-equation schedule in the RTL was built for a query delay of 496, so the wait stays where that delay put
# it and the later query only adds margin.
OUTER_WAIT = 209


# inner decode timeline

INNER_SYNDROME_LATENCY = 6
INNER_KE_CYCLES = 10
INNER_SOLVERS = 2
CHIEN_PIPELINE = 5
LIST_LATENCY = 5
CHIEN_QUEUE = 4
DISPATCH_BUDGET = 90
INNER_BUDGET = 150
INNER_SOLVE_ORDER = [layout.INNER_CODEWORDS - 1] + list(range(layout.INNER_CODEWORDS - 1))


def inner_first_word(k):
    return layout.INNER_INFO_BITS * k // layout.WORD_BITS


def inner_last_word(k):
    last = layout.INNER_PARITY_FIRST_BIT + layout.INNER_ZONE_BITS * (k + 1) - 1
    return last // layout.WORD_BITS


# A row's lists are written while the row is the newest in the list store, or the one before it early in a row.
def list_window(row_start):
    return row_start + QUERY_DELAY - 3 * layout.ROW_WORDS + 70


def lists_per_row(positions):
    return min(layout.INNER_CODEWORDS, -(-layout.INNER_CODEWORDS * positions // 320) + 1)


@dataclass
class Locator:
    key: object
    ready: int
    scan: int
    deadline: int
    dispatch_deadline: int = 0
    ke_start: int = 0
    arrival: int = 0
    start: int = 0
    release: int = 0
    overload: bool = False


def scan_length(exponents, corrected):
    if not corrected:
        return layout.INNER_LENGTH
    return layout.INNER_LENGTH - min(exponents)


# Locators of a row are dispatched after its last word, one a cycle. A solver result waits for room in the
# locator queue, so a full queue delays the solvers and the dispatch budget then drops codewords. The bank
# extracts every root of an evaluation in one cycle behind it, so a pass costs the bank only its groups.
class InnerDecoder:

    def __init__(self, positions):
        self.positions = positions
        self.group = math.gcd(layout.INNER_LENGTH, positions)
        self.groups_per_cycle = positions // self.group
        self.full_pass = math.ceil(layout.INNER_LENGTH / positions)
        self.solver_free = [0] * INNER_SOLVERS
        self.bank_end = 0
        self.queue_leave = []
        self.waiting = []
        self.queue_peak = 0

    def solve(self, locators):
        for locator in locators:
            solver = min(range(INNER_SOLVERS), key=lambda s: self.solver_free[s])
            locator.ke_start = max(locator.ready, self.solver_free[solver])
            if locator.ke_start > locator.dispatch_deadline:
                locator.overload = True
                locator.start = locator.release = locator.dispatch_deadline
                continue
            done = locator.ke_start + INNER_KE_CYCLES
            room = self.queue_leave[-CHIEN_QUEUE] if len(self.queue_leave) >= CHIEN_QUEUE else 0
            locator.arrival = max(done, room)
            self.solver_free[solver] = locator.arrival
            start_group = max(locator.arrival * self.groups_per_cycle, self.bank_end)
            locator.start = -(-start_group // self.groups_per_cycle)
            self.queue_leave.append(locator.start)
            self.waiting = [end for end in self.waiting if end > locator.arrival]
            self.waiting.append(locator.start)
            self.queue_peak = max(self.queue_peak, len(self.waiting))
            if locator.start + self.full_pass + CHIEN_PIPELINE > locator.deadline:
                locator.overload = True
                locator.release = locator.start
                continue
            self.bank_end = start_group + math.ceil(locator.scan / self.group)
            locator.release = (self.bank_end - 1) // self.groups_per_cycle + 1 + CHIEN_PIPELINE + LIST_LATENCY


def row_locators(row_start, outcomes):
    locators = []
    row_end = row_start + layout.ROW_WORDS - 1
    for k in INNER_SOLVE_ORDER:
        if k not in outcomes:
            continue
        corrected, exponents = outcomes[k]
        locators.append(Locator(
            key=k,
            ready=row_end + INNER_SYNDROME_LATENCY + len(locators),
            scan=scan_length(exponents, corrected),
            deadline=row_end + INNER_BUDGET,
            dispatch_deadline=row_end + DISPATCH_BUDGET))
    return locators


# outer fold

FOLD_SLOTS = 4
FOLD_DECODE_STEPS = 8
FOLD_ENGINE = 4
FOLD_MARGIN = 64
FOLD_DECISION = 2
FOLD_EVENT = 2


# outer codeword that a row bit folds into, counted on from multiframe 0, or None
def fold_owner(row, bit):
    lane = bit // layout.LANE_BITS
    if lane < layout.DATA_LANES:
        return layout.outer_position(row, lane)[0]
    if lane < layout.OUTER_FIELD_FIRST_LANE + layout.OUTER_FIELD_LANES:
        owner = layout.outer_lane_owner(row, lane)
        if owner is not None:
            return owner[0]
    return None


# set bus of each correction that folds: sets go round in codeword order and their number is even
def fold_buses(row, bits):
    return [owner % 2 for owner in (fold_owner(row, bit) for bit in bits) if owner is not None]


# key-equation start of the outer codeword, or None if its data began before cycle 0
def ke_start(timings, codeword):
    multiframe, index = divmod(codeword, layout.OUTER_CODEWORDS)
    if layout.MF_WORDS * multiframe + timings[index].first_data < 0:
        return None
    return layout.MF_WORDS * multiframe + timings[index].start


@dataclass
class FoldTiming:
    take: int
    answer: int
    folded: int


# A list is taken once the decode's intake and a slot are free. Its positions enter the decode two a
# cycle, the answer comes after the eight decode steps, and its folds then leave on each bus behind those
# of older slots, one a cycle with one fold engine a bus and two a cycle with two. A bus spends one cycle
# on a slot with no fold for it. Bus holds for closing and parity writes are left out, and so is the inner
# side's limit of two waiting lists up to P = 140.
def fold_engines(positions):
    return 1 if positions <= 160 else 2


class FoldPath:

    def __init__(self, engines=1):
        self.engines = engines
        self.intake_free = 0
        self.slot_free = [0] * FOLD_SLOTS
        self.bus_free = [0, 0]
        self.slot = 0

    def earliest(self, release):
        return max(release, self.intake_free, self.slot_free[self.slot])

    # the decode step in which the fold checks position i of a list taken at cycle
    @staticmethod
    def decision(cycle, i):
        return cycle + 1 + i // 2 + FOLD_DECODE_STEPS

    def take(self, cycle, count, buses):
        pairs = max(1, -(-count // 2))
        self.intake_free = cycle + 1 + pairs
        answer = cycle + pairs + FOLD_DECODE_STEPS + 2
        folded = answer
        for bus in range(2):
            cycles = -(-buses.count(bus) // self.engines)
            start = max(answer, self.bus_free[bus])
            self.bus_free[bus] = start + max(cycles, 1)
            if cycles:
                folded = max(folded, start + cycles - 1 + FOLD_ENGINE)
        self.slot_free[self.slot] = max(self.bus_free) + 1
        self.slot = (self.slot + 1) % FOLD_SLOTS
        return FoldTiming(cycle, answer, folded)


@dataclass
class InnerLoad:
    overloads: int
    latest: int
    latest_answer: int
    latest_fold: int
    queue: int
    check_lead: int
    fold_lead: int


# positions of a codeword whose row bits fold on the given set bus
def bus_exponents(row, k, bus):
    exponents = []
    for exponent in range(layout.INNER_LENGTH):
        owner = fold_owner(row, layout.inner_bit(k, exponent))
        if owner is not None and owner % 2 == bus:
            exponents.append(exponent)
    return exponents


# Every correcting pass scans all 2040 positions unless worst is false. Each list holds eight corrections
# at random positions of its codeword, or with one_bus at positions whose folds all use set bus 0. A list
# that the fold takes after its row's window, or that touches an outer codeword starting its key equation
# less than FOLD_MARGIN cycles after the check, is overload.
def chien_load(positions, rows, load, worst=True, seed=1, one_bus=False):
    rng = random.Random(seed)
    decoder = InnerDecoder(positions)
    fold = FoldPath(fold_engines(positions))
    timings = outer_schedule(OUTER_WAIT)
    overloads = 0
    latest = latest_answer = latest_fold = 0
    check_lead = fold_lead = 10 ** 9
    index = 0
    for row in range(rows):
        row_start = layout.ROW_WORDS * row
        row_end = row_start + layout.ROW_WORDS - 1
        outcomes = {}
        bits = {}
        for k in range(layout.INNER_CODEWORDS):
            if math.floor((index + 1) * load) > math.floor(index * load):
                if one_bus:
                    errors = rng.sample(bus_exponents(row, k, 0), 8)
                else:
                    errors = rng.sample(range(layout.INNER_LENGTH), 8)
                exponents = [0] if worst else errors
                outcomes[k] = (True, exponents)
                bits[k] = [layout.inner_bit(k, e) for e in errors]
            index += 1
        locators = row_locators(row_start, outcomes)
        decoder.solve(locators)
        for locator in sorted(locators, key=lambda locator: locator.release):
            if locator.overload:
                overloads += 1
                continue
            take = fold.earliest(locator.release)
            if take >= list_window(row_start):
                overloads += 1
                continue
            row_bits = sorted(bits[locator.key])
            starts = [ke_start(timings, owner) if owner is not None else None
                      for owner in (fold_owner(row, bit) for bit in row_bits)]
            if any(start is not None and start - FoldPath.decision(take, i) < FOLD_MARGIN
                   for i, start in enumerate(starts)):
                overloads += 1
                continue
            timing = fold.take(take, len(row_bits), fold_buses(row, row_bits))
            for i, start in enumerate(starts):
                if start is not None:
                    check_lead = min(check_lead, start - FoldPath.decision(take, i))
                    fold_lead = min(fold_lead, start - timing.folded)
            latest = max(latest, locator.release - row_end)
            latest_answer = max(latest_answer, timing.answer - row_end)
            latest_fold = max(latest_fold, timing.folded - row_end)
    return InnerLoad(overloads, latest, latest_answer, latest_fold, decoder.queue_peak, check_lead, fold_lead)


def report():
    timings = outer_schedule(OUTER_WAIT)
    worst = min(t.margin for t in timings)
    print(f"outer wait {OUTER_WAIT}, first start {timings[0].start}, period {KE_PERIOD}")
    print(f"worst margin {worst} at codewords {[t.codeword for t in timings if t.margin == worst]}")
    print(f"start after last parity {min(t.start - t.last_parity for t in timings)}"
          f" to {max(t.start - t.last_parity for t in timings)}")
    print(f"open syndrome sets {open_sets(timings)}, key-equation queue {key_equation_queue(timings)}")
    lives = [last - opened for opened, last in record_lives(timings)]
    margins = record_margins(timings, RECORD_COUNT)
    print(f"records {RECORD_COUNT}, open to last query {min(lives)} to {max(lives)} cycles,"
          f" longest at codewords {[c for c, life in enumerate(lives) if life == max(lives)]}")
    print(f"record reuse margin {min(margins)} cycles"
          f" at codewords {[c for c, m in enumerate(margins) if m == min(margins)]}")
    cases = ((320, 1.0, False), (320, 1.0, True), (160, 0.5, False), (160, 0.5, True), (120, 120 / 320, False),
             (96, 96 / 320, False), (40, 40 / 320, False), (120, 1.0, False))
    for positions, load, one_bus in cases:
        result = chien_load(positions, 64, load, one_bus=one_bus)
        print(f"chien P {positions} load {load:.3f} {'one bus' if one_bus else 'random'}:"
              f" overloads {result.overloads} in 1024 codewords,"
              f" last list {result.latest}, answer {result.latest_answer} and fold {result.latest_fold}"
              f" cycles after row end, queue {result.queue}, key-equation start at least {result.check_lead}"
              f" after the fold's check and {result.fold_lead} after the last fold")


if __name__ == "__main__":
    report()
