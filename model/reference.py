"""Reference decoder of a Varkaus-DCMP input stream, written from the specification."""

import argparse
import sys
from dataclasses import dataclass, field

LANES = 32
INITIAL_WORDS = 4

UNUSED_CODE = 1
INPUT_ENDED = 2
DISTANCE_BEFORE_START = 3
OUTPUT_PAST_SIZE = 4
OUTPUT_SHORT = 5
BAD_BLOCK_TYPE = 6
OVERSUBSCRIBED = 7
NO_END_OF_BLOCK = 8
TOO_MANY_CODES = 9
REPEAT_OVERRUN = 10
CRC_MISMATCH = 11


def _length_alphabet():
    table = {}
    base = 3
    for symbol in range(257, 285):
        extra = 0 if symbol < 265 else (symbol - 261) // 4
        table[symbol] = (base, extra)
        base += 1 << extra
    table[285] = (258, 0)
    return table


def _distance_alphabet():
    table = {}
    base = 1
    for symbol in range(30):
        extra = 0 if symbol < 4 else symbol // 2 - 1
        table[symbol] = (base, extra)
        base += 1 << extra
    return table


LENGTHS = _length_alphabet()
DISTANCES = _distance_alphabet()
CODE_LENGTH_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15)
REVERSE15 = [int(format(value, "015b")[::-1], 2) for value in range(1 << 15)]


