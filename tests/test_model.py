"""Self-test of the encoder and the reference decoder."""

import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import datagen  # noqa: E402
import encoder  # noqa: E402
import reference  # noqa: E402
from encoder import DYNAMIC, FIXED  # noqa: E402


def random_tiles(seed, count):
    rng = random.Random(seed)
    tiles = []
    for number in range(count):
        size = rng.choice((1, 5, 31, 32, 33, 257, rng.randrange(1, 32769)))
        kind = rng.choice(sorted(datagen.KINDS))
        data = datagen.KINDS[kind](rng, size)
        types = [rng.choice((FIXED, DYNAMIC)) for _ in range(rng.randrange(1, 5))]
        blocks = encoder.split_blocks(encoder.lz77(data), types)
        tiles.append(encoder.Tile(blocks, 0x300 + number, 0x1000 * number, data=data))
    return tiles


def packets(beats):
    """The stream cut into packets, each a list of beats."""
    cut = []
    index = 0
    while index < len(beats):
        length = 1 + ((beats[index] >> 4) & 0xFFF)
        cut.append(beats[index:index + length])
        index += length
    return cut


class RoundTrip(unittest.TestCase):
    def check_round_trip(self, tiles, crc):
        stream = encoder.encode_stream(tiles, crc)
        results = reference.decode_stream(stream.beats, crc)
        self.assertEqual(len(results), len(tiles))
        for tile, outcome in zip(tiles, results):
            self.assertEqual(outcome.error, 0)
            self.assertEqual(outcome.output, tile.data)
        self.assertEqual(reference.placement_faults(stream.beats, results), [])

    def test_random_tiles(self):
        for seed in range(3):
            with self.subTest(seed=seed):
                self.check_round_trip(random_tiles(seed, 4), crc=False)

    def test_random_tiles_crc(self):
        self.check_round_trip(random_tiles(7, 3), crc=True)

    def test_codes_against_zlib(self):
        data = datagen.generate("text", 3, 5000)
        symbols = encoder.lz77(data)
        for btype in (FIXED, DYNAMIC):
            raw = encoder.deflate_block(symbols, btype)
            self.assertEqual(zlib.decompress(raw, -15), data)

    def test_reference_header_against_zlib(self):
        data = datagen.generate("texture", 4, 3000)
        compressor = zlib.compressobj(9, zlib.DEFLATED, -15)
        raw = compressor.compress(data) + compressor.flush()
        self.assertEqual(raw[0] & 7, 0b101)     # final dynamic block
        bits = int.from_bytes(raw, "little") >> 3
        payload = [(bits >> (256 * index)) & ((1 << 256) - 1)
                   for index in range(len(raw) // 32 + 1)]
        litlen, dist, position = reference.dynamic_code_set(payload)

        lane = reference.Lane(crc=False)
        rest = bits >> position
        lane.words = [(rest >> (32 * index)) & 0xFFFFFFFF for index in range(len(raw) // 4 + 2)]
        out = bytearray()
        while True:
            symbol = lane.symbol(litlen, dist)
            if symbol[0] == "eob":
                break
            if symbol[0] == "lit":
                out.append(symbol[1])
            else:
                for _ in range(symbol[1]):
                    out.append(out[-symbol[2]])
        self.assertEqual(bytes(out), data)


class Corruption(unittest.TestCase):
    def setUp(self):
        data = datagen.generate("text", 5, 4000)
        blocks = encoder.split_blocks(encoder.lz77(data), [DYNAMIC, DYNAMIC])
        self.tile = encoder.Tile(blocks, 0x0042, 0x100, data=data)
        self.beats = encoder.encode_stream([self.tile]).beats

    def decode(self, beats):
        return reference.decode_stream(beats)[0]

    def test_bad_block_type(self):
        cut = packets(self.beats)
        second = [index for index, packet in enumerate(cut) if packet[0] & 0xF == 2][1]
        cut[second][0] |= 3 << 17
        outcome = self.decode([beat for packet in cut for beat in packet])
        self.assertEqual(outcome.error, reference.BAD_BLOCK_TYPE)
        self.assertTrue(0 < len(outcome.output) < len(self.tile.data))

    def test_word_count_short(self):
        beats = list(self.beats)
        config = beats[0]
        count = (config >> 48) & 0xFFFF
        beats[0] = config & ~(0xFFFF << 48) | ((count - 40) << 48)
        self.assertEqual(self.decode(beats).error, reference.INPUT_ENDED)

    def test_size_long(self):
        beats = list(self.beats)
        beats[0] += 1 << 32
        outcome = self.decode(beats)
        self.assertEqual(outcome.error, reference.OUTPUT_SHORT)
        self.assertEqual(outcome.output, self.tile.data)

    def test_flipped_word_is_caught(self):
        cut = packets(self.beats)
        first_run = [index for index, packet in enumerate(cut) if packet[0] & 0xF == 3][0]
        cut[first_run][1] ^= 1 << 5
        outcome = self.decode([beat for packet in cut for beat in packet])
        self.assertFalse(outcome.error == 0 and outcome.output == self.tile.data)

    def test_crc_check_word(self):
        data = datagen.generate("mesh", 6, 2000)
        blocks = encoder.split_blocks(encoder.lz77(data), [DYNAMIC])
        tile = encoder.Tile(blocks, 0x0043, 0x200, data=data)
        self.assertEqual(reference.decode_stream(encoder.encode_stream([tile], True).beats, True)[0].error, 0)
        tile.corrupt = [(encoder.CHECK_WORD, 3)]
        outcome = reference.decode_stream(encoder.encode_stream([tile], True).beats, True)[0]
        self.assertEqual(outcome.error, reference.CRC_MISMATCH)
        self.assertEqual(outcome.output, data)

    def test_misplaced_header_is_caught(self):
        cut = packets(self.beats)
        second = [index for index, packet in enumerate(cut) if packet[0] & 0xF == 2][1]
        cut[second], cut[second + 1] = cut[second + 1], cut[second]
        beats = [beat for packet in cut for beat in packet]
        results = reference.decode_stream(beats)
        self.assertEqual(results[0].error, 0)
        self.assertNotEqual(reference.placement_faults(beats, results), [])


if __name__ == "__main__":
    unittest.main()
