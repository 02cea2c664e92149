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
On the RTL of commit 6253ec2, whose BIST controller starts no march inside
a core reset, and with the bench run bist_reset_exit added, a run of the
same groups drew the same mutants and caught 26 of 30 and 18 of 20 again,
with the same six survivors.

2 Surviving mutants
===================

The surviving mutants, the reason why each would change no output, and the
evidence are given in the following table.

======  =======  ============================================  ==========================================================  ============================
Mutant  Draw     Change                                        Reason                                                      Evidence
======  =======  ============================================  ==========================================================  ============================
2       all      Round-constant digit 0 gate loses its reset   The register has no reset value. After a reset the mutant   Proof round_constant_reset,
                 enable                                        can hold other values in digit 0 and in the adder, state    trace comparison
                                                               and accumulator registers fed from it, but no lane reads
                                                               one of them before an addition has rewritten it (proved).
10      all      Read-data gate of u_bank_2_2 always open      Every sequencer read of the register follows a read edge,   Proofs bank_read_gate,
                                                               where the gate is open in both versions, and every BIST     bank_read_reload and
                                                               compare in the collar sees the same word in both (proved,   bank_read_compare, trace
                                                               on the BIST controller that starts no march inside a        comparison
                                                               core reset).
16      all      Lane 0 constant done no longer needs a valid  The extra done comes at a round-constant done. The lane 0   Proof constant_done, trace
                 constant tag                                  constant is then valid or loading, and the next consume     comparison, probe
                                                               is at least 130 cycles later, after the real done
                                                               (proved).
27      all      Lane 2 longest-product compare reads an       All lanes take 131 cycles from start to done, and lane 2    Proof product_longest, trace
                 index that does not exist                     never finishes a first product before lane 1, so the        comparison, coverage
                                                               lane 2 term never sets PERF_PRODUCT (proved).
100     control  Lane 2 clock gate always open                 While the gate is closed no operation is in flight          Proof lane_gate, trace
                                                               (proved). Registers that load on the extra edges are        comparison
                                                               read only under valid_1 or valid_2 and are reloaded
                                                               before their valid rises.
108     control  Drain counter takes the drain branch during   The march never sequences and drains at once (proved), so   Proof bist_sequence, trace
                 sequencing                                    the drain branch cannot act while sequencing is high.       comparison
======  =======  ============================================  ==========================================================  ============================

Each reason is given in full in section 3. The proofs, the trace comparison
and the probe are described in section 4.

3 Reasons
=========

3.1 Mutant 2
------------

Change: rtl/state_unit.sv:113, g_round_digit[0].u_gate enable 'digit_select | reset' becomes 'digit_select'.

The round-constant digit flops have no reset. During a core reset the
original loads load_word into digit 0 at every edge, while the mutant keeps
the old value, so after a reset the two can differ. The difference does not
stay in digit 0. add_b_select resets to the round-constant code, and the
adder's operand stage, its sum stage, the state and the accumulators all open
their gates with reset, so the mutant can also leave other values in each of
them.

The proof tests/formal/round_constant_reset.sby runs the round sequencer with
one state unit and keeps a flag for each of these registers that is set where
the mutant may hold another value. The digit 0 flag is set at a reset edge
and cleared when a round-constant tag loads digit 0. Every other flag follows
its register's own gate enable in the state unit and takes the flag of the
register that it loads from: the operand stage takes that of add_b, the sum
stage that of the operand stage, and the state and accumulators that of the
sum. The proof shows that after a reset no lane starts with a state operand
whose flag is set. A lane reads the state unit only in its start cycle, and
constants, lane results and the leaf are the same in both versions, so every
lane and every output sees the same values. Lane done, the leaf head, RUN,
digest_ready and the window requests are free inputs, which covers any lane
and port timing. The state unit's clock gates are modelled open
(tests/formal/icg_open.sv), which is sound because the claim reads only gate
enables and the adder's valid and tag flops, which run on the ungated clock.
The earlier argument, that an addition takes the round constant only after a
fetch has reloaded digit 0, is covered too, since such an addition would mark
the operand stage and then the register that it writes.

