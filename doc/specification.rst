#############################
poseidon_engine specification
#############################

1 Design
========

The Poseidon engine hashes pairs of BN254 scalar-field elements into the nodes
of a Merkle tree. Leaves arrive on the west edge with a 16-bit tree index and
wait in a 256-leaf queue. The engine takes them two at a time in arrival order,
the first as the left input and the second as the right, and sends each digest
out on the east edge with the index of its left leaf. The round constants and
matrices are kept in fifteen SRAM banks, which software loads over AXI4-Lite
while the engine is stopped. The prover die carries eight engines, one for each
commitment stream.

The block is one flat level in ASAP7. It runs at 1.067 GHz (937 ps), the clock
of the LPDDR5X controller, and digests reach memory without a clock crossing.
It contains 20 SRAM macros and about 81,000 placed standard cells. The
ports, registers and reset behaviour are specified in the interface
specification.

2 Function and parameter set
============================

The engine computes width-three Poseidon over the BN254 scalar field with the
parameter set that circomlib uses. This is the instance of "POSEIDON: A New Hash
Function for Zero-Knowledge Proof Systems" for a 254-bit prime field with the
x^5 S-box, from the section on concrete instantiations, and its round constants
and MDS matrix come from the Grain LFSR procedure of the same paper. The partial
rounds are computed in the sparse-matrix form of the paper's appendix on
efficient implementation, with the constants folded as circomlib stores them.
The parameters are given in the following table.

================  ================================================================================
Parameter         Value
================  ================================================================================
Field modulus p   BN254 r = 0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001
                  (254 bits, carried in 256)
State width       t = 3
S-box             x^5
Full rounds       8, four before and four after the partial rounds
Partial rounds    57
Constants         C[81], M[3][3], P[3][3], S[57 × 5] in the sparse form
Initial state     [0, left, right]
Digest            state[0] after the permutation
================  ================================================================================

A leaf of value p or more is hashed as its residue mod p. The digest is
canonical (below p) and in plain form. As a check value, Poseidon(1, 2) is
0x115cc0f5e7d690413df64c6b9662e9cf2a3617f2743245519e19607a4417189a, which the
reference model reproduces.

3 Schedule
==========

The round sequencer computes the permutation in the order below. The
arrays C, M, P and S are held in Montgomery form. A mix with a matrix X
computes new_s[i] = sum over j of X[j][i] × s[j], and output i uses column i.

.. code-block:: text

   state = [0, left, right]
   state[i] += C[i]
   for r in 0 .. 2:
       state = pow5(state)
       state[i] += C[(r + 1) * 3 + i]
       state = M-mix(state)
   state = pow5(state)
   state[i] += C[12 + i]
   state = P-mix(state)
   for r in 0 .. 56:
       x   = pow5(state[0]) + C[15 + r]
       s0' = S[5r] * x + S[5r + 1] * s1 + S[5r + 2] * s2
       s1' = s1 + S[5r + 3] * x
       s2' = s2 + S[5r + 4] * x
   for r in 0 .. 2:
       state = pow5(state)
       state[i] += C[72 + 3r + i]
       state = M-mix(state)
   state = pow5(state)
   state = M-mix(state)
   digest = state[0]

The last full round adds no constant. A product time is the time of one
Montgomery product, and the three lanes start the products of one product time
together. Lane i computes S-box i and column i of M and P in the full rounds.
The products of each step are assigned to the lanes as in the following table.

==========================  ======================  ================  ================  =====
Step                        Lane 0                  Lane 1            Lane 2            Times
==========================  ======================  ================  ================  =====
Leaf conversion             idle                    R^2 mod p × left  R^2 mod p ×       1
                                                                      right
Full round S-box            x^2, x^4, x^5 of s0     x^2, x^4, x^5 of  x^2, x^4, x^5 of  3
                                                    s1                s2
Full round mix              M[j][0] × s[j], j = 0   M[j][1] × s[j]    M[j][2] × s[j]    3
                            to 2
Partial round, first part   x^2, x^4, x^5 = x^4 ×   S[5r+1] × s1      S[5r+2] × s2      3
                            x of s0
Partial round, second part  S[5r] × x               S[5r+3] × x       S[5r+4] × x       1
Digest conversion           s0 × 1                  idle              idle              1
==========================  ======================  ================  ================  =====

One compression takes 1 + 8 × 6 + 57 × 4 + 1 = 278 product times. The fourth
full round mixes with P instead of M. Round-constant additions and the sums of
products go to the adder of the state unit, which is pipelined and accepts one
addition a cycle. Each partial round waits on the serial chain x^2, x^4, x^5 of
lane 0, and this chain sets the compression time.

4 Montgomery arithmetic
=======================

Each element inside the engine is kept in Montgomery form with R = 2^256 and
lies in [0, 2p). Because 4p < 2^256, sums and products stay within 256 bits
without a full reduction, and only the digest is made canonical, in the egress.

A lane computes MontMul(A, B) = (A × B + M × p) / R by CIOS with 32-bit digits.
It takes the eight digits b[i] of B, one per outer step, and runs over the
digits of A within each step. Because p = 1 − 2^28 mod 2^32, the constant
n' = −p^−1 mod 2^32 is 0xEFFFFFFF and the reduction digit is
m = −(t0 + (t0 << 28)) mod 2^32, which needs no multiplier cycle. There is no
final subtraction.

The lane contract is A < 2p and B < 2^256 with A × B < p × R, and under it the
result is below 2p. The running value of a step stays below A + p, which is
why the operand bounded by 2p must be A. The operands and result bound of each use are
given in the following table.

=========================  ======================  ========================  ============================================
Use                        Operand A               Operand B                 Result
=========================  ======================  ========================  ============================================
Product of stored values   value < 2p              value < 2p                < 2p, because A × B < 4p^2 < p × R
Leaf conversion            R^2 mod p, plain, < p   leaf, any 256-bit value   < 2p, congruent to leaf × R
Digest conversion          s0 < 2p                 1                         at most p, because (2p + R × p) / R < p + 1
Modular addition           a < 2p                  b < 2p                    a + b, less 2p when it reaches 2p, < 2p
=========================  ======================  ========================  ============================================

R^2 mod p is 0x0216d0b17f4e44a58c49833d53bb808553fe3ab1e35c59e31bb8e645ae216da7.
The egress subtracts p from a digest equal to p, which is the only
non-canonical value the digest conversion can give. With the leaf as operand A
instead, a leaf near 2^256 would carry the running value past 256 bits.

5 Units and sizes
=================

The engine has six units. Their sizes in the following table are first
estimates for three lanes and will be replaced by the trial-synthesis count.

======================  ======================================  ==============================================  =========  =========
Unit                    Module                                  Contents                                        Cells      Flops
======================  ======================================  ==============================================  =========  =========
Leaf ingress and queue  ``leaf_ingress``                        West input registers, queue pointers, pair      3,000      1,200
                                                                read
