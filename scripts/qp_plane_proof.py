#!/usr/bin/env python3
"""Proves over every plane input of nlf_qp_cond that inverting one bit of the last sum row leaves the plane unchanged."""
import argparse
import sys

import numpy as np

ROW_MASK = (1 << 15) - 1


def signed(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def sum3(a, b, c):
    return (a ^ b ^ c) & ROW_MASK


def carry3(a, b, c):
    return (((a & b) | (a & c) | (b & c)) << 1) & ROW_MASK


def plane(qp, gain, bias, inverted_bit):
    # Digit products, 10-bit signed, then the carry-save rows of the RTL.
    digits = [signed(((qp >> (2 * j)) & 3) * gain, 10) for j in range(3)]
    rows = [
        digits[0] & ROW_MASK,
        (digits[1] << 2) & ROW_MASK,
        (digits[2] << 4) & ROW_MASK,
        (bias << 2) & ROW_MASK,
    ]
    level_sum = sum3(rows[0], rows[1], rows[2])
    level_carry = carry3(rows[0], rows[1], rows[2])
    sum_row = sum3(level_sum, level_carry, rows[3])
    carry_row = carry3(level_sum, level_carry, rows[3])
    if inverted_bit is not None:
        sum_row = sum_row ^ (1 << inverted_bit)
    total = signed(sum_row + carry_row, 15)
    shifted = signed(total >> 2, 13)
    return np.clip(shifted, -128, 127)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, default=0, help="bit of the last sum row to invert")
    args = parser.parse_args()

    qp = np.arange(64, dtype=np.int64)[:, None, None]
    gain = np.arange(-128, 128, dtype=np.int64)[None, :, None]
    bias = np.arange(-128, 128, dtype=np.int64)[None, None, :]
    qp, gain, bias = np.broadcast_arrays(qp, gain, bias)

    reference = plane(qp, gain, bias, None)
    inverted = plane(qp, gain, bias, args.bit)
    expected = np.clip(((qp * gain + 4 * bias) >> 2), -128, 127)
    if not np.array_equal(reference, expected):
        print("qp plane: the model of the carry-save rows does not give clip((q g + 4 o) >>> 2)")
        return 1
    differ = int(np.count_nonzero(reference != inverted))
    print(f"qp plane: {reference.size} inputs (qp, gain, bias), bit {args.bit} of the last sum row inverted, "
          f"{differ} planes differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
