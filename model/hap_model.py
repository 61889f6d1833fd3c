#!/usr/bin/env python3
import argparse
import os
import signal
import sys

MASK32 = 0xFFFFFFFF
BANDS = 32
FRAME = 8
TAPS = 16
ACC_BITS = 40

REG_ID = 0x48415031
REG_NAMES = {1: "CTRL", 2: "BF", 3: "FBC", 4: "NR", 5: "CMP"}
REG_RESET = {1: 0x00000003, 2: 0x00000304, 3: 0x00000004, 4: 0x10000162, 5: 0x00000041}
REG_MASK = {1: 0x00000003, 2: 0x00000F0F, 3: 0x0000000F, 4: 0x7FFF0FFF, 5: 0x000000FF}


# NUMBER FORMATS

def asr(x, s):
    """floor(x / 2^s)."""
    assert s >= 0
    return x >> s


def rnd(x, s):
    """asr(x + 2^(s-1), s), rounding half up; s >= 1."""
    assert s >= 1
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    """Clamp x to a signed w-bit range."""
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    if x < low:
        return low
    if x > high:
        return high
    return x


def signed(word, w):
    word &= (1 << w) - 1
    return word - (1 << w) if word >> (w - 1) else word


def pack(value):
    """Complex (re, im) to a word with im in bits 31:16 and re in 15:0."""
    re, im = value
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b), exact."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def power(z):
    return z[0] * z[0] + z[1] * z[1]


def offset_power(p0):
    return min(p0 + (1 << 16), MASK32)


# RECIPROCAL, STEP, LOG AND EXPONENT

def recip(P):
    """Normalized reciprocal of P >= 2^16: 1/P is about r * 2^(e - 46)."""
    assert (1 << 16) <= P <= MASK32
    e = 32 - P.bit_length()
    m = (P << e) >> 17
    r = (1 << 29) // m
    return r, e


def step(G, r, e, mu):
    """Normalized step, per component when G is a complex pair."""
    if isinstance(G, tuple):
        return tuple(step(part, r, e, mu) for part in G)
    shift = 16 + mu - e
    assert shift >= 1
    return rnd(rnd(G, 16) * r, shift)


def log2q(q):
    """Q5.8 log2 of a 32-bit unsigned value, 0 for 0."""
    assert 0 <= q <= MASK32
    if q == 0:
        return 0
    k = q.bit_length() - 1
    fraction = ((q << 8) >> k) & 0xFF
    return k * 256 + fraction


def exp2g(g):
    """Q4.12 linear gain of a Q8 log2 gain in [-2048, 1023]."""
    assert -2048 <= g <= 1023
    i = asr(g, 8)
    mant = 256 + (g % 256)
    if i >= 0:
        return mant << (4 + i)
    return (mant * 16) >> (-i)


# TRANSFORM

def bitrev5(k):
    return int(format(k, "05b")[::-1], 2)


def fft32(values, twiddles, inverse=False):
    """In-place radix-2 transform of 32 complex pairs, forward scaled by 1/32."""
    A = [values[bitrev5(k)] for k in range(32)]
    for s in range(5):
        h = 1 << s
        for base in range(0, 32, 2 * h):
            for j in range(h):
                wr, wi = twiddles[j * (16 >> s)]
                if inverse:
                    wi = -wi
                ar, ai = A[base + j]
                br, bi = A[base + j + h]
                tr = rnd(wr * br - wi * bi, 15)
                ti = rnd(wr * bi + wi * br, 15)
                if inverse:
                    A[base + j] = (sat(ar + tr, 16), sat(ai + ti, 16))
                    A[base + j + h] = (sat(ar - tr, 16), sat(ai - ti, 16))
                else:
                    A[base + j] = (sat(asr(ar + tr, 1), 16), sat(asr(ai + ti, 1), 16))
                    A[base + j + h] = (sat(asr(ar - tr, 1), 16), sat(asr(ai - ti, 1), 16))
    return A


