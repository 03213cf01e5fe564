#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane import Lane, symbol_word, literal_word, row_load_words, tile_end_word, LITERAL_ROW
from range_coder import code_interval, carry_runs, floor_log2
from frame_config import FrameConfig, SEQ_HDR_BYTES, FRM_HDR_BYTES
from luzon_model import run_case, count_symbols, write_hex, LANES, FLAG_PERSIST

FILL_CONTEXT = 0xF0
RUN_CONTEXT = 0xF1


# make rows

def uniform_row(size):
    icdf = [32768 - (index + 1) * 32768 // size for index in range(size - 1)]
    return icdf + [0] * (15 - len(icdf)) + [0]


def fill_row():
    # Entries 0 to 14 share the same value >> 6, so symbols 1 to 14 each get an interval
    # of exactly 4 and cost exactly 13 bits whatever the range.
    return [16447 - index for index in range(15)] + [0]


def skewed_row(rnd, size, count=None, spare=False):
    """Row of a peaked, geometric-like distribution, as coefficient and mode contexts have."""
    decay = rnd.uniform(0.25, 0.9)
    peak = 0 if rnd.random() < 0.7 else rnd.randrange(size)
    weights = [decay ** abs(index - peak) for index in range(size)]
    total = sum(weights)
    icdf = []
    cumulative = 0.0
    previous = 32768
    for index in range(size - 1):
        cumulative += weights[index]
        entry = 32768 - round(32768 * cumulative / total)
        entry = max(min(entry, previous - 1), size - 2 - index)
        icdf.append(entry)
        previous = entry
    unused = [rnd.getrandbits(16) if spare else 0 for _ in range(15 - len(icdf))]
    if count is None:
        count = rnd.choice([0, 0, 0, rnd.randrange(33)])
    return icdf + unused + [count]


def skewed_values(rnd, row, size, count):
    """Values drawn near the row's own distribution, so adaptation has work to do."""
    icdf = [32768] + row[:size - 1] + [0]
    weights = [max(icdf[index] - icdf[index + 1], 1) * rnd.uniform(0.5, 1.5) for index in range(size)]
    return rnd.choices(range(size), weights=weights, k=count)


def random_bytes(rnd, count):
    return bytes(rnd.getrandbits(8) for _ in range(count))


# build tiles

class RunEdgeError(Exception):
    pass


class TileBuilder:
    """Link words of one tile; a model lane codes them as they are added, so that a tile
    can be steered to a size or to a carry run."""

    def __init__(self, case, lane, words):
        self.case = case
        self.lane = lane
        self.model = case.models[lane]
        self.words = words
        self.rnd = case.rnd
        self.loaded = set()

    @property
    def encoder(self):
        return self.model.encoder

    def size(self):
        return self.encoder.flushed_size()

    def put(self, word):
        self.words.append(word)
        self.model.take(word)

    def load(self, context, row, spare=0):
        for word in row_load_words(context, row, spare):
            self.put(word)
        self.loaded.add(context)

    def symbol(self, context, value, size, adapt=True, spare=0):
        if not self.case.persist and context not in self.loaded:
            raise AssertionError(f"{self.case.name}: context {context} is used before its load in the tile")
        self.put(symbol_word(context, value, size, adapt, spare))

    def literal(self, value, count, spare=0):
        self.put(literal_word(value, count, spare))

    def end(self, spare=0):
        encoder = self.encoder
        self.put(tile_end_word(spare))
        self.case.carry_runs += carry_runs(encoder.values)

    def row(self, context):
        return self.model.rows[context]

    def random_symbols(self, contexts, count, adapt=0.8, literals=0.05):
        """Symbols of the given contexts (context: alphabet size) with skewed values."""
        names = list(contexts)
        for _ in range(count):
            if self.rnd.random() < literals:
                self.literal(self.rnd.getrandbits(16), self.rnd.randint(1, 8))
                continue
            context = self.rnd.choice(names)
            size = contexts[context]
            value = skewed_values(self.rnd, self.row(context), size, 1)[0]
            self.symbol(context, value, size, self.rnd.random() < adapt)

    def fill_to(self, target):
        """Add 13-bit symbols and then single literal bits until the flushed size is target."""
        if FILL_CONTEXT not in self.loaded:
            self.load(FILL_CONTEXT, fill_row())
        while self.size() + 2 < target:
            self.symbol(FILL_CONTEXT, self.rnd.randint(1, 14), 16, adapt=False)
        while self.size() < target:
            self.literal(self.rnd.getrandbits(1), 1)
        if self.size() != target:
            raise AssertionError(f"tile fill reached {self.size()} bytes, not {target}")

    def symbol_intervals(self, context, size):
        """Intervals of every symbol at the current range, as (symbol, increment, range)."""
        row = LITERAL_ROW if context is None else self.row(context)
        choices = []
        for symbol in range(size):
            increment, rng = code_interval(self.encoder.rng, row, size, symbol)
            choices.append((symbol, increment, rng))
        return choices

    def code_choice(self, context, size, symbol, adapt=False):
        if context is None:
            self.literal(symbol, 1)
        else:
            self.symbol(context, symbol, size, adapt)

    def save(self):
        """State to go back to: the word count, the lane model without its closed tiles, and the loads."""
        tiles = self.model.tiles
        self.model.tiles = []
        model = copy.deepcopy(self.model)
        self.model.tiles = tiles
        return len(self.words), model, set(self.loaded)

    def restore(self, saved):
        count, model, loaded = saved
        del self.words[count:]
        model.tiles = self.model.tiles
        self.model = model
        self.case.models[self.lane] = model
        self.loaded = loaded

    def carry_run(self, length, end="carry", context=None, size=2, adapt=False):
        """Code a run of about length 0xFF bytes and end it with a carry, a smaller byte or
        the flush's carry.

        The point X, the next multiple of 2**15 above low, is kept strictly inside the
        interval, so low approaches X from below and its bits become ones. Coding a symbol
        whose interval lies above X then carries into the run. delta is X - low at the
        current scale."""
        for _ in range(10):
            saved = self.save()
            try:
                self.steer_run(length, end, context, size, adapt)
                return
            except RunEdgeError:
                # Undo the run and move the coder on by one random symbol before the next try.
                self.restore(saved)
                self.code_choice(context, size, self.rnd.randrange(size), adapt)
        raise AssertionError("the run's boundary fell on an interval edge in ten tries")

    def steer_run(self, length, end, context, size, adapt):
        while True:
            delta = 0x8000 - (self.encoder.low & 0x7FFF)
            if delta < self.encoder.rng:
                break
            self.code_choice(context, size, 0, adapt)
        start = len(self.encoder.values)
        while True:
            choices = self.symbol_intervals(context, size)
            inside = [choice for choice in choices if choice[1] < delta < choice[1] + choice[2]]
            above = [choice for choice in choices if choice[1] >= delta]
            below = [choice for choice in choices if choice[1] + choice[2] <= delta]
            done = len(self.encoder.values) - start >= length + 2
            if done and end == "carry" and above:
                self.code_choice(context, size, above[0][0], adapt)
                return
            if done and end == "smaller" and below:
                self.code_choice(context, size, below[0][0], adapt)
                return
            if done and end == "flush" and delta <= 0x3FFF:
                return
            if not inside:
                raise RunEdgeError()
            symbol, increment, rng = inside[0]
            self.code_choice(context, size, symbol, adapt)
            delta = (delta - increment) << (15 - floor_log2(rng))


class CaseBuilder:

    def __init__(self, name, seed, purpose, persist=False):
        self.name = name
        self.purpose = purpose
        self.persist = persist
        self.rnd = random.Random(seed)
        self.models = [Lane(check=False) for _ in range(LANES)]
        self.frames = []
        self.fills = []
        self.tile_words = {}
        self.carry_runs = []

    def frame(self, tiles, group_ends=None, tile_bits=None, seq_hdr=None, seq_len=None, frm_len=None,
              tsb_pos=None, tu_open=False):
        rnd = self.rnd
        if group_ends is None:
            group_ends = [tiles - 1]
        if tile_bits is None:
            tile_bits = (tiles - 1).bit_length()
        if seq_hdr is None:
            seq_hdr = rnd.random() < 0.5
        if seq_len is None:
            seq_len = rnd.randint(1, SEQ_HDR_BYTES)
        if frm_len is None:
            frm_len = rnd.randint(1, FRM_HDR_BYTES)
        if tsb_pos is None:
            tsb_pos = rnd.randint(0, 8 * frm_len - 2)
        seq_payload = random_bytes(rnd, SEQ_HDR_BYTES)
        frm_payload = random_bytes(rnd, FRM_HDR_BYTES)
        frame = FrameConfig(tiles, group_ends, tile_bits, seq_hdr, seq_payload[:seq_len], frm_payload[:frm_len],
                            tsb_pos, tu_open)
        self.frames.append(frame)
        self.fills.append((seq_payload[seq_len:], frm_payload[frm_len:]))
        return frame

    def tile(self, lane):
        frame = len(self.frames) - 1
        if lane >= self.frames[frame].tiles:
            raise AssertionError(f"{self.name}: frame {frame} has no tile {lane}")
        if (frame, lane) in self.tile_words:
            raise AssertionError(f"{self.name}: frame {frame} tile {lane} built twice")
        self.tile_words[(frame, lane)] = []
        return TileBuilder(self, lane, self.tile_words[(frame, lane)])

    def copy_tile(self, source, lane):
        """Give lane the same words as source in the current frame."""
        frame = len(self.frames) - 1
        builder = self.tile(lane)
        for word in self.tile_words[(frame, source)]:
            builder.put(word)

    def build(self):
        for number, frame in enumerate(self.frames):
            for lane in range(frame.tiles):
                if (number, lane) not in self.tile_words:
                    raise AssertionError(f"{self.name}: frame {number} tile {lane} was not built")
        links = []
        for (frame, lane), words in sorted(self.tile_words.items()):
            links += [(lane << 32) | word for word in words]
        lane_words = {lane: [] for lane in range(LANES)}
        for value in links:
            lane_words[value >> 32].append(value & 0xFFFFFFFF)
        result = run_case(lane_words, self.frames)
        symbols = sum(count_symbols(words) for words in lane_words.values())
        frames = []
        for frame, dropped, (seq_fill, frm_fill) in zip(self.frames, result.dropped, self.fills):
            frames += frame.registers(seq_fill, frm_fill, dropped)
        flags = FLAG_PERSIST if self.persist else 0
        meta = [len(links), len(self.frames), len(result.expect), symbols, flags]
        self.stats = {"links": len(links), "frames": len(self.frames), "expect": len(result.expect),
                      "symbols": symbols, "dropped": sum(result.dropped),
                      "longest_run": max(self.carry_runs, default=0)}
        return meta, links, frames, result.expect

    def write(self, folder):
        meta, links, frames, expect = self.build()
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "meta.hex"), meta, 8)
        write_hex(os.path.join(folder, "links.hex"), links, 9)
        write_hex(os.path.join(folder, "frames.hex"), frames, 8)
        write_hex(os.path.join(folder, "expect.hex"), expect, 3)


