#!/usr/bin/env python3
"""Bit-exact model of Muleta-DPD, with the floating-point algorithm beside it.

The arithmetic follows the specification (doc/plan.rst), sections Channel
model, Priming and Update. The block level (windows, flush, drain) follows
sections Windows and Memories.
"""

import argparse
import json
import math
import random
import sys

ROWS = 64
CENTRE_FIRST = 4
CENTRE_LAST = 59
CENTRE = 56
SAMPLES = 128
FLOOR = 1 << 12


# FIXED-POINT PRIMITIVES

def rnd(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# CHANNEL

def segment(u):
    power = u[0] * u[0] + u[1] * u[1]
    scaled = power >> 11
    if scaled >= (1 << 17):
        return 127, 1023
    return scaled >> 10, scaled & 1023


def gain(u, table):
    index, fraction = segment(u)
    g_i, g_q, d_i, d_q = table[index]
    return (sat(g_i + rnd(d_i * fraction, 10), 16), sat(g_q + rnd(d_q * fraction, 10), 16))


def amplify(u, table):
    g = gain(u, table)
    p = cmul(g, u)
    return (sat(rnd(p[0], 14), 16), sat(rnd(p[1], 14), 16)), g


def output_masked(k):
    return k < 7 or k > 63


def decimate(v, taps_c, k):
    acc_i = 0
    acc_q = 0
    for t in range(8):
        n = 2 * k - t
        if 0 <= n < SAMPLES:
            p = cmul(taps_c[t], v[n])
            acc_i += p[0]
            acc_q += p[1]
    return (rnd(acc_i, 10), rnd(acc_q, 10))


def prime(symbols, cfg):
    """Channel of a window from x = s: returns u, v, e."""
    taps_h = cfg["taps_h"]
    taps_c = cfg["taps_c"]
    table = cfg["table"]
    u = []
    v = []
    for n in range(SAMPLES):
        acc_i = 0
        acc_q = 0
        for t in range(8):
            if (n - t) % 2:
                continue
            j = (n - t) // 2
            if 0 <= j < ROWS:
                p = cmul(taps_h[t], symbols[j])
                acc_i += p[0]
                acc_q += p[1]
        sample = (sat(rnd(acc_i, 8), 16), sat(rnd(acc_q, 8), 16))
        u.append(sample)
        v.append(amplify(sample, table)[0])
    e = []
    for k in range(ROWS):
        if output_masked(k):
            e.append((0, 0))
            continue
        y = decimate(v, taps_c, k)
        s = symbols[k - 4]
        e.append((sat(y[0] - (s[0] << 2), 18), sat(y[1] - (s[1] << 2), 18)))
    return u, v, e


# RESPONSE AND SOLVE

def seed_table():
    return [int(math.floor((1 << 31) / ((1 << 15) + 512 * i + 256) + 0.5)) for i in range(64)]


SEED = seed_table()


def reciprocal(normal):
    """Returns (solvable, r1, shift) for a normal value N."""
    if normal < FLOOR:
        return False, 0, 0
    lead = normal.bit_length() - 1
    if lead >= 15:
        mant = normal >> (lead - 15)
    else:
        mant = normal << (15 - lead)
    r0 = SEED[(mant >> 9) & 63]
    r1 = (r0 * ((1 << 17) - ((mant * r0) >> 15))) >> 16
    return True, r1, lead - 4


def response(gains, out_mask, cfg):
    """gains: 8 complex gains of samples 2j..2j+7; out_mask: 8 booleans."""
    taps_h = cfg["taps_h"]
    taps_c = cfg["taps_c"]
    w = []
    for t in range(8):
        p = cmul(gains[t], taps_h[t])
        w.append((sat(rnd(p[0], 14), 16), sat(rnd(p[1], 14), 16)))
    resp = []
    normal = 0
    for m in range(8):
        if not out_mask[m]:
            resp.append((0, 0))
            continue
        acc_i = 0
        acc_q = 0
        for t in range(8):
            d = 2 * m - t
            if 0 <= d <= 7:
                p = cmul(taps_c[d], w[t])
                acc_i += p[0]
                acc_q += p[1]
        r = (sat(rnd(acc_i, 10), 16), sat(rnd(acc_q, 10), 16))
        resp.append(r)
        normal += r[0] * r[0] + r[1] * r[1]
    solvable, r1, shift = reciprocal(normal)
    return resp, normal, solvable, r1, shift


def correlate(resp, errors):
    b_i = 0
    b_q = 0
    for r, e in zip(resp, errors):
        b_i += r[0] * e[0] + r[1] * e[1]
        b_q += r[0] * e[1] - r[1] * e[0]
    return (b_i, b_q)


def solve(b, solvable, r1, shift):
    if not solvable:
        return (0, 0)
    out = []
    for part in b:
        bt = sat(rnd(part, 12), 24)
        out.append(sat(-rnd(bt * r1, shift), 16))
    return tuple(out)


# WINDOW

def run_window(symbols, cfg, trace=None, history=None, step_sign=1):
    """Runs every pass over one window of 64 symbols; returns x."""
    taps_h = cfg["taps_h"]
    taps_c = cfg["taps_c"]
    table = cfg["table"]
    passes = cfg["passes"]
    x = [tuple(s) for s in symbols]
    u, v, e = prime(x, cfg)
    u_before_previous = list(u)
    if history is not None:
        history.append(list(e))
    for pass_index in range(passes):
        last = CENTRE_LAST if pass_index == passes - 1 else ROWS - 1
        for j in range(last + 1):
            u_start = list(u)

            # response, one update old
            gains = []
            for t in range(8):
                n = 2 * j + t
                gains.append(gain(u_before_previous[n], table) if n < SAMPLES else (0, 0))
            out_mask = [not output_masked(j + m) for m in range(8)]
            resp, normal, solvable, r1, shift = response(gains, out_mask, cfg)

            # correlation and solve
            errors = [e[j + m] if out_mask[m] else (0, 0) for m in range(8)]
            b = correlate(resp, errors)
            delta = solve(b, solvable, r1, shift)
            delta = (step_sign * delta[0], step_sign * delta[1])

            # apply
            x_new = (sat(x[j][0] + delta[0], 14), sat(x[j][1] + delta[1], 14))
            change = (x_new[0] - x[j][0], x_new[1] - x[j][1])
            x[j] = x_new
            dv = {}
            for t in range(8):
                n = 2 * j + t
                if n >= SAMPLES:
                    continue
                p = cmul(change, taps_h[t])
                u_new = (sat(u[n][0] + rnd(p[0], 8), 16), sat(u[n][1] + rnd(p[1], 8), 16))
                v_new = amplify(u_new, table)[0]
                dv[n] = (v_new[0] - v[n][0], v_new[1] - v[n][1])
                u[n] = u_new
                v[n] = v_new

            # error
            for m in range(8):
                k = j + m
                if not out_mask[m]:
                    continue
                acc_i = 0
                acc_q = 0
                for n, d in dv.items():
                    tap = 2 * k - n
                    if 0 <= tap <= 7:
                        p = cmul(taps_c[tap], d)
                        acc_i += p[0]
                        acc_q += p[1]
                e[k] = (sat(e[k][0] + rnd(acc_i, 10), 18), sat(e[k][1] + rnd(acc_q, 10), 18))

            if trace is not None:
                trace.append((pass_index + 1, j, normal, b, delta, x_new, [e[j + m] if j + m < ROWS else (0, 0) for m in range(8)]))
            u_before_previous = u_start
        if history is not None:
            history.append(list(e))
    return x


# WORDS

def unpack_in(word):
    return (signed(word, 12), signed(word >> 12, 12)), (word >> 24) & 15


def pack_out(x, flags):
    return (x[0] & 0x3FFF) | ((x[1] & 0x3FFF) << 14) | ((flags & 15) << 28)


def bypass_word(word):
    s, flags = unpack_in(word)
    return pack_out(s, flags)


def load_word(s, flags):
    return (s[0] & 0xFFF) | ((s[1] & 0xFFF) << 12) | ((flags & 15) << 24)


def drain_image(x, flags):
    """The 64 words of a finished window's buffer: x and the packed flag words."""
    words = [(p[0] & 0x3FFF) | ((p[1] & 0x3FFF) << 14) for p in x]
    for q in range(8):
        packed = 0
        for i in range(7):
            packed |= (flags[7 * q + 4 + i] & 15) << (4 * i)
        row = q if q < 4 else 56 + q
        words[row] = packed
    return words


# BLOCK

def windows_of_segment(segment_words, flushed):
    """Cuts one fresh stream into windows: (rows of (s, flags), real count)."""
    length = len(segment_words)
    out = []
    w = 0
    while True:
        first = CENTRE * w
        if flushed:
            if first >= length:
                break
            count = min(CENTRE, length - first)
        else:
            if first + CENTRE + 3 >= length:
                break
            count = CENTRE
        rows = []
        for i in range(ROWS):
            p = first - 4 + i
            if 0 <= p < length:
                rows.append(unpack_in(segment_words[p]))
            else:
                rows.append(((0, 0), 0))
        out.append((rows, count))
        w += 1
    return out


def run_stream(in_words, flush_after, cfg):
    """Expected output words with predistortion on."""
    bounds = sorted(flush_after)
    segments = []
    start = 0
    for b in bounds:
        segments.append((in_words[start:b], True))
        start = b
    segments.append((in_words[start:], False))
    out = []
    for words, flushed in segments:
        for rows, count in windows_of_segment(words, flushed):
            x = run_window([r[0] for r in rows], cfg)
            for i in range(CENTRE_FIRST, CENTRE_FIRST + count):
                out.append(pack_out(x[i], rows[i][1]))
    return out


# CONFIGURATION

def quantize(value, bits, lsb_exp):
    return sat(int(round(value * (1 << lsb_exp))), bits)


def rrc(t, beta):
    if abs(t) < 1e-9:
        return 1 - beta + 4 * beta / math.pi
    if abs(abs(4 * beta * t) - 1) < 1e-9:
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta)) + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    num = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    return num / (math.pi * t * (1 - (4 * beta * t) ** 2))


