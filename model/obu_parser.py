# OBU stream parser
#
# Reads a temporal unit back as a decoder would (AV1 Bitstream and Decoding Process
# Specification, sections 4.10.5, 5.3, 5.10 and 5.11.1), taking from the frame
# configuration only what a decoder learns from the sequence and frame headers.

OBU_SEQUENCE_HEADER = 1
OBU_TEMPORAL_DELIMITER = 2
OBU_FRAME_HEADER = 3
OBU_TILE_GROUP = 4
OBU_FRAME = 6


class ParseError(Exception):
    pass


class BitReader:

    def __init__(self, data):
        self.data = data
        self.position = 0

    def f(self, count):
        value = 0
        for _ in range(count):
            if self.position >= 8 * len(self.data):
                raise ParseError("read past the end of an OBU")
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def byte_alignment(self):
        while self.position & 7:
            if self.f(1):
                raise ParseError("byte alignment bit is not 0")

    def le(self, count):
        value = 0
        for index in range(count):
            value |= self.f(8) << (8 * index)
        return value


def read_leb128(data, position):
    value = 0
    for index in range(8):
        if position >= len(data):
            raise ParseError("LEB128 size runs past the end of the unit")
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << (7 * index)
        if not byte & 0x80:
            if index > 0 and byte == 0:
                raise ParseError("LEB128 size is not minimal")
            return value, position
    raise ParseError("LEB128 size longer than eight bytes")


def read_obu(data, position):
    """Return the OBU type, its payload and the position after it."""
    if position >= len(data):
        raise ParseError("unit ends where an OBU header is expected")
    header = data[position]
    forbidden = header >> 7
    obu_type = (header >> 3) & 0xF
    extension = (header >> 2) & 1
    has_size = (header >> 1) & 1
    reserved = header & 1
    if forbidden or extension or not has_size or reserved:
        raise ParseError(f"OBU header {header:#04x} is not a plain header with a size field")
    size, position = read_leb128(data, position + 1)
    if position + size > len(data):
        raise ParseError(f"OBU of type {obu_type} runs past the end of the unit")
    return obu_type, data[position:position + size], position + size


def expect_type(obu_type, wanted):
    if obu_type != wanted:
        raise ParseError(f"OBU type {obu_type} where type {wanted} is expected")


def read_frame_header(frame, payload):
    """Check the frame header payload and return TileSizeBytes from its field at tsb_pos."""
    if len(payload) < frame.frm_len:
        raise ParseError("frame header shorter than frm_len")
    header = payload[:frame.frm_len]
    if frame.tiles == 1:
        if header != frame.frm_payload:
            raise ParseError("frame header of a one-tile frame differs from its payload")
        return 0
    reader = BitReader(header)
    reader.position = frame.tsb_pos
    tile_size_bytes = reader.f(2) + 1
    for position in range(8 * frame.frm_len):
        if frame.tsb_pos <= position < frame.tsb_pos + 2:
            continue
        mask = 0x80 >> (position & 7)
        if (header[position >> 3] ^ frame.frm_payload[position >> 3]) & mask:
            raise ParseError(f"frame header bit {position} differs from the payload")
    return tile_size_bytes


def read_tile_group(frame, payload, tile_size_bytes, in_frame_obu):
    """Return tg_start, tg_end and the tiles' data of one tile group."""
    reader = BitReader(payload)
    num_tiles = frame.tiles
    flag = 0
    if num_tiles > 1:
        flag = reader.f(1)
    if num_tiles == 1 or not flag:
        tg_start = 0
        tg_end = num_tiles - 1
    else:
        if in_frame_obu:
            raise ParseError("tile_start_and_end_present_flag set in a frame OBU")
        tg_start = reader.f(frame.tile_bits)
        tg_end = reader.f(frame.tile_bits)
    reader.byte_alignment()
    position = reader.position >> 3
    remaining = len(payload) - position
    if tg_end >= num_tiles or tg_start > tg_end:
        raise ParseError(f"tile group {tg_start} to {tg_end} in a frame of {num_tiles} tiles")

    tiles = []
    for tile_number in range(tg_start, tg_end + 1):
        if tile_number == tg_end:
            tile_size = remaining
        else:
            reader.position = 8 * position
            tile_size = reader.le(tile_size_bytes) + 1
            position += tile_size_bytes
            remaining -= tile_size + tile_size_bytes
        if tile_size < 1 or position + tile_size > len(payload):
            raise ParseError(f"tile {tile_number} of {tile_size} bytes does not fit its tile group")
        tiles.append(payload[position:position + tile_size])
        position += tile_size
    return tg_start, tg_end, tiles


