##############################################################################
BIST controller fix, threshold-voltage ECO and clock-tree trials (route_5)
##############################################################################

1 Setup
=======

Run route_5 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a
clone of the repository made at commit 6253ec2, with an empty home folder.
Synthesis, floorplan and placement ran there from commit 6253ec2 (06:35 to
07:10 UTC). Before each tree-stage attempt of section 3 the clone took the
later commits by ``git pull``. The stages of the flow are keyed on a hash
of their inputs' contents, and no later commit changes an input of
synthesis, floorplan or placement, so each ``make signoff`` reported those
three stages unchanged and started at the clock tree. The run of record
(section 4) is at commit 4fce862 from the clock tree on. The changes since
route_4 are:

* RTL (commit 6253ec2). The BIST controller no longer starts a march while
  the core reset is held (``launch`` is gated by ``reset`` in
  ``rtl/bist_controller.sv``). The reason is the failing testbench run
  ``bist_reset_exit``: a core reset that ended in the cycle in which the
  hold of ``bist_mode`` ended set ``sequencing`` with ``running`` low, and
  the next march on good macros reported FAIL with FIRST_FAIL 12. The run
  passes on the changed RTL and joins the bench list in ``design.json``.
  ``signoff run --only lock,design,bench,mutants,coverage`` passes on it
  (bench 15 of 15 items with all 11 runs, mutants 2 of 2 items), and the formal check
  ``bank_read_compare`` now passes (``doc/mutants.rst``, section 3.2).
* Clock tree (commit 4fce862, from the trials of section 3). The builder
  buffers its own trunk every 50 um (``-distance_between_buffers 50``).
  The slew repair (``flow/clock_slew.tcl``) takes the clock gates as
  drivers, sizing them up and never cloning them, and works to 60 ps at SS
  on placement estimates (route_4: 65 ps, buffers only). After the tree,
  ``flow/clock_ports.tcl`` puts a delay buffer in front of each leaf whose
  registers on the ``leaf_*`` and ``digest_*`` ports come more than 20 ps
  before the clk mean at SS, and measures again, up to four rounds.
* Threshold-voltage ECO (``flow/vt_swap.tcl``, sourced at the end of
  ``flow/final.tcl``). The final stage extracts the routed, filled layout
  with the platform's extraction rules, reads the result into both
  corners, and swaps every cell on a path whose setup slack at SS is under
  12 ps to its SLVT twin, which has the same footprint and pin shapes, so
  no wire or placement changes. The launch and capture registers are
  candidates too. A swap whose cell carries less than 8 ps of hold slack,
  or that takes the worst hold below its value before the round, is not
  made or is undone. Section 2 gives its trial on route_4's database.
* Setup repair margin 30 ps (route_4: 20 ps), from route_4's loss of 32.5
  ps between global routing (+20.3 ps) and sign-off (-12.2 ps), and as in
  trial 5c of section 3.

At 08:55 a ``make check`` started with its work folder set to the run's
build folder hashed the floorplan inputs under other paths, found them
changed and deleted the floorplan results and their stamp before it was
stopped. The run's tree stage had already read the placement and was not
touched. The floorplan results, logs and stamp were copied back from a
copy of the same build made at 07:46 (``2_floorplan.odb`` compared equal
with ``cmp``); its floorplan reports were lost. The project's checks were
from then on run in a clone of their own.

2 ECO trial on route_4's routed database
========================================

``flow/vt_swap.tcl`` was run on route_4's ``5_route.odb`` in a session of
its own (2 threads). The flow's extraction read setup -12.2 ps at SS and
hold +3.2 ps at FF, the same worst setup slack as sign-off's. In its first
round the ECO swapped 21 cells on the six endpoints under 12 ps (7 flops,
14 gates), refused none for hold and undid two swaps that would have taken
the worst hold below 3.2 ps. Setup at SS went to -1.1 ps and hold at SS
from 36.2 to 22.4 ps; hold at FF stayed at 3.2 ps. The remaining endpoint
(``u_state_unit/u_adder.sum_q[241]``) had no cell left to swap. A first
version that swapped a whole round at once was undone for hold (-2.2 ps at
FF), which is why swaps now go one at a time.

3 Clock-tree attempts judged at the tree stage
==============================================

