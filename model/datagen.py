"""Asset-like tile contents (texture, mesh, text), deterministic from a seed."""

import math
import random
import struct

WORDS = """
the of and to in is that it was for on are as with his they at be this from
have or by one had not but what all were when we there can an your which their
said if do will each about how up out them then she many some so these would
other into has more her two like him see time could no make than first been its
who now people my made over did down only way find use may water long little
very after words called just where most know get through back much before go
good new write our used me man too any day same right look think also around
another came come work three word must because does part even place well such
here take why things help put years different away again off went old number
great tell men say small every found still between name should home big give
air line set own under read last never us left end along while might next sound
below saw something thought both few those always looked show large often
together asked house world going want school important until form food keep
children feet land side without boy once animals life enough took sometimes four
head above kind began almost live page got earth need far hand high year mother
light parts country father let night following picture being study second eyes
texture vertex shader buffer level asset stream tile lane block
""".split()


def texture(rng, size):
    """4-byte texels: flat regions, short-period runs and noisy gradients."""
    out = bytearray()
    while len(out) < size:
        kind = rng.random()
        span = 4 * rng.randrange(24, 320)
        if kind < 0.3:
            texel = bytes(rng.randrange(256) for _ in range(4))
            out += texel * (span // 4)
        elif kind < 0.55:
            period = rng.randrange(1, 17)
            pattern = bytes(rng.randrange(256) for _ in range(period))
            out += (pattern * (span // period + 1))[:span]
        else:
            base = [rng.randrange(256) for _ in range(4)]
            slope = [rng.uniform(-0.6, 0.6) for _ in range(4)]
            noise = rng.choice((1, 2, 4, 8))
            for step in range(span // 4):
                for channel in range(4):
                    value = base[channel] + slope[channel] * step + rng.randrange(noise)
                    out.append(int(value) & 0xFF)
    return bytes(out[:size])


def mesh(rng, size):
    """Little-endian float vertex arrays and meshlet index lists."""
    out = bytearray()
    while len(out) < size:
        columns = rng.choice((8, 16, 32))
        rows = rng.randrange(4, 12)
        amplitude = rng.choice((0.25, 0.5, 1.0, 2.0))
        phase = rng.uniform(0, math.pi)
        for row in range(rows):
            for column in range(columns):
                x = column / 4.0
                y = row / 4.0
                z = amplitude * math.sin(x + phase) * math.cos(y)
                slope_x = amplitude * math.cos(x + phase) * math.cos(y)
                slope_y = -amplitude * math.sin(x + phase) * math.sin(y)
                scale = 1.0 / math.sqrt(1.0 + slope_x ** 2 + slope_y ** 2)
                u = column / columns
                v = row / rows
                out += struct.pack("<8f", x, y, z, -slope_x * scale, -slope_y * scale,
                                   scale, u, v)
        # meshlets reuse one local index pattern
        pattern = []
        for row in range(3):
            for column in range(7):
                first = row * 8 + column
                pattern += [first, first + 1, first + 8, first + 1, first + 9, first + 8]
        for meshlet in range(rng.randrange(2, 8)):
            offset = meshlet * rng.choice((0, 32))
            out += struct.pack("<%dH" % len(pattern), *(offset + index for index in pattern))
    return bytes(out[:size])


def text(rng, size):
    """English-like words from a small vocabulary with punctuation."""
    weights = [1.0 / (rank + 1) for rank in range(len(WORDS))]
    out = []
    length = 0
    while length < size:
        count = rng.randrange(4, 16)
        words = rng.choices(WORDS, weights, k=count)
        words[0] = words[0].capitalize()
        for index in range(1, count - 1):
            if rng.random() < 0.08:
                words[index] += ","
        sentence = " ".join(words) + rng.choice(".......?!")
        sentence += "\n\n" if rng.random() < 0.12 else " "
        out.append(sentence)
        length += len(sentence)
    return "".join(out).encode("ascii")[:size]


KINDS = {"texture": texture, "mesh": mesh, "text": text}


def generate(kind, seed, size):
    return KINDS[kind](random.Random(seed), size)
