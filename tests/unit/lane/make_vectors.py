#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Montgomery product vectors for the lane testbench
# ============================================================================
"""Write lines of {a, b, t} in 192 hex digits, t = CIOS(a, b) with R = 2^256."""

import argparse
import random

P = 0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001
R = 1 << 256
DIGIT = 32
DIGITS = 8
MASK = (1 << DIGIT) - 1
P_INV_NEG = 0xEFFFFFFF
R2_MOD_P = 0x0216D0B17F4E44A58C49833D53BB808553FE3AB1E35C59E31BB8E645AE216DA7


def words(value):
    return [(value >> (DIGIT * j)) & MASK for j in range(DIGITS)]


def cios(a, b):
    """Textbook CIOS, outer loop over the digits of b, no final subtraction."""
    a_words = words(a)
    p_words = words(P)
    t = [0] * (DIGITS + 2)
    m_digits = []
    for b_word in words(b):
        carry = 0
        for j in range(DIGITS):
            total = t[j] + a_words[j] * b_word + carry
            t[j] = total & MASK
            carry = total >> DIGIT
        total = t[DIGITS] + carry
        t[DIGITS] = total & MASK
        t[DIGITS + 1] = total >> DIGIT
        m = (t[0] * P_INV_NEG) & MASK
        assert m == (-(t[0] + (t[0] << 28))) & MASK
        m_digits.append(m)
        carry = (t[0] + m * p_words[0]) >> DIGIT
        for j in range(1, DIGITS):
            total = t[j] + m * p_words[j] + carry
            t[j - 1] = total & MASK
            carry = total >> DIGIT
        total = t[DIGITS] + carry
        t[DIGITS - 1] = total & MASK
        t[DIGITS] = t[DIGITS + 1] + (total >> DIGIT)
    result = sum(t[j] << (DIGIT * j) for j in range(DIGITS + 1))
    big_m = sum(m << (DIGIT * i) for i, m in enumerate(m_digits))
    assert result * R == a * b + big_m * P
    assert result % P == a * b * pow(R, -1, P) % P
    return result


def in_contract(a, b):
    return 0 <= a < 2 * P and 0 <= b < R and a * b < P * R


def edge_cases():
    cases = [
        (0, 0),
        (0, R - 1),
        (1, 1),
        (2 * P - 1, 0),
        (2 * P - 1, 1),
        (2 * P - 1, 2 * P - 1),
        (2 * P - 2, 2 * P - 1),
        (P - 1, P - 1),
        (P, P),
        (P, 1),
        (R2_MOD_P, R - 1),
        (R2_MOD_P, 1),
        (R2_MOD_P, P - 1),
        (R2_MOD_P, 2 * P - 1),
        (R2_MOD_P, MASK),
        (R2_MOD_P, R - 1 - MASK),
        (1, R - 1),
        (P - 1, R - 1),
        (2 * P - 1, (P * R - 1) // (2 * P - 1)),
        (MASK, R - 1),
        (2 * P - 1, MASK),
        (2 * P - 1, (MASK << (DIGIT * 7)) >> 2),
    ]
    for j in range(DIGITS):
        cases.append((MASK << (DIGIT * j) if (MASK << (DIGIT * j)) < 2 * P else 1 << (DIGIT * j), 2 * P - 1))
        cases.append((2 * P - 1, (MASK << (DIGIT * j)) >> (2 if j == DIGITS - 1 else 0)))
        cases.append((R2_MOD_P, 1 << (DIGIT * j)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=2000, help="random vectors after the edge cases")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("output", help="vector file to write")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = edge_cases()
    while len(cases) < len(edge_cases()) + arguments.count:
        kind = generator.randrange(4)
        if kind == 0:
            a = generator.randrange(2 * P)
            b = generator.randrange(2 * P)
        elif kind == 1:
            a = generator.randrange(P)
            b = generator.randrange(R)
        elif kind == 2:
            a = 2 * P - 1 - generator.randrange(1 << 64)
            b = 2 * P - 1 - generator.randrange(1 << 64)
        else:
            a = generator.randrange(2 * P)
            b = generator.randrange(R)
            if not in_contract(a, b):
                b = generator.randrange((P * R - 1) // a + 1)
        cases.append((a, b))

    with open(arguments.output, "w", encoding="ascii") as handle:
        for a, b in cases:
            assert in_contract(a, b), (hex(a), hex(b))
            t = cios(a, b)
            assert t < 2 * P
            handle.write(f"{a:064x}{b:064x}{t:064x}\n")
    print(f"{len(cases)} vectors written to {arguments.output}")


if __name__ == "__main__":
    main()
