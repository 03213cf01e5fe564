# Tile lane

from range_coder import RangeEncoder, CarryResolver, adapt_row, check_icdf, resolve_carries
from symbol_decoder import SymbolDecoder, ConformanceError

COMMAND_SYMBOL = 0
COMMAND_LITERAL = 1
COMMAND_ROW_LOAD = 2
COMMAND_TILE_END = 3

ROW_DATA_WORDS = 8
TILE_BYTES_MAX = 8192
LITERAL_ROW = [16384] + [0] * 15


class LaneError(Exception):
    pass


# decode link words

def command_of(word):
    return (word >> 30) & 3


def symbol_fields(word):
    """Context, alphabet size, symbol and adapt flag of a symbol word, clamped."""
    context = word & 0xFF
    value = (word >> 8) & 0xF
    size = ((word >> 12) & 0xF) + 1
    if size < 2:
        size = 2
    if value > size - 1:
        value = size - 1
    adapt = (word >> 16) & 1
    return context, size, value, adapt


def literal_fields(word):
    count = ((word >> 16) & 0xF) + 1
    value = word & ((1 << count) - 1)
    return value, count


# encode link words

def symbol_word(context, value, size, adapt=True, spare=0):
    """Symbol word; spare fills the bits the link ignores (29:17)."""
    return ((COMMAND_SYMBOL << 30) | ((spare & 0x1FFF) << 17) | (int(bool(adapt)) << 16)
            | (((size - 1) & 0xF) << 12) | ((value & 0xF) << 8) | (context & 0xFF))


def literal_word(value, count, spare=0):
    """Literal word; spare fills bits 29:20."""
    return (COMMAND_LITERAL << 30) | ((spare & 0x3FF) << 20) | (((count - 1) & 0xF) << 16) | (value & 0xFFFF)


def row_load_words(context, row, spare=0):
    """Row load command and its eight data words; spare fills bits 29:8."""
    words = [(COMMAND_ROW_LOAD << 30) | ((spare & 0x3FFFFF) << 8) | (context & 0xFF)]
    for k in range(ROW_DATA_WORDS):
        words.append(((row[2 * k + 1] & 0xFFFF) << 16) | (row[2 * k] & 0xFFFF))
    return words


def tile_end_word(spare=0):
    return (COMMAND_TILE_END << 30) | (spare & 0x3FFFFFFF)


class TileRecord:
    """A closed tile: its report and, unless it overflowed, its bytes."""

    def __init__(self, index, overflow, data, operations, start_rows):
        self.index = index
        self.overflow = overflow
        self.data = data
        self.size = 0 if overflow else len(data)
        self.operations = operations
        self.start_rows = start_rows


