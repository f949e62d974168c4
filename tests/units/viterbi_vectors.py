#!/usr/bin/env python3
# ============================================================================
# viterbi_vectors.py
# Step and expected-bit vectors for the Viterbi unit test
# ============================================================================
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ersu import viterbi  # noqa: E402

LLR_SCALE = 8
SIGMAS = (0.0, 4.0, 6.0, 8.0, 11.0)

# Saturated codewords, where both LLRs of many steps sit at -32 and the
# branch metric differences reach -64 and +64
SATURATED_SCALE = 30
SATURATED_SIGMA = 40.0
SATURATED_LENGTHS = (300, 180, 240)


def soft_steps(coded, rng, sigma, punctured, floor, scale=LLR_SCALE):
    steps = []
    for index, (a, b) in enumerate(coded):
        pair = []
        for bit in (a, b):
            value = (2 * bit - 1) * scale + rng.gauss(0.0, sigma)
            pair.append(max(floor, min(31, int(round(value)))))
        if punctured and index % 3 == 1:
            pair[1] = 0
        if punctured and index % 3 == 2:
            pair[0] = 0
        steps.append(tuple(pair))
    return steps


# Data codewords given up after this many steps, each followed by the next
# packet's HE-SIG-A codeword. At the cut no pointer has started, one is
# converging, or one to three blocks are out and a pointer is decoding.
GIVEN_UP = ((100, 300), (200, 400), (300, 620), (420, 700))


def codeword_lengths():
    lengths = [52, 7, 8, 13, 30, 50]
    lengths += list(range(51, 51 + viterbi.TB_BLOCK))
    lengths += [52]
    lengths += list(range(200, 200 + viterbi.TB_BLOCK))
    for block in range(1, 7):
        boundary = viterbi.FIRST_POINTER + viterbi.TB_DEPTH + 1 + block * viterbi.TB_BLOCK
        lengths += [boundary - 1, boundary, 52]
    lengths += [700, 52, 1200, 52]
    lengths += list(SATURATED_LENGTHS)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    step_lines = []
    bit_lines = []
    errors = 0
    lengths = codeword_lengths()
    for number, length in enumerate(lengths):
        siga = 1 if length == 52 else 0
        sigma = SIGMAS[number % len(SIGMAS)]
        punctured = number % 4 == 3
        floor = -32 if number % 7 == 5 else -31
        scale = LLR_SCALE
        if number >= len(lengths) - len(SATURATED_LENGTHS):
            sigma = SATURATED_SIGMA
            floor = -32
            scale = SATURATED_SCALE
        data = [rng.randint(0, 1) for _ in range(length - viterbi.TAIL_BITS)] + [0] * viterbi.TAIL_BITS
        steps = soft_steps(viterbi.encode(data), rng, sigma, punctured, floor, scale)
        decoded = viterbi.decode(steps)
        errors += sum(x != y for x, y in zip(decoded, data))
        for index, (llr_a, llr_b) in enumerate(steps):
            word = (llr_a & 63) | (llr_b & 63) << 6
            word |= (index == 0) << 12 | (index == length - 1) << 13 | siga << 14
            step_lines.append("%04x" % word)
        for index, bit in enumerate(decoded):
            word = bit | (index == 0) << 1 | (index == len(decoded) - 1) << 2 | siga << 3
            bit_lines.append("%02x" % word)

    # Bit 15 of a step and bit 4 of a bit mark a given-up codeword. Its bits
    # may stop after any block, and the next codeword's first bit ends them.
    for cut, length in GIVEN_UP:
        data = [rng.randint(0, 1) for _ in range(length - viterbi.TAIL_BITS)] + [0] * viterbi.TAIL_BITS
        steps = soft_steps(viterbi.encode(data), rng, SIGMAS[1], False, -31)
        for index, (llr_a, llr_b) in enumerate(steps[:cut]):
            word = (llr_a & 63) | (llr_b & 63) << 6 | (index == 0) << 12 | 1 << 15
            step_lines.append("%04x" % word)
        for index, bit in enumerate(viterbi.decode(steps)[:cut]):
            bit_lines.append("%02x" % (bit | (index == 0) << 1 | 1 << 4))
        data = [rng.randint(0, 1) for _ in range(52 - viterbi.TAIL_BITS)] + [0] * viterbi.TAIL_BITS
        steps = soft_steps(viterbi.encode(data), rng, SIGMAS[1], False, -31)
        for index, (llr_a, llr_b) in enumerate(steps):
            word = (llr_a & 63) | (llr_b & 63) << 6 | (index == 0) << 12 | (index == 51) << 13 | 1 << 14
            step_lines.append("%04x" % word)
        decoded = viterbi.decode(steps)
        for index, bit in enumerate(decoded):
            bit_lines.append("%02x" % (bit | (index == 0) << 1 | (index == len(decoded) - 1) << 2 | 1 << 3))
    step_lines.append("ffff")
    bit_lines.append("ff")
    os.makedirs(arguments.directory, exist_ok=True)
    with open(os.path.join(arguments.directory, "viterbi_steps.hex"), "w") as handle:
        handle.write("\n".join(step_lines) + "\n")
    with open(os.path.join(arguments.directory, "viterbi_bits.hex"), "w") as handle:
        handle.write("\n".join(bit_lines) + "\n")
    print("codewords %d, steps %d, bits %d, model bit errors %d"
          % (len(codeword_lengths()), len(step_lines) - 1, len(bit_lines) - 1, errors))


if __name__ == "__main__":
    main()
