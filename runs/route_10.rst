################################################################################
Hold repair with the kit's hold buffers (route_10)
################################################################################

1 Setup
=======

Run route_10 is one ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a
clean clone of commit 2caf68b, with an empty home folder and a copy of the
locked files beside the clone, every stage built from synthesis. It started
at 14:29 UTC on 2026-12-29 with no other flow run on the machine. The
commits from c1c7367 to 2caf68b change only this record.

Synthesis, the floorplan and placement took 21 minutes (14:30 to 14:50
UTC), the tree stage 13 minutes (14:50 to 15:03), global routing 16 minutes
(15:03 to 15:19), and detailed routing started at 15:19.

Three earlier starts did not reach sign-off:

* ab84b7f at 12 threads, 07:39 UTC, on a copy of route_9's ``build/flow``:
  ``set_dont_use`` takes no value, and the stage stopped with STA-0565
  after the setup repair. c1c7367 uses ``unset_dont_use``.
* c1c7367 at 12 threads, 08:15: stopped by hand after a minute, to pin the
  run at 14 threads.
* c1c7367 at 14 threads, 08:16, on the same copy of route_9's build (whose
  stages up to placement came from a clean clone of dd6ac5c): it ran the
  tree stage and global routing and was in detailed routing's first pass
  when the machine was replaced and its build folder lost. Its figures to
  global routing equal this run's in every digit of section 3.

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

The table's figures are this run's logs, which equal the earlier start's.
On this run's global route, by ``scripts/check_counts.py``: 76,241 standard cells,
1,855 hold buffers named by the resizer (1,683 ``HB4xp67`` and, at the end
of the stage, 172 ``BUFx4`` SLVT) and 987 ``BUFx2`` from the port step, 2,842 in all (route_9: 4,554 on its final
database), 56.1% utilization, 17.6% SLVT.

The clock check on the global route's estimate (func), run on the earlier
start's global-route database (section 1) and not on this run's, passes: clk skew
141.8 ps at SS, 106.6 ps at TT, 86.0 ps at FF (route_9: 140.4 ps at SS);
SRAM pins within 72.2 ps at SS; ``ctrl_clk`` mean -10.1, -0.7 and +3.2 ps
from clk's at SS, TT and FF; leaf port registers within 21.1 ps of the
mean; worst clock-network pin 54.5 ps at TT and 64.2 ps at SS.

4 Detailed routing
==================

Detailed routing ran from 15:19 to 16:31 UTC with 14 threads, 1 h 11 min 46 s
in the router (peak 33.6 GB), with no other run on the machine. Its passes,
against route_9's (12 threads, beside other runs):

=========  ====================  ==================  ===================  ==================
Pass       route_10 violations   route_10 time       route_9 violations   route_9 time
=========  ====================  ==================  ===================  ==================
0          30,888                16 min 2 s          30,948               39 min 57 s
1          5,584                 23 min 56 s         5,075                65 min 22 s
2          4,226                 16 min 53 s         4,237                41 min 41 s
3          165                   11 min 45 s         185                  29 min 37 s
4          13                    1 min 50 s          7                    4 min 36 s
5, 6       1, 1                  15 s, 12 s          1, 1                 45 s, 36 s
7          0                     47 s                0                    3 min 1 s
=========  ====================  ==================  ===================  ==================

The violations follow route_9's pass by pass; the time does not, and the
difference is the machine's load and the thread count, which these two runs
do not separate.

5 Sign-off
==========