class Lane:
    """Lane model fed one link word at a time; rows persist across tiles."""

    def __init__(self, check=True):
        self.check = check
        self.rows = {}
        self.tiles = []
        self.state = "code"
        self.load_context = 0
        self.load_data = []
        self.open_tile()

    def open_tile(self):
        self.encoder = RangeEncoder()
        self.resolver = CarryResolver()
        self.resolved = 0
        self.tile_bytes = bytearray()
        self.operations = []
        self.start_rows = {context: list(row) for context, row in self.rows.items()}
        self.touched = set()

    def row_of(self, context, size):
        if context not in self.rows:
            raise LaneError(f"tile {len(self.tiles)}: context {context} is used before it was loaded")
        row = self.rows[context]
        try:
            check_icdf(row, size)
        except ValueError as error:
            raise LaneError(f"tile {len(self.tiles)}: context {context}: {error}") from None
        return row

    def take(self, word):
        """Take one link word; return a TileRecord when the tile reports."""
        if not 0 <= word < 1 << 32:
            raise LaneError(f"link word {word:#x} is not 32 bits")
        if self.state == "load":
            return self.take_row_data(word)
        if self.state != "code":
            return self.discard(word)

        command = command_of(word)
        if command == COMMAND_SYMBOL:
            context, size, value, adapt = symbol_fields(word)
            row = self.row_of(context, size)
            self.encoder.encode(row, size, value)
            if adapt:
                adapt_row(row, size, value)
            self.operations.append(("symbol", context, size, value, adapt))
            self.touched.add(context)
            return self.resolve()
        if command == COMMAND_LITERAL:
            value, count = literal_fields(word)
            self.operations.append(("literal", value, count))
            for bit_index in range(count - 1, -1, -1):
                self.encoder.encode(LITERAL_ROW, 2, (value >> bit_index) & 1)
                record = self.resolve()
                if record:
                    return record
            return None
        if command == COMMAND_ROW_LOAD:
            self.state = "load"
            self.load_context = word & 0xFF
            self.load_data = []
            return None
        return self.close()

    def take_row_data(self, word):
        self.load_data.append(word)
        if len(self.load_data) < ROW_DATA_WORDS:
            return None
        row = []
        for data in self.load_data:
            row.append(data & 0xFFFF)
            row.append(data >> 16)
        self.rows[self.load_context] = row
        self.operations.append(("load", self.load_context, list(row)))
        self.touched.add(self.load_context)
        self.state = "code"
        return None

    def resolve(self):
        """Pass new values through the carry resolver; report an overflow at value 8,193."""
        values = self.encoder.values
        while self.resolved < len(values):
            try:
                self.tile_bytes.extend(self.resolver.push(values[self.resolved]))
            except ValueError as error:
                raise LaneError(f"tile {len(self.tiles)}, byte {self.resolved}: {error}") from None
            self.resolved += 1
        if len(values) > TILE_BYTES_MAX:
            record = TileRecord(len(self.tiles), True, b"", self.operations, self.start_rows)
            self.tiles.append(record)
            self.state = "discard"
            return record
        return None

    def discard(self, word):
        if self.state == "discard_load":
            self.load_data.append(word)
            if len(self.load_data) == ROW_DATA_WORDS:
                self.state = "discard"
            return None
        command = command_of(word)
        if command == COMMAND_ROW_LOAD:
            self.state = "discard_load"
            self.load_data = []
            self.touched.add(word & 0xFF)
        elif command == COMMAND_SYMBOL:
            self.touched.add(word & 0xFF)
        elif command == COMMAND_TILE_END:
            self.end_overflowed_tile()
        return None

    def end_overflowed_tile(self):
        # Rows that the tile adapts or loads around its overflow may or may not be written
        # in the lane, so the model forgets every row the tile used and a later use
        # without a reload fails.
        for context in self.touched:
            self.rows.pop(context, None)
        self.state = "code"
        self.open_tile()

    def close(self):
        values = self.encoder.flush()
        record = self.resolve()
        if record:
            self.end_overflowed_tile()
            return record
        self.tile_bytes.extend(self.resolver.finish())
        data = bytes(self.tile_bytes)
        try:
            reference = resolve_carries(values)
        except ValueError as error:
            raise LaneError(f"tile {len(self.tiles)}: {error}") from None
        if data != reference:
            raise LaneError(f"tile {len(self.tiles)}: streaming carry resolution differs from the reference")
        record = TileRecord(len(self.tiles), False, data, self.operations, self.start_rows)
        if self.check:
            check_round_trip(record, self.rows)
        self.tiles.append(record)
        self.open_tile()
        return record

    def idle(self):
        """True when the lane is between tiles with nothing queued for the next one."""
        return self.state == "code" and not self.operations


# check tiles with the AV1 symbol decoder

def to_cdf(row):
    return [(1 << 15) - entry for entry in row[:15]] + [row[15]]


def from_cdf(cdf_row):
    return [(1 << 15) - entry for entry in cdf_row[:15]] + [cdf_row[15]]


def check_round_trip(record, end_rows):
    """Decode a closed tile and compare symbols and rows with what was coded."""
    where = f"tile {record.index}"
    decoder_rows = {context: to_cdf(row) for context, row in record.start_rows.items()}
    try:
        decoder = SymbolDecoder(record.data)
        for number, operation in enumerate(record.operations):
            if operation[0] == "load":
                decoder_rows[operation[1]] = to_cdf(operation[2])
            elif operation[0] == "literal":
                _, value, count = operation
                decoded = decoder.read_literal(count)
                if decoded != value:
                    raise LaneError(f"{where}, operation {number}: literal {decoded:#x} decoded, {value:#x} coded")
            else:
                _, context, size, value, adapt = operation
                cdf_row = decoder_rows[context]
                cdf = cdf_row[:size - 1] + [1 << 15, cdf_row[15]]
                decoded = decoder.read_symbol(cdf, update=bool(adapt))
                cdf_row[:size - 1] = cdf[:size - 1]
                cdf_row[15] = cdf[size]
                if decoded != value:
                    raise LaneError(f"{where}, operation {number}: symbol {decoded} decoded, {value} coded "
                                    f"(context {context}, alphabet {size})")
        decoder.exit_symbol()
    except ConformanceError as error:
        raise LaneError(f"{where}: decoder: {error}") from None
    except IndexError:
        raise LaneError(f"{where}: decoder read past the end of the tile") from None
    for context, cdf_row in decoder_rows.items():
        if from_cdf(cdf_row) != end_rows.get(context):
            raise LaneError(f"{where}: row of context {context} differs between coder and decoder")


def code_lane(words, check=True):
    """Run one lane's link words; return its tile records."""
    lane = Lane(check)
    for number, word in enumerate(words):
        try:
            lane.take(word)
        except LaneError as error:
            raise LaneError(f"word {number}: {error}") from None
    if not lane.idle():
        raise LaneError("the words end inside a tile")
    return lane.tiles