3.2 Mutant 10
-------------

Change: rtl/clock_gate.sv:13, SE of u_bank_2_2.u_read_gate held at 1, so the read-data register of bank 2_2 captures at every edge.

The register is read at three places: the lane 2 constant load and the
window read-back in round_sequencer (lane_word[2] with tag_bank[3] = 2), and
the BIST compare in the wrapper (bist_fail <= bist_compare & mismatch). The
checks below compare the original wrapper with a copy whose read gate latch
is tied to 1, and feed both macro read ports from one free word. The scan
pins are held at 0, as in func and bist.

* tests/formal/bank_read_gate.sby runs the round sequencer, the BIST
  controller and both wrappers with free sequencer inputs. It proves that in
  every cycle in which a lane 2 constant digit from tag bank 2 or a window
  read of that bank is taken, both read-data registers hold the same word.
* tests/formal/bank_read_reload.sby covers the state unit's loads at a reset
  edge, where every constant digit takes the bank that tag stage 3 names. That
  is bank 2_2 only at the first edge of a reset. It proves that after a reset
  lane 2 starts with its constant register only once tags have loaded all
  eight digits.
* tests/formal/bank_read_compare.sby runs the BIST controller and both
  wrappers with a free functional port. It fails at step 525, about 262
  cycles.

In the counterexample a core reset ends in the same cycle as the hold of
bist_mode. The controller's reset and launch branch then sets sequencing,
while running and bist_active stay 0, so a march runs that drives no collar
but still sends its compare strobes. A collar loads bist_fail at every edge at
which a functional request opens its access gate, comparing the read-data
register with the expected pattern. The mutant's register then holds the
macro output of the last edge and the original's the word of the last read,
so their bist_fail differ. When bist_mode rises again, the new march samples
the collars in its first cycle. A variant of the check kept outside the
repository, with a result controller for each wrapper and bist_hold changing
only on ctrl_clk edges, ends with bit 12 of BIST_FAIL_MAP set in the mutant
only.

Mutant 10 was therefore not equivalent on the RTL frozen at commit 681de91. The testbench run bist_reset_exit
takes the engine through that sequence from the ports: the core reset ends as
the hold of bist_mode ends, window accesses reach bank 2_2 while the stray
march runs, and bist_mode then rises again. It fails on the unmutated RTL as
well, because the stray march leaves a failing compare in the collar of bank
2_2 and the next march reports FAIL with FIRST_FAIL 12, where the interface
document (section 10) gives clear results. The run gives the same errors with
the mutant, so it does not tell the two apart. On a copy of the RTL whose BIST
controller does not launch inside a reset, the run passes with and without
the mutant.

Commit 6253ec2 changes the BIST controller so that no march starts while the
core reset is held (``launch`` is gated by ``reset``), with the failing run as
its reason. The run bist_reset_exit then passes and joins the sign-off bench
list. On the changed RTL, bank_read_compare passes (abc pdr, 2 s): no march
runs with ``bist_active`` low, a collar compares only the words of its own
march's reads, and the two versions' ``bist_fail`` agree in every cycle. With
the three proofs, mutant 10 is equivalent at the ports and registers that a
read of bank 2_2 reaches.

3.3 Mutant 16
-------------

Change: rtl/round_sequencer.sv:395, tag_done_constant[0] becomes tag_digit[3] == 7.