def example_config(seed=0, passes=3):
    rng = random.Random(seed)
    beta = 0.35
    skew = 0.06 * rng.uniform(-1, 1)
    h = []
    c = []
    for i in range(8):
        t = (i - 4) / 2.0
        h.append(complex(rrc(t, beta), skew * rrc(t - 0.5, beta)))
        c.append(complex(rrc(t, beta), -0.5 * skew * rrc(t + 0.5, beta)))
    # unit gain and zero phase at the total delay of 8 samples
    peak = sum(h[t] * c[8 - t] for t in range(1, 8))
    h = [z / math.sqrt(abs(peak)) for z in h]
    c = [z * math.sqrt(abs(peak)) / peak for z in c]
    taps_h = [[quantize(z.real, 12, 10), quantize(z.imag, 12, 10)] for z in h]
    taps_c = [[quantize(z.real, 12, 10), quantize(z.imag, 12, 10)] for z in c]
    drive = 1.0 + 0.2 * rng.uniform(-1, 1)
    table = []
    gains = []
    for k in range(129):
        power = k / 32.0
        r = math.sqrt(power) * drive
        if r == 0:
            g = complex(1.0, 0.0)
        else:
            amplitude = r / (1 + 0.25 * r * r)
            phase = 0.35 * r * r / (1 + r * r)
            g = amplitude / r * complex(math.cos(phase), math.sin(phase))
        gains.append(g)
    for k in range(128):
        g_i = quantize(gains[k].real, 16, 14)
        g_q = quantize(gains[k].imag, 16, 14)
        n_i = quantize(gains[k + 1].real, 16, 14)
        n_q = quantize(gains[k + 1].imag, 16, 14)
        table.append([g_i, g_q, sat(n_i - g_i, 16), sat(n_q - g_q, 16)])
    return {"taps_h": taps_h, "taps_c": taps_c, "passes": passes, "table": table}