# PARAMETERS

def decode_params(regs):
    ctrl, bf, fbc, nr, cmp_ = (regs[a] for a in range(1, 6))
    return {
        "bf_adapt": ctrl & 1,
        "fbc_adapt": (ctrl >> 1) & 1,
        "mu_b": bf & 0xF,
        "ap": (bf >> 8) & 0xF,
        "mu_f": fbc & 0xF,
        "as": nr & 0xF,
        "anu": (nr >> 4) & 0xF,
        "and": (nr >> 8) & 0xF,
        "gfloor": (nr >> 16) & 0x7FFF,
        "aatt": cmp_ & 0xF,
        "arel": (cmp_ >> 4) & 0xF,
    }


# CORE

class Hap:
    """The core's memories, registers and frame index, processed frame by frame."""

    def __init__(self, coef=None, curve=None):
        self.coef = [0] * 256
        self.curve = [0] * 256
        if coef is not None:
            self.load_coef(coef)
        if curve is not None:
            self.load_curve(curve)
        self.reset_core()

    def reset_core(self):
        """Clear the state memories, registers to reset values, frame index 0."""
        self.fbst = [0] * 256
        self.band_mem = [0] * 256
        self.taps_a = [0] * 256
        self.taps_b = [0] * 256
        self.dly_a = [0] * 256
        self.dly_b = [0] * 256
        # BAND is band_mem because band() is the band-chain method
        self.mem = {"fbst": self.fbst, "coef": self.coef, "curve": self.curve, "band": self.band_mem,
                    "taps_a": self.taps_a, "taps_b": self.taps_b, "dly_a": self.dly_a, "dly_b": self.dly_b}
        self.regs = dict(REG_RESET)
        self.shadow = decode_params(self.regs)
        self.frame = 0
        self.frames = 0
        self.last = {}

    def load_coef(self, words):
        for address, word in enumerate(words):
            self.coef[address] = word & MASK32

    def load_curve(self, words):
        for address, word in enumerate(words):
            self.curve[address] = word & MASK32

    def memory(self, select):
        """Memory by its ring select, 0 FBST to 7 DLY_B."""
        return [self.fbst, self.coef, self.curve, self.band_mem,
                self.taps_a, self.taps_b, self.dly_a, self.dly_b][select]

    # REGISTERS

    def write_reg(self, address, value):
        if address in REG_MASK:
            self.regs[address] = value & REG_MASK[address]

    def read_reg(self, address):
        if address == 0:
            return REG_ID
        if address in self.regs:
            return self.regs[address]
        if address == 6:
            return 1 | ((self.frames & 0xFF) << 8)
        if address == 7:
            return self.frames & MASK32
        return 0

    # COEFFICIENTS

    def windows(self):
        analysis = [signed(self.coef[n], 16) for n in range(128)]
        synthesis = [signed(self.coef[n] >> 16, 16) for n in range(128)]
        return analysis, synthesis

    def twiddles(self):
        return [unpack(self.coef[128 + i]) for i in range(16)]

    # ANALYSIS

    def analysis(self, mic0_8, mic1_8):
        """Take the frame's parameters, store 8 samples per microphone, return (X0, X1)."""
        assert len(mic0_8) == FRAME and len(mic1_8) == FRAME
        self.shadow = decode_params(self.regs)
        f = self.frame
        for i in range(FRAME):
            self.fbst[(8 * f + i) % 128] = ((mic1_8[i] & 0xFFFF) << 16) | (mic0_8[i] & 0xFFFF)

        h, _ = self.windows()
        block = [self.fbst[(8 * f + 8 + n) % 128] for n in range(128)]
        spectra = []
        folds = []
        for m in range(2):
            x = [signed(word >> (16 * m), 16) for word in block]
            z = []
            for p in range(32):
                acc = sum(h[p + 32 * j] * x[p + 32 * j] for j in range(4))
                z.append(sat(rnd(acc, 15), 16))
            folds.append(z)
            spectra.append(fft32([(value, 0) for value in z], self.twiddles(), False))
        self.last = {"z0": folds[0], "z1": folds[1], "X0": spectra[0], "X1": spectra[1], "bands": []}
        return spectra[0], spectra[1]

    # BAND CHAIN

    def band(self, b, X0b, X1b):
        """Run band b through beamformer, canceller, noise reduction and compressor.

        Returns (O, info) where info holds the intermediates and the new state.
        """
        p = self.shadow
        f = self.frame
        base = 8 * b
        w = unpack(self.band_mem[base + 0])
        P1 = self.band_mem[base + 1]
        S = self.band_mem[base + 2]
        N = self.band_mem[base + 3]
        L = self.band_mem[base + 4]
        u1 = unpack(self.band_mem[base + 5])
        Pu = self.band_mem[base + 6]

        # beamformer
        P1n = P1 + asr(power(X1b) - P1, p["ap"])
        wx = cmul(w, X1b)
        Y = (sat(X0b[0] - rnd(wx[0], 14), 16), sat(X0b[1] - rnd(wx[1], 14), 16))
        G = cmul_conj(Y, X1b)
        r, e = recip(offset_power(P1n))
        if p["bf_adapt"]:
            dw = step(G, r, e, p["mu_b"])
            wn = (sat(w[0] + dw[0], 16), sat(w[1] + dw[1], 16))
        else:
            wn = w

        # canceller delay line: oldest out, newest in
        taps_mem = self.taps_a if b % 2 == 0 else self.taps_b
        dly_mem = self.dly_a if b % 2 == 0 else self.dly_b
        row = 16 * (b // 2)
        old_slot = (f + 15) % 16
        u_old = unpack(dly_mem[row + old_slot])
        dly_mem[row + old_slot] = pack(u1)
        u = [u1] + [unpack(dly_mem[row + (f - k) % 16]) for k in range(2, TAPS + 1)]
        Pun = Pu + asr(power(u1), 4) - asr(power(u_old), 4)
        assert 0 <= Pun < (1 << 32)

        # canceller filter and update
        taps = [unpack(taps_mem[row + k]) for k in range(TAPS)]
        acc_re = 0
        acc_im = 0
        for k in range(TAPS):
            product = cmul(taps[k], u[k])
            acc_re += product[0]
            acc_im += product[1]
            assert -(1 << (ACC_BITS - 1)) <= acc_re < (1 << (ACC_BITS - 1))
            assert -(1 << (ACC_BITS - 1)) <= acc_im < (1 << (ACC_BITS - 1))
        E = (sat(Y[0] - rnd(acc_re, 14), 16), sat(Y[1] - rnd(acc_im, 14), 16))
        rf, ef = recip(offset_power(Pun))
        if p["fbc_adapt"]:
            new_taps = []
            for k in range(TAPS):
                dt = step(cmul_conj(E, u[k]), rf, ef, p["mu_f"])
                new_taps.append((sat(taps[k][0] + dt[0], 16), sat(taps[k][1] + dt[1], 16)))
        else:
            new_taps = taps

        # noise reduction
        pe = power(E)
        Sn = S + asr(pe - S, p["as"])
        if pe < N:
            Nn = N + asr(pe - N, p["and"])
        else:
            Nn = N + asr(pe - N, p["anu"])
        rs, es = recip(offset_power(Sn))
        ratio = min(32767, asr(asr(Nn, 16) * rs, 15 - es))
        gain_nr = max(p["gfloor"], 32767 - ratio)
        Z = (sat(rnd(gain_nr * E[0], 15), 16), sat(rnd(gain_nr * E[1], 15), 16))

        # compressor
        lg = log2q(power(Z))
        if lg > L:
            Ln = L + asr(lg - L, p["aatt"])
        else:
            Ln = L + asr(lg - L, p["arel"])
        seg = Ln // 1024
        word = self.curve[8 * b + seg]
        slope = signed(word >> 16, 16)
        gain = signed(word, 16)
        gl = min(1023, max(-2048, gain + asr(slope * (Ln % 1024), 10)))
        gain_cmp = exp2g(gl)
        O = (sat(rnd(gain_cmp * Z[0], 12), 16), sat(rnd(gain_cmp * Z[1], 12), 16))

        # write back
        self.band_mem[base + 0] = pack(wn)
        self.band_mem[base + 1] = P1n
        self.band_mem[base + 2] = Sn
        self.band_mem[base + 3] = Nn
        self.band_mem[base + 4] = Ln
        self.band_mem[base + 5] = pack(O)
        self.band_mem[base + 6] = Pun
        for k in range(TAPS):
            taps_mem[row + k] = pack(new_taps[k])

        info = {
            "b": b, "X0": X0b, "X1": X1b, "w": w, "w_new": wn, "P1": P1n, "G_bf": G,
            "recip_bf": (r, e), "Y": Y, "u": u, "u_old": u_old, "Pu": Pun,
            "acc": (acc_re, acc_im), "E": E, "recip_fbc": (rf, ef), "taps": taps,
            "taps_new": new_taps, "pe": pe, "S": Sn, "N": Nn, "recip_nr": (rs, es),
            "ratio": ratio, "G_nr": gain_nr, "Z": Z, "lg": lg, "L": Ln, "seg": seg,
            "slope": slope, "gain": gain, "gl": gl, "G_cmp": gain_cmp, "O": O,
        }
        if "bands" in self.last:
            self.last["bands"].append(info)
        return O, info

    # SYNTHESIS

    def synthesis(self, O_list):
        """Inverse transform, window and overlap-add; returns 8 samples and advances the frame index."""
        assert len(O_list) == BANDS
        _, g = self.windows()
        v = fft32(O_list, self.twiddles(), True)
        real = [value[0] for value in v]
        f = self.frame
        out = []
        for n in range(128):
            a = 128 + (8 * f + n) % 128
            c = rnd(g[n] * real[n % 32], 15)
            acc = sat(signed(self.fbst[a], 32) + c, 32)
            if n < FRAME:
                out.append(sat(acc, 16))
                self.fbst[a] = 0
            else:
                self.fbst[a] = acc & MASK32
        self.last["v"] = v
        self.last["out"] = out
        self.frame = (f + 1) % 16
        self.frames += 1
        return out

    def process_frame(self, mic0_8, mic1_8):
        X0, X1 = self.analysis(mic0_8, mic1_8)
        O_list = [self.band(b, X0[b], X1[b])[0] for b in range(BANDS)]
        return self.synthesis(O_list)


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(case_dir):
    case = {
        "coef": read_hex(os.path.join(case_dir, "coef.hex")),
        "curve": read_hex(os.path.join(case_dir, "curve.hex")),
        "params": read_hex(os.path.join(case_dir, "params.hex")),
        "mic0": [signed(v, 16) for v in read_hex(os.path.join(case_dir, "mic0.hex"))],
        "mic1": [signed(v, 16) for v in read_hex(os.path.join(case_dir, "mic1.hex"))],
        "late": None,
        "rcv": None,
    }
    late = os.path.join(case_dir, "params_late.hex")
    if os.path.exists(late):
        case["late"] = read_hex(late)
    rcv = os.path.join(case_dir, "rcv.hex")
    if os.path.exists(rcv):
        case["rcv"] = [signed(v, 16) for v in read_hex(rcv)]
    assert len(case["coef"]) == 144 and len(case["curve"]) == 256 and len(case["params"]) == 5
    assert len(case["mic0"]) == len(case["mic1"]) and len(case["mic0"]) % FRAME == 0
    return case


def run_case(case, until=None):
    """Run a loaded case; returns (model, samples). Stops after frame `until` if given."""
    model = Hap(case["coef"], case["curve"])
    for address, value in enumerate(case["params"], start=1):
        model.write_reg(address, value)
    frames = len(case["mic0"]) // FRAME
    out = []
    for k in range(frames):
        if case["late"] is not None and k == case["late"][0]:
            for address, value in enumerate(case["late"][1:], start=1):
                model.write_reg(address, value)
        s = slice(FRAME * k, FRAME * (k + 1))
        out += model.process_frame(case["mic0"][s], case["mic1"][s])
        if until is not None and k == until:
            break
    return model, out


# TRACE

def print_trace(model, frame):
    last = model.last

    def c(z):
        return "(%6d,%6d)" % z

    print("frame %d (index %d), params %s" % (frame, (model.frame - 1) % 16, model.shadow))
    print("z0  " + " ".join("%d" % v for v in last["z0"]))
    print("z1  " + " ".join("%d" % v for v in last["z1"]))
    for b in range(BANDS):
        print("X0[%2d] %s  X1[%2d] %s" % (b, c(last["X0"][b]), b, c(last["X1"][b])))
    for info in last["bands"]:
        b = info["b"]
        print("band %2d Y %s E %s Z %s O %s" % (b, c(info["Y"]), c(info["E"]), c(info["Z"]), c(info["O"])))
        print("        w %s -> %s  P1 %d  Pu %d  S %d  N %d  ratio %d  Gnr %d  lg %d  L %d  seg %d  gl %d  Gcmp %d"
              % (c(info["w"]), c(info["w_new"]), info["P1"], info["Pu"], info["S"], info["N"],
                 info["ratio"], info["G_nr"], info["lg"], info["L"], info["seg"], info["gl"], info["G_cmp"]))
        print("        acc (%d,%d)  recip bf %s fbc %s nr %s" % (info["acc"] + (info["recip_bf"], info["recip_fbc"], info["recip_nr"])))
        print("        u     " + " ".join(c(z) for z in info["u"]))
        print("        taps  " + " ".join(c(z) for z in info["taps"]))
        print("        taps' " + " ".join(c(z) for z in info["taps_new"]))
    print("v   " + " ".join(c(z) for z in last["v"]))
    print("out " + " ".join("%d" % v for v in last["out"]))


def main(argv=None):
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Bit-exact model of the hearing-aid audio processor")
    parser.add_argument("--trace", metavar="CASE", help="case name under tests/cases, or a case folder")
    parser.add_argument("--frame", type=int, default=0, help="frame whose intermediates are printed")
    parser.add_argument("--check", metavar="CASE", nargs="+", help="run cases and compare with their rcv.hex")
    args = parser.parse_args(argv)

    def case_dir(name):
        if os.path.isdir(name):
            return name
        return os.path.join(here, "..", "tests", "cases", name)

    if args.trace:
        # stop quietly when the reader (head, less) closes the pipe
        signal.signal(signal.SIGPIPE, signal.SIG_DFL)
        case = load_case(case_dir(args.trace))
        frames = len(case["mic0"]) // FRAME
        if not 0 <= args.frame < frames:
            parser.error("frame must be in 0..%d" % (frames - 1))
        model, _ = run_case(case, until=args.frame)
        print_trace(model, args.frame)
        return 0
    if args.check:
        failed = 0
        for name in args.check:
            case = load_case(case_dir(name))
            if case["rcv"] is None:
                print("%s: no rcv.hex" % name)
                failed += 1
                continue
            _, out = run_case(case)
            bad = [i for i, (a, b) in enumerate(zip(out, case["rcv"])) if a != b]
            if bad or len(out) != len(case["rcv"]):
                print("%s: FAIL, %d of %d samples differ, first at %s" % (name, len(bad), len(out), bad[:1]))
                failed += 1
            else:
                print("%s: pass, %d samples" % (name, len(out)))
        return 1 if failed else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
