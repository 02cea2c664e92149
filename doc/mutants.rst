############################
poseidon_engine mutant tally
############################

1 Tally
=======

Sign-off draws 30 mutants over all modules and 20 over the control logic and
runs the top-level testbench on each. The run recorded as route_2, and a run
of the groups lock, design, bench, mutants and coverage on the same RTL and
bench, caught 26 of 30 (bar 85%) and 18 of 20 (bar 70%), with the same draw
and verdicts. Mutants 26 and 94 are marked equivalent by the tool itself.

2 Surviving mutants
===================

The surviving mutants and the reason why each changes no output are given in
the following table.

======  =======  ============================================  ==========================================================  ============================
Mutant  Draw     Change                                        Reason                                                      Evidence
======  =======  ============================================  ==========================================================  ============================
2       all      Round-constant digit 0 gate loses its reset   The register has no reset value. It is reloaded by a        Trace comparison
                 enable                                        whole round-constant fetch before every use, because an
                                                               addition takes it only while the round constant is valid.
10      all      Read-data gate of u_bank_2_2 always open      Every reader samples the read-data register in the cycle    Trace comparison
                                                               after a read edge, where the gate is open in both
                                                               versions. Extra captures land only in cycles that no
                                                               reader samples.
16      all      Lane 0 constant done no longer needs a valid  The extra done comes at a round-constant done. The lane 0   Trace comparison, probe
                 constant tag                                  constant is then valid or loading, and the next consume
                                                               is at least 130 cycles later, after the real done.
27      all      Lane 2 longest-product compare reads an       All lanes have the same fixed product time, and lane 2      Trace comparison, coverage
                 index that does not exist                     never finishes a first product before lane 1, so the
                                                               lane 2 term never sets PERF_PRODUCT.
100     control  Lane 2 clock gate always open                 While the gate is closed no operation is in flight          Proof lane_gate, trace
                                                               (proved). Registers that load on the extra edges are        comparison
                                                               read only under valid_1 or valid_2 and are reloaded
                                                               before their valid rises.
108     control  Drain counter takes the drain branch during   The march never sequences and drains at once (proved), so   Proof bist_sequence, trace
                 sequencing                                    the drain branch cannot act while sequencing is high.       comparison
======  =======  ============================================  ==========================================================  ============================

Each reason is given in full in section 3. The trace comparison and the probe
are described in section 4.

3 Reasons
=========

3.1 Mutant 2
------------

Change: rtl/state_unit.sv:113, g_round_digit[0].u_gate enable 'digit_select | reset' becomes 'digit_select'.

The round-constant digit flops have no reset, and during a core reset the
forced-open gate only loads whatever load_word carries, so after a reset the
register holds an arbitrary value in both versions. The adder reads
round_constant only when add_b_select is ADD_B_ROUND_CONSTANT, and the
sequencer issues such an addition only from MAIN_ADD while
round_constant_valid is 1. That flag is cleared by reset and by start_now and
set only by round_constant_done, the digit 7 tag of a round-constant fetch,
whose digit 0 tag came four cycles earlier and loaded digit 0. The next fetch
starts after the consume, and its digit 0 reaches the register at the sixth
edge after the consume, while the adder has taken its operands at the second.
So digit 0 is never read with a value that the mutant changes.

3.2 Mutant 10
-------------

Change: rtl/clock_gate.sv:13, SE of u_bank_2_2.u_read_gate held at 1, so the read-data register of bank 2_2 captures at every edge.

The register is read at three places: the lane 2 constant load and the
window read-back in round_sequencer (lane_word[2] with tag_bank[3] = 2), and
the BIST compare in the wrapper (bist_fail <= bist_compare & mismatch).
A sequencer request in cycle N is registered to the wrapper at edge N+1,
enables the macro at N+2, reads it at N+3 (read_q = 1) and lands in the
read-data register at N+4, and the tag pipeline reads the word in cycle N+4
only: the constant digit flop or const_rdata_q takes it at edge N+5. The BIST
compare strobe is the same four stages behind the request. In each reading
cycle the register was loaded at an edge with read_q = 1, where the gate is
open in both versions and the macro output is the same, so the value read is
the same. Captures at other edges change the register only in cycles that
no reader samples.

3.3 Mutant 16
-------------

Change: rtl/round_sequencer.sv:395, tag_done_constant[0] becomes tag_digit[3] == 7.