# build cases

def load_contexts(tile, contexts, spare=False):
    """Load a skewed row for each context (context: alphabet size) at the tile start."""
    for context, size in contexts.items():
        tile.load(context, skewed_row(tile.rnd, size, spare=spare))


def random_contexts(rnd, count, sizes=range(2, 17), exclude=()):
    names = rnd.sample([context for context in range(256) if context not in exclude], count)
    return {context: rnd.choice(list(sizes)) for context in names}


def random_groups(rnd, tiles, groups=None):
    """Group ends for a frame of several groups."""
    if groups is None:
        groups = rnd.randint(2, tiles)
    return sorted(rnd.sample(range(tiles - 1), groups - 1)) + [tiles - 1]


def case_smoke():
    case = CaseBuilder("smoke", 101, "One frame of two tiles in one group, with a few symbols and a literal.")
    case.frame(2, seq_hdr=True)
    for lane in range(2):
        tile = case.tile(lane)
        contexts = {3: 4, 40 + lane: 8}
        load_contexts(tile, contexts)
        tile.random_symbols(contexts, 12, literals=0)
        tile.literal(0x15, 5)
        tile.end()
    return case


# hazards of the forwarding path

def hazards(tile, first_frame):
    """Back-to-back uses of one context: adaptation chains, A B A, adapt off, loads between symbols."""
    rnd = tile.rnd
    a, b, c = rnd.sample(range(256), 3)
    sizes = {a: rnd.randint(4, 16), b: rnd.choice((2, 3)), c: 16}
    tile.load(a, skewed_row(rnd, sizes[a], count=0))
    tile.load(b, skewed_row(rnd, sizes[b], count=0))
    tile.load(c, skewed_row(rnd, sizes[c]))

    def use(context, adapt=True):
        size = sizes[context]
        tile.symbol(context, skewed_values(rnd, tile.row(context), size, 1)[0], size, adapt)

    # use one context in consecutive slots, through counts 0 to 32
    for _ in range(36):
        use(a)

    # alternate A and B, then run B on to count 32
    for _ in range(12):
        use(a)
        use(b)
    use(a)
    for _ in range(24):
        use(b)

    # switch adaptation on and off
    for adapt in (False, False, True, False, True, True, False):
        use(c, adapt)

    # load a row right before its symbol, and between two of its symbols
    tile.load(a, skewed_row(rnd, sizes[a]))
    use(a)
    use(a)
    tile.load(a, skewed_row(rnd, sizes[a]))
    use(a)
    tile.load(b, skewed_row(rnd, sizes[b]))
    use(a)
    use(b)
    tile.load(a, skewed_row(rnd, sizes[a]))
    tile.load(a, skewed_row(rnd, sizes[a], count=40))
    use(a)
    use(a, False)
    tile.load(a, skewed_row(rnd, sizes[a]))

    # load data words that read as a tile end (count 0xC123) or a row load (0x8005)
    row = skewed_row(rnd, 16)
    row[15] = 0xC123 if first_frame else 0x8005
    tile.load(c, row)
    for _ in range(20):
        use(c)
    use(b, False)
    use(b)


