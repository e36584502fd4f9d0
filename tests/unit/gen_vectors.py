#!/usr/bin/env python3
"""Unit bench vectors from the FP24 reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp24  # noqa: E402


def pack(sign, exponent, fraction):
    return (sign << 23) | (exponent << 15) | fraction


def random_pattern(rng):
    """Any 24-bit pattern except exponent 255, which is not an FP24 value."""
    while True:
        value = rng.getrandbits(24)
        if (value >> 15) & 0xFF != 255:
            return value


def random_value(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(15))


def random_any(rng):
    """Any FP24 pattern the engine can hold, zeros included."""
    choice = rng.random()
    if choice < 0.05:
        return 0
    if choice < 0.07:
        return 0x800000
    if choice < 0.09:
        return rng.choice([fp24.MAX, fp24.NEG_MAX])
    return random_value(rng)


def near(rng, value, spread):
    """A value whose exponent is within spread of value's."""
    sign, exponent, _ = fp24.fields(value)
    exponent = min(max(exponent + rng.randint(-spread, spread), 1), 254)
    return pack(rng.getrandbits(1), exponent, rng.getrandbits(15))


# FMA vectors

def fma_operands(rng, family):
    if family == "random":
        return random_any(rng), random_any(rng), random_any(rng)
    if family == "lighting":
        a = random_value(rng, 112, 142)
        b = random_value(rng, 112, 142)
        return a, b, random_value(rng, 100, 150)
    if family == "close":
        # addend within a few binades of the product, where cancellation happens
        a = random_value(rng, 100, 154)
        b = random_value(rng, 100, 154)
        product_exponent = ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - 127
        exponent = min(max(product_exponent + rng.randint(-3, 3), 1), 254)
        return a, b, pack(rng.getrandbits(1), exponent, rng.getrandbits(15))
    if family == "cancel":
        # c equal to the product, or one unit of the addend away, in either sign
        a = random_value(rng, 110, 144)
        fraction_b = rng.getrandbits(15) & ~((1 << rng.randint(8, 15)) - 1)
        b = pack(rng.getrandbits(1), rng.randint(110, 144), fraction_b)
        exact = fp24.fma(a, b, 0)
        c = exact ^ 0x800000
        if rng.random() < 0.5 and not fp24.is_zero(c):
            c = (c & 0x800000) | (((c & 0x7FFFFF) + rng.choice([-1, 1])) & 0x7FFFFF)
        return a, b, c
    if family == "tie":
        # b a power of two, c half a unit of the product's last place
        a = random_value(rng, 100, 154)
        b = pack(rng.getrandbits(1), rng.randint(100, 154), 0)
        product = fp24.fma(a, b, 0)
        exponent = ((product >> 15) & 0xFF) - 16 - rng.choice([0, 0, 0, 1])
        if exponent < 1:
            exponent = 1
        fraction = 0 if rng.random() < 0.7 else rng.getrandbits(15)
        return a, b, pack(rng.getrandbits(1), exponent, fraction)
    if family == "overflow":
        a = random_value(rng, 190, 254)
        b = random_value(rng, 190, 254)
        c = random_any(rng) if rng.random() < 0.5 else near(rng, fp24.MAX, 2)
        return a, b, c
    if family == "top":
        # sums and products at the top of the range, rounding to 2^128
        a = pack(0, rng.choice([254, 253, 127, 128]), 0x7FFF - rng.randint(0, 3))
        b = pack(rng.getrandbits(1), 127, rng.randint(0, 3)) if rng.random() < 0.5 else fp24.ONE
        c = pack(rng.getrandbits(1), rng.randint(235, 254), rng.getrandbits(15))
        return a, b, c
    if family == "underflow":
        a = random_value(rng, 1, 70)
        b = random_value(rng, 1, 130)
        c = random_value(rng, 1, 10) if rng.random() < 0.5 else random_any(rng)
        return a, b, c
    if family == "bottom":
        # products around 2^-126, rounding up to the least normal
        if rng.random() < 0.5:
            a = pack(rng.getrandbits(1), rng.randint(1, 3), 0x7FFF - rng.randint(0, 2))
        else:
            a = pack(rng.getrandbits(1), rng.randint(1, 3), rng.randint(0, 3))
        b = pack(rng.getrandbits(1), rng.randint(125, 127), 0x7FFF - rng.randint(0, 3))
        c = 0 if rng.random() < 0.5 else pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(15))
        return a, b, c
    if family == "zero":
        values = [0, 0x800000, random_value(rng), random_value(rng, 120, 135)]
        return rng.choice(values), rng.choice(values), rng.choice(values)
    if family == "far":
        # addend far above or below the product, sticky and clamp cases
        a = random_value(rng, 60, 190)
        b = random_value(rng, 60, 190)
        product_exponent = ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - 127
        offset = rng.choice([-60, -40, -36, -35, -34, -33, -18, -17, -16, 16, 17, 18, 19, 20, 33, 34, 35, 60])
        exponent = min(max(product_exponent + offset, 1), 254)
        return a, b, pack(rng.getrandbits(1), exponent, rng.getrandbits(15) if rng.random() < 0.7 else 0)
    raise ValueError(family)


