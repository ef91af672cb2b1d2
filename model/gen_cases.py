#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pnce_model as model

TONES = model.TONES
FULL_SCALE = 32768.0


# PILOT PATTERNS

def every(step, offset=0):
    return [k % step == offset for k in range(TONES)]


def clustered():
    return [(k % 64) < 6 for k in range(TONES)]


def all_tones():
    return [True] * TONES


# CHANNEL

def multipath(gain, phase, echoes):
    k = np.arange(TONES)
    response = np.ones(TONES, dtype=complex)
    for amplitude, delay, angle in echoes:
        response += amplitude * np.exp(-2j * np.pi * k * delay / TONES + 1j * angle)
    return gain * np.exp(1j * phase) * response


def settings_word(qam_bits, forget, train=0):
    return model.Settings(qam_bits, forget, train).word()


def pilot_entries(rng, pattern, levels):
    entries = []
    for pilot in pattern:
        if pilot:
            index = (int(rng.choice(levels)) << 6) | int(rng.choice(levels))
            entries.append(model.entry_word(1, index))
        else:
            entries.append(0)
    return entries


def transmit(rng, entries, qam_bits, idle=0.0):
    # data tones draw a fresh index at the symbol's own order; pilots keep their table entry
    length = 1 << qam_bits
    corner = ((length - 1) << 6) | (length - 1)
    points = np.zeros(TONES, dtype=complex)
    indices = []
    for k, entry in enumerate(entries):
        pilot = (entry >> 12) & 1
        if pilot:
            index = entry & 0xFFF
        elif idle and rng.random() < idle:
            index = corner
        else:
            index = (int(rng.integers(length)) << 6) | int(rng.integers(length))
        x_re, x_im, _ = model.decode(index, qam_bits, pilot)
        points[k] = complex(x_re, x_im) / FULL_SCALE
        indices.append(index)
    return points, indices


def receive(rng, points, channel, phase, ici_prev, ici_next, snr_db):
    signal = channel * points
    received = np.exp(1j * phase) * signal
    received[1:] += ici_prev * signal[:-1]
    received[:-1] += ici_next * signal[1:]
    noise_power = np.mean(np.abs(signal) ** 2) * 10 ** (-snr_db / 10)
    noise = rng.normal(size=TONES) + 1j * rng.normal(size=TONES)
    return received + noise * np.sqrt(noise_power / 2)


def quantize(received):
    re = np.clip(np.round(received.real * FULL_SCALE), -32768, 32767).astype(int)
    im = np.clip(np.round(received.imag * FULL_SCALE), -32768, 32767).astype(int)
    return [model.tone_word(int(a), int(b)) for a, b in zip(re, im)]


# CASES

PILOT_QPSK_HALF = (16, 47)        # levels at -15872 and +15872 on the 4096 grid
PILOT_QPSK_BOOST = (12, 51)       # levels at -19968 and +19968
PILOT_QPSK_LOW = (21, 42)         # levels at -10752 and +10752


