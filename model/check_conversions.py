#!/usr/bin/env python3
# ==========================================================================
# check_conversions.py: exact conversion vectors for the model check
# ==========================================================================
"""Writes tests/cases/conversion_vectors.txt from exact rational arithmetic.

Each line holds, in hexadecimal: function code, sew code, resolved rounding
mode, shift_vec, scalar shift, 64-bit input word, 32-bit narrow shift word
and the expected 64-bit result. A widening vector takes the low 32 bits of
the input word; a narrowing vector gives a 32-bit result.
"""

import argparse
import random
import sys
from fractions import Fraction
from math import floor, ceil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases" / "conversion_vectors.txt"

# --------------------------------------------------------------------------
# Function codes and modes
# --------------------------------------------------------------------------
WIDEN_SEXT, WIDEN_ZEXT, WIDEN_FP16, WIDEN_BF16, WIDEN_FP32 = 1, 2, 3, 4, 5
NARROW_SRL, NARROW_SRA, NARROW_CLIPU, NARROW_CLIP = 6, 7, 8, 9
NARROW_FP16, NARROW_BF16, NARROW_FP32 = 10, 11, 12

RNE, RTZ, RDN, RUP, RMM, ROD = range(6)
RNU_X, RNE_X, RDN_X, ROD_X = range(4)

FP16 = (5, 10)
BF16 = (8, 7)
FP32 = (8, 23)
FP64 = (11, 52)


# --------------------------------------------------------------------------
# Exact FP values
# --------------------------------------------------------------------------
def bias(fmt):
    return (1 << (fmt[0] - 1)) - 1


def decode(bits, fmt):
    """Returns ('nan', sign), ('inf', sign) or ('num', sign, magnitude)."""
    exp_bits, man_bits = fmt
    sign = (bits >> (exp_bits + man_bits)) & 1
    exponent = (bits >> man_bits) & ((1 << exp_bits) - 1)
    mantissa = bits & ((1 << man_bits) - 1)
    if exponent == (1 << exp_bits) - 1:
        return ("nan", sign) if mantissa else ("inf", sign)
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << man_bits) * Fraction(2) ** (1 - bias(fmt))
    else:
        magnitude = (1 + Fraction(mantissa, 1 << man_bits)) * Fraction(2) ** (exponent - bias(fmt))
    return ("num", sign, magnitude)


def max_finite(fmt):
    exp_bits, man_bits = fmt
    return (2 - Fraction(1, 1 << man_bits)) * Fraction(2) ** bias(fmt)


def pack(sign, exponent, mantissa, fmt):
    exp_bits, man_bits = fmt
    return (sign << (exp_bits + man_bits)) | (exponent << man_bits) | mantissa


def canonical_nan(fmt):
    return pack(0, (1 << fmt[0]) - 1, 1 << (fmt[1] - 1), fmt)


def infinity(sign, fmt):
    return pack(sign, (1 << fmt[0]) - 1, 0, fmt)


def largest(sign, fmt):
    return pack(sign, (1 << fmt[0]) - 2, (1 << fmt[1]) - 1, fmt)