def config_words(cfg):
    words = []
    for tap in cfg["taps_h"] + cfg["taps_c"]:
        words.append((tap[0] & 0xFFF) | ((tap[1] & 0xFFF) << 16))
    words.append(cfg["passes"])
    for g_i, g_q, d_i, d_q in cfg["table"]:
        words.append((g_i & 0xFFFF) | ((g_q & 0xFFFF) << 16))
        words.append((d_i & 0xFFFF) | ((d_q & 0xFFFF) << 16))
    return words


def random_symbols(rng, count):
    """16APSK-like symbols (rings at 0.35 and 0.75 of full scale) with random flags."""
    out = []
    for _ in range(count):
        if rng.random() < 0.25:
            radius = 0.35
            angle = (rng.randrange(4) + 0.5) * math.pi / 2
        else:
            radius = 0.75
            angle = (rng.randrange(12) + 0.5) * math.pi / 6
        s = (quantize(radius * math.cos(angle), 12, 11), quantize(radius * math.sin(angle), 12, 11))
        out.append(load_word(s, rng.randrange(16)))
    return out


# FLOATING-POINT REFERENCE

def float_channel_gain(power, cfg):
    """The table read in floating point with linear interpolation, and its slope."""
    table = cfg["table"]
    a = power * 32.0
    if a >= 127.999:
        a = 127.999
    k = int(a)
    f = a - k
    g = complex(table[k][0], table[k][1]) / 16384.0
    d = complex(table[k][2], table[k][3]) / 16384.0
    return g + d * f, d * 32.0


