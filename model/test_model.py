#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packer
import range_coder
from frame_config import FrameConfig
from gen_cases import skewed_row, uniform_row, fill_row, random_bytes
from lane import (Lane, LaneError, code_lane, symbol_word, literal_word, row_load_words, tile_end_word,
                  TILE_BYTES_MAX)
from luzon_model import read_hex
from obu_parser import parse_temporal_unit, parse_unit_frames, read_leb128, ParseError
from range_coder import RangeEncoder, code_interval, floor_log2

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "luzon_model.py")


class Tally:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"  FAIL {name}{': ' + detail if detail else ''}", flush=True)
        return condition

    def section(self, text):
        print(f"{text} ({self.passed} passed, {self.failed} failed so far)", flush=True)


# make random link words and frames

def random_tile_words(rnd, rows, sizes, symbols):
    """Words of one tile: some loads, then symbols, literals and loads in random order."""
    words = []
    contexts = list(sizes)
    for context in rnd.sample(contexts, rnd.randint(0, len(contexts))):
        rows[context] = skewed_row(rnd, sizes[context], spare=rnd.random() < 0.3)
        words += row_load_words(context, rows[context])
    for _ in range(symbols):
        choice = rnd.random()
        if choice < 0.75:
            context = rnd.choice(contexts)
            size = sizes[context]
            words.append(symbol_word(context, rnd.randrange(16) if rnd.random() < 0.05 else rnd.randrange(size),
                                     size, rnd.random() < 0.7, spare=rnd.getrandbits(13)))
        elif choice < 0.93:
            words.append(literal_word(rnd.getrandbits(16), rnd.randint(1, 16), spare=rnd.getrandbits(10)))
        else:
            context = rnd.choice(contexts)
            rows[context] = skewed_row(rnd, sizes[context])
            words += row_load_words(context, rows[context])
    words.append(tile_end_word(rnd.getrandbits(30)))
    return words


def full_tile_words(rnd, sizes, symbols):
    """One tile that loads every row it uses before its symbols."""
    words = []
    for context, size in sizes.items():
        words += row_load_words(context, skewed_row(rnd, size))
    for _ in range(symbols):
        context = rnd.choice(list(sizes))
        words.append(symbol_word(context, rnd.randrange(sizes[context]), sizes[context], rnd.random() < 0.7))
    return words + [tile_end_word()]


def random_lane_words(rnd, tiles):
    """Several tiles of one lane; rows persist, so later tiles may use rows without a reload."""
    sizes = {context: rnd.randint(2, 16) for context in rnd.sample(range(256), rnd.randint(1, 6))}
    rows = {}
    words = []
    for context in sizes:
        rows[context] = skewed_row(rnd, sizes[context])
        words += row_load_words(context, rows[context])
    for _ in range(tiles):
        length = rnd.choice([0, 1, 2, rnd.randint(0, 40), rnd.randint(0, 400)])
        words += random_tile_words(rnd, rows, sizes, length)
    return words


def random_frame(rnd):
    tiles = rnd.randint(1, 16)
    tile_bits = rnd.randint((tiles - 1).bit_length(), 4)
    groups = 1 if tiles == 1 or rnd.random() < 0.4 else rnd.randint(1, tiles)
    group_ends = sorted(rnd.sample(range(tiles - 1), groups - 1)) + [tiles - 1]
    if groups == 1:
        tile_bits = rnd.randint(0, 4)
    frm_len = rnd.randint(1, 128)
    frame = FrameConfig(tiles, group_ends, tile_bits, rnd.random() < 0.5, random_bytes(rnd, rnd.randint(1, 64)),
                        random_bytes(rnd, frm_len), rnd.randint(0, 8 * frm_len - 2))
    lengths = []
    for _ in range(tiles):
        lengths.append(rnd.choice([1, 2, 255, 256, 257, 258, rnd.randint(1, 300), rnd.randint(1, 8192)]))
    return frame, [random_bytes(rnd, length) for length in lengths]


# run the tests

def test_coder_basics(tally):
    tally.check("empty tile is 0x80", code_lane([tile_end_word()])[0].data == b"\x80")

    # check a 13-bit fill symbol, and the flushed size against the shifted bits
    rnd = random.Random(11)
    encoder = RangeEncoder()
    shifted = 0
    good_fill = True
    good_size = True
    row = fill_row()
    for _ in range(2000):
        if rnd.random() < 0.5:
            symbol = rnd.randint(1, 14)
            increment, rng = code_interval(encoder.rng, row, 16, symbol)
            good_fill &= 15 - floor_log2(rng) == 13
            shifted += 13
            encoder.encode(row, 16, symbol)
        else:
            other = uniform_row(5)
            symbol = rnd.randrange(5)
            increment, rng = code_interval(encoder.rng, other, 5, symbol)
            shifted += 15 - floor_log2(rng)
            encoder.encode(other, 5, symbol)
        good_size &= encoder.flushed_size() == shifted // 8 + 1
    tally.check("fill symbols cost exactly 13 bits", good_fill)
    tally.check("flushed size is the shifted bits over 8, plus one", good_size)


