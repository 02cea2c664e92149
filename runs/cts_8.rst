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

6 Open
======

* The skew is 58.8 ps at SS against about 50. The rest is the 33 ps step
  between tap stages, trimmed by sizing, and branches that the builder
  leaves uneven below some gates.
* Hold repair at the tree stage stops at -11.1 ps with 2,131 ps of total
  hold left, on the leaf port paths (``u_leaf_ingress/queue_write`` last).
  With the port registers in their window, the 610 ps input budget leaves
  little setup room for the delay that hold needs on the short leaf inputs.
  After global routing the worst hold is +10.2 ps on the estimate
  (section 5), which the loss to the extraction may not leave positive.
* The insertion delay rose by about 115 ps at SS, since the feed, the
  H-tree and the tap stages come before the gates.
* The tree is built and judged with every clock wire estimated on M5. The
  non-default rule and the M5 to M7 range are set for routing, but the
  estimate cannot see them. Re-timed with every clock wire on M3, T2's
  skew at SS read 78.3 ps and its ``ctrl_clk`` offset +10.3 ps, and with an
  assumed M6/M7 wire at double width, 53.9 ps and -34.0 ps. The
  ``ctrl_clk`` balance therefore depends on how its chain is routed.
* Not run: detailed routing, extraction and sign-off of any trial, the clock check
  in bist and the scan modes, and a breakdown of the hold buffers by class.
  Global routing kept the trunk on M5 and M6 (section 5).
