####################################
First routing run at the 52% outline
####################################

1 Setup
=======

The run took the RTL of commit 681de91 (``rtl/`` unchanged since) through
the flow of commit 6e3e7e3 on 8 threads, from synthesis to detailed routing,
on the 52% outline of the placement record (die 217.0 x 166.3 um, core
212.7 x 162.0 um). It differs from that record in five points:

* The flow is timed with ``constraints/flow.sdc``, which leaves the mode pins
  free, so ``scan_enable`` (10,905 sinks, unbuffered before) and the other
  mode nets are buffered, and the paths of every mode are timed at the
  functional clocks. Mode pins, ``scan_in`` and ``scan_out`` are false paths
  there only.
* Synthesis keeps the SRAM wrappers as hierarchy. Flat, it had merged the
  equal collar registers of a lane's banks into one register for a whole
  macro row, whose wires and gated clock leaf spanned both rows (189 ps of
  clock-pin slew at SS on ``u_queue_data_1.addr_q[7]``).
* Each SRAM clock pin (25 fF) has its own ``BUFx12f`` beside the pin, hung
  one level above the nearest leaf of its registers.
* Global routing derates M2 by 25%, M3 by 15% and M4 to M7 by 10%.
* A sweep before the final database removes the tie and port buffer that
  the RTL's ``scan_out`` tie leaves behind once the stitch moves the port
  to its AND gate (``flow/final.tcl``).

2 Stages
========

The figures of each stage are the flow's own, over the slow and fast
corners together, with the flow's 10 ps hold margin. They are given in the
following table.

===========  ===========  ===========  ======================================  ========
Stage        Setup WNS    Hold WNS     Cells and repair                        Minutes
===========  ===========  ===========  ======================================  ========
synthesis                              68,409 cells, 10,822 flops              4
floorplan                              52.4% of the core (cells, taps,         2
                                       macros)
placement    +0.93 ps     not read     timing-driven, then one setup repair    25
clock tree   +0.19 ps     +10.00 ps    5,501 hold buffers, ctrl_clk balanced   14
                                       to clk by 10 buffers at its pin
global       +0.13 ps     -18.5 ps     no overflow after 11 extra iterations;  43
route                                  575 slew buffers, 24 hold buffers
                                       (RSZ-0064 left one endpoint)
detailed     not reached  not reached  52,158 violations after the first       51 +
route                                  pass, stopped in the second
===========  ===========  ===========  ======================================  ========

The clock-tree database holds 78,838 standard cells (57,581 logic, 10,822
flops, 86 clock gates, 5,501 hold buffers, 3,225 repair buffers and 1,623
clock-tree cells), 6,090 taps and 20 macros: 1.58 times the planned 50,000
(``scripts/check_counts.py``). SLVT cells are 19.7% of the standard cells.

The endpoint that global-route hold repair could not mend is the scan shift
path from ``u_queue_index/bist_fail`` to the SI pin of
``u_bank_0_0/rdata[28]``, where the flop's QN also drives a functional
load.

3 Congestion
============

At the fifth extra iteration of global routing, 70 cells of the grid
overflowed by 90 tracks in all, every one of them horizontal, against 3,134
on the placement record's run with the stock 25% on every layer. The tenth
iteration left 9, and the eleventh none. The final use of each layer,
against its derated capacity, is given in the following table.

=====  ==========  ========
Layer  Direction   Use
=====  ==========  ========
M2     horizontal  41.4%
M3     vertical    41.4%
M4     horizontal  39.1%
M5     vertical    23.2%
M6     horizontal  43.3%
M7     vertical    5.5%
=====  ==========  ========

.. image:: route_1_congestion.png

The map (``scripts/congestion_map.py`` on ``5_1_grt.odb``) shows the
demand of the route guides in 4.32 um tiles, horizontal on the left and
vertical on the right, from blue (idle) to red (at the derated capacity of
all layers of that direction). The middle band, where the state unit meets
the lanes, is at horizontal capacity across its whole height, while
vertical demand stays below two thirds of capacity almost everywhere.

The first pass of detailed routing found the violations given in the
following table, by layer, most of them on M2.

=====================  ======  =====  =====  =====  =====  ====
Kind                   M2      M3     M4     M5     M6     M7
=====================  ======  =====  =====  =====  =====  ====
End-of-line keep-out   11,031  3,423  3,719  378    96     3
Short                  5,156   2,075  2,109  432    449    9
Recheck                4,976   3,519  1,411  678    179    21
Metal spacing          1,293   3,184  1,342  275    81     3
End of line            2,385   1,046  711    79     22     1
=====================  ======  =====  =====  =====  =====  ====

