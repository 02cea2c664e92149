###############################################################
Band split both ways, clock slew repair and scan pins (route_3)
###############################################################

1 Setup
=======

Run route_3 builds the frozen RTL (commit 681de91) from synthesis with the
flow changes below, all made against the causes that run route_2 showed
(``route_2.rst``). It ran with ``WORK=build/flow3`` on 8 threads through the
clock tree and 13 threads from global routing on, ``make cts`` and then
``make route``.

* Floorplan (``flow/floorplan.tcl``, specification section 12): lanes 1
  and 2 stacked at the west end of the band beside the queue, the state unit
  and the sequencer in the middle without a region, lane 0 at the east end,
  and the egress in a strip along the east pins from the band to the north
  edge. Route_2 had the state unit at the west end with all three lanes east
  of it, so every operand and result bus crossed one cut.
* Constraints: ``scan_in`` is a false path for setup only
  (``constraints/flow.sdc``), so the flow repairs hold from the pins to the
  chain heads; every mode's SDC holds clock pins to 75 ps
  (``set_max_transition 75 -clock_path``, ``constraints/clocks.sdc``).
* Scan pins (``flow/scan_stitch.tcl``): a buffer at each ``scan_in`` pin, at
  each ``scan_out`` pin after its gate, and one on ``scan_mode`` for the 24
  gates, where route_2 had 41 ports straight on logic.
* Clock tree (``flow/config.mk``, ``flow/clock_slew.tcl``): leaf clusters of
  at most 16 sinks within 25 um, levels balanced between gated and free
  branches, buffers BUFx4 to BUFx16f under a BUFx24 root, where the stock
  settings used BUFx24 alone; a buffer beside the clk pin; and a repair of
  the nets whose loads exceed 65 ps at SS, by cloning the driver for the far
  half of its loads, sizing it up, or adding a repeater on a trunk wire.
* Repair after placement and global routing leaves 20% of each slew and
  capacitance limit (``SLEW_MARGIN``, ``CAP_MARGIN``).
* Detailed routing runs to the flow's own end
  (``DETAILED_ROUTE_END_ITERATION`` removed).

2 Placement
===========

The placed design is shown in the following picture, with the state unit
blue, lanes 0, 1 and 2 red, orange and olive, the sequencer cyan, the egress
purple, the ingress green, control brown, BIST pink, the SRAM wrappers and
repair cells grey, and the macros hatched.

.. image:: route_3_place.png

Global placement ended with an HPWL of 550,358 um, against 713,499 um in
route_2. The flow's report after placement repair reads +1.77 ps of setup
slack with ideal clocks (route_2: +0.93 ps). ``scripts/band_cut.tcl`` counts
the nets with pins on both sides of each vertical cut of the band against
the M4 and M6 tracks over the band after the power straps (2,710), with the
results in the following table.

========  ==============  ==============
Cut x um  route_2 nets    route_3 nets
========  ==============  ==============
52.2      1,967 (73%)     1,464 (54%)
72.2      2,558 (94%)     1,712 (63%)
82.2      2,758 (102%)    1,891 (70%)
102.2     2,888 (107%)    1,816 (67%)
122.2     2,751 (102%)    1,744 (64%)
142.2     2,378 (88%)     1,660 (61%)
162.2     1,601 (59%)     1,032 (38%)
========  ==============  ==============

The script fails above 80% of the M4 and M6 tracks, and it fails on the
route_2 placement (9 cuts over) and passes on route_3's. It runs in CI
(``make band-cut``). The floorplan check (``make check``) and the early
sign-off pass on the route_3 placement.

3 Clock tree
============

Two trees were built on this placement. The first used the leaf clusters
and buffer list of section 1 without the slew repair. The project's clock
check (``check_clocks.tcl``, placement parasitics) read 111.0 ps of skew at
SS on the 10,718 clk flops, 52 clock-network pins over 60 ps at TT (worst
122.7 ps at the input of a leaf buffer), and 83 digest port registers
outside the 46.9 ps window at SS. The slow pins sat on branch nets that the
builder drives from an H-tree branch point to leaf buffers up to 90 um
apart (``clkbuf_3_6_0_clk_regs``: 12 leaf buffers from x 145 to 213 um), and
on the wire from the clk pin to the two roots. A trial of the repair on that
tree moved the worst pin from 152 ps to 76 ps at SS. Four trials of other
builder settings (auto clustering, buffers every 30 um along the tree, no
level balancing) each left 39 to 79 pins over 75 ps at SS and a wider
spread of arrivals, so none was taken.

The second tree, with the repair, is the one that route_3 routes. The
repair cloned 19 drivers, sized up 3 and added 7 repeaters on trunk wires.
The clock check on it gives the figures in the following table, for func
and bist alike.

