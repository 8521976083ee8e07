"""Swizzled Deflate encoder: tiles of bytes to a Varkaus-DCMP input stream."""

import bisect
import heapq
from dataclasses import dataclass, field

LANES = 32
INITIAL_WORDS = 4
MAX_RUN_WORDS = 32760
WINDOW = 32768
MAX_MATCH = 258

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CL_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

FIXED = 1
DYNAMIC = 2
END_OF_BLOCK = 256

LAST_BEAT = -1
CHECK_WORD = "check word"
PAD_WORD = "pad word"
TAIL_BITS = "tail bits"


def length_code(length):
    if not 3 <= length <= MAX_MATCH:
        raise ValueError("copy length %d out of range" % length)
    code = bisect.bisect_right(LENGTH_BASE, length) - 1
    return 257 + code, LENGTH_EXTRA[code], length - LENGTH_BASE[code]


def distance_code(distance):
    if not 1 <= distance <= WINDOW:
        raise ValueError("copy distance %d out of range" % distance)
    code = bisect.bisect_right(DIST_BASE, distance) - 1
    return code, DIST_EXTRA[code], distance - DIST_BASE[code]


# LZ77

def _match_length(data, source, target, limit):
    if data[source:source + limit] == data[target:target + limit]:
        return limit
    low, high = 3, limit
    while high - low > 1:
        middle = (low + high) // 2
        if data[source:source + middle] == data[target:target + middle]:
            low = middle
        else:
            high = middle
    return low


def lz77(data, max_chain=48):
    """Greedy LZ77 over one tile with hash chains on exact 3-byte keys.

    A symbol is a byte value (literal) or a (length, distance) tuple.
    """
    size = len(data)
    head = {}
    previous = [-1] * size
    symbols = []

    def insert(position):
        if position + 3 <= size:
            key = data[position:position + 3]
            previous[position] = head.get(key, -1)
            head[key] = position

    position = 0
    while position < size:
        best_length = 0
        best_distance = 0
        if position + 3 <= size:
            limit = min(MAX_MATCH, size - position)
            candidate = head.get(data[position:position + 3], -1)
            chain = max_chain
            while candidate >= 0 and chain > 0:
                distance = position - candidate
                if distance > WINDOW:
                    break
                if data[candidate + best_length] == data[position + best_length]:
                    length = _match_length(data, candidate, position, limit)
                    if length > best_length:
                        best_length = length
                        best_distance = distance
                        if length == limit:
                            break
                candidate = previous[candidate]
                chain -= 1
        if best_length >= 3:
            symbols.append((best_length, best_distance))
            for step in range(best_length):
                insert(position + step)
            position += best_length
        else:
            symbols.append(data[position])
            insert(position)
            position += 1
    return symbols


def expand(symbols):
    """Bytes produced by a symbol list, starting from an empty tile."""
    out = bytearray()
    for symbol in symbols:
        if isinstance(symbol, int):
            out.append(symbol)
            continue
        length, distance = symbol
        if distance > len(out):
            raise ValueError("distance %d before the tile start" % distance)
        start = len(out) - distance
        if distance >= length:
            out += out[start:start + length]
        else:
            for step in range(length):
                out.append(out[start + step])
    return bytes(out)


def output_length(symbol):
    if isinstance(symbol, int):
        return 1
    if isinstance(symbol, Raw):
        return symbol.output
    return symbol[0]


@dataclass(frozen=True)
class Raw:
    """A symbol written with chosen code symbols, for error streams.

    The lane writes the literal/length code of litlen with extra bits, then
    the distance code of dist (if not None) with its extra bits.
    """
    litlen: int
    extra: tuple = (0, 0)
    dist: int = None
    dist_extra: tuple = (0, 0)
    output: int = 0


# Huffman codes

