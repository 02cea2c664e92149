# ============================================================================
# image.py
# Constant image and testbench vector generator
# ============================================================================
"""Writes the generated inputs in tests/cases with `python3 -m model.image`.

Every file is plain $readmemh text with one value per line in lower-case hex
and no comment line, so this docstring is the record of how they are made.
Running the module again rebuilds them byte for byte.

constant_image.hex
    3840 lines of 8 digits, the CONST window in word order. Element e of
    lane L is at word L*1280 + 8e + d, digit d holding bits [32d+31:32d].
    Lane 0 holds C[0..80], S[5r], M[j][0] and P[j][0]. Lanes 1 and 2 hold
    S[5r+L], S[5r+L+2], M[j][L], P[j][L] and R^2 mod p. Poseidon constants
    are canonical Montgomery images and R^2 mod p is plain. Unused words are 0.

leaves.hex
    One leaf per line as 68 digits, {index[15:0], value[255:0]}. Consecutive
    lines form a pair, left first. The pairs are (1, 2), each of the values
    p, p+1, 2p-1, 2p, 5p, 2^256-1, 2^256-2^96+2^64, 0, 1 and 2 as the left and
    as the right leaf against a random canonical one, these values paired with
    each other, random canonical pairs and random 256-bit pairs. Indices are
    distinct, random apart from 0x0000 and 0x0001 for the first pair and
    0xffff for the last leaf.

digests.hex
    One line per pair, {index of the left leaf[15:0], digest[255:0]}, the
    canonical circomlib-compatible Poseidon digest of the two residues.

corner_leaves.hex, corner_digests.hex
    The adder corner pairs in CORNERS with indices 0xa000 to 0xa003, in the
    formats of leaves.hex and digests.hex. Each pair brings one addition of
    the first full round just below 2p, and the generator raises if a pair
    no longer does.

montmul.hex
    200 lines of 192 digits, {a[255:0], b[255:0], t[255:0]} with
    t = (a*b + m*p) / R from the word-level CIOS product, no final
    subtraction. Every case keeps the lane contract a < 2p, b < 2^256,
    a*b < p*R: edge cases first, then random cases.

All random values come from random.Random(SEED).getrandbits.
"""

import random
from pathlib import Path

from model.montgomery import TWO_P, Engine, mont_mul
from model.poseidon import hash_plain
from model.poseidon_params import P, R, R2, WIDTH, optimized, to_montgomery

SEED = 20254
LANE_WORDS = 1280
IMAGE_WORDS = 3840
WORDS_PER_ELEMENT = 8
CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

SPECIAL_LEAVES = (
    P,
    P + 1,
    2 * P - 1,
    2 * P,
    5 * P,
    R - 1,
    R - (1 << 96) + (1 << 64),
    0,
    1,
    2,
)

# Lane 1 adds its third mix product of the first round less than 2^81 below 2p
MIX_CORNER_PAIR = (
    0x5,
    0x08638B551099C8751760AEEA3C511C4D71C9EE1B7C33869689717407FC4D38DA,
)

# The first S-box addition of lane 2 lands less than 2^207 below 2p
SBOX_CORNER_PAIR = (
    0xA7BB3668881B9B4997F5D452F5FFFD57BF7E8A1A4C89626A83509E13DEEE53A3,
    0x66408327FD45588DF503D7B111AD77D11C76198DDCECED51F1742B51F7EFCCB7,
)

# Pair, lane, addition of the lane in the first full round, bound on 2p - sum
CORNERS = (
    (MIX_CORNER_PAIR, 1, 2, 1 << 81),
    (SBOX_CORNER_PAIR, 2, 0, 1 << 207),
)
CORNER_FIRST_INDEX = 0xA000


# ============================================================================
# Constant image
# ============================================================================