def near_contexts(tile):
    """Contexts one bit apart in consecutive slots, which the forwarding compare must tell apart."""
    rnd = tile.rnd
    a = rnd.randrange(256)
    sizes = {a: rnd.randint(2, 16)}
    tile.load(a, skewed_row(rnd, sizes[a]))

    def use(context):
        size = sizes[context]
        tile.symbol(context, skewed_values(rnd, tile.row(context), size, 1)[0], size)

    for bit in range(8):
        b = a ^ (1 << bit)
        sizes[b] = rnd.randint(2, 16)
        tile.load(b, skewed_row(rnd, sizes[b]))
        use(a)
        use(b)
        use(a)
        tile.load(b, skewed_row(rnd, sizes[b]))
        use(a)
        tile.load(a, skewed_row(rnd, sizes[a]))
        use(b)
        use(a)


def all_contexts(tile):
    """Load all 256 rows with random spare entries and use each twice in random order."""
    rnd = tile.rnd
    contexts = {context: rnd.randint(2, 16) for context in range(256)}
    load_contexts(tile, contexts, spare=True)
    order = list(range(256)) * 2
    rnd.shuffle(order)
    for context in order:
        size = contexts[context]
        value = skewed_values(rnd, tile.row(context), size, 1)[0]
        tile.symbol(context, value, size, rnd.random() < 0.7, spare=rnd.getrandbits(13))


def mixed_loads(tile, operations):
    """Three contexts with row loads between their symbols."""
    rnd = tile.rnd
    contexts = random_contexts(rnd, 3)
    load_contexts(tile, contexts)
    for _ in range(operations):
        context = rnd.choice(list(contexts))
        if rnd.random() < 0.12:
            tile.load(context, skewed_row(rnd, contexts[context]))
        else:
            size = contexts[context]
            value = skewed_values(rnd, tile.row(context), size, 1)[0]
            tile.symbol(context, value, size, rnd.random() < 0.8)


# adaptation at every rate

def adaptation_rate(size, count):
    return 3 + (count > 15) + (count > 31) + min(floor_log2(size), 2)


def raised(entry, rate):
    return entry + ((32768 - entry) >> rate)


BOUNDARY_ENTRIES = {}


def boundary_entries(rate, low_bits):
    """Entries with the given low rate bits whose raised value is a multiple of 64 (low bits
    0) or one below it (other low bits).

    The coder sees an entry only through entry >> 6, so an error of one in the rounding of
    (32768 - entry) >> rate shows only when the raised value sits next to such a multiple."""
    key = (rate, low_bits)
    if key not in BOUNDARY_ENTRIES:
        wanted = 0 if low_bits == 0 else 63
        BOUNDARY_ENTRIES[key] = [entry for entry in range(low_bits, 32768, 1 << rate)
                                 if raised(entry, rate) % 64 == wanted]
    return BOUNDARY_ENTRIES[key]


def step_count(rnd, step):
    """Adaptation count of rate step 0 (counts 0 to 15), 1 (16 to 31) or 2 (32)."""
    if step == 0:
        return rnd.choice([0, 15, rnd.randint(0, 15)])
    if step == 1:
        return rnd.choice([16, 31, rnd.randint(16, 31)])
    return 32


def boundary_probe(tile, size, step, low_bits=None):
    """Raise every entry of a boundary row with the alphabet's last symbol, then code every
    other symbol once without adaptation, so that each raised entry bounds an interval."""
    rnd = tile.rnd
    context = rnd.randrange(256)
    count = step_count(rnd, step)
    rate = adaptation_rate(size, count)
    if low_bits is None:
        low_bits = [1 << bit for bit in range(rate)]
    entries = sorted((rnd.choice(boundary_entries(rate, rnd.choice(low_bits))) for _ in range(size - 1)),
                     reverse=True)
    tile.load(context, entries + [rnd.getrandbits(16) for _ in range(15 - len(entries))] + [count])
    tile.symbol(context, size - 1, size)
    row = tile.row(context)
    for index, entry in enumerate(entries):
        if row[index] != raised(entry, rate) or row[index] % 64 not in (0, 63):
            raise AssertionError(f"boundary probe: entry {index} raised to {row[index]}")
    for value in range(1, size):
        tile.symbol(context, value, size, False)


def multiples_row(rnd, size, count):
    """Row whose entries are odd multiples of 16, 32, 64 or 128."""
    entries = []
    for _ in range(size - 1):
        shift = rnd.randint(4, 7)
        entries.append((2 * rnd.randrange(32768 >> (shift + 1)) + 1) << shift)
    entries.sort(reverse=True)
    return entries + [0] * (15 - len(entries)) + [count]


def adaptation_probes(tile):
    """Every rate 4 to 7 on entries whose rounding decides the raised value."""
    rnd = tile.rnd
    for size in (2, 3, rnd.randint(4, 15), 16):
        for step in range(3):
            boundary_probe(tile, size, step, [0])
            if size <= 3:
                for bit in range(adaptation_rate(size, 16 * step)):
                    boundary_probe(tile, size, step, [1 << bit])
            else:
                boundary_probe(tile, size, step)

    # adapt rows of multiples with symbols above their entries
    for step in range(3):
        context = rnd.randrange(256)
        size = rnd.choice((2, 3, 16, rnd.randint(4, 15)))
        tile.load(context, multiples_row(rnd, size, step_count(rnd, step)))
        tile.symbol(context, size - 1, size)
        for value in skewed_values(rnd, tile.row(context), size, 8):
            tile.symbol(context, value, size)


# alphabets

