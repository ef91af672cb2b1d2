#!/usr/bin/env python3
import glob
import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import pnce_model as model


def exact_round(x, s):
    value = Fraction(abs(x), 1 << s)
    magnitude = int(value + Fraction(1, 2))
    return -magnitude if x < 0 else magnitude


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), -1)
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -2)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -2)
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(7, 2), 2)
        self.assertEqual(model.rnd(-7, 2), -2)

    def test_against_exact(self):
        rng = random.Random(1)
        for _ in range(20000):
            s = rng.randint(1, 30)
            x = rng.randint(-(1 << 40), 1 << 40)
            if rng.random() < 0.3:
                x = (2 * rng.randint(-1000, 1000) + 1) << (s - 1)
            self.assertEqual(model.rnd(x, s), exact_round(x, s), (x, s))

    def test_zero_and_left_shift(self):
        self.assertEqual(model.rnd(-12345, 0), -12345)
        self.assertEqual(model.rnd(-3, -4), -48)
        self.assertEqual(model.rnd(5, -23), 5 << 23)


class Narrowing(unittest.TestCase):
    def test_symmetric_saturation(self):
        self.assertEqual(model.nar(1 << 40, 3), 32767)
        self.assertEqual(model.nar(-(1 << 40), 3), -32767)
        self.assertEqual(model.nar(65535, 1), 32767)
        self.assertEqual(model.nar(-65535, 1), -32767)
        self.assertEqual(model.nar(-32768, 0), -32767)
        self.assertEqual(model.nar(32767, 0), 32767)
        self.assertEqual(model.nar(-65533, 1), -32767)
        self.assertEqual(model.nar(1, -20), 32767)
        self.assertEqual(model.nar(-1, -20), -32767)

    def test_complex(self):
        self.assertEqual(model.nar((-65535, 3), 1), (-32767, 2))

    def test_input_clamp(self):
        core = model.Pnce()
        tones = [model.tone_word(-32768, -32768)] * model.TONES
        words, _ = core.run_symbol(tones, model.Settings(1, 0, 1))
        core_clamped = model.Pnce()
        words_clamped, _ = core_clamped.run_symbol([(-32767, -32767)] * model.TONES, model.Settings(1, 0, 1))
        self.assertEqual(words, words_clamped)


class Reciprocal(unittest.TestCase):
    # seed interval, m15 rounding and the two Q2.14 roundings add to about 1.3e-4
    TOLERANCE = 1.5e-4

    def check(self, m):
        x1, n, _ = model.recip(m)
        self.assertTrue(16384 <= x1 <= 32767, (m, x1))
        error = abs(x1 * 2.0 ** (n - 46) * m - 1)
        self.assertLess(error, self.TOLERANCE, (m, x1, n))

    def test_sweep_16_bit(self):
        for m in range(1, 1 << 16):
            self.check(m)

    def test_sweep_32_bit(self):
        rng = random.Random(2)
        for _ in range(50000):
            self.check(rng.getrandbits(32) | 1)
        for n in range(32):
            self.check(1 << n)
            self.check((2 << n) - 1)

    def test_fixed_result(self):
        for m in (1 << 28, 3 << 27, 1 << 26, 12345678):
            _, _, r = model.recip(m, model.INVPOW_C)
            want = min(2 ** 28 / m * 512, 32767)
            self.assertLess(abs(r - want), 1 + want * self.TOLERANCE, m)

    def test_zero(self):
        self.assertEqual(model.recip(0, 9), (32767, 32, 32767))


