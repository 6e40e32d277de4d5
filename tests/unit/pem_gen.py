#!/usr/bin/env python3
# Writes the stimulus and expected values of the prediction-error unit test from model/pem.py.

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pem  # noqa: E402

BLOCK = pem.BLOCK


def schedule(seed):
    # blocks of (u, ef, er, adapt)
    generator = random.Random(seed)
    length = 64 * BLOCK
    u = pem.coloured_noise(length, seed + 1, pole_radius=0.8, pole_angle=0.5)
    ef = pem.coloured_noise(length, seed + 2)
    er = pem.coloured_noise(length, seed + 3, pole_radius=0.98, pole_angle=1.0)
    blocks = []

    # silent start: zero autocorrelation, so the predictors stay zero
    for _ in range(3):
        blocks.append(([0] * BLOCK, [0] * BLOCK, [0] * BLOCK, 1))

    # coloured signals with adapt off for six blocks, then 36 blocks with it on, so that the
    # frozen blocks enter the window and leave it again
    for n in range(48):
        part = slice(n * BLOCK, (n + 1) * BLOCK)
        adapt = 0 if 6 <= n < 12 else 1
        blocks.append((u[part], ef[part], er[part], adapt))

    # full scale and the most negative sample, which saturates the prewhitened output
    for _ in range(4):
        full = [[generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
                 for _ in range(BLOCK)] for _ in range(3)]
        blocks.append((full[0], full[1], full[2], 1))

    # white noise with adapt toggling
    for n in range(6):
        white = [[generator.randint(-4096, 4096) for _ in range(BLOCK)] for _ in range(3)]
        blocks.append((white[0], white[1], white[2], n % 2))

    # one microphone silent while the other is coloured
    for n in range(3):
        part = slice((48 + n) * BLOCK, (49 + n) * BLOCK)
        blocks.append((u[part], [0] * BLOCK, er[part], 1))

    # a pure tone takes the error power to its floor, and a full-scale alternating signal
    # takes the first reflection coefficient to its limit
    for n in range(34):
        tone = [round(12000 * math.sin(0.37 * (n * BLOCK + t))) for t in range(BLOCK)]
        alternate = [32767 if (n * BLOCK + t) % 2 else -32768 for t in range(BLOCK)]
        blocks.append((tone, tone, alternate, 1))
    return blocks


def division_cases(seed, count=4000):
    # (numerator, power) pairs at the limit, at exact quotients and at random
    generator = random.Random(seed)
    cases = [(0, 64), (1, 64), (-1, 64), (0, 32767)]
    for _ in range(count):
        power = generator.choice([pem.POWER_FLOOR, 32767,
                                  generator.randint(pem.POWER_FLOOR, 32767)])
        kind = generator.randrange(4)
        if kind == 0:
            magnitude = (power << 12) + generator.randint(-2, 2)
        elif kind == 1:
            quotient = generator.randint(0, (1 << 15) - 1)
            magnitude = (quotient * power) // 8 + generator.randint(0, 1)
        elif kind == 2:
            magnitude = generator.randint(0, power << 12)
        else:
            magnitude = generator.randint(0, (1 << 35) - 1)
        cases.append((generator.choice([-1, 1]) * magnitude, power))
    return cases


def word(values, bits=16):
    mask = (1 << bits) - 1
    out = 0
    for index, value in enumerate(values):
        out |= (value & mask) << (bits * index)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-block", type=int, default=-1,
                        help="the unit is reset during the fit of this block")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # The stored autocorrelations and predictors are expected from the last 512 error samples
    # summed afresh, not from the model's sliding sum, so that a block left out of the slide shows.
    state = pem.PemState()
    errors = [[], []]
    predictors = [[0] * pem.ORDER for _ in range(2)]
    inputs = []
    adapts = []
    expected = []
    memory = []
    for block, (u, ef, er, adapt) in enumerate(schedule(args.seed)):
        if block == args.reset_block + 1:
            state = pem.PemState()
            errors = [[], []]
            predictors = [[0] * pem.ORDER for _ in range(2)]
        uwf, uwr, ewf, ewr = pem.pem_block(state, u, ef, er, adapt)
        for t in range(BLOCK):
            inputs.append(word([u[t], ef[t], er[t]]))
            expected.append(word([uwf[t], uwr[t], ewf[t], ewr[t]]))
        adapts.append(adapt)
        for index, samples in enumerate((ef, er)):
            errors[index] = (errors[index] + list(samples))[-pem.WINDOW:]
            window = [0] * (pem.WINDOW - len(errors[index])) + errors[index]
            autocorrelation = pem.direct_autocorrelation(window)
            if adapt:
                predictors[index] = pem.levinson(autocorrelation)
            for value in autocorrelation:
                memory.append(value & ((1 << 64) - 1))
            for w in range(5):
                memory.append(word(predictors[index][4 * w:4 * w + 4]))

    def dump(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    dump("pem_input.hex", inputs, 12)
    dump("pem_adapt.hex", adapts, 1)
    dump("pem_expect.hex", expected, 16)
    dump("pem_memory.hex", memory, 16)
    divisions = []
    for numerator, power in division_cases(args.seed):
        quotient = pem.reflection(numerator, power)
        numerator_bits = numerator & ((1 << 40) - 1)
        divisions.append((numerator_bits << 32) | (power << 16) | (quotient & 0xFFFF))
    dump("pem_divide.hex", divisions, 18)
    print(len(adapts))


if __name__ == "__main__":
    main()