def alphabet_sweep(tile, shuffle):
    """Every alphabet size with values at both ends and beyond, and the ignored bits set."""
    rnd = tile.rnd
    contexts = dict(zip(range(2, 17), rnd.sample(range(256), 15)))
    for size, context in contexts.items():
        tile.load(context, skewed_row(rnd, size, spare=True))
    sizes = list(contexts)
    if shuffle:
        rnd.shuffle(sizes)
    for size in sizes:
        context = contexts[size]
        for value in (0, size - 1, rnd.randrange(size), 0, size - 1):
            tile.symbol(context, value, size, rnd.random() < 0.6, spare=rnd.getrandbits(13))
        for value in range(size, 16):
            tile.symbol(context, value, size, rnd.random() < 0.5)


def size_field_zero(tile):
    """Size field 0, taken as an alphabet of 2, on a binary row and on a row of 16."""
    rnd = tile.rnd
    binary, wide = rnd.sample(range(256), 2)
    tile.load(binary, skewed_row(rnd, 2))
    tile.load(wide, skewed_row(rnd, 16))
    for value in list(range(16)) * 2:
        tile.symbol(binary, value, 1, rnd.random() < 0.5)
        tile.symbol(wide, value, 1, False)


def literal_lengths(tile):
    """Literals of every length with ones, zeros and alternating bits, and bits above the count set."""
    rnd = tile.rnd
    for count in range(1, 17):
        mask = (1 << count) - 1
        for value in (0, mask, 0xAAAA & mask, 0x5555 & mask, rnd.getrandbits(count)):
            garbage = rnd.getrandbits(16) & ~mask & 0xFFFF
            tile.literal(value | garbage, count, spare=rnd.getrandbits(10))


def shared_row(tile):
    """One row used for every alphabet size without adaptation, then reloaded for each size."""
    rnd = tile.rnd
    context = rnd.randrange(256)
    tile.load(context, skewed_row(rnd, 16))
    for size in range(2, 17):
        for value in range(size):
            tile.symbol(context, value, size, False)
    for size in range(16, 1, -1):
        tile.load(context, skewed_row(rnd, size))
        for _ in range(6):
            tile.symbol(context, rnd.randrange(size), size, True)


