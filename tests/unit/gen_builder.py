#!/usr/bin/env python3
"""Writes the stream and expected outputs for tb/unit/parser_builder_tb.sv."""

import os
import random
import sys
import zlib

from lane_group_vectors import OP_REGISTER, OP_TABLE_WORD, CodeSet, fixed_set

CL_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

TYPE_CONFIG = 1
TYPE_HEADER = 2
TYPE_RUN = 3

DROP_AT_SET = 0
DROP_AFTER_HEADER = 1
DROP_IN_DECODE = 2


CASE_TEXT = """\
Stream parser and table builder unit case, run by tb/unit/parser_builder_tb.sv.

Nine tiles: fixed sets and dynamic sets whose headers come from zlib, a
header of every builder error (6 to 10, 7 also for a bad code-length code,
10 also for a run of code 16 past the last length),
a tile whose last words come after the next tile's configuration, words
past a tile's count, a stale run, packets of unknown type, a truncated
tile, and three drops (at a raised set, while a header waits in the
buffer, and while the builder reads code lengths).

The files other than stream.hex list what the parser and builder must
show: cfg.hex the configurations, words.hex the words taken from the word
FIFO with their tile seq, sets.hex each set with its number of writes,
writes.hex the bw_ writes in order, and control.hex the drops the bench
makes.
"""


class BitReader:
    def __init__(self, data, start=0):
        self.data = data
        self.position = start

    def bit(self):
        byte = self.position >> 3
        value = (self.data[byte] >> (self.position & 7)) & 1 if byte < len(self.data) else 0
        self.position += 1
        return value

    def bits(self, count):
        value = 0
        for k in range(count):
            value |= self.bit() << k
        return value


class BitWriter:
    def __init__(self):
        self.values = []

    def bits(self, value, count):
        for k in range(count):
            self.values.append((value >> k) & 1)

    def code(self, code, length):
        for k in reversed(range(length)):
            self.values.append((code >> k) & 1)

    def as_int(self):
        return sum(bit << k for k, bit in enumerate(self.values))


def canonical_codes(lengths):
    """Deflate's canonical codes; returns (codes, over-subscribed)."""
    count = [0] * 16
    for length in lengths:
        if length:
            count[length] += 1
    first = [0] * 16
    code = 0
    over = False
    for length in range(1, 16):
        code = (code + count[length - 1]) << 1 if length > 1 else 0
        first[length] = code
        if code + count[length] > (1 << length):
            over = True
    codes = {}
    next_code = first[:]
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = (next_code[length], length)
            next_code[length] += 1
    return codes, over


def decode_header(payload_bits):
    """Reference decode of the bits from HLIT on: (error, lit lengths, dist
    lengths, bits used)."""
    data = payload_bits.to_bytes(288, "little")
    reader = BitReader(data)
    error, lit, dist = decode_lengths(reader)
    return error, lit, dist, reader.position


def decode_lengths(reader):
    hlit = reader.bits(5)
    hdist = reader.bits(5)
    hclen = reader.bits(4)
    if hlit > 29 or hdist > 29:
        return 9, None, None
    cl_lengths = [0] * 19
    for k in range(hclen + 4):
        cl_lengths[CL_ORDER[k]] = reader.bits(3)
    cl_codes, over = canonical_codes(cl_lengths)
    if over:
        return 7, None, None
    lookup = {(length, code): symbol for symbol, (code, length) in cl_codes.items()}
    total = hlit + 257 + hdist + 1
    lengths = []
    while len(lengths) < total:
        code = 0
        symbol = None
        for length in range(1, 8):
            code = (code << 1) | reader.bit()
            if (length, code) in lookup:
                symbol = lookup[(length, code)]
                break
        if symbol is None:
            return 7, None, None
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                return 10, None, None
            value = lengths[-1]
            run = 3 + reader.bits(2)
        elif symbol == 17:
            value = 0
            run = 3 + reader.bits(3)
        else:
            value = 0
            run = 11 + reader.bits(7)
        if len(lengths) + run > total:
            return 10, None, None
        lengths.extend([value] * run)
    lit = lengths[:hlit + 257]
    dist = lengths[hlit + 257:]
    if lit[256] == 0:
        return 8, None, None
    if canonical_codes(lit)[1] or canonical_codes(dist)[1]:
        return 7, None, None
    return 0, lit, dist


