# ============================================================================
# test_poseidon.py
# Poseidon parameters and hash against known values
# ============================================================================

import random
from pathlib import Path

import light_poseidon_python

from model.poseidon import hash_optimized, hash_plain, permute_optimized, permute_plain
from model.poseidon_params import P, R, optimized, plain

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

# circomlib poseidon([1, 2])
KNOWN_DIGEST = 0x115CC0F5E7D690413DF64C6B9662E9CF2A3617F2743245519E19607A4417189A

# First round constant and first MDS row of circomlib for t = 3
KNOWN_FIRST_CONSTANT = 0x0EE9A592BA9A9518D05986D656F40C2114C4993C11BB29938D21D47304CD8E6E
KNOWN_MDS_ROW = (
    0x109B7F411BA0E4C9B2B70CAF5C36A7B194BE7C11AD24378BFEDB68592BA8118B,
    0x16ED41E13BB9C0C66AE119424FDDBCBC9314DC9FDBDEEA55D6C64543DC4903E0,
    0x2B90BBA00FCA0589F617E7DCBFE82E0DF706AB640CEB247B791A93B74E36736D,
)


def test_known_digest_plain():
    assert hash_plain(1, 2) == KNOWN_DIGEST


def test_known_digest_optimized():
    assert hash_optimized(1, 2) == KNOWN_DIGEST


def test_known_parameters():
    constants, mds = plain()
    assert len(constants) == 65 * 3
    assert all(0 <= x < P for x in constants)
    assert constants[0] == KNOWN_FIRST_CONSTANT
    assert mds[0] == KNOWN_MDS_ROW


def test_optimized_shapes():
    c, m, pre_sparse, s = optimized()
    assert len(c) == 81
    assert len(s) == 57 * 5
    assert len(m) == 3 and all(len(row) == 3 for row in m)
    assert len(pre_sparse) == 3 and all(len(row) == 3 for row in pre_sparse)
    assert all(0 <= x < P for x in list(c) + list(s))


def test_independent_reference():
    rng = random.Random(7)
    for _ in range(40):
        left, right = rng.randrange(P), rng.randrange(P)
        assert hash_plain(left, right) == int(light_poseidon_python.poseidon_hash([left, right]))


def test_residues_of_large_inputs():
    rng = random.Random(8)
    for _ in range(10):
        left, right = rng.randrange(R), rng.randrange(R)
        expected = int(light_poseidon_python.poseidon_hash([left % P, right % P]))
        assert hash_plain(left, right) == expected
    assert hash_plain(P + 1, 2 * P + 2) == KNOWN_DIGEST


def test_optimized_equals_plain():
    rng = random.Random(9)
    for _ in range(100):
        state = [rng.randrange(P) for _ in range(3)]
        assert permute_optimized(state) == permute_plain(state)


def test_vectors_against_reference():
    leaves = [int(line[4:], 16) for line in (CASES / "leaves.hex").read_text().split()]
    digests = [int(line[4:], 16) for line in (CASES / "digests.hex").read_text().split()]
    for k, digest in enumerate(digests):
        left, right = leaves[2 * k] % P, leaves[2 * k + 1] % P
        assert digest == int(light_poseidon_python.poseidon_hash([left, right]))