class Slicer(unittest.TestCase):
    def test_round_trip(self):
        for b in range(1, 7):
            levels = 1 << b
            for level_i in range(levels):
                for level_q in range(levels):
                    index = (level_i << 6) | level_q
                    x_re, x_im, x_power = model.decode(index, b, 0)
                    self.assertEqual(x_power, x_re * x_re + x_im * x_im)
                    self.assertEqual(model.slice_point((x_re, x_im), b), index, (b, index))

    def test_points(self):
        self.assertEqual(model.decode((63 << 6) | 0, 6, 0)[:2], (32256, -32256))
        self.assertEqual(model.decode((1 << 6) | 0, 1, 0)[:2], (16384, -16384))

    def test_pilot_uses_finest_grid(self):
        index = (47 << 6) | 16
        self.assertEqual(model.decode(index, 1, 1)[:2], (15872, -15872))

    def test_full_scale(self):
        for b in range(1, 7):
            top = (1 << b) - 1
            self.assertEqual(model.slice_point((32767, -32767), b), (top << 6) | 0)

    def test_order_limits(self):
        self.assertEqual(model.Settings.from_word(0).qam_bits, 1)
        self.assertEqual(model.Settings.from_word(7).qam_bits, 6)


class Solver(unittest.TestCase):
    def system(self, rng, j1, j0, jm, noise):
        count = model.TONES
        p = [(int(rng.integers(-20000, 20000)), int(rng.integers(-20000, 20000))) for _ in range(count)]
        pc = np.array([complex(*v) for v in p]) / 16384
        y = j0 * pc
        y[1:] += j1 * pc[:-1]
        y[:-1] += jm * pc[1:]
        y += noise * (rng.normal(size=count) + 1j * rng.normal(size=count))
        y = [(int(round(v.real * 16384)), int(round(v.imag * 16384))) for v in y]
        return p, y

    def reference(self, acc):
        g12 = complex(acc["g12_re"], acc["g12_im"])
        g13 = complex(acc["g13_re"], acc["g13_im"])
        g = np.array([[acc["g11"], g12, g13],
                      [np.conj(g12), acc["g22"], g12],
                      [np.conj(g13), np.conj(g12), acc["g33"]]], dtype=complex)
        b = np.array([complex(acc[f"b{i}_re"], acc[f"b{i}_im"]) for i in (1, 2, 3)]) / 2
        return np.linalg.solve(g, b)

    def test_against_numpy(self):
        rng = np.random.default_rng(3)
        for _ in range(40):
            j0 = rng.uniform(0.3, 1.5) * np.exp(1j * rng.uniform(-np.pi, np.pi))
            j1 = complex(*rng.normal(size=2)) * 0.02
            jm = complex(*rng.normal(size=2)) * 0.02
            p, y = self.system(rng, j1, j0, jm, 0.01)
            acc = model.accumulate(p, y)
            result = model.solve(acc, 0)
            self.assertFalse(result["fallback"])
            want = self.reference(acc)
            for name, value in zip(("j1", "j0", "jm"), want):
                got = complex(*result[name]) / 16384
                self.assertLess(abs(got - value), 2e-3, (name, got, value))
            c0 = complex(*result["c0"]) / 4096
            self.assertLess(abs(c0 * want[1] - 1), 2e-3)

    def test_training(self):
        acc = dict.fromkeys(model.ACC_NAMES, 0)
        result = model.solve(acc, 1)
        self.assertFalse(result["fallback"])
        self.assertLessEqual(abs(result["j0"][0] - 16384), 1)
        self.assertEqual(result["j0"][1], 0)
        self.assertEqual(result["c0"], (4096, 0))
        self.assertEqual(result["c0pow"], 512)

    def test_fallback_zero_gram(self):
        acc = dict.fromkeys(model.ACC_NAMES, 0)
        result = model.solve(acc, 0)
        self.assertTrue(result["fallback"])
        self.assertEqual((result["j1"], result["j0"], result["jm"], result["c0"]),
                         ((0, 0), (16384, 0), (0, 0), (4096, 0)))

    def gram(self, g11, g22, g33, g12, g13):
        acc = dict(g11=g11, g22=g22, g33=g33, g12_re=g12, g12_im=0, g13_re=g13, g13_im=0,
                   b1_re=1 << 30, b1_im=0, b2_re=1 << 31, b2_im=0, b3_re=1 << 30, b3_im=0)
        return model.solve(acc, 0)

    def test_fallback_singular_second_pivot(self):
        one = 1 << 30
        result = self.gram(one, one, one, one, one)
        self.assertTrue(result["fallback"])
        self.assertLess(result["D2"], model.PIVOT_MIN)
        self.assertIsNone(result["D3"])

    def test_fallback_singular_third_pivot(self):
        one = 1 << 30
        result = self.gram(one, one, one, 0, one)
        self.assertTrue(result["fallback"])
        self.assertGreaterEqual(result["D2"], model.PIVOT_MIN)
        self.assertLess(result["D3"], model.PIVOT_MIN)

    def test_no_fallback_identity(self):
        one = 1 << 30
        result = self.gram(one, one, one, 0, 0)
        self.assertFalse(result["fallback"])
        self.assertLessEqual(abs(result["j0"][0] - 16384), 1)
        self.assertEqual(result["j0"][1], 0)

    def test_phase_reference_range(self):
        # Q4.12 must hold 1/J0 down to the fallback threshold
        one = 1 << 30
        for magnitude in (0.126, 0.13, 0.15, 0.2, 0.3, 0.5, 0.7, 1.0, 1.4, 1.95):
            for step in range(24):
                j0 = magnitude * np.exp(2j * np.pi * (step + 0.5) / 24)
                acc = dict(g11=one, g22=one, g33=one, g12_re=0, g12_im=0, g13_re=0, g13_im=0,
                           b1_re=0, b1_im=0, b3_re=0, b3_im=0,
                           b2_re=int(round(2 * one * j0.real)), b2_im=int(round(2 * one * j0.imag)))
                result = model.solve(acc, 0)
                self.assertFalse(result["fallback"], j0)
                self.assertLess(max(abs(v) for v in result["c0"]), model.WORD_MAX, j0)
                solved = complex(*result["j0"]) / 16384
                c0 = complex(*result["c0"]) / 4096
                self.assertLess(abs(c0 * solved - 1), 2e-4 + 2 ** -12 * abs(solved), (j0, result["c0"]))
                self.assertLessEqual(abs(result["c0pow"] / 512 - abs(c0) ** 2), 1 / 1024, j0)

    def test_fallback_no_phase_reference(self):
        rng = np.random.default_rng(4)
        p, _ = self.system(rng, 0, 1, 0, 0)
        acc = model.accumulate(p, [(0, 0)] * model.TONES)
        result = model.solve(acc, 0)
        self.assertTrue(result["fallback"])
        self.assertIsNotNone(result["D3"])


