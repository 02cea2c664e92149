################################################################################
Clean-checkout make signoff with the rebuilt clock tree (route_9)
################################################################################

1 Setup
=======

Run route_9 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` with an
empty home folder and a copy of the locked limits beside the clone, on the
clone of run route_8 (made clean from commit dd6ac5c and built to placement
with ``make place THREADS=12``). The clone was brought forward to each
commit below by ``git checkout``, and ``make signoff`` found the contents of
every placement input unchanged each time:

* commit 6a339d7, 22:39 UTC: the clock tree stage ran again (22:39 to
  22:57), since ``flow/clock_repair.tcl`` changed, and global routing
  (22:57 to 23:15). The global route read ten clock drivers already at
  ``BUFx24`` with a load over 65 ps, the worst 115.0 ps, and the size step
  of ``flow/clock_slew_grt.tcl`` could not repair them. The run was stopped
  in detailed routing's pin access.
* commit 1428ba8, 23:20: global routing again, with repeaters; it stopped
  with EST-0104 ("inconsistent parasitics state") in the port step, after
  the repeaters had been built by direct database edits inside an
  incremental global route.
* commit 98cb79b, 23:42: stopped by hand before the step, on a fault found
  in a session of its own (the repeater's net is not named as asked).
* commit bba39e8, 23:49 UTC: the run of record. It started from global
  routing; the clock tree stage's database is the one that 6a339d7 built,
  whose inputs bba39e8 leaves unchanged.

The changes against run route_8 (``route_8.rst``):

* The clock rule of the nets above the leaves keeps each layer's own width
  (0.024 um on M5, 0.032 um on M6 and M7) with double spacing. Route_8's
  double width is not in the kit's width table (0.024 then 0.12 um on M5,
  0.032 then 0.16 um on M6 and M7), every layer from M2 to M7 is
  rectangle-only, and after route_8's pass 3, 3,470 of its 3,977
  violations were "Rect Only" on M5 (route_7, without a rule: none).
* ``flow/clock_slew_grt.tcl`` in the global route stage, after the
  resizer's repair and before the port step: a clock driver whose load
  reads over 65 ps on the global route's estimate (at the slowest corner)
  is sized up; one at its largest size gets a ``BUFx24`` halfway to those
  loads, by the resizer's ``insert_buffer``, on a net of the same rule.

The tree stage is route_8's: the estimate does not see the rule, and every
figure of the stage's log (3,671 hold buffers from the resizer, the port
step from -6.4 to +5.0 ps with 255 buffers, 392 ruled nets) equals
route_8's.

2 Global routing
================

Global routing (23:50 to 00:11 UTC) ended without overflow (M2 40.0%, M3
37.5%, M4 30.6%, M5 13.4%, M6 27.1%, M7 0.8% of capacity). The resizer's
repair took setup from -7.3 ps (337 endpoints under its 30 ps margin) to
+30.0 ps and inserted 355 hold buffers, stopping at +3.1 ps on
``u_leaf_ingress/queue_write`` (RSZ-0064).

The clock slew step read ten drivers over 65 ps, all at ``BUFx24`` already,
and gave each a repeater (``clock_grt_repeater_*``): five on the gated
branches of ``u_state_unit`` (``u_adder.sum_clk``, ``u_adder.operand_clk``
twice, ``g_state[1].state_clk``, ``g_state[1].accumulator_clk``), two under
``u_queue_data_1``'s access gate (115.0 and 111.8 ps before), and three on
the tree stage's own repeaters ``clock_split_9``, ``_14`` and ``_15``. The
worst clock-network load then read 64.6 ps. The port step took the input
endpoints' worst hold from -0.5 to +10.7 ps with 273 buffers.

``scripts/check_clocks.tcl`` in func on the global route's estimate
(``CHECK_GLOBAL_ROUTING=1``), against route_8's:

=======================================  ======================  ======================
Item (func, global route)                route_8                 route_9
=======================================  ======================  ======================
clk skew SS / TT / FF                    94.8 / 76.2 / 63.7      140.4 / 104.8 / 84.0
clk mean SS / TT / FF                    550.9 / 397.5 / 308.6   571.3 / 417.2 / 327.6
SRAM clock pins SS / TT / FF             75.0 / 54.8 / 42.8      76.5 / 56.1 / 44.1
ctrl_clk mean less clk SS / TT / FF      +0.4 / +8.9 / +12.1     -17.0 / -7.7 / -3.8
Worst clock pin slew SS / TT / FF        76.8 / 71.6 / 70.0      64.6 / 58.1 / 57.5
Pins over 60 ps SS / TT / FF             12 / 3 / 3              12 / 0 / 0
check_clocks                             FAIL (slew)             PASS
=======================================  ======================  ======================

The slew is met, at a cost in skew: the latest register is
``u_state_unit/u_adder.operand_propagate[37]``, two repeaters below the
gate of ``u_adder.operand_clk``, and the clk mean is 20.4 ps later at SS.
Route_8's figures at double width and route_9's at single width come from
the same placement and tree, so the width of the rule changed what the
global route's estimate reads on these nets (route_8's record took the
estimate to use single-width resistance; these figures do not support that,
and the estimator's source was not read). Hold buffers at this point:
3,671 + 255 (tree stage) + 355 + 273 (global route) = 4,554.

3 Trial T9: the tree stage's slew limit at 45 ps
================================================

The repeaters of section 2 come after the tap stages have balanced the
tree, and add a level below a few gates. Trial T9 asks whether a tighter
limit at the tree stage, where the balance still follows, gives the same
slew on the global route with less skew. It is route_9's flow with
``clock_slew_limit`` at 45.0 ps in place of 60.0 in ``flow/clock_slew.tcl``
(a local edit, not committed), on a copy of route_8's placement, ``make
step STEP=do-cts`` and ``STEP=do-5_1_grt`` with 3 threads, beside route_9's
detailed routing.

At the tree stage the slew repair ran its six rounds (53 drivers over
45 ps in the first, 13 in the last), the trunk rule went on 428 nets
(route_9: 392), the ``ctrl_clk`` chain took 12 stages, and the resizer
inserted 3,843 hold buffers; the port step took the input endpoints' worst
hold from -8.8 to +2.4 ps with 252. At global route (0 overflow) the
resizer inserted 388 hold buffers, the slew step gave nine drivers a
repeater (worst load after it 58.2 ps at SS), and the port step left the
input endpoints at -1.7 ps of hold with 207 buffers. ``scripts/check_clocks.tcl``
in func on the global route's estimate:

=======================================  ======================  ======================
Item (func, global route)                route_9                 T9
=======================================  ======================  ======================
clk skew SS / TT / FF                    140.4 / 104.8 / 84.0    99.0 / 75.6 / 62.0
clk mean SS / TT / FF                    571.3 / 417.2 / 327.6   598.9 / 437.6 / 343.6
SRAM clock pins SS / TT / FF             76.5 / 56.1 / 44.1      54.8 / 41.1 / 33.7
ctrl_clk mean less clk SS / TT / FF      -17.0 / -7.7 / -3.8     -4.3 / +2.1 / +4.4
Worst clock pin slew SS / TT / FF        64.6 / 58.1 / 57.5      58.2 / 51.9 / 50.1
Repeaters at global route                10                      9
Hold buffers, tree stage and global      4,554                   4,690
route
Input endpoints' worst hold after the    +10.7 ps                -1.7 ps
port step
check_clocks                             PASS                    PASS
=======================================  ======================  ======================

T9 takes 41.4 ps of skew off route_9's at SS and brings the SRAM pins and
``ctrl_clk`` closer, for 27.6 ps more insertion delay at SS, 136 more hold
buffers and an input hold miss of 1.7 ps on the estimate, which the port
step could not close within its setup floor. The insertion delay costs the
input ports' window a tenth of itself at each corner (specification,
section 9.3), which is the likely reason for the hold miss; it was not
traced. T9 is not in the flow. Its latest registers at SS are
``u_queue_data_3``'s read registers, no longer the repeated branches.

4 Detailed routing
==================

Detailed routing ran from 00:11 to 03:23 UTC with 12 threads, 3 h 5 min 40 s
in the router (peak 32.4 GB). Its passes, against route_8's and route_7's:

=========  ===================  =================  ===================  ===================
Pass       route_9 violations   route_9 time       route_8 violations   route_7 violations
=========  ===================  =================  ===================  ===================
0          30,948               39 min 57 s        39,415               31,129
1          5,075                65 min 22 s        11,884               5,688
2          4,237                41 min 41 s        10,363               4,544
3          185                  29 min 37 s        3,977                114
4          7                    4 min 36 s         not run              3
5, 6       1, 1                 45 s, 36 s                              3, then 0
7          0                    3 min 1 s
=========  ===================  =================  ===================  ===================

No "Rect Only" violation appeared in any pass (route_8: 6,347 after pass 0
on M5, M6 and M7). The passes still take longer than route_7's: passes 0 to
3 took 2 h 57 min against route_7's 2 h 3 min, most of the difference in
pass 1. Why is not analysed; the 392 nets at double spacing on M5 to M7
and the 4,554 hold buffers against route_7's 9,713 in a different placement
are not separated.

5 Sign-off
==========

The final stage (03:24 to about 03:37 UTC) and the sign-off followed. The
sign-off (``signoff run signoff/poseidon_engine.toml -j 12 --record``) ended
**SIGNOFF PASS**: 28 checks passed, none failed or pending, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record
wrote its 17 figures to ``runs/signoff.csv``). ``check-reset``,
``check-final`` (cell counts, the scan flush of 24 chains against the
committed ``doc/scan_chains.txt``, and ``scripts/check_clocks.tcl`` in all
four modes at SS, TT and FF on sign-off's parasitics) and the hand-off
checks passed (Liberty models within 0.97, 0.93 and 0.95 ps of the block at
SS, TT and FF), and ``make signoff`` exited with status 0 at 04:16 UTC.

Route_9 against route_7 (release 1.1), on the final databases, sign-off's
figures unless the row names ``check_clocks.tcl`` (func) or
``check_counts.py``:

===========================================  ===========================  ===========================
Item                                         route_7                      route_9
===========================================  ===========================  ===========================
Setup, func, SS / TT / FF                    +12.2 / +107.5 / +152.4 ps   +7.0 / +102.5 / +148.7 ps
Hold, func, SS / TT / FF                     +17.5 / +5.2 / +1.1 ps       +21.0 / +12.5 / +5.2 ps
Hold, scan modes, FF                         +1.1 ps                      +0.7 ps
clk skew SS / TT / FF (check_clocks.tcl)     181.1 / n.r. / n.r. ps       132.0 / 97.3 / 77.2 ps
clk mean insertion SS / TT / FF              n.r.                         544.1 / 395.6 / 309.4 ps
SRAM clock pins SS (check_clocks.tcl)        141.5 ps                     69.3 ps
ctrl_clk mean less clk SS / TT / FF          +24.1 / n.r. / -13.6 ps      -18.3 / -8.8 / -4.0 ps
Port registers, worst from the mean, SS      +28.1 ps                     -16.8 ps (leaf), -15.7 (digest)
Register clock pins' slew, TT (sign-off)     35.5 ps                      35.5 ps
Worst clock-network pin, TT / SS             55.6 / 62.4 ps               51.7 / 61.1 ps
Standard cells (check_counts.py)             82,843                       77,920
Hold buffers (named hold*)                   9,713                        4,026, and 528 of the port step
Repair buffers / clock-tree cells            3,428 / 1,572                3,633 / 1,606
Standard-cell area                           11,278.2 um2                 10,965.0 um2
Utilization                                  57.2%                        56.3%
SLVT share                                   16.0%                        17.3%
Power at TT over the bench workload          73.8 mW                      73.55 mW
Wire                                         713,467 um                   711,460 um
IR drop                                      1.39% VSS, 1.20% VDD         1.45% (worst rail)
===========================================  ===========================  ===========================

"n.r." marks a figure that route_7's record does not give. The standard
cells fall by 4,923 and the hold buffers by 5,159 (about 4,600 counting
the port step's). The power falls by 0.25 mW only: 59.0 of the 73.55 mW
are the macros'. Hold at FF is thinner in the scan modes (+0.7 ps) and
better in func and bist (+5.2 ps).

6 Open
======

* clk skew 132.0 ps at SS against about 50 ps: the latest registers are
  ``u_state_unit/u_adder.operand_propagate``, below two global-route
  repeaters of ``u_adder.operand_clk`` (section 2). Trial T9 (section 3)
  reads 99.0 ps on its global route. Listed in ``doc/release.rst``,
  section 3.4 (the locked pending list admits no row of the project's own).
* 4,554 hold buffers against fewer than 3,000. Listed in
  ``doc/release.rst``, section 3.4.
* The input ports' hold: the resizer and the port step left +10.7 ps on
  the global route's estimate; sign-off reads +5.2 ps at FF in func.
  ``route_9_clock_hold_tables.txt`` holds the hold and skew breakdowns and
  the correlation of estimate and extraction (``scripts/hold_breakdown.tcl``,
  ``skew_breakdown.tcl`` and ``hold_correlation.tcl`` in one-corner sessions
  on the final database with sign-off's parasitics and on the global-route
  and tree-stage databases with the flow's estimates, as in
  ``route_7_clock_hold.rst``, then ``scripts/clock_hold_tables.py``). On
  the worst 100 hold endpoints at FF in func the global route's estimate
  was more optimistic than extraction by a median of 2.5 ps and at most
  13.4 ps (scan_shift: 1.5 and 15.7 ps), under the flow's 15 ps hold
  margin in func but not in scan_shift. The tables were not read further
  for this record, and ``scripts/chain_transitions.tcl`` on this database
  had not ended.
* The SDC's clock-path limit stays 75 ps (review finding C7); two
  clock-network pins read 61.1 ps at SS.
