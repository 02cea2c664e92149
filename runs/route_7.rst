################################################################################
Clean-checkout make signoff with the output port buffers at their pins (route_7)
################################################################################

1 Setup
=======

Run route_7 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
clean clone of commit 57f6ccf, with an empty home folder and a copy of the
locked limits beside the clone, started at 18:54 UTC. Every stage ran from
synthesis; nothing was taken from an earlier build. The commits after
57f6ccf change only the records (``runs/``, ``README.md``, ``doc/`` and
``signoff/pending``).

The one change against run route_6 is in the placement stage
(``flow/detail_place.tcl``, commit 57f6ccf): before legalization, each
output port buffer that drives only its port moves to the core edge next to
its pin, and ``repair_design`` then runs with the flow's margins on the
nets into the moved buffers.

The cause is in ``route_6.rst``, section 6, with the two timing reports in
``route_6_handoff_FF.txt``. In route_6 the hand-off Liberty model at FF read
10.05 ps more setup slack on ``digest_index[11]`` than the block's own
timing, against the check's tolerance of 9.37 ps. Global placement had put
each output buffer beside the register feeding it, and the digest pins stand
side by side in bit order between y = 70 and 96 um of the east edge, while
the egress registers spread over the strip from the band to the north
edge. The buffer of ``digest_index[11]`` then drove 44 um of wire to its
pin, 29.7 ps at FF. A Liberty model lumps an output's load and kept only
part of that delay. With the buffer at the pin, the long wire lies ahead of
the buffer, inside the block, and the model times it from its parasitics.

2 Placement, clock tree and global routing
==========================================

Synthesis (18:55 to 18:58 UTC) and the floorplan (to 18:59) ran as in
route_6. Placement (18:59 to 19:23 UTC) ran as in route_6 up to the move. The move
took 341 output buffers 7,280 um in all, and ``repair_design`` after it
found no net over its limits with the 30% margins (0 buffers, 0 resized).
Legalization moved cells at most 13.9 um (HPWL +2%). Measured from each
buffer's outline to the centre of its pin on the placed database, the output
buffers now stand at a median of 3.7 um, at most 5.8 um, from their pins
(route_6's placement: median 21.4 um, 90% within 44.9 um, at most 55.7 um
on ``digest_index[3]``). The middle band's worst vertical cut carries 70.6%
of its M4 and M6 tracks (``band_cut.tcl``; route_4: 68.5%).

The clock tree stage (19:23 to 19:45 UTC) gave the figures of route_5's
tree within a few ps. The port-register step put 49 delay buffers before
early leaves (route_5: 47) and left the 552 port registers from -10.4 to
+37.4 ps of the clk mean at SS on placement estimates (route_5: -9.3 to
+30.4 ps). ``ctrl_clk`` was balanced up to ``clk`` with 12 delay buffers,
ending 17.2 ps after it (route_5: 15.9 ps). Hold repair started on 4,184
endpoints (route_5: 3,970) and ended at +5.95 ps after 7,825 buffers
(route_5: +6.44 ps after 7,518); setup ended at +30.1 ps. The project's
clock check in func on the tree-stage database, with placement estimates,
passes at SS, TT and FF: port registers within +37.4 ps of the clk mean at
SS (window 46.9 ps), worst clock-network pin 53.3 ps at TT and 57.5 ps at
SS (SDC limit 75 ps).

Global routing (19:45 to 20:01 UTC) had no overflow (24.93% of the M2 to
M7 capacity used, 842,710 um; route_6: 24.91%, 841,723 um). It repaired 59
slew violations (95 buffers, 11 cells resized), took 129 endpoints under
the 30 ps setup margin to +30.0 ps (8 buffers, 121 cells resized, 109 of
them by threshold), and repaired hold on 784 endpoints to +4.0 ps with 568
buffers (route_6: 837 endpoints, 668 buffers, +3.9 ps). The congestion map
(``route_7_congestion.png``, ``scripts/congestion_map.py``) puts the worst
column of the band, x = 95 to 99 um, at 78% of the band's horizontal
capacity.

3 Detailed routing
==================

Detailed routing ran from 20:01 to 22:15 UTC (12 threads, 2 h 14 min with
its setup, peak 32.8 GB) to the router's own end, with no end iteration
set:

=====  ================  ==========  =======
Pass   Kind              Violations  Minutes
=====  ================  ==========  =======
0      optimization      31,129      35
1      optimization      5,688       42
2      optimization      4,544       29
3      optimization      114         17
4      optimization      3           2
5      guides tiles      3           0
6      stubborn tiles    0           3
=====  ================  ==========  =======