Round sequencer         ``round_sequencer``                     Round and step counters, schedule, constant     3,000      300
                                                                addresses, lane and adder issue, constant
                                                                access path
Multiplier lanes        ``montgomery_lane``                     Three lanes, each with a 32 × 32 multiplier,    3 × 7,000  3 × 1,400
                                                                accumulator and operand registers
State unit              ``state_unit``                          s0, s1, s2, held products, two-stage 256-bit    9,000      2,000
                                                                modular adder, operand buses
Digest egress           ``digest_egress``                       Final reduction, two-entry buffer, east output  2,500      800
                                                                registers
Control and BIST        ``control_regs``, ``bist_controller``   AXI4-Lite slave, registers, constant            4,500      900
                                                                handshake, march controller
Total                                                                                                           43,000     9,400
======================  ======================================  ==============================================  =========  =========

Cell-level objects sit in wrappers: ``sram_256x32`` and ``sram_256x64``
(macro, input register, read-data register, BIST collar), ``clock_gate``
(``ICGx1_ASAP7_75t_R``) and ``reset_sync``. The 20 SRAM wrappers are
instances of the top level, not of the units above, and their cells sit in
the pin channels of their macros. Hold repair at the 968 macro input
pins and on the scan paths, the clock trees and repair add about 12,300 cells
(run route_1). No logic is added or removed to reach a size.

The first synthesis counted 68,724 cells with 10,797 flops, macros included
(first-cut run, on a working copy of the RTL). The state unit alone has 23,615
cells and 3,336 flops, because it holds the three state elements, three
accumulators, three lane constants, the round constant and the adder
pipeline, each 256 bits wide, with their operand muxes. Each lane has 10,028
cells and 1,183 flops.

The planned size is corrected to about 81,000 placed standard cells. The
first routing run (route_1) counted 80,779 standard cells after global
routing, 1.62 times the 50,000 first planned: 57,583 logic cells, 10,822
flops, 86 clock gates, 6,859 hold buffers, 3,806 repair buffers and 1,623
clock-tree cells, besides 6,090 taps. Its detailed routing did not finish,
so the count is taken from the global-routed database; detailed routing
adds no cells.

LANES is a package parameter set to 3, and the RTL elaborates for 3 and 4
only. Two lanes would have ten banks, or 2,560 words, against the 3,088 words
of the constant image. Their schedule of about 300
product times would have met the cycle bound, and capacity is the reason they
are ruled out. A fourth lane shortens no step, because each partial round stays
at four product times behind the chain of lane 0, and its five banks would
raise the macro count beyond 20.

6 Multiplier lane
=================

Each lane has one 32 × 32 multiplier in two stages. Stage 1 forms the radix-4
Booth partial products and compresses them with the running word to carry-save
form. Stage 2 adds the carry word of the previous cycle and resolves the 64-bit
sum. This carry feedback is the one loop of the lane that must close in a
single cycle. Operand words are selected and registered one cycle ahead of
stage 1. The lane starts from the asymmetric word-based Montgomery algorithm of
"Design of a Scalable Cryptographic Processor and Supporting Platforms",
section 4.2.1, with the multiplier narrowed to one 32-bit digit of each
operand.

An outer step issues the eight products a[j] × b[i] and then the eight
products m × p[j], one a cycle, with no bubble. A product therefore issues for
8 × 16 = 128 cycles, and with the select register, the two stages and the
result flag the planned product time is 136 cycles, from start to a result that
the next product can use. The bound of 150 cycles leaves room for one more
multiplier stage if the placed lane needs it. Stage 2 (one 3:2 level and a 64-bit
adder) is estimated at about 560 ps with SLVT cells, against 937 − 28 = 909 ps.

7 Memories
==========

The engine contains 20 SRAM macros of the kit, listed in the following table.
The macro index that BIST reports for each instance is given in the interface
specification, section 10.

===============  =====================  =====  ===========================  ==================================
Role             Macro                  Count  Instances                    Contents
===============  =====================  =====  ===========================  ==================================
Constant banks   ``fakeram7_256x32``    15     ``u_bank_<L>_<k>``, L = 0    Constants of lane L, 8 words an
                                               to 2, k = 0 to 4             element
Queue data       ``fakeram_256x64``     4      ``u_queue_data_<q>``, q = 0  Bits 64q + 63 to 64q of one leaf
                                               to 3                         an address
Queue index      ``fakeram7_256x32``    1      ``u_queue_index``            Tree index of one leaf an address
===============  =====================  =====  ===========================  ==================================

Each macro sits in a wrapper (``sram_256x32`` or ``sram_256x64``, with the
macro instance ``u_macro``), which contains:

* an input register for chip enable, write enable, address and write data,
  which drives the macro pins,
* a read-data register at the macro output, with no gate in front of it in any
  mode,
* a BIST collar, which multiplexes in front of the input register and compares
  after the read-data register,
* its own clock gate, enabled by any access (sequencer read, constant load or
  read-back, queue write, BIST), in the cycle after it, and during logic reset.

A read requested in cycle 0 is in the read-data register from cycle 3. The
macro chip enable is the registered enable AND NOT ``scan_mode``. The macros
need 50 ps of hold at their inputs at every corner, and the input registers may
take a delayed clock branch so that a few clock buffers meet it instead of
about five data buffers a pin.

The leaf queue is a ring of 256 entries across the four data macros and the
index macro. A write from the west port takes the macros before a head read,
and the read waits for the next free cycle.

8 Constant image
================

The constant image holds 386 elements in 3,088 of the 3,840 bank words. Element
e of lane L occupies the window words L × 1280 + 8e + d for d = 0 to 7, where
digit d holds bits 32d + 31 to 32d of the element. It therefore sits in bank
k = e / 32 of lane L at macro addresses (e mod 32) × 8 + d. Unused words are 0.
The elements of each lane are listed in the following table.

====  ========  =====  ================================================================================
Lane  Elements  Words  Contents by element index
====  ========  =====  ================================================================================
0     144       1,152  0 to 80 C[0..80], 81 to 137 S[5r], 138 to 140 M[j][0], 141 to 143 P[j][0]
1     121       968    0 to 56 S[5r+1], 57 to 113 S[5r+3], 114 to 116 M[j][1], 117 to 119 P[j][1], 120
                       R^2 mod p
2     121       968    0 to 56 S[5r+2], 57 to 113 S[5r+4], 114 to 116 M[j][2], 117 to 119 P[j][2], 120
                       R^2 mod p
====  ========  =====  ================================================================================

Each C, S, M and P entry is stored as its canonical Montgomery image
x × R mod p. R^2 mod p is stored as a plain integer, because MontMul(R^2 mod p,
leaf) must give leaf × R mod p, and a Montgomery image of it would give
leaf × R^2. The factor 1 of the digest conversion is a constant in logic. The
reference model writes the image to ``tests/cases/constant_image.hex``, one
32-bit word a line in window order.

9 Clocks
========