The final stage (16:31 to 16:42 UTC) and the sign-off followed. The
sign-off (``signoff run signoff/poseidon_engine.toml -j 14 --record``) ended
**SIGNOFF PASS**: 28 checks passed, none failed or pending, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record
wrote its 17 figures to ``runs/signoff.csv``). ``check-reset``,
``check-final`` (cell counts, the scan flush of 24 chains against the
committed ``doc/scan_chains.txt``, and ``scripts/check_clocks.tcl`` in all
four modes at SS, TT and FF on sign-off's parasitics) and the hand-off
checks passed (Liberty models within 0.97, 0.93 and 0.96 ps of the block at
SS, TT and FF), and ``make signoff`` exited with status 0 at 17:05 UTC.
The check lines are in ``runs/route_10_signoff.txt``.

Route_10 against route_9 (release 1.2) and route_7 (release 1.1), on the
final databases, sign-off's figures unless the row names
``check_clocks.tcl`` (func), ``check_counts.py`` or
``port_hold_slack.tcl``:

===========================================  =====================  =====================  =====================
Item                                         route_7                route_9                route_10
===========================================  =====================  =====================  =====================
Setup, func, SS / TT / FF (ps)               +12.2 / +107.5 /       +7.0 / +102.5 /        +11.6 / +102.7 /
                                             +152.4                 +148.7                 +150.1
Hold, func, SS / TT / FF (ps)                +17.5 / +5.2 / +1.1    +21.0 / +12.5 / +5.2   +18.7 / +10.7 / +5.1
Hold, scan modes, FF (ps)                    +1.1                   +0.7                   +5.1
Worst hold at FF, scan modes                 ``leaf_valid`` to      ``scan_in[15]`` to     ``const_wdata[28]`` to
                                             ``queue_write``        its chain head         ``bank_wdata[28]``
Input ports' worst hold at FF, func          +1.1                   +5.2                   +14.7 (``leaf_valid``)
(port_hold_slack.tcl, ps)
Scan inputs' worst hold at FF, scan_shift    n.r.                   +0.7                   +12.8 (``scan_in[16]``)
(ps)
clk skew SS / TT / FF (check_clocks.tcl,     181.1 / n.r. / n.r.    132.0 / 97.3 / 77.2    134.2 / 99.4 / 79.1
ps)
clk mean insertion SS / TT / FF (ps)         n.r.                   544.1 / 395.6 / 309.4  543.1 / 394.8 / 308.8
SRAM clock pins SS (check_clocks.tcl, ps)    141.5                  69.3                   68.0
ctrl_clk mean less clk SS / TT / FF (ps)     +24.1 / n.r. / -13.6   -18.3 / -8.8 / -4.0    -16.3 / -6.5 / -1.5
Port registers, worst from the mean, SS      +28.1                  -16.8 (leaf),          -17.8 (leaf),
(ps)                                                                -15.7 (digest)         -14.6 (digest)
Register clock pins' slew, TT (sign-off,     35.5                   35.5                   33.8
ps)
Worst clock-network pin, TT / SS (ps)        55.6 / 62.4            51.7 / 61.1            53.8 / 63.4
Standard cells (check_counts.py)             82,843                 77,920                 76,193
Hold buffers: resizer's (named hold*),       9,713                  4,026 + 528 = 4,554    1,855 + 987 = 2,842
and the port step's, by its logs
Repair buffers / clock-tree cells            3,428 / 1,572          3,633 / 1,606          3,621 / 1,604
Logic cells (check_counts.py)                n.r.                   57,825                 58,283
Standard-cell area (um2)                     11,278.2               10,965.0               10,885.7
Utilization (check_counts.py)                57.2%                  56.3%                  56.0%
SLVT share                                   16.0%                  17.3%                  17.7%
Power at TT over the bench workload (mW)     73.8                   73.55                  73.55
Wire (um) / vias                             713,467 / n.r.         711,460 / 891,011      711,207 / 879,726
IR drop, worst rail                          1.39%                  1.45%                  1.45%
===========================================  =====================  =====================  =====================

"n.r." marks a figure that the run's record does not give. The hold
buffers fall from 4,554 to 2,842, under the target of 3,000: the resizer's
from 4,026 ``BUFx2`` to 1,683 ``HB4xp67`` and 172 cells that the flow's
later repair sized to ``BUFx4`` SLVT, while the port step's rise from 528
to 987, since ``HB4xp67`` does not fit the input ports' setup room at SS
(section 3). The standard cells fall by 1,727 and their area by 79.3 um2;
the power does not move (59.0 mW of the 73.55 are the macros'). Hold at FF
in the scan modes rises from +0.7 to +5.1 ps, and the scan inputs from
+0.7 to +12.8 ps. The tree is route_9's, and its figures move by up to
2.5 ps.

The input-port rows come from ``scripts/port_hold_slack.tcl`` in one-corner
sessions at FF on the final database with sign-off's parasitics, in each of
the four modes (the leaf and AXI ports read alike in all four, +14.7 and
+15.1 ps; the scan inputs and ``bist_mode`` are timed in the scan modes
only). With ``PORT_GROUPS="leaf_* nosuch_*"`` the script printed FAIL for
the unmatched group and exited 1. Route_9's rows are its sign-off's worst
port paths, not this script's.

6 Hold and skew tables
======================

``runs/route_10_clock_hold_tables.txt`` holds route_10's hold-buffer,
skew and correlation tables, made as route_9's were: 21 sessions of one
corner and one thread each, from 17:55 to 18:01 UTC, six at a time, on the
final database with sign-off's parasitics (``scripts/hold_breakdown.tcl``
at FF in the four modes and at SS in func; ``scripts/skew_breakdown.tcl``
at SS, TT and FF; ``scripts/hold_correlation.tcl`` at FF in the four modes
and at SS in func), on the tree stage's database with the placement
estimate (``skew_breakdown.tcl``) and on the global route's database with
its estimate (``hold_correlation.tcl``), then
``python3 scripts/clock_hold_tables.py``. Against route_9's tables:

