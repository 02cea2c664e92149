# ============================================================================
# schedule.py
# Product schedule, cycle counts and bank capacity
# ============================================================================

from model.poseidon_params import HALF_FULL, PARTIAL_ROUNDS, WIDTH

PRODUCT_CYCLES_PLAN = 136
PRODUCT_CYCLES_BOUND = 150
COMPRESSION_BOUND = 45_000

# Each product time also pays for up to two pipelined modular additions
# (2 cycles each), the state write, the operand bus register and the lane
# start. Constant fetches run under the previous product and cost nothing.
ALLOWANCE_PER_PRODUCT_TIME = 8

# Queue read latency and pop on entry, final reduction and hand-off on exit
ALLOWANCE_PER_COMPRESSION = 16

BANKS_PER_LANE = 5
BANK_WORDS = 256
WORDS_PER_ELEMENT = 8
IMAGE_ELEMENTS = (144, 121, 121)
IMAGE_WORDS = sum(IMAGE_ELEMENTS) * WORDS_PER_ELEMENT
QUEUE_MACROS = 5
SPEC_MACROS = 20

MARCH_OPERATIONS = 10
MARCH_BACKGROUNDS = 4
MARCH_ADDRESSES = 256
BIST_BOUND = 29_999


# ============================================================================
# Product graph of one compression
# ============================================================================

class Graph:
    """Products of one compression with their operand dependencies.

    A value is the set of products whose results it needs. Additions join
    these sets and cost no product time.
    """

    def __init__(self):
        self.deps = []
        self.group = []
        self.current = 0

    def product(self, a, b):
        self.deps.append(a | b)
        self.group.append(self.current)
        return frozenset([len(self.deps) - 1])

    def pow5(self, x):
        square = self.product(x, x)
        fourth = self.product(square, square)
        return self.product(fourth, x)

    def full_round(self, state):
        state = [self.pow5(x) for x in state]
        return [
            frozenset().union(*(self.product(frozenset(), state[j]) for j in range(WIDTH)))
            for _ in range(WIDTH)
        ]


def compression_graph():
    graph = Graph()
    none = frozenset()

    state = [none, graph.product(none, none), graph.product(none, none)]

    for _ in range(HALF_FULL):
        graph.current += 1
        state = graph.full_round(state)

    for _ in range(PARTIAL_ROUNDS):
        graph.current += 1
        side1 = graph.product(none, state[1])
        side2 = graph.product(none, state[2])
        x = graph.pow5(state[0])
        state = [
            graph.product(none, x) | side1 | side2,
            state[1] | graph.product(none, x),
            state[2] | graph.product(none, x),
        ]

    for _ in range(HALF_FULL):
        graph.current += 1
        state = graph.full_round(state)

    graph.current += 1
    graph.product(state[0], none)
    return graph


# ============================================================================
# List scheduling
# ============================================================================

def list_schedule(deps, lanes):
    """Unit-time list schedule, longest remaining path first. Returns length."""
    count = len(deps)
    users = [[] for _ in range(count)]
    for node, before in enumerate(deps):
        for d in before:
            users[d].append(node)

    height = [1] * count
    for node in reversed(range(count)):
        for user in users[node]:
            height[node] = max(height[node], height[user] + 1)

    waiting = [len(before) for before in deps]
    ready = [n for n in range(count) if waiting[n] == 0]
    done = 0
    slots = 0
    while done < count:
        ready.sort(key=lambda n: (-height[n], n))
        issued, ready = ready[:lanes], ready[lanes:]
        for node in issued:
            for user in users[node]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        done += len(issued)
        slots += 1
    return slots


def round_times(lanes):
    """Product times of each step (conversion, rounds, out-conversion) when
    the sequencer finishes one step before the next starts."""
    graph = compression_graph()
    times = []
    for group in range(graph.current + 1):
        members = [n for n, g in enumerate(graph.group) if g == group]
        index = {n: i for i, n in enumerate(members)}
        local = [frozenset(index[d] for d in graph.deps[n] if d in index) for n in members]
        times.append(list_schedule(local, lanes))
    return times