def lane_elements():
    c, m, pre_sparse, s = optimized()
    rounds = range(len(s) // 5)
    lanes = [
        [to_montgomery(x) for x in c]
        + [to_montgomery(s[5 * r]) for r in rounds]
        + [to_montgomery(m[j][0]) for j in range(3)]
        + [to_montgomery(pre_sparse[j][0]) for j in range(3)]
    ]
    for lane in (1, 2):
        lanes.append(
            [to_montgomery(s[5 * r + lane]) for r in rounds]
            + [to_montgomery(s[5 * r + lane + 2]) for r in rounds]
            + [to_montgomery(m[j][lane]) for j in range(3)]
            + [to_montgomery(pre_sparse[j][lane]) for j in range(3)]
            + [R2]
        )
    return lanes


def image_words():
    words = [0] * IMAGE_WORDS
    for lane, elements in enumerate(lane_elements()):
        assert len(elements) * WORDS_PER_ELEMENT <= LANE_WORDS
        for e, value in enumerate(elements):
            for d in range(WORDS_PER_ELEMENT):
                words[lane * LANE_WORDS + WORDS_PER_ELEMENT * e + d] = (value >> (32 * d)) & 0xFFFFFFFF
    return words


def element(words, lane, e):
    base = lane * LANE_WORDS + WORDS_PER_ELEMENT * e
    return sum(words[base + d] << (32 * d) for d in range(WORDS_PER_ELEMENT))


def decode_image(words):
    """Engine constants (C, M, P, S) and R^2 mod p read back from an image."""
    lane0 = [element(words, 0, e) for e in range(144)]
    lane1 = [element(words, 1, e) for e in range(121)]
    lane2 = [element(words, 2, e) for e in range(121)]
    c = lane0[:81]
    s = []
    for r in range(57):
        s += [lane0[81 + r], lane1[r], lane2[r], lane1[57 + r], lane2[57 + r]]
    m = [[lane0[138 + j], lane1[114 + j], lane2[114 + j]] for j in range(3)]
    pre_sparse = [[lane0[141 + j], lane1[117 + j], lane2[117 + j]] for j in range(3)]
    assert lane1[120] == lane2[120]
    return (c, m, pre_sparse, s), lane1[120]


# ============================================================================
# Vectors
# ============================================================================

def canonical(rng):
    while True:
        x = rng.getrandbits(254)
        if x < P:
            return x


def below(rng, bound):
    while True:
        x = rng.getrandbits(bound.bit_length())
        if x < bound:
            return x


def leaf_pairs(rng):
    pairs = [(1, 2)]
    for value in SPECIAL_LEAVES:
        pairs.append((value, canonical(rng)))
        pairs.append((canonical(rng), value))
    for i in range(0, len(SPECIAL_LEAVES), 2):
        pairs.append((SPECIAL_LEAVES[i], SPECIAL_LEAVES[i + 1]))
    pairs += [(canonical(rng), canonical(rng)) for _ in range(10)]
    pairs += [(rng.getrandbits(256), rng.getrandbits(256)) for _ in range(4)]
    return pairs


def leaf_indices(rng, count):
    indices = [0x0000, 0x0001]
    used = set(indices) | {0xFFFF}
    while len(indices) < count - 1:
        index = rng.getrandbits(16)
        if index not in used:
            used.add(index)
            indices.append(index)
    return indices + [0xFFFF]


def montmul_cases(rng, count=200):
    ones = (1 << 256) - 1
    digit_pattern = int("5fffffff" + "ffffffff" * 7, 16)
    cases = [
        (0, 0),
        (0, ones),
        (TWO_P - 1, 0),
        (1, 1),
        (R2, 0),
        (R2, 1),
        (R2, ones),
        (R2, R - (1 << 96) + (1 << 64)),
        (R2, P),
        (R2, TWO_P - 1),
        (R2, 5 * P),
        (TWO_P - 1, TWO_P - 1),
        (P - 1, P - 1),
        (P, P),
        (TWO_P - 1, 1),
        (P, 1),
        (P - 1, 1),
        (P, ones),
        (TWO_P - 1, (P * R - 1) // (TWO_P - 1)),
        (digit_pattern, TWO_P - 1),
        (TWO_P - 1, digit_pattern),
        (to_montgomery(1), to_montgomery(1)),
        (to_montgomery(P - 1), to_montgomery(P - 1)),
    ]

    while len(cases) < count:
        kind = len(cases) % 4
        if kind == 0:
            cases.append((below(rng, TWO_P), below(rng, TWO_P)))
        elif kind == 1:
            cases.append((R2, rng.getrandbits(256)))
        elif kind == 2:
            cases.append((below(rng, TWO_P), 1 if len(cases) % 8 == 2 else below(rng, TWO_P)))
        else:
            a = below(rng, TWO_P) or 1
            cases.append((a, below(rng, min(R, (P * R - 1) // a + 1))))
    return [(a, b, mont_mul(a, b)) for a, b in cases]


# ============================================================================
# Adder corners
# ============================================================================

def first_round_sums(left, right):
    """Unreduced sums of the first full round, per lane in issue order."""
    engine = Engine()
    engine.compress(left, right)
    sums = [[] for _ in range(WIDTH)]
    for lane, a, b, _ in engine.additions[WIDTH:WIDTH + WIDTH * WIDTH]:
        sums[lane].append(a + b)
    return sums


def corner_gap(pair, lane, addition):
    return TWO_P - first_round_sums(*pair)[lane][addition]


def check_corners():
    for pair, lane, addition, bound in CORNERS:
        gap = corner_gap(pair, lane, addition)
        if not 0 < gap < bound:
            raise ValueError(
                f"pair ({pair[0]:#x}, {pair[1]:#x}) misses its corner on lane {lane}: 2p - sum = {gap:#x}"
            )


# ============================================================================
# Files
# ============================================================================

def pair_lines(pairs, indices):
    leaves = []
    digests = []
    for k, (left, right) in enumerate(pairs):
        leaves.append(f"{indices[2 * k]:04x}{left:064x}")
        leaves.append(f"{indices[2 * k + 1]:04x}{right:064x}")
        digests.append(f"{indices[2 * k]:04x}{hash_plain(left, right):064x}")
    return leaves, digests


def render():
    rng = random.Random(SEED)
    pairs = leaf_pairs(rng)
    indices = leaf_indices(rng, 2 * len(pairs))
    montmul = montmul_cases(rng)
    leaves, digests = pair_lines(pairs, indices)

    check_corners()
    corner_pairs = [pair for pair, *_ in CORNERS]
    corner_indices = [CORNER_FIRST_INDEX + i for i in range(2 * len(corner_pairs))]
    corner_leaves, corner_digests = pair_lines(corner_pairs, corner_indices)

    return {
        "constant_image.hex": [f"{w:08x}" for w in image_words()],
        "leaves.hex": leaves,
        "digests.hex": digests,
        "montmul.hex": [f"{a:064x}{b:064x}{t:064x}" for a, b, t in montmul],
        "corner_leaves.hex": corner_leaves,
        "corner_digests.hex": corner_digests,
    }


def write(directory=CASES):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, lines in render().items():
        (directory / name).write_text("".join(line + "\n" for line in lines), encoding="ascii")


if __name__ == "__main__":
    write()
