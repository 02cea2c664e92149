#######################################################################
Repair margins, lane table mapping and the clean-checkout run (route_4)
#######################################################################

1 Setup
=======

Run route_4 is one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a
clean clone of commit 1ec5d3a, with an empty home folder, from synthesis
to the hand-off views. The RTL is the frozen one (commit 681de91). The
flow changes since route_3 are listed below, each against a figure that
route_3 gave (``route_3.rst``).

* Repair margins (``flow/config.mk``). Repair after global routing ended
  route_3 at +0.0 ps of setup and +10.0 ps of hold, and sign-off read
  -17.0 ps of setup at SS and -2.0 ps of hold at FF on the routed,
  extracted layout. The setup margin is now 20 ps and the hold margin 15
  ps. Slew and capacitance repair leaves 30% of each limit, where 20% left
  35 pins over 0.32 ns at SS.
* Clock nets after global routing (``flow/route.tcl``). In route_3 the
  repair after global routing put a ``max_length`` buffer (BUFx16f of the
  slowest threshold) on a clock net, and the leaf behind it read 94.6 ps at
  TT on the routed layout. The 1,218 clock nets of the tree are now marked
  don't-touch before that repair.
* Lane modulus table (``flow/synth_units.tcl``). In the first, hierarchical
  synthesis pass ``memory_bmux2rom`` turned each lane's constant modulus
  table into a ROM and ``memory_dff`` merged ``multiplicand_q`` into its
  read port, which ``memory_map`` rebuilt as 26 unnamed flops ahead of the
  table. Sign-off's rtl check then had to rest everything behind those
  flops on random cycles, and on route_3's netlist the random cycles moved
  none of the 378 lane registers concerned, so the check ended undecided.
  The table is now mapped to logic before that pass.
  ``u_lane_*.multiplicand_q*`` leaves ``[[retimed]]``.
* Gated-branch delay buffers (``flow/clock_balance.tcl``) are not used; see
  section 2.

2 First attempt with delay buffers on gated branches
====================================================

A first clean-checkout run of commit 7c0cdc6 had the same margins and clock
nets but still the route_3 synthesis, and its clock tree stage sourced
``flow/clock_balance.tcl``. That script put 27 delay buffers in front of
the clock gates of 18 early branches (target 528.5 ps at SS, the 75th
percentile of the 87 branch means), and the ``ctrl_clk`` tree then needed 12
delay buffers to reach ``clk`` (route_3: 8). Hold repair after the tree began
at -178.0 ps of slack on 6,211 endpoints, against -114.0 ps on
3,177 in route_3, and after 8,949 hold buffers it still stood at -138.7 ps
on a scan-shift path into the state unit's adder
(``u_state_unit/u_adder.operand_propagate[234]``). Delaying a whole gated
branch moves its flops away from their chain neighbours on other branches,
so the shift paths between them lose hold by the inserted delay. The run was
stopped in the clock tree stage after 50 minutes, and the script was taken
out of the flow.

3 Synthesis, placement and clock tree
=====================================

Synthesis now keeps 32 ``multiplicand_q`` flops in each lane (31 of them
by name, one merged with an equal register), and the 26 unnamed flops per
lane of route_3 are gone. On the floorplan database of this synthesis,
sign-off's rtl check passed in 183 s with no point left unproved, against
an undecided end after 30 minutes on route_3's netlist.

Placement repair ended at +13.1 ps of setup (margin 20 ps). Every vertical
cut of the middle band carries at most 68.5% of its M4 and M6 tracks
(``scripts/band_cut.tcl`` on the placed database; route_3: 69.8%). The
clock tree's slew repair ran six rounds, and ``ctrl_clk`` reached ``clk``
after 10 delay buffers. Hold repair after the tree began at -75.3 ps
(margin included) on 3,947 endpoints, against -114.0 ps on 3,177 in route_3,
inserted 7,934 hold buffers and ended at +9.2 ps, short of its 15 ps margin
on ``u_leaf_ingress/queue_data_wdata[135]``, where setup limits it. Setup
after the tree was +20.3 ps.