class Fades(unittest.TestCase):
    """A flat fade below the channel bank is taken up by c0 = 1/J0."""

    # Each faded symbol's P4 output and every P1 after the first faded symbol must reach this
    # error vector magnitude on the data tones against the transmitted points.
    EVM_LIMIT_DB = -20.0

    def check_fade(self, name, smallest_peak_c0):
        case = next(case for case in gen_cases.case_table() if case["name"] == name)
        # the training solve gives c0 = 1 in the model's own scale
        zero = dict.fromkeys(model.ACC_NAMES, 0)
        c0_one = model.solve(zero, 1)["c0"][0]
        mask = gen_cases.data_mask(case["pattern"])
        peak_c0 = 0.0
        for step in gen_cases.simulate(case):
            symbol = step["symbol"]
            if symbol < case["fade_symbol"]:
                continue
            core = step["core"]

            # c0 in range and equal to 1/J0
            for solve_name in ("s1", "s2"):
                result = core.last[solve_name]
                if result["fallback"]:
                    continue
                label = (name, symbol, solve_name, result["j0"], result["c0"])
                self.assertLess(max(abs(v) for v in result["c0"]), model.WORD_MAX, label)
                j0 = complex(*result["j0"]) / 16384
                c0 = complex(*result["c0"]) / c0_one
                self.assertLess(abs(c0 * j0 - 1), 1e-3, label)
                peak_c0 = max(peak_c0, abs(c0))

            # equalized points
            p4 = gen_cases.evm_db(core.equalized["P4"], step["points"], mask)
            self.assertLess(p4, self.EVM_LIMIT_DB, (name, symbol, "P4"))
            if symbol > case["fade_symbol"]:
                p1 = gen_cases.evm_db(core.equalized["P1"], step["points"], mask)
                self.assertLess(p1, self.EVM_LIMIT_DB, (name, symbol, "P1"))

            # output 1/abs(J0 H)^2 in Q6.9, saturated above 64
            j0 = complex(*core.last["s2"]["j0"]) / 16384
            for k, word in enumerate(step["words"]):
                h = complex(*core.bank_a[k][0]) / 16384
                want = min(512 / abs(j0 * h) ** 2, model.WORD_MAX)
                got = model.split_output(word)[1]
                self.assertLessEqual(abs(got - want), 2 + 0.01 * want, (name, symbol, k))

        self.assertGreater(peak_c0, smallest_peak_c0, name)

    def test_fade_12_db(self):
        self.check_fade("fade12", 3.5)

    def test_fade_20_db(self):
        self.check_fade("fade20", 7.0)


