"""Bin path model: bin store, class table and frequency search, bit for bit."""

import numpy as np

SYMBOL_BINS = {0: 2048, 1: 4096, 2: 8192, 3: 8192}
MIDPOINT = 1024
CLASS_DATA = 0
CLASS_PILOT = 1
CLASS_TMCC = 2
CLASS_AC = 3
PILOT_BITS = 22
ENERGY_BITS = 21
METRIC_BITS = 21


def window_words(candidates):
    return (candidates + 14) // 16 + 1


def quantize(value):
    """Bits 9 to 6 of a 12-bit value, rounded half up and saturated to -8..7."""
    rounded = (value + 32) >> 6
    return max(-8, min(7, rounded))


def magnitude(re, im):
    larger = max(abs(re), abs(im))
    smaller = min(abs(re), abs(im))
    return larger + (smaller >> 1)


def signed_word(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class BinStore:
    """Quantizer, previous-symbol store and differential product."""

    def __init__(self):
        self.memory = np.zeros((4, 512, 4, 2), dtype=np.int64)
        self.last_valid = False
        self.last_index = 0
        self.lanes = 0
        self.assembly = [(0, 0)] * 4
        self.expected = 0
        self.good = False
        self.stored_full = False
        self.stored_bins = 0
        self.ready = False
        self.read_word = self.memory[0, 0].copy()

    def push(self, fft_mode, index, bin_i, bin_q):
        """One bin at the input. Returns the product, or None for a bin that is dropped."""
        bins = SYMBOL_BINS[fft_mode]
        qi = quantize(bin_i)
        qq = quantize(bin_q)
        if index >= bins:
            self.good = False
            self.ready = False
            self.expected = index + 1
            self.last_valid = False
            return None

        # group of four and its read
        group = index >> 2
        lane = index & 3
        same_group = (self.last_valid and group == (self.last_index >> 2)
                      and lane > (self.last_index & 3))
        macro = index >> 11
        word = (index >> 2) & 511
        if not same_group:
            self.lanes = 0
            self.read_word = self.memory[macro, word].copy()
        self.lanes |= 1 << lane
        self.assembly[lane] = (qi, qq)
        wrote = False
        if lane == 3 and same_group:
            for byte in range(4):
                if self.lanes & (1 << byte):
                    self.memory[macro, word, byte] = self.assembly[byte]
            wrote = True
        self.last_valid = True
        self.last_index = index

        # symbol bookkeeping
        if index == 0:
            self.ready = self.stored_full and self.stored_bins == bins
            self.stored_full = False
            self.good = True
        else:
            contiguous = index == self.expected
            self.good = self.good and contiguous
            self.ready = self.ready and contiguous
        self.expected = index + 1
        if index == bins - 1 and self.good and wrote:
            self.stored_full = True
            self.stored_bins = bins

        # differential product against the word read for this group
        pi, pq = (int(v) for v in self.read_word[lane])
        re = qi * pi + qq * pq
        im = qq * pi - qi * pq
        return {
            "index": index,
            "re": re,
            "im": im,
            "magnitude": magnitude(re, im),
            "last": index == bins - 1,
            "ready": self.ready,
        }


def window_classes(positions, segment_words, table, bins):
    """Class of each bin position, from the segment's start words or else from the table."""
    result = []
    for position in np.atleast_1d(positions):
        position = int(position)
        word = position >> 4
        value = segment_words[word] if word in segment_words else table.word(word, bins)
        result.append((value >> (2 * (position & 15))) & 3)
    return np.array(result, dtype=np.int64)


class ClassStream:
    """One read stream of the class table: a window of words that follows the products.

    The W + 1 words that start a segment are read half way through the previous segment, so a
    host write after that point reaches them only in the segment after. Later words are read at
    most 16 products before use, and a write between symbols always reaches them.
    """

    def __init__(self, words):
        self.words = words
        self.start_ready = False
        self.start_offset = 0
        self.start_words = {}
        self.armed = False
        self.offset = 0
        self.valid = False
        self.expected = 0
        self.segment_words = {}

    def product(self, index, offset_now, table, bins):
        """Returns (valid, offset) of the window for this product."""
        if index == 0:
            self.valid = self.start_ready
            self.offset = self.start_offset
            self.segment_words = self.start_words
            self.start_ready = False
            self.armed = True
        elif index != self.expected:
            self.valid = False
        self.expected = index + 1
        if self.armed and index >= MIDPOINT:
            self.armed = False
            self.start_offset = offset_now
            first = (-offset_now >> 4) - (self.words - 1)
            self.start_words = {word: table.word(word, bins) for word in range(first, first + self.words + 1)}
            self.start_ready = True
        return self.valid, self.offset

    def classes(self, positions, table, bins):
        """Class of each bin position as this segment's window holds it."""
        return window_classes(positions, self.segment_words, table, bins)


class ClassTable:
    """C as the host writes it."""

    def __init__(self):
        self.table = np.zeros(512, dtype=np.int64)

    def write(self, address, data, mask):
        old = int(self.table[address])
        new = old
        for byte in range(4):
            if mask & (1 << byte):
                new = (new & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
        self.table[address] = new

    def word(self, address, bins):
        """A word of the table, or zeros outside the symbol."""
        if 0 <= address < bins // 16:
            return int(self.table[address])
        return 0


class FrequencySearch:
    """Pass sequencer, candidate accumulators and maximum."""

    def __init__(self, candidates):
        self.candidates = candidates
        self.search_offset = 0
        self.running = False
        self.busy = False
        self.done = False
        self.in_pass = False
        self.base = 0
        self.pass_number = 0
        self.pass_total = 1
        self.expected = 0
        self.ifo = 0
        self.metric = 0
        self.best_valid = False
        self.best_metric = 0
        self.best_offset = 0
        self.acc_re = np.zeros(candidates, dtype=np.int64)
        self.acc_im = np.zeros(candidates, dtype=np.int64)
        self.acc_magnitude = np.zeros(candidates, dtype=np.int64)
        self.results = []
        self.pending_result = None

    def start(self, first_offset, passes):
        self.pending_result = None
        self.running = True
        self.busy = True
        self.done = False
        self.in_pass = False
        self.base = signed_word(first_offset, 8)
        self.search_offset = self.base
        self.pass_number = 0
        self.pass_total = passes if passes else 1
        self.best_valid = False

    def product(self, product, window_valid, window_offset, window_index, classes):
        """One product with the class window that the search sees beside it: its validity, its
        offset, the index of the product it was made for (another one after a stopped clock),
        and classes(m), the class of bins m (array).
        """
        index = product["index"]
        contiguous = index == self.expected
        self.expected = index + 1
        accumulate = False
        first = False
        complete = False
        if index == 0:
            if self.in_pass:
                self.search_offset = self.base
            self.in_pass = False
            if (self.running and window_valid and window_offset == self.base
                    and product["ready"]):
                self.in_pass = True
                accumulate = True
                first = True
                self.search_offset = self.base + self.candidates
        elif self.in_pass:
            if contiguous and window_valid and window_offset == self.base and product["ready"]:
                accumulate = True
                if product["last"]:
                    complete = True
                    self.in_pass = False
            else:
                self.in_pass = False
                self.search_offset = self.base
        if accumulate:
            self.accumulate(product, first, classes(window_index - self.base - np.arange(self.candidates)))
        if complete:
            self.finish_pass()

    def accumulate(self, product, first, classes):
        pilot = classes == CLASS_PILOT
        dbpsk = classes >= CLASS_TMCC
        if first:
            self.acc_re = np.zeros(self.candidates, dtype=np.int64)
            self.acc_im = np.zeros(self.candidates, dtype=np.int64)
            self.acc_magnitude = np.zeros(self.candidates, dtype=np.int64)
        self.acc_re = self.acc_re + np.where(pilot, product["re"], 0)
        self.acc_im = self.acc_im + np.where(pilot, product["im"], 0)
        self.acc_magnitude = self.acc_magnitude + np.where(dbpsk, product["magnitude"], 0)

    def finish_pass(self):
        base = self.base
        self.base += self.candidates
        self.pass_number += 1
        last_pass = self.pass_number == self.pass_total
        if last_pass:
            self.running = False
        for j in range(self.candidates):
            offset = base + j
            re = int(self.acc_re[j])
            im = int(self.acc_im[j])
            metric = magnitude(re, im) + int(self.acc_magnitude[j])
            assert abs(re) < 1 << (PILOT_BITS - 1) and abs(im) < 1 << (PILOT_BITS - 1)
            assert int(self.acc_magnitude[j]) < 1 << ENERGY_BITS
            assert metric < 1 << METRIC_BITS
            eligible = -128 <= offset <= 127
            if eligible and (not self.best_valid or metric > self.best_metric):
                self.best_valid = True
                self.best_metric = metric
                self.best_offset = offset
        if last_pass:
            self.pending_result = (self.best_offset, self.best_metric)

    def publish(self):
        """The result reaches ifo and metric after the maximum's pipeline."""
        self.ifo, self.metric = self.pending_result
        self.pending_result = None
        self.busy = False
        self.done = True
        self.results.append((self.ifo, self.metric))


class BinPath:
    """The three units together, as the top connects them, run cycle by cycle."""

    PRODUCT_LATENCY = 9

    def __init__(self, candidates=32):
        self.candidates = candidates
        self.store = BinStore()
        self.table = ClassTable()
        self.search_stream = ClassStream(window_words(candidates))
        self.tmcc_stream = ClassStream(1)
        self.search = FrequencySearch(candidates)
        self.fft_mode = 0
        self.products = []
        self.carriers = []
        self.cycle = 0
        self.in_flight = []
        self.window = None
        self.registered = None
        self.result_edges = None
        self.clock_on = True

    def write_class(self, address, data, mask=0xF):
        self.table.write(address, data, mask)

    def step(self, bin_value=None, start=None):
        """One core cycle: a bin (index, i, q) or none, and a start strobe (first_offset, passes)."""
        bins = SYMBOL_BINS[self.fft_mode]

        # bin store
        if bin_value is not None:
            product = self.store.push(self.fft_mode, *bin_value)
            if product is not None:
                self.products.append(product)
                self.in_flight.append((self.cycle + self.PRODUCT_LATENCY, product))
        arriving = None
        if self.in_flight and self.in_flight[0][0] == self.cycle:
            arriving = self.in_flight.pop(0)[1]

        # class table streams
        window = self.window
        if arriving is not None:
            index = arriving["index"]
            search_valid, search_offset = self.search_stream.product(
                index, self.search.search_offset, self.table, bins)
            tmcc_valid, tmcc_offset = self.tmcc_stream.product(
                index, self.search.ifo, self.table, bins)
            segment = self.search_stream.segment_words

            def classes(positions, segment=segment):
                return window_classes(positions, segment, self.table, bins)

            window = (search_valid, search_offset, index, classes)
            if arriving["ready"] and tmcc_valid:
                if self.tmcc_stream.classes([index - tmcc_offset], self.table, bins)[0] == CLASS_TMCC:
                    self.carriers.append(("c", 1 if arriving["re"] < 0 else 0))
                if arriving["last"]:
                    self.carriers.append(("e", 0))

        # frequency search, at the end of the cycle unless its clock is stopped
        if self.clock_on:
            if start is not None:
                self.search.start(*start)
                self.result_edges = None
            elif self.registered is not None:
                product = self.registered
                valid, offset, index, classes = self.window
                pending = self.search.pending_result
                self.search.product(product, valid, offset, index, classes)
                if self.search.pending_result is not None and pending is None:
                    self.result_edges = self.candidates + 7
            if self.result_edges is not None:
                if self.result_edges == 0:
                    self.search.publish()
                    self.result_edges = None
                else:
                    self.result_edges -= 1
            self.registered = arriving
        self.window = window
        self.cycle += 1