The engine has two clocks, listed in the following table by their constraint
names. Both come from the die's clock controller, which bypasses its divider in
test.

============  ==========================  ==========================  ========================================
Clock         func, bist                  scan_shift, scan_capture    Domain
============  ==========================  ==========================  ========================================
``clk``       937 ps                      10 ns                       Everything except the AXI4-Lite slave
                                                                      and its registers
``ctrl_clk``  1,874 ps, clk divided by 2  10 ns, in phase with clk    AXI4-Lite slave, control registers,
                                                                      south-edge pin registers
============  ==========================  ==========================  ========================================

The rising edges of ``ctrl_clk`` coincide with alternate rising edges of
``clk``, and the constraints declare it as a generated clock of ``clk`` on its
port. Its period is twice the core period, 1,874 ps, which is the 533 MHz
control clock of the requirements. Transfers between the two domains are synchronous and timed, without
synchronizers. A signal launched on ``clk`` and read on ``ctrl_clk`` is held
for at least two ``clk`` cycles, and a ``ctrl_clk`` register is stable for two
``clk`` cycles by construction. Uncertainty is 28 ps for setup and 8 ps for
hold in each mode. The two clock pins may be skewed by up to 20 ps, and the
constraints add this to the uncertainty of all paths between the clocks in both
directions, giving 48 ps for setup and 28 ps for hold.

Both clock trees start at the south-edge clock pins, and the SRAM clock pins
hang on the register tree. Clock gates (``clock_gate``, with the test enable
on ``scan_enable``) stop each lane, the held products and the egress buffer
while they are idle, and each SRAM wrapper has a gate of its own. Gate
enables are forced on while the logic reset of their domain is asserted, to
let the synchronous resets act.

9.1 Clock tree
--------------

OpenROAD's clock tree builder builds the leaves and the branches below the
clock gates. ``flow/clock_repair.tcl`` then replaces everything above the
gates and above the leaf buffers of the ungated registers, and adds the
SRAM clock buffers, the far-leaf buffers and the ``ctrl_clk`` chain. The
levels of the ``clk`` tree from its pin, and the ``ctrl_clk`` chain, are
listed in the following table with the layers that their nets are routed
on.

==================  ==========================  ============================================  ====================================
Level               Cells                       Placement                                     Nets routed on
==================  ==========================  ============================================  ====================================
Feed                ``BUFx24`` at the pin and   From the ``clk`` pin north to the height of   M5 to M7, double spacing
                    every 80 um                 the sinks' centre, then east or west to it
H-tree              Root and 30 ``BUFx24`` in   At the centres of the box over the sinks,     M5 to M7, double spacing
                    four levels, 16 taps        halved four times
Tap stages          A chain of ``BUFx24`` at    Beside the tap, 1 um apart                    M5 to M7, double spacing
                    each tap
Gated branches      ``ICGx1`` to ``ICGx5``,     The builder's, over their registers           M5 to M7, double spacing,
                    with ``BUFx4`` to                                                         where a net drives no register
                    ``BUFx16f`` below
Leaf buffers        ``BUFx4`` to ``BUFx24``     At most 16 registers within 25 um             M1 to M3, by the router
Far-leaf buffers    The size of the leaf        At the median of the registers, where the     Net above on M5 to M7 with the rule,
                    buffer above                leaf buffer stands more than 10 um from it    leaf net on M1 to M3
SRAM clock buffers  ``BUFx12f``                 Beside the macro's clock pin                  Input net with the rule, output net
                                                                                              as a leaf
``ctrl_clk`` chain  ``BUFx24``                  At the ``ctrl_clk`` pin and 40 um from it,    M5 to M7 (clock range), no rule
                                                alternately
==================  ==========================  ============================================  ====================================

The nets above the leaves carry a non-default rule of double spacing at
each layer's own width on M5 to M7 (``clock_trunk``), and every clock net
gets M5 to M7 as its layer range. These layers have 19 ohm/um, against the
51 ohm/um that the platform assumes for a clock wire, and the spacing lowers
the coupling of the long nets. The rule cannot widen the wire: the kit's
width table allows 0.024 um and then 0.12 um on M5, and 0.032 um and then
0.16 um on M6 and M7, and the layers are rectangle-only, so that a wide
wire meeting a via of the single width is a violation. Run route_8, with
double width, left 3,470 such violations on M5 after detailed routing's
pass 3 (run route_9, section 1). The macros
block only M1 to M4, so the trunk crosses the macro rows, and M8 and M9
carry power only. The flow estimates every clock wire on M5
(``flow/clock.tcl``). The leaf nets, which reach the register pins, carry no
rule. The router keeps the clock layer range only for the nets above the
leaves and routes the leaf nets on M1 to M3 (trial T2, run cts_8).

The feed runs from a ``BUFx24`` at the ``clk`` pin to the root at the centre
of the box that holds the sinks (the clock gates and the ungated leaf
buffers), with a ``BUFx24`` every 80 um between them. A ``BUFx24`` drives
80 um of M5 within the slew limit on the placement estimate. Every feed
stage adds to the insertion delay, of which the input ports lose a tenth to
the derates (section 9.3). With a repeater every 40 um, trial T2 had four
``BUFx24`` and the root ahead of the H-tree, 111 ps at FF (run cts_8). The
H-tree halves the box four times, first into west and east and then into
south and north, with a ``BUFx24`` at the centre of each half, so that its
16 taps are reached through equal wire and equal depth.

At each tap a chain of ``BUFx24`` stages sets the arrival. A stage takes
33 ps at SS and 17 ps at FF (trial T2, run cts_8). Each sink hangs on its
nearest tap, at the stage whose arrival plus the sink's own branch latency
comes nearest to a common target. The branch latency is the mean arrival of
the sink's registers less the arrival at its clock pin, measured on the
builder's tree, so a gate with a deep branch taps early and an ungated leaf
buffer late. The first assignment takes a stage as 25 ps. Up to 16 rounds
on the timed tree then move the sinks that stand more than 0.6 of a stage
from the mean of all registers, the worst eighth in each round, and the
round with the least spread is kept. The rest is trimmed by the size of the
sink. An ungated leaf buffer takes the size from ``BUFx8`` to ``BUFx24``
that brings its registers nearest the target, and a gate can only grow from
the size that the slew repair gave it, up to ``ICGx5``. Stages left without
a sink at the end of a chain are removed. In trial T2 the tree had 169
sinks, 86 gates and 83 ungated leaf buffers (run cts_8).

Sinks whose registers capture a ``leaf_*`` or ``digest_*`` input aim 15 ps
before the common target (``PORT_INPUT_LEAD``). The lead moves the whole
sink, so the other registers behind the same gate or leaf buffer move with
it. Section 9.3 gives its reason.

