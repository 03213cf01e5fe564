# Length resolver and packer

OBU_SEQUENCE_HEADER = 1
OBU_TEMPORAL_DELIMITER = 2
OBU_FRAME_HEADER = 3
OBU_TILE_GROUP = 4
OBU_FRAME = 6

# tile size fields hold the size minus this
TILE_SIZE_OFFSET = 1


def obu_header(obu_type):
    return (obu_type << 3) | 0x02


def leb128(value):
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def tile_size_bytes(frame, sizes):
    if frame.groups > 1:
        return 2
    return 1 if max(sizes) - 1 < 256 else 2


def group_header_bytes(frame):
    return 1 if frame.tile_bits <= 3 else 2


def resolved_obu_size(frame, sizes, group):
    """OBU size as the length resolver forms it, from the tile sizes alone."""
    first, last = frame.group_range(group)
    total = sum(sizes[first:last + 1])
    if frame.groups > 1:
        return group_header_bytes(frame) + 2 * (last - first) + total
    header = 1 if frame.tiles > 1 else 0
    return frame.frm_len + header + tile_size_bytes(frame, sizes) * (frame.tiles - 1) + total


def patch_frame_header(frame, tsb):
    payload = bytearray(frame.frm_payload)
    if frame.tiles > 1:
        value = tsb - 1
        for offset, bit in enumerate(((value >> 1) & 1, value & 1)):
            position = frame.tsb_pos + offset
            mask = 0x80 >> (position & 7)
            if bit:
                payload[position >> 3] |= mask
            else:
                payload[position >> 3] &= ~mask & 0xFF
    return bytes(payload)


def tile_group_header(frame, first, last):
    if frame.tiles == 1:
        return b""
    if frame.groups == 1:
        return b"\x00"
    bits = (1 << (2 * frame.tile_bits)) | (first << frame.tile_bits) | last
    length = 1 + 2 * frame.tile_bits
    width = group_header_bytes(frame)
    return (bits << (8 * width - length)).to_bytes(width, "big")


def tile_group(frame, tiles, first, last, tsb):
    """Header, then each tile's data, led by its size field unless it is the group's last."""
    out = bytearray(tile_group_header(frame, first, last))
    for tile in range(first, last + 1):
        if tile < last:
            field = (len(tiles[tile]) - TILE_SIZE_OFFSET) & ((1 << (8 * tsb)) - 1)
            out += field.to_bytes(tsb, "little")
        out += tiles[tile]
    return bytes(out)


def pack_temporal_unit(frame, tiles, continues=False):
    """Bytes of one frame from the frame and its tiles' bytes. A frame that starts a temporal unit
    leads with the temporal delimiter and, if it has one, the sequence header. A frame that
    continues an open unit has neither, whatever its seq_hdr."""
    sizes = [len(tile) for tile in tiles]
    tsb = tile_size_bytes(frame, sizes)
    frame_header = patch_frame_header(frame, tsb)
    out = bytearray()
    if not continues:
        out += bytes([obu_header(OBU_TEMPORAL_DELIMITER), 0])
        if frame.seq_hdr:
            out += bytes([obu_header(OBU_SEQUENCE_HEADER)]) + leb128(frame.seq_len) + frame.seq_payload

    # write a frame OBU, or a frame header OBU and one tile group OBU a group
    if frame.groups == 1:
        payload = frame_header + tile_group(frame, tiles, 0, frame.tiles - 1, tsb)
        parts = [(OBU_FRAME, payload, resolved_obu_size(frame, sizes, 0))]
    else:
        parts = [(OBU_FRAME_HEADER, frame_header, frame.frm_len)]
        for group in range(frame.groups):
            first, last = frame.group_range(group)
            payload = tile_group(frame, tiles, first, last, tsb)
            parts.append((OBU_TILE_GROUP, payload, resolved_obu_size(frame, sizes, group)))
    for obu_type, payload, size in parts:
        if size != len(payload):
            raise AssertionError(f"resolved OBU size {size} differs from the payload, {len(payload)} bytes")
        out += bytes([obu_header(obu_type)]) + leb128(size) + payload
    return bytes(out)