The routed design has 713,475 um of wire and 916,834 vias (route_6:
31,152, 5,525, 4,805, 201, 5 and 0 after pass 5).

4 Final stage
=============

The final stage (22:15 to 22:24 UTC) filled the rows, wrote the database
and ran the threshold-voltage ECO on its own extraction (``6_vt_swap.rpt``):

* Clock network: no clock pin over 64 ps at SS, so no driver was swapped.
* Setup: the extraction read +5.1 ps at SS, and +1.7 ps of hold at FF,
  before the swaps. Five endpoints were under the 12 ps target; 38 cells on
  their paths went to SLVT (flops and gates in ``u_lane_2``,
  ``u_round_sequencer``, ``u_state_unit`` and ``u_bank_1_3``), none refused
  or undone, and setup at SS rose to +12.2 ps with hold unchanged.

5 Sign-off of record
====================

The recorded sign-off (``signoff run signoff/poseidon_engine.toml -j 12
--record``, 22:24 to 22:56 UTC) ended **SIGNOFF PASS**: 28 checks passed,
none failed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. ``signoff/pending`` held only the project's own
``check_handoff_liberty`` row, with route_6's figures. The checks are in the
following table (from ``scripts/signoff_summary.py`` on its ``report.json``).

===========  ======  ============  =======
Check        Status  Items passed  Seconds
===========  ======  ============  =======
lock         pass    2 of 2        0
design       pass    14 of 14      94
bench        pass    15 of 15      175
coverage     pass    3 of 3        268
mutants      pass    2 of 2        1832
gatesim      pass    22 of 22      1475
size         pass    2 of 2        66
equiv        pass    6 of 6        184
rtl          pass    6 of 6        1732
structure    pass    7 of 7        80
crossings    pass    8 of 8        401
frozen       n/a     0 of 0        0
placement    pass    4 of 4        63
macros       pass    11 of 11      706
grid         pass    7 of 7        104
routing      pass    6 of 6        1629
antenna      n/a     0 of 0        36
power        pass    4 of 4        1085
ir           pass    2 of 2        1722
drc          pass    3 of 3        1711
lvs          pass    7 of 7        456
corners      pass    17 of 17      474
parasitics   pass    3 of 3        468
slack        pass    72 of 72      474
clocks       pass    32 of 32      1901
electrical   pass    25 of 25      469
sdc          pass    39 of 39      1903
constrained  pass    33 of 33      1901
exceptions   pass    3 of 3        1901
rebuilt      n/a     0 of 0        0
levels       n/a     0 of 0        0
goals        pass    6 of 6        0
faults       n/a     0 of 0        0
record       n/a     0 of 0        0
===========  ======  ============  =======

The timing figures from the report are in the following table, in ps. The
scan modes' setup is against their slower shift clock.

=============  ============  ============  ============
Mode           SS            TT            FF
=============  ============  ============  ============
func, setup    +12.2         +107.5        +152.4
func, hold     +17.5         +5.2          +1.1
bist           as func       as func       as func
scan, setup    +4,467.9      +4,596.5      +4,671.6
scan, hold     +17.5         +5.2          +1.1
=============  ============  ============  ============

The worst setup path at SS runs from
``u_round_sequencer/operand_a_select[5]`` to ``u_lane_2/a_words[214]``.
The worst hold path at every corner is the input ``leaf_valid`` to
``u_leaf_ingress/queue_write``. At FF it has 1.1 ps to spare (route_6:
+8.1 ps at FF).

Other items:

* Port registers: within 28.1 ps of the clk mean at SS (23.9 ps at TT,
  21.0 ps at FF; window 46.85 ps), all at
  ``u_digest_egress/digest_data[10]``. Within 3.6 ps of the ctrl_clk mean
  (window 93.7 ps).
* Register clock pins: at most 35.5 ps of slew at TT.
* Electrical: no pin over its slew or capacitance limit. The worst slew is
  0.294 ns at SS, against 0.32 ns.
* IR drop, with the bump sources: 1.39% on VSS and 1.20% on VDD (limit 3%).
* Power: 73.8 mW at TT over the bench workload.
* drc: 0 markers in the judged rules of 258, with 55,382 markers in the
  rules that stock blocks break too. No wire of the database is missing
  from the GDS.
* lvs: 0 shorts, 0 of 83,604 nets open.
* routing: 0 violations on 713,467 um of wire and 916,768 vias.

``runs/signoff.csv`` holds the run's recorded figures.

