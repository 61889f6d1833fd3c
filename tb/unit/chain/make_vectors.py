#!/usr/bin/env python3
"""Vectors for the band-chain unit tests, from the bit-exact model."""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import hap_model as hm  # noqa: E402

M32 = hm.MASK32


def write_hex(path, words, digits=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def rand_complex(rng, amplitude):
    return (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))


def edge_value(rng):
    return rng.choice([-32768, -32767, -1, 0, 1, 32767, rng.randint(-32768, 32767)])


# RECIPROCAL

def recip_vectors(out, rng):
    powers = [0, 1, 0xFFFF, 0x10000, 0xFFFEFFFF, 0xFFFF0000, M32, 0x7FFFFFFF, 0x80000000, 0x3FFF0000]
    powers += [(1 << k) - 1 for k in range(1, 33)] + [1 << k for k in range(32)]
    powers += [rng.getrandbits(rng.randint(1, 32)) for _ in range(20000)]
    rows = []
    for p0 in powers:
        r, e = hm.recip(hm.offset_power(p0))
        rows.append((p0 << 20) | (r << 4) | e)
    write_hex(os.path.join(out, "recip.hex"), rows, 13)


# BEAMFORMER

def bf_vectors(out, rng):
    rows = []
    for n in range(3000):
        wide = n % 4 == 0
        amplitude = 32767 if wide else rng.choice([300, 3000, 12000])
        x0 = (edge_value(rng), edge_value(rng)) if wide else rand_complex(rng, amplitude)
        x1 = (edge_value(rng), edge_value(rng)) if wide else rand_complex(rng, amplitude)
        w = (edge_value(rng), edge_value(rng)) if n % 3 == 0 else rand_complex(rng, 20000)
        p1 = rng.choice([0, M32, rng.getrandbits(32), rng.getrandbits(rng.randint(1, 32))])
        adapt = rng.randint(0, 1) if n % 5 == 0 else 1
        mu = rng.randint(0, 15)
        ap = rng.randint(0, 15)
        p1n = p1 + hm.asr(hm.power(x1) - p1, ap)
        wx = hm.cmul(w, x1)
        y = (hm.sat(x0[0] - hm.rnd(wx[0], 14), 16), hm.sat(x0[1] - hm.rnd(wx[1], 14), 16))
        g = hm.cmul_conj(y, x1)
        r, e = hm.recip(hm.offset_power(p1n))
        if adapt:
            dw = hm.step(g, r, e, mu)
            wn = (hm.sat(w[0] + dw[0], 16), hm.sat(w[1] + dw[1], 16))
        else:
            wn = w
        rows.append([hm.pack(x0), hm.pack(x1), hm.pack(w), p1, (adapt << 8) | (mu << 4) | ap,
                     hm.pack(y), p1n & M32, hm.pack(wn)])
    write_hex(os.path.join(out, "bf.hex"), [word for row in rows for word in row])


# COMPRESSOR

def cmp_vectors(out, rng):
    rows = []
    for n in range(3000):
        z = (edge_value(rng), edge_value(rng)) if n % 4 == 0 else rand_complex(rng, rng.choice([4, 100, 3000, 32767]))
        level = rng.randint(0, 8191)
        aatt = rng.randint(0, 15)
        arel = rng.randint(0, 15)
        lg = hm.log2q(hm.power(z))
        if lg > level:
            ln = level + hm.asr(lg - level, aatt)
        else:
            ln = level + hm.asr(lg - level, arel)
        slope = rng.choice([rng.randint(-32768, 32767), rng.randint(-600, 600), -32768, 32767])
        gain = rng.choice([rng.randint(-32768, 32767), rng.randint(-2100, 1100), -2048, 1023])
        word = ((slope & 0xFFFF) << 16) | (gain & 0xFFFF)
        gl = min(1023, max(-2048, gain + hm.asr(slope * (ln % 1024), 10)))
        linear = hm.exp2g(gl)
        o = (hm.sat(hm.rnd(linear * z[0], 12), 16), hm.sat(hm.rnd(linear * z[1], 12), 16))
        rows.append([hm.pack(z), level, word, (aatt << 4) | arel, ln, hm.pack(o)])
    write_hex(os.path.join(out, "cmp.hex"), [word for row in rows for word in row])