The gates and the branches below them are the builder's, with leaf
clusters of at most 16 registers within 25 um and buffers at most 50 um
apart. Before the trunk is replaced, ``flow/clock_slew.tcl`` brings every
load of these branches within 60 ps at SS on the placement estimate. A
driver over the limit is cloned with its loads split at the median, or
sized up, and at its largest size it gets a ``BUFx24`` repeater. A gate is
sized up, never cloned. Registers that the builder leaves on a branch net
beside the leaf buffers, one level ahead of their neighbours (38 ps early at
SS, run cts_8), get a leaf buffer of their own.

The builder leaves some leaf buffers far from their registers. On T2's
global route the queues' gated branches had leaf buffers 35 to 49 um from
their registers, whose clock pins read up to 74.0 ps of slew at TT where
the placement estimate had read less than 60 ps, because the router put
these leaf nets on M1 to M3 (run cts_8, section 6). A leaf net whose buffer
stands more than 10 um from the median of its registers therefore gets a
second buffer of the same size at that median. The long wire then lies on
the net between the two buffers, which is above the leaves and is routed on
M5 to M7 with the rule. Moving the leaf buffer itself (trials T3 and T3b,
run cts_8) put the long wire on the net above it and spread it, and was not
kept. Below a clock gate the buffer adds a level to its registers alone,
which the tap stages balance only as part of the gate's mean, so the
gate's other leaves stand one level earlier. An ungated far leaf gains no
level, because the trunk rebuild removes its old leaf buffer and the new
one becomes the sink.

On the global route, a net is longer than its Steiner tree where it must
go round the congested M6 over the macro rows, and the tree stage's 60 ps
can become more. At global routing ``flow/clock_slew_grt.tcl`` therefore
reads every clock driver's loads on the global route's estimate, after the
resizer's repair and before the port hold step, and sizes up a driver whose
load reads over 65 ps at the slowest corner (10 ps under the SDC's 75 ps,
for the difference between the estimate and extraction). A driver already
at ``BUFx24`` or ``ICGx5`` gets a ``BUFx24`` halfway to those loads, with
the rule of its net. The repeater adds a level to the registers below it
after the tap stages have balanced the tree, so it costs skew: in run
route_9 ten repeaters took the worst load from 115.0 to 64.6 ps at SS and
the clk skew on the global route's estimate from route_8's 94.8 to
140.4 ps (run route_9, section 2).

Each SRAM clock pin (25 fF) is driven by a ``BUFx12f`` of its own, placed
1 um outside the macro's keep-out at the height of the pin. The buffer's
input hangs on the net one level above the leaf nearest the pin, among the
leaves of the registers that share the SRAM's clock. The SRAM is then
clocked at the depth of its registers, and no leaf wire carries the pin's
load along a macro.

Once the tree is built, the constraints are read again, because the port
budgets count from the mean arrival. ``flow/clock_ports.tcl`` then puts a
``BUFx4`` in front of each leaf buffer whose port registers stand more than
20 ps before the clk mean at SS, for up to four rounds, and reports late
port registers. Trial T2 needed none (run cts_8). The builder also leaves
some branches below a gate uneven, and no stage assignment moves one leaf
of a gate apart from the others; the flow does not correct them.

The ``ctrl_clk`` tree is the builder's, two levels deep, and arrives far
ahead of ``clk``. Its pin therefore drives a chain of ``BUFx24`` stages,
placed alternately at the pin and 40 um towards the side of the core
without macros, so that each stage drives about 40 um of wire and the added
delay scales with the corner as the ``clk`` trunk does. Stages are added
while one more stage, as long as the last, would bring the two means closer
at both of the flow's corners (SS and FF). In run route_7 a chain of 12
``BUFx4`` without wire put ``ctrl_clk`` after ``clk`` at SS and before it at
FF. The chain is built after the non-default rule is assigned and carries
none.

The clock tree stage ends with the resizer's timing repair followed by
``flow/port_hold.tcl`` (section 9.3). The global route stage keeps every
clock net out of its repair and runs the same port step after it
(``flow/route.tcl``). The final stage swaps to SLVT the driver of any clock
pin over 64 ps at SS (``flow/vt_swap.tcl``).

9.2 Budgets
-----------

The trees are built to the budgets in the following table. The first
measured column gives trial T2 of run cts_8 on place_8b's placement, on its
global route with the flow's estimate, in func, from
``scripts/check_clocks.tcl``. Its tree has no far-leaf buffers, a feed
repeater every 40 um, no input lead and no port hold step. The second
column gives run route_8 on its global route with the flow's estimate
(run route_8, section 2); its detailed routing did not complete within
that run's record.

==========================  ==================================================  ====================  ==========================  ============================
Quantity                    Budget and its reason                               Value                 T2, global route (cts_8)    route_8, global route
==========================  ==================================================  ====================  ==========================  ============================
Clock-pin slew, TT          Sign-off limit at every clock pin                   60 ps                 17 pins over 60 ps,         3 pins over 60 ps, all
                                                                                                      worst 74.0 ps               buffer inputs, worst 71.6 ps
Clock-pin slew, SS          60 ps at TT times the library's SS to TT ratio of   75 ps in the SDC,     29 pins over 60 ps, 6       12 pins over 60 ps, 2
                            1.4 to 1.6, with room for wire slew that does not   60 ps repaired on     over 75 ps, worst 75.7 ps   over 75 ps, worst 76.8 ps
                            scale                                               the estimate
Leaf cluster                Registers a leaf buffer drives, within a diameter   16 in 25 um           16 in 25 um (builder's      16 in 25 um (builder's
                            that keeps its wire under 10 fF                                           setting)                    setting)
Leaf buffer to registers    Distance from the median of its registers beyond    10 um                 35 to 49 um on the queues'  44 nets took a far-leaf
                            which the long wire moves to a net above the leaf                         gated branches              buffer
Trunk                       Feed repeated within the slew limit, H-tree of      Feed every 80 um,     Feed every 40 um, 4         Feed every 80 um, 4
                            equal wire and depth, tap stages for balance        4 levels, 16 taps     levels, 16 taps             levels, 16 taps
Skew, clk at SS             Within the port window, so that any register can    about 50 ps           62.9 ps (52.2 ps at TT,     94.8 ps (76.2 ps at TT,
                            carry a port path, and hold repair stays on real                          45.5 ps at FF)              63.7 ps at FF)
                            paths
Port registers              5% of the period from the mean arrival, at every    46.85 ps (clk),       +17.1 ps (leaf) and         -19.1 ps (leaf) and
                            corner                                              93.7 ps (ctrl_clk)    +28.6 ps (digest) at SS     -10.4 ps (digest) at SS
Input lead                  Capture registers of the leaf and digest inputs     15 ps at SS           none                        15 ps, 41 sinks
                            aimed early for hold, paid from the input's setup
Input setup and hold        The west budget of 327 ps at SS, less about a       Slack of 0 ps or      ``leaf_valid`` to           ``queue_write``: hold
                            tenth of the insertion delay at each corner for     more, repaired to     ``queue_write``: setup      +9.1 ps, setup +32.3 ps
                            the derates on the reference and capture clocks     15 ps of hold with    +67.1 ps at SS, hold        (two-corner estimate)
                                                                                setup over 12 ps      -13.1 ps at FF
