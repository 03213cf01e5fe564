#!/usr/bin/env python3
# Tile lane unit test stimulus

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from lane import code_lane

TILE_BYTES_MAX = 8192

# meta.hex option bits
INPUT_GAPS = 1
READ_GAPS = 2
STALLS_ALLOWED = 4


# link words, with random values in the bits the lane ignores

def symbol_word(rnd, context, value, size, adapt):
    field = size - 1
    if size == 2 and rnd.random() < 0.3:
        field = 0
    return (rnd.getrandbits(13) << 17) | (int(adapt) << 16) | (field << 12) | ((value & 0xF) << 8) | context


def literal_word(rnd, value, count):
    return (1 << 30) | (rnd.getrandbits(10) << 20) | ((count - 1) << 16) | (value & 0xFFFF)


def row_load_words(rnd, context, row):
    words = [(2 << 30) | (rnd.getrandbits(22) << 8) | context]
    for k in range(8):
        words.append((row[2 * k + 1] << 16) | row[2 * k])
    return words


def tile_end_word(rnd):
    return (3 << 30) | rnd.getrandbits(30)


# rows: a non-increasing inverse CDF below 0x8000 for the alphabet, junk above it

def random_row(rnd, size):
    style = rnd.random()
    if style < 0.4:
        icdf = [rnd.randrange(32768) for _ in range(size - 1)]
    elif style < 0.8:
        # skewed, as adapted rows are
        weights = [rnd.expovariate(1.0) ** 3 + 1e-3 for _ in range(size)]
        total = sum(weights)
        icdf = []
        running = 0.0
        for weight in weights[:-1]:
            running += weight
            icdf.append(32768 - round(32768 * running / total))
    else:
        icdf = [rnd.choice([0, 1, 63, 64, 16384, 32704, 32767]) for _ in range(size - 1)]
    icdf = sorted((min(max(entry, 0), 32767) for entry in icdf), reverse=True)
    junk = [rnd.getrandbits(16) for _ in range(15 - len(icdf))]
    count = rnd.choice([0, 1, 14, 15, 16, 17, 30, 31, 32, 33, 40, 1000, 65535, rnd.randrange(33)])
    return icdf + junk + [count]


