#!/usr/bin/env python3
# Packer testbench stimulus

import argparse
import os
import random
import sys

FRAME_WORDS = 53
TOKEN_DROPPED = 0x400
TOKEN_CUT = 0x800


def leb128(value):
    out = []
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return out


class Frame:
    def __init__(self):
        self.tiles = 1
        self.groups = 1
        self.tile_bits = 0
        self.seq_hdr = 0
        self.seq = []
        self.frm = []
        self.tsb_pos = 0
        self.group_end = [0] * 16
        self.dropped = False

    def group_range(self, g):
        first = 0 if g == 0 else self.group_end[g - 1] + 1
        return first, self.group_end[g]

    def words(self):
        cfg = (self.tiles - 1) | ((self.groups - 1) << 4) | (self.tile_bits << 8) | (self.seq_hdr << 16)
        hdr = len(self.seq) | (len(self.frm) << 8) | (self.tsb_pos << 16)
        ends = [0, 0]
        for g in range(16):
            ends[g // 8] |= self.group_end[g] << (4 * (g % 8))
        seq = bytes(self.seq) + bytes(64 - len(self.seq))
        frm = bytes(self.frm) + bytes(128 - len(self.frm))
        out = [cfg, hdr, ends[0], ends[1], int(self.dropped)]
        out += [int.from_bytes(seq[4 * i:4 * i + 4], "little") for i in range(16)]
        out += [int.from_bytes(frm[4 * i:4 * i + 4], "little") for i in range(32)]
        return out

    @staticmethod
    def from_words(words):
        frame = Frame()
        cfg, hdr = words[0], words[1]
        frame.tiles = (cfg & 15) + 1
        frame.groups = ((cfg >> 4) & 15) + 1
        frame.tile_bits = (cfg >> 8) & 7
        frame.seq_hdr = (cfg >> 16) & 1
        seq_len = hdr & 0x7F
        frm_len = (hdr >> 8) & 0xFF
        frame.tsb_pos = (hdr >> 16) & 0x3FF
        for g in range(16):
            frame.group_end[g] = (words[2 + g // 8] >> (4 * (g % 8))) & 15
        frame.dropped = bool(words[4] & 1)
        seq = b"".join(w.to_bytes(4, "little") for w in words[5:21])
        frm = b"".join(w.to_bytes(4, "little") for w in words[21:53])
        frame.seq = list(seq[:seq_len])
        frame.frm = list(frm[:frm_len])
        return frame


def patch(frm, pos, value):
    out = list(frm)
    for k, bit in ((0, value >> 1), (1, value & 1)):
        p = pos + k
        mask = 0x80 >> (p % 8)
        out[p // 8] = (out[p // 8] & ~mask) | (mask if bit else 0)
    return out


def pack_unit(frame, tiles):
    """Write a temporal unit from the frame and its tiles' bytes; return bytes and group offsets."""
    out = [0x12, 0x00]
    if frame.seq_hdr:
        out += [0x0A] + leb128(len(frame.seq)) + frame.seq
    starts = []
    count = frame.tiles
    if frame.groups == 1:
        width = 1 if all(len(t) - 1 < 256 for t in tiles) else 2
        header = patch(frame.frm, frame.tsb_pos, width - 1) if count > 1 else frame.frm
        group = [0x00] if count > 1 else []
        for i, t in enumerate(tiles):
            if i < count - 1:
                group += list((len(t) - 1).to_bytes(width, "little"))
            group += t
        payload = header + group
        starts.append(len(out))
        out += [0x32] + leb128(len(payload)) + payload
    else:
        out += [0x1A] + leb128(len(frame.frm)) + patch(frame.frm, frame.tsb_pos, 1)
        bits = frame.tile_bits
        for g in range(frame.groups):
            first, last = frame.group_range(g)
            field = (1 << (2 * bits)) | (first << bits) | last
            length = 1 + 2 * bits
            nbytes = (length + 7) // 8
            field <<= 8 * nbytes - length
            group = list(field.to_bytes(nbytes, "big"))
            for i in range(first, last + 1):
                if i < last:
                    group += list((len(tiles[i]) - 1).to_bytes(2, "little"))
                group += tiles[i]
            starts.append(len(out))
            out += [0x22] + leb128(len(group)) + group
    return out, starts


def split_units(tokens):
    units = []
    current = []
    for token in tokens:
        if token == TOKEN_DROPPED:
            units.append(None)
            continue
        current.append(token & 0xFF)
        if token & 0x100:
            units.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a temporal unit")
    return units


def parse_unit(frame, unit):
    """Recover the tiles' bytes of a temporal unit written for the frame."""
    pos = 0

    def take(n):
        nonlocal pos
        if pos + n > len(unit):
            raise ValueError("unit too short")
        chunk = unit[pos:pos + n]
        pos += n
        return chunk

    def read_leb():
        value = 0
        for i in range(8):
            byte = take(1)[0]
            value |= (byte & 0x7F) << (7 * i)
            if not byte & 0x80:
                return value
        raise ValueError("LEB128 too long")

    def tsb_field(header):
        p = frame.tsb_pos
        return (((header[p // 8] >> (7 - p % 8)) & 1) << 1) | ((header[(p + 1) // 8] >> (7 - (p + 1) % 8)) & 1)

    if take(2) != [0x12, 0x00]:
        raise ValueError("no temporal delimiter")
    if frame.seq_hdr:
        if take(1) != [0x0A]:
            raise ValueError("no sequence header")
        take(read_leb())
    tiles = []
    count = frame.tiles
    if frame.groups == 1:
        if take(1) != [0x32]:
            raise ValueError("no frame OBU")
        end = read_leb() + pos
        header = take(len(frame.frm))
        width = tsb_field(header) + 1 if count > 1 else 1
        if count > 1:
            take(1)
        for i in range(count):
            size = end - pos if i == count - 1 else int.from_bytes(bytes(take(width)), "little") + 1
            tiles.append(take(size))
    else:
        if take(1) != [0x1A]:
            raise ValueError("no frame header OBU")
        take(read_leb())
        for g in range(frame.groups):
            first, last = frame.group_range(g)
            if take(1) != [0x22]:
                raise ValueError("no tile group OBU")
            end = read_leb() + pos
            take((1 + 2 * frame.tile_bits + 7) // 8)
            for i in range(first, last + 1):
                size = end - pos if i == last else int.from_bytes(bytes(take(2)), "little") + 1
                tiles.append(take(size))
    if pos != len(unit):
        raise ValueError("bytes left after the last tile")
    return tiles


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.frames = []
        self.tiles = []
        self.core_reset = (0, 0, 0, 0)

    def add(self, frame, tiles):
        """tiles: list of (bytes or None, overflow, delay) for lanes 0 .. frame.tiles - 1."""
        self.frames.append(frame)
        self.tiles.append(tiles)

    def cut(self, lane, delay, cycles):
        """Reset the core delay cycles after lane's report of the last frame added reaches the packer."""
        self.core_reset = (cycles, len(self.frames) - 1, lane, delay)

    def write(self, folder, expect=None):
        os.makedirs(folder, exist_ok=True)
        frame_lines = []
        for frame in self.frames:
            frame_lines += ["%08x" % w for w in frame.words()]
        tile_lines = []
        group_lines = []
        expect_lines = []
        cycles, cut_frame, _, _ = self.core_reset
        for number, (frame, tiles) in enumerate(zip(self.frames, self.tiles)):
            for data, overflow, delay in tiles:
                size = len(data) if data else 1
                tile_lines.append("%032x" % (size | (int(overflow) << 16) | (delay << 32)))
                padded = bytes(data or [0]) + bytes(-size % 16)
                for i in range(0, len(padded), 16):
                    tile_lines.append("%032x" % int.from_bytes(padded[i:i + 16], "little"))
            if cycles and number == cut_frame:
                expect_lines.append("%03x" % TOKEN_CUT)
                group_lines += ["%05x" % 0xFFFFF] * 16
                continue
            if frame.dropped:
                expect_lines.append("%03x" % TOKEN_DROPPED)
                group_lines += ["%05x" % 0xFFFFF] * 16
                continue
            stream, starts = pack_unit(frame, [t[0] for t in tiles])
            for g in range(16):
                group_lines.append("%05x" % (starts[g] if g < len(starts) else 0xFFFFF))
            for i, byte in enumerate(stream):
                expect_lines.append("%03x" % (byte | (0x100 if i == len(stream) - 1 else 0)))
        if expect is not None and expect != [int(x, 16) for x in expect_lines]:
            raise ValueError("repacked stream differs from the case's expected stream")
        for name, lines in (("frames.hex", frame_lines), ("tiles.hex", tile_lines),
                            ("groups.hex", group_lines), ("expect.hex", expect_lines)):
            with open(os.path.join(folder, name), "w") as f:
                f.write("\n".join(lines) + "\n")
        meta = [len(self.frames), len(tile_lines), len(expect_lines), len(group_lines)] + list(self.core_reset)
        with open(os.path.join(folder, "meta.hex"), "w") as f:
            f.write("\n".join("%08x" % m for m in meta) + "\n")


def random_bytes(rng, n):
    return [rng.randrange(256) for _ in range(n)]


def make_frame(rng, tiles, groups=None, tile_bits=None, seq_hdr=None, frm_len=None):
    frame = Frame()
    frame.tiles = tiles
    if groups is None:
        groups = [tiles - 1]
    frame.groups = len(groups)
    frame.group_end = list(groups) + [tiles - 1] * (16 - len(groups))
    needed = max(0, (tiles - 1).bit_length())
    frame.tile_bits = needed if tile_bits is None else tile_bits
    frame.seq_hdr = rng.randrange(2) if seq_hdr is None else seq_hdr
    frame.seq = random_bytes(rng, rng.randint(1, 64))
    frame.frm = random_bytes(rng, rng.randint(1, 128) if frm_len is None else frm_len)
    frame.tsb_pos = rng.randrange(max(1, 8 * len(frame.frm) - 1))
    return frame


def tile(rng, size, delay, overflow=False):
    return (None if overflow else random_bytes(rng, size), overflow, delay)


def scenario_one_group(stim):
    rng = stim.rng
    shapes = [
        (1, [300], 128),
        (2, [256, 256], 1),
        (2, [257, 20], 127),
        (5, [1, 17, 256, 32, 100], None),
        (16, [rng.randint(1, 256) for _ in range(16)], None),
        (16, [rng.randint(1, 700) for _ in range(16)], 128),
        (3, [4000, 16, 8192], None),
        (1, [1], None),
    ]
    for tiles, sizes, frm_len in shapes:
        frame = make_frame(rng, tiles, frm_len=frm_len)
        stim.add(frame, [tile(rng, s, rng.randint(2, 60)) for s in sizes])


def scenario_groups(stim):
    rng = stim.rng
    shapes = [
        (16, [3, 7, 11, 15], 4),
        (16, [0, 6, 15], 4),
        (8, [3, 7], 3),
        (16, list(range(16)), 4),
        (4, [1, 3], 2),
        (6, [0, 1, 5], 3),
    ]
    for tiles, ends, bits in shapes:
        frame = make_frame(rng, tiles, groups=ends, tile_bits=bits)
        stim.add(frame, [tile(rng, rng.randint(1, 600), rng.randint(2, 80)) for _ in range(tiles)])


def scenario_order(stim):
    rng = stim.rng
    for _ in range(6):
        tiles = rng.randint(2, 16)
        groups = sorted(rng.sample(range(tiles - 1), rng.randint(0, min(4, tiles - 1)))) + [tiles - 1]
        frame = make_frame(rng, tiles, groups=groups, tile_bits=4)
        delays = [rng.randint(2, 1500) for _ in range(tiles)]
        stim.add(frame, [tile(rng, rng.randint(1, 400), d) for d in delays])


def scenario_early(stim):
    rng = stim.rng
    for k in range(5):
        tiles = 16 if k % 2 == 0 else 3
        groups = [tiles - 1] if k < 3 else [tiles // 2, tiles - 1]
        frame = make_frame(rng, tiles, groups=groups, tile_bits=4)
        sizes = [rng.randint(600, 1500) for _ in range(tiles)]
        delays = [rng.randint(2, 8) for _ in range(tiles)]
        delays[tiles - 1] = 400
        stim.add(frame, [tile(rng, s, d) for s, d in zip(sizes, delays)])


def scenario_drops(stim):
    rng = stim.rng

    def normal(tiles, groups):
        frame = make_frame(rng, tiles, groups=groups, tile_bits=4)
        stim.add(frame, [tile(rng, rng.randint(1, 300), rng.randint(2, 40)) for _ in range(tiles)])

    # overflow reported at once
    frame = make_frame(rng, 4, groups=[3])
    frame.dropped = True
    stim.add(frame, [tile(rng, 20, 5, overflow=(i == 2)) for i in range(4)])
    normal(4, [3])

    # overflow after the first group has left
    frame = make_frame(rng, 8, groups=[3, 7], tile_bits=3)
    frame.dropped = True
    entries = [tile(rng, 40, 5) for _ in range(4)] + [tile(rng, 40, 900, overflow=(i == 6)) for i in range(4, 8)]
    stim.add(frame, entries)
    normal(8, [3, 7])

    # overflow while group 0 is being read
    frame = make_frame(rng, 6, groups=[2, 5], tile_bits=3)
    frame.dropped = True
    entries = [tile(rng, 8000, 5) for _ in range(3)] + [tile(rng, 40, 300, overflow=(i == 4)) for i in range(3, 6)]
    stim.add(frame, entries)
    normal(6, [2, 5])

    # two lanes overflow in a one-group frame
    frame = make_frame(rng, 16)
    frame.dropped = True
    stim.add(frame, [tile(rng, 50, rng.randint(2, 300), overflow=(i in (0, 15))) for i in range(16)])
    normal(16, [15])

    # an overflow of the next frame closes early and is held
    normal(2, [1])
    frame = make_frame(rng, 12, groups=[5, 11], tile_bits=4)
    frame.dropped = True
    stim.add(frame, [tile(rng, 100, 2, overflow=(i == 9)) for i in range(12)])
    normal(12, [11])


def scenario_mixed(stim):
    rng = stim.rng
    for _ in range(12):
        tiles = rng.randint(1, 16)
        ngroups = rng.randint(1, tiles)
        ends = sorted(rng.sample(range(tiles - 1), ngroups - 1)) + [tiles - 1]
        frame = make_frame(rng, tiles, groups=ends, tile_bits=4 if ngroups > 1 else None)
        dropped = rng.random() < 0.15
        frame.dropped = dropped
        victim = rng.randrange(tiles)
        entries = []
        for i in range(tiles):
            size = rng.choice([rng.randint(1, 64), rng.randint(200, 300), rng.randint(1, 2000)])
            entries.append(tile(rng, size, rng.randint(2, 500), overflow=dropped and i == victim))
        stim.add(frame, entries)


def scenario_stall(stim):
    rng = stim.rng
    for k in range(6):
        tiles = 16 if k % 3 else 9
        groups = [tiles - 1] if k % 2 == 0 else [3, 7, tiles - 1]
        frame = make_frame(rng, tiles, groups=groups, tile_bits=4, seq_hdr=1, frm_len=128)
        stim.add(frame, [tile(rng, rng.randint(1, 40), 2) for _ in range(tiles)])


def scenario_core_reset(stim, delay):
    rng = stim.rng

    # lane 11's report comes last, long after the other twelve tiles have closed
    frame = make_frame(rng, 13, seq_hdr=1)
    delays = [400 if lane == 11 else rng.randint(2, 60) for lane in range(13)]
    stim.add(frame, [tile(rng, rng.randint(20, 300), d) for d in delays])
    stim.cut(11, delay, 4)

    # the frame after the reset must come out whole
    frame = make_frame(rng, 13, seq_hdr=1)
    stim.add(frame, [tile(rng, rng.randint(1, 300), rng.randint(2, 60)) for _ in range(13)])


SCENARIOS = {
    "one_group": scenario_one_group,
    "groups": scenario_groups,
    "order": scenario_order,
    "early": scenario_early,
    "drops": scenario_drops,
    "mixed": scenario_mixed,
    "stall": scenario_stall,
}
for reset_delay in range(1, 12):
    SCENARIOS[f"core_reset_{reset_delay}"] = lambda stim, delay=reset_delay: scenario_core_reset(stim, delay)


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip()]


def from_case(case, seed):
    """Build the stimulus of a model case from its frames and expected stream."""
    stim = Stimulus(seed)
    rng = stim.rng
    words = read_hex(os.path.join(case, "frames.hex"))
    expect = read_hex(os.path.join(case, "expect.hex"))
    units = split_units(expect)
    frames = [Frame.from_words(words[i:i + FRAME_WORDS]) for i in range(0, len(words), FRAME_WORDS)]
    if len(units) != len(frames):
        raise ValueError("%d frames but %d temporal units" % (len(frames), len(units)))
    for frame, unit in zip(frames, units):
        if unit is None:
            frame.dropped = True
            victim = frame.tiles - 1
            entries = [tile(rng, rng.randint(1, 64), rng.randint(2, 200), overflow=(i == victim))
                       for i in range(frame.tiles)]
        else:
            tiles = parse_unit(frame, unit)
            entries = [(t, False, rng.randint(2, 200) + len(t) // 8) for t in tiles]
        stim.add(frame, entries)
    return stim, expect


def leaves_units_open(case):
    """True when a frame of the case has tu_open (FRAME_CFG bit 17), which this bench leaves at 0."""
    words = read_hex(os.path.join(case, "frames.hex"))
    return any(words[i] >> 17 & 1 for i in range(0, len(words), FRAME_WORDS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenario", help="name of a generated scenario")
    parser.add_argument("--case", help="folder of a model case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.case and leaves_units_open(args.case):
        print("stimulus: %s has frames with tu_open, which this bench does not drive; skipped" % args.case)
        return
    if args.case:
        stim, expect = from_case(args.case, args.seed)
        stim.write(args.out, expect)
    elif args.scenario in SCENARIOS:
        stim = Stimulus(args.seed)
        SCENARIOS[args.scenario](stim)
        stim.write(args.out)
    else:
        sys.exit("unknown scenario %s" % args.scenario)
    print("stimulus: %d frames written to %s" % (len(stim.frames), args.out))


if __name__ == "__main__":
    main()