4 Routing
=========

Global routing ended with no overflow. Its repair marked the 1,200 clock
nets don't-touch, fixed 89 slew violations, reached +20.3 ps of setup and
added 484 hold buffers, ending at +5.2 ps of hold (margin 15 ps) on
``u_leaf_ingress/queue_data_wdata[160]``. Detailed routing ended on its own
with no violation, as the following table shows, in 2 h 15 min on 12
threads.

=====  ==============  ==============
Pass   route_3         route_4
=====  ==============  ==============
0      30,497          30,646
1      5,762           5,552
2      4,222           4,293
3      169             245
4      4               17
5      2               3
6      0               2
7                      2
8                      0
=====  ==============  ==============

5 Sign-off
==========

The sign-off ran from the ``make signoff`` of the run, ``signoff run
signoff/poseidon_engine.toml -j 12 --record``, from 04:54 to 05:31
UTC. It ended SIGNOFF FAIL with 24 checks passing, against 21 for route_3. The checks are given in the following table,
written by ``scripts/signoff_summary.py`` from its report.

===========  ======  ============  =======
Check        Status  Items passed  Seconds
===========  ======  ============  =======
lock         pass    2 of 2        0      
design       pass    14 of 14      80     
bench        pass    14 of 14      379    
coverage     pass    3 of 3        607    
mutants      pass    2 of 2        2024   
gatesim      pass    20 of 20      1769   
size         pass    2 of 2        77     
equiv        pass    6 of 6        223    
rtl          fail    6 of 7        1909   
structure    pass    7 of 7        85     
crossings    pass    8 of 8        530    
frozen       n/a     0 of 0        0      
placement    pass    4 of 4        60     
macros       pass    11 of 11      820    
grid         pass    7 of 7        105    
routing      pass    6 of 6        1690   
antenna      n/a     0 of 0        35     
power        pass    4 of 4        938    
ir           pass    2 of 2        1506   
drc          pass    3 of 3        1870   
lvs          pass    7 of 7        591    
corners      pass    17 of 17      861    
parasitics   pass    3 of 3        854    
slack        open    70 of 72      861    
clocks       fail    28 of 32      2179   
electrical   fail    25 of 26      849    
sdc          pass    39 of 39      2182   
constrained  pass    33 of 33      2179   
exceptions   pass    3 of 3        2178   
rebuilt      n/a     0 of 0        0      
levels       n/a     0 of 0        0      
goals        pass    6 of 6        0      
faults       n/a     0 of 0        0      
record       n/a     0 of 0        0      
===========  ======  ============  =======

The only timing miss is one setup endpoint at SS, the same path in func and
bist, shown below from ``timing/func/SS/setup.rpt``. All gates on the path
but the launch flop are of the fastest threshold (SLVT). The launch flop is
an ``SDFHx1`` of the regular threshold, whose clock-to-QN of 172.5 ps into
15.4 fF with 186.5 ps of output slew is a third of the path's logic delay.

::

  u_state_unit/u_adder.operand_propagate[124]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  0.1725  0.6163
  u_state_unit/_34814_/Y (OR4x1_ASAP7_75t_SL)                                   0.1286  0.7448
  u_state_unit/_35106_/Y (OR5x1_ASAP7_75t_SL)                                   0.1166  0.8614
  ...
  u_state_unit/_35221_/Y (XOR2x2_ASAP7_75t_SL)                                  0.0326  1.3058
  u_state_unit/u_adder.sum_q[241]$_DFF_P_/D                                             1.3059
  data required time                                                                    1.2937
  slack (VIOLATED)                                                                     -0.0122