def case_table():
    cases = []

    def add(name, seed, pattern, settings, **channel):
        cases.append(dict(name=name, seed=seed, pattern=pattern, settings=settings, **channel))

    # acquisition and tracking on an all-pilot table
    add("acquire", 101, all_tones(), [settings_word(1, 0, 1)] * 2 + [settings_word(1, 2)] * 2,
        pilot_levels=PILOT_QPSK_HALF, gain=0.8, phase=1.1,
        echoes=[(0.35, 2.0, 0.7), (0.15, 5.0, -1.9)],
        cpe_step=0.05, ici=0.01, snr_db=25.0)

    # one case per order, starting from the channel bank at H = 1
    add("qam4", 102, every(4), [settings_word(1, 0)] * 3,
        gain=0.7, phase=0.3, echoes=[(0.25, 3.0, 0.4)],
        cpe_step=0.05, ici=0.02, snr_db=18.0)
    add("qam16", 103, every(8), [settings_word(2, 1)] * 3,
        gain=0.9, phase=0.06, echoes=[(0.06, 2.0, 1.0)],
        cpe_step=0.02, ici=0.012, snr_db=24.0)
    add("qam64", 104, clustered(), [settings_word(3, 2)] * 3,
        gain=0.96, phase=0.02, echoes=[(0.025, 2.0, -0.5)],
        cpe_step=0.01, ici=0.008, snr_db=30.0)
    add("qam256", 105, every(16, 5), [settings_word(4, 3)] * 3,
        gain=0.97, phase=0.01, echoes=[(0.012, 1.0, 2.0)],
        cpe_step=0.005, ici=0.004, snr_db=36.0)
    add("qam1024", 106, every(8, 3), [settings_word(5, 5)] * 3,
        gain=0.98, phase=0.005, echoes=[(0.006, 1.5, 0.3)],
        cpe_step=0.0025, ici=0.002, snr_db=42.0)
    add("qam4096", 107, every(4, 1), [settings_word(6, 7)] * 3,
        gain=0.985, phase=0.002, echoes=[(0.003, 1.0, -1.2)],
        cpe_step=0.0012, ici=0.001, snr_db=48.0, overflow={1: 3})

    # one-sample window offset, trained then tracked
    add("window_offset", 108, all_tones(), [settings_word(4, 0, 1)] * 2 + [settings_word(4, 1)] * 2,
        pilot_levels=tuple(range(10, 54)), gain=1.0, phase=0.0, echoes=[], window_offset=1,
        cpe_step=0.01, ici=0.002, snr_db=40.0)

    # 6 dB drop after two symbols, taken up by J0 while H is held
    add("fade", 109, every(8, 2), [settings_word(1, 7)] * 4,
        gain=1.0, phase=0.2, echoes=[], fade_symbol=2, fade_db=6.0,
        cpe_step=0.01, ici=0.005, snr_db=24.0)

    # 12 dB drop held for four symbols against a held bank, so c0 stays near 4
    add("fade12", 115, every(4, 2), [settings_word(2, 7)] * 5,
        gain=1.0, phase=0.2, echoes=[], fade_symbol=1, fade_db=12.0,
        cpe_step=0.01, ici=0.005, snr_db=30.0)

    # A 20 dB drop is below the fallback threshold, so the first solve after it falls back and
    # P2 moves H a quarter of the way down. From S2 on J0 sits near 0.13 and c0 near 7.8, at the
    # top of its range.
    add("fade20", 116, every(8, 2), [settings_word(1, 2)] * 5,
        gain=1.0, phase=0.2, echoes=[], fade_symbol=1, fade_db=20.0,
        cpe_step=0.01, ici=0.005, snr_db=24.0)

    # order and forgetting change together at symbol 2
    add("settings_change", 110, every(8, 4), [settings_word(2, 1)] * 2 + [settings_word(3, 4)] * 2,
        gain=0.95, phase=0.03, echoes=[(0.03, 2.0, 0.9)],
        cpe_step=0.01, ici=0.006, snr_db=30.0)

    # all-zero symbol between normal ones
    add("singular", 111, every(8), [settings_word(1, 2)] * 4,
        gain=0.8, phase=0.4, echoes=[(0.1, 3.0, 0.0)], zero_symbol=1,
        cpe_step=0.03, ici=0.01, snr_db=20.0)

    # Each tone carries 1.5 times its upper neighbour against 0.5 times its own point, so half
    # of b3 has one bit more than any G entry and alone sets the solver's common shift. The
    # pilots put G22 near 0.86 * 2^34 with H = 1, and half of b3's real part near 1.2 * 2^34.
    add("upper_ici", 117, all_tones(), [settings_word(2, 1)] * 3,
        pilot_levels=PILOT_QPSK_LOW, gain=0.5, phase=0.3, echoes=[], ici_next=3.0,
        cpe_step=0.01, ici=0.01, snr_db=30.0, shift_from_b3=True)

    # A signal a few LSB strong keeps every accumulator below 2^14, so the solves normalize
    # with s = 0.
    add("weak", 114, all_tones(), [settings_word(1, 0, 1)] + [settings_word(1, 1)] * 3,
        pilot_levels=PILOT_QPSK_HALF, gain=2e-4, phase=0.5, echoes=[(0.2, 1.5, 0.4)],
        cpe_step=0.02, ici=0.005, snr_db=30.0)

    # An idle fill repeats one point on most data tones, so neighbouring products are nearly
    # equal and the second and third pivots fall to 1/250..1/8 of the first.
    add("pivot", 113, every(8), [settings_word(1, 2)] * 4,
        pilot_levels=(47,), gain=0.9, phase=0.2, echoes=[(0.05, 2.0, 0.3)],
        idle=[0.98, 0.98, 1.0, 0.99], cpe_step=0.01, ici=0.004, snr_db=30.0)

    # J0 moves by a few hundred LSB from symbol to symbol, so that the bench can tell each capture
    # of CPE_RE and CPE_IM from the one before. Symbol 2 trains and symbol 4 is all zero, so both
    # give J0 = (16384, 0) after a solved symbol. P2 and P4 of symbol 4 take H down to 9/16 of
    # its value, and from then on J0 sits near 1.7.
    add("cpe", 118, all_tones(), [settings_word(2, 2)] * 2 + [settings_word(2, 2, 1)] + [settings_word(2, 2)] * 13,
        pilot_levels=PILOT_QPSK_HALF, gain=0.9, phase=0.5, echoes=[(0.05, 2.0, 0.6)], zero_symbol=4,
        cpe_step=0.04, ici=0.006, snr_db=30.0)

    add("workload", 112, every(8, 7), [settings_word(3, 3)] * 12,
        gain=0.96, phase=0.02, echoes=[(0.02, 2.5, 1.4)],
        cpe_step=0.008, ici=0.006, snr_db=32.0, overflow={4: 2, 9: 1})
    return cases


