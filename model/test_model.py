import filecmp
import math
import os
import sys
import tempfile

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import hap_model as hm  # noqa: E402
import make_cases  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")
REQUIRED_CASES = ("workload", "short", "params_late")


def workload_coef():
    return hm.read_hex(os.path.join(CASES, "workload", "coef.hex"))


# OPERATORS

def test_operators():
    assert hm.asr(-1, 4) == -1
    assert hm.asr(-16, 4) == -1
    assert hm.asr(-17, 4) == -2
    assert hm.rnd(8, 4) == 1
    assert hm.rnd(-8, 4) == 0
    assert hm.rnd(-9, 4) == -1
    assert hm.sat(40000, 16) == 32767
    assert hm.sat(-40000, 16) == -32768
    assert hm.unpack(hm.pack((-2, 5))) == (-2, 5)
    assert hm.pack((-1, 0)) == 0x0000FFFF


def test_recip_against_division():
    rng = np.random.default_rng(7)
    values = [1 << 16, (1 << 16) + 1, (1 << 17) - 1, 1 << 31, hm.MASK32]
    values += [int(v) for v in rng.integers(1 << 16, 1 << 32, 2000, dtype=np.uint64)]
    for P in values:
        r, e = hm.recip(P)
        assert 0 <= e <= 15
        # m = 2^15 - 1 gives r = 2^14, so the range is closed at both ends
        assert (1 << 14) <= r <= (1 << 15)
        estimate = r * 2.0 ** (e - 46)
        # m and r are truncated to 15 bits each
        assert abs(estimate * P - 1) < 2.0 ** -12, (P, r, e)


def test_step_scale():
    P = 3 << 20
    r, e = hm.recip(P)
    for G in (1 << 24, -(1 << 24), 123456789, -987654321):
        for mu in (0, 4, 9):
            exact = G / P * 2.0 ** (14 - mu)
            unit = r / 2.0 ** (16 + mu - e)
            assert abs(hm.step(G, r, e, mu) - exact) <= abs(exact) * 2.0 ** -12 + unit + 1
    assert hm.step((1 << 24, -(1 << 24)), r, e, 4) == (hm.step(1 << 24, r, e, 4), hm.step(-(1 << 24), r, e, 4))


def test_log2q_and_exp2g():
    assert hm.log2q(0) == 0
    assert hm.log2q(1) == 0
    assert hm.log2q(2) == 256
    assert hm.log2q(3) == 384
    assert hm.log2q(hm.MASK32) == 8191
    assert hm.exp2g(0) == 4096
    assert hm.exp2g(1023) == 65408
    assert hm.exp2g(-2048) == 16
    assert hm.exp2g(-1) == (511 * 16) >> 1
    # both interpolate linearly between powers of two
    for q in (5, 1000, 123456, 1 << 30):
        assert abs(hm.log2q(q) / 256 - math.log2(q)) < 0.09
    for g in range(-2048, 1024, 37):
        assert abs(hm.exp2g(g) / 4096 - 2 ** (g / 256)) <= 2 ** (g / 256) * 0.062 + 1 / 4096


# TRANSFORM

def test_fft32_against_numpy():
    rng = np.random.default_rng(11)
    twiddles = hm.Hap(workload_coef()).twiddles()
    for trial in range(20):
        data = rng.integers(-16000, 16000, (32, 2))
        values = [(int(a), int(b)) for a, b in data]
        reference = np.fft.fft(data[:, 0] + 1j * data[:, 1]) / 32
        result = np.array([complex(*z) for z in hm.fft32(values, twiddles, False)])
        # five stages of rounding, each below one LSB at the output scale
        assert np.max(np.abs(result - reference)) < 3, trial

        small = rng.integers(-900, 900, (32, 2))
        values = [(int(a), int(b)) for a, b in small]
        reference = np.fft.ifft(small[:, 0] + 1j * small[:, 1]) * 32
        result = np.array([complex(*z) for z in hm.fft32(values, twiddles, True)])
        assert np.max(np.abs(result - reference)) < 16, trial


# FILTERBANK

def test_identity_filterbank_round_trip():
    """Analysis straight into synthesis gives the input delayed, within 16 LSB."""
    model = hm.Hap(workload_coef())
    rng = np.random.default_rng(3)
    frames = 48
    x = [int(v) for v in np.clip(np.round(rng.standard_normal(8 * frames) * 3000), -12000, 12000)]
    out = []
    for f in range(frames):
        X0, _ = model.analysis(x[8 * f:8 * f + 8], [0] * 8)
        out += model.synthesis(X0)
    delay = make_cases.DELAY
    error = np.array(out[delay:]) - np.array(x[:len(x) - delay])
    settled = error[128:]
    assert np.max(np.abs(settled)) <= 16
    assert np.sqrt(np.mean(settled.astype(float) ** 2)) < 4


# CORE

def test_reset_core_keeps_coef_and_curve():
    coef = workload_coef()
    curve = hm.read_hex(os.path.join(CASES, "workload", "curve.hex"))
    model = hm.Hap(coef, curve)
    model.write_reg(3, 7)
    for f in range(3):
        model.process_frame([1000 * f + i for i in range(8)], [-500] * 8)
    assert model.frame == 3 and model.read_reg(7) == 3
    assert any(model.band_mem) and any(model.fbst)
    model.reset_core()
    assert model.frame == 0 and model.read_reg(7) == 0 and model.read_reg(3) == 4
    for name in ("fbst", "band", "taps_a", "taps_b", "dly_a", "dly_b"):
        assert not any(model.mem[name]), name
    assert model.coef[:144] == coef and model.curve == curve
    assert model.read_reg(0) == 0x48415031


def test_shadow_parameters_taken_at_frame_start():
    model = hm.Hap(workload_coef())
    model.analysis([0] * 8, [0] * 8)
    model.write_reg(5, 0x77)
    assert model.shadow["aatt"] == 1
    model.synthesis([(0, 0)] * 32)
    model.analysis([0] * 8, [0] * 8)
    assert model.shadow["aatt"] == 7


# CASES

def test_case_files():
    for name in REQUIRED_CASES:
        folder = os.path.join(CASES, name)
        widths = {"coef.hex": 8, "curve.hex": 8, "params.hex": 8, "mic0.hex": 4, "mic1.hex": 4, "rcv.hex": 4}
        for file_name, digits in widths.items():
            with open(os.path.join(folder, file_name)) as handle:
                lines = handle.read().split("\n")
            assert lines[-1] == ""
            assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[:-1]), (name, file_name)
        case = hm.load_case(folder)
        assert len(case["rcv"]) == len(case["mic0"])
    frames = {name: len(hm.load_case(os.path.join(CASES, name))["mic0"]) // 8 for name in REQUIRED_CASES}
    assert frames["workload"] > 16 and frames["short"] == 6 and frames["params_late"] == 6
    assert hm.load_case(os.path.join(CASES, "params_late"))["late"][0] == 3


def test_cases_match_model():
    for name in sorted(os.listdir(CASES)):
        case = hm.load_case(os.path.join(CASES, name))
        _, out = hm.run_case(case)
        assert out == case["rcv"], name


def test_generator_reproduces_cases():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.main(["--out", folder])
        for name in REQUIRED_CASES:
            match, mismatch, errors = filecmp.cmpfiles(
                os.path.join(CASES, name), os.path.join(folder, name),
                sorted(os.listdir(os.path.join(folder, name))), shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print("pass  %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    sys.exit(1 if failed else 0)