def float_window(symbols, cfg):
    """The small variation algorithm in floating point: exact channel, exact
    Jacobian with the gain slope, full 2x2 least squares, no delayed responses.
    Returns the centre error energy after priming and after each pass."""
    h = [complex(t[0], t[1]) / 1024.0 for t in cfg["taps_h"]]
    c = [complex(t[0], t[1]) / 1024.0 for t in cfg["taps_c"]]
    s = [complex(p[0], p[1]) / 2048.0 for p in symbols]
    x = list(s)

    def channel(xs):
        u = []
        for n in range(SAMPLES):
            acc = 0j
            for t in range(8):
                if (n - t) % 2 == 0 and 0 <= (n - t) // 2 < ROWS:
                    acc += h[t] * xs[(n - t) // 2]
            u.append(acc)
        v = [float_channel_gain(abs(z) ** 2, cfg)[0] * z for z in u]
        e = []
        for k in range(ROWS):
            if output_masked(k):
                e.append(0j)
                continue
            y = sum(c[t] * v[2 * k - t] for t in range(8) if 0 <= 2 * k - t < SAMPLES)
            e.append(y - s[k - 4])
        return u, e

    def energy(e):
        return sum(abs(e[k]) ** 2 for k in range(8, ROWS))

    u, e = channel(x)
    energies = [energy(e)]
    for pass_index in range(cfg["passes"]):
        last = CENTRE_LAST if pass_index == cfg["passes"] - 1 else ROWS - 1
        for j in range(last + 1):
            jac = []
            for step in (1.0, 1j):
                resp = []
                for m in range(8):
                    k = j + m
                    if k >= ROWS or output_masked(k):
                        resp.append(0j)
                        continue
                    acc = 0j
                    for t in range(8):
                        n = 2 * j + t
                        tap = 2 * k - n
                        if n >= SAMPLES or not 0 <= tap <= 7:
                            continue
                        g, slope = float_channel_gain(abs(u[n]) ** 2, cfg)
                        du = h[t] * step
                        dp = 2 * (u[n].conjugate() * du).real
                        dv = g * du + u[n] * slope * dp
                        acc += c[tap] * dv
                    resp.append(acc)
                jac.append(resp)
            errs = [e[j + m] if j + m < ROWS else 0j for m in range(8)]
            a11 = sum(abs(r) ** 2 for r in jac[0])
            a22 = sum(abs(r) ** 2 for r in jac[1])
            a12 = sum((r1.conjugate() * r2).real for r1, r2 in zip(jac[0], jac[1]))
            b1 = sum((r.conjugate() * q).real for r, q in zip(jac[0], errs))
            b2 = sum((r.conjugate() * q).real for r, q in zip(jac[1], errs))
            det = a11 * a22 - a12 * a12
            if det > 1e-12:
                d_i = -(a22 * b1 - a12 * b2) / det
                d_q = -(a11 * b2 - a12 * b1) / det
                x[j] += complex(d_i, d_q)
            u, e = channel(x)
        energies.append(energy(e))
    return x, energies


# SELF-TEST

def fixed_energies(history):
    return [sum((p[0] / 8192.0) ** 2 + (p[1] / 8192.0) ** 2 for p in e[8:ROWS]) for e in history]


def selftest(windows, seed, step_sign=1):
    cfg = example_config(seed)
    rng = random.Random(seed)
    stream = random_symbols(rng, CENTRE * windows + 8)
    wanted = 0.0
    fixed_sum = [0.0] * (cfg["passes"] + 1)
    float_sum = [0.0] * (cfg["passes"] + 1)
    diff = 0.0
    count = 0
    for rows, _ in windows_of_segment(stream, False):
        symbols = [r[0] for r in rows]
        history = []
        x = run_window(symbols, cfg, history=history, step_sign=step_sign)
        x_float, energies = float_window(symbols, cfg)
        for i, value in enumerate(fixed_energies(history)):
            fixed_sum[i] += value
        for i, value in enumerate(energies):
            float_sum[i] += value
        wanted += sum((symbols[k - 4][0] / 2048.0) ** 2 + (symbols[k - 4][1] / 2048.0) ** 2 for k in range(8, ROWS))
        for i in range(CENTRE_FIRST, CENTRE_LAST + 1):
            diff += abs(complex(x[i][0], x[i][1]) / 2048.0 - x_float[i]) ** 2
            count += 1
    print("centre error energy relative to the wanted symbols (dB)")
    print("stage      fixed     float")
    for i in range(cfg["passes"] + 1):
        label = "primed" if i == 0 else "pass %d" % i
        print("%-8s %7.2f   %7.2f" % (label, 10 * math.log10(fixed_sum[i] / wanted), 10 * math.log10(float_sum[i] / wanted)))
    rms = math.sqrt(diff / count) * 2048.0
    print("rms difference of x, fixed against float: %.2f LSB" % rms)
    falling = all(fixed_sum[i + 1] < fixed_sum[i] for i in range(cfg["passes"]))
    if not falling:
        print("MODEL FAIL: the fixed-point error does not fall pass by pass")
        return 1
    print("MODEL PASS")
    return 0


# COMMAND LINE

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main(argv):
    parser = argparse.ArgumentParser(description="Muleta-DPD reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    window = sub.add_parser("window", help="one window, as the engine sees it")
    window.add_argument("--config", required=True)
    window.add_argument("--symbols", required=True)
    window.add_argument("--out", required=True)
    window.add_argument("--trace")
    example = sub.add_parser("example-config", help="a realistic configuration as JSON")
    example.add_argument("--seed", type=int, default=0)
    example.add_argument("--passes", type=int, default=3)
    test = sub.add_parser("selftest", help="error by pass, fixed against float")
    test.add_argument("--windows", type=int, default=6)
    test.add_argument("--seed", type=int, default=1)
    test.add_argument("--reverse-step", action="store_true", help="apply every update backwards, which the test must catch")
    args = parser.parse_args(argv)

    if args.command == "example-config":
        json.dump(example_config(args.seed, args.passes), sys.stdout)
        print()
        return 0
    if args.command == "selftest":
        return selftest(args.windows, args.seed, -1 if args.reverse_step else 1)

    with open(args.config) as handle:
        cfg = json.load(handle)
    words = read_hex(args.symbols)
    if len(words) != ROWS:
        print("error: %s holds %d words, not 64" % (args.symbols, len(words)), file=sys.stderr)
        return 2
    rows = [unpack_in(w) for w in words]
    trace = [] if args.trace else None
    x = run_window([r[0] for r in rows], cfg, trace=trace)
    image = drain_image(x, [r[1] for r in rows])
    with open(args.out, "w") as handle:
        for w in image:
            handle.write("%07x\n" % w)
    if trace is not None:
        with open(args.trace, "w") as handle:
            for p, j, normal, b, delta, x_new, errors in trace:
                handle.write("%d %d %d %d %d %d %d %d %d %s\n" % (p, j, normal, b[0], b[1], delta[0], delta[1], x_new[0], x_new[1],
                                                              " ".join("%d,%d" % e for e in errors)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
