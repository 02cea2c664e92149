# ============================================================================
# montgomery.py
# Lane multiplier and engine arithmetic in issue order
# ============================================================================

from model.poseidon_params import (
    HALF_FULL,
    P,
    PARTIAL_ROUNDS,
    R,
    R2,
    WIDTH,
    optimized,
    to_montgomery,
)

DIGIT_BITS = 32
DIGITS = 8
DIGIT_MASK = (1 << DIGIT_BITS) - 1
TWO_P = 2 * P


class LaneOverflow(ArithmeticError):
    pass


def digits(x):
    return [(x >> (DIGIT_BITS * i)) & DIGIT_MASK for i in range(DIGITS)]


# ============================================================================
# CIOS Montgomery product
# ============================================================================

def mont_mul(a, b, check_contract=True):
    """Word-serial CIOS product t = (a*b + m*p) / R, no final subtraction.

    The running value t is held in eight digits. A ninth digit exists only
    inside an outer step and must be zero at its end, otherwise LaneOverflow
    is raised.
    """
    if check_contract:
        assert 0 <= a < TWO_P, "operand A outside [0, 2p)"
        assert 0 <= b < R, "operand B outside [0, 2^256)"
        assert a * b < P * R, "A*B not below p*R"

    a_digits = digits(a)
    p_digits = digits(P)
    t = [0] * (DIGITS + 2)

    for i, b_digit in enumerate(digits(b)):
        # Multiply-accumulate a * b[i]
        carry = 0
        for j in range(DIGITS):
            total = t[j] + a_digits[j] * b_digit + carry
            t[j] = total & DIGIT_MASK
            carry = total >> DIGIT_BITS
        total = t[DIGITS] + carry
        t[DIGITS] = total & DIGIT_MASK
        t[DIGITS + 1] = total >> DIGIT_BITS

        # Reduce by m * p, dropping the zero low digit
        m = -(t[0] + (t[0] << 28)) & DIGIT_MASK
        total = t[0] + m * p_digits[0]
        assert total & DIGIT_MASK == 0
        carry = total >> DIGIT_BITS
        for j in range(1, DIGITS):
            total = t[j] + m * p_digits[j] + carry
            t[j - 1] = total & DIGIT_MASK
            carry = total >> DIGIT_BITS
        total = t[DIGITS] + carry
        t[DIGITS - 1] = total & DIGIT_MASK
        t[DIGITS] = t[DIGITS + 1] + (total >> DIGIT_BITS)
        t[DIGITS + 1] = 0

        if t[DIGITS]:
            raise LaneOverflow(f"running value exceeds 256 bits after outer step {i}")

    result = sum(t[j] << (DIGIT_BITS * j) for j in range(DIGITS))
    if check_contract:
        assert result < TWO_P, "product outside [0, 2p)"
    return result


def mod_add(a, b):
    assert 0 <= a < TWO_P and 0 <= b < TWO_P, "adder operand outside [0, 2p)"
    total = a + b
    if total >= TWO_P:
        total -= TWO_P
    return total


def final_reduce(x):
    assert 0 <= x <= P, "out-converted digest above p"
    return x - P if x >= P else x


# ============================================================================
# Engine arithmetic
# ============================================================================

def montgomery_constants():
    c, m, pre_sparse, s = optimized()
    return (
        [to_montgomery(x) for x in c],
        [[to_montgomery(x) for x in row] for row in m],
        [[to_montgomery(x) for x in row] for row in pre_sparse],
        [to_montgomery(x) for x in s],
    )


class Engine:
    """Compression in the sequencer's order, with every product on its lane."""

    def __init__(self, constants=None, r2=R2):
        if constants is None:
            constants = montgomery_constants()
        self.c, self.m, self.pre_sparse, self.s = constants
        self.r2 = r2
        self.trace = []
        self.additions = []

    def product(self, lane, a, b):
        result = mont_mul(a, b)
        self.trace.append((lane, a, b, result))
        return result

    def add(self, lane, a, b):
        result = mod_add(a, b)
        self.additions.append((lane, a, b, result))
        return result

    def pow5(self, lane, x):
        square = self.product(lane, x, x)
        fourth = self.product(lane, square, square)
        return self.product(lane, fourth, x)

    def mix(self, matrix, state):
        out = []
        for lane in range(WIDTH):
            terms = [self.product(lane, matrix[j][lane], state[j]) for j in range(WIDTH)]
            out.append(self.add(lane, self.add(lane, terms[0], terms[1]), terms[2]))
        return out

    def full_round(self, state, constants, matrix):
        state = [self.pow5(lane, x) for lane, x in enumerate(state)]
        if constants is not None:
            state = [self.add(lane, x, k) for lane, (x, k) in enumerate(zip(state, constants))]
        return self.mix(matrix, state)

    def compress(self, left, right):
        self.trace = []
        self.additions = []
        c, m, s = self.c, self.m, self.s

        # Leaf conversion on lanes 1 and 2
        state = [0, self.product(1, self.r2, left), self.product(2, self.r2, right)]
        state = [self.add(i, x, c[i]) for i, x in enumerate(state)]

        for r in range(HALF_FULL - 1):
            state = self.full_round(state, c[(r + 1) * WIDTH:(r + 2) * WIDTH], m)
        state = self.full_round(state, c[HALF_FULL * WIDTH:(HALF_FULL + 1) * WIDTH], self.pre_sparse)

        # Partial rounds: lane 0 carries the S-box chain, lanes 1 and 2 the side products
        base = (HALF_FULL + 1) * WIDTH
        for r in range(PARTIAL_ROUNDS):
            row = s[5 * r:5 * r + 5]
            square = self.product(0, state[0], state[0])
            side1 = self.product(1, row[1], state[1])
            fourth = self.product(0, square, square)
            side2 = self.product(2, row[2], state[2])
            x = self.add(0, self.product(0, fourth, state[0]), c[base + r])
            s0 = self.add(0, self.add(0, self.product(0, row[0], x), side1), side2)
            s1 = self.add(1, state[1], self.product(1, row[3], x))
            s2 = self.add(2, state[2], self.product(2, row[4], x))
            state = [s0, s1, s2]

        base += PARTIAL_ROUNDS
        for r in range(HALF_FULL - 1):
            state = self.full_round(state, c[base + r * WIDTH:base + (r + 1) * WIDTH], m)
        state = self.full_round(state, None, m)

        for x in state:
            assert 0 <= x < TWO_P

        # Out-conversion on lane 0, then the egress reduction
        return final_reduce(self.product(0, state[0], 1))


def compress(left, right):
    return Engine().compress(left, right)