=======================  ==============  ==============  ==============
Figure                   SS              TT              FF
=======================  ==============  ==============  ==============
clk insertion, mean      483.5 ps        351.5 ps        275.6 ps
clk skew (10,718 flops)  140.9 ps        115.7 ps        98.7 ps
SRAM clock pins, skew    52.5 ps         33.7 ps         26.7 ps
ctrl_clk insertion       494.0 ps        342.9 ps        257.1 ps
Digest port registers    20 outside      pass            pass
Clock pins over 60 ps    28 (INFO)       1 (73.9 ps)     1 (INFO)
=======================  ==============  ==============  ==============

The slew at TT is down from 52 pins to one, but the skew rose from 111.0 to
140.9 ps at SS. The latest flops sit behind the trunk repeaters
(``u_round_sequencer/round_constant_count[4]`` at 582.6 ps), and the digest
registers are 51.0 ps late at SS. The tree needs its own trunk rather than
repeaters added to the builder's, which is open. Hold repair after the tree
inserted 7,173 buffers (first tree: 7,205; route_2: 6,859), and setup after
it reads +1.97 ps in the flow's report. The tree and repair leave 80,051
standard cells: 57,629 logic, 10,822 flops, 86 clock gates, 7,173 hold
buffers, 2,855 repair buffers and 1,486 clock-tree cells, besides 6,090
taps (``check_counts.py``).

The arrivals of this tree at SS, grouped by the clock gate above each
register, show where the skew comes from. The 1,348 free registers arrive
at 549 ps on average and the 3,549 lane registers at 512 ps, the egress
branches at 485 to 492 ps and the state constants at 479 to 567 ps, while
the trunk repeaters put a few free registers at up to 622 ps.
``flow/clock_balance.tcl`` puts delay buffers in front of each gate whose
registers arrive early on average, in steps of 25 ps, up to the
flop-weighted 75th percentile of the branch means. Tried on this tree in a
session of its own (estimated wires, SS), it added 32 buffers on 26 gates
and narrowed the middle 90% of the arrivals from 73.6 to 43.2 ps (the
middle 98% from 87.0 to 54.7 ps); the latest registers, behind the
repeaters, stay at 622 ps. ``flow/clock_repair.tcl`` now sources it
before the ctrl_clk balance, after route_3's tree was built, so route_3
does not have it.

In ``scan_shift`` the project's clock check cannot time the 9,470 flops
behind clock gates, since OpenSTA passes no edge through a gate whose SE is
held at 1. Sign-off does time them: its ``scan_shift`` report of route_2
at SS gives setup and hold slacks at
``u_state_unit/g_constant[0].g_digit[0].digit_q[18]``, a flop behind a
clock gate (SI from ``scan_in[19]``, hold -77 ps), and its clock check
counts 10,842 clock pins in that mode.

4 Global routing of the first tree
==================================

The first tree was taken through global routing as a trial on 4 threads
(``build/flow3g``), to judge the floorplan. The router ended with no
overflow after one extra iteration (route_1 needed iterations to 9 of 30
at the 52% outline before it reached none), with 837,036 um of wire against
936,467 um in route_2. Its usage by layer was M2 38.5%, M3 37.8%, M4 30.3%,
M5 14.4%, M6 24.3% and M7 1.1%. The demand map is shown in the following
picture, horizontal on the left and vertical on the right.

.. image:: route_3_congestion.png

``scripts/congestion_map.py`` reads the worst vertical cut of the band at
77% of its horizontal capacity (x 99 to 104 um), against 110% in route_2's
global route (x 82 to 86 um). The highest single tile reads 1.02, in the
middle of the state unit. Setup after the stage's repair reads +0.64 ps and
hold needed 605 more buffers. The stage took 26.7 minutes on 4 threads.

5 Detailed routing
==================

