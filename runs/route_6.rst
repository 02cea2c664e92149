##############################################################################
Routed sign-off of the route_5 tree, with clock-slew swaps (route_6)
##############################################################################

1 Setup
=======

Run route_6 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in the
clone of run route_5 (``route_5.rst``), taken forward by ``git pull`` to
commit 556b381 before the run started at 12:46 UTC and to commit aa630bd
during its detailed routing, and started a second time at commit 6d3578c
after the fix of section 4, when it reran only the final stage and the
sign-off. The stages are keyed on the contents of their
inputs, and no commit after 4fce862 changes an input of the stages up to
the clock tree, so the run reported synthesis, floorplan, placement and
clock tree unchanged and took route_5's clock-tree database (its figures are
in ``route_5.rst``, section 4). It ran global and detailed routing from
there. Commit aa630bd changes ``flow/vt_swap.tcl``, an input of the final
stage only, and the final stage read it.

The changes after route_5's clock tree are:

* The final stage's threshold-voltage ECO (``flow/vt_swap.tcl``) first
  treats the clock network. Every clock pin whose slew on the extracted
  layout is over 64 ps at the slow corner gets its net's driver swapped to
  the SLVT twin, timed, and undone if it takes the worst hold below the 8 ps
  guard and its value before, or the worst setup below zero. 64 ps at SS
  stands for 57.9 ps at TT by the ratio of route_4's worst clock pin (80.1
  ps at SS, 72.4 ps at TT with sign-off's parasitics). The setup swaps of
  ``route_5.rst``, section 2, follow.
* ``scripts/check_clocks.tcl`` also judges every mode and corner against
  the SDC's clock-path slew limit (``set_max_transition 75 -clock_path`` in
  ``constraints/clocks.sdc``), as the requirements ask. Before, it judged
  sign-off's 60 ps at TT only and printed the other corners.

2 Trials beside the run
=======================

2.1 Clock-slew swaps on route_4's final database
------------------------------------------------

``flow/vt_swap.tcl`` was run on route_4's ``6_final.odb`` with sign-off's SS
and FF parasitics of that run in place of its own extraction (2 threads).
It found 11 clock pins over 64 ps at SS, swapped the three ``BUFx24``
drivers of their nets (the ``g_state[1]`` and ``g_state[2]`` branches of
the state unit) to SLVT, undid none, and left 3 pins over 64 ps, the worst
at 72.0 ps (was 80.1 ps). Setup and hold did not move. The clock check on
the swapped database with sign-off's TT parasitics read a worst clock pin
of 68.8 ps at TT (was 72.4 ps) and 3 pins over 60 ps (was 4). A version
that also swapped the driver of each swapped driver's input, up the tree,
left the far pins unchanged at 72.0 ps and took the worst hold at SS from
36.2 to 22.9 ps: the rest of those pins' slew is the wire's, and that
version was not kept.

The clock check with the SDC's limit read route_4's final database at SS
as FAIL (two pins over 75 ps, worst 80.1 ps), where the old check had
printed the corner without a verdict.

2.2 Clock routing layers at global routing
------------------------------------------

Route_4's routed clock nets lie mostly on M2 to M4: of 26,000 um of clock
wire, 6,670 um are on M2, 8,666 on M3, 4,491 on M4, 4,660 on M5 and 1,171
on M6 and M7 (``odb`` wire paths of its final database), while the tree is
built and repaired with clock wires estimated on M5. To see whether a layer
range for the clock nets brings the routed slew nearer the estimate, the
route stage's global routing was run on route_5's clock-tree database three
times, 1 thread each, and the clock pins' slew was read at SS on the global
route's parasitics:

=============================  ==============  ==============  ==============
Figure                         M2 to M7        M4 to M7        M5 to M7
                               (the flow's)
=============================  ==============  ==============  ==============
Clock pins over 60 ps at SS    21              21              15
Clock pins over 64 ps at SS    5               5               1
Worst clock pin at SS          66.4 ps         66.4 ps         87.3 ps
clk arrival at SS, mean        564.6 ps        564.6 ps        559.4 ps
clk arrival at SS, spread      456.5 to 647.5  456.5 to 647.5  463.6 to 645.1
Wire length                    839,518 um      839,518 um      844,556 um
=============================  ==============  ==============  ==============

A clock range of M4 to M7 changed nothing; M5 to M7 took most pins down by
1 to 3 ps and put the input of ``clkbuf_1_0_0_clk_regs`` at 87.3 ps. Neither
is a fix of the routed slew, and the flow keeps its one range.

3 Routing and the final stage
=============================

Global routing (12:46 to 13:06 UTC) repeated route_5's to the figure, as
the stage's inputs and thread count were the same: no overflow (25.0% of
the M2 to M7 capacity used), 57 slew violations repaired (104 buffers, 5
cells resized), the 139 endpoints under the 30 ps setup margin taken to
+30.0 ps (12 buffers, 136 cells resized, 129 of them by threshold), and
hold repair from 837 endpoints to +3.9 ps with 668 hold buffers (RSZ-0064
against the 15 ps margin, on ``u_leaf_ingress/queue_data_wdata[179]``).

