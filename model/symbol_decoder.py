# AV1 symbol decoder
#
# Written from the AV1 Bitstream and Decoding Process Specification, section 8.2. CDF
# arrays are in the form used there: rising values, 32768 for the last symbol, then the
# adaptation count.

EC_PROB_SHIFT = 6
EC_MIN_PROB = 4


class ConformanceError(Exception):
    pass


def floor_log2(value):
    return value.bit_length() - 1


class SymbolDecoder:

    def __init__(self, data):
        self.data = bytes(data)
        self.position = 0
        self.init_symbol(len(self.data))

    def f(self, count):
        value = 0
        for _ in range(count):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def bit_at(self, position):
        if position < 0 or position >= 8 * len(self.data):
            raise ConformanceError(f"bit {position} is outside the tile")
        return (self.data[position >> 3] >> (7 - (position & 7))) & 1

    def init_symbol(self, size):
        if size < 1:
            raise ConformanceError("tile of zero bytes")
        num_bits = min(size * 8, 15)
        buf = self.f(num_bits)
        padded_buf = buf << (15 - num_bits)
        self.symbol_value = ((1 << 15) - 1) ^ padded_buf
        self.symbol_range = 1 << 15
        self.symbol_max_bits = 8 * size - 15

    def read_symbol(self, cdf, update=True):
        n = len(cdf) - 1
        if cdf[n - 1] != 1 << 15:
            raise ConformanceError("CDF does not end at 32768")

        # find the symbol
        cur = self.symbol_range
        symbol = -1
        while True:
            symbol += 1
            prev = cur
            f = (1 << 15) - cdf[symbol]
            cur = ((self.symbol_range >> 8) * (f >> EC_PROB_SHIFT)) >> (7 - EC_PROB_SHIFT)
            cur += EC_MIN_PROB * (n - symbol - 1)
            if self.symbol_value >= cur:
                break
        self.symbol_range = prev - cur
        self.symbol_value = self.symbol_value - cur

        # renormalize
        bits = 15 - floor_log2(self.symbol_range)
        self.symbol_range = self.symbol_range << bits
        num_bits = min(bits, max(0, self.symbol_max_bits))
        new_data = self.f(num_bits)
        padded_data = new_data << (bits - num_bits)
        self.symbol_value = padded_data ^ (((self.symbol_value + 1) << bits) - 1)
        self.symbol_max_bits = self.symbol_max_bits - bits

        # update the CDF
        if update:
            rate = 3 + (cdf[n] > 15) + (cdf[n] > 31) + min(floor_log2(n), 2)
            tmp = 0
            for i in range(n - 1):
                tmp = (1 << 15) if i == symbol else tmp
                if tmp < cdf[i]:
                    cdf[i] -= (cdf[i] - tmp) >> rate
                else:
                    cdf[i] += (tmp - cdf[i]) >> rate
            cdf[n] += cdf[n] < 32
        return symbol

    def read_bool(self):
        cdf = [1 << 14, 1 << 15, 0]
        return self.read_symbol(cdf, update=False)

    def read_literal(self, count):
        x = 0
        for _ in range(count):
            x = 2 * x + self.read_bool()
        return x

    def exit_symbol(self):
        if self.symbol_max_bits < -14:
            raise ConformanceError(f"SymbolMaxBits is {self.symbol_max_bits} at exit")
        trailing_bit_position = self.position - min(15, self.symbol_max_bits + 15)
        self.position += max(0, self.symbol_max_bits)
        padding_end_position = self.position
        if self.bit_at(trailing_bit_position) != 1:
            raise ConformanceError(f"trailing bit at {trailing_bit_position} is not 1")
        for position in range(trailing_bit_position + 1, padding_end_position):
            if self.bit_at(position) != 0:
                raise ConformanceError(f"padding bit at {position} is not 0")
        if padding_end_position != 8 * len(self.data):
            raise ConformanceError(f"padding ends at bit {padding_end_position} of {8 * len(self.data)}")
