#!/usr/bin/env python3
"""Generates the testbench cases in tests/cases/ from the bit-exact model."""
import argparse
import collections
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hap_model as hm  # noqa: E402

FS = 24000
DELAY = 56              # filterbank delay in samples, 120 - 32 * ALIAS_SHIFT
ALIAS_SHIFT = 2
ANALYSIS_LENGTH = 64
FEEDBACK_BULK = 16
FEEDBACK_TAPS = 32
SEED = 20240617


# WINDOWS AND TWIDDLES

def reconstruction_rows(h):
    """Rows of sum over n = c mod 8 of g[n] h[n + 32 d], one per residue c and shift d."""
    rows = []
    targets = []
    for c in range(8):
        for d in range(-3, 4):
            row = np.zeros(128)
            for n in range(c, 128, 8):
                if 0 <= n + 32 * d < 128:
                    row[n] = h[n + 32 * d]
            if np.any(row):
                rows.append(row)
                targets.append(1.0 if d == ALIAS_SHIFT else 0.0)
    return np.array(rows), np.array(targets)


def design_windows():
    """Analysis and synthesis windows in Q1.15 for a fixed delay of DELAY samples."""
    # Analysis: a Hann window over the newest 64 samples of the block.
    hann = np.hanning(ANALYSIS_LENGTH + 2)[1:-1]
    h = np.zeros(128)
    h[128 - ANALYSIS_LENGTH:] = hann[::-1]
    h_q = [int(v) for v in np.round(h / h.max() * 32734)]

    # Synthesis: least stopband energy above 7 pi / 32 with the time aliasing
    # of the fold cancelled exactly for the quantized analysis window.
    rows, targets = reconstruction_rows(np.array(h_q) / 32768.0)
    points = np.linspace(7 * math.pi / 32, math.pi, 2000)
    n = np.arange(128)
    cos_part = np.cos(np.outer(points, n))
    sin_part = np.sin(np.outer(points, n))
    stop = (cos_part.T @ cos_part + sin_part.T @ sin_part) / len(points)
    cost = stop + 1e-4 * np.diag(1 + 1e-3 * n ** 2)
    size = len(rows)
    kkt = np.block([[2 * cost, rows.T], [rows, np.zeros((size, size))]])
    rhs = np.concatenate([np.zeros(128), targets])
    g = np.linalg.solve(kkt, rhs)[:128]
    g_q = [int(v) for v in np.round(g * 32768)]
    assert max(abs(v) for v in g_q + h_q) < 32768
    return h_q, g_q


def twiddle_words():
    words = []
    for i in range(16):
        re = round(32767 * math.cos(2 * math.pi * i / 32))
        im = round(-32767 * math.sin(2 * math.pi * i / 32))
        words.append(hm.pack((re, im)))
    return words


def coef_words():
    h, g = design_windows()
    return [((g[n] & 0xFFFF) << 16) | (h[n] & 0xFFFF) for n in range(128)] + twiddle_words()


# COMPRESSOR CURVES

def q8(db):
    return int(round(db / (20 * math.log10(2)) * 256))


KNEE_SEGMENT = 3


def curve_words():
    """Flat gain below a knee at |Z| = 64 (L = 3072), compression above."""
    words = []
    for b in range(32):
        k = min(b, 32 - b)
        gain_db = 6 + 14 * min(1.0, max(0.0, (k - 2) / 8))
        ratio = 2.0 + k / 16
        low = q8(gain_db)
        slope = int(round(-1024 * (1 - 1 / ratio) / 2))
        for seg in range(8):
            if seg < KNEE_SEGMENT:
                gain, seg_slope = low, 0
            else:
                gain, seg_slope = low + slope * (seg - KNEE_SEGMENT), slope
            gain = max(-2048, min(1023, gain))
            words.append(((seg_slope & 0xFFFF) << 16) | (gain & 0xFFFF))
    return words


# PARAMETERS

def params(bf_adapt, fbc_adapt, mu_b, ap, mu_f, as_, anu, and_, gfloor, aatt, arel):
    return [
        bf_adapt | (fbc_adapt << 1),
        mu_b | (ap << 8),
        mu_f,
        as_ | (anu << 4) | (and_ << 8) | (gfloor << 16),
        aatt | (arel << 4),
    ]