def uniform_row(size):
    icdf = [32768 - (32768 * (i + 1)) // size for i in range(size - 1)]
    return icdf + [0] * (15 - len(icdf)) + [0]


# encoder from the coding pseudo-code, with the low value also kept unmasked

class Encoder:
    def __init__(self):
        self.low = 0
        self.rng = 0x8000
        self.cnt = -9
        self.values = 0
        self.position = 0

    def interval(self, row, size, symbol):
        last = size - 1
        fl = 32768 if symbol == 0 else row[symbol - 1]
        fh = 0 if symbol == last else row[symbol]
        v = (((self.rng >> 8) * (fh >> 6)) >> 1) + 4 * (last - symbol)
        if symbol > 0:
            u = (((self.rng >> 8) * (fl >> 6)) >> 1) + 4 * (last - symbol + 1)
            return self.rng - u, u - v
        return 0, self.rng - v

    def encode(self, row, size, symbol):
        increment, rng = self.interval(row, size, symbol)
        low = self.low + increment
        self.position += increment
        d = 16 - rng.bit_length()
        s_bits = self.cnt + d
        if s_bits >= 0:
            c = self.cnt + 16
            if s_bits >= 8:
                self.values += 1
                low &= (1 << c) - 1
                c -= 8
            self.values += 1
            low &= (1 << c) - 1
            s_bits = c + d - 24
        self.low = low << d
        self.position <<= d
        self.rng = rng << d
        self.cnt = s_bits
        return d

    def flushed_position(self):
        mask = 0x3FFF
        return ((self.position + mask) & ~mask) | (mask + 1)

    def flushed_size(self):
        count = 0
        s_bits = self.cnt + 10
        while s_bits > 0:
            count += 1
            s_bits -= 8
        return self.values + count


class Tile:
    """Words of one tile and an encoder that follows its non-adapting symbols."""

    def __init__(self, rnd):
        self.rnd = rnd
        self.words = []
        self.encoder = Encoder()

    def load(self, context, row):
        self.words += row_load_words(self.rnd, context, row)

    def symbol(self, context, row, size, value, adapt=False):
        self.words.append(symbol_word(self.rnd, context, value, size, adapt))
        return self.encoder.encode(row, size, value)

    def end(self):
        self.words.append(tile_end_word(self.rnd))


# cases

def case_mixed(rnd, tiles):
    """Random tiles: every alphabet size, adaptation on and off, clamped values, literals, row loads."""
    words = []
    for tile in range(tiles):
        contexts = {}
        for _ in range(rnd.randrange(1, 9)):
            context = rnd.randrange(256)
            size = rnd.randrange(2, 17)
            contexts[context] = size
            words += row_load_words(rnd, context, random_row(rnd, size))
        length = rnd.choice([0, 1, 3, 20, 60, 150, 400])
        for _ in range(length):
            pick = rnd.random()
            if pick < 0.8:
                context = rnd.choice(list(contexts))
                size = contexts[context]
                value = rnd.randrange(size)
                if size < 16 and rnd.random() < 0.05:
                    value = rnd.randrange(size, 16)
                words.append(symbol_word(rnd, context, value, size, rnd.random() < 0.7))
            elif pick < 0.93:
                count = rnd.randrange(1, 17)
                words.append(literal_word(rnd, rnd.getrandbits(16), count))
            else:
                context = rnd.choice(list(contexts))
                if rnd.random() < 0.5:
                    del contexts[context]
                    context = rnd.randrange(256)
                size = rnd.randrange(2, 17)
                contexts[context] = size
                words += row_load_words(rnd, context, random_row(rnd, size))
        words.append(tile_end_word(rnd))
    return words


def case_hazards(rnd, tiles):
    """Same context in consecutive slots, A B A, loads and symbols of one context back to back."""
    words = []
    for tile in range(tiles):
        a = rnd.randrange(256)
        b = (a + 1 + rnd.randrange(255)) % 256
        size_a = rnd.randrange(2, 17)
        size_b = rnd.randrange(2, 17)
        words += row_load_words(rnd, a, random_row(rnd, size_a))
        words += row_load_words(rnd, b, random_row(rnd, size_b))

        def sym(context, size, adapt=True):
            return symbol_word(rnd, context, rnd.randrange(size), size, adapt)

        pattern = rnd.randrange(6)
        for _ in range(rnd.randrange(4, 40)):
            if pattern == 0:
                words += [sym(a, size_a), sym(a, size_a), sym(a, size_a)]
            elif pattern == 1:
                words += [sym(a, size_a), sym(b, size_b), sym(a, size_a)]
            elif pattern == 2:
                size_a = rnd.randrange(2, 17)
                words += row_load_words(rnd, a, random_row(rnd, size_a))
                words += [sym(a, size_a), sym(a, size_a)]
            elif pattern == 3:
                words.append(sym(a, size_a))
                size_a = rnd.randrange(2, 17)
                words += row_load_words(rnd, a, random_row(rnd, size_a))
                words.append(sym(a, size_a))
            elif pattern == 4:
                words += [sym(a, size_a, False), sym(a, size_a), sym(a, size_a, False), sym(b, size_b)]
            else:
                words += [sym(a, size_a), literal_word(rnd, rnd.getrandbits(16), rnd.randrange(1, 4)),
                          sym(a, size_a)]
                size_b = rnd.randrange(2, 17)
                words += row_load_words(rnd, b, random_row(rnd, size_b))
                words += row_load_words(rnd, b, random_row(rnd, size_b))
                words.append(sym(b, size_b))
        words.append(tile_end_word(rnd))
        # a symbol straight after a tile end waits for the release
        words += row_load_words(rnd, a, random_row(rnd, size_a))
        words.append(tile_end_word(rnd))
    return words


def carry_run(tile, context, row, size, length, resolve):
    """Code symbols that keep the interval across one byte boundary for length bytes, then cross it."""
    encoder = tile.encoder

    # wait for an interval that holds the boundary below the next byte to leave
    while True:
        shift = encoder.cnt + 16
        boundary = ((encoder.position >> shift) + 1) << shift
        if encoder.position < boundary < encoder.position + encoder.rng:
            break
        tile.symbol(context, row, size, tile.rnd.randrange(size))

    start = encoder.values
    while encoder.values - start < length:
        choice = None
        for value in range(size):
            increment, rng = encoder.interval(row, size, value)
            if encoder.position + increment < boundary < encoder.position + increment + rng:
                choice = value
        if choice is None:
            break
        d = tile.symbol(context, row, size, choice)
        boundary <<= d

    # take the first symbol above the boundary, so a carry turns the run into zero bytes
    if resolve:
        for value in range(size):
            increment, _ = encoder.interval(row, size, value)
            if encoder.position + increment >= boundary:
                tile.symbol(context, row, size, value)
                break
        return

    # or stay below it with one-bit symbols until the flush also leaves 0xFF below it, so
    # that the tile ends in the run
    half = uniform_row(2)
    for _ in range(256):
        if encoder.cnt == -2 and encoder.flushed_position() < boundary:
            break
        choice = None
        for value in range(2):
            increment, rng = encoder.interval(half, 2, value)
            if encoder.position + increment < boundary < encoder.position + increment + rng:
                choice = value
        if choice is None:
            break
        boundary <<= tile.symbol(context + 2, half, 2, choice)


def case_carry(rnd, lengths, tail_rate):
    """Runs of 0xFF bytes of the given lengths, resolved by carries and by the flush."""
    words = []
    context = 7
    size = 16
    row = uniform_row(size)
    dense = [1] + [0] * 14 + [0]
    for length in lengths:
        tile = Tile(rnd)
        tile.load(context, row)
        tile.load(context + 1, dense)
        tile.load(context + 2, uniform_row(2))
        for _ in range(rnd.randrange(3)):
            tile.symbol(context, row, size, rnd.randrange(size))
        for run in range(4):
            carry_run(tile, context, row, size, length, resolve=run < 3 or rnd.random() < 0.5)
            # bytes at the highest rate right after the run, to press on the release
            for _ in range(tail_rate):
                tile.symbol(context + 1, dense, 2, 1)
        carry_run(tile, context, row, size, length, resolve=False)
        tile.end()
        words += tile.words
    return words


def fill_tile(tile, target, tiny, half):
    """Code costly symbols, then one-bit symbols, until the flushed size reaches target."""
    encoder = tile.encoder
    while encoder.flushed_size() < target - 3:
        tile.symbol(1, tiny, 2, 1)
    while encoder.flushed_size() < target:
        tile.symbol(2, half, 2, tile.rnd.randrange(2))


def case_limits(rnd):
    """Tiles of 8,192 bytes and overflows at 8,193, by a symbol and by the flush."""
    words = []
    tiny = [1] + [0] * 14 + [0]
    half = [16384] + [0] * 14 + [0]
    mixed = uniform_row(16)

    def start(tile):
        tile.load(1, tiny)
        tile.load(2, half)
        tile.load(3, mixed)

    # exactly 8,192 bytes
    tile = Tile(rnd)
    start(tile)
    fill_tile(tile, TILE_BYTES_MAX, tiny, half)
    tile.end()
    words += tile.words

    # one more byte at the flush
    tile = Tile(rnd)
    start(tile)
    fill_tile(tile, TILE_BYTES_MAX, tiny, half)
    while tile.encoder.flushed_size() == TILE_BYTES_MAX:
        tile.symbol(2, half, 2, rnd.randrange(2))
    tile.end()
    words += tile.words

    # overflow by a symbol, then words that must be dropped, row data that looks like commands included
    for following in range(3):
        tile = Tile(rnd)
        start(tile)
        fill_tile(tile, TILE_BYTES_MAX + 2, tiny, half)
        for _ in range(8):
            tile.symbol(1, tiny, 2, 1)
        if following == 0:
            tile.words.append(literal_word(rnd, 0x5a5a, 16))
            tile.words += row_load_words(rnd, 1, [0xC000 | rnd.getrandbits(14) for _ in range(16)])
            tile.words.append(symbol_word(rnd, 3, 5, 16, True))
        elif following == 1:
            tile.words += row_load_words(rnd, 3, [0x8000 | rnd.getrandbits(15) for _ in range(16)])
        tile.end()
        words += tile.words

    # a normal tile after the overflows, with rows reloaded
    tile = Tile(rnd)
    start(tile)
    for _ in range(300):
        tile.symbol(3, mixed, 16, rnd.randrange(16), adapt=True)
    tile.end()
    words += tile.words
    return words


def long_run(tile, context, row, size, length, carry):
    """Hold the interval across the next byte boundary for length bytes, then leave it below or above.

    Returns the index of the releasing symbol's word.
    """
    encoder = tile.encoder

    # reach an interval that holds the boundary of the next byte to leave
    while True:
        shift = encoder.cnt + 16
        boundary = ((encoder.position >> shift) + 1) << shift
        if encoder.position < boundary < encoder.position + encoder.rng:
            break
        tile.symbol(context, row, size, tile.rnd.randrange(size))

    # Every symbol that keeps the boundary inside its sub-interval adds one-bits, and so 0xFF bytes
    # to the run. The run ends only once a value lies wholly on the side asked for, because near a
    # sub-interval's edge only the values on the other side may be left.
    start = encoder.values
    while True:
        inside = []
        release = []
        for value in range(size):
            increment, rng = encoder.interval(row, size, value)
            low = encoder.position + increment
            if low < boundary < low + rng:
                inside.append(value)
            elif (low >= boundary) if carry else (low + rng <= boundary):
                release.append(value)
        if encoder.values - start > length and release:
            tile.symbol(context, row, size, tile.rnd.choice(release))
            return len(tile.words) - 1
        if not inside:
            raise RuntimeError("no value holds the byte boundary")
        boundary <<= tile.symbol(context, row, size, inside[0])


def longest_run(data, byte):
    longest = 0
    current = 0
    for value in data:
        current = current + 1 if value == byte else 0
        longest = max(longest, current)
    return longest


def case_ff_release(rnd, runs):
    """One tile with long runs of 0xFF bytes, each released below the boundary or by a carry, at full rate."""
    row = uniform_row(16)
    tile = Tile(rnd)
    tile.load(9, row)
    for _ in range(rnd.randrange(1, 4)):
        tile.symbol(9, row, 16, rnd.randrange(16))
    releases = []
    for length, carry in runs:
        releases.append(long_run(tile, 9, row, 16, length, carry))
        for _ in range(rnd.randrange(2, 8)):
            tile.symbol(9, row, 16, rnd.randrange(16))
    tile.load(10, row)
    for _ in range(600):
        tile.symbol(10, row, 16, rnd.randrange(16))
    tile.end()

    # check the tile on the model before it is used
    records = code_lane(tile.words)
    if len(records) != 1 or records[0].overflow:
        raise RuntimeError("the long-run tile does not close as one tile")
    data = records[0].data
    for length, carry in runs:
        byte = 0x00 if carry else 0xFF
        if longest_run(data, byte) < length:
            raise RuntimeError(f"no run of {length} {byte:#04x} bytes in the long-run tile")
    return tile.words, len(data), releases


def write_case(folder, name, words, options):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "words.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    with open(os.path.join(path, "meta.hex"), "w") as handle:
        handle.write(f"{len(words):08x}\n{options:08x}\n")
    print(f"gen_stimulus: {name}: {len(words)} words")


def main():
    parser = argparse.ArgumentParser(description="Write the tile lane unit test stimulus.")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rnd = random.Random(arguments.seed)
    write_case(arguments.out, "mixed", case_mixed(rnd, 40), 0)
    write_case(arguments.out, "hazards", case_hazards(rnd, 30), 0)
    write_case(arguments.out, "gaps", case_mixed(rnd, 25), INPUT_GAPS | READ_GAPS)
    write_case(arguments.out, "carry", case_carry(rnd, [1, 2, 3, 5, 8, 12, 15, 16, 17, 20, 24, 31, 33, 40, 47], 0), 0)
    write_case(arguments.out, "carry_long", case_carry(rnd, [100, 300, 700], 40), STALLS_ALLOWED)
    write_case(arguments.out, "limits", case_limits(rnd), 0)

    # long runs released mid-tile, with no stall allowed
    for name, runs in (("ff_release", [(7000, False)]), ("ff_carry", [(7000, True)]),
                       ("ff_runs", [(7000, False), (30, True), (400, True), (30, False)])):
        words, size, releases = case_ff_release(rnd, runs)
        print(f"gen_stimulus: {name}: runs of {', '.join(str(length) for length, _ in runs)} bytes released "
              f"at words {', '.join(str(index) for index in releases)}, {size} bytes in the tile")
        write_case(arguments.out, name, words, 0)


if __name__ == "__main__":
    main()
