#!/usr/bin/env python3
# Luzon-OBU reference model

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane import LaneError, code_lane, command_of, COMMAND_SYMBOL, COMMAND_LITERAL, COMMAND_ROW_LOAD
from frame_config import FrameConfig, FRAME_WORDS
from packer import pack_temporal_unit
from obu_parser import parse_unit_frames, ParseError

LANES = 16
LAST_BYTE = 0x100
OPEN_END = 0x200
DROPPED_UNIT = 0x400
FLAG_PERSIST = 1


class ModelError(Exception):
    pass


class CaseResult:

    def __init__(self):
        self.expect = []
        self.dropped = []
        self.frame_tiles = []
        self.lane_tiles = {}


def count_symbols(words):
    """Symbol commands plus literal bits among one lane's link words."""
    total = 0
    data_words = 0
    for word in words:
        if data_words:
            data_words -= 1
            continue
        command = command_of(word)
        if command == COMMAND_SYMBOL:
            total += 1
        elif command == COMMAND_LITERAL:
            total += ((word >> 16) & 0xF) + 1
        elif command == COMMAND_ROW_LOAD:
            data_words = 8
    return total


def run_case(lane_words, frames, check=True):
    """Code every lane, pack every frame and read the stream back."""
    result = CaseResult()
    queues = {}
    for lane in range(LANES):
        try:
            queues[lane] = list(code_lane(lane_words.get(lane, []), check))
        except LaneError as error:
            raise ModelError(f"lane {lane}: {error}") from None
        result.lane_tiles[lane] = list(queues[lane])

    # Take tile t of every frame from lane t. A dropped frame voids its whole temporal unit, so
    # the frame after it starts a new one.
    unit_open = False
    for number, frame in enumerate(frames):
        tiles = []
        for lane in range(frame.tiles):
            if not queues[lane]:
                raise ModelError(f"frame {number}: lane {lane} has no tile left")
            tiles.append(queues[lane].pop(0))
        result.frame_tiles.append(tiles)
        if any(tile.overflow for tile in tiles):
            result.dropped.append(True)
            result.expect.append(DROPPED_UNIT)
            unit_open = False
            continue
        result.dropped.append(False)
        unit = pack_temporal_unit(frame, [tile.data for tile in tiles], continues=unit_open)
        result.expect += list(unit[:-1]) + [(OPEN_END if frame.tu_open else LAST_BYTE) | unit[-1]]
        unit_open = frame.tu_open
    for lane, queue in queues.items():
        if queue:
            raise ModelError(f"lane {lane} has {len(queue)} tiles that no frame takes")

    if check:
        check_stream(result.expect, frames, result.frame_tiles)
    return result


def check_stream(expect, frames, frame_tiles):
    """Split the expected stream into frames and temporal units and parse each unit."""
    units = []
    unit = bytearray()
    unit_frames = []
    written = bytearray()
    number = 0
    for value in expect:
        if number >= len(frames):
            raise ModelError(f"expected stream holds more than {len(frames)} frames")
        if value == DROPPED_UNIT:
            if written:
                raise ModelError(f"frame {number} is dropped after some of its bytes")
            units.append((bytes(unit), unit_frames + [number], True))
            unit = bytearray()
            unit_frames = []
            number += 1
        elif value >> 8 in (0, 1, 2):
            written.append(value & 0xFF)
            if value & (LAST_BYTE | OPEN_END):
                if bool(value & OPEN_END) != frames[number].tu_open:
                    raise ModelError(f"frame {number} ends with {value:#x}, but its tu_open is "
                                     f"{int(frames[number].tu_open)}")
                unit += written
                written = bytearray()
                unit_frames.append(number)
                number += 1
            if value & LAST_BYTE:
                units.append((bytes(unit), unit_frames, False))
                unit = bytearray()
                unit_frames = []
        else:
            raise ModelError(f"expected value {value:#x} is not a byte or a dropped unit")
    if unit or written:
        raise ModelError("stream ends inside a temporal unit")
    if number != len(frames):
        raise ModelError(f"{number} frames in the expected stream, {len(frames)} configured")

    # A voided unit holds the frames written before the dropped one, which still read back as
    # the start of a unit.
    for data, numbers, voided in units:
        written_frames = numbers[:-1] if voided else numbers
        for number in numbers:
            dropped = any(tile.overflow for tile in frame_tiles[number])
            if dropped != (voided and number == numbers[-1]):
                raise ModelError(f"frame {number} is {'' if dropped else 'not '}dropped, but the stream "
                                 f"{'writes' if dropped else 'drops'} it")
        if not written_frames:
            continue
        try:
            parsed = parse_unit_frames(data, [frames[number] for number in written_frames])
        except ParseError as error:
            raise ModelError(f"unit of frames {written_frames}: {error}") from None
        for number, tiles in zip(written_frames, parsed):
            if tiles != [tile.data for tile in frame_tiles[number]]:
                raise ModelError(f"frame {number}: tile data read back differs from the lanes' tiles")


