# ============================================================================
# bool_coder.py : VP9 boolean encoder and decoder
# ============================================================================


def split_of(bool_range, probability):
    return 1 + (((bool_range - 1) * probability) >> 8)


class BoolEncoder:
    """VP9 boolean encoder without the marker bit.

    The low end of the interval is kept as one unbounded integer, so carries
    need no byte buffer. The 32 zero decisions of the VP9 flush push every
    significant bit of it into the output.
    """

    def __init__(self):
        self.low = 0
        self.range = 255
        self.shifts = 0
        self.decisions = 0

    def write(self, bit, probability):
        assert 1 <= probability <= 255
        split = split_of(self.range, probability)
        if bit:
            self.low += split
            self.range -= split
        else:
            self.range = split
        while self.range < 128:
            self.range <<= 1
            self.low <<= 1
            self.shifts += 1
        self.decisions += 1

    def write_literal(self, value, bits):
        for index in range(bits - 1, -1, -1):
            self.write((value >> index) & 1, 128)

    def finish(self):
        """Flush as VP9 does and return the coded bytes."""
        for _ in range(32):
            self.write(0, 128)
        self.decisions -= 32
        total_bits = self.shifts + 8
        length = (total_bits + 7) // 8
        value = self.low << (8 * length - total_bits)
        return value.to_bytes(length, "big")


class DataRanOut(Exception):
    pass


class BoolDecoder:
    """VP9 boolean decoder over a tile's data of data_bits bits.

    A decision is made only while at least 7 bits remain after the window's
    top 8 bits. Otherwise DataRanOut is raised and the state is left as it was.
    """

    def __init__(self, data, data_bits=None):
        self.data = data
        self.data_bits = 8 * len(data) if data_bits is None else data_bits
        self.range = 255
        self.position = 0
        self.value = self._bit_field(0, 8)
        self.decisions = 0

    def _bit(self, index):
        if index >= self.data_bits or index // 8 >= len(self.data):
            return 0
        return (self.data[index // 8] >> (7 - index % 8)) & 1

    def _bit_field(self, start, bits):
        value = 0
        for index in range(start, start + bits):
            value = value << 1 | self._bit(index)
        return value

    def due(self):
        return self.data_bits - (self.position + 8) >= 7

    def read(self, probability):
        if not self.due():
            raise DataRanOut()
        split = split_of(self.range, probability)
        if self.value >= split:
            bit = 1
            self.value -= split
            self.range -= split
        else:
            bit = 0
            self.range = split
        while self.range < 128:
            self.value = (self.value << 1) | self._bit(self.position + 8)
            self.range <<= 1
            self.position += 1
        self.decisions += 1
        return bit

    def read_literal(self, bits):
        value = 0
        for _ in range(bits):
            value = value << 1 | self.read(128)
        return value
