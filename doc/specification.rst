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
hang on the register tree. Registers on port paths are held within 5% of the
period of the mean clock arrival. Clock gates (``clock_gate``, with the test
enable on ``scan_enable``) stop each lane, the held products and the egress
buffer while they are idle, and each SRAM wrapper has a gate of its own. Gate
enables are forced on while the logic reset of their domain is asserted, to let
the synchronous resets act.

The clock trees are built to the budgets in the following table. The
measured columns give the tree of run route_7 from ``scripts/check_clocks.tcl``
in func mode, after clock tree synthesis with estimated wires, and on the
final database with sign-off's extracted parasitics.

========================  ==================================================  ==================  ====================  ====================
Quantity                  Budget and its reason                               Value               route_7, tree stage   route_7, final
========================  ==================================================  ==================  ====================  ====================
Clock-pin slew, TT        Sign-off limit at every clock pin                   60 ps               0 pins over,          0 pins over,
                                                                                                  worst 53.3 ps         worst 55.6 ps
Clock-pin slew, SS        60 ps at TT times the library's SS to TT ratio of   75 ps in the SDC,   0 pins over 60 ps,    7 pins over 60 ps,
                          1.4 to 1.6, with room for wire slew that does not   60 ps repaired      worst 57.5 ps         worst 62.4 ps, 0
                          scale                                                                                         over 75 ps
Leaf cluster              Registers a leaf buffer drives, within a diameter   16 in 25 um         16 in 25 um           as built
                          that keeps its wire under 10 fF
Trunk                     Buffered by the builder at a fixed spacing, so      every 50 um         every 50 um           as built
                          that no branch takes repeaters of its own
Skew, clk at SS           Well inside the port-register window, so that       about 50 ps         167.0 ps              181.1 ps
                          hold repair stays on real paths
Port registers            5% of the period from the mean arrival, with        46.9 ps (clk)       552 within, +12.7     552 within, +14.6
                          delay buffers before early leaves                                       (leaf) and +37.4 ps   (leaf) and +28.1 ps
                                                                                                  (digest) at SS        (digest) at SS
Insertion delay, clk      No bound of its own; the port budgets count from    none                505.0 ps mean at SS   494.7 ps mean at SS
                          the mean arrival
ctrl_clk against clk      Delayed at its pin to the mean arrival of clk,      within 20 ps        527.7 against         518.8 against
                          since the two pins may differ by 20 ps                                  505.0 ps at SS        494.7 ps at SS
SRAM clock pins           Hung on the register tree at register depth         skew under clk's    126.9 ps at SS        141.5 ps at SS
========================  ==================================================  ==================  ====================  ====================

Run route_7 misses two budgets of this table, and both are known misses of
the implementation. The clk skew is 181.1 ps at SS on the final database
against about 50 ps, and the ctrl_clk mean stands 24.1 ps after clk's at SS
against 20 ps (22.7 ps at the tree stage). The port registers stay within
their window, and sign-off meets setup and hold in every mode with these
trees. Routed clock pins read higher than the estimates: in route_7 the worst
pin reads 62.4 ps at SS and 55.6 ps at TT on the final database, an SS to TT
ratio of 1.12 where the library's buffer tables give 1.4 to 1.6, because the
rest of that slew is the wire's. The final stage therefore swaps the drivers of clock
pins over 64 ps at SS to SLVT. In route_7 no clock pin was over 64 ps at SS
at that stage, so no driver was swapped.

The tree builder makes an H-tree over each clock's sinks, with gated
branches as sinks of their own, and buffers its trunk every 50 um. Its
branch nets can spread leaf buffers up to 90 um apart, and
``flow/clock_slew.tcl`` splits, sizes up or repeats them, and sizes up the
clock gates, until every load is within 60 ps at SS. In route_4, without
the trunk buffering, the slew repair's repeaters on the long east branch
put the digest registers up to 58.9 ps after the clk mean at sign-off.
``flow/clock_ports.tcl`` then delays the leaves of early port registers
(49 delay buffers in route_7), and ``ctrl_clk`` is balanced up to the clk
mean with delay buffers at its pin (12 in route_7). The skew of the whole
tree is not designed down, which leaves the two misses above.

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

The mode pins are held constant by case analysis in each mode, and func and
bist both close at 1.067 GHz.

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