FMA_FAMILIES = [
    ("random", 50000),
    ("lighting", 40000),
    ("close", 30000),
    ("cancel", 20000),
    ("tie", 20000),
    ("overflow", 10000),
    ("top", 8000),
    ("underflow", 10000),
    ("bottom", 8000),
    ("zero", 6000),
    ("far", 20000),
]


def fma_vectors(rng, scale):
    lines = []
    for family, count in FMA_FAMILIES:
        for _ in range(max(1, int(count * scale))):
            a, b, c = fma_operands(rng, family)
            mode = rng.getrandbits(2)
            negp = rng.getrandbits(1)
            negc = rng.getrandbits(1)
            valid = 1 if rng.random() < 0.95 else 0
            wen = 1 if rng.random() < 0.9 else 0
            slot = rng.getrandbits(3)
            dst = rng.getrandbits(4)
            result = fp24.fma(a, b, c, mode, negp, negc)
            lines.append(f"{valid:x} {a:06x} {b:06x} {c:06x} {mode:x} {negp:x} {negc:x} {wen:x} {slot:x} {dst:x} {result:06x}")
    rng.shuffle(lines)
    return lines


# SFU vectors

def sfu_inputs(rng, func, count):
    values = set()
    # every exponent, signs and the fraction ends
    for exponent in range(255):
        for sign in (0, 1):
            for fraction in (0, 1, 0x4000, 0x7FFE, 0x7FFF):
                values.add(pack(sign, exponent, fraction if exponent else 0))
    # every segment boundary around 1.0 and 2.0
    for exponent in (126, 127, 128):
        for segment in range(64):
            for offset in (0, 1, 0x100, 0x1FE, 0x1FF):
                values.add(pack(0, exponent, (segment << 9) | offset))
    if func == fp24.LOG2:
        for delta in range(1, 2000):
            values.add(pack(0, 127, delta))
            values.add(pack(0, 126, 0x8000 - delta))
    if func == fp24.EXP2:
        for integer in range(-130, 131):
            for delta in (-0.5, -2.0 ** -15, 0.0, 2.0 ** -15, 0.25):
                value = integer + delta
                values.add(fp24.from_float(value))
                values.add(fp24.from_float(value) ^ 0x800000)
        for exponent in range(100, 134):
            for _ in range(200):
                values.add(pack(rng.getrandbits(1), exponent, rng.getrandbits(15)))
    inputs = sorted(values)
    while len(inputs) < count:
        if func == fp24.EXP2 and rng.random() < 0.7:
            inputs.append(pack(rng.getrandbits(1), rng.randint(100, 134), rng.getrandbits(15)))
        elif rng.random() < 0.5:
            inputs.append(pack(rng.getrandbits(1), rng.randint(110, 145), rng.getrandbits(15)))
        else:
            inputs.append(random_pattern(rng))
    return inputs