def huffman_lengths(freqs, limit):
    used = [symbol for symbol, count in enumerate(freqs) if count > 0]
    lengths = [0] * len(freqs)
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths

    heap = [(freqs[symbol], symbol, (symbol,)) for symbol in used]
    heapq.heapify(heap)
    tiebreak = len(freqs)
    while len(heap) > 1:
        weight_a, _, members_a = heapq.heappop(heap)
        weight_b, _, members_b = heapq.heappop(heap)
        for symbol in members_a + members_b:
            lengths[symbol] += 1
        heapq.heappush(heap, (weight_a + weight_b, tiebreak, members_a + members_b))
        tiebreak += 1

    if max(lengths) <= limit:
        return lengths

    # clamp, then lengthen the rarest short codes until the set fits
    full = 1 << limit
    for symbol in used:
        lengths[symbol] = min(lengths[symbol], limit)
    kraft = sum(1 << (limit - lengths[symbol]) for symbol in used)
    by_rarity = sorted(used, key=lambda symbol: (freqs[symbol], symbol))
    while kraft > full:
        symbol = max((s for s in by_rarity if lengths[s] < limit),
                     key=lambda s: (lengths[s], -freqs[s]))
        kraft -= 1 << (limit - lengths[symbol] - 1)
        lengths[symbol] += 1

    # give back any slack to the commonest codes
    for symbol in reversed(by_rarity):
        while lengths[symbol] > 1 and kraft + (1 << (limit - lengths[symbol])) <= full:
            kraft += 1 << (limit - lengths[symbol])
            lengths[symbol] -= 1
    return lengths


def canonical_codes(lengths):
    """Deflate codes, bit-reversed so that they can be written LSB first."""
    counts = [0] * 16
    for length in lengths:
        counts[length] += 1
    counts[0] = 0
    next_code = [0] * 16
    code = 0
    for length in range(1, 16):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    reversed_codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            value = next_code[length]
            next_code[length] += 1
            reversed_codes[symbol] = int(format(value, "0%db" % length)[::-1], 2)
    return reversed_codes


class CodeSet:
    def __init__(self, litlen_lengths, dist_lengths):
        self.litlen_lengths = list(litlen_lengths)
        self.dist_lengths = list(dist_lengths)
        self.litlen_codes = canonical_codes(self.litlen_lengths)
        self.dist_codes = canonical_codes(self.dist_lengths)

    @classmethod
    def fixed(cls):
        litlen = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
        return cls(litlen, [5] * 32)

    def litlen(self, symbol):
        length = self.litlen_lengths[symbol]
        if not length:
            raise ValueError("literal/length symbol %d has no code" % symbol)
        return self.litlen_codes[symbol], length

    def dist(self, symbol):
        length = self.dist_lengths[symbol]
        if not length:
            raise ValueError("distance symbol %d has no code" % symbol)
        return self.dist_codes[symbol], length


def symbol_frequencies(symbols):
    litlen = [0] * 286
    dist = [0] * 30
    for symbol in symbols:
        if isinstance(symbol, int):
            litlen[symbol] += 1
        elif isinstance(symbol, Raw):
            continue
        else:
            litlen[length_code(symbol[0])[0]] += 1
            dist[distance_code(symbol[1])[0]] += 1
    litlen[END_OF_BLOCK] += LANES
    return litlen, dist


# Dynamic block header

@dataclass
class DynamicHeader:
    hlit: int
    hdist: int
    cl_lengths: list
    tokens: list

    def bits(self):
        """Header bits from HLIT on, as (value, bit count), first bit in bit 0."""
        writer = BitWriter()
        writer.put(self.hlit, 5)
        writer.put(self.hdist, 5)
        order = [self.cl_lengths[symbol] for symbol in CL_ORDER]
        count = len(order)
        while count > 4 and order[count - 1] == 0:
            count -= 1
        writer.put(count - 4, 4)
        for length in order[:count]:
            writer.put(length, 3)
        cl_codes = canonical_codes(self.cl_lengths)
        for symbol, extra in self.tokens:
            writer.put(cl_codes[symbol], self.cl_lengths[symbol])
            if symbol == 16:
                writer.put(extra, 2)
            elif symbol == 17:
                writer.put(extra, 3)
            elif symbol == 18:
                writer.put(extra, 7)
        return writer.value, writer.count


def code_length_tokens(lengths):
    tokens = []
    index = 0
    total = len(lengths)
    while index < total:
        value = lengths[index]
        run = 1
        while index + run < total and lengths[index + run] == value:
            run += 1
        if value == 0 and run >= 3:
            run = min(run, 138)
            if run >= 11:
                tokens.append((18, run - 11))
            else:
                tokens.append((17, run - 3))
            index += run
            continue
        tokens.append((value, 0))
        index += 1
        run -= 1
        while run >= 3:
            repeat = min(run, 6)
            tokens.append((16, repeat - 3))
            index += repeat
            run -= repeat
    return tokens