The attempts below started from the placement of section 1 and were
judged with ``scripts/check_clocks.tcl`` on the tree stage's database
(placement estimates, func, SS unless a row says TT). route_4's tree
stage, measured the same way on its own placement, read a clk skew of
141.7 ps, digest port registers up to +70.6 ps from the clk mean (144
outside the 46.85 ps window) and leaf port registers within -21.5 ps;
sign-off later read +58.9 ps for the digest registers on its routed
layout.

=====================  =============  =============  =============  =============  =============
Figure                 5a             5b             5r             5c             5c with
                                                                                   delays
=====================  =============  =============  =============  =============  =============
Commit                 be57f3d,       24930f8        b4b039e        trial          4fce862
                       70ca552
Slew repair            55 ps, moves   60 ps, gates   65 ps          60 ps, gates   60 ps, gates
Trunk buffering        no             no             no             50 um          50 um
Setup margin           30 ps          30 ps          25 ps          30 ps          30 ps
clk skew               167.9 ps       155.9 ps       n/r            167.2 ps       n/r
Leaf port registers    +66.2 ps,      +51.9 ps,      n/r            -67.0 ps,      -9.3 to
                       247 outside    2 outside                     85 outside     +30.4 ps
Digest port registers  +70.9 ps,      +82.9 ps,      n/r            -39.4 ps,      (552 port
                       240 outside    160 outside                   0 outside      registers,
                                                                                   flow's own
                                                                                   measure)
Clock pins over 60 ps  n/r at TT      0 at TT        n/r            0 at TT        n/r
Hold repair, start     n/r            n/r            -113.8 ps,     -125.5 ps,     -125.5 ps,
                                                     4,168 ends     3,887 ends     3,970 ends
Hold repair, end       -8.3 ps,       -74.7 ps,      stopped at     +3.9 ps,       stopped at
                       9,958 buffers  822 buffers    -96.4 ps       7,418 buffers  -98.8 ps
=====================  =============  =============  =============  =============  =============

* 5a: the slew repair moved a slow trunk buffer halfway towards its driver
  before it added a repeater. The moves reached the roots
  (``clkbuf_0_clk`` was moved three times) and the skew rose. Stopped
  after the tree stage.
* 5b: no moves; the clock gates as drivers, 60 ps. The tree met the
  project's clock-pin slew limit at TT (worst 54.8 ps), but the round
  sequencer's registers came up to +90 ps late, and hold repair ended with
  RSZ-0064 on a scan-shift path into ``u_round_sequencer/product_count[0][3]``.
* 5r: route_4's slew repair on this placement. Stopped in hold repair at
  iteration 2,530, with the worst endpoint (``u_digest_egress/digest_data[102]``
  at SI) unchanged since iteration 20.
* 5c (a scratch clone, 3 threads): 5b with the builder's trunk buffering
  every 50 um. The digest registers came within their window and the leaf
  registers early. Its hold repair kept the same worst endpoint
  (``u_state_unit/u_adder.operand_propagate[243]`` at SI) for 5,500
  iterations while the total fell, and then fixed it, ending at +3.9 ps.
* 5c with delays (a scratch clone, 3 threads): 47 delay buffers took the
  552 port registers to -9.3 to +30.4 ps of the mean. Stopped in hold
  repair at iteration 2,410.

The stops of 5r and 5c with delays, made because the worst endpoint had
not moved for some 2,400 iterations, were premature: 5c's log shows that
the repair reaches such an endpoint late. The run of record takes 5c with
the delays.

A further trial, 5s, ran beside the run of record in a scratch clone on
2 threads, from placement, with commit 4fce862 and the scan chains stitched
in groups by clock gate (the flops of each gate, and the free flops,
follow one another in the serpentine order of their groups' centres; 87
groups on ``clk``; the script is not committed). Its hold repair after the
tree began on 1,947 endpoints at -112.9 ps with a total of -19,950 ps,
against 3,970 endpoints and -33,334 ps in the run of record. It ended
after 3,748 hold buffers (the run of record: 7,518) at -11.5 ps
(RSZ-0064), on the leaf input ``u_leaf_ingress/queue_data_wdata[90]``,
where setup limits it, with setup at +30.1 ps. Its
tree, built on a placement that differs only in the scan connections, put
the digest registers up to +69.2 ps after the clk mean at SS: the delay
step only helps early registers, so the port windows are not yet robust
to the tree's shape.