# SIMULATION

class RecordingPnce(model.Pnce):
    def reset(self):
        super().reset()
        self.sums = []

    def _solve(self, name, acc):
        self.sums.append((self.symbol, name, dict(acc)))
        return super()._solve(name, acc)


def shift_without_b3(acc):
    return model.solve(dict(acc, b3_re=0, b3_im=0), 0)["s"]


def check_shift_from_b3(case, core):
    for symbol, name, acc in core.sums:
        shift = model.solve(acc, 0)["s"]
        if shift_without_b3(acc) >= shift:
            raise ValueError(f"case {case['name']}: symbol {symbol} {name} takes s = {shift} "
                             f"without b3 as well, so b3 does not set the shift")


def evm_db(equalized, reference, mask):
    error = 0.0
    energy = 0.0
    for e, x, use in zip(equalized, reference, mask):
        if use:
            error += abs(complex(e[0], e[1]) / FULL_SCALE - x) ** 2
            energy += abs(x) ** 2
    return 10 * np.log10(error / energy) if error > 0 else float("-inf")


def simulate(case):
    rng = np.random.default_rng(case["seed"])
    pattern = case["pattern"]
    pilot_levels = case.get("pilot_levels", PILOT_QPSK_BOOST)
    entries = pilot_entries(rng, pattern, pilot_levels)
    channel = multipath(case["gain"], case["phase"], case["echoes"])
    if case.get("window_offset"):
        channel = channel * np.exp(-2j * np.pi * np.arange(TONES) * case["window_offset"] / TONES)

    core = RecordingPnce()
    core.write_pilot_table(entries)
    phase = 0.0
    for symbol, word in enumerate(case["settings"]):
        settings = model.Settings.from_word(word)
        idle = case["idle"][symbol] if "idle" in case else 0.0
        points, indices = transmit(rng, entries, settings.qam_bits, idle)
        phase += rng.normal() * case["cpe_step"]
        scale = 1.0
        if "fade_symbol" in case and symbol >= case["fade_symbol"]:
            scale = 10 ** (-case["fade_db"] / 20)
        ici = case["ici"] / np.sqrt(2)
        ici_prev = complex(rng.normal(), rng.normal()) * ici
        ici_next = complex(rng.normal(), rng.normal()) * ici
        if "ici_next" in case:
            ici_next = case["ici_next"]
        received = receive(rng, points, channel * scale, phase, ici_prev, ici_next, case["snr_db"])
        if case.get("zero_symbol") == symbol:
            received = np.zeros(TONES, dtype=complex)
        tones = quantize(received)

        # FFT overflow on the most negative components gives raw -32768, which the intake clamps
        overflow = case.get("overflow", {}).get(symbol, 0)
        components = np.concatenate([received.real, received.imag])
        for position in np.argsort(components)[:overflow]:
            tone = int(position) % TONES
            re, im = model.split_tone(tones[tone])
            if position < TONES:
                re = -32768
            else:
                im = -32768
            tones[tone] = model.tone_word(re, im)

        words, flag = core.run_symbol(tones, settings)
        yield dict(symbol=symbol, settings=settings, entries=entries, points=points,
                   indices=indices, tones=tones, words=words, flag=flag, core=core)


