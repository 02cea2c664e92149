# ============================================================================
# poseidon.py
# Plain and sparse-form Poseidon hash of two elements
# ============================================================================

from model.poseidon_params import (
    HALF_FULL,
    P,
    PARTIAL_ROUNDS,
    ROUNDS,
    WIDTH,
    optimized,
    plain,
)


def pow5(x):
    return pow(x, 5, P)


def mix_columns(matrix, state):
    return [sum(matrix[j][i] * state[j] for j in range(WIDTH)) % P for i in range(WIDTH)]


def permute_plain(state):
    constants, mds = plain()
    state = list(state)
    for r in range(ROUNDS):
        state = [(x + constants[r * WIDTH + i]) % P for i, x in enumerate(state)]
        if HALF_FULL <= r < HALF_FULL + PARTIAL_ROUNDS:
            state[0] = pow5(state[0])
        else:
            state = [pow5(x) for x in state]
        state = [sum(mds[i][j] * state[j] for j in range(WIDTH)) % P for i in range(WIDTH)]
    return state


def permute_optimized(state):
    c, m, pre_sparse, s = optimized()
    state = [(x + c[i]) % P for i, x in enumerate(state)]

    # First full rounds
    for r in range(HALF_FULL - 1):
        state = [(pow5(x) + c[(r + 1) * WIDTH + i]) % P for i, x in enumerate(state)]
        state = mix_columns(m, state)
    state = [(pow5(x) + c[HALF_FULL * WIDTH + i]) % P for i, x in enumerate(state)]
    state = mix_columns(pre_sparse, state)

    # Partial rounds
    base = (HALF_FULL + 1) * WIDTH
    for r in range(PARTIAL_ROUNDS):
        x = (pow5(state[0]) + c[base + r]) % P
        row = s[5 * r:5 * r + 5]
        s0 = (row[0] * x + row[1] * state[1] + row[2] * state[2]) % P
        state = [s0, (state[1] + row[3] * x) % P, (state[2] + row[4] * x) % P]

    # Last full rounds
    base += PARTIAL_ROUNDS
    for r in range(HALF_FULL - 1):
        state = [(pow5(x) + c[base + r * WIDTH + i]) % P for i, x in enumerate(state)]
        state = mix_columns(m, state)
    state = [pow5(x) for x in state]
    return mix_columns(m, state)


def hash_plain(left, right):
    return permute_plain([0, left % P, right % P])[0]


def hash_optimized(left, right):
    return permute_optimized([0, left % P, right % P])[0]
