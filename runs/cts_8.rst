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

=======================================  ==================  ==================
Item (func)                              T3, tree stage      T3, global route
=======================================  ==================  ==================
clk skew SS / TT / FF                    55.5 / 46.7 / 43.6  60.1 / 52.1 / 46.9
SRAM clock pins SS / TT / FF             35.9 / 32.2 / 29.6  48.0 / 37.5 / 31.1
ctrl_clk mean less clk SS / TT / FF      -10.3 / +4.1 / +10.3  -21.9 / -5.3 / +2.2
Leaf registers, worst SS / TT / FF       +34.1 / +29.6 / +26.0  +23.3 / +18.9 / +15.9
Worst clock pin slew SS / TT / FF        59.4 / 50.0 / 49.3  77.8 / 75.9 / 76.8
Pins over 60 ps SS / TT / FF             0 / 0 / 0           16 / 10 / 10
check_clocks                             PASS                FAIL (slew)
=======================================  ==================  ==================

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

=======================================  ==================  ==================
Item (func)                              T3b, tree stage     T3b, global route
=======================================  ==================  ==================
clk skew SS / TT / FF                    70.3 / 59.8 / 52.7  84.6 / 75.0 / 67.8
SRAM clock pins SS / TT / FF             36.6 / 28.0 / 23.4  39.6 / 31.7 / 27.2
Leaf registers, worst SS / TT / FF       +22.3 / +18.2 / +15.0  +20.2 / +15.3 / +11.6
Worst clock pin slew SS / TT / FF        80.9 / 53.9 / 49.7  97.0 / 86.9 / 84.1
Pins over 60 ps SS / TT / FF             3 / 0 / 0           27 / 8 / 4
Hold buffers, worst hold left            4,319, -11.6        4,492, -4.4
check_clocks                             FAIL (SDC slew, SS)  FAIL (slew)
=======================================  ==================  ==================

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

========================================  ========================  ========================
Item (scan_shift)                         FF                        SS
========================================  ========================  ========================
Pairs, within one group / across groups   10,630 / 86               10,630 / 86
Skew across groups, min/median/90%/max    -20.3 / -0.7 / 8.7 / 18.8  -35.2 / -1.2 / 14.7 / 30.4
Skew within groups, min/median/90%/max    -28.0 / 0.0 / 1.2 / 28.6   -47.9 / 0.0 / 1.4 / 48.0
Pairs that need their hold buffers        5 across, 97 within       2 across, 2 within
Hold buffers                              15 across (9 pairs),      the same
                                          603 within (455 pairs)
Worst hold slack, across / within         +15.4 / +15.0             +56.2 / +50.5
========================================  ========================  ========================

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