def data_mask(pattern):
    return [not pilot for pilot in pattern] if not all(pattern) else [True] * TONES


def build(case):
    pattern = case["pattern"]
    tones_all, expect_all, flags, cpe = [], [], [], []
    summary = dict(P1=[], P2=[], P4=[], errors=0, data=0, fallback=0, train_error=0)
    for step in simulate(case):
        symbol, settings, core = step["symbol"], step["settings"], step["core"]
        entries = step["entries"]
        tones_all += step["tones"]
        expect_all += step["words"]
        flags.append(step["flag"])
        cpe += model.cpe_words(core.last["s2"]["j0"])
        summary["fallback"] += step["flag"]

        if case.get("zero_symbol") == symbol:
            continue
        data = data_mask(pattern)
        for name in ("P1", "P2", "P4"):
            summary[name].append(evm_db(core.equalized[name], step["points"], data))
        for k in range(TONES):
            if data[k] and not pattern[k]:
                e = core.equalized["P4"][k]
                summary["data"] += 1
                summary["errors"] += model.slice_point(e, settings.qam_bits) != step["indices"][k]
        if settings.train:
            for k in range(TONES):
                h, _ = core.bank_a[k]
                y = complex(*model.split_tone(step["tones"][k]))
                x_re, x_im, _ = model.decode(entries[k] & 0xFFF, settings.qam_bits, 1)
                ratio = y / complex(x_re, x_im) * 16384
                summary["train_error"] = max(summary["train_error"], abs(complex(*h) - ratio))

    if case.get("shift_from_b3"):
        check_shift_from_b3(case, core)
    cfg = [len(case["settings"])] + list(case["settings"]) + entries + flags + cpe
    return cfg, tones_all, expect_all, summary


def mean_db(values):
    finite = [v for v in values if np.isfinite(v)]
    if not finite:
        return "   -inf"
    return f"{10 * np.log10(np.mean([10 ** (v / 10) for v in finite])):7.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=model.CASE_DIR)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    total = 0
    for case in case_table():
        if args.cases and case["name"] not in args.cases:
            continue
        cfg, tones, expect, summary = build(case)
        base = os.path.join(args.out, case["name"])
        model.write_hex(base + ".cfg.hex", cfg, 4)
        model.write_hex(base + ".tones.hex", tones, 8)
        model.write_hex(base + ".expect.hex", expect, 12)
        count = len(case["settings"])
        total += count
        line = (f"{case['name']:14s} symbols {count:2d}  EVM dB P1 {mean_db(summary['P1'])}"
                f"  P2 {mean_db(summary['P2'])}  P4 {mean_db(summary['P4'])}"
                f"  SER {summary['errors']}/{summary['data']}  fallback {summary['fallback']}")
        if summary["train_error"]:
            line += f"  max |H - Y/X| {summary['train_error']:.1f} LSB"
        print(line)
    print(f"total symbols {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