# read and write case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ModelError(f"{path}:{number}: not a hex value: {line.rstrip()!r}") from None
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def split_links(links):
    lane_words = {lane: [] for lane in range(LANES)}
    for value in links:
        lane_words[value >> 32].append(value & 0xFFFFFFFF)
    return lane_words


def read_frames(words):
    if len(words) % FRAME_WORDS:
        raise ModelError(f"frames.hex holds {len(words)} words, not a multiple of {FRAME_WORDS}")
    frames = []
    dropped = []
    for start in range(0, len(words), FRAME_WORDS):
        frame, flag = FrameConfig.from_registers(words[start:start + FRAME_WORDS])
        frames.append(frame)
        dropped.append(flag)
    return frames, dropped


def check_case(directory):
    """Rerun a case from its links and frames and compare with its expected stream."""
    meta = read_hex(os.path.join(directory, "meta.hex"))
    links = read_hex(os.path.join(directory, "links.hex"))
    frames, dropped = read_frames(read_hex(os.path.join(directory, "frames.hex")))
    expect = read_hex(os.path.join(directory, "expect.hex"))
    lane_words = split_links(links)
    result = run_case(lane_words, frames)
    symbols = sum(count_symbols(words) for words in lane_words.values())
    problems = []
    if meta[:4] != [len(links), len(frames), len(expect), symbols]:
        problems.append(f"meta.hex {meta[:4]} disagrees with the files")
    if result.dropped != dropped:
        problems.append("dropped flags in frames.hex disagree with the model")
    if result.expect != expect:
        first = next((i for i, (a, b) in enumerate(zip(result.expect, expect)) if a != b),
                     min(len(expect), len(result.expect)))
        problems.append(f"expect.hex differs from the model from line {first + 1}")
    return problems


def write_lane_report(tiles, path):
    with open(path, "w") as handle:
        for tile in tiles:
            handle.write(f"{(int(tile.overflow) << 16) | tile.size:05x}\n")
            if not tile.overflow:
                for byte in tile.data:
                    handle.write(f"{byte:02x}\n")


def main():
    parser = argparse.ArgumentParser(description="Luzon-OBU reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    lane_command = commands.add_parser("lane", help="code one lane's link words")
    lane_command.add_argument("--words", required=True, help="link words, one 32-bit hex value a line")
    lane_command.add_argument("--out", required=True, help="tile reports and bytes")
    case_command = commands.add_parser("case", help="rerun case folders and compare")
    case_command.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "lane":
        try:
            words = read_hex(arguments.words)
            tiles = code_lane(words)
        except (ModelError, LaneError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        write_lane_report(tiles, arguments.out)
        overflows = sum(tile.overflow for tile in tiles)
        print(f"{len(words)} words, {len(tiles)} tiles, {overflows} overflowed, written to {arguments.out}")
        return 0

    failed = 0
    for folder in arguments.folders:
        try:
            problems = check_case(folder)
        except (ModelError, LaneError, OSError) as error:
            problems = [str(error)]
        print(f"{folder}: {'; '.join(problems) if problems else 'matches the model'}")
        failed += bool(problems)
    print(f"{len(arguments.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