def product_times(lanes, overlap_rounds=False):
    """Product times of one compression.

    With overlap this is one list schedule of the whole graph, which starts a
    product as soon as its operands exist, to show what overlapping rounds
    could gain.
    """
    if overlap_rounds:
        return list_schedule(compression_graph().deps, lanes)
    return sum(round_times(lanes))


def compression_cycles(times, product_cycles):
    return times * (product_cycles + ALLOWANCE_PER_PRODUCT_TIME) + ALLOWANCE_PER_COMPRESSION


def bank_words(lanes):
    return lanes * BANKS_PER_LANE * BANK_WORDS


def lanes_fit(lanes):
    if bank_words(lanes) < IMAGE_WORDS:
        return False
    per_lane = BANKS_PER_LANE * BANK_WORDS
    return all(e * WORDS_PER_ELEMENT <= per_lane for e in IMAGE_ELEMENTS[:lanes])


def bist_cycles():
    return MARCH_OPERATIONS * MARCH_BACKGROUNDS * MARCH_ADDRESSES


# ============================================================================
# Report
# ============================================================================

def report():
    header = (
        f"{'lanes':>5}  {'sequenced':>9}  {'@136':>7}  {'@150':>7}"
        f"  {'overlap':>7}  {'@136':>7}  {'@150':>7}  {'bank words':>10}  {'macros':>6}  {'fits':>4}"
    )
    lines = [
        f"Products per compression: {len(compression_graph().deps)}",
        f"Allowance: {ALLOWANCE_PER_PRODUCT_TIME} cycles per product time,"
        f" {ALLOWANCE_PER_COMPRESSION} per compression",
        "Sequenced: rounds back to back. Overlap: one list schedule across all rounds.",
        "",
        header,
    ]
    for lanes in (2, 3, 4):
        sequenced = product_times(lanes)
        overlap = product_times(lanes, overlap_rounds=True)
        lines.append(
            f"{lanes:>5}  {sequenced:>9}"
            f"  {compression_cycles(sequenced, PRODUCT_CYCLES_PLAN):>7,}"
            f"  {compression_cycles(sequenced, PRODUCT_CYCLES_BOUND):>7,}"
            f"  {overlap:>7}"
            f"  {compression_cycles(overlap, PRODUCT_CYCLES_PLAN):>7,}"
            f"  {compression_cycles(overlap, PRODUCT_CYCLES_BOUND):>7,}"
            f"  {bank_words(lanes):>10,}  {lanes * BANKS_PER_LANE + QUEUE_MACROS:>6}"
            f"  {'yes' if lanes_fit(lanes) else 'no':>4}"
        )

    steps = round_times(3)
    partial_four = round_times(4)[1 + HALF_FULL]
    lines += [
        "",
        f"Three lanes: {steps[0]} + {2 * HALF_FULL} x {steps[1]} + {PARTIAL_ROUNDS} x {steps[1 + HALF_FULL]}"
        f" + {steps[-1]} = {sum(steps)} product times",
        f"Compression bound: {COMPRESSION_BOUND:,} cycles",
        f"Image: {sum(IMAGE_ELEMENTS)} elements, {IMAGE_WORDS:,} words"
        f" (lanes {IMAGE_ELEMENTS[0]}/{IMAGE_ELEMENTS[1]}/{IMAGE_ELEMENTS[2]} elements)",
        f"Two lanes: {bank_words(2):,} bank words < {IMAGE_WORDS:,}, so the image does not fit",
        f"Four lanes: a partial round stays at {partial_four} product times (x^2, x^4, x^5, S0*x),"
        f" and {4 * BANKS_PER_LANE + QUEUE_MACROS} macros against {SPEC_MACROS}",
        f"BIST March C-: {MARCH_OPERATIONS}N x {MARCH_BACKGROUNDS} backgrounds, N = {MARCH_ADDRESSES}:"
        f" {bist_cycles():,} cycles (bound {BIST_BOUND:,})",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    print(report())