def sfu_vectors(rng, scale):
    lines = []
    for func in range(4):
        for x in sfu_inputs(rng, func, max(1000, int(60000 * scale))):
            neg = rng.getrandbits(1)
            operand = x ^ 0x800000 if neg else x
            result, saturated = fp24.sfu(func, fp24.negate(operand) if neg else operand)
            valid = 1 if rng.random() < 0.95 else 0
            wen = 1 if rng.random() < 0.9 else 0
            slot = rng.getrandbits(3)
            dst = rng.getrandbits(4)
            sat = int(saturated) & valid & wen
            lines.append(f"{valid:x} {func:x} {neg:x} {operand:06x} {wen:x} {slot:x} {dst:x} {result:06x} {sat:x}")
    rng.shuffle(lines)
    return lines


# specular lookup vectors

def spec_table(rng, shininess):
    table = []
    for index in range(256):
        value = round(((index / 256) ** shininess) * 32768)
        following = 1.0 if index == 255 else ((index + 1) / 256) ** shininess
        slope = round((following - (index / 256) ** shininess) * 32768)
        slope = min(max(slope, -32768), 32767)
        table.append(((slope & 0xFFFF) << 16) | value)
    return table


def random_table(rng):
    return [rng.getrandbits(32) for _ in range(256)]


def spec_vectors(rng, scale):
    tables = [spec_table(rng, 1.0), spec_table(rng, 16.0), spec_table(rng, 128.0), random_table(rng)]
    special = [0, 0x800000, fp24.ONE, fp24.ONE ^ 0x800000, fp24.MAX, fp24.NEG_MAX, fp24.ONE - 1, fp24.ONE + 1,
               pack(0, 126, 0x7FFF), pack(0, 110, 0x1234), pack(0, 109, 0x7FFF), pack(0, 100, 5)]
    lines = []
    for _ in range(max(1000, int(60000 * scale))):
        choice = rng.random()
        if choice < 0.1:
            x = rng.choice(special)
        elif choice < 0.8:
            x = pack(rng.getrandbits(1) if rng.random() < 0.2 else 0, rng.randint(105, 127), rng.getrandbits(15))
        else:
            x = random_pattern(rng)
        face = rng.getrandbits(1)
        version = rng.getrandbits(1)
        neg = rng.getrandbits(1)
        operand = x ^ 0x800000 if neg else x
        table = tables[face * 2 + version]
        result = fp24.spec_lookup(table, fp24.negate(operand) if neg else operand)
        valid = 1 if rng.random() < 0.95 else 0
        wen = 1 if rng.random() < 0.9 else 0
        slot = rng.getrandbits(3)
        dst = rng.getrandbits(4)
        lines.append(f"{valid:x} {face:x} {version:x} {neg:x} {operand:06x} {wen:x} {slot:x} {dst:x} {result:06x}")
    header = [" ".join(f"{word:08x}" for word in table) for table in tables]
    return header, lines


# input conversion vectors

FP32_SPECIAL = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF, 0x7F800001,
                0x00000001, 0x807FFFFF, 0x00400000, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF,
                0x7F7F8000, 0x7F7F7FFF, 0x7F7F8080, 0x7F7F807F, 0x7F7F8180, 0x3F80FF80, 0x3F80FF7F,
                0x3F808080, 0x3F808180, 0x3F807F80, 0x3FFFFF80, 0x3FFFFF7F, 0x00800000, 0x00800080,
                0x00FFFFFF, 0x3F7FFFFF, 0x4B000000]


def fp32_random(rng):
    choice = rng.random()
    if choice < 0.15:
        return rng.choice(FP32_SPECIAL)
    if choice < 0.35:
        # rounding patterns in the low byte
        base = rng.getrandbits(32) & ~0xFF
        return base | rng.choice([0x00, 0x7F, 0x80, 0x81, 0xFF, 0x180, 0x17F])
    if choice < 0.45:
        # carry through an all-ones fraction
        sign = rng.getrandbits(1)
        exponent = rng.choice([1, 2, 126, 127, 253, 254])
        return (sign << 31) | (exponent << 23) | 0x7FFF00 | rng.getrandbits(8)
    return rng.getrandbits(32)