def spaced_row(rnd, count):
    """Row of multiples of 64 spaced so that any adaptation at rate 4 or more keeps it valid."""
    entries = [64 * rnd.randint(320, 510)]
    for _ in range(14):
        entries.append((entries[-1] - (entries[-1] >> 4) - rnd.randint(0, 300)) // 64 * 64)
    if entries[-1] < 128:
        raise AssertionError("spaced row runs below 128")
    return entries + [count]


def alphabet_limits(tile):
    """Adapt with an alphabet of n, then code with 16 the entries from n - 1 up, which must
    be unchanged. Any change of a multiple of 64 moves it across a coder step."""
    rnd = tile.rnd
    for size in range(2, 16):
        context = rnd.randrange(256)
        tile.load(context, spaced_row(rnd, step_count(rnd, rnd.randrange(3))))
        tile.symbol(context, rnd.randrange(size), size)
        for value in sorted({size, min(size + 1, 15)}):
            tile.symbol(context, value, 16, False)


# carries

def carry_mix(tile, long_run):
    """Runs ended by a carry and by a smaller byte, from literal bits and from a 16-symbol
    alphabet, one long run, and a last run that the flush's carry ends."""
    rnd = tile.rnd
    tile.load(RUN_CONTEXT, uniform_row(16))
    contexts = random_contexts(rnd, 2, exclude=(RUN_CONTEXT,))
    load_contexts(tile, contexts)
    runs = [(None, "carry"), (RUN_CONTEXT, "carry"), (None, "smaller"), (RUN_CONTEXT, "smaller")]
    runs += [(rnd.choice((None, RUN_CONTEXT)), rnd.choice(("carry", "smaller"))) for _ in range(2)]
    rnd.shuffle(runs)
    for context, end in runs:
        tile.random_symbols(contexts, rnd.randint(10, 30))
        tile.carry_run(rnd.randint(20, 64), end, context, 2 if context is None else 16)
    tile.random_symbols(contexts, 20)
    tile.carry_run(long_run, "carry", RUN_CONTEXT, 16)
    tile.symbol(RUN_CONTEXT, rnd.randrange(16), 16, False)
    tile.random_symbols(contexts, 20)
    tile.carry_run(rnd.randint(20, 60), "flush", RUN_CONTEXT, 16)


def carry_sequences(tile):
    """Runs back to back, then runs steered with adapting rows."""
    rnd = tile.rnd
    tile.load(RUN_CONTEXT, uniform_row(16))
    for _ in range(rnd.randint(4, 6)):
        tile.carry_run(rnd.randint(20, 30), "carry", RUN_CONTEXT, 16)
    tile.load(RUN_CONTEXT, skewed_row(rnd, 16))
    tile.load(RUN_CONTEXT + 1, skewed_row(rnd, 5))
    tile.carry_run(rnd.randint(20, 30), "carry", RUN_CONTEXT, 16, adapt=True)
    tile.carry_run(rnd.randint(30, 40), rnd.choice(("carry", "smaller")), RUN_CONTEXT + 1, 5, adapt=True)
    tile.carry_run(rnd.randint(20, 30), "flush", RUN_CONTEXT, 16, adapt=True)


# cases that give every lane the full mix

def case_contexts():
    case = CaseBuilder("contexts", 102, "On every lane: one context in consecutive slots through counts 0 to "
                       "32, A B A, contexts one bit apart, adapt on and off, row loads next to symbols of their "
                       "context, data words that read as commands, all 256 contexts, and every rate 4 to 7 on "
                       "entries that are multiples of 16 to 128 below the coded symbol.")
    rnd = case.rnd

    # run the hazards and all 256 contexts
    case.frame(16)
    for lane in range(16):
        tile = case.tile(lane)
        hazards(tile, True)
        all_contexts(tile)
        tile.end()

    # run the hazards again, with near contexts, rate probes and loads between symbols
    case.frame(16, group_ends=random_groups(rnd, 16))
    for lane in range(16):
        tile = case.tile(lane)
        hazards(tile, False)
        near_contexts(tile)
        adaptation_probes(tile)
        mixed_loads(tile, 150)
        tile.end(spare=rnd.getrandbits(30))
    return case


def case_alphabets():
    case = CaseBuilder("alphabets", 103, "On every lane: every alphabet size from 2 to 16 with values at both "
                       "ends, clamped values, size field 0, literals of 1 to 16 bits, one row used with every "
                       "size, entries past the alphabet left unchanged, and the ignored bits set.")
    rnd = case.rnd
    for number in range(2):
        if number == 0:
            case.frame(16)
        else:
            case.frame(16, group_ends=random_groups(rnd, 16))
        for lane in range(16):
            tile = case.tile(lane)
            alphabet_sweep(tile, number == 1)
            size_field_zero(tile)
            literal_lengths(tile)
            shared_row(tile)
            alphabet_limits(tile)
            tile.end()
    return case


def case_carries():
    case = CaseBuilder("carries", 104, "On every lane: runs of 20 to 300 0xFF bytes ended by a carry, by a "
                       "smaller byte and by the flush's carry, from literal bits and from a 16-symbol alphabet, "
                       "runs back to back, and runs steered with adapting rows.")
    rnd = case.rnd

    # make one long run on each lane, 300 bytes on one of them
    longest = rnd.randrange(16)
    case.frame(16)
    for lane in range(16):
        tile = case.tile(lane)
        carry_mix(tile, 300 if lane == longest else rnd.randint(256, 299))
        tile.end()

    case.frame(16, group_ends=random_groups(rnd, 16))
    for lane in range(16):
        tile = case.tile(lane)
        carry_sequences(tile)
        tile.end()
    return case


def sized_tile(case, lane, target, contexts=None, symbols=None):
    """A tile of exactly target bytes: some ordinary symbols, then the fill."""
    rnd = case.rnd
    tile = case.tile(lane)
    if contexts is None:
        contexts = random_contexts(rnd, 4, exclude=(FILL_CONTEXT, RUN_CONTEXT))
    load_contexts(tile, contexts)
    if symbols is None:
        symbols = rnd.randint(0, 40)
    for _ in range(symbols):
        if tile.size() + 4 >= target:
            break
        tile.random_symbols(contexts, 1)
    tile.fill_to(target)
    tile.end()
    return tile


def case_sizes():
    case = CaseBuilder("sizes", 105, "Tiles of 256 and 257 bytes (TileSizeBytes 1 and 2), one-tile frames, "
                       "16 tiles in one group and in even and uneven groups, and OBU sizes of 127, 128, 16,383 "
                       "and 16,384 bytes.")
    rnd = case.rnd

    # give TileSizeBytes 1 with a field of 0xFF, then 2 with 0x00 0x01, then 2 set by the last tile
    case.frame(2, seq_hdr=True)
    sized_tile(case, 0, 256)
    sized_tile(case, 1, 100)
    case.frame(2, seq_hdr=False, tsb_pos=7, frm_len=3)
    sized_tile(case, 0, 257)
    sized_tile(case, 1, 100)
    case.frame(3, seq_hdr=False, tsb_pos=0)
    sized_tile(case, 0, 100)
    sized_tile(case, 1, 1)
    sized_tile(case, 2, 257)

    # write one-tile frames, which have no tile group header and no patch
    case.frame(1, seq_hdr=True, seq_len=64, frm_len=128, tile_bits=0)
    sized_tile(case, 0, 300)
    case.frame(1, seq_hdr=False, frm_len=1, tsb_pos=0)
    tile = case.tile(0)
    tile.end()

    # shorten 16 tiles of one group from lane to lane, so that the last tiles close first
    case.frame(16, seq_hdr=True, frm_len=128, tsb_pos=8 * 128 - 2)
    for lane in range(16):
        sized_tile(case, lane, 480 - 30 * lane + rnd.randint(0, 20))

    # split 16 tiles into four groups of four, and into groups of 1, 5, 1 and 9
    case.frame(16, group_ends=[3, 7, 11, 15], tile_bits=4)
    for lane in range(16):
        sized_tile(case, lane, rnd.choice([2, 40, 120, 257, 600]) + (15 - lane) * 11)
    case.frame(16, group_ends=[0, 5, 6, 15], tile_bits=4, frm_len=128)
    for lane in range(16):
        sized_tile(case, lane, rnd.randint(1, 300))

    # use tile_bits 3 for a one-byte group header, with a frame header OBU of 128 bytes
    case.frame(8, group_ends=[2, 7], tile_bits=3, frm_len=128)
    for lane in range(8):
        sized_tile(case, lane, rnd.randint(20, 200))

    # give every tile its own group, 5 of them with tile_bits 3 and 16 with tile_bits 4
    case.frame(5, group_ends=[0, 1, 2, 3, 4], tile_bits=3)
    for lane in range(5):
        sized_tile(case, lane, rnd.randint(1, 150))
    case.frame(16, group_ends=list(range(16)), tile_bits=4, frm_len=127)
    for lane in range(16):
        sized_tile(case, lane, rnd.randint(1, 120))

    # make tile group OBUs of exactly 127 and 128 bytes
    case.frame(2, group_ends=[0, 1], tile_bits=1)
    sized_tile(case, 0, 126)
    sized_tile(case, 1, 127)

    # split four tiles into three groups with tile_bits 2
    case.frame(4, group_ends=[1, 2, 3], tile_bits=2)
    for lane in range(4):
        sized_tile(case, lane, rnd.randint(1, 400))

    # make frame OBUs of 16,383 and 16,384 bytes, with sizes of two and of three LEB128 bytes
    for total in (16383, 16384):
        frame = case.frame(8)
        tiles = [rnd.randint(1900, 2100) for _ in range(7)]
        tiles.append(total - frame.frm_len - 1 - 2 * 7 - sum(tiles))
        for lane, target in enumerate(tiles):
            sized_tile(case, lane, target)
    return case


def case_limits():
    case = CaseBuilder("limits", 106, "A tile of exactly 8,192 bytes, one of 8,193 found at the flush that "
                       "drops its frame, and a mid-tile overflow in a second group after the first has left.")
    rnd = case.rnd

    # fill a tile to exactly 8,192 bytes
    case.frame(3, seq_hdr=True)
    sized_tile(case, 0, 8192)
    sized_tile(case, 1, 50)
    sized_tile(case, 2, 20)

    # pass 8,192 bytes at the flush, which drops the frame
    case.frame(3)
    sized_tile(case, 0, 8193)
    sized_tile(case, 1, 70)
    sized_tile(case, 2, 30)

    # write the next frame normally
    case.frame(3)
    sized_tile(case, 0, 40)
    sized_tile(case, 1, 60)
    sized_tile(case, 2, 80)

    # Let group 0 leave, then pass 8,192 bytes in mid-tile in group 1. The words after the
    # overflow hold symbols, a literal and row loads whose data read as commands.
    case.frame(3, group_ends=[0, 2], tile_bits=2)
    sized_tile(case, 0, 10)
    sized_tile(case, 1, 300)
    tile = case.tile(2)
    contexts = random_contexts(rnd, 3, exclude=(FILL_CONTEXT,))
    load_contexts(tile, contexts)
    tile.fill_to(8190)
    for _ in range(10):
        tile.symbol(FILL_CONTEXT, rnd.randint(1, 14), 16, adapt=False)
    if tile.model.state != "discard":
        raise AssertionError("limits: tile 2 of frame 3 did not overflow in mid-tile")
    tile.random_symbols(contexts, 60, literals=0.1)
    row = skewed_row(rnd, 16)
    row[15] = 0xC000
    tile.load(list(contexts)[0], row)
    tile.random_symbols(contexts, 20)
    tile.literal(0xFFFF, 16)
    tile.load(list(contexts)[1], [0xFFFF] * 16)
    tile.end()

    # run all sixteen lanes after the overflow
    case.frame(16, group_ends=[3, 9, 15], tile_bits=4)
    for lane in range(16):
        sized_tile(case, lane, rnd.randint(1, 200))
    return case


def case_early_close():
    case = CaseBuilder("early_close", 107, "Tiles of the next frame that close while a frame is still read, and "
                       "identical tiles on lanes 1 and 2, 8 and 9, and 12 to 15, which close in the same cycle.")
    rnd = case.rnd

    # code large tiles in one group, identical on lanes 1 and 2, 8 and 9, and 12 to 15
    case.frame(16, seq_hdr=True)
    copies = {2: 1, 9: 8, 13: 12, 14: 12, 15: 12}
    for lane in range(16):
        if lane in copies:
            case.copy_tile(copies[lane], lane)
        else:
            sized_tile(case, lane, rnd.randint(600, 1200), symbols=200)

    # close a tiny tile 0 and an empty tile 5 while the frame before is read
    case.frame(16, group_ends=[0, 7, 15], tile_bits=4)
    for lane in range(16):
        if lane == 0:
            tile = case.tile(0)
            tile.load(4, skewed_row(rnd, 3))
            for value in (0, 2, 1):
                tile.symbol(4, value, 3)
            tile.end()
        elif lane == 5:
            case.tile(5).end()
        else:
            sized_tile(case, lane, rnd.randint(100, 300))

    # close a one-tile frame while the frame before is written
    case.frame(1, seq_hdr=False)
    tile = case.tile(0)
    tile.load(4, skewed_row(rnd, 3))
    tile.symbol(4, 1, 3)
    tile.end()

    case.frame(4)
    for lane in range(4):
        sized_tile(case, lane, rnd.randint(50, 150))
    return case


def case_workload():
    case = CaseBuilder("workload", 108, "All sixteen lanes at full rate for four frames of sixteen tiles, "
                       "each of 400 to 800 symbols with skewed, adapting rows, for throughput and power.")
    rnd = case.rnd
    layouts = [([15], True), ([3, 7, 11, 15], False), ([7, 15], True), ([15], False)]
    for group_ends, seq_hdr in layouts:
        case.frame(16, group_ends=group_ends, tile_bits=4, seq_hdr=seq_hdr)
        for lane in range(16):
            tile = case.tile(lane)
            contexts = random_contexts(rnd, 24, sizes=(2, 2, 3, 4, 4, 5, 7, 8, 11, 13, 16))
            load_contexts(tile, contexts)

            # pick contexts with a Zipf-like spread
            names = list(contexts)
            weights = [1.0 / (rank + 1) for rank in range(len(names))]
            target = rnd.randint(400, 800)
            coded = 0
            while coded < target:
                if rnd.random() < 0.04:
                    count = rnd.randint(1, 6)
                    tile.literal(rnd.getrandbits(count), count)
                    coded += count
                    continue
                context = rnd.choices(names, weights)[0]
                size = contexts[context]
                value = skewed_values(rnd, tile.row(context), size, 1)[0]
                tile.symbol(context, value, size, rnd.random() < 0.9)
                coded += 1
            tile.end()
    return case


def case_persist():
    case = CaseBuilder("persist", 109, "Rows loaded and adapted in one tile and used by later tiles of the "
                       "same lane without a reload, across a frame that leaves the lane out.", persist=True)
    rnd = case.rnd
    contexts = {lane: random_contexts(rnd, 6) for lane in range(4)}

    case.frame(4, seq_hdr=True)
    for lane in range(4):
        tile = case.tile(lane)
        load_contexts(tile, contexts[lane])
        tile.random_symbols(contexts[lane], 150)
        tile.end()

    # leave lanes 2 and 3 out of this frame, keeping their rows
    case.frame(2)
    for lane in range(2):
        tile = case.tile(lane)
        tile.random_symbols(contexts[lane], 150)
        tile.end()

    case.frame(4, group_ends=[1, 3], tile_bits=2)
    for lane in range(4):
        tile = case.tile(lane)
        tile.random_symbols(contexts[lane], 100)
        if lane == 0:
            context = list(contexts[0])[0]
            tile.load(context, skewed_row(rnd, contexts[0][context]))
        tile.random_symbols(contexts[lane], 100)
        tile.end()

    case.frame(4)
    for lane in range(4):
        tile = case.tile(lane)
        tile.random_symbols(contexts[lane], 120)
        tile.end()
    return case


def case_large_tiles():
    case = CaseBuilder("large_tiles", 110, "On every lane a tile of 4,500 to 6,000 bytes, in one frame of sixteen "
                       "tiles and four groups, with a carry run across byte 4,096, where the tile buffer moves to "
                       "its high macro, and every last-word fill from 1 to 16 bytes.")
    rnd = case.rnd
    case.frame(16, group_ends=[3, 7, 11, 15], tile_bits=4)

    # Let the sizes rise from lane to lane, so that the early groups leave while the late lanes still code.
    words = sorted(rnd.sample(range(281, 376), 16))
    remainders = rnd.sample(range(16), 16)
    for lane in range(16):
        tile = case.tile(lane)
        contexts = random_contexts(rnd, 4, exclude=(FILL_CONTEXT, RUN_CONTEXT))
        load_contexts(tile, contexts)
        tile.random_symbols(contexts, rnd.randint(20, 60))
        length = rnd.randint(70, 110)
        tile.fill_to(4096 - length // 2 - rnd.randint(0, 10))
        tile.load(RUN_CONTEXT, uniform_row(16))
        start = len(tile.encoder.values)
        tile.carry_run(length, "carry", RUN_CONTEXT, 16)
        if not start < 4090 < 4100 < len(tile.encoder.values):
            raise AssertionError(f"large_tiles: the run of lane {lane} does not cross byte 4,096")
        tile.random_symbols(contexts, rnd.randint(20, 60))
        tile.fill_to(16 * words[lane] + remainders[lane])
        tile.end()
    return case


def small_tile(case, lane):
    """A tile of a few symbols; some are empty and some pass 256 bytes."""
    rnd = case.rnd
    choice = rnd.random()
    if choice < 0.1:
        case.tile(lane).end()
    elif choice < 0.2:
        sized_tile(case, lane, rnd.randint(257, 320), symbols=rnd.randint(0, 10))
    else:
        tile = case.tile(lane)
        contexts = random_contexts(rnd, rnd.randint(1, 3))
        load_contexts(tile, contexts)
        tile.random_symbols(contexts, rnd.randint(1, 30), literals=0.1)
        tile.end()


def case_tile_counts():
    case = CaseBuilder("tile_counts", 111, "Frames of every tile count from 1 to 16 in one group, and from 2 to "
                       "16 in several groups with tile_bits set by the count, in random order, with small tiles "
                       "and short headers.")
    rnd = case.rnd
    layouts = [(tiles, False) for tiles in range(1, 17)] + [(tiles, True) for tiles in range(2, 17)]
    rnd.shuffle(layouts)
    for tiles, grouped in layouts:
        group_ends = random_groups(rnd, tiles, rnd.choice([2, tiles, None])) if grouped else None
        case.frame(tiles, group_ends=group_ends, seq_hdr=rnd.random() < 0.25, seq_len=rnd.randint(1, 12),
                   frm_len=rnd.randint(1, 12))
        for lane in range(tiles):
            small_tile(case, lane)
    return case


def literal_tile(tile, literals, symbols):
    """Literals of 8 to 16 bits, and with symbols set, a few symbols of one context between them."""
    rnd = tile.rnd
    for number in range(literals):
        # Open the tile with a literal, because any other command clears the bit counter and
        # would hide a counter that a core reset left standing.
        if symbols and number == 1:
            context = rnd.randrange(256)
            size = rnd.randint(2, 16)
            tile.load(context, skewed_row(rnd, size))
        if symbols and number > 1 and rnd.random() < 0.08:
            value = skewed_values(rnd, tile.row(context), size, 1)[0]
            tile.symbol(context, value, size, rnd.random() < 0.7)
        else:
            value = rnd.choice((0, 0xFFFF, rnd.getrandbits(16), rnd.getrandbits(16)))
            tile.literal(value, rnd.randint(8, 16), spare=rnd.getrandbits(10))


def case_long_literals():
    case = CaseBuilder("long_literals", 112, "On every lane, tiles that open with a literal and hold mostly "
                       "literals of 8 to 16 bits: short tiles in the first frame, then tiles of 100 to 180 literals "
                       "and nothing else, so that a core reset early in the second frame falls inside a literal on "
                       "nearly every lane.")
    rnd = case.rnd
    plans = [(None, False, 10, 20), (random_groups(rnd, 16), True, 100, 180), (None, False, 40, 80),
             (random_groups(rnd, 16), False, 40, 80)]
    for number, (group_ends, bare, low, high) in enumerate(plans):
        if number == 1:
            case.frame(16, group_ends=group_ends, seq_hdr=True, frm_len=rnd.randint(16, 40))
        else:
            case.frame(16, group_ends=group_ends)
        for lane in range(16):
            tile = case.tile(lane)
            literal_tile(tile, rnd.randint(low, high), not bare)
            tile.end()
    return case

def overflow_tile(case, lane, at_flush):
    """A tile that passes 8,192 bytes at its flush, or in mid-tile with words to discard after it."""
    rnd = case.rnd
    if at_flush:
        sized_tile(case, lane, 8193, symbols=rnd.randint(0, 20))
        return
    tile = case.tile(lane)
    contexts = random_contexts(rnd, 2, exclude=(FILL_CONTEXT,))
    load_contexts(tile, contexts)
    tile.fill_to(8190)
    while tile.model.state != "discard":
        tile.symbol(FILL_CONTEXT, rnd.randint(1, 14), 16, adapt=False)
    tile.random_symbols(contexts, rnd.randint(5, 30), literals=0.2)
    tile.load(list(contexts)[0], [0xFFFF] * 16)
    tile.literal(rnd.getrandbits(16), 16)
    tile.end()


def case_overflows():
    case = CaseBuilder("overflows", 113, "On every lane a tile that passes 8,192 bytes, each dropping a frame of "
                       "its own tile count from 1 to 16, so that every tile count has a dropped frame, then a frame "
                       "of sixteen tiles written normally.")
    rnd = case.rnd

    # Give lane n its overflow as its first tile, in the first frame that holds lane n, so that
    # all sixteen overflow tiles are coded at once.
    for tiles in range(1, 17):
        group_ends = random_groups(rnd, tiles) if tiles % 2 == 0 else None
        case.frame(tiles, group_ends=group_ends, seq_hdr=rnd.random() < 0.25, seq_len=rnd.randint(1, 12),
                   frm_len=rnd.randint(1, 8))
        for lane in range(tiles - 1):
            small_tile(case, lane)
        overflow_tile(case, tiles - 1, tiles % 3 == 0)

    case.frame(16, group_ends=random_groups(rnd, 16))
    for lane in range(16):
        small_tile(case, lane)
    return case


def case_units():
    case = CaseBuilder("units", 114, "Temporal units of two and three frames with seq_hdr set on every frame, "
                       "a long last tile in the first frame so that the second is queued while the first is "
                       "written, then a unit of one frame and a unit of two frames without sequence headers.")
    rnd = case.rnd

    # two frames, the first of two groups with a long last tile
    case.frame(4, group_ends=[1, 3], tile_bits=2, seq_hdr=True, seq_len=rnd.randint(8, 20), frm_len=24,
               tu_open=True)
    for lane, target in enumerate((60, 80, 120, 5000)):
        sized_tile(case, lane, target)
    case.frame(2, seq_hdr=True, seq_len=rnd.randint(1, 8), frm_len=12)
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(30, 90))

    # three frames, the middle one of one tile
    case.frame(3, group_ends=[0, 2], tile_bits=2, seq_hdr=True, frm_len=rnd.randint(16, 40), tu_open=True)
    for lane in range(3):
        sized_tile(case, lane, rnd.randint(40, 200))
    case.frame(1, seq_hdr=True, frm_len=20, tu_open=True)
    sized_tile(case, 0, 40)
    case.frame(16, group_ends=random_groups(rnd, 16), tile_bits=4, seq_hdr=True)
    for lane in range(16):
        sized_tile(case, lane, rnd.randint(20, 120))

    # a unit of one frame, then two frames without sequence headers
    case.frame(2, seq_hdr=True, frm_len=rnd.randint(16, 40))
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(40, 160))
    case.frame(3, seq_hdr=False, frm_len=rnd.randint(16, 40), tu_open=True)
    for lane in range(3):
        sized_tile(case, lane, rnd.randint(40, 160))
    case.frame(2, group_ends=[0, 1], tile_bits=1, seq_hdr=False, frm_len=rnd.randint(16, 40))
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(40, 160))
    return case