def set_writes(lit, dist):
    """Register writes, then the table words in address order."""
    commands = CodeSet(lit, dist).commands()
    registers = [command for command in commands if command[0] == OP_REGISTER]
    words = [command for command in commands if command[0] == OP_TABLE_WORD]
    return registers + words


def fixed_lengths():
    code_set = fixed_set()
    return code_set.literal.lengths, code_set.distance.lengths


def rle(lengths):
    """Code-length symbols (symbol, extra value, extra bits) as zlib forms them."""
    symbols = []
    k = 0
    while k < len(lengths):
        value = lengths[k]
        run = 1
        while k + run < len(lengths) and lengths[k + run] == value:
            run += 1
        if value == 0 and run >= 11:
            take = min(run, 138)
            symbols.append((18, take - 11, 7))
        elif value == 0 and run >= 3:
            take = min(run, 10)
            symbols.append((17, take - 3, 3))
        elif value != 0 and run >= 4:
            symbols.append((value, 0, 0))
            take = 1 + min(run - 1, 6)
            symbols.append((16, take - 4, 2))
        else:
            take = 1
            symbols.append((value, 0, 0))
        k += take
    return symbols


def encode_header(hlit, hdist, symbols, cl_lengths=None, hclen=15):
    """Header bits from HLIT on. Every used code-length symbol gets 5 bits
    unless cl_lengths is given."""
    if cl_lengths is None:
        cl_lengths = [0] * 19
        for symbol, _, _ in symbols:
            cl_lengths[symbol] = 5
    codes, _ = canonical_codes(cl_lengths)
    writer = BitWriter()
    writer.bits(hlit, 5)
    writer.bits(hdist, 5)
    writer.bits(hclen, 4)
    for k in range(hclen + 4):
        writer.bits(cl_lengths[CL_ORDER[k]], 3)
    for symbol, extra, extra_bits in symbols:
        if symbol in codes:
            code, length = codes[symbol]
            writer.code(code, length)
        else:
            writer.bits(1, 1)
        writer.bits(extra, extra_bits)
    return writer.as_int(), len(writer.values)


def zlib_header(data, level=6):
    """Header bits of the first block of zlib's raw Deflate output."""
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, 9, zlib.Z_DEFAULT_STRATEGY)
    stream = compressor.compress(data) + compressor.flush()
    reader = BitReader(stream)
    reader.bits(1)
    block_type = reader.bits(2)
    assert block_type == 2, "zlib chose block type %d" % block_type
    # Take the header plus what follows up to the next beat edge, as the
    # encoder's packets would carry.
    bits = int.from_bytes(stream, "little") >> 3
    bits &= (1 << 2304) - 1
    used = decode_header(bits)[3]
    total_bits = (used + 255) // 256 * 256
    return bits & ((1 << total_bits) - 1), total_bits


def text_data(rng, size):
    words = ["the", "of", "texture", "mesh", "block", "lane", "and", "tile", "vertex",
             "a", "history", "copy", "round", "symbol", "is", "to", "in", "buffer"]
    out = []
    while sum(len(w) + 1 for w in out) < size:
        word = rng.choice(words)
        if rng.random() < 0.1:
            word = word.capitalize() + rng.choice([",", ".", ";"])
        out.append(word)
    return " ".join(out).encode()[:size]


class Stream:
    def __init__(self):
        self.beats = []
        self.configs = []
        self.words = []
        self.sets = []
        self.writes = []
        self.tile_ids = []
        self.headers = 0
        self.drops = []

    def packet(self, header, payload):
        self.beats.append(header)
        self.beats.extend(payload)

    def config(self, tile_id, size, words, base, policy):
        seq = len(self.tile_ids) % 4
        self.tile_ids.append(tile_id)
        header = TYPE_CONFIG | (tile_id << 16) | (size << 32) | (words << 48) | (base << 64) | (policy << 107)
        self.packet(header, [])
        self.configs.append((seq, tile_id, size, words, base, policy))
        return seq

    def header(self, block_type, final, bits=0, bit_count=0):
        payload = []
        beats = (bit_count + 255) // 256
        for k in range(beats):
            payload.append((bits >> (256 * k)) & ((1 << 256) - 1))
        header = TYPE_HEADER | (len(payload) << 4) | (final << 16) | (block_type << 17)
        self.packet(header, payload)
        self.headers += 1

    def expect_set(self, seq, final, error, lit=None, dist=None):
        writes = set_writes(lit, dist) if error == 0 else []
        self.sets.append((seq, final, error, len(writes)))
        self.writes.extend(writes)

    def run(self, tile_id, words, pad):
        payload = []
        for k in range(0, len(words), 8):
            beat = 0
            chunk = words[k:k + 8]
            for position in range(8):
                value = chunk[position] if position < len(chunk) else pad
                beat |= value << (32 * position)
            payload.append(beat)
        header = TYPE_RUN | (len(payload) << 4) | (tile_id << 16) | (len(words) << 32)
        self.packet(header, payload)

    def expect_words(self, seq, words):
        self.words.extend((seq, word) for word in words)