Detailed routing ran from 13:11 to 15:12 UTC (12 threads, 2 h 6 min, peak
33.0 GB) to the router's own end, with no end iteration set:

=====  ================  ==========
Pass   Kind              Violations
=====  ================  ==========
0      optimization      31,152
1      optimization      5,525
2      optimization      4,805
3      optimization      201
4      optimization      5
5      guides tiles      0
=====  ================  ==========

Passes 0 to 2 equal route_5's, which was stopped in pass 3 (route_4: 30,646,
5,552 and 4,293, and 0 after pass 8). The router's clock wires lie mostly
low, as in route_4: of 26,400 um of clock wire, 6,819 um are on M2, 8,951 on
M3, 4,916 on M4, 5,052 on M5 and 1,474 on M6 and M7.

The final stage (15:12 to 15:23 UTC) filled the rows, wrote the database and
ran the threshold-voltage ECO on its own extraction (``6_vt_swap.rpt``):

* Clock network: 5 clock pins over 64 ps at SS, the worst 67.6 ps at the
  input of ``clkbuf_leaf_19_u_state_unit/u_adder.sum_clk``. Two ``BUFx24``
  drivers (``clkbuf_1_0__f_u_state_unit/u_adder.sum_clk`` and
  ``clkbuf_2_1__f_u_state_unit/u_adder.operand_clk``) went to SLVT, none
  was undone, and no pin was left over 64 ps.
* Setup: the extraction read +1.7 ps at SS and +8.1 ps of hold at FF
  before the swaps. One endpoint was under the 12 ps target; 7 cells on its
  path went to SLVT (two flops, five gates in ``u_round_sequencer`` and
  ``u_bank_1_3``), none refused or undone, and setup at SS rose to
  +16.5 ps with hold unchanged at +23.1 ps (SS) and +8.1 ps (FF).

4 First sign-off: the extraction dropped the router's patches
==============================================================

The recorded sign-off of that database (15:25 to 16:13 UTC, ``-j 12``)
ended SIGNOFF FAIL with 22 checks passing. Sign-off read setup +16.5 ps at
SS in func and bist and hold +8.1 ps at FF, the same as the flow's
extraction, and every clocks item passed; slack and clocks failed only on
their pending rows, which then had nothing under them, and the rows were
removed (commit 6d3578c). Three layout checks failed:

* routing: 5 of 23 items, 35,877 violations in the database's own wires
  (Corner_Spacing on M2 to M6: 991, 6,952, 2,348, 230 and 6; and end-of-line
  rules), with the note that no wire has a patch;
* drc: V1.M2.EN.2 (19,649 markers in the 75 windows read), M3.S.6 (2,211),
  M2.S.6 (365), V1.S.3 (10) and M4.S.2 (4), none of which route_4's GDS had;
* lvs: gds/wires, 8 M2 wires of the database missing from the GDS.

Cause. The net ``_00_`` has two M2 patch rectangles at its stacked V1/V2
vias in the routed database (``5_route.odb``) and none in the final one;
each of its shapes is otherwise the same. The final stage's extraction
(``extract_parasitics``) orders every net's wire in the database that it
reads, and that rewrite drops the patches and joins a wire's last segments
into one path: the GDS then ends the M2 of ``u_bank_1_4/macro_rdata[10]``
at 146.493 um, where the database's segment ends at 146.499 um. Without
the patches the V1 vias of the stacks keep only their 5 nm pads, which the
deck's V1.M2.EN.2 does not accept. route_4's final stage had no
extraction, and its DRC and LVS passed.

Fix (commit ad43575). ``flow/vt_swap.tcl`` writes a copy of the database,
extracts it in an OpenROAD session of its own and reads the SPEF back, so
the database that the stage writes keeps the router's wires. The final
stage and the whole sign-off ran again in the same build (section 5); the
stages before it reported their inputs unchanged.

5 Sign-off of record
====================