Lane 0's fetch tags carry digit 7 in tag stage 3 for exactly one cycle per
fetch, and only constant and round-constant fetches reach digit 7 (an AXI
window access never runs while the engine is busy, so its digit is 0). The
mutant therefore adds a done at each round-constant done, which sets
constant_valid[0] and clears constant_loading[0]. A round-constant fetch
starts only when lane 0 does not start a constant fetch, that is while its
constant is valid or loading (lane 0's constant list ends only after the
last round constant has been fetched). If valid, the extra done changes
nothing unless a consume of that constant falls in the same cycle, since the
done takes priority. If loading, the constant reads valid up to eight cycles
before its last digit lands. Both would matter only if an ISSUE that uses
lane 0 came within about a dozen cycles of a round-constant fetch, but such
an ISSUE follows an ADD or DRAIN by a few cycles, before the round constant
fetched after that ADD is done, and the next one comes a whole product time
later. From the conversion ADD to the push, the
schedule of one compression is the same for every input (window accesses are
refused while BUSY, and the lane and adder times are fixed). Before that ADD,
the only variable waits are MAIN_LEFT and MAIN_RIGHT, and by then lane 0 has
finished both fetches and waits with its constant and round constant valid. A
probe on the unchanged RTL (workload, ready_random and queue_full runs) counted
every round-constant done: 54, 72 and 36 with the constant valid, 189, 252 and
126 with it loading, none with it idle or consumed in the same cycle, and
at least 130 cycles from such an early valid to the next consume.

3.4 Mutant 27
-------------

Change: rtl/round_sequencer.sv:988, lane 2's compare reads product_count[3] instead of product_count[2], an index that does not exist.

Every lane is the same montgomery_lane with a fixed time from start to done
(128 issue cycles and a fixed pipeline), so every finished product counts the
same value, 131 cycles in the bench. product_longest of a lane is therefore 0
before its first product ends and that value afterwards. Lane 2's first
product after a core reset is the right-leaf conversion, started in
MAIN_RIGHT after lane 1 started the left-leaf one in MAIN_LEFT. So
product_longest[1] is at least product_longest[2] in every cycle, and
PERF_PRODUCT (the maximum of the three) does not depend on the lane 2 term,
whether or not the mutant updates it. The coverage run agrees: the arm
'product_longest[2] > product_pair' at rtl/round_sequencer.sv:996 is never
taken (coverage/uncovered.txt).

3.5 Mutant 100
--------------

Change: rtl/montgomery_lane.sv:37, u_lane_2.u_clock_gate enable held at 1.

The proof tests/formal/lane_gate.sby shows that after a reset, whenever the
gate enable start | busy_q | done_q | reset is low, issuing, valid_1 and
valid_2 are all 0. At an edge that only the mutant clocks, with those at 0
and start and reset low, issuing, operation, a_words, b_words, m_digit, the
Booth selects, t_words, t_high, valid_1, valid_2, busy_q and done_q keep
their values. The registers that do load are the stage registers
(multiplicand_q, running_q, reducing_1, word_1, last_1, product_sum_q,
product_carry_q, reducing_2, word_2, last_2) and carry_word_q. carry_word_q
is cleared because carry_clear holds ~valid_2, and it is 0 in the gated
original as well, since its last open edge also had valid_2 at 0 or the last
word. The stage registers are read only through t_words, t_high, done_q and
carry_word_q, all under valid_2. After the next start they are loaded
from equal inputs at the same edge at which valid_1 (stage 1) or valid_2
(stage 2) rises. So busy, done and result are the same in every cycle.

3.6 Mutant 108
--------------

Change: rtl/bist_controller.sv:100, the 'else if (sequencing)' branch is not taken for drain_count.

The sequencing branch does not assign drain_count. In the mutant,
drain_count can only differ when sequencing and draining are both 1, where it
would take the drain branch and count down. The proof
tests/formal/bist_sequence.sby shows that after a reset, sequencing and
draining are never 1 together (reset, abort and launch clear draining, and
the branch that sets draining clears sequencing in the same edge). So
drain_count, and with it every output, is unchanged.

4 Evidence
==========

The two proofs are run from the repository root with ``tests/formal/run.sh``
(sby with abc pdr, under a second each), which prints PASS or FAIL for each
and fails on any FAIL or missing proof. Each proof was seen to fail on an
edited copy of the RTL kept outside the repository. With
``draining <= launch;`` in the reset and launch branch of
``bist_controller.sv``, ``bist_sequence`` fails at step 1. With ``busy_q``
released on ``valid_1 & last_1`` in ``montgomery_lane.sv``, ``lane_gate``
fails at step 263, about one product.

The trace comparison is not kept in the repository, because it builds on the
sign-off tool's mutated netlist. The bench was built with Verilator against
that netlist with a bound monitor that prints every ``clk`` cycle in which any
output of the engine changes (``leaf_ready``, ``digest_valid``,
``digest_data``, ``digest_index``, all AXI4-Lite outputs, ``bist_done``,
``bist_fail`` and ``scan_out``). Each of the 10 bench runs was run with no
mutant and with each of mutants 2, 10, 16, 27, 100 and 108, from the all-ones
start that the tool uses and from a random start. Every survivor's trace is
identical to the unmutated one in all 20 runs (12,420 output changes in the
workload run). As a control, caught mutant 30 changes the trace in 5 of the 10
runs from each start. Mutants 2, 10, 16 and 27 rest on the reasons above and
this comparison, not on a proof.