def in_conv_vectors(rng, scale):
    lines = []
    colors = list(range(256))
    for index in range(max(1000, int(30000 * scale))):
        words = [fp32_random(rng) for _ in range(6)]
        if index < 256 * 3:
            rgba = [colors[(index + k) % 256] for k in range(3)] + [rng.getrandbits(8)]
        else:
            rgba = [rng.getrandbits(8) for _ in range(4)]
        vertex = 0
        for position, word in enumerate(words):
            vertex |= word << (32 * position)
        for position, channel in enumerate(rgba):
            vertex |= channel << (192 + 8 * position)
        version = rng.getrandbits(1)
        valid = 1 if rng.random() < 0.9 else 0
        values = [fp24.from_fp32(word) for word in words] + [fp24.from_unorm8(channel) for channel in rgba[:3]]
        expected = " ".join(f"{value:06x}" for value in values)
        lines.append(f"{valid:x} {vertex:056x} {version:x} {expected} {rgba[3]:02x}")
    return lines


# output vectors

def out_value(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0, 0x800000, fp24.ONE, fp24.ONE - 1, fp24.ONE + 1, fp24.MAX, fp24.NEG_MAX,
                           pack(1, 120, 5), pack(0, 110, 0), pack(0, 109, 0x7FFF), pack(0, 126, 0x7FFF)])
    if choice < 0.2:
        # exact channel codes and their half points
        code = rng.randint(0, 255)
        return fp24.from_float((code + rng.choice([-0.5, 0.0, 0.5])) / 255.0)
    if choice < 0.85:
        return pack(rng.getrandbits(1) if rng.random() < 0.2 else 0, rng.randint(100, 128), rng.getrandbits(15))
    return random_pattern(rng)


def out_vectors(rng, scale):
    lines = []
    for _ in range(max(1000, int(30000 * scale))):
        values = [out_value(rng) for _ in range(12)]
        alpha = rng.getrandbits(8)
        two_side = rng.getrandbits(1)
        valid = 1 if rng.random() < 0.9 else 0
        codes = [fp24.to_unorm8(value) for value in values]
        front_primary = codes[0] | (codes[1] << 8) | (codes[2] << 16) | (alpha << 24)
        front_secondary = codes[3] | (codes[4] << 8) | (codes[5] << 16)
        back_primary = codes[6] | (codes[7] << 8) | (codes[8] << 16) | (alpha << 24)
        back_secondary = codes[9] | (codes[10] << 8) | (codes[11] << 16)
        if not two_side:
            back_primary = front_primary
            back_secondary = front_secondary
        color = front_primary | (front_secondary << 32) | (back_primary << 64) | (back_secondary << 96)
        inputs = " ".join(f"{value:06x}" for value in values)
        lines.append(f"{valid:x} {inputs} {alpha:02x} {two_side:x} {color:032x}")
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=float, default=1.0, help="vector count factor")
    parser.add_argument("units", nargs="*", default=["fma", "sfu", "spec", "in_conv", "out"])
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    rng = random.Random(args.seed)

    for unit in args.units:
        path = os.path.join(args.output, f"{unit}.vec")
        if unit == "fma":
            write(path, fma_vectors(rng, args.scale))
        elif unit == "sfu":
            write(path, sfu_vectors(rng, args.scale))
        elif unit == "spec":
            header, lines = spec_vectors(rng, args.scale)
            write(path, header + lines)
        elif unit == "in_conv":
            write(path, in_conv_vectors(rng, args.scale))
        elif unit == "out":
            write(path, out_vectors(rng, args.scale))
        else:
            parser.error(f"unknown unit {unit}")


if __name__ == "__main__":
    main()