The final stage ran again at commit 6d3578c (16:14 to 16:23 UTC). Its ECO
read the same timing and made the same 2 clock and 7 setup swaps as in
section 3 (setup +16.5 ps at SS, hold +8.1 ps at FF), and the database that
it wrote keeps the router's patches (the two M2 patches of net ``_00_`` are
in ``6_final.odb``, and the GDS has M2 beyond the pads of its stacked vias).
The recorded sign-off (``signoff run signoff/poseidon_engine.toml -j 12
--record``, 16:23 to 17:04 UTC) ended **SIGNOFF PASS**: 28 checks passed,
none failed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. ``signoff/pending`` held only the project's own
``check_clocks`` row, with route_4's figures. The checks are given in the following table (from
``scripts/signoff_summary.py`` on its ``report.json``).

===========  ======  ============  =======
Check        Status  Items passed  Seconds
===========  ======  ============  =======
lock         pass    2 of 2        0
design       pass    14 of 14      86
bench        pass    15 of 15      250
coverage     pass    3 of 3        235
mutants      pass    2 of 2        2227
gatesim      pass    22 of 22      1838
size         pass    2 of 2        84
equiv        pass    6 of 6        145
rtl          pass    6 of 6        2152
structure    pass    7 of 7        92
crossings    pass    8 of 8        389
frozen       n/a     0 of 0        0
placement    pass    4 of 4        74
macros       pass    11 of 11      1190
grid         pass    7 of 7        121
routing      pass    6 of 6        2171
antenna      n/a     0 of 0        47
power        pass    4 of 4        1570
ir           pass    2 of 2        2046
drc          pass    3 of 3        1938
lvs          pass    7 of 7        480
corners      pass    17 of 17      547
parasitics   pass    3 of 3        536
slack        pass    72 of 72      546
clocks       pass    32 of 32      2465
electrical   pass    25 of 25      536
sdc          pass    39 of 39      2467
constrained  pass    33 of 33      2465
exceptions   pass    3 of 3        2464
rebuilt      n/a     0 of 0        0
levels       n/a     0 of 0        0
goals        pass    6 of 6        0
faults       n/a     0 of 0        0
record       n/a     0 of 0        0
===========  ======  ============  =======

Timing, from the report's figures (ps; the scan modes' setup is against
their slower shift clock):

=============  ============  ============  ============
Mode           SS            TT            FF
=============  ============  ============  ============
func, setup    +16.5         +107.9        +153.0
func, hold     +23.1         +15.4         +8.1
bist           as func       as func       as func
scan, setup    +4,478.9      +4,607.7      +4,682.4
scan, hold     +23.1         +15.4         +8.1
=============  ============  ============  ============

Other items: port registers within 19.97 ps of the clk mean at SS (18.1 at
TT, 16.7 at FF; window 46.85 ps) and within 9.1 ps of the ctrl_clk mean
(window 93.7 ps); register clock pins at most 32.0 ps of slew at TT; no
pin over its slew or capacitance limit (worst slew 0.299 ns at SS against
0.32 ns); IR drop 1.42% on VSS and 0.90% on VDD with the bump sources
(limit 3%); 73.8 mW at TT over the bench workload; drc 0 markers in the
judged rules of 258 (75 of 374 windows; 55,150 markers in 17 rules that
stock blocks break too) and no wire of the database missing from the GDS;
lvs 0 shorts and 0 of 83,462 nets open; routing 0 violations on 713,399 um
of wire and 914,854 vias. ``runs/signoff.csv`` holds the run's recorded
figures.

6 Project checks on the final database
======================================

``make check-reset`` and ``make check-final`` ran after the sign-off in
the same ``make signoff`` (17:04 to 17:08 UTC), and ``make check-handoff``
beside it.

* Reset (``check_reset_x.py``): PASS, every control output known in all
  200 cycles after release.
* Counts (``check_counts.py``): PASS. 82,702 standard cells (1.65 x the
  planned 50,000, 2.1% over the corrected 81,000): 57,300 logic cells,
  10,744 flops, 86 clock gates, 9,558 hold buffers, 3,440 repair buffers and
  1,574 clock-tree cells, besides 6,090 taps; 16.0% SLVT; 57.2% of the core.
* Scan flush (``check_scan_flush.py``): FAIL in the run, with no model for
  ``ICGx2_ASAP7_75t_R``, a clock gate that the tree's slew repair had sized
  up. With the models of every gate size and flavor (commit 6701bbb) it
  passes on the same database on all 24 chains (22 of 466 flops, one of 464
  and one of 102), 113 s.