Lane 0's fetch tags carry digit 7 in tag stage 3 for exactly one cycle per
fetch, and only constant and round-constant fetches reach digit 7 (a window
access runs only while the engine is idle, so its digit is 0). The mutant
therefore adds a done at each round-constant done. The done is read only by
constant_valid[0] and constant_loading[0], so the extra done can set the first
and clear the second. A round-constant fetch starts only when lane 0 does not
start a constant fetch, that is while its constant is valid or loading, since
lane 0's list ends only after the last round constant has been fetched. If it
is valid, the extra done changes nothing unless a consume of that constant
falls in the same cycle, since the done takes priority. If it is loading, the
constant reads valid up to eight cycles before its last digit lands. Both
would matter only if an ISSUE that uses lane 0 came within about a dozen
cycles of a round-constant done. A round-constant fetch starts at most nine
cycles after the ADD that consumed the previous one, or after the compression
start. The ISSUE that follows such an ADD comes five cycles after it, before
the done, and the next ISSUE comes a whole product (131 cycles) later. A probe
on the unchanged RTL (workload, ready_random and queue_full runs) counted
every round-constant done: 54, 72 and 36 with the constant valid, 189, 252 and
126 with it loading, none with it idle or consumed in the same cycle, and at
least 130 cycles from such an early valid to the next consume.

The proof tests/formal/constant_done.sby runs the unchanged sequencer with
the three lanes (gates open, operands out of the cone), the state unit's
adder valid stages for the drain, and free port inputs. A shadow in the check
follows the mutant's constant_valid[0] and constant_loading[0], using the
mutated done. The claims are that, from the first reset edge on, the lane 0
fetch start and every start decision computed with the shadow equal those of
the sequencer. These two are the only logic that reads the two registers, so
in every cycle the mutant loads the same value as the original into every
other register, and every sequencer output is the same. The bank address and
write data registers have no reset, but each is loaded by the request that
the bank sees in the next cycle.

The claims close by k-induction (smtbmc yices, depth 6). No sum wider than
eight bits is left in the cone, because the lane and adder data paths drive
no claim. The same check with smtbmc z3 also passes, in about 6 minutes, and
is not in the default list for its time. The invariants that make the claims inductive are the following.

* Lane timing as in section 3.4. A lane of the last start decision is
  pending exactly as long as the cycles since that decision are at most 131,
  so an ISSUE, ADD, DRAIN or PUSH comes at least 132 cycles after it.
* Fetch timing. A constant fetch of lanes 1 and 2 starts in the cycle after
  its consume, and one of lane 0 at most eight cycles after it, behind a
  round-constant fetch. A fetch runs eight cycles in the engine and four in
  the tags, and constant_loading and round_constant_loading are set exactly
  while the fetch is in the engine or its last digit is in a tag stage. So no
  fetch is loading at an ISSUE.
* Round-constant timing. A round-constant fetch starts at most nine cycles
  after the consume or the compression start. The drain after a
  round-constant ADD lasts four cycles, so an ISSUE that meets a
  round-constant fetch comes at most five cycles after the consume, and the
  fetch's done at least twelve cycles after it.
* Schedule counts. The round-constant count and lane 0's cursor position
  equal the number consumed by the schedule up to its stage, round, step and
  add count, plus one while one is valid or loading. So no round constant is
  loading once lane 0 has started its last fetch.

A miter of the original sequencer against a copy whose
tag_done_constant[0] was replaced, with every sequencer output compared,
did not close under abc pdr in 21 minutes, and neither did a second run with
the outputs merged and dc2 and scorr ahead of pdr (stopped at frame 148). The
check above took its place.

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

The proof tests/formal/product_longest.sby runs the round sequencer with the
three lanes, their gates open (which gives the same busy and done, section
3.5), and free port inputs. The check models the mutant's register: it loads
the lane 2 product count at a lane 2 done in any cycle that a free bit
allows, which covers every outcome of the compare with the missing element.
The proof shows that the mutant's maximum and the original's product_maximum
are equal in every cycle after a reset, so PERF_PRODUCT is the same. It
closes by k-induction (smtbmc z3, depth 3) with invariants that tie each
lane's operation count to the sequencer's product count (131 at done), keep
every longest value at 0 or 131, and keep lane 1 ahead of lane 2 while no
lane 0 or 1 product has ended.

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