def code_length_code(tokens):
    freqs = [0] * 19
    for symbol, _ in tokens:
        freqs[symbol] += 1
    return huffman_lengths(freqs, 7)


def make_header(litlen_lengths, dist_lengths):
    hlit = 257
    for symbol in range(285, 256, -1):
        if litlen_lengths[symbol]:
            hlit = symbol + 1
            break
    hdist = 1
    for symbol in range(29, -1, -1):
        if dist_lengths[symbol]:
            hdist = symbol + 1
            break
    tokens = code_length_tokens(list(litlen_lengths[:hlit]) + list(dist_lengths[:hdist]))
    return DynamicHeader(hlit - 257, hdist - 1, code_length_code(tokens), tokens)


# Tiles and blocks

@dataclass
class Block:
    symbols: list
    btype: int = DYNAMIC
    header_type: int = None
    lengths_edit: object = None
    header_edit: object = None
    code_lengths: tuple = None     # (literal/length, distance) lengths in place of the Huffman ones


@dataclass
class Tile:
    blocks: list
    tile_id: int
    base: int
    policy: int = 1
    size: int = None
    data: bytes = None
    truncate_words: int = 0    # or LAST_BEAT
    corrupt: list = field(default_factory=list)   # (CHECK_WORD or TAIL_BITS, lane), PAD_WORD

    def __post_init__(self):
        if self.data is None:
            symbols = [symbol for block in self.blocks for symbol in block.symbols]
            self.data = expand(symbols)
        if self.size is None:
            self.size = len(self.data)


def split_blocks(symbols, types, cuts=None):
    """Cut a tile's symbols into len(types) blocks.

    cuts gives the end of every block but the last as a fraction of the
    tile's output; by default the blocks are of about equal output.
    """
    if cuts is None:
        cuts = [(number + 1) / len(types) for number in range(len(types) - 1)]
    total = sum(output_length(symbol) for symbol in symbols)
    ends = [int(total * cut) for cut in cuts] + [total + 1]
    blocks = []
    start = 0
    produced = 0
    index = 0
    for btype, goal in zip(types, ends):
        while index < len(symbols) and produced < goal:
            produced += output_length(symbols[index])
            index += 1
        blocks.append(Block(symbols[start:index], btype))
        start = index
    return blocks


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, bits):
        self.value |= value << self.count
        self.count += bits


class LaneWriter:
    def __init__(self):
        self.words = []
        self.pending = 0
        self.pending_bits = 0
        self.total = 0

    def put(self, value, bits):
        self.pending |= value << self.pending_bits
        self.pending_bits += bits
        self.total += bits
        while self.pending_bits >= 32:
            self.words.append(self.pending & 0xFFFFFFFF)
            self.pending >>= 32
            self.pending_bits -= 32

    def finish(self):
        if self.pending_bits:
            self.words.append(self.pending)
        return self.words


def _crc32c_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


CRC32C_TABLE = _crc32c_table()


def crc32c_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        for byte in word.to_bytes(4, "little"):
            crc = CRC32C_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


@dataclass
class EncodedTile:
    tile: Tile
    words: list            # tile words in deal order, up to the word count
    word_rounds: list      # round of the request that each word answers, -1 initial
    block_last_round: list
    headers: list          # (block type field, payload value, payload bits)
    rounds: int
    lane_bits: list = field(default_factory=list)


def _write_symbol(writer, codes, symbol):
    if isinstance(symbol, int):
        writer.put(*codes.litlen(symbol))
        return
    if isinstance(symbol, Raw):
        writer.put(*codes.litlen(symbol.litlen))
        writer.put(symbol.extra[1], symbol.extra[0])
        if symbol.dist is not None:
            writer.put(*codes.dist(symbol.dist))
            writer.put(symbol.dist_extra[1], symbol.dist_extra[0])
        return
    length, distance = symbol
    code, extra_bits, extra = length_code(length)
    writer.put(*codes.litlen(code))
    writer.put(extra, extra_bits)
    code, extra_bits, extra = distance_code(distance)
    writer.put(*codes.dist(code))
    writer.put(extra, extra_bits)