def leading_exponent(magnitude):
    """Largest e with 2**e <= magnitude."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return exponent


def encode_representable(sign, magnitude, fmt):
    """Encodes a magnitude that the format holds exactly."""
    exp_bits, man_bits = fmt
    if magnitude == 0:
        return pack(sign, 0, 0, fmt)
    emin = 1 - bias(fmt)
    if magnitude < Fraction(2) ** emin:
        mantissa = magnitude / Fraction(2) ** (emin - man_bits)
        assert mantissa.denominator == 1
        return pack(sign, 0, int(mantissa), fmt)
    exponent = leading_exponent(magnitude)
    mantissa = (magnitude / Fraction(2) ** exponent - 1) * (1 << man_bits)
    assert mantissa.denominator == 1 and 0 <= mantissa < (1 << man_bits)
    assert exponent <= bias(fmt)
    return pack(sign, exponent + bias(fmt), int(mantissa), fmt)


def round_integer(value, mode):
    """Rounds a signed rational to an integer; odd mode jams the LSB."""
    lower = floor(value)
    if mode == RNE:
        return round(value)
    if mode == RTZ:
        return int(value) if value >= 0 else -int(-value)
    if mode == RDN:
        return lower
    if mode == RUP:
        return ceil(value)
    if mode == RMM:
        half = Fraction(1, 2)
        return floor(value + half) if value >= 0 else -floor(-value + half)
    if mode == ROD:
        truncated = int(value) if value >= 0 else -int(-value)
        if truncated != value:
            truncated = truncated | 1 if truncated >= 0 else -((-truncated) | 1)
        return truncated
    raise ValueError(mode)


def round_to_format(sign, magnitude, fmt, mode):
    exp_bits, man_bits = fmt
    if magnitude == 0:
        return pack(sign, 0, 0, fmt)
    emin = 1 - bias(fmt)
    exponent = max(emin, leading_exponent(magnitude))
    quantum = Fraction(2) ** (exponent - man_bits)
    signed_units = magnitude / quantum * (-1 if sign else 1)
    rounded = abs(round_integer(signed_units, mode)) * quantum
    if rounded > max_finite(fmt):
        if mode in (RNE, RMM):
            return infinity(sign, fmt)
        if mode in (RTZ, ROD):
            return largest(sign, fmt)
        if mode == RDN:
            return infinity(sign, fmt) if sign else largest(sign, fmt)
        return largest(sign, fmt) if sign else infinity(sign, fmt)
    return encode_representable(sign, rounded, fmt)


def convert_fp(bits, source, target, mode):
    decoded = decode(bits, source)
    if decoded[0] == "nan":
        return canonical_nan(target)
    if decoded[0] == "inf":
        return infinity(decoded[1], target)
    return round_to_format(decoded[1], decoded[2], target, mode)


# --------------------------------------------------------------------------
# Word conversions
# --------------------------------------------------------------------------
def sew_width(sew):
    return (8, 16, 32, 32)[sew]


def field(word, index, width):
    return (word >> (index * width)) & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def widen(func, sew, half):
    result = 0
    if func in (WIDEN_SEXT, WIDEN_ZEXT):
        width = sew_width(sew)
        for index in range(32 // width):
            element = field(half, index, width)
            if func == WIDEN_SEXT:
                element = to_signed(element, width) & ((1 << (2 * width)) - 1)
            result |= element << (2 * width * index)
    elif func in (WIDEN_FP16, WIDEN_BF16):
        source = FP16 if func == WIDEN_FP16 else BF16
        for index in range(2):
            result |= convert_fp(field(half, index, 16), source, FP32, RNE) << (32 * index)
    elif func == WIDEN_FP32:
        result = convert_fp(half, FP32, FP64, RNE)
    return result


def narrow_element(func, width, vxrm, element, shift):
    wide = 2 * width
    signed = func in (NARROW_SRA, NARROW_CLIP)
    value = to_signed(element, wide) if signed else element
    if func in (NARROW_SRL, NARROW_SRA):
        return (value >> shift) & ((1 << width) - 1)
    exact = Fraction(value, 1 << shift)
    if vxrm == RNU_X:
        rounded = floor(exact + Fraction(1, 2))
    elif vxrm == RNE_X:
        rounded = round(exact)
    elif vxrm == RDN_X:
        rounded = floor(exact)
    else:
        rounded = floor(exact)
        if rounded != exact:
            rounded |= 1
    if signed:
        rounded = max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, rounded))
    else:
        rounded = min((1 << width) - 1, rounded)
    return rounded & ((1 << width) - 1)


def narrow(func, sew, mode, shift_vec, shift, wide, shifts):
    result = 0
    if NARROW_SRL <= func <= NARROW_CLIP:
        width = sew_width(sew)
        for index in range(32 // width):
            element = field(wide, index, 2 * width)
            amount = field(shifts, index, width) if shift_vec else shift
            amount %= 2 * width
            result |= narrow_element(func, width, mode, element, amount) << (width * index)
    elif func in (NARROW_FP16, NARROW_BF16):
        target = FP16 if func == NARROW_FP16 else BF16
        for index in range(2):
            result |= convert_fp(field(wide, index, 32), FP32, target, mode) << (16 * index)
    elif func == NARROW_FP32:
        result = convert_fp(wide, FP64, FP32, mode)
    return result


# --------------------------------------------------------------------------
# Spot checks against known encodings
# --------------------------------------------------------------------------
def spot_checks():
    checks = [
        (convert_fp(0x3C00, FP16, FP32, RNE), 0x3F800000),
        (convert_fp(0x7BFF, FP16, FP32, RNE), 0x477FE000),
        (convert_fp(0x0001, FP16, FP32, RNE), 0x33800000),
        (convert_fp(0xFC00, FP16, FP32, RNE), 0xFF800000),
        (convert_fp(0x7D00, FP16, FP32, RNE), 0x7FC00000),
        (convert_fp(0x3F800000, FP32, FP64, RNE), 0x3FF0000000000000),
        (convert_fp(0x00000001, FP32, FP64, RNE), 0x36A0000000000000),
        (convert_fp(0x477FF000, FP32, FP16, RNE), 0x7C00),
        (convert_fp(0x477FF000, FP32, FP16, RTZ), 0x7BFF),
        (convert_fp(0x477FEFFF, FP32, FP16, RNE), 0x7BFF),
        (convert_fp(0xC77FF000, FP32, FP16, RUP), 0xFBFF),
        (convert_fp(0xC77FF000, FP32, FP16, RDN), 0xFC00),
        (convert_fp(0x3F800001, FP32, FP16, ROD), 0x3C01),
        (convert_fp(0x3F801000, FP32, FP16, RNE), 0x3C00),
        (convert_fp(0x3F803000, FP32, FP16, RNE), 0x3C02),
        (convert_fp(0x3F801000, FP32, FP16, RMM), 0x3C01),
        (convert_fp(0x33000000, FP32, FP16, RNE), 0x0000),
        (convert_fp(0x33000001, FP32, FP16, RNE), 0x0001),
        (convert_fp(0x3FC00000, FP32, BF16, RNE), 0x3FC0),
        (convert_fp(0x3F808000, FP32, BF16, RNE), 0x3F80),
        (convert_fp(0x3F818000, FP32, BF16, RNE), 0x3F82),
        (convert_fp(0x3FF0000000000000, FP64, FP32, RNE), 0x3F800000),
        (convert_fp(0x7FEFFFFFFFFFFFFF, FP64, FP32, RTZ), 0x7F7FFFFF),
        (convert_fp(0x0000000000000001, FP64, FP32, RUP), 0x00000001),
        (convert_fp(0x8000000000000001, FP64, FP32, RUP), 0x80000000),
        (narrow_element(NARROW_CLIP, 8, RNU_X, 0x0180, 1), 0x7F),
        (narrow_element(NARROW_CLIPU, 8, RNE_X, 0x0003, 1), 0x02),
        (narrow_element(NARROW_CLIP, 8, RNE_X, 0xFFFD, 1), 0xFE),
        (narrow_element(NARROW_SRA, 8, RNU_X, 0x8000, 15), 0xFF),
    ]
    failed = [index for index, (got, want) in enumerate(checks) if got != want]
    if failed:
        for index in failed:
            print(f"spot check {index}: got {checks[index][0]:#x}, want {checks[index][1]:#x}")
        sys.exit(1)


# --------------------------------------------------------------------------
# Operand values biased to edges
# --------------------------------------------------------------------------
def fp_edges(fmt, rng, count):
    exp_bits, man_bits = fmt
    top = (1 << exp_bits) - 1
    quiet = 1 << (man_bits - 1)
    values = [
        pack(0, 0, 0, fmt), pack(1, 0, 0, fmt),
        pack(0, 0, 1, fmt), pack(1, 0, 1, fmt),
        pack(0, 0, (1 << man_bits) - 1, fmt), pack(0, 0, quiet, fmt),
        pack(0, 1, 0, fmt), pack(1, 1, 0, fmt),
        pack(0, bias(fmt), 0, fmt), pack(1, bias(fmt), 1, fmt),
        pack(0, top - 1, (1 << man_bits) - 1, fmt), pack(1, top - 1, (1 << man_bits) - 1, fmt),
        pack(0, top, 0, fmt), pack(1, top, 0, fmt),
        pack(0, top, 1, fmt), pack(0, top, quiet, fmt), pack(1, top, quiet | 5, fmt),
        pack(0, top, (1 << man_bits) - 1, fmt),
    ]
    while len(values) < count:
        exponent = rng.randrange(top + 1)
        mantissa = rng.choice([0, 1, quiet, (1 << man_bits) - 1, rng.getrandbits(man_bits)])
        values.append(pack(rng.getrandbits(1), exponent, mantissa, fmt))
    return values


def fp_narrow_inputs(source, target, rng, count):
    """Source values at rounding boundaries of the target format."""
    values = fp_edges(source, rng, 24)
    t_bias = bias(target)
    t_man = target[1]
    emin = 1 - t_bias
    exponents = list(range(emin - t_man - 2, emin + 3)) + [0, 1, -1] + list(range(t_bias - 2, t_bias + 2))
    fractions = [Fraction(0), Fraction(1, 4), Fraction(1, 2), Fraction(3, 4)]
    while len(values) < count:
        exponent = rng.choice(exponents) if rng.random() < 0.8 else rng.randrange(emin - t_man - 4, t_bias + 3)
        mantissa = rng.choice([0, 1, 2, (1 << t_man) - 1, (1 << t_man) - 2, rng.getrandbits(t_man)])
        if exponent < emin:
            base = Fraction(2) ** exponent
        else:
            base = (1 + Fraction(mantissa, 1 << t_man)) * Fraction(2) ** exponent
        unit = Fraction(2) ** (max(exponent, emin) - t_man)
        offset = rng.choice(fractions) * unit
        magnitude = base + offset
        nudge = rng.choice([0, 0, -1, 1])
        sign = rng.getrandbits(1)
        try:
            bits = encode_representable(sign, magnitude, source)
        except AssertionError:
            continue
        bits += nudge
        if bits < 0:
            continue
        values.append(bits & ((1 << (1 + source[0] + source[1])) - 1))
    return values


def int_edges(width, rng, count):
    mask = (1 << width) - 1
    values = [0, 1, mask, mask - 1, 1 << (width - 1), (1 << (width - 1)) - 1, (1 << (width - 1)) + 1]
    while len(values) < count:
        kind = rng.randrange(4)
        if kind == 0:
            values.append(rng.getrandbits(width))
        elif kind == 1:
            position = rng.randrange(width)
            values.append((rng.getrandbits(width) & ~((1 << position) - 1) | (1 << position)) & mask)
        elif kind == 2:
            position = rng.randrange(1, width)
            values.append(((rng.getrandbits(width) >> position) << position | (1 << (position - 1))) & mask)
        else:
            values.append(rng.choice([mask ^ rng.getrandbits(3), rng.getrandbits(3), (1 << (width - 1)) ^ rng.getrandbits(2)]))
    return values


# --------------------------------------------------------------------------
# Vector sets
# --------------------------------------------------------------------------
def vectors(rng):
    rows = []

    def widen_row(func, sew, half):
        rows.append((func, sew, 0, 0, 0, half, 0, widen(func, sew, half)))

    def narrow_row(func, sew, mode, shift_vec, shift, wide, shifts):
        rows.append((func, sew, mode, shift_vec, shift, wide, shifts,
                     narrow(func, sew, mode, shift_vec, shift, wide, shifts)))

    # integer widening
    for func in (WIDEN_SEXT, WIDEN_ZEXT):
        for sew in range(4):
            for half in int_edges(32, rng, 40) + [0x80808080, 0x7F7F7F7F, 0x80007FFF, 0x00FF00FF]:
                widen_row(func, sew, half)

    # FP widening
    for func, fmt in ((WIDEN_FP16, FP16), (WIDEN_BF16, BF16)):
        elements = fp_edges(fmt, rng, 200)
        for index in range(0, len(elements), 2):
            widen_row(func, 0, elements[index] | elements[(index + 7) % len(elements)] << 16)
        subnormals = [pack(rng.getrandbits(1), 0, rng.randrange(1, 1 << fmt[1]), fmt) for _ in range(40)]
        for index in range(0, len(subnormals), 2):
            widen_row(func, 0, subnormals[index] | subnormals[index + 1] << 16)
    for value in fp_edges(FP32, rng, 200) + [pack(0, 0, rng.randrange(1, 1 << 23), FP32) for _ in range(30)]:
        widen_row(WIDEN_FP32, 0, value)

    # integer narrowing, scalar and vector shifts
    for func in (NARROW_SRL, NARROW_SRA, NARROW_CLIPU, NARROW_CLIP):
        modes = range(4) if func in (NARROW_CLIPU, NARROW_CLIP) else [0]
        for sew in range(4):
            width = sew_width(sew)
            elements = int_edges(2 * width, rng, 64)
            shifts = [0, 1, 2, width - 1, width, 2 * width - 1, 2 * width - 2, rng.randrange(2 * width)]
            for mode in modes:
                for shift in shifts:
                    for _ in range(3):
                        wide = 0
                        for index in range(32 // width):
                            wide |= rng.choice(elements) << (2 * width * index)
                        garbage = rng.getrandbits(6) & ~(2 * width - 1) & 0x3F
                        narrow_row(func, sew, mode, 0, shift | garbage, wide, rng.getrandbits(32))
                for _ in range(10):
                    wide = 0
                    amounts = 0
                    for index in range(32 // width):
                        wide |= rng.choice(elements) << (2 * width * index)
                        amount = rng.choice(shifts) | (rng.getrandbits(width) & ~(2 * width - 1))
                        amounts |= (amount & ((1 << width) - 1)) << (width * index)
                    narrow_row(func, sew, mode, 1, rng.getrandbits(6), wide, amounts)

    # FP narrowing, every mode
    for func, source, target in ((NARROW_FP16, FP32, FP16), (NARROW_BF16, FP32, BF16), (NARROW_FP32, FP64, FP32)):
        elements = fp_narrow_inputs(source, target, rng, 220)
        for mode in range(6):
            if func == NARROW_FP32:
                for value in elements:
                    narrow_row(func, rng.randrange(4), mode, 0, rng.getrandbits(6), value, rng.getrandbits(32))
            else:
                for index in range(0, len(elements), 2):
                    wide = elements[index] | elements[(index + 5) % len(elements)] << 32
                    narrow_row(func, rng.randrange(4), mode, 0, rng.getrandbits(6), wide, rng.getrandbits(32))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Writes the exact conversion vectors.")
    parser.add_argument("--output", type=Path, default=OUTPUT, help="vector file to write")
    arguments = parser.parse_args()

    spot_checks()
    rng = random.Random(7)
    rows = vectors(rng)
    lines = ["# tests/cases/conversion_vectors.txt: generated by model/check_conversions.py"]
    for func, sew, mode, shift_vec, shift, word, shifts, expected in rows:
        lines.append(f"{func:x} {sew:x} {mode:x} {shift_vec:x} {shift:02x} {word:016x} {shifts:08x} {expected:016x}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"{len(rows)} vectors written to {arguments.output}")


if __name__ == "__main__":
    main()