Insertion delay, clk        No bound of its own. The port budgets count from    none                  620.7 ps mean at SS at      561.2 ps mean at SS at
                            the mean arrival                                                          the tree stage              the tree stage
ctrl_clk against clk        Mean within the 20 ps allowed between the two       within 20 ps          -25.5 / -8.1 / -0.1 ps at   +0.4 / +8.9 / +12.1 ps at
                            pins, at every corner                                                     SS / TT / FF                SS / TT / FF
SRAM clock pins             Clocked at the depth of their registers             spread within clk's   46.8 ps at SS               75.0 ps at SS
                                                                                skew
==========================  ==================================================  ====================  ==========================  ============================

Run route_7, the tree of release 1.1, had 181.1 ps of clk skew and 141.5 ps
of spread on the SRAM clock pins at SS on its final database, with the
``ctrl_clk`` mean 24.1 ps after clk's at SS (run route_7). Trial T2 misses
three budgets: the skew (62.9 ps at SS), the ``ctrl_clk`` mean at SS
(25.5 ps before clk's) and the clock-pin slew (17 pins over 60 ps at TT,
the worst of them on leaf nets whose buffer stands 35 to 49 um from its
registers). The far-leaf buffers are built for the last of these. Run
route_8 meets the ``ctrl_clk`` budget on its global route and keeps every
register's clock pin within 60 ps at TT, but misses the skew (94.8 ps at
SS, a far-leaf buffer's extra level below a gate and uneven branches below
others; runs cts_8, section 10) and the clock-pin slew on the inputs of
three buffers above the leaves, whose ruled nets the global route takes on
detours (run cts_8, section 11).

Run route_9, release 1.2, is the first signed-off run of this tree. On its
final database with sign-off's extracted parasitics (``scripts/check_clocks.tcl``
in func, run route_9 and ``runs/release_1.2_signoff.txt``) it reads as
follows.

==========================  ================================================================
Quantity                    route_9, final database
==========================  ================================================================
Clock-pin slew, TT          0 pins over 60 ps, worst 51.7 ps (an SRAM clock buffer's input);
                            register clock pins at most 35.5 ps (sign-off)
Clock-pin slew, SS          2 pins over 60 ps, 0 over 75 ps, worst 61.1 ps
Trunk                       Feed every 80 um, 4 levels, 16 taps, and ten repeaters placed at
                            global routing (``flow/clock_slew_grt.tcl``)
Skew, clk                   132.0 ps at SS, 97.3 ps at TT, 77.2 ps at FF
Port registers              -16.8 ps (leaf) and -15.7 ps (digest) at SS, -10.8 and -9.4 ps
                            at FF
Input setup and hold        ``leaf_valid`` to ``queue_write``: setup +22.9 ps at SS, hold
                            +13.6 ps at FF
Insertion delay, clk        544.1 ps mean at SS, 395.6 ps at TT, 309.4 ps at FF
ctrl_clk against clk        -18.3 / -8.8 / -4.0 ps at SS / TT / FF
SRAM clock pins             69.3 ps at SS, within clk's skew
==========================  ================================================================

Route_9 meets every budget of the table but the skew. Its latest
registers, ``u_state_unit/u_adder.operand_propagate``, sit below two of the
repeaters that global routing adds for the clock-pin slew after the tree is
balanced (run route_9, section 2).

Run route_10, release 1.3, keeps this tree and changes only the hold
repair's cells. On its final database, read the same way (run route_10,
section 5): clk skew 134.2 ps at SS, 99.4 ps at TT, 79.1 ps at FF;
insertion delay 543.1, 394.8 and 308.8 ps; port registers -17.8 ps (leaf)
and -14.6 ps (digest) at SS; ``ctrl_clk`` -16.3, -6.5 and -1.5 ps from clk;
SRAM clock pins 68.0 ps at SS; clock-pin slew at most 53.8 ps at TT and
63.4 ps at SS (3 pins over 60 ps there, none over 75 ps); register clock
pins at most 33.8 ps at TT (sign-off). The skew is again the one budget
missed.

The skew budget comes from the port window. Sign-off holds every register
on a port path within 5% of the period of the mean arrival at every corner,
46.85 ps at 937 ps. The mean lies between the earliest and the latest
register, so a tree whose whole spread is within 46.85 ps keeps every
register inside the window, and any register can carry a port path without
a delay buffer. A spread of this size also keeps hold repair on paths that
are short by their logic. In run route_7 half of the 9,713 hold buffers
served scan shift paths between gate groups and followed the skew between
them. On route_7's placement, trial T2's tree (57.6 ps at SS) took the hold
buffers of the tree stage from 9,145 to 6,961 (run cts_8).

The window applies at every corner, so the same 46.85 ps bounds the spread
at FF, where hold is checked. No budget is set for the spread between the
leaves of one gate. The scan chains follow the gate groups
(``doc/scan.rst``), so that a chain changes group seldom, and hold repair
covers the hops that remain: in run route_9, 9 hold buffers served chain
hops between gate groups and 618 served hops under one gate
(``runs/route_9_clock_hold_tables.txt``, table 1.1). No lock-up latch is
used.

Sign-off's port-register window for ASAP7 is 5% of the period, 46.85 ps
for the clk ports and 93.7 ps for the ``ctrl_clk`` ports. The tree aims
every sink at the common mean, so the port registers need no delay of their
own, and ``flow/clock_ports.tcl`` acts only on a leaf whose port registers
stand more than 20 ps early.

The registers around each SRAM share its clock, and the macro's paths carry
derates of 0.90 and 1.10 on its own delays, twice the margin of the
standard cells, because its model is typical only. An SRAM clock pin that
stands off its registers' arrival takes the offset from the setup of its
read data or from the hold of its write pins, where in run route_7 2,521
hold buffers already paid for the view's 50 ps input hold time. A buffer
one level above the nearest leaf of its registers keeps each pin within the
registers' own spread, so the budget is the clk skew itself.

The constraints allow the two clock pins to differ by 20 ps and add this to
the uncertainty of every path between the domains. Inside the block both
trees are timed as built, so an offset between the two means adds in full
to these paths, as hold in one direction and setup in the other. The budget
holds that offset to the 20 ps already allowed at the pins. It applies at
every corner, because a chain that scales with the corner otherwise than
the clk trunk meets it at one corner only, as the chain of run route_7 did.
The flow balances at SS and FF, and TT lies between them.

The two trees share no clock path inside the block, so a path between the
domains also carries the derates on both whole insertion delays, as a port
path does, and the 28 ps of uncertainty between the clocks. At a clk mean
of 337.8 ps at FF a crossing needs 67.5 ps of data delay for hold with equal
means, and up to 88.5 ps at the 20 ps offset; setup at SS has over 700 ps of
room (``doc/design_review.rst``, C3). The flow's hold repair buffers the
short crossings, and their buffers count with the others: in run route_9,
37 hold buffers on 35 chains, and the worst crossing held +8.0 ps at FF
after extraction.

