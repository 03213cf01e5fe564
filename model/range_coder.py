# Lane range coder and adaptation

EC_PROB_SHIFT = 6
EC_MIN_PROB = 4

PROBABILITY_TOP = 32768
FLUSH_MASK = 0x3FFF


def floor_log2(value):
    return value.bit_length() - 1


def code_interval(rng, icdf, size, symbol):
    """Return the increment of low and the new range, before normalization."""
    last = size - 1
    fl = PROBABILITY_TOP if symbol == 0 else icdf[symbol - 1]
    fh = 0 if symbol == last else icdf[symbol]
    v = (((rng >> 8) * (fh >> EC_PROB_SHIFT)) >> (7 - EC_PROB_SHIFT)) + EC_MIN_PROB * (last - symbol)
    if symbol > 0:
        u = (((rng >> 8) * (fl >> EC_PROB_SHIFT)) >> (7 - EC_PROB_SHIFT)) + EC_MIN_PROB * (last - symbol + 1)
        return rng - u, u - v
    return 0, rng - v


def check_icdf(icdf, size):
    """Raise ValueError unless entries 0 to size-2 form an inverse CDF the coder can use."""
    previous = PROBABILITY_TOP - 1
    for index in range(size - 1):
        entry = icdf[index]
        if entry < 0 or entry > previous:
            raise ValueError(f"entry {index} = {entry:#06x} is not a non-increasing Q15 value below 0x8000 "
                             f"for an alphabet of {size}")
        previous = entry


def adapt_row(row, size, symbol):
    """Adapt entries 0 to size-2 and the count (entry 15) after coding symbol."""
    count = row[15]
    rate = 3 + (count > 15) + (count > 31) + min(floor_log2(size), 2)
    for index in range(size - 1):
        if index < symbol:
            row[index] += (PROBABILITY_TOP - row[index]) >> rate
        else:
            row[index] -= row[index] >> rate
    if count < 32:
        row[15] = count + 1


class RangeEncoder:
    """Encoder state of one tile; values holds the emitted values, carries unresolved."""

    def __init__(self):
        self.low = 0
        self.rng = 0x8000
        self.cnt = -9
        self.values = []

    def encode(self, icdf, size, symbol):
        increment, rng = code_interval(self.rng, icdf, size, symbol)
        self.normalize(self.low + increment, rng)

    def normalize(self, low, rng):
        d = 15 - floor_log2(rng)
        s_bits = self.cnt + d
        if s_bits >= 0:
            c = self.cnt + 16
            if s_bits >= 8:
                self.values.append(low >> c)
                low &= (1 << c) - 1
                c -= 8
            self.values.append(low >> c)
            low &= (1 << c) - 1
            s_bits = c + d - 24
        self.low = low << d
        self.rng = rng << d
        self.cnt = s_bits

    def flush_count(self):
        """Number of values the flush would emit now."""
        count = 0
        s_bits = self.cnt + 10
        while s_bits > 0:
            count += 1
            s_bits -= 8
        return count

    def flushed_size(self):
        return len(self.values) + self.flush_count()

    def flush(self):
        e = ((self.low + FLUSH_MASK) & ~FLUSH_MASK) | (FLUSH_MASK + 1)
        s_bits = self.cnt + 10
        c = self.cnt + 16
        while s_bits > 0:
            self.values.append(e >> c)
            e &= (1 << c) - 1
            s_bits -= 8
            c -= 8
        return self.values


def resolve_carries(values):
    """Bytes of a tile: each value's bits above bit 7 added into the bytes before it."""
    data = bytearray(len(values))
    carry = 0
    for index in range(len(values) - 1, -1, -1):
        total = values[index] + carry
        data[index] = total & 0xFF
        carry = total >> 8
    if carry:
        raise ValueError("carry out of the first byte of the tile")
    return bytes(data)


class CarryResolver:
    """One pending byte and a count of 0xFF bytes behind it, as the lane holds them."""

    def __init__(self):
        self.pending = None
        self.run = 0

    def push(self, value):
        """Take one emitted value and return the bytes that become final."""
        if value > 0x1FF or value < 0:
            raise ValueError(f"emitted value {value:#x} is wider than nine bits")
        released = []

        # Add the carry to the pending byte and turn the run into zero bytes. The last zero
        # stays pending, because a later carry through a new 0xFF byte would reach it.
        if value >> 8:
            if self.pending is None or self.pending == 0xFF:
                raise ValueError("carry with no byte to take it")
            if self.run:
                released.append(self.pending + 1)
                released.extend([0x00] * (self.run - 1))
                self.pending = 0x00
                self.run = 0
            else:
                self.pending += 1

        # queue the new byte
        byte = value & 0xFF
        if self.pending is None:
            self.pending = byte
        elif byte == 0xFF:
            self.run += 1
        else:
            released.append(self.pending)
            released.extend([0xFF] * self.run)
            self.pending = byte
            self.run = 0
        return released

    def finish(self):
        released = []
        if self.pending is not None:
            released.append(self.pending)
            released.extend([0xFF] * self.run)
        self.pending = None
        self.run = 0
        return released


def carry_runs(values):
    """Lengths of the 0xFF runs that a carry turns into zero bytes, in order."""
    runs = []
    run = 0
    for value in values:
        if value >> 8:
            if run:
                runs.append(run)
            run = 1 if value == 0x1FF else 0
        elif value == 0xFF:
            run += 1
        else:
            run = 0
    return runs