def parse_temporal_unit(unit, frame):
    """Read a temporal unit of one frame and return the data of its tiles."""
    return parse_unit_frames(unit, [frame])[0]


def parse_unit_frames(unit, frames):
    """Read a temporal unit of one or more frames and return the data of each frame's tiles,
    checking every field. Only the unit's first frame may have a sequence header."""
    obu_type, payload, position = read_obu(unit, 0)
    expect_type(obu_type, OBU_TEMPORAL_DELIMITER)
    if payload:
        raise ParseError("temporal delimiter with a payload")

    # read the sequence header
    if frames[0].seq_hdr:
        obu_type, payload, position = read_obu(unit, position)
        expect_type(obu_type, OBU_SEQUENCE_HEADER)
        if payload != frames[0].seq_payload:
            raise ParseError("sequence header differs from its payload")

    frame_tiles = []
    for number, frame in enumerate(frames):
        try:
            tiles, position = read_frame(unit, position, frame)
        except ParseError as error:
            if len(frames) == 1:
                raise
            raise ParseError(f"frame {number} of the unit: {error}") from None
        frame_tiles.append(tiles)
    if position != len(unit):
        raise ParseError("bytes after the last OBU of the unit")
    return frame_tiles


def read_frame(unit, position, frame):
    """Read one frame's OBUs from position and return its tiles' data and the position after them."""

    # read the frame header, alone or in a frame OBU
    obu_type, payload, position = read_obu(unit, position)
    in_frame_obu = obu_type == OBU_FRAME
    if not in_frame_obu:
        expect_type(obu_type, OBU_FRAME_HEADER)
        if len(payload) != frame.frm_len:
            raise ParseError("frame header OBU longer than frm_len")
    tile_size_bytes = read_frame_header(frame, payload)

    # read tile groups up to the frame's last tile
    tiles = []
    group_ends = []
    if in_frame_obu:
        group_payloads = [payload[frame.frm_len:]]
    else:
        group_payloads = []
        last_tile = -1
        while position < len(unit) and last_tile < frame.tiles - 1:
            obu_type, payload, position = read_obu(unit, position)
            expect_type(obu_type, OBU_TILE_GROUP)
            group_payloads.append(payload)
            last_tile = peek_tile_group_end(frame, payload)
    for payload in group_payloads:
        tg_start, tg_end, group_tiles = read_tile_group(frame, payload, tile_size_bytes, in_frame_obu)
        if tg_start != len(tiles):
            raise ParseError(f"tile group starts at tile {tg_start}, tile {len(tiles)} expected")
        tiles += group_tiles
        group_ends.append(tg_end)
    if len(tiles) != frame.tiles:
        raise ParseError(f"{len(tiles)} tiles in a frame of {frame.tiles}")
    if group_ends != frame.group_ends:
        raise ParseError(f"tile groups end at {group_ends}, configured {frame.group_ends}")

    # check the width of the tile size fields
    if frame.tiles > 1:
        if frame.groups > 1:
            wanted = 2
        else:
            wanted = 1 if max(len(tile) for tile in tiles) <= 256 else 2
        if tile_size_bytes != wanted:
            raise ParseError(f"TileSizeBytes {tile_size_bytes}, {wanted} expected")
    return tiles, position


def peek_tile_group_end(frame, payload):
    """tg_end of a tile group OBU, which tells a decoder whether the frame's last tile group follows."""
    reader = BitReader(payload)
    if frame.tiles == 1 or not reader.f(1):
        return frame.tiles - 1
    reader.f(frame.tile_bits)
    return reader.f(frame.tile_bits)