Sign-off limits every clock pin to 60 ps at TT. The library's buffer tables
give slews at SS 1.4 to 1.6 times those at TT, but the wire's share of the
slew does not scale. In run route_7 the worst routed pin read 62.4 ps at SS
and 55.6 ps at TT, a ratio of 1.12. The SDC therefore holds every corner to
75 ps, and the tree is built to 60 ps at SS on the placement estimate, which
meets that limit at the slow corner. The final stage swaps the driver of a
clock pin over 64 ps at SS to SLVT, since 64 ps at SS stands for 57.9 ps at
TT by the ratio of run route_4.

9.3 Setup and hold on the input ports
-------------------------------------

Every port budget, input and output, counts from a reference register of
its clock: the leaf and digest ports from the clk register, and the south
ports (AXI4-Lite, BIST and scan) from the ``ctrl_clk`` register, each
nearest the mean arrival at every corner (``constraints/interfaces.sdc``).
An output such as ``leaf_ready`` (610 ps of output delay) therefore keeps
the period less its budget, less the reference's lead over its launch
register and the uncertainty, for clock-to-Q and wire to its pin, about
236 ps at SS (``doc/design_review.rst``, C6). It pays the derates on the
two clock paths, not the whole insertion delay. Sign-off times every port in every mode at SS, TT and FF.

The input delays of the leaf and digest ports count from a reference
register, the clk register nearest the mean arrival at every corner, as
``at_mean_arrival`` of sign-off's SDC procedures chooses it. Setup takes the
reference register's clock late (derate 1.05) and the capture register's
early (0.95), hold takes them the other way round, and no common-path credit
applies between a port's reference path and a register's. Each derate is 5%
of an arrival close to the mean, so the two together take about a tenth of
the insertion delay, from setup at SS and from hold at FF, on every input
path.

The following table works this through for ``leaf_valid`` to
``u_leaf_ingress/queue_write``, the worst hold path of run route_7 (+1.1 ps
at FF). The figures come from a session with the flow's two corners in func
mode on the global-route database of trial T2 (run cts_8), whose tree has no
input lead. The data path and the derates' share (each arrival less the
same arrival without its derate) are derived from them.

==============================================  ==============  ==============
Item (ps)                                       Setup, SS       Hold, FF
==============================================  ==============  ==============
Reference register's clock                      660.7, late     320.9, early
Capture register's clock                        593.0, early    375.5, late
Derates' share of the difference                62.7            34.8
Input delay                                     610             0
Data path from the port, derived                131.5           55.2
Uncertainty                                     28              8
Library setup or hold                           32.7            5.7
Slack                                           +67.1           -13.1
==============================================  ==============  ==============

At SS the west edge leaves 327 ps, the 937 ps period less the 610 ps input
delay. Uncertainty and library setup take 60.7 ps of it, and the reference
clock's lead over the capture clock takes 67.7 ps, of which 62.7 ps are the
derates. That leaves 198.6 ps for a data path of 131.5 ps. At FF the data
path must exceed the capture clock's lag of 54.6 ps behind the reference,
of which 34.8 ps are the derates, plus 13.7 ps of uncertainty and library
hold. It is 55.2 ps with two hold buffers already on it, 13.1 ps short.

A ``BUFx2`` in front of the capture register costs about 24 ps of setup at
SS and gives about 11 ps of hold at FF. Closing the 13.1 ps takes two, about
48 ps of setup, which would leave about 19 ps. The resizer repairs hold only
where the setup slack stays above the flow's setup margin of 30 ps, so it
stops on this endpoint (RSZ-0064), as it did in every trial of run cts_8.
``flow/port_hold.tcl`` runs after the resizer in the clock tree stage and
in the global route stage. It gives each endpoint of an input port whose
hold slack is under the flow's hold margin of 15 ps a ``BUFx2`` at its D
pin, one a round for up to four rounds, as long as the setup slack stays
above a floor of 12 ps after the buffer, whose cost it counts as 25 ps. It
reports each endpoint that the floor stops. By the costs above it would add
two buffers on this path, for about +9 ps of hold at FF and 19 ps of setup
at SS, and report the endpoint.

The input lead moves the capture clock ahead of the reference. It costs
15 ps of setup at SS and gains about half as much hold at FF, in proportion
to a tap stage (33 ps at SS and 17 ps at FF, run cts_8), on every register
that captures an input. It stays well inside the port window of 46.85 ps. The
derates' share grows with the insertion delay, which is why the feed has a
repeater every 80 um rather than every 40 um.

9.4 Not designed or not checked
-------------------------------

The following points of the tree are not designed, or not checked:

* The insertion delay has no bound of its own. On the placement estimate it
  was 619.6 and 620.7 ps mean at SS in trial T2 on its two placements (run
  cts_8), about 115 ps more than the tree of run route_7, and every input
  port loses a tenth of it to the derates.
* Leaf nets are routed on M1 to M3 by the router, which keeps the clock layer
  range only for the nets above the leaves, while the flow estimates every
  clock wire on M5. The tree stage therefore reads the leaves' slew and the
  skew low. Re-timed with every clock wire on M3, trial T2's skew at SS read
  78.3 ps (run cts_8).
* The slew repair runs before the trunk is replaced and before the far-leaf
  buffers are placed. The feed, the H-tree, the tap stages, the nets above
  the far-leaf buffers and the ``ctrl_clk`` chain are within the slew limit
  by construction only, and only the clock check measures them.
* The ``ctrl_clk`` chain carries no non-default rule, and its balance depends
  on how its nets are routed. Trial T2, re-timed with every clock wire on
  M3, read +10.3 ps at SS, and with M6 and M7 wire at double width,
  -34.0 ps (run cts_8).
* A leaf whose earliest port register stands more than 20 ps before the mean
  gets a delay buffer from ``flow/clock_ports.tcl``. An input's capture sink,
  aimed 15 ps early, has 5 ps of room before that takes back part of its
  lead.
* The port hold step works on the flow's estimates. In run route_7 the worst
  100 hold endpoints lost up to 13.9 ps from the global-route estimate to
  the extraction. On T2's global-route database the flow's own repair ended
  at +10.2 ps of hold on ``leaf_valid`` to ``u_leaf_ingress/queue_write``
  (run cts_8), where the two-corner session on that database reads
  -13.1 ps. No run record explains the difference.
* The tree with the far-leaf buffers, the 80 um feed, the input lead and
  the port hold step was first signed off in run route_9 (section 9.2). Its
  skew at SS is 132.0 ps against about 50 ps.
* The minimum input delay of the leaf and digest inputs is taken as 0 ps at
  FF. The requirements state one input delay (610 ps); the channel's
  minimum is not given.

10 Resets
=========

