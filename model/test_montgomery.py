# ============================================================================
# test_montgomery.py
# Lane product and engine arithmetic against the plain hash
# ============================================================================

import random
from pathlib import Path

import pytest

from model.image import decode_image
from model.montgomery import TWO_P, Engine, LaneOverflow, mont_mul
from model.poseidon import hash_plain
from model.poseidon_params import P, R, R2

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
R_INVERSE = pow(R, -1, P)
WRONG_ORDER_LEAF = R - (1 << 96) + (1 << 64)


def read_lines(name):
    return (CASES / name).read_text().split()


def check_product(a, b, t):
    assert t < TWO_P
    assert t % P == a * b * R_INVERSE % P
    quotient, remainder = divmod(t * R - a * b, P)
    assert remainder == 0 and 0 <= quotient < R


def test_reduction_digit():
    rng = random.Random(1)
    for _ in range(2000):
        t0 = rng.getrandbits(32)
        assert -(t0 + (t0 << 28)) % (1 << 32) == t0 * 0xEFFFFFFF % (1 << 32)
        assert (t0 + (-(t0 + (t0 << 28)) % (1 << 32)) * P) % (1 << 32) == 0


def test_cios_random():
    rng = random.Random(2)
    for _ in range(500):
        a = rng.randrange(TWO_P)
        if rng.getrandbits(1):
            b = rng.randrange(TWO_P)
        else:
            b = rng.randrange(min(R, (P * R - 1) // max(a, 1) + 1))
        check_product(a, b, mont_mul(a, b))


def test_cios_vectors():
    lines = read_lines("montmul.hex")
    assert len(lines) >= 200
    for line in lines:
        a, b, t = (int(line[k:k + 64], 16) for k in (0, 64, 128))
        assert a < TWO_P and b < R and a * b < P * R
        check_product(a, b, t)
        assert mont_mul(a, b) == t


def test_conversion_bounds():
    for leaf in (0, 1, P, 2 * P, 5 * P, R - 1, WRONG_ORDER_LEAF):
        t = mont_mul(R2, leaf)
        assert t < TWO_P and t % P == leaf * R % P
    assert mont_mul(TWO_P - 1, 1) <= P


def test_conversion_operand_order():
    assert mont_mul(R2, WRONG_ORDER_LEAF) < TWO_P
    with pytest.raises(LaneOverflow):
        mont_mul(WRONG_ORDER_LEAF, R2, check_contract=False)


def test_engine_lanes_and_count():
    engine = Engine()
    engine.compress(1, 2)
    assert len(engine.trace) == 2 + 8 * 18 + 57 * 8 + 1
    assert [lane for lane, *_ in engine.trace[:2]] == [1, 2]
    assert engine.trace[-1][0] == 0 and engine.trace[-1][2] == 1
    assert all(result < TWO_P for *_, result in engine.trace)


def test_engine_vectors():
    leaves = [(int(x[:4], 16), int(x[4:], 16)) for x in read_lines("leaves.hex")]
    digests = [(int(x[:4], 16), int(x[4:], 16)) for x in read_lines("digests.hex")]
    assert len(leaves) >= 40 and len(leaves) == 2 * len(digests)
    engine = Engine()
    for k, (index, digest) in enumerate(digests):
        (left_index, left), (_, right) = leaves[2 * k], leaves[2 * k + 1]
        assert index == left_index
        assert digest == hash_plain(left, right)
        assert engine.compress(left, right) == digest


def test_engine_from_image():
    words = [int(x, 16) for x in read_lines("constant_image.hex")]
    constants, r2 = decode_image(words)
    assert r2 == R2
    engine = Engine(constants, r2)
    rng = random.Random(3)
    for _ in range(5):
        left, right = rng.getrandbits(256), rng.getrandbits(256)
        assert engine.compress(left, right) == hash_plain(left, right)
