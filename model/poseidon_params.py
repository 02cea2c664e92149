# ============================================================================
# poseidon_params.py
# Poseidon parameters for BN254, width three
# ============================================================================
"""Plain and sparse-form parameters of width-three Poseidon over BN254.

The round constants and the Cauchy MDS matrix come from the Grain LFSR
procedure in the appendix on round constants of "POSEIDON: A New Hash
Function for Zero-Knowledge Proof Systems", with the settings that circomlib
used (prime field, x^5, n = 254, t = 3, RF = 8, RP = 57). The sparse form
follows the appendix of the same paper on the efficient implementation of
partial rounds, laid out as circomlibjs stores it.
"""

from functools import lru_cache

P = 0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001
R = 1 << 256
R2 = R * R % P

WIDTH = 3
FULL_ROUNDS = 8
PARTIAL_ROUNDS = 57
ROUNDS = FULL_ROUNDS + PARTIAL_ROUNDS
HALF_FULL = FULL_ROUNDS // 2
FIELD_BITS = 254


# ============================================================================
# Grain LFSR
# ============================================================================

class Grain:
    """Self-shrinking Grain LFSR of the parameter generation."""

    def __init__(self):
        fields = [
            (1, 2),                 # prime field
            (0, 4),                 # x^alpha S-box
            (FIELD_BITS, 12),
            (WIDTH, 12),
            (FULL_ROUNDS, 10),
            (PARTIAL_ROUNDS, 10),
            ((1 << 30) - 1, 30),
        ]
        self.bits = []
        for value, width in fields:
            self.bits += [int(c) for c in format(value, f"0{width}b")]
        for _ in range(160):
            self._step()

    def _step(self):
        b = self.bits
        bit = b[62] ^ b[51] ^ b[38] ^ b[23] ^ b[13] ^ b[0]
        b.pop(0)
        b.append(bit)
        return bit

    def bit(self):
        while True:
            select = self._step()
            out = self._step()
            if select:
                return out

    def integer(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value


# ============================================================================
# Field helpers
# ============================================================================

def inverse(x):
    return pow(x, P - 2, P)


def mat_mul(a, b):
    n, k, m = len(a), len(b), len(b[0])
    return [[sum(a[i][l] * b[l][j] for l in range(k)) % P for j in range(m)] for i in range(n)]


def mat_vec(a, v):
    return [sum(a[i][j] * v[j] for j in range(len(v))) % P for i in range(len(a))]


def mat_inverse(a):
    n = len(a)
    work = [list(row) + [int(i == j) for j in range(n)] for i, row in enumerate(a)]
    for col in range(n):
        pivot = next(r for r in range(col, n) if work[r][col])
        work[col], work[pivot] = work[pivot], work[col]
        scale = inverse(work[col][col])
        work[col] = [x * scale % P for x in work[col]]
        for r in range(n):
            if r != col and work[r][col]:
                f = work[r][col]
                work[r] = [(x - f * y) % P for x, y in zip(work[r], work[col])]
    return [row[n:] for row in work]


def transpose(a):
    return [list(col) for col in zip(*a)]


# ============================================================================
# Plain parameters
# ============================================================================

@lru_cache(maxsize=None)
def plain():
    """Round constants (ROUNDS x WIDTH, flat) and MDS matrix, new_s = M s."""
    grain = Grain()

    constants = []
    while len(constants) < ROUNDS * WIDTH:
        value = grain.integer(FIELD_BITS)
        if value < P:
            constants.append(value)

    # Cauchy matrix 1/(x_i + y_j); unlike the constants the samples are reduced, not rejected
    while True:
        samples = [grain.integer(FIELD_BITS) % P for _ in range(2 * WIDTH)]
        if len(set(samples)) != len(samples):
            continue
        xs, ys = samples[:WIDTH], samples[WIDTH:]
        if any((x + y) % P == 0 for x in xs for y in ys):
            continue
        mds = [[inverse(x + y) for y in ys] for x in xs]
        break

    return tuple(constants), tuple(tuple(row) for row in mds)


# ============================================================================
# Sparse partial-round form
# ============================================================================

@lru_cache(maxsize=None)
def optimized():
    """Arrays C, M, P, S in circomlibjs layout (mix: new_s[i] = sum_j X[j][i] s[j])."""
    constants, mds = plain()
    mds = [list(row) for row in mds]
    mds_inv = mat_inverse(mds)
    rc = [list(constants[r * WIDTH:(r + 1) * WIDTH]) for r in range(ROUNDS)]
    first_partial = HALF_FULL
    last_partial = HALF_FULL + PARTIAL_ROUNDS - 1

    # Round constants
    c = list(rc[0])
    for r in range(1, HALF_FULL):
        c += mat_vec(mds_inv, rc[r])

    # Partial-round constants are pulled back one round at a time, leaving
    # only the element-0 part after each S-box.
    scalars = [0] * PARTIAL_ROUNDS
    carry = rc[last_partial + 1]
    for r in range(last_partial, first_partial - 1, -1):
        moved = mat_vec(mds_inv, carry)
        scalars[r - first_partial] = moved[0]
        carry = [rc[r][0], (rc[r][1] + moved[1]) % P, (rc[r][2] + moved[2]) % P]
    c += mat_vec(mds_inv, carry)
    c += scalars
    for r in range(last_partial + 2, ROUNDS):
        c += mat_vec(mds_inv, rc[r])

    # Sparse matrices
    sparse = [None] * PARTIAL_ROUNDS
    acc = mds
    for r in range(last_partial, first_partial - 1, -1):
        corner = [row[1:] for row in acc[1:]]
        row = mat_mul([acc[0][1:]], mat_inverse(corner))[0]
        column = [acc[1][0], acc[2][0]]
        sparse[r - first_partial] = [acc[0][0]] + row + column
        lift = [[1, 0, 0], [0] + corner[0], [0] + corner[1]]
        acc = mat_mul(lift, mds)
    pre_sparse = acc

    s = [x for entry in sparse for x in entry]
    return (
        tuple(c),
        tuple(tuple(row) for row in transpose(mds)),
        tuple(tuple(row) for row in transpose(pre_sparse)),
        tuple(s),
    )


def to_montgomery(x):
    return x * R % P