# FRAMES

def frame_case(out, name, rng, frames, regs, randomize_state):
    curve = hm.read_hex(os.path.join(ROOT, "tests", "cases", "workload", "curve.hex"))
    model = hm.Hap(curve=curve)
    for address, value in regs.items():
        model.write_reg(address, value)
    model.shadow = hm.decode_params(model.regs)
    if randomize_state:
        for b in range(32):
            base = 8 * b
            model.band_mem[base + 0] = hm.pack(rand_complex(rng, 12000))
            model.band_mem[base + 1] = rng.getrandbits(31)
            model.band_mem[base + 2] = rng.getrandbits(30)
            model.band_mem[base + 3] = rng.getrandbits(30)
            model.band_mem[base + 4] = rng.randint(0, 8191)
            model.band_mem[base + 5] = hm.pack(rand_complex(rng, 20000))
            row = 16 * (b // 2)
            dly = model.dly_a if b % 2 == 0 else model.dly_b
            taps = model.taps_a if b % 2 == 0 else model.taps_b
            pu = 0
            for k in range(16):
                u = rand_complex(rng, 20000)
                dly[row + k] = hm.pack(u)
                pu += hm.asr(hm.power(u), 4)
                taps[row + k] = hm.pack(rand_complex(rng, 9000))
            model.band_mem[base + 6] = pu
    initial = [list(model.band_mem), list(model.taps_a), list(model.taps_b), list(model.dly_a), list(model.dly_b)]
    p = model.shadow
    params = [p["bf_adapt"], p["mu_b"], p["ap"], p["fbc_adapt"], p["mu_f"], p["as"], p["anu"],
              p["and"], p["gfloor"], p["aatt"], p["arel"]]
    x0_words = []
    x1_words = []
    o_words = []
    dumps = []
    source = [rand_complex(rng, 6000) for _ in range(32)]
    for f in range(frames):
        loud = f % 7 == 5
        x0 = []
        x1 = []
        for b in range(32):
            amplitude = 32767 if loud else 2000 + 400 * b
            s = rand_complex(rng, amplitude)
            leak = source[b]
            x1.append((hm.sat(s[0] + leak[0] // 4, 16), hm.sat(s[1] + leak[1] // 4, 16)))
            x0.append((hm.sat(s[0] // 2 + leak[0], 16), hm.sat(s[1] // 2 - leak[1] // 3, 16)))
        frame = model.frame
        for b in range(32):
            o, _ = model.band(b, x0[b], x1[b])
            o_words.append(hm.pack(o))
        model.frame = (frame + 1) % 16
        x0_words += [hm.pack(value) for value in x0]
        x1_words += [hm.pack(value) for value in x1]
        dumps.append([list(model.band_mem), list(model.taps_a), list(model.taps_b),
                      list(model.dly_a), list(model.dly_b)])
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "params.hex"), params)
    write_hex(os.path.join(folder, "curve.hex"), curve)
    write_hex(os.path.join(folder, "initial.hex"), [w for mem in initial for w in mem])
    write_hex(os.path.join(folder, "x0.hex"), x0_words)
    write_hex(os.path.join(folder, "x1.hex"), x1_words)
    write_hex(os.path.join(folder, "o.hex"), o_words)
    write_hex(os.path.join(folder, "state.hex"), [w for dump in dumps for mem in dump for w in mem])
    with open(os.path.join(folder, "frames"), "w") as handle:
        handle.write(f"{frames}\n")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(20260)
    recip_vectors(out, rng)
    bf_vectors(out, rng)
    cmp_vectors(out, rng)
    frame_case(out, "cleared", rng, 20, {}, False)
    frame_case(out, "random", rng, 18, {1: 3, 2: 0x0000_0102, 3: 0x1, 4: 0x0800_0315, 5: 0x0000_0020}, True)
    frame_case(out, "frozen", rng, 3, {1: 0, 4: 0x7FFF_0000}, True)


if __name__ == "__main__":
    main()
