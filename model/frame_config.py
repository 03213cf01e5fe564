# Frame configuration and its registers

SEQ_HDR_BYTES = 64
FRM_HDR_BYTES = 128
FRAME_WORDS = 53

FLAG_DROPPED = 1


class ConfigError(Exception):
    pass


class FrameConfig:
    """One frame as the registers give it: tiles, groups, header lengths and payloads."""

    def __init__(self, tiles, group_ends, tile_bits, seq_hdr, seq_payload, frm_payload, tsb_pos, tu_open=False):
        self.tiles = tiles
        self.group_ends = list(group_ends)
        self.tile_bits = tile_bits
        self.seq_hdr = bool(seq_hdr)
        self.seq_payload = bytes(seq_payload)
        self.frm_payload = bytes(frm_payload)
        self.seq_len = len(self.seq_payload)
        self.frm_len = len(self.frm_payload)
        self.tsb_pos = tsb_pos
        self.tu_open = bool(tu_open)
        self.validate()

    @property
    def groups(self):
        return len(self.group_ends)

    def group_range(self, group):
        first = 0 if group == 0 else self.group_ends[group - 1] + 1
        return first, self.group_ends[group]

    def validate(self):
        if not 1 <= self.tiles <= 16:
            raise ConfigError(f"{self.tiles} tiles")
        if not 1 <= self.groups <= self.tiles:
            raise ConfigError(f"{self.groups} groups for {self.tiles} tiles")
        if self.group_ends[-1] != self.tiles - 1:
            raise ConfigError("the last group does not end at the last tile")
        if any(a >= b for a, b in zip(self.group_ends, self.group_ends[1:])):
            raise ConfigError("group ends do not rise")
        if not 0 <= self.tile_bits <= 4:
            raise ConfigError(f"tile_bits {self.tile_bits}")
        if self.groups > 1 and self.tiles > 1 << self.tile_bits:
            raise ConfigError(f"{self.tiles} tiles do not fit tile_bits {self.tile_bits}")
        if not 1 <= self.seq_len <= SEQ_HDR_BYTES:
            raise ConfigError(f"seq_len {self.seq_len}")
        if not 1 <= self.frm_len <= FRM_HDR_BYTES:
            raise ConfigError(f"frm_len {self.frm_len}")
        if not 0 <= self.tsb_pos < 1024:
            raise ConfigError(f"tsb_pos {self.tsb_pos}")
        if self.tiles > 1 and self.tsb_pos + 2 > 8 * self.frm_len:
            raise ConfigError(f"tsb_pos {self.tsb_pos} is outside a frame header of {self.frm_len} bytes")

    def registers(self, seq_fill=b"", frm_fill=b"", dropped=False):
        """The 53 words of frames.hex; the fills give the payload bytes past the lengths."""
        frame_cfg = (self.tiles - 1) | ((self.groups - 1) << 4) | (self.tile_bits << 8) | (int(self.seq_hdr) << 16)
        frame_cfg |= int(self.tu_open) << 17
        hdr_cfg = (self.seq_len & 0x7F) | (self.frm_len << 8) | (self.tsb_pos << 16)
        group_end = 0
        for group, end in enumerate(self.group_ends):
            group_end |= end << (4 * group)
        words = [frame_cfg, hdr_cfg, group_end & 0xFFFFFFFF, group_end >> 32, FLAG_DROPPED if dropped else 0]
        words += pack_words(pad(self.seq_payload + seq_fill, SEQ_HDR_BYTES))
        words += pack_words(pad(self.frm_payload + frm_fill, FRM_HDR_BYTES))
        return words

    @classmethod
    def from_registers(cls, words):
        """Return the frame and its dropped flag from 53 words of frames.hex."""
        if len(words) != FRAME_WORDS:
            raise ConfigError(f"{len(words)} words for a frame")
        frame_cfg, hdr_cfg, group_lo, group_hi, flags = words[:5]
        tiles = (frame_cfg & 0xF) + 1
        groups = ((frame_cfg >> 4) & 0xF) + 1
        tile_bits = (frame_cfg >> 8) & 0x7
        seq_hdr = (frame_cfg >> 16) & 1
        tu_open = (frame_cfg >> 17) & 1
        seq_len = hdr_cfg & 0x7F
        frm_len = (hdr_cfg >> 8) & 0xFF
        if frm_len == 0:
            raise ConfigError("frm_len 0")
        tsb_pos = (hdr_cfg >> 16) & 0x3FF
        group_end = group_lo | (group_hi << 32)
        group_ends = [(group_end >> (4 * group)) & 0xF for group in range(groups)]
        seq_bytes = unpack_words(words[5:21])
        frm_bytes = unpack_words(words[21:53])
        frame = cls(tiles, group_ends, tile_bits, seq_hdr, seq_bytes[:seq_len], frm_bytes[:frm_len], tsb_pos,
                    tu_open)
        return frame, bool(flags & FLAG_DROPPED)


def pad(data, length):
    return (bytes(data) + bytes(length))[:length]


def pack_words(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def unpack_words(words):
    return b"".join(word.to_bytes(4, "little") for word in words)