* Clock check (``check_clocks.tcl``, sign-off's parasitics): PASS in func,
  bist and scan_capture at SS, TT and FF; FAIL in scan_shift at every
  corner, with 9,392 flops behind clock gates without an arrival, since
  OpenSTA passes no edge through an ICG whose SE is held at 1. Commit
  6701bbb releases scan_enable for the check's clock measurement (it
  reaches the clock network only at the gates' SE pins); scan_shift then
  reads every clk flop with the func figures, and the check passes in
  scan_shift at SS, TT and FF on the same database (339 s).

=============================  ==============  ==============  ==============
Figure (func)                  SS              TT              FF
=============================  ==============  ==============  ==============
clk insertion, mean            498.0 ps        364.7 ps        287.4 ps
clk skew (10,640 flops)        180.1 ps        137.9 ps        112.4 ps
SRAM clock pins, skew          142.2 ps        103.0 ps        84.6 ps
ctrl_clk mean after clk's      +28.6 ps        +4.7 ps         -7.6 ps
Leaf port registers, worst     -10.3 ps        -10.8 ps        -11.8 ps
Digest port registers, worst   +20.0 ps        +18.1 ps        +16.7 ps
Clock-network pins, worst      63.9 ps (8      56.8 ps (0      55.3 ps
                               over 60 ps)     over 60 ps)
SDC clock-path limit (75 ps)   0 over          0 over          0 over
=============================  ==============  ==============  ==============

* Hand-off views and their checks (``make check-handoff``): the GDS, LEF
  (721 of 721 ports) and netlist checks (82,722 instances in the plain
  netlist, 193,990 with 387,980 supply connections in the physical one)
  pass, and sign-off's equivalence passes on the hand-off netlist (6 of 6
  items). The Liberty check passes at SS (worst difference 7.03 ps) and TT
  (8.47 ps) and fails at FF: ``digest_index[11]`` reads 555.89 ps of setup
  slack in the model against 545.84 ps in the block, 10.05 ps against a
  tolerance of 9.37 ps. The check is the project's and its tolerance stays;
  the models are not released. The model is optimistic on the east-edge
  outputs at every corner, more so at the fast one: the five largest
  differences are ``digest_index[11]``, ``digest_data[246]``,
  ``digest_index[0]``, ``digest_data[252]`` and ``digest_valid`` or
  ``digest_data[251]``, 5.2 to 7.0 ps at SS, 5.3 to 8.5 ps at TT and 6.5 to
  10.1 ps at FF (route_4: worst 6.00, 6.35 and 7.53 ps).

  Cause, found afterwards on the same hand-off views (both sides timed with
  the check's own script and a report_checks added, excerpts in
  ``route_6_handoff_FF.txt``): the output buffer ``output687``
  (BUFx2_ASAP7_75t_L) stands at (209.3, 139.9) um beside its register,
  while the pin is at (216.9, 95.6) um. The block times 18.5 ps through
  the buffer and then 29.7 ps of wire to the pin (slew 57 to 103 ps); the
  model gives 38.2 ps from the buffer's input to the pin with the load
  lumped (slew 51 ps), 10.0 ps less. The digest pins are kept in bit order
  side by side in the middle of the east edge, while their registers and
  buffers spread over the egress strip, so every east output buffer drove
  a long wire. The fix moves each output port buffer to its pin before
  legalization (``flow/detail_place.tcl``, commit 57f6ccf), so that the
  long wire lies inside the block, ahead of the buffer, where the model
  times it; route_7 is the run with it.

``make check-final`` then ran in the same build at commit 41e96c2, which
carries both check changes (17:18 to 17:23 UTC, the stages reported
unchanged): counts PASS, scan flush PASS (108 s), and the clock check PASS
in func, bist, scan_shift and scan_capture at SS, TT and FF (330 s).

7 Stage times
=============

From the logs of the build (12 threads):

====================================  ==========
Stage                                 Minutes
====================================  ==========
Synthesis to clock tree (route_5)     65
Global routing                        20
Detailed routing                      126
Final stage, first                    11
Sign-off, first (route_6a)            48
Final stage, again                    9
Sign-off of record                    41
Project checks after it               4
====================================  ==========

A clean-checkout ``make signoff`` of this design takes about 4 h 30 min on
12 threads: 65 minutes to the clock tree, 146 of routing, 9 of the final
stage, 41 of sign-off and a few minutes of checks.

8 Open
======

* The hand-off Liberty model at FF is 0.68 ps outside the check's
  tolerance on one port (section 6); the views are not released.
* The sign-off of record is not one ``make signoff`` from a clean
  checkout, and ``make signoff``'s own sequence failed on the hand-off
  check and, before commit 6701bbb, on the flush and the clock check: it took route_5's stages up to the clock tree, and its final
  stage and sign-off ran twice around the fix of section 4. A clean run of
  the commit of record repeats every stage's inputs and is still to be made.
* The clk tree's skew (180.1 ps at SS) is not designed down; ctrl_clk's mean
  stands 28.6 ps after clk's at SS against its 20 ps budget; hold repair
  spends 9,558 buffers; the clock nets are routed mostly on M2 to M4.
