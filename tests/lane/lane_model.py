#!/usr/bin/env python3
"""Bit-exact model of one group's solve, and the lane test's group set."""

import argparse
import cmath
import math
import os
import random
import sys

CHAINS = 8
ONE = 16384


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def asr(value, shift):
    # Python's >> on integers rounds towards minus infinity, as >>> does.
    return value >> shift if shift >= 0 else value << -shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def normalize(value, energy):
    """Xs and Y of the specification for one aligned complex value."""
    k = energy.bit_length() - 1
    m = energy >> (k - 15) if k >= 15 else energy << (15 - k)
    assert 32768 <= m <= 65535
    r = min((1 << 31) // m, 65535)
    result = []
    for part in value:
        xs = sat(asr(part, k - 13), 18)
        result.append(sat(asr(xs * r + (1 << 14), 15), 18))
    return tuple(result)


def solve(h, e, ref):
    """h[t][r] is (I, Q) of the measurement from chain t at chain r, e[t] the exponent."""
    emax = max(e)

    # alignment
    aligned = {}
    term = {}
    energy = [0] * CHAINS
    for i in range(CHAINS):
        for j in range(CHAINS):
            if i == j:
                continue
            x = cmul(h[i][j], conj(h[j][i]))
            assert all(-(1 << 32) <= part < (1 << 32) for part in x)
            shift = 2 * emax - e[i] - e[j]
            aligned[(j, i)] = (asr(x[0], shift), asr(x[1], shift))
            p = h[j][i][0] ** 2 + h[j][i][1] ** 2
            term[(j, i)] = p >> (2 * emax - 2 * e[j])
            energy[i] += term[(j, i)]
    assert all(value < (1 << 34) for value in energy)

    # normalization
    y = {}
    for i in range(CHAINS):
        for j in range(CHAINS):
            if i != j:
                y[(j, i)] = normalize(aligned[(j, i)], energy[i]) if energy[i] else (0, 0)

    # start values
    coef = [(ONE, 0)] * CHAINS
    for i in range(CHAINS):
        if i != ref and term[(ref, i)]:
            coef[i] = normalize(aligned[(ref, i)], term[(ref, i)])

    # sweeps, counting exact ties of the last one's rounding
    ties = 0
    for sweep in range(4):
        for i in range(CHAINS):
            if i == ref or energy[i] == 0:
                continue
            total = [0, 0]
            for j in range(CHAINS):
                if j != i:
                    product = cmul(coef[j], y[(j, i)])
                    total[0] += product[0]
                    total[1] += product[1]
            assert all(-(1 << 39) <= part < (1 << 39) for part in total)
            if sweep == 3:
                ties += sum(1 for part in total if part % (1 << 14) == 1 << 13)
            coef[i] = (sat(asr(total[0] + (1 << 13), 14), 18), sat(asr(total[1] + (1 << 13), 14), 18))
    return coef, energy, term, ties


# Group encoding

def slice_bits(h, e, junk):
    """The 2,048 bits that gather hands to a lane, bank b in bits 128b+127 to 128b."""
    bits = 0
    for t in range(CHAINS):
        for k in range(7):
            r = k if k < t else k + 1
            word = ((h[t][r][1] & 0xFFFF) << 16) | (h[t][r][0] & 0xFFFF)
            bits |= word << (256 * t + 32 * k)
        bits |= ((junk[t] << 4) | e[t]) << (256 * t + 224)
    return bits


def coef_bits(coef):
    bits = 0
    for i, (re_part, im_part) in enumerate(coef):
        bits |= (((im_part & 0x3FFFF) << 18) | (re_part & 0x3FFFF)) << (36 * i)
    return bits


# Groups

def empty():
    return [[(0, 0)] * CHAINS for _ in range(CHAINS)]


def quantize(value):
    return (sat(round(value.real), 16), sat(round(value.imag), 16))


def physical(rng, transmit, receive, scale, e):
    """Noiseless h(t,r) = T(t) R(r) H(t,r) with a reciprocal channel H."""
    channel = {}
    for t in range(CHAINS):
        for r in range(t + 1, CHAINS):
            value = rng.uniform(0.4, 1.0) * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
            channel[(t, r)] = value
            channel[(r, t)] = value
    h = empty()
    for t in range(CHAINS):
        for r in range(CHAINS):
            if t != r:
                h[t][r] = quantize(scale * transmit[t] * receive[r] * channel[(t, r)] / (1 << e[t]))
    return h


def random_group(rng, bits):
    h = empty()
    high = (1 << (bits - 1)) - 1
    for t in range(CHAINS):
        for r in range(CHAINS):
            if t != r:
                h[t][r] = (rng.randint(-high - 1, high), rng.randint(-high - 1, high))
    return h


class Cases:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.groups = []

    def add(self, name, h, e, ref, expect=None, tolerance=0.0):
        coef, energy, term, ties = solve(h, e, ref)
        if expect is not None:
            for i, value in enumerate(expect):
                got = complex(coef[i][0], coef[i][1]) / ONE
                if abs(got - value) > tolerance * max(1.0, abs(value)):
                    sys.exit("model: case %s chain %d gives %.4f%+.4fj, expected %.4f%+.4fj"
                             % (name, i, got.real, got.imag, value.real, value.imag))
        junk = [self.rng.getrandbits(28) for _ in range(CHAINS)]
        self.groups.append((name, slice_bits(h, e, junk), ref, coef_bits(coef), coef, energy, ties))

    def imbalance(self, name, transmit, receive, ref, e, scale=9000.0):
        h = physical(self.rng, transmit, receive, scale, e)
        base = transmit[ref] / receive[ref]
        expect = [(transmit[i] / receive[i]) / base for i in range(CHAINS)]
        self.add(name, h, e, ref, expect, tolerance=0.02)


def build(seed):
    cases = Cases(seed)
    rng = cases.rng
    unit = [1.0 + 0j] * CHAINS
    theta = 0.7

    # review R1: chain 1 transmits at twice the gain, at angle theta
    transmit = list(unit)
    transmit[1] = 2.0 * cmath.exp(1j * theta)
    cases.imbalance("r1", transmit, unit, 0, [3] * CHAINS)
    cases.imbalance("r1_spread", transmit, unit, 0, [3, 1, 2, 3, 2, 3, 0, 2], scale=2000.0)
    for ref in range(CHAINS):
        cases.imbalance("r1_ref%d" % ref, transmit, unit, ref, [2] * CHAINS)

    # review S1: the reference chain receives at half gain
    for ref in (0, 5):
        receive = list(unit)
        receive[ref] = 0.5
        cases.imbalance("s1_ref%d" % ref, unit, receive, ref, [1] * CHAINS)

    # random gains, every reference chain
    for index in range(16):
        transmit = [rng.uniform(0.8, 1.25) * cmath.exp(1j * rng.uniform(-3, 3)) for _ in range(CHAINS)]
        receive = [rng.uniform(0.8, 1.25) * cmath.exp(1j * rng.uniform(-3, 3)) for _ in range(CHAINS)]
        cases.imbalance("gains_%d" % index, transmit, receive, index % CHAINS, [rng.randint(0, 1)] * CHAINS,
                        scale=7000.0)

    # a chain that receives nothing keeps c0 = 1.0
    for ref, quiet in ((0, 3), (4, 0), (7, 6)):
        h = random_group(rng, 16)
        for j in range(CHAINS):
            h[j][quiet] = (0, 0)
        cases.add("zero_energy_%d" % quiet, h, [rng.randint(0, 15) for _ in range(CHAINS)], ref)

    # received energy lost in the alignment
    h = random_group(rng, 3)
    e = [15, 0, 0, 0, 0, 0, 0, 0]
    for j in range(1, CHAINS):
        h[0][j] = (30000, -20000)
    cases.add("aligned_away", h, e, 1)

    # no direct path from the reference, so c0 is 1.0 but the chain is updated
    for ref, far in ((0, 5), (3, 7)):
        h = random_group(rng, 15)
        h[ref][far] = (0, 0)
        cases.add("no_reference_path_%d" % far, h, [2] * CHAINS, ref)

    # saturation: chain 2 hears little but is heard loudly
    for ref in (0, 2, 6):
        h = random_group(rng, 16)
        for j in range(CHAINS):
            if j != 2:
                h[j][2] = (rng.randint(-3, 3), rng.randint(-3, 3))
                h[2][j] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        cases.add("saturate_%d" % ref, h, [rng.randint(0, 3) for _ in range(CHAINS)], ref)

    # extremes of every measurement
    for value in ((-32768, -32768), (32767, 32767), (-32768, 32767)):
        h = empty()
        for t in range(CHAINS):
            for r in range(CHAINS):
                if t != r:
                    h[t][r] = value
        cases.add("extreme", h, [15] * CHAINS, 0)
        cases.add("extreme", h, [0] * CHAINS, 7)

    # energies of a power of two, where m = 2^15 and r clamps to 65535
    for shift in (0, 5, 9):
        h = empty()
        for r in range(CHAINS):
            h[(r + 1) % CHAINS][r] = (1 << (8 + shift % 8), 0)
        cases.add("power_of_two", h, [shift % 4] * CHAINS, shift % CHAINS)

    # exact ties in the rounding of the last sweep, found by search
    found = 0
    while found < 4:
        h = random_group(rng, rng.choice((3, 4, 5)))
        ref = rng.randrange(CHAINS)
        if solve(h, [0] * CHAINS, ref)[3]:
            cases.add("sweep_tie_%d" % found, h, [0] * CHAINS, ref)
            found += 1

    # small energies, k below 13 and 15
    for bits in (2, 4, 6, 8):
        cases.add("small_%d" % bits, random_group(rng, bits), [0] * CHAINS, bits % CHAINS)

    # random groups with spread exponents, every reference chain
    for index in range(200):
        bits = rng.choice((16, 16, 12, 8))
        e = [rng.randint(0, 15) for _ in range(CHAINS)]
        if index % 3 == 0:
            e = [rng.randint(4, 7) for _ in range(CHAINS)]
        cases.add("random_%d" % index, random_group(rng, bits), e, index % CHAINS)

    return cases.groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected bit of this group, to see the test fail")
    args = parser.parse_args()

    groups = build(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "slices.hex"), "w") as slices, \
            open(os.path.join(args.out, "refs.hex"), "w") as refs, \
            open(os.path.join(args.out, "expect.hex"), "w") as expect, \
            open(os.path.join(args.out, "names.txt"), "w") as names:
        for index, (name, bits, ref, result, coef, energy, ties) in enumerate(groups):
            if index == args.corrupt:
                result ^= 1 << 20
            slices.write("%0512x\n" % bits)
            refs.write("%x\n" % ref)
            expect.write("%072x\n" % result)
            names.write("%d %s ref=%d c=%s\n" % (index, name, ref, coef))
    zero_energy = sum(1 for group in groups for value in group[5] if value == 0)
    saturated = sum(1 for group in groups for value in group[4] for part in value if abs(part) >= 131071)
    ties = sum(group[6] for group in groups)
    print("model: %d groups, %d chains with zero energy, %d saturated coefficient parts, %d ties in the last sweep"
          % (len(groups), zero_energy, saturated, ties))
    print("GROUPS %d" % len(groups))


if __name__ == "__main__":
    main()
