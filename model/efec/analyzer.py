from dataclasses import dataclass, field

from . import bch, framing, layout, line, rs, schedule

CORRECTED = 1
UNCORRECTABLE = 2
OVERLOAD = 3

COUNTER_NAMES = [
    "inner_ones", "inner_zeros", "outer_ones", "outer_zeros",
    "inner_uncorrectable", "outer_uncorrectable", "inner_overload", "outer_overload",
    "log_dropped", "frame_slips", "mf_lock_losses",
]
LOG_DEPTH = 256


@dataclass
class DecoderEvent:
    cycle: int
    code: int
    status: int
    count: int
    codeword: int
    row: int
    mf_count: int

    def log_entry(self):
        if self.code == 0:
            index = self.row << 4 | self.codeword
        else:
            index = self.codeword
        return (self.code << 31 | self.status << 29 | self.count << 25
                | index << 16 | self.mf_count & 0xFFFF)


@dataclass
class Result:
    tx: list
    tx_sof: list
    positions: list
    counters: dict
    events: list
    log: list
    inner: dict = field(default_factory=dict)
    outer: dict = field(default_factory=dict)

    def counter_list(self):
        return [self.counters[name] for name in COUNTER_NAMES]


# tx[t] is None where the word depends on words beyond the end of the stream
class Analyzer:

    def __init__(self, chien_positions=320, outer_wait=schedule.OUTER_WAIT, injection=None):
        self.chien_positions = chien_positions
        self.timings = schedule.outer_schedule(outer_wait)
        self.injection = injection

    def run(self, words, sofs):
        self.words = list(words)
        self.length = len(self.words)
        self.positions, self.flywheel_events = framing.flywheel(self.words, sofs)
        self._locked_prefix()
        self._rows()
        self._inner()
        self._fold()
        self._outer()
        self._merge()
        self._reencode()
        tx = self._output()
        events = sorted(self.events, key=lambda e: (e.cycle, e.code))
        log, dropped = [], 0
        for event in events:
            if len(log) < LOG_DEPTH:
                log.append(event.log_entry())
            else:
                dropped += 1
        self.counters["log_dropped"] = dropped
        self.counters["frame_slips"] = sum(e.slip for e in self.flywheel_events)
        self.counters["mf_lock_losses"] = sum(e.lock_loss for e in self.flywheel_events)
        return Result(tx, list(sofs), self.positions, self.counters, events, log, self.inner_results,
                      self.outer_results)

    # flywheel and rows

    def _locked_prefix(self):
        self.prefix = [0]
        for position in self.positions:
            self.prefix.append(self.prefix[-1] + position.mf_locked)

    # None when the stream ends before the last word
    def locked_between(self, first, last):
        if last >= self.length:
            return None
        if first < 0:
            return False
        return self.prefix[last + 1] - self.prefix[first] == last - first + 1

    def _rows(self):
        self.row_start = {}
        self.row_of_cycle = [None] * self.length
        self.highest_row = None
        for t, position in enumerate(self.positions):
            if not position.mf_locked:
                continue
            row = layout.MF_ROWS * position.mf_count + position.row
            self.highest_row = row if self.highest_row is None else max(self.highest_row, row)
            if position.word_index == 0 and self.locked_between(t, t + layout.ROW_WORDS - 1):
                self.row_start[row] = t
        self.raw = {}
        for row, start in self.row_start.items():
            self.raw[row] = line.row_from_words(self.words[start:start + layout.ROW_WORDS])
            for t in range(start, start + layout.ROW_WORDS):
                self.row_of_cycle[t] = row

    # None when the row lies beyond the stream
    def row_known(self, row):
        if row in self.row_start:
            return True
        if self.highest_row is None or row >= self.highest_row:
            return None
        return False

    # inner decoder

    def _inner(self):
        self.inner_results = {}
        self.events = []
        decoder = schedule.InnerDecoder(self.chien_positions)
        self.unknown_rows = set()
        self.lists = []
        for row in sorted(self.row_start):
            start = self.row_start[row]
            outcomes = {}
            for k in range(layout.INNER_CODEWORDS):
                status, exponents = bch.decode(line.inner_codeword(self.raw[row], k))
                if status != bch.CLEAN:
                    outcomes[k] = (status == bch.CORRECTED, exponents)
            locators = schedule.row_locators(start, outcomes)
            decoder.solve(locators)
            for locator in locators:
                k = locator.key
                corrected, exponents = outcomes[k]
                valid = self.locked_between(start + schedule.inner_first_word(k), locator.ke_start)
                if valid is None:
                    self.unknown_rows.add(row)
                    continue
                if not valid:
                    continue
                result = dict(status=CORRECTED if corrected else UNCORRECTABLE, locator=locator,
                              bits=[layout.inner_bit(k, e) for e in exponents], accepted=False)
                self.inner_results[row, k] = result
                mf_count = self.positions[start].mf_count
                if not corrected:
                    self._event(locator.release, 0, UNCORRECTABLE, 0, k, row, mf_count)
                elif locator.overload:
                    result["status"] = OVERLOAD
                    self._event(locator.start, 0, OVERLOAD, 0, k, row, mf_count)
                else:
                    self.lists.append((row, k))

    def _event(self, cycle, code, status, count, codeword, row, mf_count):
        self.events.append(DecoderEvent(cycle, code, status, count, codeword, row % layout.MF_ROWS, mf_count))

    # fold of inner lists into outer syndromes

    def outer_start_cycle(self, codeword):
        multiframe, index = divmod(codeword, layout.OUTER_CODEWORDS)
        timing = self.timings[index]
        first_row, first_lane = layout.data_location(layout.outer_data_index(codeword, 0))
        if first_row not in self.row_start:
            return None
        first = self.row_start[first_row] + layout.word_of_lane(first_lane)
        return first, first + timing.start - timing.first_data

    def touched(self, row, bits):
        codewords = set()
        for bit in bits:
            lane = bit // layout.LANE_BITS
            if lane < layout.DATA_LANES:
                codewords.add(layout.outer_position(row, lane)[0])
            elif lane < layout.OUTER_FIELD_FIRST_LANE + layout.OUTER_FIELD_LANES:
                owner = layout.outer_lane_owner(row, lane)
                if owner is not None:
                    codewords.add(owner[0])
        return codewords

    def _fold(self):
        path = schedule.FoldPath()
        self.folded = {row: 0 for row in self.raw}
        stored = {row: 0 for row in self.raw}
        for row, k in sorted(self.lists, key=lambda key: self.inner_results[key]["locator"].release):
            result = self.inner_results[row, k]
            release = result["locator"].release
            codewords = self.touched(row, result["bits"])
            accepted = True
            finish = release
            begin = path.earliest(release)
            if stored[row] == schedule.lists_per_row(self.chien_positions) or begin >= schedule.list_window(self.row_start[row]):
                accepted = False
            else:
                for codeword in codewords:
                    times = self.outer_start_cycle(codeword)
                    if times is not None and begin + schedule.FOLD_DECISION >= times[1]:
                        accepted = False
                buses = schedule.fold_buses(row, result["bits"]) if accepted else []
                finish = path.take(begin, len(result["bits"]), buses).answer + schedule.FOLD_EVENT
            mf_count = self.positions[self.row_start[row]].mf_count
            if accepted:
                stored[row] += 1
                result["accepted"] = True
                mask = 0
                for bit in result["bits"]:
                    mask |= line.bit_mask(bit)
                self.folded[row] |= mask
                self._event(finish, 0, CORRECTED, len(result["bits"]), k, row, mf_count)
            else:
                result["status"] = OVERLOAD
                self._event(finish, 0, OVERLOAD, 0, k, row, mf_count)

    # outer decoder

    def _outer(self):
        self.outer_results = {}
        self.outer_mask = {row: 0 for row in self.raw}
        if not self.raw:
            return
        corrected = {row: self.raw[row] ^ self.folded[row] for row in self.raw}
        first = layout.outer_position(min(self.raw), 0)[0] - layout.OUTER_DEPTH
        last = layout.outer_position(max(self.raw), layout.DATA_LANES - 1)[0]
        for codeword in range(first, last + 1):
            rows = {row for row, _ in layout.outer_data_locations(codeword) + layout.parity_lanes(codeword)}
            times = self.outer_start_cycle(codeword)
            known = [self.row_known(row) for row in rows]
            if times is None or False in known:
                if None in known:
                    self.unknown_rows.update(rows)
                continue
            valid = self.locked_between(*times)
            if valid is None or None in known:
                self.unknown_rows.update(rows)
                continue
            if not valid:
                continue
            symbols = line.outer_symbols(corrected, codeword)
            status, errors = rs.decode_syndromes(rs.syndromes(symbols))
            index = codeword % layout.OUTER_CODEWORDS
            ready = times[1] + schedule.OUTER_LIST_DELAY
            mf_count = self.positions[times[0]].mf_count
            self.outer_results[codeword] = dict(status=status, errors=errors, ready=ready)
            if status == rs.CLEAN:
                continue
            if status == rs.UNCORRECTABLE:
                self._event(ready, 1, UNCORRECTABLE, 0, index, 0, mf_count)
                continue
            locations = layout.outer_data_locations(codeword) + layout.parity_lanes(codeword)
            for exponent, value in errors.items():
                row, lane = locations[layout.OUTER_LENGTH - 1 - exponent]
                self.outer_mask[row] ^= value << line.lane_shift(lane)
            self._event(ready, 1, CORRECTED, len(errors), index, 0, mf_count)

    # merge, counters and re-encoder

    def _merge(self):
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.merged = {}
        for row, raw in self.raw.items():
            inner = self.folded[row]
            outer = self.outer_mask[row]
            self.merged[row] = raw ^ inner ^ outer
            if row in self.unknown_rows:
                continue
            self.counters["inner_ones"] += bin(inner & raw).count("1")
            self.counters["inner_zeros"] += bin(inner & ~raw & line.ROW_MASK).count("1")
            after_inner = raw ^ inner
            self.counters["outer_ones"] += bin(outer & after_inner).count("1")
            self.counters["outer_zeros"] += bin(outer & ~after_inner & line.ROW_MASK).count("1")
        for event in self.events:
            if event.status == UNCORRECTABLE:
                self.counters["inner_uncorrectable" if event.code == 0 else "outer_uncorrectable"] += 1
            if event.status == OVERLOAD:
                self.counters["inner_overload" if event.code == 0 else "outer_overload"] += 1

    def _reencode(self):
        self.reencoded = {}
        parity_cache = {}
        zero_lane = layout.OUTER_FIELD_FIRST_LANE - 1
        for row in sorted(self.merged):
            if row in self.unknown_rows:
                continue
            value = self.merged[row] & ~line.ZERO_BITS_MASK
            for lane in range(layout.OUTER_FIELD_FIRST_LANE,
                              layout.OUTER_FIELD_FIRST_LANE + layout.OUTER_FIELD_LANES):
                owner = layout.outer_lane_owner(row, lane)
                if owner is None:
                    value = line.set_lane(value, lane, 0)
                    continue
                codeword, parity_index = owner
                if not self.reencoder_valid(codeword):
                    continue
                if codeword not in parity_cache:
                    data = []
                    for data_row, data_lane in layout.outer_data_locations(codeword):
                        symbol = line.get_lane(self.merged[data_row], data_lane)
                        if data_lane == zero_lane:
                            symbol &= 0x300
                        data.append(symbol)
                    parity_cache[codeword] = rs.encode(data)
                value = line.set_lane(value, lane, parity_cache[codeword][parity_index])
            self.reencoded[row] = line.inner_encode_row(value)

    def reencoder_valid(self, codeword):
        locations = layout.outer_data_locations(codeword)
        first_row, first_lane = locations[0]
        last_row, last_lane = locations[-1]
        if first_row not in self.row_start or last_row not in self.row_start:
            return False
        first = self.row_start[first_row] + layout.word_of_lane(first_lane)
        last = self.row_start[last_row] + layout.word_of_lane(last_lane)
        return bool(self.locked_between(first, last))

    def _output(self):
        tx = []
        word_cache = {}
        for t in range(self.length):
            row = self.row_of_cycle[t]
            position = self.positions[t]
            if row is None:
                tx.append(None if position.mf_locked else self.words[t])
                continue
            if row in self.unknown_rows:
                tx.append(None)
                continue
            if row not in word_cache:
                word_cache[row] = line.words_from_row(self.reencoded[row])
            tx.append(word_cache[row][position.word_index])
        if self.injection is not None:
            tx = self.injection.apply(tx)
        return tx


def analyze(words, sofs, **options):
    return Analyzer(**options).run(words, sofs)