The sign-off figure ``port_skew_ns`` (75.1 ps) is the worst of the items in
every mode. It comes from scan_shift and scan_capture, where the scan ports'
registers have a window of 500 ps. The worst of these is
``u_state_unit/g_round_digit[5].digit_q[16]``, 75.1 ps after the clk mean at
SS. The func items are the 28.1 ps above.

6 Project checks and hand-off views
===================================

``make check-reset`` and ``make check-final`` ran after the sign-off in the
same ``make signoff`` (22:56 to 22:59 UTC), and ``make check-handoff`` ran
beside the sign-off (22:24 to 22:50 UTC). Every one passed, and the run's
``make signoff`` exited with status 0.

* Reset (``check_reset_x.py``): PASS.
* Counts (``check_counts.py``): PASS. 82,843 standard cells, 1.66 times the
  planned 50,000 and 2.3% over the corrected 81,000:

  - 57,300 logic cells, 10,744 flops and 86 clock gates,
  - 9,713 hold buffers, 3,428 repair buffers and 1,572 clock-tree cells,
  - 6,090 taps besides.

  16.0% of the cells are SLVT, and the cells fill 57.2% of the core.
* Scan flush (``check_scan_flush.py``): PASS on all 24 chains (22 of 463
  flops, one of 452 and one of 102, 65 to 426 bits each, 0 wrong).
* Clock check (``check_clocks.tcl``): PASS in func, bist, scan_shift and
  scan_capture at SS, TT and FF. Its func figures are in the following
  table.

=============================  ==============  ==============  ==============
Figure (func)                  SS              TT              FF
=============================  ==============  ==============  ==============
clk insertion, mean            494.7 ps        362.0 ps        285.3 ps
clk skew (10,640 flops)        181.1 ps        138.7 ps        113.3 ps
SRAM clock pins, skew          141.5 ps        103.7 ps        85.0 ps
ctrl_clk mean after clk's      +24.1 ps        -0.8 ps         -13.6 ps
Leaf port registers, worst     +14.6 ps        -9.5 ps         -10.8 ps
Digest port registers, worst   +28.1 ps        +23.9 ps        +21.0 ps
Clock-network pins, worst      62.4 ps (7      55.6 ps (0      54.6 ps
                               over 60 ps)     over 60 ps)
SDC clock-path limit (75 ps)   0 over          0 over          0 over
=============================  ==============  ==============  ==============

* Hand-off (``make check-handoff``):

  - The GDS copy is equal to ``6_final.gds``, and the LEF and netlist
    checks pass.
  - Sign-off's equivalence passes on the hand-off netlist (6 of 6 items).
  - The Liberty check passes at every corner, with 1,003 slacks compared at
    each. The worst differences are 1.76 ps at SS, 1.69 ps at TT and
    1.66 ps at FF, against 9.37 ps (route_6: 7.03, 8.47 and 10.05 ps).
  - The model's output hold remains optimistic, as the README states:
    38.6 ps at SS, 25.3 ps at TT and 17.4 ps at FF, on ``s_axi_wready``.

  The output buffers in the final database stand at a median of 4.5 um
  from their pins, at most 8.3 um (``digest_data[99]``).

7 Stage times
=============

The times come from the build's result files (12 threads), in the following
table.

====================================  ==========
Stage                                 Minutes
====================================  ==========
Synthesis                             3
Floorplan                             2
Placement                             23
Clock tree                            22
Global routing                        16
Detailed routing                      134
Final stage                           9
Sign-off (-j 12)                      32
Project checks after the sign-off     4
Whole make signoff                    245
====================================  ==========

The hand-off views and their checks ran beside the sign-off.

8 Open and noticed
==================

* Hold at FF is met by 1.1 ps on the input path from ``leaf_valid`` to
  ``u_leaf_ingress/queue_write``. It holds, but with a thin margin. The
  flow repairs hold with a 15 ps margin on its own estimates at the tree
  and at global routing, and the final stage's extraction read +1.7 ps at
  FF before the setup swaps. Why this input path kept so little on the
  routed layout was not looked into.
* clk skew is 181.1 ps at SS and ctrl_clk's mean stands 24.1 ps after
  clk's at SS, against its 20 ps budget, as in route_6. Hold repair used
  9,713 buffers.
* The leaf and digest pins stand side by side between y = 70 and 96 um of
  their edges. ``flow/pins.tcl`` asks for the whole edge, but
  ``-group -order`` keeps a group's pins together. The leaf input registers
  stand up to 27.9 um from their pins (90% within 16.9 um), against the
  specification's "within about 10 um". Neither is changed in this run.
