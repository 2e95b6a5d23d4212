#!/usr/bin/env python3
"""Python twin of the reference model, for worked examples and cross-check vectors."""

import argparse
import cmath
import math
import random

CHAINS = 8
SWEEPS = 4
ONE_Q14 = 16384


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_right(value, s):
    if s < 0:
        return value << (-s)
    return value >> s


def round_shift(value, s):
    return (value + (1 << (s - 1))) >> s


def slot_of_receiver(tx, rx):
    return rx if rx < tx else rx - 1


class Group:
    """One group: meas[t][r] = (I, Q) for r != t, and exponent[t]."""

    def __init__(self, meas, exponent, spare=None):
        self.meas = meas
        self.exponent = exponent
        self.spare = spare or [0] * CHAINS

    def words(self):
        """The 2,048-bit group as an integer, bank b in bits 128b+127:128b."""
        value = 0
        for t in range(CHAINS):
            for r in range(CHAINS):
                if r == t:
                    continue
                i, q = self.meas[t][r]
                word = (i & 0xFFFF) | ((q & 0xFFFF) << 16)
                value |= word << (256 * t + 32 * slot_of_receiver(t, r))
            exponent_word = (self.exponent[t] & 0xF) | ((self.spare[t] & 0xFFFFFFF) << 4)
            value |= exponent_word << (256 * t + 32 * 7)
        return value


def leading_one(value):
    return value.bit_length() - 1


def reciprocal(energy):
    k = leading_one(energy)
    m = (energy >> (k - 15)) if k >= 15 else (energy << (15 - k))
    m &= 0xFFFF
    return min((1 << 31) // m, 65535), k


def solve(group, ref_chain=0, sweeps=SWEEPS):
    e = group.exponent
    emax = max(e)
    energy = [0] * CHAINS
    cross = [[(0, 0)] * CHAINS for _ in range(CHAINS)]
    for i in range(CHAINS):
        for j in range(CHAINS):
            if j == i:
                continue
            ai, aq = group.meas[i][j]
            bi, bq = group.meas[j][i]
            align = 2 * emax - e[i] - e[j]
            cross[j][i] = (shift_right(ai * bi + aq * bq, align), shift_right(aq * bi - ai * bq, align))
            energy[i] += (bi * bi + bq * bq) >> (2 * emax - 2 * e[j])

    norm = [[(0, 0)] * CHAINS for _ in range(CHAINS)]
    for i in range(CHAINS):
        if energy[i] == 0:
            continue
        r, k = reciprocal(energy[i])
        for j in range(CHAINS):
            if j == i:
                continue
            parts = []
            for part in cross[j][i]:
                xs = saturate(shift_right(part, k - 13), 18)
                parts.append(saturate(round_shift(xs * r, 15), 18))
            norm[j][i] = tuple(parts)

    coef = [(ONE_Q14, 0) for _ in range(CHAINS)]
    for i in range(CHAINS):
        if i == ref_chain:
            continue
        bi, bq = group.meas[ref_chain][i]
        power = (bi * bi + bq * bq) >> (2 * emax - 2 * e[ref_chain])
        if power == 0:
            continue
        r, k = reciprocal(power)
        parts = []
        for part in cross[ref_chain][i]:
            xs = saturate(shift_right(part, k - 13), 18)
            parts.append(saturate(round_shift(xs * r, 15), 18))
        coef[i] = tuple(parts)

    for _ in range(sweeps):
        for i in range(CHAINS):
            if i == ref_chain or energy[i] == 0:
                continue
            sum_i = 0
            sum_q = 0
            for j in range(CHAINS):
                if j == i:
                    continue
                ci, cq = coef[j]
                yi, yq = norm[j][i]
                sum_i += ci * yi - cq * yq
                sum_q += ci * yq + cq * yi
            coef[i] = (saturate(round_shift(sum_i, 14), 18), saturate(round_shift(sum_q, 14), 18))
    return coef


def smooth(results, taps, g):
    """Coefficients of group g for chains 0 to 7 as (I, Q) in Q3.13."""
    h0, h1, h2 = taps
    count = len(results)

    def at(index):
        return results[max(0, min(count - 1, index))]

    out = []
    for c in range(CHAINS):
        parts = []
        for part in range(2):
            centre = at(g)[c][part]
            near = at(g - 1)[c][part] + at(g + 1)[c][part]
            far = at(g - 2)[c][part] + at(g + 2)[c][part]
            parts.append(saturate(round_shift(h0 * centre + h1 * near + h2 * far, 15), 16))
        out.append(tuple(parts))
    return out


def scale(estimate, coefficient):
    a, b = estimate
    p, q = coefficient
    return (saturate(round_shift(a * p - b * q, 13), 16), saturate(round_shift(a * q + b * p, 13), 16))


def loopback_group(tx_gain, rx_gain, path, exponent, full_scale):
    """Noiseless measurements h(t,r) = T(t) R(r) H(t,r), stored with 2^-e(t)."""
    meas = [[(0, 0)] * CHAINS for _ in range(CHAINS)]
    for t in range(CHAINS):
        for r in range(CHAINS):
            if r == t:
                continue
            value = tx_gain[t] * rx_gain[r] * path[min(t, r)][max(t, r)] * full_scale / 2 ** exponent[t]
            meas[t][r] = (saturate(round(value.real), 16), saturate(round(value.imag), 16))
    return Group(meas, exponent)


def review_example():
    """The review's R1 case: every gain 1 except chain 1's transmit gain 2 at 30 degrees."""
    theta = math.radians(30)
    tx_gain = [1.0] * CHAINS
    tx_gain[1] = 2 * cmath.exp(1j * theta)
    rx_gain = [1.0] * CHAINS
    path = [[cmath.exp(1j * 0.7 * (t + 2 * r)) for r in range(CHAINS)] for t in range(CHAINS)]
    exponent = [1] * CHAINS
    exponent[1] = 2
    group = loopback_group(tx_gain, rx_gain, path, exponent, 8000)
    first = solve(group, 0, sweeps=0)
    last = solve(group, 0)
    print("chain  start value                  after four sweeps")
    for c in range(CHAINS):
        one = complex(*first[c]) / ONE_Q14
        four = complex(*last[c]) / ONE_Q14
        print(f"{c}      {abs(one):.5f} at {math.degrees(cmath.phase(one)):8.3f} deg"
              f"   {abs(four):.5f} at {math.degrees(cmath.phase(four)):8.3f} deg")


def random_group(rng):
    meas = [[(0, 0)] * CHAINS for _ in range(CHAINS)]
    scale_bits = [rng.randint(0, 15) for _ in range(CHAINS)]
    for t in range(CHAINS):
        for r in range(CHAINS):
            if r != t:
                limit = 1 << scale_bits[t]
                meas[t][r] = (rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))
    if rng.random() < 0.2:
        dead = rng.randrange(CHAINS)
        for t in range(CHAINS):
            if t != dead:
                meas[t][dead] = (0, 0)
    exponent = [rng.randint(0, 15) for _ in range(CHAINS)]
    spare = [rng.getrandbits(28) for _ in range(CHAINS)]
    return Group(meas, exponent, spare)


