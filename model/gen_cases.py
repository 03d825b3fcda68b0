#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import muleta_model as model  # noqa: E402

BYPASS = 0
FLUSHED = 1
OPEN = 2

HEADER = "// made by model/gen_cases.py from model/muleta_model.py\n"


# SYMBOLS

def ring_points(count, radius, offset):
    return [cmath.rect(radius, offset + 2 * math.pi * k / count) for k in range(count)]


# 32APSK 4+12+16 with the outer ring at 0.7 keeps most symbols off the amplifier's limit
APSK32 = (ring_points(4, 0.21, math.pi / 4)
          + ring_points(12, 0.45, math.pi / 12)
          + ring_points(16, 0.70, 0.0))
QPSK = ring_points(4, 0.5, math.pi / 4)


def to_field(value):
    code = int(round(value * 2048))
    return max(-2048, min(2047, code))


def pack_input(i, q, flags):
    return (i & 0xFFF) | ((q & 0xFFF) << 12) | ((flags & 0xF) << 24)


def symbol(rng, corners):
    flags = rng.randrange(16)
    pick = rng.random()
    if corners and pick < 0.04:
        i = rng.choice([-2048, 2047, 0, -1, 1])
        q = rng.choice([-2048, 2047, 0, -1, 1])
    elif pick < 0.08:
        i = rng.randrange(-2048, 2048)
        q = rng.randrange(-2048, 2048)
    else:
        point = rng.choice(QPSK if pick < 0.25 else APSK32)
        i = to_field(point.real + rng.gauss(0, 0.004))
        q = to_field(point.imag + rng.gauss(0, 0.004))
    return pack_input(i, q, flags)


def stream(rng, count, corners=False):
    return [symbol(rng, corners) for _ in range(count)]


# EXPECTED OUTPUTS

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def spec_bypass(word):
    i = sign_extend(word, 12)
    q = sign_extend(word >> 12, 12)
    flags = (word >> 24) & 0xF
    return (i & 0x3FFF) | ((q & 0x3FFF) << 14) | (flags << 28)


def expected(kind, words, cfg):
    if kind == BYPASS:
        out = [model.bypass_word(w) for w in words]
        for word, result in zip(words, out):
            assert result == spec_bypass(word), "bypass word disagrees with the symbol formats"
        return out
    flush_after = [len(words)] if kind == FLUSHED else []
    return list(model.run_stream(words, flush_after, cfg))


# FILES

def write_words(path, words):
    with open(path, "w") as handle:
        handle.write(HEADER)
        handle.write("%08x\n" % len(words))
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def write_case(folder, name, segments):
    inputs, outputs, table = [], [], []
    for kind, words, out in segments:
        inputs += words
        outputs += out
        table += [(kind << 24) | len(words), len(out)]
    write_words(os.path.join(folder, name + ".in.hex"), inputs)
    write_words(os.path.join(folder, name + ".out.hex"), outputs)
    write_words(os.path.join(folder, name + ".seg.hex"), table)
    print("%-14s %5d in %5d out %2d segments" % (name, len(inputs), len(outputs), len(segments)))


def segment(kind, words, cfg=None):
    return (kind, words, expected(kind, words, cfg))


def flushed_run(words_list, cfg):
    # One stream with a flush after each part, checked against separate streams.
    joined, marks = [], []
    for words in words_list:
        joined += words
        marks.append(len(joined))
    out = list(model.run_stream(joined, marks, cfg))
    segments, start = [], 0
    for words in words_list:
        part = out[start:start + len(words)]
        assert part == list(model.run_stream(words, [len(words)], cfg)), "flush does not start a fresh stream"
        segments.append((FLUSHED, words, part))
        start += len(words)
    assert start == len(out), "flushed stream left extra symbols"
    return segments


# CONFIGURATIONS