def test_round_trips(tally, lanes, tiles_per_lane):
    rnd = random.Random(12)
    tiles = 0
    for number in range(lanes):
        words = random_lane_words(rnd, tiles_per_lane)
        records = coded_or_failed(tally, f"lane {number}", words)
        if records is not None:
            tally.check(f"lane {number}", len(records) == tiles_per_lane)
            tiles += len(records)
        if (number + 1) % 100 == 0:
            tally.section(f"round trips: {number + 1} lanes, {tiles} tiles")


def coded_or_failed(tally, name, words):
    try:
        return code_lane(words)
    except LaneError as error:
        tally.check(name, False, str(error))
        return None


def test_tile_limits(tally):
    """8,192 bytes pass; 8,193 at the flush and in mid-tile overflow, and the lane goes on."""
    rnd = random.Random(13)
    for target in (8191, 8192, 8193):
        lane = Lane()
        words = row_load_words(1, fill_row())
        for word in words:
            lane.take(word)
        while lane.encoder.flushed_size() + 2 < target:
            word = symbol_word(1, rnd.randint(1, 14), 16, False)
            words.append(word)
            lane.take(word)
        while lane.encoder.flushed_size() < target:
            word = literal_word(rnd.getrandbits(1), 1)
            words.append(word)
            lane.take(word)
        words.append(tile_end_word())

        # reload the row in the next tile and code normally
        words += row_load_words(1, fill_row()) + [symbol_word(1, 3, 16, False), tile_end_word()]
        overflow = target > TILE_BYTES_MAX
        records = coded_or_failed(tally, f"tile of {target} bytes", words)
        if records is not None:
            tally.check(f"tile of {target} bytes", [record.overflow for record in records] == [overflow, False]
                        and (overflow or records[0].size == target))

    # overflow in mid-tile and discard the rest, row load data included
    overflowed = row_load_words(1, fill_row())
    overflowed += [symbol_word(1, rnd.randint(1, 14), 16, False) for _ in range(5100)]
    overflowed += row_load_words(2, [0xFFFF] * 16) + [symbol_word(9, 1, 4), literal_word(5, 3)]
    overflowed += row_load_words(3, [0xC000] * 16) + [tile_end_word() | 5]
    name = "overflow in mid-tile discards up to the tile end"
    records = coded_or_failed(tally, name, overflowed + row_load_words(1, fill_row())
                              + [symbol_word(1, 3, 16, False), tile_end_word()])
    if records is not None:
        tally.check(name, [record.overflow for record in records] == [True, False])

    # refuse a row that an overflowed tile used, until it is loaded again
    try:
        code_lane(overflowed + [symbol_word(1, 3, 16, False), tile_end_word()])
        tally.check("row used after an overflow without a reload is refused", False)
    except LaneError:
        tally.check("row used after an overflow without a reload is refused", True)