4 Run of record
===============

The ``make signoff`` of commit 4fce862 started at 08:53 UTC from the tree
stage. Placement (commit 6253ec2, unchanged inputs) had ended at +13.6 ps
of setup against its 20 ps margin.

Clock tree. The slew repair ran six rounds (25 drivers over 60 ps at SS
in the first, none after the last): 31 splits, 2 clock gates sized up and
9 repeaters. The port step put 47 delay buffers before 24, 18, 4 and 1
leaves in four rounds and took the 552 port registers from -67.0 / +32.5
ps to -9.3 / +30.4 ps of the clk mean at SS. ``ctrl_clk`` reached ``clk``
after 12 delay buffers (15.9 ps past it, tolerance 10 ps). Repair then
fixed 178 setup endpoints and began hold repair at -125.5 ps on 3,970
endpoints (``u_state_unit/u_adder.operand_propagate[243]`` at SI). It
inserted 7,518 hold buffers and ended at +6.4 ps (RSZ-0064: short of the
15 ps margin on ``u_leaf_ingress/queue_data_wdata[179]``), with setup at
+30.6 ps. ``scripts/check_clocks.tcl`` in func on the tree stage's
database (placement estimates) passed at SS, TT and FF, as the following
table shows.

=============================  ==============  ==============  ==============
Figure                         SS              TT              FF
=============================  ==============  ==============  ==============
clk insertion, mean            506.8 ps        371.7 ps        293.2 ps
clk skew (10,640 flops)        167.2 ps        132.1 ps        109.7 ps
SRAM clock pins, skew          125.8 ps        91.3 ps         74.2 ps
Leaf port registers, worst     +11.4 ps        +8.1 ps         -9.4 ps
Digest port registers, worst   +30.4 ps        +25.8 ps        +22.8 ps
Clock-network pins, worst      59.2 ps         53.1 ps (0      52.2 ps
                                               over 60 ps)
=============================  ==============  ==============  ==============

The tree stage's database is shown in the following picture (written by
``scripts/picture_dump.tcl`` and ``scripts/picture_render.py``): lanes 1
and 2 orange and olive at the west, state unit blue in the middle, lane 0
red and the egress purple at the east, sequencer cyan, ingress green,
control brown, BIST pink, SRAM wrappers, clock and repair buffers grey,
macros hatched.

.. image:: route_5_cts.png

Global routing ended with no overflow (24.9% of the M2 to M7 capacity
used). Its repair fixed 57 slew violations (104 buffers in 52 nets, 5
cells resized), took the 139 endpoints under the setup margin to +30.0 ps
(12 buffers, 136 cells resized, 129 of them by threshold), and began hold
repair on 837 endpoints; it added 668 hold buffers and ended at +3.9 ps of
hold (RSZ-0064, margin 15 ps) on
``u_leaf_ingress/queue_data_wdata[179]``. Detailed routing started at
09:46 UTC. Pass 0 ended with 31,152 violations (route_4: 30,646) and pass
1 with 5,525 (route_4: 5,552) and pass 2 with 4,805 (route_4: 4,293).
Pass 3 was running at 12:01 UTC, when this record had to be written, and
the run was stopped there, so it has no routed or final database, ECO or
sign-off.

5 Stage times
=============

The stage times of the run are given in the following table, from the
logs of its build (12 threads).

==================  ==========
Stage               Minutes
==================  ==========
Synthesis           5
Floorplan           2
Placement           29
Clock tree          29
Global routing      21
Detailed routing    over 135 (stopped in pass 3)
==================  ==========

6 Open
======

Detailed routing, the final stage with its ECO, and the sign-off of this
tree. The stage hashes of this run's build match commit 4fce862 and every
later commit of this record, so a ``make signoff`` in that build continues
from its last finished stage. The skew of the whole tree (167.2 ps at SS on estimates) is not
designed down, and hold repair still spends some 7,500 buffers after the
tree, mostly on scan-shift paths between flops of different clock gates;
the scan chains are stitched by location across the gates' branches. The
``ctrl_clk`` tree stands 21 ps after ``clk`` at SS after repair, outside
its 20 ps budget.