def random_config(seed, passes):
    # Large taps at the window edges keep the first and last updates above the floor of N. The update need
    # not converge, because every output is taken from the model.
    rng = random.Random(seed)

    def tap():
        return [rng.randrange(-1024, 1024), rng.randrange(-1024, 1024)]

    table = []
    for _ in range(128):
        gain = cmath.rect(rng.uniform(0.5, 1.5), rng.uniform(-0.5, 0.5))
        table.append([model.quantize(gain.real, 16, 14), model.quantize(gain.imag, 16, 14),
                      rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)])
    return {"taps_h": [tap() for _ in range(8)], "taps_c": [tap() for _ in range(8)], "passes": passes,
            "table": table}


# stream lengths between the flushes of the passes case, around window edges
FLUSH_LENGTHS = (2, 55, 58, 113, 60, 168, 3, 59, 111, 4, 226, 57)


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the testbench.")
    parser.add_argument("--out", default=os.path.join(HERE, "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # CONFIGURATIONS
    cfg0 = model.example_config(0)
    cfg1 = model.example_config(1)
    cfg2 = model.example_config(2)
    cfg1_p1 = dict(cfg1, passes=1)
    cfg1_p2 = dict(cfg1, passes=2)
    cfg3_p1 = model.example_config(3, passes=1)
    cfg4_p2 = model.example_config(4, passes=2)
    cfg5_p1 = random_config(5, passes=1)
    cfg5_p3 = dict(cfg5_p1, passes=3)
    for name, cfg in [("cfg0", cfg0), ("cfg1p1", cfg1_p1), ("cfg1p2", cfg1_p2), ("cfg2", cfg2),
                      ("cfg3p1", cfg3_p1), ("cfg4p2", cfg4_p2), ("cfg5p1", cfg5_p1), ("cfg5p3", cfg5_p3)]:
        words = model.config_words(cfg)
        assert len(words) == 273
        write_words(os.path.join(args.out, name + ".hex"), words)

    # CASES
    rng = random.Random(1)
    write_case(args.out, "workload", [segment(OPEN, stream(rng, 40 * 56 + 4), cfg0)])
    write_case(args.out, "bypass", [segment(BYPASS, stream(rng, 600, corners=True))])
    write_case(args.out, "enable", [
        segment(FLUSHED, stream(rng, 150), cfg0),
        segment(BYPASS, stream(rng, 100, corners=True)),
        segment(FLUSHED, stream(rng, 112), cfg0),
        segment(BYPASS, stream(rng, 1)),
        segment(FLUSHED, stream(rng, 1), cfg0),
        segment(BYPASS, stream(rng, 40)),
    ])
    write_case(args.out, "flush", flushed_run([stream(rng, n) for n in (1, 20, 112, 56, 57)], cfg0))
    write_case(args.out, "reset", [
        segment(OPEN, stream(rng, 700), cfg0),
        segment(BYPASS, stream(rng, 80)),
        segment(FLUSHED, stream(rng, 200), cfg0),
    ])
    write_case(args.out, "axi_reset", [segment(FLUSHED, stream(rng, 500), cfg2)])
    write_case(args.out, "backpressure", [
        segment(BYPASS, stream(rng, 300, corners=True)),
        segment(FLUSHED, stream(rng, 700, corners=True), cfg0),
    ])
    write_case(args.out, "passes", [
        segment(FLUSHED, stream(rng, 300), cfg1_p1),
        segment(FLUSHED, stream(rng, 300), cfg1_p2),
        segment(FLUSHED, stream(rng, 56 * 56), cfg3_p1),
    ] + flushed_run([stream(rng, n) for n in FLUSH_LENGTHS], cfg3_p1) + [
        segment(FLUSHED, stream(rng, 32 * 56), cfg4_p2),
        segment(FLUSHED, stream(rng, 500), cfg5_p1),
        segment(FLUSHED, stream(rng, 500), cfg5_p3),
    ])


if __name__ == "__main__":
    main()
