#!/usr/bin/env python3
"""Self-checks of the Gannet-SFB reference model"""

import argparse
import random
import sys

import numpy as np

import gannet_sfb_model as model
import tables

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"  fail: {message}")


def check_rounding():
    print("check: rounding and saturation")
    cases = [(3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1), (5, 2, 1), (6, 2, 2),
             (-6, 2, -2), (-5, 2, -1), (2, 2, 1), (-2, 2, -1), (16384, 15, 1), (-16384, 15, -1),
             (16383, 15, 0), (49152, 15, 2), (-49152, 15, -2), (0, 9, 0)]
    for value, shift, expected in cases:
        result = model.round_shift(value, shift)
        check(result == expected, f"round({value} / 2^{shift}) gave {result}, expected {expected}")
    check(model.saturate(40000, 16) == 32767, "sat16 high")
    check(model.saturate(-40000, 16) == -32768, "sat16 low")
    check(model.saturate(2048, 12) == 2047, "sat12 high")
    check(tables.round_half_away(-2.5) == -3 and tables.round_half_away(2.5) == 3,
          "table rounding ties")


def check_tables():
    print("check: twiddles and prototype")
    for length in (64, 16):
        for position, (cosine, sine) in enumerate(tables.twiddle_table(length)):
            quarter, index = divmod(position, length // 4)
            angle = 2 * np.pi * index * tables.EXPONENTS[quarter] / length
            check(abs(cosine - 16384 * np.cos(angle)) <= 0.5 and abs(sine - 16384 * np.sin(angle)) <= 0.5,
                  f"twiddle {length}:{position}")
    coefficients = tables.prototype()
    check(len(coefficients) == 64 * tables.TAPS, "prototype length")
    check(max(abs(value) for value in coefficients) <= 8191, "prototype range")
    sums = tables.branch_sums(coefficients)
    check(all(abs(total - 8192) < 0.01 * 8192 for total in sums), "branch sums within 1% of 8192")
    check(coefficients == coefficients[::-1], "prototype symmetric")


def check_ifft(trials):
    print(f"check: inverse FFT against numpy, {trials} frames")
    generator = random.Random(11)
    worst = 0.0
    for trial in range(trials):
        if trial == 0:
            bins = [(2047, -2048)] * 64
        elif trial == 1:
            bins = [(0, 0)] * 64
            bins[5] = (2047, 0)
        elif trial % 3 == 0:
            bins = [(generator.choice((-2048, 2047)), generator.choice((-2048, 2047))) for _ in range(64)]
        else:
            bins = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(64)]
        samples = model.ifft(bins)
        reference = np.fft.ifft(np.array([complex(*value) for value in bins])) * 64 / 16
        for time in range(64):
            expected = reference[time]
            clipped = complex(min(max(expected.real, -32768), 32767), min(max(expected.imag, -32768), 32767))
            error = abs(complex(*samples[time]) - clipped)
            worst = max(worst, error)
    print(f"  largest error {worst:.2f} LSB")
    check(worst < 4.0, f"inverse FFT error {worst:.2f} LSB")

    # Order at the FFT output is bit-reversed
    check(model.bitrev6(1) == 32 and model.bitrev6(6) == 24, "bit reversal")


def check_secded():
    print("check: SEC-DED encode and decode")
    generator = random.Random(5)
    words = [0, (1 << 56) - 1, 0x00A5A5A5A5A5A5] + [generator.getrandbits(56) for _ in range(3)]
    for data in words:
        word = model.secded_encode(data)
        check(model.secded_decode(word) == (data, model.CLEAN), f"clean {data:014x}")
        check(model.secded_decode(word ^ 1 << 63) == (data, model.CLEAN), f"bit 63 ignored {data:014x}")
        for first in range(63):
            result = model.secded_decode(word ^ 1 << first)
            check(result == (data, model.CORRECTED), f"single error bit {first} of {data:014x}")
            for second in range(first + 1, 63):
                state = model.secded_decode(word ^ 1 << first ^ 1 << second)[1]
                check(state == model.UNCORRECTABLE, f"double error bits {first},{second} of {data:014x}")

    # Code positions of the first data bits
    check(model.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9], "data positions")


def check_gain():
    print("check: gain stage")
    check(model.weight(0, 255, 0) == 1020, "weight outside a ramp")
    check(model.weight(100, 200, 1) == 500, "weight in ramp step 1")
    check(model.apply_gain((2047, -2048), 1020) == (2047, -2048), "gain saturation")
    check(model.apply_gain((1, -1), 256) == (1, -1), "gain tie away from zero")
    check(model.apply_gain((100, -100), 512) == (100, -100), "unity gain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=300)
    parser.add_argument("--break-rounding", action="store_true",
                        help="round ties towards plus infinity, to see the checks fail")
    arguments = parser.parse_args()

    if arguments.break_rounding:
        model.round_shift = lambda value, shift: (value + (1 << (shift - 1))) >> shift

    check_rounding()
    check_tables()
    check_ifft(arguments.trials)
    check_secded()
    check_gain()

    if failures:
        print(f"check_model: FAIL ({len(failures)} checks)")
        return 1
    print("check_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