def encode_tile(tile, crc=False):
    lanes = [LaneWriter() for _ in range(LANES)]
    costs = []                 # per round, bits of each lane or None
    headers = []
    block_last_round = []

    # code sets and lane bit streams
    for block in tile.blocks:
        if block.btype == FIXED:
            codes = CodeSet.fixed()
            payload = (0, 0)
        else:
            if block.code_lengths:
                litlen_lengths, dist_lengths = (list(lengths) for lengths in block.code_lengths)
            else:
                litlen_freqs, dist_freqs = symbol_frequencies(block.symbols)
                litlen_lengths = huffman_lengths(litlen_freqs, 15)
                dist_lengths = huffman_lengths(dist_freqs, 15)
            codes = CodeSet(litlen_lengths, dist_lengths)
            header_lengths = (list(litlen_lengths), list(dist_lengths))
            if block.lengths_edit:
                block.lengths_edit(*header_lengths)
            header = make_header(*header_lengths)
            if block.header_edit:
                block.header_edit(header)
            payload = header.bits()
        btype_field = block.btype if block.header_type is None else block.header_type
        headers.append((btype_field, payload[0], payload[1]))

        # symbol n to lane n mod 32, then every lane's own end-of-block
        count = len(block.symbols)
        first_round = len(costs)
        block_rounds = (count + LANES - 1) // LANES + 1
        for _ in range(block_rounds):
            costs.append([None] * LANES)
        for index, symbol in enumerate(block.symbols):
            lane = index % LANES
            before = lanes[lane].total
            _write_symbol(lanes[lane], codes, symbol)
            costs[first_round + index // LANES][lane] = lanes[lane].total - before
        eob_code = codes.litlen(END_OF_BLOCK)
        for lane in range(LANES):
            eob_round = (count - lane + LANES - 1) // LANES
            lanes[lane].put(*eob_code)
            costs[first_round + eob_round][lane] = eob_code[1]
        block_last_round.append(len(costs) - 1)

    lane_bits = [lane.total for lane in lanes]
    lane_words = [lane.finish() for lane in lanes]
    if crc:
        lane_words = [[crc32c_words(words)] + words for words in lane_words]

    # damage after the check words are made, for the CRC error cases
    flips = {}
    pad_flip = PAD_WORD in tile.corrupt
    for kind, lane in (item for item in tile.corrupt if item != PAD_WORD):
        if kind == CHECK_WORD:
            flips[(lane, 0)] = 1 << 7
        else:
            if lane_bits[lane] % 32 == 0:
                raise ValueError("lane %d has no spare bits in its last word" % lane)
            flips[(lane, len(lane_words[lane]) - 1)] = 1 << (lane_bits[lane] % 32)

    # deal order: K words a lane, then one a crossing in (round, lane) order
    # The check word counts as consumed from the tile start, so it makes no
    # request of its own and the first one comes at 64 bits.
    deal = [(index % LANES, -1) for index in range(INITIAL_WORDS * LANES)]
    consumed = [32 if crc else 0] * LANES
    for number, round_costs in enumerate(costs):
        for lane, bits in enumerate(round_costs):
            if bits is None:
                continue
            before = consumed[lane]
            consumed[lane] += bits
            deal.extend([(lane, number)] * (consumed[lane] // 32 - before // 32))

    taken = [0] * LANES
    words = []
    word_rounds = []
    last_real = -1
    flipped = []
    for index, (lane, number) in enumerate(deal):
        source = lane_words[lane]
        if taken[lane] < len(source):
            words.append(source[taken[lane]])
            last_real = index
        else:
            words.append(0)
            if pad_flip:
                flips[(lane, taken[lane])] = 0x00A50000
                pad_flip = False
        if (lane, taken[lane]) in flips:
            words[-1] ^= flips.pop((lane, taken[lane]))
            flipped.append(index)
        word_rounds.append(number)
        taken[lane] += 1
    for lane in range(LANES):
        if taken[lane] < len(lane_words[lane]):
            raise AssertionError("lane %d left words undealt" % lane)
    count = last_real + 1
    if flips or any(index >= count for index in flipped):
        raise ValueError("a damaged word falls outside the tile")
    return EncodedTile(tile, words[:count], word_rounds[:count], block_last_round,
                       headers, len(costs), lane_bits)


def deflate_block(symbols, btype):
    """One final block of plain Deflate, for checking our codes against zlib."""
    if btype == FIXED:
        codes = CodeSet.fixed()
    else:
        litlen_freqs, dist_freqs = symbol_frequencies(symbols)
        codes = CodeSet(huffman_lengths(litlen_freqs, 15), huffman_lengths(dist_freqs, 15))
    writer = LaneWriter()
    writer.put(1, 1)
    writer.put(btype, 2)
    if btype == DYNAMIC:
        writer.put(*make_header(codes.litlen_lengths, codes.dist_lengths).bits())
    for symbol in symbols:
        _write_symbol(writer, codes, symbol)
    writer.put(*codes.litlen(END_OF_BLOCK))
    return b"".join(word.to_bytes(4, "little") for word in writer.finish())


# Stream layout

def header_beat(packet_type, payload_beats, fields=0):
    return packet_type | (payload_beats << 4) | fields


def payload_beats(value, bits):
    beats = []
    for start in range(0, bits, 256):
        beats.append((value >> start) & ((1 << 256) - 1))
    return beats


def config_packet(tile, word_count):
    fields = ((tile.tile_id << 16) | (tile.size << 32) | (word_count << 48)
              | (tile.base << 64) | (tile.policy << 107))
    return [header_beat(1, 0, fields)]


def block_packet(btype_field, final, value, bits):
    payload = payload_beats(value, bits)
    fields = (final << 16) | (btype_field << 17)
    return [header_beat(2, len(payload), fields)] + payload


def run_packets(tile_id, words):
    beats = []
    for start in range(0, len(words), MAX_RUN_WORDS):
        chunk = words[start:start + MAX_RUN_WORDS]
        payload = []
        for beat_start in range(0, len(chunk), 8):
            value = 0
            for slot, word in enumerate(chunk[beat_start:beat_start + 8]):
                value |= word << (32 * slot)
            payload.append(value)
        fields = (tile_id << 16) | (len(chunk) << 32)
        beats.append(header_beat(3, len(payload), fields))
        beats.extend(payload)
    return beats


@dataclass
class Stream:
    beats: list
    encoded: list
    runs_before_header: list   # word counts of runs that a header follows


def encode_stream(tiles, crc=False, extra_packets=None):
    """Lay out tiles as one stream of beats.

    extra_packets maps a global block number to beats placed just ahead of
    that block's header (or its tile configuration).
    """
    encoded = [encode_tile(tile, crc) for tile in tiles]
    extra_packets = extra_packets or {}

    blocks = []                # (tile, block index)
    for number, item in enumerate(encoded):
        for index in range(len(item.headers)):
            blocks.append((number, index))

    positions = []
    for global_number in range(len(blocks)):
        if global_number < 2:
            positions.append((0, 0))
            continue
        ended_tile, ended_block = blocks[global_number - 2]
        item = encoded[ended_tile]
        last_round = item.block_last_round[ended_block]
        positions.append((ended_tile, bisect.bisect_right(item.word_rounds, last_round)))

    # words of each tile left in the stream
    available = []
    for number, item in enumerate(encoded):
        cut = item.tile.truncate_words
        if cut == LAST_BEAT:
            run_start = max([index for tile, index in positions if tile == number] + [0])
            run = (len(item.words) - run_start) % MAX_RUN_WORDS or MAX_RUN_WORDS
            cut = (run - 1) % 8 + 1
        if cut > len(item.words):
            raise ValueError("truncation longer than the tile")
        available.append(len(item.words) - cut)

    inserts = {}               # (tile, word index) -> packets in order
    for global_number, (number, index) in enumerate(blocks):
        tile, words = positions[global_number]
        position = (tile, min(words, available[tile]))
        item = encoded[number]
        packet = list(extra_packets.get(global_number, []))
        if index == 0:
            packet += config_packet(item.tile, len(item.words))
        btype_field, value, bits = item.headers[index]
        final = 1 if index == len(item.headers) - 1 else 0
        packet += block_packet(btype_field, final, value, bits)
        inserts.setdefault(position, []).append(packet)

    beats = []
    runs_before_header = []
    for number, item in enumerate(encoded):
        cuts = sorted(index for tile, index in inserts if tile == number)
        start = 0
        for cut in cuts:
            if cut > start:
                run = item.words[start:cut]
                beats += run_packets(item.tile.tile_id, run)
                runs_before_header.append(len(run))
            for packet in inserts[(number, cut)]:
                beats += packet
            start = cut
        if available[number] > start:
            beats += run_packets(item.tile.tile_id, item.words[start:available[number]])
    return Stream(beats, encoded, runs_before_header)