=========================================  ===========================  ===========================
Item (final database, FF in func)          route_9                      route_10
=========================================  ===========================  ===========================
Resizer's hold buffers on SRAM pins        2,145 (911 endpoints)        898 (946 endpoints)
on input ports                             1,010 (336 endpoints)        236 (235 endpoints)
on chain hops under one gate               618                          505
on chain hops between gate groups          9                            9
on functional paths                        187                          192
Worst 100 hold endpoints: loss from the    median 2.5, at most 13.4     median 2.0, at most 17.8
global route's estimate, func (ps)
the same, scan_shift (ps)                  median 1.5, at most 15.7     median 2.1, at most 20.9
=========================================  ===========================  ===========================

Of the 25 worst hold endpoints at FF in func, 11 are the ``ctrl_clk`` to clk
paths from ``u_control_regs/const_wdata`` to
``u_round_sequencer/bank_wdata``, with losses of 8.3 to 16.6 ps from the
estimate (Table 3.2). ``ctrl_clk``'s mean moved from 3.2 ps after clk's at
FF on the global route's estimate (section 3) to 1.5 ps before it extracted,
which would explain about 4.7 ps of that loss on paths that ``ctrl_clk``
launches and clk captures; the rest was not traced.

7 Open
======

* clk skew 134.2 ps at SS against about 50 ps: the tree is route_9's, and
  the latest register is again ``u_state_unit/u_adder.operand_propagate``,
  below the global route's repeaters of ``u_adder.operand_clk``. Listed in
  ``doc/release.rst``.
* The scan inputs: the port step left every scan head at 31.0 ps or more
  on the global route's estimate, and extraction reads +12.8 ps at FF on
  ``scan_in[16]``, a loss of 21.0 ps from the one-corner estimate (+33.8 ps,
  table below), more than the 15.7 ps that
  route_9's comparison showed on its worst scan_shift endpoints. The port
  target of the hold-margin work (no port path at FF with less margin than
  the loss between estimate and extraction) is missed by route_10's own
  comparison (section 6: at most 17.8 ps in func, 20.9 in scan_shift): the
  leaf ports hold +14.7 ps, the AXI ports +15.1, the scan inputs +12.8.
  Against route_9's comparison (13.4 and 15.7 ps) the leaf, digest and AXI
  ports pass and the scan inputs do not.
