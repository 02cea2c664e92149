################################################################################
Clean-checkout make signoff with the rebuilt clock tree (route_8)
################################################################################

1 Setup
=======

Run route_8 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` with an
empty home folder and a copy of the locked limits beside the clone. Its
clone was made clean from commit dd6ac5c at 16:39 UTC and built to placement
with ``make place THREADS=12`` (synthesis, floorplan and placement, 16:39 to
17:09). The clone was then brought forward to the commits that change the
clock tree stage and the global route stage, and ``make signoff`` found the
contents of every placement input unchanged and started from the clock tree
stage. The first start, on commit 61d86ad at 17:15, stopped in the clock
tree stage on a setting of ``flow/port_hold.tcl`` that was local to the
procedure sourcing it. The run of record started at 18:08 UTC on commit
26f1b7a. The commits from dd6ac5c to 26f1b7a change, for the flow, only
``flow/clock_repair.tcl``, ``flow/port_hold.tcl``, ``flow/route.tcl`` and the
stage inputs listed in the ``Makefile`` (``runs/cts_8.rst``, section 10).

The changes against run route_7 are those of trials T2 and T6 of run cts_8:

* Placement (place_8b's flow): leaf and digest pins spread along their
  edges in bit order (``flow/pins.tcl``), scan chains grouped by clock gate
  (``flow/scan_stitch.tcl``).
* Clock tree (``flow/clock_repair.tcl``): the builder's trunk replaced by an
  H-tree of four levels to 16 taps with chains of tap stages; each gate and
  ungated leaf hung at the stage that matches its branch latency; nets above
  the leaves on M5 to M7 with a rule of double width and spacing; a
  ``BUFx24`` at the registers of each leaf net whose buffer stands more than
  10 um away (44 nets); sinks that capture an input aimed 15 ps early (41
  sinks); feed repeaters every 80 um; ``ctrl_clk`` balanced by a chain of
  ``BUFx24``.
* Hold on the input ports after the resizer (``flow/port_hold.tcl``), at the
  tree stage and at global route.

2 Clock tree and global routing
===============================

The clock tree stage (18:08 to 18:34 UTC) built the tree as in section 1:
44 far-leaf buffers, 172 sinks (86 gates), sink means within 35.4 ps at SS
after the stage rounds, one port delay buffer, and a ``ctrl_clk`` chain of
11 stages, which left ``ctrl_clk``'s mean +2.1 ps after clk's at SS and
+12.2 ps at FF on the flow's estimate. The resizer then inserted 3,671 hold
buffers and stopped on ``u_leaf_ingress/queue_write`` (RSZ-0064), where the
port step took the input endpoints' worst hold from -6.4 to +5.0 ps with 255
buffers in one round. It stopped 195 endpoints at its setup floor, among them
``queue_write`` at +5.0 ps of hold and +17.9 ps of setup.

Global routing (18:34 to 18:53) ended without overflow (M2 40.0%, M3 37.5%,
M4 30.6%, M5 13.4%, M6 27.1%, M7 0.8% of capacity). Its repair took setup
from -4.8 ps (295 endpoints under its 30 ps margin) to +30.0 ps and
inserted 115 hold buffers; the
port step then inserted 121, with the input endpoints' worst hold at +9.1
ps before and after (``queue_write``, +32.3 ps of setup, stopped by the
floor).

``scripts/check_clocks.tcl`` in func, on the tree stage's placement estimate
and on the global route's estimate (``CHECK_GLOBAL_ROUTING=1``):

=======================================  ======================  ======================
Item (func)                              Tree stage              Global route
=======================================  ======================  ======================
clk skew SS / TT / FF                    85.6 / 60.9 / 46.8      94.8 / 76.2 / 63.7
clk mean SS / TT / FF                    561.2 / 409.7 / 321.5   550.9 / 397.5 / 308.6
SRAM clock pins SS / TT / FF             69.3 / 49.8 / 38.3      75.0 / 54.8 / 42.8
ctrl_clk mean less clk SS / TT / FF      +2.8 / +10.1 / +12.6    +0.4 / +8.9 / +12.1
Leaf registers, worst SS / TT / FF       +14.6 / +10.4 / -7.5    -19.1 / -13.4 / -11.2
Digest registers, worst SS / TT / FF     -7.8 / +4.6 / +3.6      -10.4 / -6.3 / -4.3
Worst clock pin slew SS / TT / FF        59.4 / 48.7 / 45.1      76.8 / 71.6 / 70.0
Pins over 60 ps SS / TT / FF             0 / 0 / 0               12 / 3 / 3
check_clocks                             PASS                    FAIL (slew)
=======================================  ======================  ======================

The feed of two ``BUFx24`` fewer took the clk mean from T5's 613.4 ps to
561.2 ps at SS at the tree stage (52 ps), with the rest of the tree alike.

On the global route three clock-network pins read over 60 ps at TT, none of
them a register's clock pin: the inputs of two far-leaf buffers of
``u_queue_data_1``'s access gate (``clock_far_34``, 71.6 ps, and
``clock_far_36``, 70.0 ps; 76.8 and 75.4 ps at SS, over the SDC's 75 ps) and
``clkbuf_leaf_3`` of ``u_state_unit/g_state[1].accumulator_clk`` (74.1 ps at
SS). The net into ``clock_far_34`` runs from its driver at (70.9, 158.0) to
the buffer at (39.9, 162.0) in the top row, 35 um apart, but its global
route goes down on M5 to y = 106 um and back, with 25.1 fF of wire, about
146 um. The nets above the leaves keep to M5 to M7 with the double-width
rule, so their horizontal runs must use M6, which over the north macro row
is the only horizontal layer and is the congested one (``flow/route.tcl``).
The estimate takes each layer's resistance at its default width, so the
rule's double width is not in it; the extraction of the routed net decides.

The layout picture of the global-route database is ``route_8_grt.png``
(instance boxes by unit from ``scripts/picture_dump.tcl``, drawn by
``scripts/picture_render.py``). The queues' write registers stand in the
channels between the north row's macros, where the far-leaf buffers of
``u_queue_data_1`` sit in the top row.

3 Detailed routing
==================

Detailed routing started at 18:55 UTC with 12 threads. Its passes, against
route_7's:

=========  =====================  =====================  =====================
Pass       route_8 violations     route_8 time           route_7 violations
=========  =====================  =====================  =====================
0          39,415                 37 min 31 s               31,129
1          11,884                 56 min 52 s            5,688
2          10,363                 46 min 14 s            4,544
3          3,977                  32 min 6 s             114
4          not ended              from about 21:53 UTC   3
=========  =====================  =====================  =====================

Every pass left more violations than route_7's (1.3 to 35 times), and
passes 0 to 3 took 2 h 53 min against route_7's 2 h 3 min
(``route_7.rst``, section 3). At the time of this
record the run was in pass 4, with route_7's remaining passes (3 violations
after pass 4) still ahead of it. Why this tree routes harder is not
analysed; the 392 ruled nets at double width and spacing on M5 to M7 and
the far-leaf nets in the north channels are candidates.

4 Open
======

* No sign-off: the run's detailed routing had not ended when the session's
  time for runs ran out (pass 4 of detailed routing, 3,977 violations after
  pass 3), and the run was stopped with it. The clean-checkout
  sign-off of this flow is the first item of the next run.
* Clock slew: three buffer inputs above the leaves over 60 ps at TT on the
  global route's estimate, two of them over the SDC's 75 ps at SS (section
  2). The estimate takes the ruled nets at single width, so the extraction
  may read less; not measured.
* Skew 94.8 ps at SS on the global route, against about 50 ps.
* 4,162 hold buffers, against fewer than 3,000.
* Not run on this database: the hold breakdown and the estimate-to-extraction
  correlation of ``runs/route_7_clock_hold.rst``, the clock check in bist and
  the scan modes, and ``scripts/chain_transitions.tcl``.