def dynamic_set(stream, seq, final, bits, bit_count, expected_error=0):
    error, lit, dist, _ = decode_header(bits)
    assert error == expected_error, (error, expected_error)
    stream.header(2, final, bits, bit_count)
    stream.expect_set(seq, final, error, lit, dist)


def zlib_set(stream, seq, final, data):
    dynamic_set(stream, seq, final, *zlib_header(data))


def fixed_set_packet(stream, seq, final):
    stream.header(1, final)
    stream.expect_set(seq, final, 0, *fixed_lengths())


def crafted(lit, dist, **changes):
    symbols = rle(lit + dist)
    return encode_header(changes.get("hlit", len(lit) - 257), changes.get("hdist", len(dist) - 1),
                         changes.get("symbols", symbols), changes.get("cl_lengths"))


def build(rng):
    stream = Stream()

    def run(tile_id, seq, count, kept=None, pad=0):
        """A run of fresh words, of which the first kept are expected."""
        words = [rng.getrandbits(32) for _ in range(count)]
        stream.run(tile_id, words, pad)
        if seq is not None:
            stream.expect_words(seq, words[:count if kept is None else kept])

    # tile 0: fixed block, then a dynamic block from zlib, 20 words
    seq = stream.config(0x0100, 4096, 20, 0x123456789AB, 0)
    fixed_set_packet(stream, seq, 0)
    run(0x0100, seq, 12, pad=0xDEADBEEF)
    zlib_set(stream, seq, 1, text_data(rng, 3000))

    # tile 1 is configured and its header sent before tile 0's last words
    next_seq = stream.config(0x0101, 32768, 30, 0x00000001000, 1)
    zlib_set(stream, next_seq, 1, bytes(rng.choice([0, 0, 0, 1, 2, 255, 128, 64]) ^ (k & 0x0F)
                                        for k in range(6000)))

    # 13 words for the last 8 of tile 0, then a stale run of tile 0
    run(0x0100, seq, 13, kept=8, pad=0xDEADBEEF)
    run(0x0100, None, 3)

    # packets of unknown type are skipped with their payload
    stream.packet(5 | (2 << 4), [rng.getrandbits(256), rng.getrandbits(256)])
    stream.packet(0, [])

    # tile 1 is truncated to 10 of 30 words by tile 2's run
    run(0x0101, next_seq, 10)

    # tile 2: every builder error, then a dynamic block with all byte values,
    # its 40 words split around that header
    seq = stream.config(0x0102, 1697, 40, 0x7FFFFFFFFFF, 1)
    stream.header(0, 0)
    stream.expect_set(seq, 0, 6)
    stream.header(3, 0)
    stream.expect_set(seq, 0, 6)
    lit, dist = fixed_lengths()
    lit = lit[:286]
    dist = dist[:30]
    over = [1, 1, 1] + [0] * 253 + [2] + [0] * 29
    dynamic_set(stream, seq, 0, *crafted(over, [1]), expected_error=7)
    no_end = [9] * 256 + [0] + [9] * 29
    dynamic_set(stream, seq, 0, *crafted(no_end, [5] * 30), expected_error=8)
    dynamic_set(stream, seq, 0, *crafted(lit, dist, hlit=30), expected_error=9)
    dynamic_set(stream, seq, 0, *crafted(lit, dist, hdist=30), expected_error=9)
    overrun = rle(lit + dist)[:-1] + [(18, 127, 7)]
    dynamic_set(stream, seq, 0, *crafted(lit, dist, symbols=overrun), expected_error=10)
    # a repeat of the last length (code 16, three times) that ends two lengths past the last
    overrun_16 = rle(lit + dist)[:-1] + [(16, 0, 2)]
    dynamic_set(stream, seq, 0, *crafted(lit, dist, symbols=overrun_16), expected_error=10)
    repeat_first = [(16, 0, 2)] + rle(lit + dist)
    dynamic_set(stream, seq, 0, *crafted(lit, dist, symbols=repeat_first), expected_error=10)
    cl_over = [1] * 19
    dynamic_set(stream, seq, 0, *crafted(lit, dist, cl_lengths=cl_over), expected_error=7)
    cl_missing = [0] * 19
    cl_missing[8] = 1
    dynamic_set(stream, seq, 0, *crafted(lit, dist, cl_lengths=cl_missing), expected_error=7)
    run(0x0102, seq, 17)
    zlib_set(stream, seq, 1, bytes(range(256)) * 4 + bytes(rng.getrandbits(8) for _ in range(3000)))
    run(0x0102, seq, 23)

    # tile 3: dropped once its first set is raised; its words and its next
    # header must disappear
    seq = stream.config(0x0103, 500, 24, 0, 1)
    sparse = [0] * 286
    for symbol in (65, 66, 67, 256, 257):
        sparse[symbol] = 3
    sparse[258] = 2
    dynamic_set(stream, seq, 0, *crafted(sparse, [1] + [0] * 29))
    stream.drops.append((DROP_AT_SET, len(stream.sets) - 1, seq))
    run(0x0103, None, 24)
    stream.header(2, 1, *zlib_header(text_data(rng, 2000)))

    # tile 4: fixed block after the drop, sequence number wraps to 0
    seq = stream.config(0x0104, 64, 8, 0x55, 0)
    fixed_set_packet(stream, seq, 1)
    run(0x0104, seq, 8)

    # tile 5: dropped five cycles after its first header has gone to the
    # builder, while that header still waits in the buffer
    seq = stream.config(0x0105, 32768, 16, 0x40, 1)
    stream.header(2, 0, *zlib_header(bytes(range(256)) * 2 + text_data(rng, 2000)))
    stream.drops.append((DROP_AFTER_HEADER, stream.headers - 1, seq))
    run(0x0105, None, 16)
    stream.header(1, 1)

    # tile 6: normal again
    seq = stream.config(0x0106, 100, 9, 0x41, 0)
    zlib_set(stream, seq, 1, text_data(rng, 1500))
    run(0x0106, seq, 9)

    # tile 7: dropped while the builder reads the code lengths of its header
    seq = stream.config(0x0107, 2000, 12, 0x42, 1)
    stream.header(2, 1, *zlib_header(text_data(rng, 2500) + bytes(range(0, 256, 3))))
    stream.drops.append((DROP_IN_DECODE, stream.headers - 1, seq))
    run(0x0107, None, 12)

    # tile 8: fixed block to finish
    seq = stream.config(0x0108, 32, 3, 0x43, 0)
    fixed_set_packet(stream, seq, 1)
    run(0x0108, seq, 3)
    return stream


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "cases", "unit_builder")
    os.makedirs(folder, exist_ok=True)
    stream = build(random.Random(1))

    def write(name, comment, lines):
        with open(os.path.join(folder, name), "w") as out:
            out.write("# %s\n" % comment)
            for line in lines:
                out.write(line + "\n")

    with open(os.path.join(folder, "case.txt"), "w") as out:
        out.write(CASE_TEXT)
    write("stream.hex", "input beats", ["%064x" % beat for beat in stream.beats])
    write("cfg.hex", "seq tile_id size words base policy",
          ["%x %04x %04x %04x %011x %x" % c for c in stream.configs])
    write("words.hex", "seq word", ["%x %08x" % w for w in stream.words])
    write("sets.hex", "seq final error writes", ["%x %x %x %x" % s for s in stream.sets])
    write("writes.hex", "op addr data", ["%x %02x %016x" % w for w in stream.writes])
    write("control.hex", "drops: 0 when set N is raised, 1 five cycles after header N is taken, "
          "2 once header N is being decoded; N; tile seq",
          ["%x %x %x" % drop for drop in stream.drops])


if __name__ == "__main__":
    main()
