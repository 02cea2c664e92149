################################################################################
Hold repair with the kit's hold buffers (route_10)
################################################################################

1 Setup
=======

Run route_10 is one ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of
commit c1c7367 with an empty home folder and a copy of the locked files
beside the clone. The clone was made from ab84b7f and brought to c1c7367 by
``git checkout``. Its ``build/flow`` is a copy of run route_9's, whose stages
up to placement come from a clean clone of dd6ac5c (``runs/route_9.rst``,
section 1); the clone's source files were dated before the copied results,
so that the flow's own make did not rebuild them, and ``make signoff``
found the contents of every placement input unchanged. The tree stage,
global routing, detailed routing, the final stage and sign-off ran from
08:16 UTC on 2026-12-29.

Two earlier starts stopped in the tree stage:

* ab84b7f at 12 threads, 07:39: ``set_dont_use`` takes no value, and the
  stage stopped with STA-0565 after the setup repair. c1c7367 uses
  ``unset_dont_use``.
* c1c7367 at 12 threads, 08:15: stopped by hand after a minute, to pin the
  run at 14 threads while no other run used the machine.

2 Cause and change
==================

The hold breakdown of route_9's final database
(``runs/route_9_clock_hold_tables.txt``, table 1.1) puts 2,145 of the
resizer's 4,026 hold buffers on SRAM pins and 1,010 on input ports, with
528 more from the port step. Only 9 serve chain hops between gate groups
and 618 hops under one gate. The SRAM pins' count follows the macro view's
input hold of up to 50 ps at FF, which the resizer meets with chains of
``BUFx2`` of about 14 ps each: 864 endpoints took three buffers. The count
is set by the delay per cell, not by the skew.

The kit has hold buffers, ``HB1xp67`` to ``HB4xp67``, of about 13, 20, 27
and 35 ps at FF for 0.058 to 0.102 um2 (``BUFx2``: 14 ps, 0.073 um2), with
the same ratio of SS to FF delay (1.8 to 2.0). The flow's list of cells
excluded them with every other xp67 cell. ``flow/hold_cells.tcl`` runs the
resizer's setup repair with the flow's list, then allows the four RVT hold
buffers for its hold repair only, in the tree stage and in the global route
stage.

The same commit gives the scan inputs a place in the port hold step
(``flow/port_hold.tcl``) with a margin of 31 ps, the flow's 15 ps plus the
15.7 ps that route_9's worst scan-shift endpoints lost from the global
route's estimate to the extraction, and no setup floor, since their setup
is false at the functional clocks and has over 4 ns in the scan modes.
Route_9 signed off with +0.7 ps of hold at FF in the scan modes on
``scan_in[15]`` to its chain head.

3 Tree stage and global routing
===============================

The resizer chose ``HB4xp67`` for every hold buffer. On the input ports,
where the setup at SS has less room than one ``HB4xp67`` costs (about
69 ps at SS), it placed none, and the port step took them up with
``BUFx2``:

==========================================  ======================  ======================
Item                                        route_9                 route_10
==========================================  ======================  ======================
Tree stage: hold endpoints found            1,659                   1,659
Tree stage: resizer's hold buffers          3,671 ``BUFx2``         1,575 ``HB4xp67``
Tree stage: port step, worst hold           -6.4 to +5.0 ps,        -42.4 to +2.0 ps,
                                            255 buffers             219 buffers (4 rounds)
Global route: hold endpoints found          521                     621
Global route: resizer's hold buffers        355                     108 ``HB4xp67``
Global route: port step, worst hold         -0.5 to +10.7 ps,       -41.1 to +9.2 ps,
                                            273 buffers             768 buffers (4 rounds)
Global route: endpoints stopped by the      94                      137
port step's setup floor
Global route: clock repeaters               10                      8
Global route: overflow                      0                       0
==========================================  ======================  ======================

On the global route, by ``scripts/check_counts.py``: 76,241 standard cells,
1,855 hold buffers named by the resizer (1,683 ``HB4xp67`` and, at the end
of the stage, 172 ``BUFx4`` SLVT) and 987 ``BUFx2`` from the port step, 2,842 in all (route_9: 4,554 on its final
database), 56.1% utilization, 17.6% SLVT.

The clock check on the global route's estimate (func) passes: clk skew
141.8 ps at SS, 106.6 ps at TT, 86.0 ps at FF (route_9: 140.4 ps at SS);
SRAM pins within 72.2 ps at SS; ``ctrl_clk`` mean -10.1, -0.7 and +3.2 ps
from clk's at SS, TT and FF; leaf port registers within 21.1 ps of the
mean; worst clock-network pin 54.5 ps at TT and 64.2 ps at SS.
