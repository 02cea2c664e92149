#########################################################
Clock trunk rebuilt for balance, judged at the tree stage
#########################################################

1 Setup
=======

The trials change only the clock-tree stage (``flow/clock_repair.tcl`` and
the clock-tree section of ``flow/config.mk``) and were run with ``make cts
THREADS=8`` in scratch clones. T1 and T2 ran on route_7's placement, so that
their figures compare with route_7's tree stage directly. T2 then ran on
place_8b's placement (``place_8.rst``: pins spread, chains grouped by clock
gate), which is the placement of the next run. All figures are on the flow's
placement estimates in func, from ``scripts/check_clocks.tcl`` on the
stage's database and from the stage log. Nothing was routed.

2 Cause
=======

``route_7_clock_hold.rst`` puts 162 ps of route_7's 181.1 ps of skew in the
spread of the 86 clock-gate groups. Stopped right after the builder, with
route_7's settings, the groups already stand -51.9 to +58.9 ps around the
mean at SS (skew 120.4 ps). The builder's latency balancer works on its
clusters of clock gates (four at a time within 84 um), so gates whose
branches take 106 to 203 ps below them share one trunk arrival. The slew
repair then adds repeaters and clones on the trunk unevenly, which takes
the skew to 167 ps. Moving the gates to the centre of their registers
before the tree changed nothing (the builder already places them there),
a buffer spacing of 30 um made the builder's skew worse (152.5 ps), and
``-macro_clustering_size 1`` crashed the builder.

3 Change
========

After the builder, the SRAM clock buffers and the slew repair,
``flow/clock_repair.tcl`` now does the following:

* A clock net that drives registers beside leaf buffers gets a leaf buffer
  for those registers (2 nets, whose registers were 38 ps early).
