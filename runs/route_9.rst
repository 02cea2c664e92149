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