Cut spacing added 1,468 more on V3 to V6, and M1 and the first vias about
460. The pass took 51 minutes on 8 threads and 29 GB. The second pass took
65 minutes and left 17,373 violations, given in the following table.

=====================  =====  =====  =====  ====  ====  ====
Kind                   M2     M3     M4     M5    M6    M7
=====================  =====  =====  =====  ====  ====  ====
End-of-line keep-out   3,543  1,373  2,479  330   84    6
Short                  1,210  802    1,050  88    54    6
Metal spacing          448    1,717  695    90    26    2
End of line            876    410    490    74    16    2
Recheck                271    206    29     1     0     0
=====================  =====  =====  =====  ====  ====  ====

Cut spacing added 855 on V3 to V6. The run was stopped there, because the
remaining passes would not end in the time left for a sign-off run, so no
routed database, GDS or whole sign-off run exists. The databases up to
global routing are kept (``5_1_grt.odb``).

Since half of the first pass's violations lay on M2 while M5 and M7
carried a quarter and a twentieth of their capacity, global routing was
tried again from the clock-tree database with more derating on the pin
layers and less above (M2 45%, M3 30%, M4 and M6 12%, M5 8%, M7 5%). It
overflowed by 1,399 tracks at the fifth extra iteration, 674 at the tenth,
346 at the fifteenth and 1,079 at the twentieth, all but a few horizontal,
and was stopped there. The horizontal layers lack the capacity for those
derates in the middle band, so the flow keeps the route_1 derates, and
detailed routing of the route_1 global route is the next step.

.. image:: route_1.png

The layout picture is of the global-routed database, coloured by unit as in
the placement record.

4 Sign-off checks on the global-routed netlist
==============================================

The logic checks need only the final netlist, which detailed routing does
not change. They were run on the global-routed database with the
final-stage sweep applied (``signoff run ... -D work=build/flow_pre --only
gatesim,equiv,rtl,structure,crossings``). This is not a sign-off run of a
routed design, and its results are listed in the following table.

==========  ============  ==================================================
Check       Items passed  Result
==========  ============  ==================================================
equiv       6 of 6        The final netlist is proved equal to the
                          synthesized one (with scan_mode and scan_enable
                          held at 0).
gatesim     18 of 20      Every run passes on both netlists but bist_fault,
                          whose fault slots did not match the flattened
                          macro name ``u_u_bank_1_2.u_macro``. The bench's
                          match was mended, and bist_fault then passed on
                          the synthesized netlist from seed 1.
structure   4 of 6        Two constant outputs (``s_axi_bresp[0]``,
                          ``s_axi_rresp[0]``) and four unread address bits,
                          all by design, now listed under ``[[allow]]``.
crossings   7 of 8        In scan_capture, 1,122 crossings between clk and
                          ctrl_clk had no entry. Both pins carry the scan
                          clock in phase there, and the configuration now
                          names the two clocks as related.
rtl         4 of 6        The induction step failed on ``s_axi_awready``
                          and 1,314 of 10,784 registers, and the random
                          runs were not reached. 71 RTL registers that
                          synthesis merged with equal ones (such as
                          ``s_axi_awready`` with ``s_axi_wready``, and
                          ``bist_active`` with ``running``) had no partner,
                          which left 1,293 points unmatched. They are now
                          listed under ``[[retimed]]``. The 20
                          ``bist_fail`` registers showed no difference in a
                          gate-level simulation of the BIST against the
                          RTL (a stuck bit, and 300,000 cycles of aborts
                          and restarts), and 6 lane bits were undecided.
==========  ============  ==================================================

The four checks that had failed were run again on the same netlist with
the configuration as mended (``--only structure,crossings,rtl`` and
``--only gatesim``, 3 cores). Every item of each check passed; each check
then failed only on its own pending row, which was removed. rtl first
stopped on 93 unmatched lane registers (``multiplicand_q``), behind 78
unnamed registers of the synthesized netlist: in each lane, synthesis had
moved the register after the modulus constant table ahead of the table, as
26 registers loaded from decodes of ``operation``. With
``u_lane_*.multiplicand_q*`` under ``[[retimed]]`` it passed (872 s), with
383 of 33,591 compare points resting on 20,000 random cycles instead of a
proof, and 284 registers behind the listed ones (product carry bits among
them) never changed in those cycles. That is a weakness of the check as
configured, not a proof of those registers. gatesim passed all 20 runs
(1,495 s), bist_fault included.

The scan flush (``scripts/check_scan_flush.py``) on the global-routed
netlist failed on all 24 chains before the sweep (``scan_out`` read unknown
whenever the last flop of a chain held 1, because the leftover port buffer
drove a net that the written netlist named after the port) and passed on
all 24 after it: 23 chains of 464 to 466 clk flops and one of 102 ctrl_clk
flops, each upright at its scan_out. The chain description for the die
(chain, clock, length, ports, polarity, and every flop in order from
scan_in) is ``route_1_scan_chains.txt``, written by the same script from
that database. Detailed routing does not change the chains.