* Everything above the clock gates' CLK pins and above the ungated leaf
  buffers (106 cells, the slew repair's clones and repeaters among them) is
  removed. A feed from the clk pin with a ``BUFx24`` every 40 um, a
  four-level H-tree of ``BUFx24`` with equal wire and depth to 16 taps, and a
  chain of ``BUFx24`` stages at each tap take their place.
* Each of the 169 sinks (86 gate CLK pins and 83 ungated leaf buffers)
  hangs on its nearest tap, at the stage that brings its registers' mean
  nearest the common mean, first from its own branch delay, then corrected
  on the timed tree (the worst eighth in each of 16 rounds, the best round
  kept). Each sink is then sized to trim the rest.
* The 356 clock nets that drive no register get a non-default rule of
  double width and spacing on M5 to M7, and the clock nets a routing range
  of M5 to M7.
* ``ctrl_clk``'s balance is a chain of ``BUFx24`` stages, placed clear of
  the south macro row and measured at both flow corners, in place of 12
  ``BUFx4``.

The tap stages and the ``ctrl_clk`` chain are delay in effect, but built into
the structure before the timing repair, and the port-register step found no
register to delay. Levels from the port run 14 to 18. ``-balance_levels``
is removed from the builder's arguments.

4 Figures
=========

The tree-stage figures are given in the following table, for route_7's tree
stage and for T2 on both placements (ps unless stated).

=============================================  =====================  =====================  =====================
Figure                                         route_7                T2, route_7's place    T2, place_8b
=============================================  =====================  =====================  =====================
clk skew, SS / TT / FF                         167.0 / 127.8 / 104.0  57.6 / 51.3 / 47.3     58.8 / 46.1 / 42.2
clk mean insertion, SS                         505.0                  619.6                  620.7
SRAM clock pins' spread, SS / TT / FF          126.9 / 91.3 / 74.3    33.3 / 26.6 / 23.6     44.6 / 34.2 / 28.1
ctrl_clk mean less clk mean, SS / TT / FF      +22.7 / -4.0 / -17.5   -13.9 / +1.3 / +8.1    -14.6 / +0.8 / +7.6
Port registers, worst from the clk mean, SS    +37.4                  +28.9                  +30.8
Port-register delay buffers                    49                     0                      0
Worst clock-network pin, TT / SS               53.3 / 57.5            55.2 / 61.0            55.9 / 59.4
Hold repair start: endpoints, worst            4,184, -131.1          3,937, -79.8           1,737, -81.4
Hold repair start: total                       -35,625                -18,927                -20,634
Hold buffers at the end of the stage           9,145 by name          6,961                  4,147
Worst hold at the end, total left              +5.95                  -12.6                  -11.1, -2,131
Setup after repair                             +30.1                  +30.2                  +30.2
``check_clocks.tcl`` (func)                    pass                   pass                   pass
=============================================  =====================  =====================  =====================

route_7's hold buffers are counted by name in its tree-stage database; its
log gives 7,825. T1 (route_7's placement, before the fixes of T2) had 61.2 ps
of skew at SS, but three clock-gate pins at 65.5 ps at TT behind an
undersized tap stage, and its ``ctrl_clk`` chain landed 26 to 38 ps late
after legalization moved six of its stages 9 um off a macro. T2 uses
``BUFx24`` for the tap stages and keeps the chain clear of the macro row.

On place_8b the new trunk brings the port registers into their window
without delay buffers, which route_7's tree could not do on that placement
(``place_8.rst``, section 4), and the grouped chains halve the endpoints that
hold repair starts on. Hold buffers at the tree stage fall from 9,145 to
4,147.

5 Global routing of T2 on place_8b
==================================

T2's tree-stage database on place_8b then went through the route stage's
global routing and its repair (``make step STEP=do-5_1_grt``, 12 threads,
18 minutes). The global route has no overflow (M2 40.1%, M3 37.5%, M4
30.6%, M5 13.5%, M6 26.9% of their capacity) and 840,752 um of wire. The
repair on the global-route estimate took setup to +30.0 ps, and its hold
repair started on 169 endpoints at -2.4 ps and ended at +10.2 ps after 98
buffers (RSZ-0064, short of its 15 ps margin), 4,245 hold buffers in all.
So the hold left at the tree stage on the leaf inputs closes once the wires
are routed globally, but with less than the 13.9 ps that route_7 lost from
this estimate to the extraction (``route_7_clock_hold.rst``, section 4).

The global-route guides of the clock nets lie on the layers in the
following table (um of guide).

=====  =====================  ===================
Layer  359 nets with the NDR  Other clock nets
=====  =====================  ===================
M1     953                    6,401
M2     983                    16,970
M3     955                    12,505
M4     976                    591
M5     7,118                  205
M6     5,554                  731
M7     38                     0
=====  =====================  ===================

The trunk keeps to M5 and M6 but for its pin access, and the leaf nets stay
on the lower layers. Detailed routing was not run.

6 Global-route clock check of T2, and trial T3
==============================================

``scripts/check_clocks.tcl`` now also times the global route's estimate
(``CHECK_GLOBAL_ROUTING=1``; it stops with an error on a database without
global routes, as it did on a placement database). On T2's globally routed
database (section 5), func:

=======================  ========  ========  ========
Item                     SS        TT        FF
=======================  ========  ========  ========
clk skew, 10,640 flops   62.9      52.2      45.5
SRAM clock pins          46.8      36.0      29.5
ctrl_clk mean less clk   -25.5     -8.1      -0.1
Leaf registers, worst    +17.1     +12.9     +9.8
Digest registers, worst  +28.6     +22.9     +18.8
Worst clock pin slew     75.7      74.0      75.5
Pins over 60 ps          29        17        17
=======================  ========  ========  ========

So T2 would fail sign-off's clock slew limit (60 ps at TT) unless the
extraction read far less than this estimate: 17 pins over 60 ps at TT, and
6 at SS over the SDC's 75 ps. All the worst pins are registers of the queues'
gated branches (``u_queue_data_2/wdata_q[52]`` first), on leaf nets whose
buffer stands 35 to 49 um from its registers (the driver of
``u_queue_data_2/wdata_q[52]`` at x = 72.3 um, its 16 registers at x = 35.5
to 39.6 um). The placement estimate takes every clock wire at M5's
resistance, where it read these pins within 60 ps; the global route puts
the leaf nets on M1 to M3.

Trial T3 adds one step to ``flow/clock_slew.tcl`` (T3b's form of it is
``cts_8_t3b.patch``; neither is in the flow): a leaf buffer whose loads
are all registers and which stands more than 10 um from their median moves
to that median before the slew rounds, so that the long wire falls on the
net above it, which is routed on M5 to M7 with the non-default rule. It was
run on the placement of the current flow (a clean clone of commit 311830e
built to placement with 12 threads, whose scan chains match place_8b's),
``make cts`` with 8 threads (21 minutes), then ``make step
STEP=do-5_1_grt`` with 12 threads (15 minutes). Nine leaf buffers moved, by
10.9 to 48.8 um (the six of the queues' gated branches by 17.4 to 48.8 um);
the slew rounds then split or sized up the nets above them.

=======================================  ======================  ======================
Item (func)                              T3, tree stage          T3, global route
=======================================  ======================  ======================
clk skew SS / TT / FF                    55.5 / 46.7 / 43.6      60.1 / 52.1 / 46.9
SRAM clock pins SS / TT / FF             35.9 / 32.2 / 29.6      48.0 / 37.5 / 31.1
ctrl_clk mean less clk SS / TT / FF      -10.3 / +4.1 / +10.3    -21.9 / -5.3 / +2.2
Leaf registers, worst SS / TT / FF       +34.1 / +29.6 / +26.0   +23.3 / +18.9 / +15.9
Worst clock pin slew SS / TT / FF        59.4 / 50.0 / 49.3      77.8 / 75.9 / 76.8
Pins over 60 ps SS / TT / FF             0 / 0 / 0               16 / 10 / 10
check_clocks                             PASS                    FAIL (slew)
=======================================  ======================  ======================

The global route has no overflow (840,088 um; M2 40.2%, M3 37.5%, M4 30.7%).
Hold repair at the tree stage inserted 4,201 buffers and stopped at
-18.9 ps (T2: 4,147, -11.1 ps); at global route it inserted 111 more (4,312
in all) and stopped at -8.7 ps on ``leaf_valid`` to
``u_leaf_ingress/queue_write`` (T2: +10.2 ps), RSZ-0064. The global route's
repair took setup from -94.9 ps on 39 endpoints to +30.9 ps (5 buffers, 20
resizes).

The move mended the queues' access branches (``u_queue_data_2/wdata_q``
is no longer among the worst), but 10 pins at TT stay over 60 ps, 9 of them
on ``clkbuf_3_2__f_u_queue_data_3/read_clk``, still 28 um across and 27 um
up from its 9 registers. The step had skipped it: besides the registers
that net drives the builder's dummy load ``clkload218`` (an INVx2 whose
output drives nothing) beside the buffer, so its loads were not all
registers. Trial T3b therefore treats dummy loads as part of the driver and
moves them with it; it was started on the same placement (section 6.1).

6.1 Trial T3b
-------------

T3b (``cts_8_t3b.patch``) on the same placement, ``make cts`` and ``make
step STEP=do-5_1_grt`` with 12 threads, moved 49 leaf buffers (10.2 to
55.4 um), the nine of T3 among them. The nets above them then carried the
long wires, and the six slew rounds, which work on the builder's tree before
the trunk is rebuilt, ran out on them:

=======================================  ======================  ======================
Item (func)                              T3b, tree stage         T3b, global route
=======================================  ======================  ======================
clk skew SS / TT / FF                    70.3 / 59.8 / 52.7      84.6 / 75.0 / 67.8
SRAM clock pins SS / TT / FF             36.6 / 28.0 / 23.4      39.6 / 31.7 / 27.2
Leaf registers, worst SS / TT / FF       +22.3 / +18.2 / +15.0   +20.2 / +15.3 / +11.6
Worst clock pin slew SS / TT / FF        80.9 / 53.9 / 49.7      97.0 / 86.9 / 84.1
Pins over 60 ps SS / TT / FF             3 / 0 / 0               27 / 8 / 4
Hold buffers, worst hold left            4,319, -11.6            4,492, -4.4
check_clocks                             FAIL (SDC slew, SS)     FAIL (slew)
=======================================  ======================  ======================

The worst pin at global route is the input of
``clkbuf_leaf_6_u_state_unit/u_adder.operand_clk``, a net above the
leaves. T3b is worse than T2 on every clock figure, so the flow keeps T2's
``flow/clock_slew.tcl``. The finding stands: the leaf buffers must stand at
their registers, and the nets above them need their own slew repair after
the trunk is rebuilt, judged on the global-route estimate, which neither
trial had.

7 Cause of the hold on the leaf inputs
======================================

Hold repair stops on ``leaf_valid`` to ``u_leaf_ingress/queue_write`` in
every trial of the new trunk (T2 at the tree stage -11.1 ps, T3 at global
route -8.7 ps in the flow's own view). Its path in a one-corner session on
T3's global-route estimate, FF, func (``scripts/timing_session.tcl``):

=============================================  ========
Item                                           ps
=============================================  ========
Reference register's clock pin, early          318.6
Data at ``queue_write/D``                      376.5
``queue_write``'s clock pin, late              377.4
Uncertainty and library hold                   8.0 + 2.9
Slack                                          -11.8
=============================================  ========

The input delay counts from the SDC's reference register, which sign-off
chooses nearest the mean arrival before derates. The hold check then takes
that register's clock early (0.95 of its latency, ``interfaces.sdc``) and
the capture clock late (1.05), and no reconvergence credit applies between
a port's reference path and a register's. Both figures are consistent with
underated arrivals of 335.4 and 359.4 ps: the capture register stands 24 ps
after the reference, and the derates add another 35 ps, a tenth of the
insertion delay. The rebuilt trunk raised the insertion delay by about 115
ps at SS (section 4), which raises this requirement by about 11.5 ps at SS
and 6 ps at FF on every input port path. That is the cause, rather than the
port window: the leaf registers are within +15.9 ps of the mean at FF on the
same estimate.

Fixes to try, in this order, each judged at the tree stage and at global
route: hang the leaf buffers of the leaf and digest port registers one tap
stage earlier (33 ps at SS, 17 ps at FF; the window is 46.9 ps either side),
which moves the capture ahead of the reference; shorten the feed from the
``clk`` pin, four BUFx24 and the root, 111 ps at FF before the H-tree; and
find why hold repair leaves this endpoint unrepaired although the input's
setup budget leaves room (at SS, 327 ps less 62 ps of derate spread).

8 Scan chain transitions and lock-up latches
============================================

``scripts/chain_transitions.tcl`` takes every launch and capture pair of the
24 chains (``doc/scan_chains.txt``) in a scan_shift session of one corner,
gives each flop's clock group (the clock gate it is reached through, or
ungated), the clock arrivals, the hold slack of the shift path QN to SI with
the SDC's derates, and the hold buffers (instances named hold*) on it. The
margin without buffers is taken as slack + skew - the buffers' own delay
(the line "skew > slack + skew - buffer delay"; the line after it is a
second count with the buffers' delay added, kept for reference). It stops on
a line it cannot parse or a flop missing from the database, as it did on a
description with ``rdata[99]`` in place of a real flop. It was run on T2's
global-route database (place_8b), on the estimate; tables in
``cts_8_chain_transitions.txt``.

========================================  ===========================  ===========================
Item (scan_shift)                         FF                           SS
========================================  ===========================  ===========================
Pairs, within one group / across groups   10,630 / 86                  10,630 / 86
Skew across groups, min/median/90%/max    -20.3 / -0.7 / 8.7 / 18.8    -35.2 / -1.2 / 14.7 / 30.4
Skew within groups, min/median/90%/max    -28.0 / 0.0 / 1.2 / 28.6     -47.9 / 0.0 / 1.4 / 48.0
Pairs that need their hold buffers        5 across, 97 within          2 across, 2 within
Hold buffers                              15 across (9 pairs),         the same
                                          603 within (455 pairs)       
Worst hold slack, across / within         +15.4 / +15.0                +56.2 / +50.5
========================================  ===========================  ===========================

Of the five pairs across groups that need their buffers at FF, three would
miss hold at zero skew too (short QN to SI wire, the 8 ps uncertainty and
the derate on the non-common clock path); two (chain 17 position 390 and
chain 20 position 318) miss by skew, by 4 to 7 ps, and take 4 buffers. With
chains grouped by clock gate, the 86 crossings cost 15 hold buffers, and
the shift paths as a whole 618 of T2's 4,245. No lock-up latch is added:
the largest positive skew across groups (18.8 ps at FF, 30.4 at SS) is
covered by at most three hold buffers, and the shift period leaves them
no setup cost. Not checked: the same on extracted parasitics of a routed
database.

9 Open
======

* The skew is 58.8 ps at SS against about 50. The rest is the 33 ps step
  between tap stages, trimmed by sizing, and branches that the builder
  leaves uneven below some gates.
* Hold on the leaf inputs: repair stops on ``leaf_valid`` to
  ``u_leaf_ingress/queue_write`` in every trial (T2 -11.1 ps at the tree
  stage and +10.2 ps after global routing in the flow's view; T3 -18.9 and
  -8.7 ps; in a one-corner session on T3's global route, -11.8 ps at FF).
  Section 7 gives the cause (the input's reference clock taken early and the
  capture late over the whole insertion delay) and the fixes to try. Until
  one of them holds at global route with more than the 13.9 ps that
  route_7 lost from estimate to extraction, no full run is started.
* The clock check on the global-route estimate is the judge of a tree
  trial from now on (section 6): the placement estimate, with every clock
  wire at M5, read T2's clock pins within 60 ps where the global route put
  17 over at TT.
* The insertion delay rose by about 115 ps at SS, since the feed, the
  H-tree and the tap stages come before the gates.
* The tree is built and judged with every clock wire estimated on M5. The
  non-default rule and the M5 to M7 range are set for routing, but the
  estimate cannot see them. Re-timed with every clock wire on M3, T2's
  skew at SS read 78.3 ps and its ``ctrl_clk`` offset +10.3 ps, and with an
  assumed M6/M7 wire at double width, 53.9 ps and -34.0 ps. The
  ``ctrl_clk`` balance therefore depends on how its chain is routed.
* Not run: detailed routing, extraction and sign-off of any trial, the clock check
  in bist and the scan modes, and a breakdown of T2's or T3's hold buffers
  by class beyond the shift paths (section 8).
  Global routing kept the trunk on M5 and M6 (section 5).

10 Trials T5 to T7: far-leaf buffers, input lead, feed, port hold
=================================================================

Section 6 left two items that stop a full run: leaf nets on M1 to M3 whose
buffers stand far from their registers (clock slew at global route), and
hold on the leaf inputs. Section 7 gave the cause of the second; a
two-corner session (the flow's corners, func) on T2's global-route database
then showed why the resizer leaves it open (``cts_8_port_hold.txt``):
``leaf_valid`` to ``u_leaf_ingress/queue_write`` holds -13.1 ps at FF and
has 67.1 ps of setup at SS. One more ``BUFx2`` costs about 24 ps of setup at
SS for 11 ps of hold at FF, and the resizer keeps 30 ps of setup margin, so it
stops (RSZ-0064). The same two-corner session reads -13.1 ps where the
global-route stage's log of T2 had reported +10.2 ps; the difference is not
explained.

Trial T5 adds two steps to ``flow/clock_repair.tcl`` (commit 61d86ad):

* Far-leaf buffers: a leaf net whose buffer stands more than 10 um from the
  median of its registers takes a second buffer of the same size at that
  median, so the long wire lies on a net above the leaves, routed on M5 to
  M7 with the trunk's rule. 44 nets took one.
* Input lead: sinks whose registers capture a ``leaf_*`` or ``digest_*``
  input aim 15 ps before the common target in the stage assignment and the
  trim (41 sinks).

It ran on the same placement as T3 (a clean clone of 311830e built to
placement with 12 threads), ``make cts`` with 4 threads. Clock check on the
tree-stage estimate, func (``scripts/check_clocks.tcl``):

=======================================  ======================
Item (func)                              T5, tree stage
=======================================  ======================
clk skew SS / TT / FF                    85.6 / 60.9 / 46.8
SRAM clock pins SS / TT / FF             69.3 / 49.8 / 38.3
clk mean SS / TT / FF                    613.4 / 445.8 / 348.2
ctrl_clk mean less clk SS / TT / FF      -7.3 / +6.2 / +12.0
Leaf registers, worst SS / TT / FF       +14.6 / +10.4 / -7.5
Digest registers, worst SS / TT / FF     -7.8 / +4.6 / +3.6
Worst clock pin slew SS / TT / FF        59.4 / 48.7 / 45.1
Pins over 60 ps SS / TT / FF             0 / 0 / 0
Hold buffers, worst hold left            3,681, -9.7 ps (``queue_write``)
check_clocks                             PASS
=======================================  ======================

The lead cut the hold buffers from T2's 4,147 to 3,681 at the tree stage,
since the leaf data inputs need fewer. The skew rose from 58.8 to 85.6 ps at
SS. Its two ends, from a one-corner SS session on the placement estimate
that groups the registers by their leaf buffer:

* Earliest: the leaves of ``u_queue_data_2``'s access and read gates, 45.0
  to 46.3 ps before the mean (7 registers), then leaves of the other
  queues' gates at -20 to -29 ps. These are branches that the builder
  leaves uneven below a gate; the stage assignment moves a gate as a whole.
* Latest: one far-leaf buffer below the gate of
  ``u_state_unit/g_constant[1].g_digit[6]``, 38.7 ps after the mean (5
  registers). The buffer adds a level to its registers alone, and the
  gate's other leaves stand one level earlier. Next come ungated leaves at
  up to +23.6 ps.

Trial T6 is T5 with the feed repeaters every 80 um instead of 40 (two
``BUFx24`` fewer between the ``clk`` pin and the root) and
``flow/port_hold.tcl`` after the resizer's repair at the tree stage and at
global route. The port step gives each input endpoint under the 15 ps hold
margin a ``BUFx2`` at its D pin, a round at a time and up to four, while
its setup stays above 12 ps after the buffer. Run in the two-corner session
on T2's global route, it took the input endpoints' worst hold from -13.1 to
+2.3 ps with 320 buffers; 226 endpoints stopped at the setup floor, among
them ``queue_write`` at +2.3 ps of hold and +32.0 ps of setup. T6 is the flow
of run route_8 (``route_8.rst``). Its first start stopped at the tree stage
because the port step's settings were local to the procedure that sources
it (fixed in commit 26f1b7a).

Trial T7 is T6 with two further steps against the skew's two ends: every
leaf net below a gate that has one far leaf net takes the far-leaf buffer
too, and a leaf buffer whose registers stand more than 25 ps before the clk
mean at SS gets a ``BUFx4`` in front of it. It is not in the flow; section
11 gives its tree-stage figures.

11 Trial T7 and the global route of the far-leaf nets
=====================================================

T7 (``cts_8_t7.patch``, a change of ``flow/clock_repair.tcl`` as at commit 26f1b7a; not in the flow) ran on the same
placement as T5, ``make cts`` with 3 threads and ``make step
STEP=do-5_1_grt`` with 3 threads. Its two steps took 133 leaf nets (11 gates
with a far leaf net, every leaf net below them) and put one delay buffer
before an early leaf. Clock check in func, T6's figures from run route_8
(``route_8.rst``, section 2) beside it:

=======================================  ======================  ======================  ======================  ======================
Item (func)                              T7, tree stage          T7, global route        T6, tree stage          T6, global route
=======================================  ======================  ======================  ======================  ======================
clk skew SS / TT / FF                    51.3 / 43.0 / 37.8      74.8 / 60.9 / 53.4      85.6 / 60.9 / 46.8      94.8 / 76.2 / 63.7
clk mean SS / TT / FF                    592.9 / 432.3 / 338.9   581.5 / 419.3 / 325.3   561.2 / 409.7 / 321.5   550.9 / 397.5 / 308.6
SRAM clock pins SS / TT / FF             68.3 / 49.4 / 38.5      70.9 / 51.3 / 39.8      69.3 / 49.8 / 38.3      75.0 / 54.8 / 42.8
ctrl_clk mean less clk SS / TT / FF      +13.2 / +19.7 / +21.3   +10.1 / +17.5 / +19.6   +2.8 / +10.1 / +12.6    +0.4 / +8.9 / +12.1
Worst clock pin slew SS / TT / FF        59.4 / 48.7 / 46.2      83.0 / 77.9 / 77.3      59.4 / 48.7 / 45.1      76.8 / 71.6 / 70.0
Pins over 60 ps SS / TT / FF             0 / 0 / 0               16 / 6 / 6              0 / 0 / 0               12 / 3 / 3
Hold buffers (resizer + port step)       3,759 + 257             + 211 + 43              3,671 + 255             + 115 + 121
check_clocks                             PASS                    FAIL (slew)             PASS                    FAIL (slew)
=======================================  ======================  ======================  ======================  ======================

T7 brings the tree-stage skew to 51.3 ps at SS, near the budget of about
50 ps, and keeps 74.8 ps at global route against T6's 94.8. The extra level
on the 133 nets raises the clk mean by 32 ps at SS, and the ``ctrl_clk``
chain, which stops at a whole stage, then stands 21.3 ps after clk at FF on
the tree-stage estimate, over the budget of 20 ps.

On the global route both trials read clock pins over 60 ps at TT, none of
them a register's clock pin. All are inputs of buffers on nets above the
leaves: far-leaf buffers and SRAM clock buffers of ``u_queue_data_1``'s
access gate, and branch and leaf buffers of ``u_state_unit``'s
``g_state`` and ``u_adder`` gates. These nets carry the trunk's rule on
M5 to M7, so their horizontal runs must use M6. In route_8 the net into
``clock_far_34`` runs 35 um in a straight line but about 146 um on its
global route, down to y = 106 um and back, since M6 over the north macro
row, its only horizontal layer there, is the congested one. The slew
repair works on the placement estimate before the trunk is rebuilt and sees
no such detour. What this asks for, not yet tried: a slew repair of the
clock nets on the global route's estimate (the global route stage keeps
clock nets out of its repair, ``flow/route.tcl``), or M4 in the layer range
of the ruled nets, so that a horizontal run over the macro rows has a
second layer.

Trial T8 tested the second cause at global route: T6 with the rule kept
only on the trunk's own nets (feed, H-tree and tap stages, 114 nets; T6 and
route_8 rule 392 nets, the gated branches' and the far-leaf nets among
them), all nets above the leaves still in the M5 to M7 range. It ran on a
copy of route_8's placement, ``make step STEP=do-cts`` and ``STEP=do-5_1_grt``
with 3 threads. The tree stage equals T6's (the estimate does not see the
rule). At global route (0 overflow; 240 hold buffers and 15 of the port
step; input endpoints' worst hold +13.6 ps), func:

=======================================  ======================
Item (func)                              T8, global route
=======================================  ======================
clk skew SS / TT                         114.5 / 94.5
ctrl_clk mean less clk SS / TT           +3.8 / +11.9
Worst clock pin slew SS / TT             91.2 / 86.4
Pins over 60 ps SS / TT                  19 / 2
Pins over the SDC's 75 ps SS / TT        2 / 2
check_clocks                             FAIL (slew)
=======================================  ======================

The far-leaf nets no longer appear among the worst pins, but the gated
branch of ``u_state_unit/u_adder.operand_clk`` does, at single width: the
inputs of ``clkbuf_2_1__f`` and ``clkbuf_2_0__f`` read 86.4 and 77.2 ps at
TT. T8 is worse than T6 and is not kept. The rule is needed on the long
branch nets; the far-leaf nets over the macro rows need a second
horizontal layer or a repair on the global route's estimate.