The proofs are run from the repository root with ``tests/formal/run.sh``,
which prints PASS or FAIL for each and fails on any FAIL or missing proof. Its
default list holds all eight proofs. Every check starts its flops anywhere and
makes its claim from the first reset edge on.
The results and run times on this machine, on the RTL of commit 6253ec2,
are listed in the following table; the machine was running a detailed
route on 12 threads at the time.

======================  ======  ==========================  ============  =====================
Proof                   Mutant  Engine                      Time          Result
======================  ======  ==========================  ============  =====================
bist_sequence           108     abc pdr                     1 s           Pass
lane_gate               100     abc pdr, two clock phases   2 s           Pass
product_longest         27      smtbmc z3, k-induction      7 s           Pass
round_constant_reset    2       abc pdr, aigsmt z3          69 to 96 s    Pass
bank_read_reload        10      abc pdr                     13 s          Pass
bank_read_gate          10      abc pdr, two clock phases   86 s          Pass
bank_read_compare       10      abc pdr, two clock phases   2 s           Pass
constant_done           16      smtbmc yices, k-induction   84 s          Pass
======================  ======  ==========================  ============  =====================

abc's pdr gives up on an output after a time and retries it later, so its
run time depends on the load of the machine. round_constant_reset first ran
abc with dc2 and scorr ahead of pdr. That script took between 33 s and over
50 minutes: a run beside a clock-tree stage and three trial runs (some 25
threads on 15 cores) was stopped after 50 minutes. A CI trial on an
otherwise idle machine was stopped after 40 minutes in it, while two
copies of the same script beside it took 2 and 4 minutes. The proof now runs
plain pdr, with z3 for the trace. Four runs passed in 69 to 96 s, side by
side on an otherwise idle machine, and the edited copy below failed with
it at step 58.

A check with two clock phases toggles ``clk`` at every solver step, so that
the latch in each clock gate is modelled, and its steps are half cycles.
Each passing proof was seen to fail on an edited copy of the RTL kept outside
the repository, as listed in the following table.

======================  ==================================================================  ===============================
Proof                   Edit of the copy                                                    Result
======================  ==================================================================  ===============================
bist_sequence           ``draining <= launch;`` in the reset and launch branch of           Fails at step 1
                        ``bist_controller.sv``
lane_gate               ``busy_q`` released on ``valid_1 & last_1`` in                      Fails at step 263, about one
                        ``montgomery_lane.sv``                                              product
product_longest         Lane 2's product count starts at 2 instead of 1 in                  Induction fails. abc bmc3 on
                        ``round_sequencer.sv``                                              the claim alone fails at step
                                                                                            149
round_constant_reset    The first digit of a round-constant fetch is tagged as a constant   Fails at step 58 (step 54
                                                                                            with dc2 and scorr)
                        (``fetch_kind`` without ``start_round_constant``)
bank_read_reload        The fetch engine starts at digit 2 and skips digit 1                Fails at step 16
bank_read_gate          The read gate of ``sram_256x32.sv`` opens on ``ce_q`` instead of    Fails at step 13
                        ``read_q``
bank_read_compare       The BIST controller of the RTL frozen at commit 681de91, which      Fails at step 525, about 262
                        launches a march inside a core reset                                cycles
constant_done           The mutant's change, ``tag_done_constant[0]`` set to                Induction fails where a
                        ``tag_digit[3] == 7`` in ``round_sequencer.sv``                     round-constant done clears
                                                                                            constant_loading[0] during a
                                                                                            lane 0 fetch
constant_done           Lanes of 4 operations instead of 128 in ``montgomery_lane.sv``      abc bmc3 fails at step 131 on
                        (7-cycle product, run with PRODUCT_TIME 7), head valid and digest   the start decision claim
                        ready held, no window access
======================  ==================================================================  ===============================

On the same copy with short lanes, the earlier miter of section 3.3, run
from outside the repository, finds a different lane_start at step 132 and
passes 200 steps without the mutant, so that failure is the mutant's own
effect.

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
runs from each start. For mutant 10 the comparison shows only that
no bench run reaches the case in section 3.2.