class Cases(unittest.TestCase):
    def test_cases_match_model(self):
        names = sorted(os.path.basename(path)[:-len(".cfg.hex")]
                       for path in glob.glob(os.path.join(model.CASE_DIR, "*.cfg.hex"))
                       if not os.path.basename(path).startswith("unit_"))
        self.assertTrue(names, "no cases in " + model.CASE_DIR)
        for name in names:
            case = model.read_case(name)
            outputs, flags, j0 = model.run_case(case)
            self.assertEqual(flags, case["flags"], name)
            self.assertEqual(j0, case["j0"], name)
            self.assertEqual(outputs, case["expect"], name)


class CaptureBits(unittest.TestCase):
    def test_capture_sets_fresh(self):
        status = model.CaptureStatus()
        status.step(capture=True)
        self.assertEqual((status.fresh, status.missed), (1, 0))

    def test_read_clears_fresh(self):
        status = model.CaptureStatus()
        status.step(capture=True)
        status.step(read=True)
        self.assertEqual((status.fresh, status.missed), (0, 0))

    def test_capture_in_read_cycle(self):
        for fresh in (0, 1):
            status = model.CaptureStatus()
            if fresh:
                status.step(capture=True)
            status.step(capture=True, read=True)
            self.assertEqual((status.fresh, status.missed), (1, 0), fresh)

    def test_capture_while_fresh(self):
        status = model.CaptureStatus()
        status.step(capture=True)
        status.step(capture=True)
        self.assertEqual((status.fresh, status.missed), (1, 1))

    def test_read_with_fresh_clear(self):
        status = model.CaptureStatus()
        status.step(capture=True)
        status.step(read=True)
        status.step(read=True)
        self.assertEqual((status.fresh, status.missed), (0, 0))

    def test_clear_and_capture_in_one_cycle(self):
        status = model.CaptureStatus()
        status.step(capture=True)
        status.step(capture=True)
        status.step(capture=True, clear_missed=True)
        self.assertEqual(status.missed, 1)
        status.step(clear_missed=True)
        self.assertEqual(status.missed, 0)
        status.step(capture=True)
        status.step(read=True, clear_missed=True)
        self.assertEqual((status.fresh, status.missed), (0, 0))

    def test_cut_read_then_second_capture(self):
        # The core carried out the read whose data the register reset cut.
        status = model.CaptureStatus()
        status.step(capture=True)
        status.step(read=True)
        status.step(capture=True)
        self.assertEqual((status.fresh, status.missed), (1, 0))
        status.step(read=True)
        self.assertEqual((status.fresh, status.missed), (0, 0))

    def test_core_reset(self):
        status = model.CaptureStatus()
        status.step(capture=True)
        status.step(capture=True)
        status.reset()
        self.assertEqual(status.word(), 0)


if __name__ == "__main__":
    unittest.main()
