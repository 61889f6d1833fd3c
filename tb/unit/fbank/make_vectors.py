#!/usr/bin/env python3
"""Writes the filterbank unit test vectors from the bit-exact model."""
import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import hap_model as hm  # noqa: E402

MASK32 = 0xFFFFFFFF
FRAMES = 20


def write_hex(path, words, digits=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & ((1 << (4 * digits)) - 1)))


def corner16(rng):
    return rng.choice([-32768, -32767, -1, 0, 1, 32766, 32767, rng.randint(-32768, 32767)])


def word16(rng, extreme):
    if extreme and rng.random() < 0.2:
        return corner16(rng)
    return rng.randint(-32768, 32767)


# BUTTERFLY

def butterfly(a, b, w, inverse):
    """One butterfly of hm.fft32, on unpacked complex values."""
    wr, wi = w
    if inverse:
        wi = -wi
    ar, ai = a
    br, bi = b
    tr = hm.rnd(wr * br - wi * bi, 15)
    ti = hm.rnd(wr * bi + wi * br, 15)
    if inverse:
        return (hm.sat(ar + tr, 16), hm.sat(ai + ti, 16)), (hm.sat(ar - tr, 16), hm.sat(ai - ti, 16))
    return ((hm.sat(hm.asr(ar + tr, 1), 16), hm.sat(hm.asr(ai + ti, 1), 16)),
            (hm.sat(hm.asr(ar - tr, 1), 16), hm.sat(hm.asr(ai - ti, 1), 16)))


def butterfly_vectors(out_dir, count, seed):
    rng = random.Random(seed)
    lines = []
    corners = [-32768, -32767, 32767, 0]
    for inverse in (0, 1):
        for wr in corners:
            for wi in corners:
                lines.append((inverse, (32767, -32768), (-32768, -32768), (wr, wi)))
                lines.append((inverse, (-32768, 32767), (32767, 32767), (wr, wi)))
    while len(lines) < count:
        extreme = rng.random() < 0.5
        a = (word16(rng, extreme), word16(rng, extreme))
        b = (word16(rng, extreme), word16(rng, extreme))
        w = (word16(rng, extreme), word16(rng, extreme))
        lines.append((rng.randint(0, 1), a, b, w))
    with open(os.path.join(out_dir, "butterfly.hex"), "w") as handle:
        for inverse, a, b, w in lines:
            x, y = butterfly(a, b, w, inverse)
            handle.write("%x %08x %08x %08x %08x %08x\n"
                         % (inverse, hm.pack(a), hm.pack(b), hm.pack(w), hm.pack(x), hm.pack(y)))
    return len(lines)


# FILTERBANK FRAMES

def nominal_coef():
    coef = hm.read_hex(os.path.join(ROOT, "tests", "cases", "short", "coef.hex"))
    return coef + [0] * (256 - len(coef))


def random_coef(rng):
    coef = []
    for _ in range(256):
        coef.append(hm.pack((word16(rng, True), word16(rng, True))))
    return coef


def tone_samples(rng, frames, phase):
    samples = []
    for t in range(8 * frames):
        value = 20000 * math.sin(2 * math.pi * 0.031 * t + phase) + 9000 * math.sin(2 * math.pi * 0.27 * t)
        value += rng.gauss(0, 2000)
        samples.append(hm.sat(int(round(value)), 16))
    return samples


def frame_vectors(out_dir, kind, seed):
    rng = random.Random(seed)
    if kind == "nominal":
        model = hm.Hap(coef=nominal_coef())
        mic0 = tone_samples(rng, FRAMES, 0.0)
        mic1 = tone_samples(rng, FRAMES, 1.0)
    else:
        model = hm.Hap(coef=random_coef(rng))
        for address in range(256):
            model.fbst[address] = rng.getrandbits(32)
        mic0 = [word16(rng, True) for _ in range(8 * FRAMES)]
        mic1 = [word16(rng, True) for _ in range(8 * FRAMES)]

    write_hex(os.path.join(out_dir, "coef.hex"), model.coef)
    write_hex(os.path.join(out_dir, "fbst_init.hex"), model.fbst)

    mic_words, outputs, x0_words, x1_words, v_words, out_words = [], [], [], [], [], []
    for k in range(FRAMES):
        frame0 = mic0[8 * k:8 * k + 8]
        frame1 = mic1[8 * k:8 * k + 8]
        mic_words += [((s1 & 0xFFFF) << 16) | (s0 & 0xFFFF) for s0, s1 in zip(frame0, frame1)]
        x0, x1 = model.analysis(frame0, frame1)
        if kind == "nominal":
            bands = list(x0)
        else:
            bands = [(word16(rng, True), word16(rng, True)) for _ in range(32)]
        out = model.synthesis(bands)
        x0_words += [hm.pack(z) for z in x0]
        x1_words += [hm.pack(z) for z in x1]
        outputs += [hm.pack(z) for z in bands]
        v_words += [hm.pack(z) for z in model.last["v"]]
        out_words += out

    write_hex(os.path.join(out_dir, "mic.hex"), mic_words)
    write_hex(os.path.join(out_dir, "band_out.hex"), outputs)
    write_hex(os.path.join(out_dir, "x0.hex"), x0_words)
    write_hex(os.path.join(out_dir, "x1.hex"), x1_words)
    write_hex(os.path.join(out_dir, "v.hex"), v_words)
    write_hex(os.path.join(out_dir, "out.hex"), out_words, 4)
    write_hex(os.path.join(out_dir, "fbst_final.hex"), model.fbst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    butterfly_vectors(args.out_dir, 4000, args.seed)
    for kind in ("nominal", "random"):
        case_dir = os.path.join(args.out_dir, kind)
        os.makedirs(case_dir, exist_ok=True)
        frame_vectors(case_dir, kind, args.seed + (0 if kind == "nominal" else 1))


if __name__ == "__main__":
    main()