def case_unit_drops():
    case = CaseBuilder("unit_drops", 115, "Overflows inside temporal units: in the second frame of a two-frame "
                       "unit after its first group has left, in the first frame of a unit and in the third frame "
                       "of a unit, each followed by a frame that starts a new unit.")
    rnd = case.rnd

    # drop the second frame of a unit in its second group
    case.frame(2, seq_hdr=True, frm_len=rnd.randint(16, 40), tu_open=True)
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(60, 160))
    case.frame(3, group_ends=[0, 2], tile_bits=2, seq_hdr=True, frm_len=rnd.randint(16, 40))
    sized_tile(case, 0, 30)
    sized_tile(case, 1, 200)
    overflow_tile(case, 2, False)
    case.frame(2, seq_hdr=True, frm_len=rnd.randint(16, 40))
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(40, 120))

    # drop the first frame of a unit at its flush
    case.frame(3, seq_hdr=False, frm_len=rnd.randint(16, 40), tu_open=True)
    overflow_tile(case, 0, True)
    for lane in (1, 2):
        sized_tile(case, lane, rnd.randint(40, 120))
    case.frame(2, seq_hdr=True, frm_len=rnd.randint(16, 40))
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(40, 120))

    # drop the third frame of a unit
    case.frame(2, seq_hdr=True, frm_len=rnd.randint(16, 40), tu_open=True)
    for lane in range(2):
        sized_tile(case, lane, rnd.randint(40, 120))
    case.frame(1, seq_hdr=True, frm_len=rnd.randint(16, 40), tu_open=True)
    sized_tile(case, 0, rnd.randint(40, 120))
    case.frame(4, seq_hdr=True, frm_len=rnd.randint(16, 40))
    for lane in range(3):
        sized_tile(case, lane, rnd.randint(40, 120))
    overflow_tile(case, 3, True)
    case.frame(4, group_ends=[1, 3], tile_bits=2, seq_hdr=True, frm_len=rnd.randint(16, 40))
    for lane in range(4):
        sized_tile(case, lane, rnd.randint(40, 120))
    return case

