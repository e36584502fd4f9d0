#!/usr/bin/env python3
"""Write FP32 -> FP24 test vectors from the model: 8 hex digits in, 6 out; FFFFFFFFFFFFFF ends the list."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fp24  # noqa: E402


def corner_values():
    values = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
              0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
              0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFF7F, 0x7F7FFF80, 0x7F7FFF81, 0x7F7FFE80,
              0x3F800000, 0x3F800080, 0x3F800180, 0x3F80007F, 0x3F800081, 0x3FFFFF80, 0x3FFFFFFF]
    for exponent in (1, 2, 126, 127, 128, 253, 254):
        for fraction in (0x000000, 0x000080, 0x000180, 0x7FFF80, 0x7FFF7F, 0x7FFFFF, 0x00007F, 0x000100):
            for sign in (0, 1):
                values.append((sign << 31) | (exponent << 23) | fraction)
    return values


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fp32_vectors.py OUTPUT COUNT")
    generator = random.Random(2024)
    values = corner_values()
    for _ in range(int(sys.argv[2])):
        values.append(generator.getrandbits(32))
        # guard and sticky patterns around the rounding point
        values.append((generator.getrandbits(24) << 8) | generator.choice((0x7F, 0x80, 0x81, 0x00, 0xFF)))
    with open(sys.argv[1], "w") as output:
        for value in values:
            output.write(f"{value:08X}{fp24.from_fp32(value):06X}\n")
        # the converter never gives FFFFFF
        output.write("FFFFFFFFFFFFFF\n")


if __name__ == "__main__":
    main()