Each domain has one asynchronous, active-low reset pin, ``rst_n`` for ``clk``
and ``ctrl_rst_n`` for ``ctrl_clk``. Both edges of each pin are synchronized by
``reset_sync``, a two-stage synchronizer of plain flops without asynchronous
clear, and each synchronizer gives two resets for its domain:

* the port reset, taken from the synchronizer output, which clears the ready
  and valid output flops (``leaf_ready``, ``digest_valid``, ``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``),
* the logic reset, which is the port reset delayed by one flop and resets all
  other logic of the domain one cycle later.

Ready flops are held low while the port reset or the logic reset is asserted and
rise only after the logic reset has released. No gate follows a ready or valid
flop. Outputs therefore change only on a clock edge, and there is no
combinational path from a reset pin to an output. All other flops take the
logic reset synchronously, which lets them all become scan flops. In scan mode the
synchronizers are bypassed and both resets of a domain follow its inverted pin.

The core reset is the logic reset of ``clk`` OR the registered ``bist_mode``.
It holds everything on ``clk`` in reset except the BIST controller, the collars
and the BIST result registers. The reset sequence at the ports and the minimum
reset lengths are given in the interface specification, section 9.

11 Modes
========

The engine is signed off in four modes at the SS, TT and FF corners, as listed
in the following table.

============  =========  =========  ===========  ================  ============================================
Mode          bist_mode  scan_mode  scan_enable  Clocks            Use
============  =========  =========  ===========  ================  ============================================
func          0          0          0            937 ps, 1,874 ps  Hashing
bist          1          0          0            937 ps, 1,874 ps  March test of all SRAMs at the core clock
scan_shift    free       1          1            10 ns, 10 ns      Chain shift
scan_capture  free       1          0            10 ns, 10 ns      Stuck-at capture
============  =========  =========  ===========  ================  ============================================

``scan_mode`` and ``scan_enable`` are held constant by case analysis in each
mode. ``bist_mode`` keeps its south budget to its ``ctrl_clk`` pin register in
func and bist: func holds nothing on it, because it may rise at any time, and
bist holds the pin register at 1 on its output. func and bist both close at 1.067 GHz.

12 Floorplan
============

The core is a rectangle with its long edges north and south and an aspect ratio
between 1.2 and 1.5. The first cut is about 200 × 150 um. The outline is fixed
at RTL freeze so that the utilization, counted as (standard cells + macros) /
core on the synthesized netlist, is 52%. In run route_7 the outline is
217.026 × 166.320 um (aspect 1.30) around a core of 212.706 × 162.000 um
(aspect 1.31), and the standard cells and macros of the final database fill
57.2% of the core. The arrangement follows the data flow from west to east,
as shown below.

.. code-block:: text

                                       north
    +-------------------------------------------------------------------------------+
    | ingress | Q0 Q1 QX   | K0.0 K0.1 K0.2 K0.3 K0.4 | K1.0 K1.1 K1.2 | state  |    |
    | (leaf   |            |                          |                | corner | e  |
    |  pins)  | lane 1            | state unit                | lane 0   | g  |
    |         |-------------------| sequencer                 |          | r  |
    |         | lane 2            | (no region)               |          | e  |
    |         |                   |                           |          | s  |
    |         | Q2 Q3      | K2.0 K2.1 K2.2 K2.3 K2.4 | K1.3 K1.4 | BIST, control  |
    +-------------------------------------------------------------------------------+
                      south: clocks, resets, s_axi_*, bist_*, scan_*

Qn are the queue data macros, QX the queue index macro and KL.k the constant
bank k of lane L. The macros sit in two rows along the north and south edges,
flush with the core edge, in R0 or MY orientation only. They are paired face to
face around pin channels of about 8 um, which hold the wrapper registers,
collars and hold buffers. The middle band between the rows is 78 um high and
free of macros. The macros block M1 to M4 only, so signals may cross them on
M5 to M7. In run route_7 the north row stands at y = 122.160 um and the south
row at y = 2.160 um, the pin channels are 8.65 um wide, and the band spans
y = 44.160 to 122.160 um.

The queue macros take the west ends of both rows, with the ingress strip (about
15 um, 15.120 um in run route_7) between them and the west pins. The leaf
input registers and the ``leaf_ready`` register are to sit within about 10 um
of their pins, so the leaf pins are spread over the whole west edge beside
the strip, and the digest pins over the east edge beside the egress strip,
from the band to the north edge. Each bus runs in bit order from north to
south, with the handshake pins between the halves of the data bus, so that
leaf bits 0 to 127 face the north queue macros that take them and bits 128
to 255 the south ones. The pins stand on M4 at an even pitch of whole tracks
(0.576 um on the west edge and 0.432 um on the east in the current flow),
which leaves the die's channel every other M4 track and all of M6. At
placement this puts the leaf input registers within 12.8 um of their pins,
90% of them within 10.1 um (trial place_8b). Release 1.1 (run route_7) has
the pins of each edge side by side between y = 70 and 96 um, with the leaf
input registers up to 28.6 um from their pins and 90% within 17.5 um (by
``scripts/port_distance.tcl``). Each output port's buffer is moved to its
pin before legalization (``flow/detail_place.tcl``), so that the wire from
the buffer to the pin is short. A Liberty model of the block lumps that wire
into the load. The constant banks
feed the state unit through the sequencer on 32-bit buses, so their place along
the rows does not follow their lanes.

The band is arranged around the state buses. The state unit sends two 256-bit
operands to each lane and takes one 256-bit result back from each, 2,304 wires
in all, and the digest leaves lane 0 for the egress. With the state unit at
the west end of the band and all three lanes east of it, every one of these
wires crossed one vertical cut of the band. The placement of run route_2 put
2,888 nets across that cut, where M4 and M6 offer 2,710 horizontal tracks over
the band's height after the power straps (M2 adds 1,742, which the cells' own
pin wiring mostly takes), and its global and detailed routes were congested
along the whole band. The band is therefore split both ways:

* lanes 1 and 2, which take the leaf from the queue as an operand, stack at
  the west end of the band beside the queue, lane 1 over lane 2,
* the state unit and the sequencer take the middle of the band and the corner
  north-east of the north row,
* lane 0, whose result is the digest, takes the east end of the band, and the
  egress the strip along the east pins from the band to the north edge.

The cut west of the state unit then carries the operands and results of lanes
1 and 2 and the leaf, about 1,800 wires, and the cut east of it those of lane 0,
about 770. The control and BIST logic sit above the south-edge pins east of
the south row.

The lanes, the ingress, the egress, the control registers and the BIST
controller are placed in fenced regions. The lane regions are sized to the
average density of the band and the north-east corner, so that the state unit
and the sequencer, which get no region, fill the rest at the same density and
their operand selects can sit at the lane edges. The floorplan script reports
the density, and ``scripts/band_cut.tcl`` counts the nets across each vertical
cut of the band on the placed design against the M4 and M6 tracks, at most 80%
of them. In run route_7 the worst cut, at x = 82.2 um, carries 70.6% of its
tracks. The scripts find macros and pins by query.

