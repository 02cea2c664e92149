################################################################################
bist_mode timed at its south budget in func and bist (route_11)
################################################################################

1 Setup
=======

Run route_11 is one ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a
clean clone of commit a398394, with an empty home folder, every stage built
from synthesis. It started at 03:45 UTC on 2026-12-30 with no other flow
run on the machine. Synthesis, the floorplan and placement took 21 minutes
(03:45 to 04:06 UTC), the tree stage 13 minutes (to 04:19), global routing
15 minutes (to 04:34), detailed routing 65 minutes (to 05:39) and the final
stage 8 minutes (to 05:47). Its first sign-off (05:47 to 06:09) ran without
a copy of the locked files beside the clone and failed the project's clock
check in bist (section 4). The clone was then brought to commit 75095a1 by
``git pull``, the locked files were copied beside it, and ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` ran again from 06:22 to 06:43 UTC: every
flow stage found its inputs unchanged since route_11's databases, and this
second sign-off is the sign-off of record. The commits from a398394 to
75095a1 change the bist constraints (``constraints/bist.sdc``) and the
specification, interface and integration documents, none of which a flow
stage reads.

2 Cause and change
==================

The requirements give the south-edge AXI4-Lite, BIST and scan pins 940 ps
of input and output delay against the 1,875 ps control clock, and the
interface specification (section 1) gives ``bist_mode`` the ``ctrl_clk``
clock and that budget. The pin reaches one flop,
``u_control_regs/bist_mode_reg``, clocked by ``ctrl_clk`` with no
synchronizer, and that flop feeds the run enable, the march start, the
window refusal and abort and, at the next clk edge, the core hold.

Up to commit 804fed9 (release 1.3, run route_10) the pin was not timed at
the functional clocks:

* ``constraints/func.sdc`` and ``constraints/bist.sdc`` set case analysis
  0 and 1 on the port, which removes the port's one path, to the pin
  register, from timing in both modes;
* ``constraints/flow.sdc`` cut its setup with ``set_false_path -setup
  -from [get_ports bist_mode]``, with a comment saying the pin is static
  while the clocks run, which the integration notes (section 8.2) contradict
  for func, and that its budget cannot be met at clk registers, which it
  does not reach;
* only the scan modes timed it, at the 10 ns scan period with 5,000 ps of
  input delay, and the hand-off Liberty models, written from the func
  constraints, carried no arc for it.

Commits a398394 and 75095a1 change the constraints only:

* ``constraints/func.sdc`` holds nothing on ``bist_mode``: the pin is low
  in func but may rise at any time, so its register's fan-out stays timed
  as well;
* ``constraints/bist.sdc`` sets ``set_case_analysis 0`` on the pin
  register's output, ``u_control_regs/bist_mode_reg$_DFF_P_/QN`` (every
  flop is an SDFH, which drives QN only, so QN at 0 is the register holding
  1), instead of 1 on the port;
* ``constraints/flow.sdc`` no longer cuts the pin's setup; the remaining
  false path, on ``scan_mode`` and ``scan_enable``, keeps its reason, and
  the comment now says that ``bist_mode`` keeps setup and hold to its one
  ``ctrl_clk`` register;
* the flow's synthesis stamp hashes only the SDC files that the flow reads
  (``constraints/flow.sdc``, ``clocks.sdc`` and ``interfaces.sdc``), so a
  change to a mode file alone does not rerun the layout.

Commit a398394 also held the core hold register ``bist_hold$_DFF_P_`` at 1
in bist. That failed the clock check (section 4) and 75095a1 removed it.

3 The path before and after
===========================

Before: the sign-off's timing check with commit 804fed9's constraints, run
on route_11's final database (``signoff run signoff/poseidon_engine.toml
--only timing -D work=<route_11's build/flow> -j 14`` in a clone at
804fed9, 14:38 to 14:50 UTC on 2026-12-30; 8 checks passed). Its
``sta.tsv`` files hold no slack row whose start point is ``bist_mode`` in
func or bist at SS, TT or FF, and the effective constraints carry
``set_case_analysis 0`` (func) and ``1`` (bist) on ``ports:bist_mode``. In
scan_shift and scan_capture they hold two rows each, against the scan
period. One-corner sessions at SS on route_11's floorplan database with
804fed9's constraints read the same: ``report_checks -from [get_ports
bist_mode]`` printed "No paths found" in func and in bist.

After: the sign-off of record (75095a1). The port to ``bist_mode_reg``
path, with its 940 ps input delay (0 ps for hold), referenced to the
``ctrl_clk`` pin of ``u_control_regs/word[3]``, from the sign-off's
``sta.tsv`` rows:

=============  ==========  ==========  ==========  ==========
Mode           Setup SS    Setup TT    Setup FF    Hold SS
=============  ==========  ==========  ==========  ==========
func           +626.0 ps   +714.5 ps   +764.6 ps   +83.2 ps
bist           +626.0 ps   +714.5 ps   +764.6 ps   +83.2 ps
=============  ==========  ==========  ==========  ==========

Hold at TT and FF is +44.2 and +23.6 ps in both modes. The scan modes
read the same hold and +4,692.0, +4,780.5 and +4,830.6 ps of setup at SS,
TT and FF against the scan period. The path misses nothing.

On the same database the sign-off's figures with the old and the new
constraints are: worst setup +11.584 ps and worst hold +4.694 ps in both;
exceptions 16 and 15 (the setup false path on ``bist_mode`` is gone);
timed endpoints 91,374 and 91,373. The one-endpoint difference was not
broken down.

``scripts/port_hold_slack.tcl`` in one-corner sessions at FF on the final
database with sign-off's parasitics now reads the ``bist_*`` input group in
every mode: +23.6 ps, ``bist_mode`` to its register, as the sign-off does.

4 The clock check in bist
=========================

Commit a398394 also set ``set_case_analysis 0`` on the QN pin of
``bist_hold$_DFF_P_``, the clk register that holds the core in bist. The
first sign-off, with those constraints, ended **SIGNOFF PASS** (27 checks;
lock was not applicable, since no copy of the locked files stood beside the
clone), but ``make check-final`` failed: ``scripts/check_clocks.tcl`` in
bist printed ``FAIL propagated/clk/bist/{ss,ff,tt}: 7616 flops without a
propagated arrival``. Held at 1, the core hold keeps the core in reset, and
the constant reaches the enables of the core's clock gates, so the timer
stops the clock of 7,616 flops and times none of their paths. The sign-off
has no check that catches a clock stopped by a constant.

Commit 75095a1 holds only the pin register's output in bist. The core hold
register stays free, so the core's paths are timed in bist as in func,
which is pessimistic only. The clock check in bist, run by hand on the
final database with the corrected constraints before the second sign-off,
and again by ``make check-final`` after it, passes: the clk flops' skew is
134.1 ps at SS, 99.3 ps at TT and 79.0 ps at FF, as in func.

5 Flow and detailed routing
===========================

The layout inputs differ from route_10's only in ``constraints/flow.sdc``,
whose one change is the removed setup false path on a pin with over 600
ps of setup slack. The tree stage and global routing logged route_10's
figures (``route_10.rst``, section 3): 1,659 hold endpoints at the tree
stage and the port step from -42.4 to +2.0 ps with 219 buffers; 621 at
global routing, the port step from -41.1 to +9.2 ps with 768 buffers, 137
endpoints stopped by its setup floor, 0 overflow.
The layout picture ``runs/route_11.png`` (instance boxes by unit, from
``scripts/picture_dump.tcl`` and ``scripts/picture_render.py`` on the final
database) is byte for byte route_10's: no cell moved.

Detailed routing ran from 04:34 to 05:39 UTC with 14 threads, 1 h 2 min 47 s
in the router (peak 32.4 GB), with no other run on the machine:

=========  ====================  ==================  ====================
Pass       route_11 violations   route_11 time       route_10 violations
=========  ====================  ==================  ====================
0          30,218                15 min 31 s         30,888
1          5,365                 20 min 35 s         5,584
2          4,186                 15 min 7 s          4,226
3          137                   9 min 34 s          165
4          1                     1 min 43 s          13
5          0                     14 s                1
6, 7       (ended)                                   1, 0
=========  ====================  ==================  ====================

The router's passes differ from route_10's from pass 0 on, with the same
thread count. Whether the global-route databases were equal was not
compared (route_10's build no longer exists), and the cause was not traced.

6 Sign-off
==========

The sign-off of record (``signoff run signoff/poseidon_engine.toml -j 14
--record``, commit 75095a1) ended **SIGNOFF PASS**: 28 checks passed, the
locked files' check among them, none failed or pending, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record
wrote its 17 figures to ``runs/signoff.csv``). ``check-reset``,
``check-final`` (cell counts, the scan flush of 24 chains against the
committed ``doc/scan_chains.txt``, and ``scripts/check_clocks.tcl`` in all
four modes at SS, TT and FF on sign-off's parasitics) and the hand-off
checks passed, and the log holds no failing part and no ``make`` error. The
check lines of both sign-offs are in ``runs/route_11_signoff.txt``.

Route_11 against route_10 (release 1.3), sign-off's figures unless the row
names ``check_clocks.tcl`` (func), ``check_counts.py`` or
``port_hold_slack.tcl``:

===========================================  =========================  =========================
Item                                         route_10                   route_11
===========================================  =========================  =========================
Setup, func and bist, SS / TT / FF (ps)      +11.6 / +102.7 /           +11.6 / +103.2 /
                                             +150.1                     +149.9
Hold, every mode, SS / TT / FF (ps)          +18.7 / +10.7 / +5.1       +18.7 / +9.5 / +4.7
Worst hold at FF                             ``const_wdata[28]`` to     ``const_wdata[28]`` to
                                             ``bank_wdata[28]``         ``bank_wdata[28]``
``bist_mode`` at 940 ps, func and bist,      not timed                  +626.0 / +23.6
setup SS / hold FF (ps)
Input ports' worst hold at FF, func          +14.7 (``leaf_valid``)     +14.7 (``leaf_valid``)
(port_hold_slack.tcl, ps)
Scan inputs' worst hold at FF, scan modes    +12.8 (``scan_in[16]``)    +14.1 (``scan_in[16]``)
(port_hold_slack.tcl, ps)
clk skew SS / TT / FF (check_clocks.tcl,     134.2 / 99.4 / 79.1        134.1 / 99.3 / 79.0
ps)
clk mean insertion SS / TT / FF (ps)         543.1 / 394.8 / 308.8      543.0 / 394.8 / 308.8
SRAM clock pins SS (check_clocks.tcl, ps)    68.0                       68.2
ctrl_clk mean less clk SS / TT / FF (ps)     -16.3 / -6.5 / -1.5        -16.4 / -6.7 / -1.6
Port registers, worst from the mean, SS      -17.8 (leaf),              -18.0 (leaf),
(ps)                                         -14.6 (digest)             -14.5 (digest)
Register clock pins' slew, TT (ps)           33.8                       34.5
Worst clock-network pin, TT / SS (ps)        53.8 / 63.4                53.6 / 63.0
Standard cells (check_counts.py)             76,193                     76,193
Hold buffers: resizer's, and the port        1,855 + 987 = 2,842        1,855 + 987 = 2,842
step's by its logs
Repair buffers / clock-tree cells            3,621 / 1,604              3,621 / 1,604
Standard-cell area (um2)                     10,885.7                   10,885.7
SLVT share                                   17.7%                      17.7%
Power at TT over the bench workload (mW)     73.55                      73.55
Wire (um) / vias                             711,207 / 879,726          711,129 / 879,694
IR drop, worst rail                          1.45%                      1.45%
Exceptions / timed endpoints                 16 / 91,374                15 / 91,373
===========================================  =========================  =========================

The design is route_10's up to detailed routing, and the figures move by
up to 1.3 ps with the routing's small differences; hold at FF falls from
+5.1 to +4.7 ps on the same ``ctrl_clk`` to clk path.

The port rows come from ``scripts/port_hold_slack.tcl`` in one-corner
sessions at FF on the final database with sign-off's parasitics, in each
of the four modes, at 15:05 UTC: leaf +14.7 ps, digest +38.1, AXI +15.0,
``bist_mode`` +23.6 in every mode, and the scan inputs +14.1 ps in the scan
modes (untimed in func and bist).

7 Hand-off model
================

``make handoff`` writes the func Liberty models from the func constraints,
which now hold nothing on ``bist_mode``, so each model carries a setup and
a hold arc from ``bist_mode`` to ``ctrl_clk``. The hand-off Liberty check
compared 1,005 slacks at each corner (route_10: 1,003), the two more being
``bist_mode``'s setup and hold, which agree with the block to 0.00 ps; the
worst differences over all ports are 0.97, 0.94 and 0.96 ps at SS, TT and
FF (route_10: 0.97, 0.93, 0.96). The arcs, relative to the ``ctrl_clk``
pin with the block's clock insertion inside them (rise / fall, ps):

=======  ====================  ====================
Corner   Setup                 Hold
=======  ====================  ====================
SS       -320.1 / -305.3       360.2 / 352.2
TT       -252.1 / -243.0       278.8 / 277.4
FF       -206.3 / -203.7       229.4 / 230.6
=======  ====================  ====================

``scan_mode`` and ``scan_enable`` are still held at 0 in the func
constraints and carry no arc; the die holds them constant at speed
(integration notes, section 8.1).

8 Open
======

Unchanged from route_10 (``route_10.rst``, section 7), with route_11's
figures:

* clk skew 134.1 ps at SS against about 50 ps; the tree is route_9's.
* The port-margin target of the hold work (no input port at FF with less
  hold than the loss from the global route's estimate to extraction, up to
  17.8 ps in func and 20.9 ps in scan_shift on route_10) is missed: leaf
  ports +14.7 ps, AXI +15.0, scan inputs +14.1.
* The worst hold at FF, +4.7 ps, is the ``ctrl_clk`` to clk path from
  ``u_control_regs/const_wdata[28]`` to
  ``u_round_sequencer/bank_wdata[28]``, whose hold route_10's estimate
  overstated by 16.2 ps.
* In bist the core hold register is not held constant, so the core's
  paths, which the hold stops in bist, are timed there as in func; this
  is pessimistic only (section 4).