def crc32c(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc ^= word
        for _ in range(32):
            crc = (crc >> 1) ^ (0x82F63B78 * (crc & 1))
    return crc ^ 0xFFFFFFFF


class DecodeError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


class Code:
    """Canonical code decoded through limit registers on a 15-bit window."""

    def __init__(self, lengths):
        counts = [0] * 16
        for length in lengths:
            if length:
                counts[length] += 1
        self.symbols = [symbol for length in range(1, 16)
                        for symbol, value in enumerate(lengths) if value == length]
        self.limit = [0] * 16
        self.first = [0] * 16
        self.offset = [0] * 16
        self.oversubscribed = False
        code = 0
        shorter = 0
        for length in range(1, 16):
            code = (code + counts[length - 1]) << 1
            self.first[length] = code
            self.offset[length] = shorter
            if code + counts[length] > (1 << length):
                self.oversubscribed = True
            self.limit[length] = (code + counts[length]) << (15 - length)
            shorter += counts[length]

    def lookup(self, window):
        """(symbol, code length) of a window, or None if it is no code."""
        for length in range(1, 16):
            if window < self.limit[length]:
                index = self.offset[length] + (window >> (15 - length)) - self.first[length]
                return self.symbols[index], length
        return None


FIXED_LITLEN = Code([8] * 144 + [9] * 112 + [7] * 24 + [8] * 8)
FIXED_DIST = Code([5] * 32)


class HeaderBits:
    def __init__(self, payload):
        self.value = 0
        for index, beat in enumerate(payload):
            self.value |= beat << (256 * index)
        self.position = 0

    def take(self, count):
        bits = (self.value >> self.position) & ((1 << count) - 1)
        self.position += count
        return bits

    def code(self, table):
        window = REVERSE15[(self.value >> self.position) & 0x7FFF]
        found = table.lookup(window)
        if found is None:
            raise DecodeError(UNUSED_CODE)
        self.position += found[1]
        return found[0]


def dynamic_code_set(payload):
    """Literal/length and distance codes of a dynamic header, and its bit count."""
    bits = HeaderBits(payload)
    litlen_count = bits.take(5) + 257
    dist_count = bits.take(5) + 1
    cl_count = bits.take(4) + 4
    if litlen_count > 286 or dist_count > 30:
        raise DecodeError(TOO_MANY_CODES)
    cl_lengths = [0] * 19
    for index in range(cl_count):
        cl_lengths[CODE_LENGTH_ORDER[index]] = bits.take(3)
    cl_code = Code(cl_lengths)
    if cl_code.oversubscribed:
        raise DecodeError(OVERSUBSCRIBED)

    total = litlen_count + dist_count
    lengths = []
    while len(lengths) < total:
        symbol = bits.code(cl_code)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise DecodeError(REPEAT_OVERRUN)
            value, repeat = lengths[-1], 3 + bits.take(2)
        elif symbol == 17:
            value, repeat = 0, 3 + bits.take(3)
        else:
            value, repeat = 0, 11 + bits.take(7)
        if len(lengths) + repeat > total:
            raise DecodeError(REPEAT_OVERRUN)
        lengths += [value] * repeat

    litlen = Code(lengths[:litlen_count])
    dist = Code(lengths[litlen_count:])
    if litlen.oversubscribed:
        raise DecodeError(OVERSUBSCRIBED)
    if lengths[256] == 0:
        raise DecodeError(NO_END_OF_BLOCK)
    if dist.oversubscribed:
        raise DecodeError(OVERSUBSCRIBED)
    return litlen, dist, bits.position


# Packets

@dataclass
class TileInput:
    number: int
    tile_id: int
    size: int
    word_count: int
    base: int
    policy: int
    headers: list = field(default_factory=list)     # (final, type, payload)
    words: list = field(default_factory=list)
    closed: bool = False       # a word run of a later tile has arrived


def parse(beats):
    """Tiles of a stream, and for every block header the words of each tile
    that came before it."""
    tiles = []
    marks = []
    word_tile = 0
    index = 0
    while index < len(beats):
        header = beats[index]
        kind = header & 0xF
        length = (header >> 4) & 0xFFF
        payload = beats[index + 1:index + 1 + length]
        if len(payload) < length:
            raise ValueError("stream ends inside a packet at beat %d" % index)
        index += 1 + length
        if kind == 1:
            tiles.append(TileInput(
                number=len(tiles),
                tile_id=(header >> 16) & 0xFFFF,
                size=(header >> 32) & 0xFFFF,
                word_count=(header >> 48) & 0xFFFF,
                base=(header >> 64) & ((1 << 43) - 1),
                policy=(header >> 107) & 1))
        elif kind == 2:
            if not tiles:
                raise ValueError("block header before any tile configuration")
            tiles[-1].headers.append(((header >> 16) & 1, (header >> 17) & 3, payload))
            marks.append([len(tile.words) for tile in tiles])
        elif kind == 3:
            tile_id = (header >> 16) & 0xFFFF
            count = (header >> 32) & 0xFFFF
            while word_tile < len(tiles) and tiles[word_tile].tile_id != tile_id:
                tiles[word_tile].closed = True
                word_tile += 1
            if word_tile == len(tiles):
                raise ValueError("word run for tile id %04x with no configuration" % tile_id)
            words = [(payload[i // 8] >> (32 * (i % 8))) & 0xFFFFFFFF for i in range(count)]
            tiles[word_tile].words += words
    return tiles, marks


# Lanes

class Lane:
    def __init__(self, crc):
        self.words = []
        self.no_word = False
        self.waiting = False
        self.pointer = 32 if crc else 0
        self.done = False

    def peek(self, count):
        index = self.pointer >> 5
        pair = self.word(index) | (self.word(index + 1) << 32)
        return (pair >> (self.pointer & 31)) & ((1 << count) - 1)

    def word(self, index):
        return self.words[index] if index < len(self.words) else 0

    def room(self, count):
        """Whether count more bits lie ahead; raises input ended otherwise."""
        if self.pointer + count <= 32 * len(self.words):
            return
        if self.no_word:
            raise DecodeError(INPUT_ENDED)
        if self.waiting:
            raise ValueError("a lane waits for a word that never comes")
        raise AssertionError("a lane needs a word that it never asked for")

    def code(self, table):
        found = table.lookup(REVERSE15[self.peek(15)])
        if found is None:
            raise DecodeError(UNUSED_CODE)
        self.room(found[1])
        self.pointer += found[1]
        return found[0]

    def extra(self, count):
        self.room(count)
        value = self.peek(count) if count else 0
        self.pointer += count
        return value

    def symbol(self, litlen, dist):
        """One symbol: ('eob',), ('lit', byte) or ('copy', length, distance)."""
        value = self.code(litlen)
        if value < 256:
            return ("lit", value)
        if value == 256:
            return ("eob",)
        if value > 285:
            raise DecodeError(UNUSED_CODE)
        base, extra = LENGTHS[value]
        length = base + self.extra(extra)
        value = self.code(dist)
        if value > 29:
            raise DecodeError(UNUSED_CODE)
        base, extra = DISTANCES[value]
        return ("copy", length, base + self.extra(extra))


@dataclass
class TileResult:
    number: int
    tile_id: int
    size: int
    base: int
    error: int
    output: bytes
    error_round: int = None
    error_lane: int = None
    word_rounds: list = None
    block_last_round: list = None


def decode_tile(tile, crc=False):
    """Decode one tile; the result holds the output made before any error."""
    lanes = [Lane(crc) for _ in range(LANES)]
    available = min(tile.word_count, len(tile.words))
    dealt = 0
    word_rounds = []
    block_last_round = []
    round_number = -1

    # Past the words received, a lane of an open tile waits rather than
    # getting no-word, so the stream must not end there.
    def serve(lane_numbers):
        nonlocal dealt
        for lane in lane_numbers:
            if dealt < available:
                lanes[lane].words.append(tile.words[dealt])
                word_rounds.append(round_number)
                dealt += 1
            elif dealt >= tile.word_count or tile.closed:
                lanes[lane].no_word = True
            else:
                lanes[lane].waiting = True

    serve([index % LANES for index in range(INITIAL_WORDS * LANES)])

    output = bytearray()
    round_number = 0

    def result(error, lane=None):
        return TileResult(tile.number, tile.tile_id, tile.size, tile.base, error,
                          bytes(output), round_number, lane, word_rounds, block_last_round)

    for final, btype, payload in tile.headers:
        try:
            if btype == 1:
                litlen, dist = FIXED_LITLEN, FIXED_DIST
            elif btype == 2:
                litlen, dist, _ = dynamic_code_set(payload)
            else:
                raise DecodeError(BAD_BLOCK_TYPE)
        except DecodeError as error:
            return result(error.code)

        active = list(range(LANES))
        while active:
            requests = []
            still = []
            for lane_number in active:
                lane = lanes[lane_number]
                before = lane.pointer
                try:
                    symbol = lane.symbol(litlen, dist)
                except DecodeError as error:
                    return result(error.code, lane_number)
                if symbol[0] == "lit":
                    if len(output) + 1 > tile.size:
                        return result(OUTPUT_PAST_SIZE, lane_number)
                    output.append(symbol[1])
                elif symbol[0] == "copy":
                    _, length, distance = symbol
                    if distance > len(output):
                        return result(DISTANCE_BEFORE_START, lane_number)
                    if len(output) + length > tile.size:
                        return result(OUTPUT_PAST_SIZE, lane_number)
                    start = len(output) - distance
                    for step in range(length):
                        output.append(output[start + step])
                if symbol[0] != "eob":
                    still.append(lane_number)
                requests += [lane_number] * ((lane.pointer >> 5) - (before >> 5))
            serve(requests)
            active = still
            round_number += 1
        block_last_round.append(round_number - 1)
        if final:
            break
    else:
        raise ValueError("tile %d has no final block" % tile.number)

    if len(output) < tile.size:
        return result(OUTPUT_SHORT)
    if crc:
        for lane_number, lane in enumerate(lanes):
            last = (lane.pointer - 1) >> 5
            if lane.words[0] != crc32c(lane.words[1:last + 1]):
                return result(CRC_MISMATCH, lane_number)
    return result(0)


def decode_stream(beats, crc=False):
    """Tile results of one stream, in order, up to a halt."""
    results = []
    for tile in parse(beats)[0]:
        outcome = decode_tile(tile, crc)
        results.append(outcome)
        if outcome.error and tile.policy == 0:
            break
    return results


def placement_faults(beats, results):
    """Block headers that do not stand where the deal order puts them.

    The header of block j+1 must come right after the last word dealt for
    the round in which block j-1 ends. Only blocks of decoded tiles are
    checked.
    """
    tiles, marks = parse(beats)
    blocks = [(tile.number, index) for tile in tiles for index in range(len(tile.headers))]
    faults = []
    for number, seen in enumerate(marks):
        if number < 2:
            expected = [0] * len(seen)
        else:
            ended_tile, ended_block = blocks[number - 2]
            if ended_tile >= len(results) or ended_block >= len(results[ended_tile].block_last_round):
                continue
            outcome = results[ended_tile]
            last_round = outcome.block_last_round[ended_block]
            words = sum(1 for value in outcome.word_rounds if value <= last_round)
            expected = [len(tile.words) for tile in tiles[:ended_tile]] + [words]
            expected += [0] * (len(seen) - len(expected))
        if seen != expected:
            faults.append("block %d: words before its header %s, expected %s" % (
                number, seen, expected))
    return faults


# Case files

def expected_beats(outcome):
    """(beat index, strobes, data, required) of the beats that may be written."""
    beats = []
    if outcome.error:
        count = min(len(outcome.output), outcome.size) // 32
    else:
        count = (outcome.size + 31) // 32
    for index in range(count):
        chunk = outcome.output[32 * index:32 * index + 32]
        strobes = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk.ljust(32, b"\0"), "little")
        beats.append((index, strobes, data, 0 if outcome.error else 1))
    return beats


def l2_lines(results):
    lines = []
    for outcome in results:
        for index, strobes, data, required in expected_beats(outcome):
            lines.append("%d %011x %08x %064x %d" % (
                outcome.number, (outcome.base + index) & ((1 << 43) - 1),
                strobes, data, required))
    return lines


def status_lines(results):
    lines = []
    for outcome in results:
        written = "x" if outcome.error else "%04x" % outcome.size
        lines.append("%d %04x %x %s" % (outcome.number, outcome.tile_id, outcome.error, written))
    return lines


def read_streams(path):
    streams = [[]]
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line == "R":
                streams.append([])
            else:
                streams[-1].append(int(line, 16))
    return streams


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stream", help="stream.hex of a case")
    parser.add_argument("--crc", action="store_true", help="CRC revision container")
    args = parser.parse_args()
    for number, beats in enumerate(read_streams(args.stream)):
        if number:
            print("R")
        results = decode_stream(beats, args.crc)
        for line in status_lines(results):
            print("status", line)
        for line in l2_lines(results):
            print("l2", line)


if __name__ == "__main__":
    sys.exit(main())
