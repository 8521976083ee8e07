#!/usr/bin/env python3
"""Write the lane group unit case into tests/cases/unit_lane/."""

import os
import random
import sys

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 28)]

OP_TABLE_WORD = 0
OP_REGISTER = 1
OP_SWAP = 2
OP_LANE_START = 3
OP_ABORT = 5

LANES = 4


class Alphabet:
    """Canonical code of one alphabet, with its limit and base registers."""

    def __init__(self, lengths):
        self.lengths = lengths
        count = [0] * 16
        for length in lengths:
            if length:
                count[length] += 1
        first = [0] * 16
        code = 0
        for length in range(1, 16):
            code = (code + count[length - 1]) << 1
            first[length] = code
        shorter = 0
        self.limit = [0] * 16
        self.base = [0] * 16
        for length in range(1, 16):
            self.limit[length] = (first[length] + count[length]) << (15 - length)
            self.base[length] = (shorter - first[length]) % 1024
            shorter += count[length]
        self.code = {}
        self.index = {}
        next_code = list(first)
        for symbol, length in enumerate(lengths):
            if length:
                self.code[symbol] = (next_code[length], length)
                self.index[symbol] = (self.base[length] + next_code[length]) % 1024
                next_code[length] += 1


def literal_entry(symbol):
    if symbol < 256:
        return symbol
    if symbol == 256:
        return symbol | 2 << 13
    if symbol <= 285:
        return symbol | LENGTH_EXTRA[symbol - 257] << 9 | 1 << 13
    return symbol | 3 << 13


def distance_entry(symbol):
    if symbol < 30:
        return symbol | DISTANCE_EXTRA[symbol] << 9
    return symbol | 3 << 13