``make route`` took the second tree through global routing and detailed
routing on 13 threads. Global routing ended with no overflow after one
extra iteration, as in the trial, and its repair met setup (+0.001 ps with
the flow's 0 ps margin) and added 574 hold buffers. The router's log gives
the violations after each pass in the following table.

====  ===========  ========  =================
Pass  Violations   Minutes   route_2 (pass 3)
====  ===========  ========  =================
0     30,497       29.4      52,158
1     5,762        34.9      17,373
2     4,222        26.3      15,457
3     169          14.5      3,517
4     4            2.5
5     2            0.6
6     0            2.9
====  ===========  ========  =================

The router ended on its own after pass 6 with no violation, in 1 h 51 min
(pin access 6 min before it), and the step took 1 h 59 min at a peak of
33.4 GB. The route has 709,962 um of wire on M2 to M7 (route_2: 936,467 um)
and 900,463 vias.

6 Final database and sign-off
=============================

The final stage ran on a copy of the routed build (``build/flow3f``, ``make
step STEP="do-finish do-gds"``, 7 minutes), without the ECO stage, which
was written while the route ran. The final database, with the same colours
as the placement picture, is shown in the following picture.

.. image:: route_3.png

``signoff run signoff/poseidon_engine.toml -D work=build/flow3f --record -j
14`` took 28.4 minutes and ended SIGNOFF FAIL with 21 checks passing. Its
results against route_2's are given in the following table.

===========  ===========================================  ===========================================
Check        route_2                                      route_3
===========  ===========================================  ===========================================
routing      3,517 router violations (open)               0 violations, 0 shorts, 0 opens
drc          393 deck violations (open)                   0 violations (258 rules)
lvs          272 shorts (open)                            0 shorts, 0 of 81,573 nets open
slack        setup -98.6 ps SS (771 endpoints), hold      setup -17.0 ps SS (59 endpoints), hold
             -20.5 ps FF, scan hold -103 ps SS            -2.0 ps FF (2 endpoints), scan hold -10.2 ps
                                                          SS (bist_mode)
electrical   1,578 pins over 0.32 ns at SS, 41 ports      35 pins over 0.32 ns at SS (worst 0.340 ns),
             without a buffer                             every port buffered
clocks       one register pin 80.1 ps at TT               register pins at most 48.4 ps at TT, port
                                                          registers within 33.3 ps at SS
rtl          pass                                         error: random runs moved no register behind
                                                          [[retimed]]
power        74.6 mW at TT                                73.9 mW at TT (58.95 mW in the SRAMs)
ir           1.08% VSS, 0.87% VDD                         0.92% VSS, 0.85% VDD
===========  ===========================================  ===========================================

Routing, drc, lvs and clocks pass every item of their own, and failed only
on the rows that ``signoff/pending`` still held for them from route_2
("nothing fails under the pending row: remove the row"); the rows are
removed after this run. The setup misses are port paths: from
``leaf_data`` into the ingress registers (-17.0 ps), from ``digest_ready``
(-9.8 ps), and a few inside the state unit's adder (-5.0 ps). The hold
misses are two scan-shift paths at FF (-2.0 ps into ``u_bank_0_0``
``addr_q[6]``, -1.2 ps into ``u_lane_1`` ``a_words[149]``) and, in the scan
modes, ``bist_mode`` into its register, which the flow constraints left out
of timing altogether; from commit 2f71105 on they keep its hold. The rtl
check ended undecided: its random runs moved none of the 378 registers
behind ``[[retimed]]`` (the lanes' ``product_carry_q`` among them), where
route_2's netlist passed; the cause is not found. The figures went to
``runs/signoff.csv``.

7 Own checks
============

On the route_3 final database the scan flush passes on all 24 chains in
102 seconds (10,818 flops, chains of 466, 464 and 102 flops), and
``doc/scan_chains.txt`` is its description. The counts give 80,781
standard cells (1.62 times the planned 50,000, within 10% of the corrected
81,000): 86 clock gates, 7,747 hold buffers, 3,059 repair buffers and 1,486
clock-tree cells with 10,822 flops and the logic, besides 6,090 taps;
19.5% SLVT and 56.8% of the core. The clock check with sign-off's
parasitics, func mode, reads the figures in the following table and fails
on clock slew at TT.

=============================  ==============  ==============  ==============
Figure                         SS              TT              FF
=============================  ==============  ==============  ==============
clk insertion, mean            478.0 ps        347.8 ps        272.8 ps
clk skew (10,718 flops)        133.9 ps        108.2 ps        94.0 ps
ctrl_clk insertion, mean       486.0 ps        338.5 ps        254.7 ps
Digest port registers, worst   +33.3 ps        +27.9 ps        +24.1 ps
Clock-network pins over 60 ps  55 (INFO)       6               4 (INFO)
=============================  ==============  ==============  ==============

The worst clock pin is the input of ``clkbuf_leaf_2_clk`` (94.6 ps at TT,
97.1 ps at SS), behind a ``max_length`` buffer that the repair after global
routing put on the clock net; the other five are leaf inputs in the state
unit's adder and state trees at 60 to 64 ps. Sign-off's clocks check reads
register clock pins only, at most 48.4 ps, and passes.

8 ECO stage
===========

The ECO stage ran on the routed database of ``build/flow3`` after the
sign-off started, as ``make step`` of ``flow/eco.tcl`` on 6 threads. With
parasitics extracted in the flow it read, before repair, setup -14.8 ps at
the slow corner and hold -2.0 ps at the fast one and 35 slew violations,
close to sign-off's -17.0 ps, -2.0 ps and 35 pins. It added 497 cells (77
for hold, 284 on long wires, 132 for load slew, 4 rebuffers), resized 101
and removed 2, and released 952 nets for routing again. Pin access took
26.5 minutes, and the detailed route then reported 1,289,377 violations a
third of the way into pass 0, with warnings that markers on M2 and M3 pins
of the lanes found no grid to cost ("marker bloat 4x width"), at 35.7 GB.
It was stopped there. The cause is not found; the final stage takes the
routed database again until it is.

9 Open
======

The ECO stage's rerouting and a sign-off run of its database, the clock
tree's skew (133.9 ps at SS) and the six clock-network pins over 60 ps at
TT, the port setup paths at SS, and the rtl check.