def physical_group(rng):
    """A reciprocal channel with random gains, stored with spread exponents."""
    exponent = [rng.randint(2, 7) for _ in range(CHAINS)]
    tx_gain = [rng.uniform(0.6, 1.2) * 2 ** exponent[t] * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
               for t in range(CHAINS)]
    rx_gain = [rng.uniform(0.6, 1.2) * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for _ in range(CHAINS)]
    path = [[rng.uniform(0.3, 1.0) * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for _ in range(CHAINS)]
            for _ in range(CHAINS)]
    return loopback_group(tx_gain, rx_gain, path, exponent, 20000)


def write_vectors(path, count, seed):
    """Each line: group words (512 hex digits), reference chain, then the eight
    lane coefficients as 36-bit hex (Q above I)."""
    rng = random.Random(seed)
    with open(path, "w") as out:
        for index in range(count):
            group = random_group(rng) if index % 2 else physical_group(rng)
            ref_chain = index % CHAINS
            coef = solve(group, ref_chain)
            packed = [((q & 0x3FFFF) << 18) | (i & 0x3FFFF) for i, q in coef]
            out.write(f"{group.words():0512x} {ref_chain} " + " ".join(f"{p:09x}" for p in packed) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--example", action="store_true", help="print the review's R1 case")
    parser.add_argument("--vectors", help="write random groups and their lane results to this file")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors, args.count, args.seed)
    if args.example or not args.vectors:
        review_example()


if __name__ == "__main__":
    main()
