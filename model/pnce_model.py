#!/usr/bin/env python3
import argparse
import os
import sys

TONES = 256
WORD_MAX = 32767
ONE_Q14 = 16384
ONE_Q12 = 4096
ONE_Q9 = 512
PIVOT_MIN = 16
J0_POWER_MIN = 1 << 22
INVPOW_C = 9

RESET_QAM_BITS = 2
RESET_FORGET = 0
RESET_TRAIN = 0

FLAG_FALLBACK = 1


# PRIMITIVES

def sat(x):
    if x > WORD_MAX:
        return WORD_MAX
    if x < -WORD_MAX:
        return -WORD_MAX
    return x


def rnd(x, s):
    if s == 0:
        return x
    if s < 0:
        return x << (-s)
    magnitude = (abs(x) + (1 << (s - 1))) >> s
    return -magnitude if x < 0 else magnitude


def nar(x, s):
    if isinstance(x, tuple):
        return (sat(rnd(x[0], s)), sat(rnd(x[1], s)))
    return sat(rnd(x, s))


def csat(a):
    return (sat(a[0]), sat(a[1]))


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def conj(a):
    return (a[0], -a[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def rmul(r, a):
    return (r * a[0], r * a[1])


def power(a):
    return a[0] * a[0] + a[1] * a[1]


def clamp_input(x):
    return -WORD_MAX if x == -32768 else x


# WORD PACKING

def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def tone_word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def split_tone(word):
    return (to_signed16(word >> 16), to_signed16(word))


def output_word(e, out_invpow):
    return ((e[0] & 0xFFFF) << 32) | ((e[1] & 0xFFFF) << 16) | (out_invpow & 0xFFFF)


def split_output(word):
    return (to_signed16(word >> 32), to_signed16(word >> 16)), word & 0xFFFF


channel_word = output_word
split_channel = split_output


# SETTINGS

def qam_order(qam_bits):
    qam_bits &= 7
    if qam_bits == 0:
        return 1
    if qam_bits == 7:
        return 6
    return qam_bits


class Settings:
    def __init__(self, qam_bits=RESET_QAM_BITS, forget=RESET_FORGET, train=RESET_TRAIN):
        self.qam_bits = qam_order(qam_bits)
        self.forget = forget & 7
        self.train = train & 1

    @classmethod
    def from_word(cls, word):
        return cls(word & 7, (word >> 4) & 7, (word >> 8) & 1)

    def word(self):
        return self.qam_bits | (self.forget << 4) | (self.train << 8)

    def __repr__(self):
        return f"Settings(qam_bits={self.qam_bits}, forget={self.forget}, train={self.train})"


def entry_word(pilot, index):
    return ((pilot & 1) << 12) | (index & 0xFFF)


# RECIPROCAL

def _seed(i):
    d = 129 + 2 * i
    return ((1 << 23) + d) // (2 * d)


SEED = [_seed(i) for i in range(64)]


def clz32(m):
    return 32 - m.bit_length()


def recip(m, c=0):
    assert 0 <= m < (1 << 32)
    if m == 0:
        x1 = WORD_MAX
        n = 32
    else:
        n = clz32(m)
        mn = (m << n) & 0xFFFFFFFF
        m15 = min(rnd(mn, 17), WORD_MAX)
        x0 = SEED[(m15 >> 8) & 63]
        t = m15 * x0
        e = nar((1 << 30) - t, 15)
        x1 = nar(x0 * e, 14)
    return x1, n, nar(x1, c - n)


# SLICER

def level(j, qam_bits):
    return (2 * j + 1) * (1 << (15 - qam_bits)) - (1 << 15)


def slice_point(e, qam_bits):
    b = qam_order(qam_bits)
    level_i = (e[0] + 32768) >> (16 - b)
    level_q = (e[1] + 32768) >> (16 - b)
    return (level_i << 6) | level_q


def decode(index, qam_bits, pilot):
    b = 6 if pilot else qam_order(qam_bits)
    mask = (1 << b) - 1
    x_re = level((index >> 6) & mask, b)
    x_im = level(index & mask, b)
    return x_re, x_im, x_re * x_re + x_im * x_im


# ACCUMULATION

ACC_NAMES = ("g11", "g22", "g33", "g12_re", "g12_im", "g13_re", "g13_im",
             "b1_re", "b1_im", "b2_re", "b2_im", "b3_re", "b3_im")


def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def accumulate(P_list, Y_list):
    count = len(P_list)
    zero = (0, 0)
    acc = dict.fromkeys(ACC_NAMES, 0)
    for k in range(count):
        p = P_list[k]
        y = Y_list[k]
        p_prev = P_list[k - 1] if k > 0 else zero
        p_next = P_list[k + 1] if k < count - 1 else zero
        p_power = power(p)
        if k < count - 1:
            acc["g11"] += p_power
        acc["g22"] += p_power
        if k > 0:
            acc["g33"] += p_power
        cross = conj_mul(p_prev, p)
        acc["g12_re"] += cross[0]
        acc["g12_im"] += cross[1]
        cross = conj_mul(p_prev, p_next)
        acc["g13_re"] += cross[0]
        acc["g13_im"] += cross[1]
        for name, a in (("b1", p_prev), ("b2", p), ("b3", p_next)):
            cross = conj_mul(a, y)
            acc[name + "_re"] += cross[0]
            acc[name + "_im"] += cross[1]
    for name in ACC_NAMES:
        assert -(1 << 39) <= acc[name] < (1 << 39), name
    return acc


# SOLVER

SOLVE_NAMES = ("s", "Gn", "bn", "D1", "D2", "D3", "L21", "L31", "L32", "N32",
               "y1", "y2", "y3", "z1", "z2", "z3", "m0")


def solve(acc, train):
    result = dict.fromkeys(SOLVE_NAMES)
    unit = (ONE_Q14, 0)
    unit_c0 = (ONE_Q12, 0)
    zero = (0, 0)

    def finish(j1, j0, jm, c0, fallback):
        result.update(j1=j1, j0=j0, jm=jm, c0=c0, fallback=fallback,
                      c0pow=nar(power(c0), 15))
        return result

    def fall_back():
        return finish(zero, unit, zero, unit_c0, True)

    if train:
        return finish(zero, unit, zero, unit_c0, False)

    # normalize
    magnitude = max(abs(acc[name]) for name in ACC_NAMES[:7])
    magnitude = max([magnitude] + [abs(acc[name]) >> 1 for name in ACC_NAMES[7:]])
    s = max(0, magnitude.bit_length() - 14)
    g11 = nar(acc["g11"], s)
    g22 = nar(acc["g22"], s)
    g33 = nar(acc["g33"], s)
    g12 = nar((acc["g12_re"], acc["g12_im"]), s)
    g13 = nar((acc["g13_re"], acc["g13_im"]), s)
    bn1 = nar((acc["b1_re"], acc["b1_im"]), s + 1)
    bn2 = nar((acc["b2_re"], acc["b2_im"]), s + 1)
    bn3 = nar((acc["b3_re"], acc["b3_im"]), s + 1)
    result.update(s=s, Gn=dict(g11=g11, g22=g22, g33=g33, g12=g12, g13=g13),
                  bn=(bn1, bn2, bn3))

    # factor
    d1 = g11
    result["D1"] = d1
    if d1 < PIVOT_MIN:
        return fall_back()
    x, n, _ = recip(d1)
    l21 = nar(rmul(x, conj(g12)), 32 - n)
    l31 = nar(rmul(x, conj(g13)), 32 - n)
    d2 = sat(g22 - nar(cmul(l21, g12)[0], 14))
    result.update(L21=l21, L31=l31, D2=d2)
    if d2 < PIVOT_MIN:
        return fall_back()
    n32 = csat(csub(conj(g12), nar(cmul(l31, g12), 14)))
    x2, n2, _ = recip(d2)
    l32 = nar(rmul(x2, n32), 32 - n2)
    d3 = sat(sat(g33 - nar(cmul(l31, g13)[0], 14)) - nar(cmul(l32, conj(n32))[0], 14))
    result.update(N32=n32, L32=l32, D3=d3)
    if d3 < PIVOT_MIN:
        return fall_back()

    # forward substitution
    y1 = bn1
    y2 = csat(csub(bn2, nar(cmul(l21, y1), 14)))
    y3 = csat(csub(csat(csub(bn3, nar(cmul(l31, y1), 14))), nar(cmul(l32, y2), 14)))
    result.update(y1=y1, y2=y2, y3=y3)

    # diagonal
    x3, n3, _ = recip(d3)
    z1 = nar(rmul(x, y1), 32 - n)
    z2 = nar(rmul(x2, y2), 32 - n2)
    z3 = nar(rmul(x3, y3), 32 - n3)
    result.update(z1=z1, z2=z2, z3=z3)

    # back substitution
    jm = z3
    j0 = csat(csub(z2, nar(cmul(conj(l32), jm), 14)))
    j1 = csat(csub(csat(csub(z1, nar(cmul(conj(l21), j0), 14))), nar(cmul(conj(l31), jm), 14)))

    # phase reference
    m0 = power(j0)
    result["m0"] = m0
    if m0 < J0_POWER_MIN:
        return fall_back()
    x0, n0, _ = recip(m0)
    c0 = nar(rmul(x0, conj(j0)), 20 - n0)
    return finish(j1, j0, jm, c0, False)


# CORE STATE AND PASSES

def _fmt(value):
    if isinstance(value, tuple):
        return f"{value[0]},{value[1]}"
    if isinstance(value, bool):
        return str(int(value))
    return str(value)


class Pnce:
    def __init__(self):
        self.trace = None
        self.symbol = 0
        self.reset()

    def reset(self):
        self.bank_a = [((ONE_Q14, 0), ONE_Q9) for _ in range(TONES)]
        self.bank_b = [((ONE_Q14, 0), ONE_Q9) for _ in range(TONES)]
        self.decisions = [0] * TONES
        self.c0prev = (ONE_Q12, 0)
        self.settings = Settings()
        self.symbol = 0
        self.solves = []
        self.equalized = {}
        self.last = {}

    def write_entry(self, tone, word):
        self.decisions[tone & 0xFF] = word & 0x1FFF

    def write_pilot_table(self, words):
        for tone, word in enumerate(words):
            self.write_entry(tone, word)

    def _log(self, pass_name, **fields):
        if self.trace is None:
            return
        text = " ".join(f"{key}={_fmt(value)}" for key, value in fields.items())
        self.trace.write(f"sym={self.symbol} pass={pass_name} {text}\n")

    def _point(self, word, qam_bits):
        pilot = (word >> 12) & 1
        x_re, x_im, x_power = decode(word & 0xFFF, qam_bits, pilot)
        return (x_re, x_im), x_power

    def _phase_pass(self, name, tones, bank, decide):
        b = self.settings.qam_bits
        p_list = []
        equalized = []
        for k in range(TONES):
            h, invpow = bank[k]
            word = self.decisions[k]
            pilot = (word >> 12) & 1
            fields = dict(k=k, pilot=pilot, Y=tones[k], H=h, invpow=invpow)
            if decide:
                inv_h = nar(rmul(invpow, conj(h)), 11)
                u1 = nar(cmul(tones[k], self.c0prev), 13)
                e1 = nar(cmul(u1, inv_h), 11)
                fields.update(invH=inv_h, U1=u1, E1=e1)
                equalized.append(e1)
                if not pilot:
                    word = slice_point(e1, b)
                    self.decisions[k] = word
            x, _ = self._point(word, b)
            p = nar(cmul(h, x), 15)
            p_list.append(p)
            fields.update(index=f"{word & 0xFFF:03x}", X=x, P=p)
            self._log(name, **fields)
        if decide:
            self.equalized[name] = equalized
        return accumulate(p_list, tones)

    def _solve(self, name, acc):
        result = solve(acc, self.settings.train)
        self.solves.append((self.symbol, name, result))
        if self.trace is not None:
            fields = {key: acc[key] for key in ACC_NAMES}
            fields.update((key, result[key]) for key in ("j1", "j0", "jm", "c0", "c0pow", "fallback"))
            fields.update((key, result[key]) for key in SOLVE_NAMES if key not in ("Gn", "bn"))
            if result["Gn"] is not None:
                fields.update(("Gn_" + key[1:], value) for key, value in result["Gn"].items())
                fields.update(("bn" + str(i + 1), value) for i, value in enumerate(result["bn"]))
            self._log(name, **fields)
        return result

    def _channel_pass(self, name, tones, old, new, coefficients, output):
        b = self.settings.qam_bits
        f = self.settings.forget
        j1 = coefficients["j1"]
        jm = coefficients["jm"]
        c0 = coefficients["c0"]
        c0pow = coefficients["c0pow"]

        # decisions are read ahead, so the whole pass sees the previous pass's choices
        snapshot = list(self.decisions)
        points = [self._point(word, b) for word in snapshot]
        products = [nar(cmul(old[k][0], points[k][0]), 15) for k in range(TONES)]

        words = []
        equalized = []
        for k in range(TONES):
            h, _ = old[k]
            x, x_power = points[k]
            p_prev = products[k - 1] if k > 0 else (0, 0)
            p_next = products[k + 1] if k < TONES - 1 else (0, 0)
            y = tones[k]
            ici_prev = cmul(j1, p_prev)
            ici_next = cmul(jm, p_next)
            z = nar((y[0] * 8192 - ici_prev[0] - ici_next[0],
                     y[1] * 8192 - ici_prev[1] - ici_next[1]), 14)
            x1, n, _ = recip(x_power)
            inv_x = nar(rmul(x1, conj(x)), 22 - n)
            w = nar(cmul(c0, inv_x), 12)
            h_hat = nar(cmul(z, w), 9)
            h_new = (sat(h[0] + rnd(h_hat[0] - h[0], f)), sat(h[1] + rnd(h_hat[1] - h[1], f)))
            _, _, invpow_new = recip(power(h_new), INVPOW_C)
            new[k] = (h_new, invpow_new)
            u = nar(cmul(z, c0), 12)
            inv_h = nar(rmul(invpow_new, conj(h_new)), 11)
            e = nar(cmul(u, inv_h), 11)
            equalized.append(e)
            fields = dict(k=k, pilot=(snapshot[k] >> 12) & 1, Y=y, H=h, X=x, Pm1=p_prev, Pp1=p_next,
                          Z=z, x1=x1, n=n, invX=inv_x, W=w, Hhat=h_hat, Hn=h_new,
                          invpow=invpow_new, U=u, invH=inv_h, E=e)
            if output:
                out_invpow = nar(invpow_new * c0pow, 9)
                words.append(output_word(e, out_invpow))
                fields["out_invpow"] = out_invpow
            elif not (snapshot[k] >> 12) & 1:
                index = slice_point(e, b)
                self.decisions[k] = index
                fields["index"] = f"{index:03x}"
            self._log(name, **fields)
        self.equalized[name] = equalized
        return words

    def run_symbol(self, tones, settings):
        if not isinstance(settings, Settings):
            settings = Settings.from_word(settings)
        self.settings = settings
        y = []
        for tone in tones:
            if isinstance(tone, int):
                tone = split_tone(tone)
            y.append((clamp_input(tone[0]), clamp_input(tone[1])))
        assert len(y) == TONES
        self._log("start", settings=f"{settings.word():03x}", b=settings.qam_bits,
                  f=settings.forget, train=settings.train, c0prev=self.c0prev)

        acc = self._phase_pass("P1", y, self.bank_a, True)
        s1 = self._solve("S1", acc)
        self._channel_pass("P2", y, self.bank_a, self.bank_b, s1, False)
        acc = self._phase_pass("P3", y, self.bank_b, False)
        s2 = self._solve("S2", acc)
        self.c0prev = s2["c0"]
        words = self._channel_pass("P4", y, self.bank_b, self.bank_a, s2, True)

        self.symbol += 1
        flags = FLAG_FALLBACK if (s1["fallback"] or s2["fallback"]) else 0
        self.last = dict(s1=s1, s2=s2)
        return words, flags


# CASE FILES

CASE_HEADER = "// generated by model/gen_cases.py; do not edit"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPOSITORY, "tests", "cases")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(CASE_HEADER + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


class CaptureStatus:
    """STATUS.cpe_fresh and STATUS.cpe_missed, one core cycle per step."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.fresh = 0
        self.missed = 0

    def step(self, capture=False, read=False, clear_missed=False):
        set_missed = capture and self.fresh and not read
        self.missed = int(bool(set_missed or (self.missed and not clear_missed)))
        self.fresh = int(bool(capture or (self.fresh and not read)))

    def word(self):
        return (self.fresh << 5) | (self.missed << 6)


def cpe_words(j0):
    return [j0[0] & 0xFFFF, j0[1] & 0xFFFF]


def read_case(name, directory=CASE_DIR):
    cfg = read_hex(os.path.join(directory, name + ".cfg.hex"))
    count = cfg[0]
    tones = read_hex(os.path.join(directory, name + ".tones.hex"))
    expect = read_hex(os.path.join(directory, name + ".expect.hex"))
    cpe = cfg[2 * count + 1 + TONES:4 * count + 1 + TONES]
    return dict(symbols=count,
                settings=cfg[1:count + 1],
                pilots=cfg[count + 1:count + 1 + TONES],
                flags=cfg[count + 1 + TONES:2 * count + 1 + TONES],
                j0=[(to_signed16(cpe[2 * s]), to_signed16(cpe[2 * s + 1])) for s in range(len(cpe) // 2)],
                tones=[tones[s * TONES:(s + 1) * TONES] for s in range(count)],
                expect=[expect[s * TONES:(s + 1) * TONES] for s in range(count)])


def run_case(case, trace=None):
    core = Pnce()
    core.trace = trace
    core.write_pilot_table(case["pilots"])
    outputs = []
    flags = []
    j0 = []
    for settings, tones in zip(case["settings"], case["tones"]):
        words, flag = core.run_symbol(tones, settings)
        outputs.append(words)
        flags.append(flag)
        j0.append(core.last["s2"]["j0"])
    return outputs, flags, j0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", metavar="CASE", required=True)
    parser.add_argument("--cases", default=CASE_DIR)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "model"))
    args = parser.parse_args()

    case = read_case(args.trace, args.cases)
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, args.trace + ".trace")
    with open(path, "w") as trace:
        outputs, flags, j0 = run_case(case, trace)

    mismatches = sum(got != want for symbol, expect in zip(outputs, case["expect"])
                     for got, want in zip(symbol, expect))
    mismatches += sum(got != want for got, want in zip(flags, case["flags"]))
    mismatches += sum(got != want for got, want in zip(j0, case["j0"]))
    mismatches += abs(len(j0) - len(case["j0"]))
    print(f"{path}: {case['symbols']} symbols, {mismatches} mismatches against the case files")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