DEFAULT_PARAMS = [hm.REG_RESET[a] for a in range(1, 6)]
WORKLOAD_PARAMS = params(1, 1, 4, 3, 9, 2, 4, 1, 0x1800, 1, 3)
LATE_PARAMS = params(1, 0, 2, 5, 6, 1, 5, 2, 0x7000, 2, 5)
LATE_FRAME = 3

# The adapt case starts with the beamformer frozen and turns it on from LATE_FRAME, so that
# each frame's output depends on the bf_adapt that its shadow copy holds.
ADAPT_PARAMS = [DEFAULT_PARAMS[0] & ~1] + DEFAULT_PARAMS[1:]
ADAPT_LATE_PARAMS = DEFAULT_PARAMS


# SIGNALS

def voiced(length, f0, start_phase, rng):
    """Harmonics of a gliding f0 under a fixed formant envelope."""
    t = np.arange(length) / FS
    f0_track = f0 * (1 + 0.04 * np.sin(2 * math.pi * 30 * t))
    phase = 2 * math.pi * np.cumsum(f0_track) / FS + start_phase
    signal = np.zeros(length)
    for harmonic in range(1, 40):
        frequency = harmonic * f0
        if frequency > 5000:
            break
        formant = sum(a / (1 + ((frequency - fc) / bw) ** 2)
                      for fc, bw, a in ((650, 180, 1.0), (1250, 250, 0.6), (2600, 400, 0.35)))
        amplitude = (0.15 + formant) / math.sqrt(harmonic)
        signal += amplitude * np.sin(harmonic * phase + rng.uniform(0, 2 * math.pi))
    return signal / np.max(np.abs(signal))