CASES = [case_smoke, case_contexts, case_alphabets, case_carries, case_sizes, case_limits, case_early_close,
         case_workload, case_persist, case_large_tiles, case_tile_counts, case_long_literals,
         case_overflows, case_units, case_unit_drops]


README_HEAD = """\
Test cases
==========

These cases drive the top-level testbench. They are written by
``model/gen_cases.py`` from fixed seeds, so every run writes the same files,
and must not be edited by hand. ``make model`` runs the model's self-test and
writes them again. ``make model-check`` writes them into a temporary folder
and fails if they differ from the files here.

Every tile of every case is coded by the reference model and decoded again by
its AV1 symbol decoder, and every temporal unit is read back by its OBU
parser, so an expected stream is checked before it is written.

Files
-----

Each case is a folder of four files for ``$readmemh``, with one hex value a
line and nothing else.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``meta.hex``
     - Five values: the line count of ``links.hex``, the frame count, the line
       count of ``expect.hex``, the symbol count (symbol words plus literal
       bits in ``links.hex``) and the flags. Flag bit 0 is set when rows
       persist across tiles.
   * - ``links.hex``
     - One link word a line in 36 bits, with the lane in bits 35:32 and the
       word in bits 31:0. Each lane's words are in order, and the lanes are
       interleaved.
   * - ``frames.hex``
     - 53 words a frame, in frame order: ``FRAME_CFG``, ``HDR_CFG``,
       ``GROUP_END_LO``, ``GROUP_END_HI``, the flags, 16 ``SEQ_HDR`` words and
       32 ``FRM_HDR`` words. Flag bit 0 is set when the frame is dropped for an
       overflow. Group ends past the last group are zero.
   * - ``expect.hex``
     - One output byte a line in bits 7:0, with bit 8 set on the last byte of
       a temporal unit. The value 0x400 alone stands for a dropped temporal
       unit.

Unless flag bit 0 is set, every tile loads each row it uses before that
row's first symbol, so you can run the whole case again after a core reset.
Payload bytes past ``seq_len`` and ``frm_len`` are random and must not appear
in the output.

A frame whose ``FRAME_CFG`` word has bit 17 (``tu_open``) set leaves its
temporal unit open. The last line of that frame in ``expect.hex`` has bit 9
set in place of bit 8, and the next frame continues the unit without a
temporal delimiter or sequence header. A dropped frame voids its whole unit.
The frames of the unit written before it keep their lines, and the frame
after it starts a new unit.

Cases
-----
"""