def test_packer(tally, count):
    rnd = random.Random(14)
    for value in (0, 1, 127, 128, 16383, 16384, 2 ** 21 - 1, 2 ** 21):
        encoded = packer.leb128(value)
        tally.check(f"LEB128 {value}", read_leb128(encoded, 0) == (value, len(encoded))
                    and len(encoded) == max(1, (value.bit_length() + 6) // 7))
    for number in range(count):
        frame, tiles = random_frame(rnd)
        seq_fill = random_bytes(rnd, 64 - frame.seq_len)
        frm_fill = random_bytes(rnd, 128 - frame.frm_len)
        words = frame.registers(seq_fill, frm_fill)
        again, dropped = FrameConfig.from_registers(words)
        same = (vars(again) == vars(frame)) and not dropped
        try:
            unit = packer.pack_temporal_unit(frame, tiles)
            parsed = parse_temporal_unit(unit, frame)
            tally.check(f"frame {number}", same and parsed == tiles,
                        "registers differ" if not same else "tiles differ")
        except (ParseError, AssertionError) as error:
            tally.check(f"frame {number}", False, str(error))
        if (number + 1) % 1000 == 0:
            tally.section(f"packer and parser: {number + 1} frames")


def test_units(tally, count):
    """Units of one to three frames read back whole, and a sequence header inside a unit refused."""
    rnd = random.Random(17)
    refused = 0
    for number in range(count):
        frames = []
        tiles = []
        for _ in range(rnd.randint(1, 3)):
            frame, frame_tiles = random_frame(rnd)
            frames.append(frame)
            tiles.append(frame_tiles)
        unit = b"".join(packer.pack_temporal_unit(frame, frame_tiles, continues=index > 0)
                        for index, (frame, frame_tiles) in enumerate(zip(frames, tiles)))
        try:
            parsed = parse_unit_frames(unit, frames)
            tally.check(f"unit {number}", parsed == tiles, "tiles differ")
        except (ParseError, AssertionError) as error:
            tally.check(f"unit {number}", False, str(error))

        # repeat the sequence header ahead of the second frame
        if len(frames) > 1:
            later = frames[1]
            later.seq_hdr = True
            wrong = packer.pack_temporal_unit(frames[0], tiles[0]) + packer.pack_temporal_unit(later, tiles[1])[2:]
            try:
                parse_unit_frames(wrong, frames[:2])
            except ParseError:
                refused += 1
            else:
                tally.check(f"unit {number} with a second sequence header is refused", False)
    tally.check("units with a second sequence header are refused", refused > 0)


def test_lane_command(tally):
    rnd = random.Random(15)
    words = random_lane_words(rnd, 3)
    records = coded_or_failed(tally, "lane command reference", words)
    if records is None:
        return
    with tempfile.TemporaryDirectory() as folder:
        words_path = os.path.join(folder, "words.hex")
        out_path = os.path.join(folder, "out.hex")
        with open(words_path, "w") as handle:
            handle.writelines(f"{word:08x}\n" for word in words)
        run = subprocess.run([sys.executable, MODEL, "lane", "--words", words_path, "--out", out_path],
                             capture_output=True, text=True)
        if not tally.check("lane command runs", run.returncode == 0, run.stderr.strip()):
            return
        lines = read_hex(out_path)
    wanted = []
    for record in records:
        wanted.append(record.size)
        wanted += list(record.data)
    tally.check("lane command writes sizes and bytes", lines == wanted)


def test_faults_are_found(tally):
    """A wrong coder constant and a wrong tile size field must be caught by the checks."""
    rnd = random.Random(16)
    saved = range_coder.EC_MIN_PROB
    range_coder.EC_MIN_PROB = saved + 1
    caught = 0
    try:
        for _ in range(20):
            sizes = {context: rnd.randint(2, 16) for context in range(4)}
            try:
                code_lane(full_tile_words(rnd, sizes, 100))
            except LaneError:
                caught += 1
    finally:
        range_coder.EC_MIN_PROB = saved
    tally.check("coder fault is caught", caught >= 18, f"{caught} of 20 lanes failed")

    saved = packer.TILE_SIZE_OFFSET
    packer.TILE_SIZE_OFFSET = 0
    caught = 0
    tried = 0
    try:
        while tried < 20:
            frame, tiles = random_frame(rnd)
            if frame.tiles == frame.groups:
                continue
            tried += 1
            try:
                if parse_temporal_unit(packer.pack_temporal_unit(frame, tiles), frame) != tiles:
                    caught += 1
            except ParseError:
                caught += 1
    finally:
        packer.TILE_SIZE_OFFSET = saved
    tally.check("packer fault is caught", caught == tried, f"{caught} of {tried} frames failed")


def main():
    parser = argparse.ArgumentParser(description="Reference model self-test")
    parser.add_argument("--inject-fault", choices=["coder", "packer"],
                        help="run with a wrong coder constant or tile size field, which must fail")
    parser.add_argument("--quick", action="store_true", help="fewer random tiles and frames")
    arguments = parser.parse_args()

    if arguments.inject_fault == "coder":
        range_coder.EC_MIN_PROB += 1
        print("fault injected: coder EC_MIN_PROB is 5")
    elif arguments.inject_fault == "packer":
        packer.TILE_SIZE_OFFSET = 0
        print("fault injected: tile size fields hold the size")

    tally = Tally()
    lanes, frames = (60, 500) if arguments.quick else (600, 3000)

    test_coder_basics(tally)
    tally.section("coder basics")
    test_round_trips(tally, lanes, 5)
    tally.section("round trips")
    test_tile_limits(tally)
    tally.section("tile limits")
    test_packer(tally, frames)
    tally.section("packer and parser")
    test_units(tally, frames // 5)
    tally.section("units of several frames")
    test_lane_command(tally)
    tally.section("lane command")
    if not arguments.inject_fault:
        test_faults_are_found(tally)
        tally.section("injected faults")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