def envelope(length, bursts):
    """Raised-cosine bursts given as (start, stop, level) in samples."""
    env = np.zeros(length)
    for start, stop, level in bursts:
        ramp = min(48, (stop - start) // 3)
        for i in range(start, stop):
            rise = min(1.0, (i - start) / ramp, (stop - 1 - i) / ramp)
            env[i] = max(env[i], level * 0.5 * (1 - math.cos(math.pi * max(0.0, rise))))
    return env


def coloured_noise(length, rng):
    white = rng.standard_normal(length + 64)
    shaped = np.convolve(white, [0.5, 1.0, 0.8, 0.4, 0.15], mode="same")
    return shaped[64:] / np.std(shaped[64:])


def delayed(signal, samples):
    return np.concatenate([np.zeros(samples), signal[:len(signal) - samples]])


def feedback_path():
    k = np.arange(FEEDBACK_TAPS)
    response = np.exp(-k / 5.0) * np.cos(2 * math.pi * 3100 / FS * k + 0.6)
    response += 0.5 * np.exp(-k / 3.0) * np.cos(2 * math.pi * 1700 / FS * k + 2.0)
    peak = np.max(np.abs(np.fft.rfft(response, 512)))
    return response / peak * 10 ** (-6 / 20)


def to16(values):
    return [int(max(-32768, min(32767, v))) for v in np.round(values)]


# CASES

def run_open(coef, curve, mic0, mic1, first, late=None):
    model = hm.Hap(coef, curve)
    for address, value in enumerate(first, start=1):
        model.write_reg(address, value)
    out = []
    for k in range(len(mic0) // 8):
        if late is not None and k == late[0]:
            for address, value in enumerate(late[1:], start=1):
                model.write_reg(address, value)
        out += model.process_frame(mic0[8 * k:8 * k + 8], mic1[8 * k:8 * k + 8])
    return out


def run_closed(coef, curve, first, clean0, clean1, path, record):
    """Closed loop: receiver sample t reaches the microphones at t + bulk + k."""
    frames = len(clean0) // 8
    model = hm.Hap(coef, curve)
    for address, value in enumerate(first, start=1):
        model.write_reg(address, value)
    fb_model = hm.Hap(coef, curve)
    rcv = []
    mic0 = []
    mic1 = []
    fb0_all = []
    fb1_all = []
    for f in range(frames):
        fb0 = []
        fb1 = []
        for i in range(8):
            t = 8 * f + i
            acc = 0.0
            for k, a in enumerate(path):
                source = t - FEEDBACK_BULK - k
                if 0 <= source < len(rcv):
                    acc += a * rcv[source]
            fb0.append(acc)
            fb1.append(0.8 * acc)
        m0 = to16([clean0[8 * f + i] + fb0[i] for i in range(8)])
        m1 = to16([clean1[8 * f + i] + fb1[i] for i in range(8)])
        mic0 += m0
        mic1 += m1
        fb0_all += fb0
        fb1_all += fb1
        X0, X1 = model.analysis(m0, m1)
        # feedback alone through the same analysis, for the figures only
        F0, F1 = fb_model.analysis(to16(fb0), to16(fb1))
        O_list = []
        for b in range(32):
            O, info = model.band(b, X0[b], X1[b])
            O_list.append(O)
            info["F0"] = F0[b]
            info["F1"] = F1[b]
            record.append((f, info))
        fb_model.synthesis([(0, 0)] * 32)
        rcv += model.synthesis(O_list)
    return mic0, mic1, rcv


def figures(record, rcv, frames, label):
    def db(a, b):
        return 10 * math.log10(max(a, 1e-9) / max(b, 1e-9))

    late = [info for f, info in record if f >= frames // 2]
    x0 = sum(hm.power(i["X0"]) for i in late)
    y = sum(hm.power(i["Y"]) for i in late)
    e = sum(hm.power(i["E"]) for i in late)
    fb_in = 0.0
    fb_left = 0.0
    for i in late:
        w = (i["w"][0] / 16384, i["w"][1] / 16384)
        f0 = complex(*i["F0"])
        f1 = complex(*i["F1"])
        feedback = f0 - complex(*w) * f1
        estimate = complex(*i["acc"]) / 16384
        fb_in += abs(feedback) ** 2
        fb_left += abs(feedback - estimate) ** 2
    g_nr = [i["G_nr"] / 32768 for f, i in record]
    g_cmp = [i["G_cmp"] / 4096 for f, i in record]
    saturated = sum(1 for v in rcv if v in (-32768, 32767))
    print("%s: %d frames" % (label, frames))
    print("  beamformer power reduction X0 -> Y, second half: %.1f dB" % db(x0, y))
    print("  feedback share of Y, second half: %.1f dB" % db(fb_in, y))
    print("  canceller power reduction Y -> E, second half: %.1f dB" % db(y, e))
    print("  feedback reduction, second half: %.1f dB" % db(fb_in, fb_left))
    print("  noise-reduction gain: %.1f to %.1f dB" % (20 * math.log10(min(g_nr)), 20 * math.log10(max(g_nr))))
    print("  compressor gain: %.1f to %.1f dB" % (20 * math.log10(min(g_cmp)), 20 * math.log10(max(g_cmp))))
    print("  receiver peak %d, saturated samples %d of %d" % (max(abs(v) for v in rcv), saturated, len(rcv)))


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for v in values:
            handle.write("%0*x\n" % (digits, v & mask))


def write_case(root, name, coef, curve, first, mic0, mic1, rcv, late=None):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "coef.hex"), coef, 8)
    write_hex(os.path.join(folder, "curve.hex"), curve, 8)
    write_hex(os.path.join(folder, "params.hex"), first, 8)
    write_hex(os.path.join(folder, "mic0.hex"), mic0, 4)
    write_hex(os.path.join(folder, "mic1.hex"), mic1, 4)
    write_hex(os.path.join(folder, "rcv.hex"), rcv, 4)
    late_path = os.path.join(folder, "params_late.hex")
    if late is not None:
        write_hex(late_path, late, 8)
    elif os.path.exists(late_path):
        os.remove(late_path)


def workload_signals(frames, rng):
    length = 8 * frames
    speech = voiced(length, 190, 0.3, rng)
    env = envelope(length, [(64, 8 * (frames * 5 // 8), 8000), (8 * (frames * 11 // 16), length, 4000)])
    # Broadband noise keeps every band busy, so every weight adapts.
    noise = (coloured_noise(length, rng) + rng.standard_normal(length)) * 750
    talker = speech * env
    clean0 = talker + delayed(noise, 2) * 0.7
    clean1 = delayed(talker, 1) * 0.6 + noise
    return clean0, clean1


def short_signals(frames, rng):
    length = 8 * frames
    t = np.arange(length) / FS
    chirp = np.sin(2 * math.pi * (400 * t + 0.5 * 2.0e6 * t ** 2))
    tones = 0.6 * np.sin(2 * math.pi * 5300 * t + 1.0) + 0.3 * np.sin(2 * math.pi * 9100 * t)
    noise = coloured_noise(length, rng)
    mic0 = 14000 * chirp + 6000 * tones + 300 * noise
    mic1 = delayed(9000 * chirp, 1) + 7000 * tones + 600 * rng.standard_normal(length)

    # a clipped click in frame 4 drives the fold and the transforms into saturation
    mic0[36:40] = [40000, -40000, 40000, -40000]
    mic1[37:41] = [-40000, 40000, -40000, 40000]
    return to16(mic0), to16(mic1)


# SATURATION CASE
# The windows, twiddles and curves of this case are chosen to overload the datapath, not to
# filter: a boxcar analysis window, twiddles of gain sqrt(2) turned by 45 degrees, and
# curves that clamp at both gain limits. The twiddles' gain is what lets the forward
# butterflies saturate, which unit twiddles on a real input never do.

SATURATE_PARAMS = params(1, 1, 0, 1, 0, 15, 0, 0, 0x4000, 0, 2)
SATURATE_SEED = SEED + 1


def saturate_coef():
    analysis = 32767
    synthesis = 16384
    twiddles = []
    for i in range(16):
        angle = math.pi / 4 - 2 * math.pi * i / 32
        twiddles.append(hm.pack((hm.sat(round(46341 * math.cos(angle)), 16),
                                 hm.sat(round(46341 * math.sin(angle)), 16))))
    return [(synthesis << 16) | analysis] * 128 + twiddles


def saturate_curve():
    """Even bands above the upper gain limit on every segment, odd bands below the lower one."""
    high = ((2000 & 0xFFFF) << 16) | 1023
    low = ((-2000 & 0xFFFF) << 16) | (-2048 & 0xFFFF)
    return [high if b % 2 == 0 else low for b in range(32) for _ in range(8)]


def saturation_counts(coef, curve, first, mic0, mic1):
    """Run the model and count each clamp that the case reaches, by place and direction."""
    counts = collections.Counter()
    plain_sat = hm.sat

    def counting_sat(x, w):
        value = plain_sat(x, w)
        if value != x:
            caller = sys._getframe(1)
            if caller.f_code.co_name == "fft32":
                place = "inverse butterfly" if caller.f_locals["inverse"] else "forward butterfly"
            elif caller.f_code.co_name == "analysis":
                place = "fold"
            elif caller.f_code.co_name == "synthesis":
                place = "overlap-add" if w == 32 else "output"
            else:
                place = None
            if place:
                counts[place + (" high" if x > value else " low")] += 1
        return value

    model = hm.Hap(coef, curve)
    for address, value in enumerate(first, start=1):
        model.write_reg(address, value)
    decode = hm.decode_params(model.regs)
    out = []
    hm.sat = counting_sat
    try:
        for k in range(len(mic0) // 8):
            X0, X1 = model.analysis(mic0[8 * k:8 * k + 8], mic1[8 * k:8 * k + 8])
            O_list = []
            for b in range(32):
                O, info = model.band(b, X0[b], X1[b])
                O_list.append(O)
                raw_e = [info["Y"][i] - hm.rnd(info["acc"][i], 14) for i in range(2)]
                raw_o = [hm.rnd(info["G_cmp"] * info["Z"][i], 12) for i in range(2)]
                raw_gain = info["gain"] + hm.asr(info["slope"] * (info["L"] % 1024), 10)
                raw_ratio = hm.asr(hm.asr(info["N"], 16) * info["recip_nr"][0], 15 - info["recip_nr"][1])
                for place, values in (("E", raw_e), ("O", raw_o)):
                    counts[place + " high"] += sum(v > 32767 for v in values)
                    counts[place + " low"] += sum(v < -32768 for v in values)
                counts["curve gain high"] += raw_gain > 1023
                counts["curve gain low"] += raw_gain < -2048
                counts["noise ratio clamp"] += raw_ratio > 32767
                counts["noise floor"] += 32767 - info["ratio"] < decode["gfloor"]
                counts["segment %d" % info["seg"]] += 1
            out += model.synthesis(O_list)
    finally:
        hm.sat = plain_sat
    return out, counts


def saturate_signals(frames, rng):
    """Full-scale random signs on both microphones."""
    mic0 = [int(v) for v in rng.choice([32767, -32768], 8 * frames)]
    mic1 = [int(v) for v in rng.choice([32767, -32768], 8 * frames)]
    return mic0, mic1


def main(argv=None):
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Generate tests/cases from the model")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--workload-frames", type=int, default=96)
    parser.add_argument("--bench-frames", type=int, default=32)
    args = parser.parse_args(argv)

    rng = np.random.default_rng(SEED)
    coef = coef_words()
    curve = curve_words()

    frames = args.workload_frames
    clean0, clean1 = workload_signals(frames, rng)
    record = []
    mic0, mic1, rcv = run_closed(coef, curve, WORKLOAD_PARAMS, clean0, clean1, feedback_path(), record)
    figures(record, rcv, frames, "workload")

    # The loop is causal, so the bench can take a prefix of the long run.
    # 32 frames at the audio rate keep the bench short and still wrap the
    # delay lines twice.
    kept = 8 * args.bench_frames
    write_case(args.out, "workload", coef, curve, WORKLOAD_PARAMS, mic0[:kept], mic1[:kept], rcv[:kept])

    mic0, mic1 = short_signals(6, rng)
    rcv = run_open(coef, curve, mic0, mic1, DEFAULT_PARAMS)
    print("short: 6 frames, receiver peak %d" % max(abs(v) for v in rcv))
    write_case(args.out, "short", coef, curve, DEFAULT_PARAMS, mic0, mic1, rcv)

    late = [LATE_FRAME] + LATE_PARAMS
    rcv_late = run_open(coef, curve, mic0, mic1, DEFAULT_PARAMS, late)
    assert rcv_late[:8 * LATE_FRAME] == rcv[:8 * LATE_FRAME]
    print("params_late: 6 frames, new parameters from frame %d, receiver peak %d"
          % (LATE_FRAME, max(abs(v) for v in rcv_late)))
    write_case(args.out, "params_late", coef, curve, DEFAULT_PARAMS, mic0, mic1, rcv_late, late)

    # A weight adapted in frame f first shows in the output of frame f + 2, so every frame
    # from 2 on must differ from a run that adapts throughout, and every frame after the
    # change from one that never adapts.
    late = [LATE_FRAME] + ADAPT_LATE_PARAMS
    rcv_adapt = run_open(coef, curve, mic0, mic1, ADAPT_PARAMS, late)
    always = run_open(coef, curve, mic0, mic1, ADAPT_LATE_PARAMS)
    never = run_open(coef, curve, mic0, mic1, ADAPT_PARAMS)
    for f in range(2, len(mic0) // 8):
        frame = slice(8 * f, 8 * f + 8)
        assert rcv_adapt[frame] != always[frame], "adapt case: frame %d as with bf_adapt always on" % f
        if f > LATE_FRAME:
            assert rcv_adapt[frame] != never[frame], "adapt case: frame %d as with bf_adapt never on" % f
    print("adapt: 6 frames, beamformer adapts from frame %d, receiver peak %d"
          % (LATE_FRAME, max(abs(v) for v in rcv_adapt)))
    write_case(args.out, "adapt", coef, curve, ADAPT_PARAMS, mic0, mic1, rcv_adapt, late)

    # The saturation case draws from its own generator, so the cases above stay as they were.
    coef = saturate_coef()
    curve = saturate_curve()
    mic0, mic1 = saturate_signals(8, np.random.default_rng(SATURATE_SEED))
    rcv, counts = saturation_counts(coef, curve, SATURATE_PARAMS, mic0, mic1)
    assert rcv == run_open(coef, curve, mic0, mic1, SATURATE_PARAMS)
    wanted = ["fold high", "fold low", "forward butterfly high", "forward butterfly low",
              "inverse butterfly high", "inverse butterfly low", "E high", "E low", "O high", "O low",
              "output high", "output low", "curve gain high", "curve gain low", "noise ratio clamp",
              "noise floor", "segment 6", "segment 7"]
    missing = [key for key in wanted if not counts[key]]
    assert not missing, "saturate case misses " + ", ".join(missing)
    print("saturate: 8 frames, clamps reached: " + ", ".join("%s %d" % (key, counts[key]) for key in wanted))
    write_case(args.out, "saturate", coef, curve, SATURATE_PARAMS, mic0, mic1, rcv)
    return 0


if __name__ == "__main__":
    sys.exit(main())