The electrical check passes every item of its own and failed only on the
row that ``signoff/pending`` still held for it from route_3; the row is
removed after this run, and the same holds for rtl, which now proves every
compare point. The clocks check fails on the digest port registers, which
spread up to 58.9 ps from the clk mean at SS (48 of 552 port registers over
the 46.85 ps window, latest ``u_digest_egress/digest_index[3]`` at 506.9 ps
against a mean of 448.1 ps) and 48.8 ps at TT, in func and bist; route_3
had passed it with 33.3 ps. The other figures are 0 router violations and
703,223 um of wire, 0 deck violations of 258 rules in 75 of 374 windows,
no short or open, 73.4 mW at TT, and 0.82% of IR drop on VSS and 0.77% on
VDD. The figures went to ``runs/signoff.csv``.

6 Own checks and hand-off views
===============================

The project's checks ran beside the sign-off on the same final database,
each in a process of its own with the same commands as ``make
check-final`` and ``make check-handoff``, because the run's own sequence
(sign-off, then the checks one after the other, as commit 1ec5d3a has it)
would have ended after the time at which this record had to land. The
``make signoff`` of the run was still in its own checks when the record
was written. From commit 96de2d1 on, ``make signoff`` runs the hand-off
views beside the sign-off and the four modes of the clock check in
parallel.

* Reset check (``check_reset_x.py``, from the run's own ``make signoff``):
  PASS.
* Counts: 81,521 standard cells (1.63 times the planned 50,000, within 1%
  of the corrected 81,000): 57,302 logic cells, 10,744 flops, 86 clock
  gates, 8,418 hold buffers, 3,485 repair buffers and 1,486 clock-tree
  cells, besides 6,090 taps; 16.1% SLVT; 56.9% of the core. PASS.
* Scan flush: PASS on all 24 chains (22 of 463 flops, one of 452 and one
  of 102) in 102 s.
* Clock check (``scripts/check_clocks.tcl``, four modes, sign-off's
  parasitics): FAIL, with the figures of the following table for func.

=============================  ==============  ==============  ==============
Figure                         SS              TT              FF
=============================  ==============  ==============  ==============
clk insertion, mean            448.1 ps        325.3 ps        255.1 ps
clk skew (10,640 flops)        130.1 ps        103.9 ps        86.4 ps
SRAM clock pins, skew          63.4 ps         47.1 ps         36.9 ps
Digest port registers, worst   +58.9 ps (48    +48.8 ps (16    within
                               outside)        outside)
Clock-network pins over 60 ps  36 (INFO)       4 (72.4 ps)     4 (INFO)
=============================  ==============  ==============  ==============

The worst clock pin is the input of
``clkbuf_leaf_18_u_state_unit/g_state[1].state_clk``. No pin now sits
behind a repair buffer on a clock net. In scan_shift the check again
cannot time the 9,392 flops behind clock gates.

* Hand-off views and their checks (``make check-handoff`` with the views in
  a folder of their own): every check passes. The GDS equals the flow's,
  the LEF's 721 ports and outline match the database, the plain netlist
  has 81,541 instances and the physical one 193,302 with 386,604 supply
  connections, the Liberty models agree with the block's own timing within
  6.00, 6.35 and 7.53 ps at SS, TT and FF (tolerance 9.37 ps), and sign-off's
  equivalence passes on the hand-off netlist (6 of 6 items).

7 Stage times
=============

The stage times of the run are given in the following table, from the
stamps and logs of its build (12 threads).

==================  ==========
Stage               Minutes
==================  ==========
Synthesis           4
Floorplan           2
Placement           30
Clock tree          19
Global routing      15
Detailed routing    135
Final               6
Sign-off            36
==================  ==========

8 Open
======

The setup endpoint of section 5, for a threshold-swap ECO on the routed
database; the clock tree's skew and the four clock pins over 60 ps at TT;
the BIST controller fault that ``bist_reset_exit`` shows, which needs an
RTL change and a new run; and the ECO stage's rerouting.