The clock check (``scripts/check_clocks.tcl``) was run on the global-routed
database in all four modes at SS, TT and FF, with placement estimates of the
wires (clock wires on M5), since no extracted parasitics exist. Its figures
for func, which bist and scan_capture repeat, are given in the following
table.

======  ==============  ============  ===================  ====================
Corner  clk insertion   clk skew      ctrl_clk insertion   Worst port register
        (mean)          (10,718                            from its mean
                        flops)
======  ==============  ============  ===================  ====================
SS      427.5 ps        93.9 ps       463.8 ps             +36.9 ps (digest)
TT      311.3 ps        72.9 ps       322.2 ps             +29.7 ps (digest)
FF      245.6 ps        60.7 ps       241.8 ps             +24.4 ps (leaf,
                                                           digest)
======  ==============  ============  ===================  ====================

Every register on a port path lies within 5% of the period (46.9 ps) of
its clock's mean arrival, in every mode and corner. The 20 SRAM clock pins
arrive on average 7 ps after the flops at SS, with a skew of 57.7 ps among
themselves. The check fails in two ways. At TT, 16 pins of the clock
network read over 60 ps of slew; all are inputs of tree buffers (worst
104.3 ps, ``clkbuf_leaf_26_clk_regs/A``) or the root net from the ``clk``
pin, and no register clock pin is among them. In scan_shift, 9,470 flops
behind clock gates have no propagated arrival, because OpenSTA passes no
edge through an ICG whose SE pin is held at 1; sign-off times them, and the
check's scan_shift figures cover only the 1,248 ungated flops.

5 Detailed routing from the global route
========================================

Detailed routing was started again from the route_1 global route
(``5_1_grt.odb`` and its guides, unchanged), on 12 threads, with the flow's
settings (``make step STEP="do-5_2_route ..."``). The router's log gives
the violations after each pass in the following table; the first two
passes repeat the stopped run's counts exactly.

====  ===========  ========  ====  ===========  ========
Pass  Violations   Minutes   Pass  Violations   Minutes
====  ===========  ========  ====  ===========  ========
0     52,158       46        8     328          10
1     17,373       51        9     281          15
2     15,457       41        10    192          13
3     3,517        29        11    171          15
4     1,913        15        12    138          14
5     1,034        11        13    97           16
6     536          10        14    86           20
7     407          8
====  ===========  ========  ====  ===========  ========

Passes 14 and 15 are the router's passes over the guide tiles of the
regions left. The run was stopped in pass 15, after five hours and 23
minutes, since the passes left would not end in time for a sign-off run to
follow: the router keeps its wires in memory until it ends, so nothing of
the run was written. Peak memory was 33.9 GB.

The router goes on from the wires that a database holds. On a small design
of the same kit, a detailed route ended after pass 1 with 9 violations and
written out, then run again from that database, read 13 after its pass 0
and none after pass 3 (a guide-tiles pass), with the wire length
unchanged. The flow now has that second step (``make route-continue
LAST=N``, ``flow/route_continue.tcl``), which replaces ``5_2_route.odb``
only once the new one is written whole. The next run ends its route stage
at a set pass (``DETAILED_ROUTE_END_ITERATION`` in the routing section of
``flow/config.mk``), which gives
the final stage and a whole sign-off run a routed database with its
violations listed, and goes on from it later.

The router writes its violations every fifth pass. After pass 5, 374 of
the 1,034 lay in one 10 x 10 um tile at x 80 to 90 um, y 70 to 80 um, on
the boundary of the state unit and the lanes; after pass 10, 184 of the 192
did, between x 81.3 and 89.0 um and y 71.4 and 79.0 um, on M2 to M5 (87
end-of-line keep-outs, 48 shorts, 28 spacings). The cells that overlap
the box x 81 to 90 um, y 70 to 80 um on the global-routed database are 483
instances with 2,651 pins and 67.9 um2 of area in 90 um2 (75% against
57.5% over the core): 77 scan flops, about 200 AO21, OA211 and NAND2 gates
of the state unit's operand select, and 12 ``BUFx24`` clock-tree buffers
of the state unit's gated digit clocks, whose nets carry the tree's
double-spacing rule. The nets named most often are state-unit nets, the
gated clock roots of ``g_constant[1].g_digit[4]`` and
``g_constant[2].g_digit[3]``, and ``lane_operand_b`` bits. From pass 9
on, the router's CPU time was only about twice the elapsed time on 12
threads, so the tail of the run is set by the few regions left, that box
above all.
