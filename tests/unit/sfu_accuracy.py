#!/usr/bin/env python3
"""Worst error of the SFU model against double precision, checked against the accuracy targets."""

import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp24  # noqa: E402

NAMES = {fp24.RCP: "RCP", fp24.RSQ: "RSQ", fp24.LOG2: "LOG2", fp24.EXP2: "EXP2"}

# exponents swept with every fraction; the error in ulp repeats between them
SWEEPS = {
    fp24.RCP: [1, 2, 3, 100, 126, 127, 128, 129, 200, 252, 253],
    fp24.RSQ: [1, 2, 3, 100, 101, 126, 127, 128, 129, 200, 253, 254],
    fp24.LOG2: [1, 2, 60] + list(range(100, 155)) + [200, 253, 254],
    fp24.EXP2: list(range(90, 134)),
}


def ulp(value):
    return 2.0 ** (math.floor(math.log2(abs(value))) - 15)


def exact(func, value):
    if func == fp24.RCP:
        return 1.0 / value
    if func == fp24.RSQ:
        return 1.0 / math.sqrt(abs(value))
    if func == fp24.LOG2:
        return math.log2(abs(value))
    return 2.0 ** value


def sweep(job):
    func, exponent = job
    worst_ulp = (0.0, 0)
    worst_absolute = (0.0, 0)
    signs = (0, 1) if func in (fp24.RCP, fp24.EXP2) else (0,)
    for sign in signs:
        for fraction in range(1 << 15):
            x = (sign << 23) | (exponent << 15) | fraction
            value = fp24.to_float(x)
            if func == fp24.EXP2 and not -126.0 <= value < 128.0:
                continue
            reference = exact(func, value)
            if reference == 0.0:
                continue
            magnitude = abs(reference)
            if magnitude < 2.0 ** -126 or magnitude >= 2.0 ** 128:
                continue
            result, _ = fp24.sfu(func, x)
            error = abs(fp24.to_float(result) - reference)
            in_ulp = error / ulp(reference)
            if in_ulp > worst_ulp[0]:
                worst_ulp = (in_ulp, x)
            if func == fp24.LOG2:
                # the fixed-point part alone, without the final rounding of the result
                beyond = error - 0.5 * ulp(fp24.to_float(result)) if result else error
                if beyond > worst_absolute[0]:
                    worst_absolute = (beyond, x)
    return func, worst_ulp, worst_absolute


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit-scale", type=float, default=1.0, help="scale the targets (below 1 to tighten)")
    args = parser.parse_args()

    jobs = [(func, exponent) for func, exponents in SWEEPS.items() for exponent in exponents]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(sweep, jobs)

    worst = {func: [(0.0, 0), (0.0, 0)] for func in NAMES}
    for func, worst_ulp, worst_absolute in results:
        worst[func][0] = max(worst[func][0], worst_ulp)
        worst[func][1] = max(worst[func][1], worst_absolute)

    # RCP, RSQ, EXP2: 2 ulp; LOG2: 2^-14 absolute beyond the result's own rounding
    failed = False
    for func, name in NAMES.items():
        in_ulp, x_ulp = worst[func][0]
        line = f"{name}: worst {in_ulp:.4f} ulp at x={x_ulp:06x}"
        if func == fp24.LOG2:
            absolute, x_absolute = worst[func][1]
            line += f", worst {absolute:.3e} absolute beyond rounding at x={x_absolute:06x}"
            passed = absolute <= 2.0 ** -14 * args.limit_scale
        else:
            passed = in_ulp <= 2.0 * args.limit_scale
        print(line + ("" if passed else "  FAIL"))
        failed |= not passed
    print("FAIL sfu accuracy" if failed else "PASS sfu accuracy")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