13 Power grid and IR drop
=========================

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid has
M1 and M2 rails, M5 and M6 straps at a pitch set by the drop budget, and an M8
and M9 mesh that is denser over the two macro rows. The power pins of the block
are on M9. Each macro gets M5 straps across its M4 supply pins.

Static drop must stay within 3% on each rail. For the analysis each 256x32
macro draws 2.5 mW and each 256x64 macro 4 mW. These powers are estimates,
because the SRAM models are abstract. The feed is modelled as the die's bumps
at a 50 um pitch for each rail, and each bump as the points of the M9 straps
under its 16 um pad, listed as sources in the sign-off configuration. The drop
is computed first on the floorplan grid with the macro powers and an estimate
for the logic, before placement, and then by sign-off at the first routed run.

In run route_7 the straps stand at a pitch of 5.4 um on M5 and M6, 10.8 um
on M7, 5.4 um on M8 over the macro rows and 10.8 um between them, and 7.2 um
on M9, with 29 ``VDD`` and 30 ``VSS`` straps on M9. Its sign-off, with 15
``VDD`` and 16 ``VSS`` bumps inside the core and the workload's 73.8 mW at
TT, reads a static drop of 8.41 mV on ``VDD`` and 9.73 mV on ``VSS`` (1.20%
and 1.39% of the 0.70 V that sign-off states it against), within the limit of
18.9 mV. These drops are estimates, because the macro powers are. The grid as
built and the place of each worst drop are given in the integration notes,
sections 4.1 and 4.2.

SLVT cells make up at most 35% of the cells, and flops and clock buffers use
RVT. In run route_7, 16.0% of the standard cells are SLVT.

14 Test
=======

14.1 Scan
---------

All flops except those of the two reset synchronizers are scan flops. A flow
script swaps the flops to SDFH cells after the floorplan and stitches them by
location after global placement, into at most 24 chains of at most 500 flops.
Flops on ``clk`` and on ``ctrl_clk`` never share a chain. SDFH has only a QN
output, and the chain data is inverted at each flop, which the flush test
expects.

With ``scan_mode`` high the reset synchronizers are bypassed and the chip
enables of all macros are held low, so no macro is read or written. The
read-data registers take their scan enable from ``scan_enable`` like every
other scan flop, and their clock passes the wrapper's read gate, which opens in
capture only where the wrapper's ``read_q`` holds 1. Each test pattern must
therefore load 0 into the 20 ``read_q`` flops, or treat the read-data registers
as unknown after capture. Macro inputs are observed
at the wrapper input registers. Capture runs at the 10 ns scan clock for
stuck-at test. The scan ports and the chain description are given in the
interface specification, section 11.

14.2 Memory BIST
----------------

One controller on ``clk`` runs March C− on all 20 macros in parallel. The
march has the elements up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and
up r0, or 10 operations an address, and runs four data backgrounds
(0x00000000, 0x55555555, 0x33333333, 0x0F0F0F0F, repeated across the 64-bit
macros). It starts when the registered ``bist_mode`` is seen high and again on
a start request over AXI4-Lite. The collar compares after the read-data
register, and BIST puts no gate between a macro output and its first flop.

The result gives pass or fail, the first failing macro (the lowest index in the
first failing cycle), one fail bit for each macro and the length of the march.
It is readable over AXI4-Lite and shown on ``bist_done`` and ``bist_fail``. The
march overwrites the constants, which must be loaded again before the engine is
restarted.

15 Derived sizes and margins
============================

The main budgets and sizes are derived in the following table. A figure marked
planned rests on the plan, and one marked estimate rests on the plan's cell
estimates or on the abstract SRAM models. The measured values will replace them
as the runs are made.

========================  ==================================================  ==================  ==============  ========
Quantity                  Derivation                                          Value               Limit           Status
========================  ==================================================  ==================  ==============  ========
West-edge budget          937 − 610 − 28 ps, for port buffer, wire, setup     299 ps                              derived
                          and OCV
East-edge enable          937 − 420 − 28 ps, from digest_ready to the hold    489 ps                              derived
                          enable
South-edge enable         1,874 − 940 − 28 ps, from s_axi_bready and          906 ps                              derived
                          s_axi_rready to the hold enable
South port on clk         937 − 940 ps, the reason south ports use ctrl_clk   −3 ps                               derived
                          flops
Product time              8 steps × 16 issue cycles = 128, plus select, two   136 cycles          150             planned
                          stages and result flag
Product time, measured    PERF_PRODUCT in the bench's workload run            131 cycles          150             measured
Compression               278 × 136 = 37,808, plus 278 × 8 + 16 = 2,240 for   40,048 cycles       45,000          planned
                          additions, constant fetches and transfers
Compression at bound      278 × 150 = 41,700, plus 2,240                      43,940 cycles       45,000          planned
Compression, measured     First digest after RUN in the bench's workload run  38,376 cycles       45,000          measured
BIST                      10 operations × 256 addresses × 4 backgrounds =     about 10,300        29,999          planned
                          10,240, plus pipeline                               cycles
BIST, measured            From bist_mode seen to done in the bench's bist     10,252 cycles       29,999          measured
Constant image            386 elements × 8 words                              3,088 words         3,840           derived
Two-lane banks            2 lanes × 5 banks × 256 words                       2,560 words         3,088           derived
Macro input pins          16 × 42 + 4 × 74                                    968                                 derived
Placed cells              Global-routed count of run route_1                  80,779              about 81,000    measured
Flops per chain           9,400 flops / 24 chains                             about 392           500             estimate
Macro area                16 × 8.36 × 42 + 4 × 16.72 × 42 um^2                8,427 um^2                          derived
Macro share               8,427 um^2 / (200 × 150 um)                         28% of the first    52% in all      derived
                                                                              cut
Middle band               150 − 2 × 42 um                                     66 um                               derived
Macro power               16 × 2.5 + 4 × 4 mW                                 56 mW                               estimate
Macro power density       56 mW / 0.030 mm^2                                  1.9 W/mm^2                          estimate
North-row density         30.5 mW / (200 × 42 um)                             3.6 W/mm^2                          estimate
Drop budget               3% of 630 mV                                        18.9 mV a rail                      derived
Drop, one source a bump   Scaled from the macro power density                 3.2% macros, 4.2%   3%              estimate
                                                                              in all
========================  ==================================================  ==================  ==============  ========

The compression allowance of 8 cycles a product time covers two pipelined
additions, the state write, the operand bus register and the lane start, and
the 16 cycles a compression cover the queue read and the hand-off to the
egress. Constant fetches run under the previous product. The estimate of 4.2%
with one source point for each bump exceeded the limit, which is why each bump
is modelled by the strap points under its pad and the mesh is denser over the
macro rows. The drop of the revised grid will come from the floorplan-grid
run. The rows marked measured come from the RTL testbench; the others have
not been measured on a netlist or a layout.
