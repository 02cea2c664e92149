#########################################################
First routed database, GDS and whole sign-off (route_2)
#########################################################

1 Setup
=======

Run route_2 takes the route_1 databases up to global routing unchanged
(RTL of commit 681de91, flow of commit 6e3e7e3 through global routing:
``5_1_grt.odb`` and its guides, no overflow; ``route_1.rst``) and adds:

* detailed routing with the route stage ended after pass 3
  (``DETAILED_ROUTE_END_ITERATION = 3``, commit ffa66da), on 13 threads
  (``make step STEP="do-5_2_route do-5_3_fillcell do-5_route
  do-5_route.sdc"``), which writes the route with its violations;
* the final stage of commit f1ddbea (``flow/final.tcl``: the sweep of the
  dead scan-out tie drivers, gaps filled with the route stage's own filler
  and decap masters, and the scan output gates and nets renamed without
  brackets) and the GDS (``make step STEP="do-finish"`` and ``do-gds``);
* ``signoff run signoff/poseidon_engine.toml --record -j 12``, all four
  modes at SS, TT and FF, and the project's own checks on the final
  database.

The route stage stamp and the final stage stamp hold the hashes that
``make route`` and ``make final`` compute for these inputs, so a ``make
signoff`` on this build starts with the sign-off run; from a clean
checkout, ``make signoff`` runs the same stages from synthesis.

2 Detailed routing
==================

The router's log gives the violations after each pass in the following
table; passes 0 to 3 repeat exactly the counts of the earlier runs on 12
threads from the same global route (``route_1.rst``, section 5).

====  ===========  ========
Pass  Violations   Minutes
====  ===========  ========
0     52,158       33.5
1     17,373       18.4
2     15,457       38.5
3     3,517        22.8
====  ===========  ========

The router took 2 h 27 min in all (pin access included), and the step
2 h 34 min with loading and writing the database, at a peak of 34.9 GB;
fill took 22 seconds. The final stage took 7 minutes and the GDS 21
seconds.

The global route is that of route_1, so its congestion map is
``route_1_congestion.png`` (``route_1.rst``, section 3): the middle band
where the state unit meets the lanes is at horizontal capacity across its
whole height, and that is where the router's violations remain.

The violations left after pass 3, by kind and layer, are given in the
following table (``scripts/drc_map.py`` on ``5_route_drc.rpt``).

=====================  ====  =====  =====  ====  ===  ===  ===  ===  ===  ===  ===  ===  =====
Kind                   M1    M2     M3     M4    M5   M6   M7   V2   V3   V4   V5   V6   All
=====================  ====  =====  =====  ====  ===  ===  ===  ===  ===  ===  ===  ===  =====
Cut short              0     0      0      0     0    0    0    27   2    3    0    0    32
Cut spacing table      0     0      0      0     0    0    0    0    170  39   7    6    222
End-of-line keep-out   0     537    307    485   33   21   6    0    0    0    0    0    1,389
End-of-line spacing    0     138    89     74    8    4    2    0    0    0    0    0    315
Metal spacing          6     106    359    132   13   5    2    0    0    0    0    0    623
Recheck                3     40     34     6     0    0    0    0    0    0    0    0    83
Short                  0     364    230    228   18   13   0    0    0    0    0    0    853
All                    9     1,185  1,019  925   72   43   10   27   172  42   7    6    3,517
=====================  ====  =====  =====  ====  ===  ===  ===  ===  ===  ===  ===  ===  =====

.. image:: route_2_drc_map.png

The map counts the violations in 4.32 um tiles of the die, from white
(none) to dark red (188, the densest tile). They lie in 192 of the 1,989
tiles, almost all in the middle band where the state unit meets the lanes
(x 60 to 120 um). The densest tiles are x 82 to 86 um at y 69 to 73 um
(188), y 73 to 78 um (184) and y 78 to 82 um (126), which is the box that
held 184 of the 192 violations after pass 10 of the earlier run, and
x 78 to 82 um, y 99 to 104 um (163).

3 Final database
================

The final database holds 80,731 standard cells (57,535 logic, 10,822 flops,
86 clock gates, 6,859 hold buffers, 3,806 repair buffers, 1,623 clock-tree
cells), 6,090 taps, 103,245 fill cells and 20 macros
(``scripts/check_counts.py``): 1.61 times the planned 50,000, as at global
routing less the 48 swept tie drivers. Utilization is 57.5% of the core
(standard cells 33.0%, macros 24.5%) and SLVT cells are 19.4% of the
standard cells. Sign-off reads 936,467 um of signal wire.

.. image:: route_2.png

The layout picture is of the final database as first written (before the
scan output gates were renamed, which moved no cell), coloured by unit as
in the earlier records: state unit blue, lanes red, olive and orange, egress
purple, ingress green, control brown, BIST pink, SRAM wrappers and repair
grey, macros hatched.

4 Sign-off
==========

``signoff run signoff/poseidon_engine.toml --record -j 12`` was run three
times on this layout:

* on the final database before the scan output gates were renamed: the
  power analysis stopped, because the SPEF writes the bracket of a name
  such as ``scan_out_gate[7]`` escaped and the timing session that reads
  the database and that SPEF then found neither those gates nor their
  nets; the same names made 49 nets read as without parasitics;
* on the final database of commit f1ddbea, with the gates and nets renamed:
  every check ran, and power, IR drop and parasitics passed, but failed
  on the pending rows that had been written for them before the run
  (``nothing fails under the pending row``);
* again, with ``signoff/pending`` as committed after it (commit 5e0e194).
  This is the recorded run (``runs/signoff.csv``), and its results are
  given below.

The verdict is SIGNOFF OPEN: 22 checks pass, six are open, and each of
those is listed in ``signoff/pending``. The checks, with the time each took
from the start of the run on 12 cores (``scripts/signoff_summary.py`` on its
report), are given in the following table. The run took 38 minutes.

===========  ======  ============  =======
Check        Status  Items passed  Seconds
===========  ======  ============  =======
lock         pass    2 of 2        0
design       pass    14 of 14      76
bench        pass    14 of 14      128
coverage     pass    3 of 3        190
mutants      pass    2 of 2        1927
gatesim      pass    20 of 20      1418
size         pass    2 of 2        72
equiv        pass    6 of 6        203
rtl          pass    7 of 7        2290
structure    pass    7 of 7        79
crossings    pass    8 of 8        206
frozen       n/a     0 of 0        0
placement    pass    4 of 4        58
macros       pass    11 of 11      427
grid         pass    7 of 7        105
routing      open    4 of 36       2218
antenna      n/a     0 of 0        32
power        pass    4 of 4        966
ir           pass    2 of 2        1366
drc          open    3 of 18       1695
lvs          open    6 of 7        491
corners      pass    17 of 17      765
parasitics   pass    3 of 3        755
slack        open    60 of 72      765
clocks       open    28 of 32      2161
electrical   open    12 of 25      756
sdc          pass    39 of 39      2163
constrained  pass    33 of 33      2161
exceptions   pass    3 of 3        2160
rebuilt      n/a     0 of 0        0
levels       n/a     0 of 0        0
goals        pass    3 of 3        0
faults       n/a     0 of 0        0
record       n/a     0 of 0        0
===========  ======  ============  =======

The open checks, as the run gives them:

* routing: 32 of 36 items fail, one for each kind of violation and layer of
  the router's report (3,327 as sign-off counts them, 803 shorts), and its
  shorts item.
* drc: 393 deck violations in 15 rules: M4 bends (118) and M4 spacing
  (214), M5 bends (2), M5 to M7 spacing (20), V3 to V6 spacing (35) and M3
  and V3 widths (4); all but a few lie in the middle band at x 80 to
  117 um.
* lvs: 272 shorts traced through the GDS (VDD to VSS among them); wires,
  cells, wells, device layers, port labels and opens pass (no net open).
* slack: setup -98.6 ps at SS in func and bist; hold -20.5 ps at FF and
  -1.4 ps at TT in func and bist; scan_shift and scan_capture hold -103 ps
  at SS, -101 at TT and -98 at FF. Setup at TT is +69.7 ps and at FF
  +128.8 ps; the scan modes meet setup by more than 4.4 ns.
* clocks: clock slew at TT, one register clock pin at 80.1 ps (at most 60);
  skew 148 ps at SS; mean insertion 469 ps (clk) and 455 ps (ctrl_clk) at
  SS.
* electrical: slew over 0.32 ns on 1,578 pins at SS, 44 at TT and 19 at FF
  in each mode; 41 ports meet logic with no buffer between.

Among the passing checks: power reads 74.6 mW at TT over the bench
workload (58.95 mW in the SRAMs, as their Liberty and the configuration
state them, 2.77 mW of leakage, 5.23 mW in the clock network); IR drop with
the bump sources reads 1.08% on VSS (7.6 mV) and 0.87% on VDD, against 3%;
parasitics are complete on all 81,242 loaded nets; gatesim passes its 20
runs on the final netlist and rtl its 7 items. The worst paths are in
``route_2_worst_paths.txt``, excerpts of the run's timing reports.

5 Worst paths
=============

Setup, func and bist at SS (-98.6 ps, 771 endpoints, 15.9 ns in all): from
``u_round_sequencer/operand_b_select[1]`` through the state unit's operand
select (an inverter driving 20.8 fF at 230 ps of slew, two buffers and an
``AO221x1`` driving 28.5 fF at 326 ps) to ``u_lane_0/b_words[102]``. The
launching register sits on the register tree behind the three delay
buffers that balance ``clk`` to ``ctrl_clk`` and the leaf
``clkbuf_leaf_26_clk_regs``, which takes 144 ps, as its driver
``clkbuf_3_6__f_clk_regs`` (x 148.7 um) is far from it (x 25.9 um): its
clock arrives at 574 ps, against 402 ps at the capturing lane register.
The 172 ps of skew against the path is more than the miss.

Hold, func and bist at FF (-20.5 ps, 34 endpoints): from
``u_queue_index/bist_fail`` to the SI pin of ``u_bank_0_0/rdata[28]``, the
scan shift path that global-route repair had left at -8.5 ps, now longer
missed with the extracted wires.

Hold, scan_shift and scan_capture (-103 ps at SS, 19 to 56 endpoints):
from ``scan_in[13]`` straight to the chain head
``u_state_unit/g_constant[1].g_digit[3].digit_q[31]`` SI. The scan input
delays are relative to ``ctrl_clk`` with its tree latency, and the path has
no cell on it, since the flow constraints (``constraints/flow.sdc``) make
``scan_in`` a false path and hold repair never saw it. Sign-off's
electrical check lists 41 ports, scan_in ports among them, that meet
logic with no buffer between.

Slew (1,578 pins over 0.32 ns at SS, 44 at TT, 19 at FF; worst 0.66 ns on
``u_round_sequencer/_4125_/A2``): the flow repaired slew on estimated
wires at global routing, and nothing has been repaired on the routed
wires.

Clock slew (sign-off): one register clock pin over 60 ps at TT,
``u_queue_data_1/bist_fail`` at 80.1 ps.

6 The project's checks on the final database
============================================

* ``scripts/check_scan_flush.py``: PASS, a pattern flushed through each of
  the 24 chains of the final netlist (23 of 464 to 466 ``clk`` flops, one
  of 102 ``ctrl_clk`` flops); the chain description written from it is
  identical, line for line after the header, to
  ``route_1_scan_chains.txt``.
* ``scripts/check_reset_x.py``: PASS, no control output unknown in the 200
  cycles after reset (an Icarus run of the RTL; it reads no layout).
* ``scripts/check_counts.py``: PASS (section 3).
* ``scripts/check_clocks.tcl`` with sign-off's extracted SS, TT and FF
  parasitics, each mode and corner in a session of its own: FAIL. Registers
  on the port paths pass in every mode and corner (worst 15.9 ps from the
  mean arrival, against the 46.9 ps window of 5% of the period for ``clk``).
  Insertion delay of ``clk`` at the flops is 468.9 ps at SS (428.7 to
  577.0, skew 148.3 ps), 344.1 ps at TT (skew 123.3 ps) and 272.5 ps at FF
  (skew 109.2 ps); ``ctrl_clk`` 454.8 ps at SS with 7.4 ps of skew. Clock
  slew at TT fails: 45 pins of the clock network over 60 ps, worst 204.1 ps
  at ``clkbuf_leaf_11_clk/A``, all tree-buffer inputs but the one register
  pin that sign-off also reports. In scan_shift, the 9,470 flops behind
  clock gates have no propagated arrival in OpenSTA (the gates' SE is held
  at 1 there), so that mode's figures cover only the ungated flops.
* ``scripts/drc_map.py`` (section 2). It was seen to fail on a report with
  a line cut short and on a missing report.

7 Next
======

* Further passes from the written route (``make route-continue LAST=N``),
  in the earlier run passes 4 to 6 took 36 minutes, from 3,517 violations to 536; the
  box at x 81 to 89 um, y 71 to 79 um is to be spread at placement for
  good.
* A timing round on the routed database (``flow/eco.tcl``, not yet run):
  the long leaf ``clkbuf_leaf_26_clk_regs``, slew repair on routed wires,
  and hold at ``u_bank_0_0/rdata[28]``.
* ``scan_in`` timed for hold in the flow constraints, so that the flow
  buffers the chain heads.