def write_readme(path, cases):
    lines = [README_HEAD]
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Case")
    lines.append("     - Purpose")
    lines.append("     - Frames")
    lines.append("     - Link words")
    lines.append("     - Expected lines")
    lines.append("     - Symbols")
    for case in cases:
        stats = case.stats
        lines.append(f"   * - ``{case.name}``")
        lines.append(f"     - {case.purpose}")
        frames = f"{stats['frames']}" + (f" ({stats['dropped']} dropped)" if stats["dropped"] else "")
        lines.append(f"     - {frames}")
        lines.append(f"     - {stats['links']:,}")
        lines.append(f"     - {stats['expect']:,}")
        lines.append(f"     - {stats['symbols']:,}")
    carries = next(case for case in cases if case.name == "carries")
    lines.append("")
    lines.append(f"The longest run of 0xFF bytes that a carry turns into zeros is "
                 f"{carries.stats['longest_run']} bytes, in ``carries``.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases")
    parser.add_argument("--out", required=True, help="folder that receives one folder a case")
    parser.add_argument("--only", nargs="*", help="names of the cases to write")
    arguments = parser.parse_args()

    built = []
    for make_case in CASES:
        name = make_case.__name__[len("case_"):]
        if arguments.only and name not in arguments.only:
            continue
        print(f"{name}: coding", flush=True)
        case = make_case()
        case.write(os.path.join(arguments.out, case.name))
        stats = case.stats
        print(f"{name}: {stats['links']} link words, {stats['frames']} frames, {stats['expect']} expected "
              f"bytes, {stats['symbols']} symbols", flush=True)
        built.append(case)
    if not arguments.only:
        write_readme(os.path.join(arguments.out, "README.rst"), built)
    print(f"{len(built)} cases written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
