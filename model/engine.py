from tables import (INIT_TABLES, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS,
                    init_state, init_table_index)

REGULAR = 0
BYPASS = 1
TERMINATE = 2


class OutOfData(Exception):
    pass


def init_contexts(slice_type, cabac_init_idc, slice_qp):
    table = INIT_TABLES[init_table_index(slice_type, cabac_init_idc)]
    states = [0] * 460
    mps = [0] * 460
    for ctx, (m, n) in enumerate(table):
        states[ctx], mps[ctx] = init_state(m, n, slice_qp)
    return states, mps


class BitReader:
    def __init__(self, data, limit_bits=None):
        self.data = bytes(data)
        self.pos = 0
        self.limit = len(self.data) * 8 if limit_bits is None else limit_bits

    def bit(self):
        if self.pos >= self.limit:
            raise OutOfData()
        value = (self.data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1
        self.pos += 1
        return value

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def byte_aligned(self):
        return self.pos & 7 == 0


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.count = 0

    def put(self, bit):
        self.acc = (self.acc << 1) | bit
        self.count += 1
        if self.count == 8:
            self.out.append(self.acc)
            self.acc = 0
            self.count = 0

    def put_bits(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.put((value >> shift) & 1)

    @property
    def bit_length(self):
        return len(self.out) * 8 + self.count

    def byte_aligned(self):
        return self.count == 0

    def data(self):
        out = bytearray(self.out)
        if self.count:
            out.append(self.acc << (8 - self.count))
        return bytes(out)


class Decoder:
    """Decoding engine over a bit reader; every bin can be traced."""

    def __init__(self, reader, states, mps, trace=None):
        self.reader = reader
        self.state = states
        self.mps = mps
        self.trace = trace
        self.bins = 0
        self.range = 0
        self.offset = 0

    def start(self):
        self.range = 510
        self.offset = self.reader.bits(9)

    def decision(self, ctx):
        state = self.state[ctx]
        mps = self.mps[ctx]
        lps = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        rng = self.range - lps
        offset = self.offset
        if offset >= rng:
            value = 1 - mps
            offset -= rng
            rng = lps
            if state == 0:
                mps = 1 - mps
            state = TRANS_IDX_LPS[state]
        else:
            value = mps
            state = TRANS_IDX_MPS[state]
        while rng < 256:
            rng <<= 1
            offset = (offset << 1) | self.reader.bit()
        self.range = rng
        self.offset = offset
        self.state[ctx] = state
        self.mps[ctx] = mps
        self._count(REGULAR, ctx, value)
        return value

    def bypass(self):
        offset = (self.offset << 1) | self.reader.bit()
        if offset >= self.range:
            value = 1
            offset -= self.range
        else:
            value = 0
        self.offset = offset
        self._count(BYPASS, None, value)
        return value

    def terminate(self):
        rng = self.range - 2
        if self.offset >= rng:
            self.range = rng
            self._count(TERMINATE, None, 1)
            return 1
        offset = self.offset
        while rng < 256:
            rng <<= 1
            offset = (offset << 1) | self.reader.bit()
        self.range = rng
        self.offset = offset
        self._count(TERMINATE, None, 0)
        return 0

    def _count(self, kind, ctx, value):
        self.bins += 1
        if self.trace is not None:
            self.trace.bin(kind, ctx, value)


class Encoder:
    """Encoding engine of clause 9.3.4.2 writing into a bit writer."""

    def __init__(self, writer, states, mps, trace=None):
        self.writer = writer
        self.state = states
        self.mps = mps
        self.trace = trace
        self.bins = 0
        self.start()

    def start(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def _put(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.writer.put(bit)
        while self.outstanding:
            self.writer.put(1 - bit)
            self.outstanding -= 1

    def _renorm(self):
        while self.range < 256:
            if self.low < 256:
                self._put(0)
            elif self.low >= 512:
                self.low -= 512
                self._put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, value):
        state = self.state[ctx]
        mps = self.mps[ctx]
        lps = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps
        if value != mps:
            self.low += self.range
            self.range = lps
            if state == 0:
                self.mps[ctx] = 1 - mps
            self.state[ctx] = TRANS_IDX_LPS[state]
        else:
            self.state[ctx] = TRANS_IDX_MPS[state]
        self._renorm()
        self._count(REGULAR, ctx, value)
        return value

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self._count(BYPASS, None, value)
        return value

    def terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self.flush()
        else:
            self._renorm()
        self._count(TERMINATE, None, value)
        return value

    def flush(self):
        self.range = 2
        self._renorm()
        self._put((self.low >> 9) & 1)
        self.writer.put_bits(((self.low >> 7) & 3) | 1, 2)

    def _count(self, kind, ctx, value):
        self.bins += 1
        if self.trace is not None:
            self.trace.bin(kind, ctx, value)