class CodeSet:
    def __init__(self, literal_lengths, distance_lengths):
        self.literal = Alphabet(literal_lengths)
        self.distance = Alphabet(distance_lengths)

    def commands(self):
        """Table word and register writes for the next code set."""
        words = [0] * 256
        for symbol, index in self.literal.index.items():
            words[index // 4] |= literal_entry(symbol) << (16 * (index % 4))
        for symbol, index in self.distance.index.items():
            words[128 + index // 4] |= distance_entry(symbol) << (16 * (index % 4))
        used = sorted({index // 4 for index in self.literal.index.values()}
                      | {128 + index // 4 for index in self.distance.index.values()})
        lines = [(OP_TABLE_WORD, address, words[address]) for address in used]
        for alphabet_bit, alphabet in ((0, self.literal), (1, self.distance)):
            for length in range(1, 16):
                data = alphabet.base[length] << 16 | alphabet.limit[length]
                lines.append((OP_REGISTER, alphabet_bit << 4 | length, data))
        return lines


def fixed_set():
    literal = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
    return CodeSet(literal, [5] * 32)


def dynamic_set():
    """A small complete set: a handful of literals, lengths and distances."""
    literal = [0] * 288
    for symbol in (ord('a'), ord('b'), ord('c'), ord(' ')):
        literal[symbol] = 3
    for symbol in (256, 257, 266, 270):
        literal[symbol] = 3
    distance = [0] * 32
    for symbol, length in ((0, 2), (4, 2), (12, 3), (29, 3), (20, 2)):
        distance[symbol] = length
    return CodeSet(literal, distance)


def length_symbol(length):
    for code in range(28, -1, -1):
        if LENGTH_BASE[code] <= length:
            return 257 + code, length - LENGTH_BASE[code]
    raise ValueError(length)


def distance_symbol(distance):
    for code in range(29, -1, -1):
        if DISTANCE_BASE[code] <= distance:
            return code, distance - DISTANCE_BASE[code]
    raise ValueError(distance)


class LaneStream:
    """Bit stream of one lane in one tile, with the expected results."""

    def __init__(self):
        self.bits = []
        self.symbols = []

    def put_code(self, alphabet, symbol):
        code, length = alphabet.code[symbol]
        for bit in range(length - 1, -1, -1):
            self.bits.append(code >> bit & 1)

    def put_value(self, value, count):
        for bit in range(count):
            self.bits.append(value >> bit & 1)

    def literal(self, codes, byte):
        start = len(self.bits)
        self.put_code(codes.literal, byte)
        self.symbols.append(('literal', start, len(self.bits), byte))

    def pair(self, codes, length, distance):
        start = len(self.bits)
        symbol, extra = length_symbol(length)
        self.put_code(codes.literal, symbol)
        self.put_value(extra, LENGTH_EXTRA[symbol - 257])
        symbol, extra = distance_symbol(distance)
        self.put_code(codes.distance, symbol)
        self.put_value(extra, DISTANCE_EXTRA[symbol])
        self.symbols.append(('pair', start, len(self.bits), length, distance))

    def end_of_block(self, codes):
        start = len(self.bits)
        self.put_code(codes.literal, 256)
        self.symbols.append(('eob', start, len(self.bits)))

    def unused(self, codes, symbol, distance_symbol_code=None):
        """An unused literal/length code, or a length whose distance is unused."""
        start = len(self.bits)
        self.put_code(codes.literal, symbol)
        if distance_symbol_code is not None:
            self.put_value(0, LENGTH_EXTRA[symbol - 257])
            self.put_code(codes.distance, distance_symbol_code)
        self.symbols.append(('unused', start, len(self.bits)))

    def words(self):
        bits = self.bits + [0] * (-len(self.bits) % 32)
        return [sum(bits[32 * w + b] << b for b in range(32)) for w in range(len(bits) // 32)]


def random_symbols(stream, codes, rng, count, bytes_used, lengths, distances):
    for _ in range(count):
        if rng.random() < 0.6:
            stream.literal(codes, rng.choice(bytes_used))
        else:
            stream.pair(codes, rng.choice(lengths), rng.choice(distances))


def random_block(stream, codes, rng, count, bytes_used, lengths, distances):
    random_symbols(stream, codes, rng, count, bytes_used, lengths, distances)
    stream.end_of_block(codes)


def expected_results(stream, word_count):
    """Reports and queue entries, with the lane stopping at its first error."""
    available = 32 * word_count
    reports = []
    queue = []
    for symbol in stream.symbols:
        kind, start, end = symbol[0], symbol[1], symbol[2]
        refill = end // 32 - start // 32
        if end > available:
            reports.append((0, 0, 0, 0, 2))
            break
        if kind == 'unused':
            reports.append((0, 0, 0, 0, 1))
            break
        if kind == 'literal':
            reports.append((1, 0, refill, 0, 0))
            queue.append((0, symbol[3], 1, 0))
        elif kind == 'pair':
            reports.append((symbol[3], symbol[4] - 1, refill, 0, 0))
            queue.append((1, 0, symbol[3], symbol[4] - 1))
        else:
            reports.append((0, 0, refill, 1, 0))
            queue.append((2, 0, 0, 0))
    return reports, queue


def main():
    out_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), '..', 'cases', 'unit_lane')
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(7)
    fixed = fixed_set()
    dynamic = dynamic_set()
    all_bytes = list(range(256))
    small_bytes = [ord('a'), ord('b'), ord('c'), ord(' ')]
    dynamic_lengths = [3, 13, 14, 23, 24, 25, 26]
    dynamic_distances = [1, 5, 6, 65, 96, 24577, 32768, 1025, 1536]
    fixed_lengths = [3, 10, 11, 12, 57, 100, 130, 227, 257, 258]
    fixed_distances = [1, 2, 9, 64, 700, 8193, 24577, 32768]

    tiles = []

    # tile 0: a fixed block then a dynamic final block
    streams = []
    for lane in range(LANES):
        stream = LaneStream()
        random_block(stream, fixed, rng, 30 + 7 * lane, all_bytes, fixed_lengths, fixed_distances)
        random_block(stream, dynamic, rng, 40 - 5 * lane, small_bytes, dynamic_lengths, dynamic_distances)
        streams.append(stream)
    tiles.append(streams)

    # tile 1: unused literal/length code, input ended, unused distance code, good lane
    streams = [LaneStream() for _ in range(LANES)]
    for stream in streams:
        random_symbols(stream, fixed, rng, 12, all_bytes, fixed_lengths, fixed_distances)
    streams[0].unused(fixed, 286)
    streams[2].unused(fixed, 270, 30)
    for stream in streams:
        stream.end_of_block(fixed)
    tiles.append(streams)

    # tile 2: after the abort, one dynamic final block
    streams = []
    for lane in range(LANES):
        stream = LaneStream()
        random_block(stream, dynamic, rng, 25 + lane, small_bytes, dynamic_lengths, dynamic_distances)
        streams.append(stream)
    tiles.append(streams)

    word_lists = []
    for tile, streams in enumerate(tiles):
        lists = [stream.words() for stream in streams]
        if tile == 1:
            # lane 1 loses the words after the middle of its stream
            lists[1] = lists[1][:len(lists[1]) // 2]
        word_lists.append(lists)

    with open(os.path.join(out_dir, 'words.hex'), 'w') as handle:
        handle.write('# tile lane index word\n')
        for tile, lists in enumerate(word_lists):
            for lane, words in enumerate(lists):
                handle.write(f'{tile:x} {lane:x} fff {len(words):x}\n')
                for index, word in enumerate(words):
                    handle.write(f'{tile:x} {lane:x} {index:x} {word:08x}\n')

    with open(os.path.join(out_dir, 'reports.hex'), 'w') as report_file, \
            open(os.path.join(out_dir, 'symq.hex'), 'w') as queue_file:
        report_file.write('# tile lane length distance refill eob error\n')
        queue_file.write('# tile lane kind byte length distance\n')
        for tile, streams in enumerate(tiles):
            for lane, stream in enumerate(streams):
                reports, queue = expected_results(stream, len(word_lists[tile][lane]))
                for report in reports:
                    report_file.write(f'{tile:x} {lane:x} ' + ' '.join(f'{v:x}' for v in report) + '\n')
                for entry in queue:
                    queue_file.write(f'{tile:x} {lane:x} ' + ' '.join(f'{v:x}' for v in entry) + '\n')

    # command script: 0 op addr data, 1 eob count, 2 deal tile, 3 done count,
    # 4 reports of tile, 5 abort check, 6 idle cycles, 7 pops held for
    # cycles, 8 credits held for cycles, f end
    script = []
    script += [(0,) + line for line in fixed.commands()]
    script += [(0, OP_LANE_START, 0, 0), (0, OP_SWAP, 0, 0), (2, 0, 0, 0), (7, 80, 0, 0)]
    script += [(0,) + line for line in dynamic.commands()]
    script += [(1, 1, 0, 0), (0, OP_SWAP, 0, 1), (3, 1, 0, 0)]
    script += [(0, OP_LANE_START, 0, 0), (0, OP_SWAP, 0, 1), (2, 1, 0, 0)]
    script += [(4, 1, 0, 0), (6, 10, 0, 0), (0, OP_ABORT, 0, 0), (5, 1, 0, 0)]
    script += [(0, OP_LANE_START, 0, 0), (0, OP_SWAP, 0, 1), (2, 2, 0, 0), (8, 60, 0, 0), (3, 2, 0, 0)]
    script += [(6, 20, 0, 0), (15, 0, 0, 0)]
    with open(os.path.join(out_dir, 'commands.hex'), 'w') as handle:
        handle.write('# step a b data\n')
        for step in script:
            handle.write(f'{step[0]:x} {step[1]:x} {step[2]:x} {step[3]:x}\n')


if __name__ == '__main__':
    main()