* The scan inputs' loss, port by port. ``scripts/port_hold_slack.tcl``
  with ``PORT_GROUPS`` set to the 24 ports one by one, at FF in scan_shift,
  once on the global-route database with the global route's estimate
  (``SESSION_PARASITICS=global_routing``) and once on the final database
  with sign-off's parasitics, each in a session of one corner (ps):

   ============  ========  ==========  ======  ==============================================
   Port          Estimate  Extraction  Loss    Chain head
   ============  ========  ==========  ======  ==============================================
   scan_in[16]      +33.8       +12.8    21.0  ``u_digest_egress/g_entry[0].value[154]$_DFF_P_``
   scan_in[21]      +82.2       +62.2    20.0  ``u_queue_data_0/rdata[35]$_DFF_P_``
   scan_in[17]      +38.8       +20.6    18.2  ``u_digest_egress/stage_value[247]$_DFF_P_``
   scan_in[7]       +85.6       +68.6    17.0  ``u_leaf_ingress/queue_data_wdata[90]$_DFF_P_``
   scan_in[15]      +45.6       +28.6    17.0  ``u_lane_0/operation[1]$_SDFFE_PP0P_``
   scan_in[1]       +38.3       +22.6    15.7  ``u_queue_data_3/wdata_q[59]$_DFF_P_``
   scan_in[10]      +33.0       +18.3    14.7  ``u_state_unit/g_state[2].accumulator_q[183]$_DFF_P_``
   scan_in[22]      +76.9       +65.0    11.9  ``u_queue_data_0/wdata_q[55]$_DFF_P_``
   scan_in[20]      +40.1       +28.3    11.8  ``u_lane_1/select_two_q[11]$_DFFE_PP_``
   scan_in[19]      +57.8       +46.6    11.2  ``u_lane_1/b_words[195]$_DFFE_PP_``
   scan_in[3]       +45.0       +34.3    10.7  ``u_lane_2/product_carry_q[11]$_DFF_P_``
   scan_in[0]       +71.3       +60.7    10.6  ``u_bank_1_3/rdata[3]$_DFF_P_``
   scan_in[14]      +32.8       +22.6    10.2  ``u_lane_0/a_words[172]$_DFFE_PP_``
   scan_in[2]       +34.3       +24.6     9.7  ``u_state_unit/g_constant[2].g_digit[4].digit_q[9]$_DFF_P_``
   scan_in[13]      +42.0       +33.8     8.2  ``u_state_unit/u_adder.sum_q[18]$_DFF_P_``
   scan_in[18]      +43.6       +35.4     8.2  ``u_lane_1/b_words[165]$_DFFE_PP_``
   scan_in[5]       +58.0       +51.9     6.1  ``u_round_sequencer/bank_wdata[18]$_DFFE_PP_``
   scan_in[11]      +32.5       +26.8     5.7  ``u_state_unit/g_state[0].state_q[233]$_DFF_P_``
   scan_in[4]       +37.8       +32.2     5.6  ``u_lane_2/result[33]$_DFFE_PP_``
   scan_in[6]       +52.2       +47.0     5.2  ``u_round_sequencer/operand_b_select[6]$_SDFFE_PP0P_``
   scan_in[12]      +51.5       +46.4     5.1  ``u_state_unit/u_adder.operand_generate[150]$_DFF_P_``
   scan_in[8]       +37.4       +32.9     4.5  ``u_state_unit/g_constant[1].g_digit[6].digit_q[6]$_DFF_P_``
   scan_in[9]       +34.0       +30.0     4.0  ``u_state_unit/g_state[1].state_q[2]$_DFF_P_``
   scan_in[23]      +44.6       +45.2    -0.6  ``u_control_regs/const_wdata[30]$_DFFE_PP_``
   ============  ========  ==========  ======  ==============================================

  The loss has a median of 10.4 ps and reaches 21.0 ps, on
  ``scan_in[16]``; the distance from pin to head was not measured. The leaf inputs move the other
  way: ``leaf_valid`` to ``queue_write`` reads +7.0 ps on the one-corner
  estimate and +14.7 ps extracted. The flow's port step, with both corners
  loaded, read +14.8 ps on that path. The same script prints each worst
  path's data arrival and required time (arrival less slack), from estimate
  to extraction:

  ===============  ======================  ======================  ===========
  Port             Arrival (ps)            Required (ps)           Slack
  ===============  ======================  ======================  ===========
  ``scan_in[16]``  416.5 to 375.8, -40.7   382.7 to 362.9, -19.8   -21.0
  ``scan_in[9]``   414.3 to 390.2, -24.1   380.3 to 360.2, -20.1   -4.0
  ``leaf_valid``   365.7 to 355.1, -10.6   358.7 to 340.3, -18.4   +7.7
  ===============  ======================  ======================  ===========

  The required time, which follows the capture clock, falls by about 20 ps
  on all three; the input delays count from a reference register nearest
  the mean arrival (``ctrl_clk``'s for the scan ports, clk's for the leaf
  ports; specification, section 9.3), which moves the arrival with the
  clock. The
  difference is on the data side: ``scan_in[16]``'s path from its pin to
  the digest egress is about 20 ps faster extracted than estimated, and
  ``leaf_valid``'s about 8 ps slower. ``scripts/path_report.tcl``
  (``PATH_FROM='scan_in[16]'``, the same two sessions; with a port that does
  not exist it printed FAIL and exited 1) shows where on ``scan_in[16]``:

  ==========================================  ========  ==========
  Stage of the hold path (ps)                 Estimate  Extraction
  ==========================================  ========  ==========
  ``ctrl_clk`` reference, clock network       307.4     285.8
  port to ``scan_in_buffer_16``               8.1       8.5
  ``scan_in_buffer_16`` (``BUFx2``)           24.4      23.5
  wire to the port step's ``BUFx2`` at the    42.5      28.9
  digest egress (slew at its input)           (145.3)   (101.8)
  that ``BUFx2`` to the head's SI             34.0      29.0
  capture clock at the head                   346.4     327.2
  library hold                                8.3       7.7
  slack                                       +33.8     +12.8
  ==========================================  ========  ==========

  The two clocks move by 21.6 and 19.2 ps and cost 2.4 ps; the rest, 18.6
  ps, is one long net from the scan input's buffer across the die to the
  buffer that the port step placed at the head, which the global route's
  estimate puts at 42.5 ps and 145 ps of slew and extraction at 28.9 and
  102, and the hold buffer whose delay follows that slew (5.0 ps). The port
  step measured its margin on the estimate, so a head reached by a long,
  unbuffered net keeps less of it. The nets of the other scan inputs were
  not read.
* The worst hold at FF is +5.1 ps on ``u_control_regs/const_wdata[28]`` to
  ``u_round_sequencer/bank_wdata[28]``, a ``ctrl_clk`` to clk path whose
  hold the estimate overstated by 16.2 ps (section 6).
