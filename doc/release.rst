########################
poseidon_engine releases
########################

1 Release 1.4
=============

1.1 Commit and verdict
----------------------

Release 1.4 of ``poseidon_engine`` is commit d60e7a3 of this repository,
with this note added in later commits. It is the design that run route_11
signed off (``runs/route_11.rst``): one ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` on a clean clone of commit a398394 with an empty
home folder, every stage built from synthesis, from 03:45 to 06:09 UTC on
2026-12-30, whose sign-off of record ran again in the same clone at commit
75095a1 with the locked files beside it (06:22 to 06:43 UTC). That
sign-off ended **SIGNOFF PASS** (28 checks passing, none failing or
pending), and every project check and hand-off check passed. The commits
from a398394 to d60e7a3 change no input of a flow stage: they change the
bist constraints, which the flow does not read, the documents, and
route_11's record and figures (``runs/signoff.csv``).

The release sign-off, ``signoff run signoff/poseidon_engine.toml --release
-j 14``, ran in route_11's clone, brought to d60e7a3 by ``git pull``, with
an empty home folder and the locked files beside the clone. ``make final``
there first found every stage's inputs unchanged since route_11's
databases. The sign-off ran from 15:22 to 15:42 UTC on 2026-12-30 and
ended **SIGNOFF PASS** with nothing open: 29 checks passed, record among
them (19 of 19 items), and frozen, antenna, rebuilt, levels and faults had
nothing to judge (``runs/release_1.4_signoff.txt``). ``make check-final``
in the same clone, on the same database and the release sign-off's
parasitics, passed: cell counts, the scan flush against the committed
``doc/scan_chains.txt``, and the clock check in all four modes at SS, TT
and FF. ``.ci/run``, which ends in ``make ci``, passed on a clean clone of
ac8b97e, which changes only documents and records after d60e7a3, with an empty home folder,
in 24 minutes.

1.2 Changes since release 1.3
-----------------------------

* ``bist_mode`` is timed against its 940 ps south budget in func and bist.
  ``constraints/func.sdc`` holds nothing on it, since it may rise at any
  time in func; ``constraints/bist.sdc`` holds the output of its
  ``ctrl_clk`` pin register at 1 instead of the port; and
  ``constraints/flow.sdc`` no longer cuts its setup. Release 1.3 held the
  port constant in both modes and timed the pin in the scan modes only.
* The func hand-off Liberty models carry ``bist_mode``'s setup and hold
  arcs to ``ctrl_clk`` (``doc/handoff.rst``, section 2).
* The flow's synthesis stamp hashes only the SDC files that the flow reads,
  so a change to a mode file alone no longer reruns the layout.
* Documents: the scan-to-func sequence of the integration notes (section
  8.2) lowers ``scan_enable`` first and gives three scan clock edges with
  the resets low; the interface specification and the BIST description
  state the register access count, the write that holds off a read, the
  queue's two pops, STATUS.BUSY while a digest waits for egress space,
  BIST_CYCLES during and after a march, and the edge at which a window
  access is refused for BIST.

The RTL, the testbench, the floorplan, the pins, the scan chains, the clock
tree and the flow's scripts are release 1.3's.

1.3 Figures against release 1.3
-------------------------------

From sign-off's figures on the final databases unless the row names
another source (``runs/route_11.rst``, section 6, has the whole table):

=========================================  ===========================  ===========================
Item                                       release 1.3 (route_10)       release 1.4 (route_11)
=========================================  ===========================  ===========================
Setup at SS, func                          +11.6 ps                     +11.6 ps
Hold at FF, every mode                     +5.1 ps                      +4.7 ps
``bist_mode`` at 940 ps, func and bist     not timed                    setup +626.0 ps at SS,
                                                                        hold +23.6 ps at FF
Scan inputs' hold at FF, scan_shift        +12.8 ps                     +14.1 ps
(``port_hold_slack.tcl``)
Hold buffers, resizer's and port step's    1,855 + 987 = 2,842          1,855 + 987 = 2,842
Standard cells (``check_counts.py``)       76,193                       76,193
Power at TT over the bench workload        73.55 mW                     73.55 mW
clk skew at SS (``check_clocks.tcl``)      134.2 ps                     134.1 ps
Exceptions / timed endpoints               16 / 91,374                  15 / 91,373
Wire                                       711,207 um                   711,129 um
=========================================  ===========================  ===========================

1.4 Open
--------

One target of the specification is still missed, and stands here rather
than in ``signoff/pending``, whose rows the lock admits only when their
reason starts with 'tool:' (section 3.4):

=====================  ==============================================================
Target                 Figure, attempts and limit
=====================  ==============================================================
clk skew about 50 ps   134.1 ps on route_11's final database, 134.2 on route_10's and
at SS (specification   132.0 on route_9's, with the same tree. On the global route's
section 9.2)           estimate: trial T7 74.8 ps (``runs/cts_8.rst`` section 11;
                       51.3 at the tree stage), route_8 94.8, trial T9 99.0, route_9
                       140.4, route_10 141.8. Limited by uneven builder branches
                       below the gates, far-leaf levels, and the repeaters that the
                       global route's slew needs after the balance.
=====================  ==============================================================

* Hold margin on the input ports against the estimate's loss (route_10's
  comparison: up to 17.8 ps in func and 20.9 in scan_shift): the input
  ports hold +14.7 ps (leaf), +15.0 (AXI) and +14.1 (scan) at FF on
  route_11's final database, so no input group keeps that much margin
  (section 2.4).
* The worst hold at FF in every mode is +4.7 ps, on the ``ctrl_clk`` to clk
  path ``u_control_regs/const_wdata[28]`` to
  ``u_round_sequencer/bank_wdata[28]`` (section 2.4).
* In bist the core hold register is not held constant; the core's paths
  are timed there as in func, which is pessimistic only
  (``runs/route_11.rst``, section 4).

2 Release 1.3
=============

2.1 Commit and verdict
----------------------

Release 1.3 of ``poseidon_engine`` is commit 2f410f4 of this repository,
with this note added in later commits. It is the design that run route_10
signed off (``runs/route_10.rst``): one ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` on a clean clone of commit 2caf68b with an empty
home folder and the locked files beside the clone, every stage built from
synthesis, from 14:29 to 17:05 UTC on 2026-12-29. It ended **SIGNOFF PASS**
(28 checks passing, none failing or pending), every project check and
hand-off check passed, and the run exited with status 0. The commits from
2caf68b to 2f410f4 change no input of a flow stage: they bring in the
records and documents of release 1.2, route_10's record and figures
(``runs/signoff.csv``), and ``scripts/port_hold_slack.tcl``.

The release sign-off, ``signoff run signoff/poseidon_engine.toml --release
-j 14``, ran in route_10's clone, brought from 2caf68b to 2f410f4 by ``git
checkout``, with an empty home folder and the locked files beside the clone.
``make final`` there first found every stage's inputs unchanged since
route_10's databases. The sign-off ran from 17:16 to 17:36 UTC on
2026-12-29 and ended **SIGNOFF PASS** with nothing open: 29 checks passed,
record among them (19 figures within 2% of ``runs/signoff.csv``), and
frozen, antenna, rebuilt, levels and faults had nothing to judge
(``runs/release_1.3_signoff.txt``). ``make check-final`` in the same clone,
on the same database and the release sign-off's parasitics, passed: cell
counts, the scan flush against the committed ``doc/scan_chains.txt``, and
the clock check in all four modes at SS, TT and FF. ``make ci`` passed on
a clean clone of a80dd0e, which adds only this note and records to
2f410f4, with an empty home folder, in 30 minutes.

2.2 Changes since release 1.2
-----------------------------

* Hold repair with the kit's hold buffers (``flow/hold_cells.tcl``, called
  from ``flow/clock_repair.tcl`` and ``flow/route.tcl``): the resizer's
  setup repair runs with the flow's list of cells, and its hold repair then
  may use ``HB1xp67`` to ``HB4xp67``. It chose ``HB4xp67`` (about 35 ps at
  FF for 0.102 um2) where route_9 used chains of ``BUFx2`` (about 14 ps) on
  the SRAM pins, whose macro view asks for up to 50 ps of input hold.
* The scan inputs join the port hold step (``flow/port_hold.tcl``) with a
  margin of 31 ps, the flow's 15 ps and the 15.7 ps that route_9's worst
  scan-shift endpoints lost from the global route's estimate to the
  extraction, and no setup floor.
* ``scripts/port_hold_slack.tcl``: the worst hold from each input-port
  group in a one-corner session.

The RTL, the testbench, the constraints, the floorplan, the pins, the
scan chains and the clock tree are release 1.2's.

2.3 Figures against release 1.2
-------------------------------

From sign-off's figures on the final databases unless the row names
another source (``runs/route_10.rst``, section 5, has the whole table with
release 1.1's column):

=========================================  ===========================  ===========================
Item                                       release 1.2 (route_9)        release 1.3 (route_10)
=========================================  ===========================  ===========================
Setup at SS, func                          +7.0 ps                      +11.6 ps
Hold at FF, func / scan modes              +5.2 / +0.7 ps               +5.1 / +5.1 ps
Scan inputs' hold at FF, scan_shift        +0.7 ps                      +12.8 ps (``port_hold_slack.tcl``)
Hold buffers, resizer's and port step's    4,026 + 528 = 4,554          1,855 + 987 = 2,842
Standard cells (``check_counts.py``)       77,920                       76,193
Standard-cell area                         10,965.0 um2                 10,885.7 um2
Power at TT over the bench workload        73.55 mW                     73.55 mW
clk skew at SS (``check_clocks.tcl``)      132.0 ps                     134.2 ps
SRAM clock pins at SS                      69.3 ps                      68.0 ps
ctrl_clk mean less clk, SS / TT / FF       -18.3 / -8.8 / -4.0 ps       -16.3 / -6.5 / -1.5 ps
Worst clock-network pin, TT / SS           51.7 / 61.1 ps               53.8 / 63.4 ps
Wire                                       711,460 um                   711,207 um
=========================================  ===========================  ===========================

2.4 Open
--------

The hold-buffer target (fewer than 3,000) is met: 2,842. One target of
the specification is still missed, and stands here rather than in
``signoff/pending``, whose rows the lock admits only when their reason
starts with 'tool:' (section 3.4):

=====================  ==============================================================
Target                 Figure, attempts and limit
=====================  ==============================================================
clk skew about 50 ps   134.2 ps on route_10's final database, 132.0 on route_9's,
at SS (specification   with the same tree. On the global route's estimate: trial T7
section 9.2)           74.8 ps (``runs/cts_8.rst`` section 11; 51.3 at the tree
                       stage), route_8 94.8, trial T9 99.0, route_9 140.4, route_10
                       141.8. Limited by uneven builder branches below the gates,
                       far-leaf levels, and the repeaters that the global route's
                       slew needs after the balance.
=====================  ==============================================================

* Hold margin on the input ports against the estimate's loss: on the
  worst 100 hold endpoints at FF, the global route's estimate was
  optimistic by at most 17.8 ps in func and 20.9 in scan_shift
  (``runs/route_10_clock_hold_tables.txt``, table 3.1), and the input ports
  hold +14.7 ps (leaf), +15.1 (AXI) and +12.8 (scan) at FF, so no input
  group keeps that much margin. The scan inputs lost up to 21.0 ps (median
  10.4 ps over the 24) from the one-corner estimate to extraction,
  ``scan_in[16]`` from +33.8 to +12.8 ps, 18.6 ps of it on one long net from
  the input's buffer to the port step's buffer at its chain head, whose
  wire delay the global route's estimate puts at 42.5 ps and extraction at
  28.9 (``runs/route_10.rst``, section 7).
* The worst hold at FF in every mode is +5.1 ps, on the ``ctrl_clk`` to clk
  path ``u_control_regs/const_wdata[28]`` to
  ``u_round_sequencer/bank_wdata[28]``, which lost 16.2 ps from the
  estimate; about 4.7 ps of such losses follow ``ctrl_clk``'s offset, the
  rest is not traced.

3 Release 1.2
=============

3.1 Commit and verdict
----------------------

Release 1.2 of ``poseidon_engine`` is commit 88527e6 of this repository,
with this note added in later commits. It is the design that run route_9 signed off (``runs/route_9.rst``): one
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of commit bba39e8 with an
empty home folder, on a clone whose stage inputs were unchanged since a
clean clone of dd6ac5c built to placement, and whose tree stage ran on
6a339d7 with inputs that bba39e8 leaves unchanged. It ended **SIGNOFF PASS**
(28 checks passing, none failing or pending), every project check and
hand-off check passed, and the run exited with status 0 at 04:16 UTC on
2026-12-29. The commits after bba39e8 change no input of a flow stage: they
change the records, the documents, the pin table generated from route_9's
final database and, for a time, ``signoff/pending``, whose two rows of the
project's own the locked pending list does not admit (section 3.4). Commit
dc36e1a, which first recorded this release, held them and fails the lock
check; 88527e6 empties the file again, as at bba39e8.

The release sign-off, ``signoff run signoff/poseidon_engine.toml --release
-j 12``, ran on a clean clone of commit 88527e6 whose ``build/flow`` was
route_9's, with an empty home folder and the locked files beside the
clone. ``make final`` in that clone first found every stage's inputs
unchanged since route_9's databases. The sign-off ran from 07:34 to 08:11
UTC on 2026-12-29 and ended **SIGNOFF PASS** with nothing open: 29 checks
passed, record among them, and frozen, antenna, rebuilt, levels and faults
had nothing to judge (``runs/release_1.2_signoff.txt``). ``make
check-final`` in the same clone, on the same database and the release
sign-off's parasitics, passed: cell counts, the scan flush against the
committed ``doc/scan_chains.txt``, and the clock check in all four modes at
SS, TT and FF.

3.2 Changes since release 1.1
-----------------------------

* Pins (``flow/pins.tcl``): the leaf and digest pins spread along their
  edges in bit order. The leaf input registers stand a median of 8.4 um
  from their pins, 90% within 10.1 um, at most 12.8 um (route_7: up to
  27.9 um).
* Scan chains grouped by clock gate (``flow/scan_stitch.tcl``); 24 chains,
  at most 463 flops, flush passing against ``doc/scan_chains.txt``.
* Clock tree (``flow/clock_repair.tcl``, ``flow/clock_slew.tcl``,
  ``flow/clock_ports.tcl``): the builder's trunk replaced by a feed
  repeated every 80 um, an H-tree to 16 taps and tap stages that balance
  the gates and ungated leaves; far-leaf buffers; input-capture sinks aimed
  15 ps early; nets above the leaves on M5 to M7 with a rule of double
  spacing at each layer's width; ``ctrl_clk`` balanced by a chain of
  ``BUFx24`` (specification, section 9).
* Hold on the input ports after the resizer (``flow/port_hold.tcl``), at the
  tree and global-route stages.
* Clock-network slew repaired on the global route's estimate
  (``flow/clock_slew_grt.tcl``).

3.3 Figures against release 1.1
-------------------------------

=========================================  ===========================  ===========================
Item                                       route_7 (release 1.1)        route_9 (release 1.2)
=========================================  ===========================  ===========================
Setup, func, SS / TT / FF                  +12.2 / +107.5 / +152.4 ps   +7.0 / +102.5 / +148.7 ps
Hold, func, SS / TT / FF                   +17.5 / +5.2 / +1.1 ps       +21.0 / +12.5 / +5.2 ps
Hold, scan modes, FF                       +1.1 ps                      +0.7 ps
clk skew at SS                             181.1 ps                     132.0 ps (97.3 TT, 77.2 FF)
SRAM clock pins at SS                      141.5 ps                     69.3 ps
ctrl_clk mean less clk, SS / FF            +24.1 / -13.6 ps             -18.3 / -4.0 ps
Port registers, worst from the mean, SS    +28.1 ps                     -16.8 ps
Register clock pins' slew, TT              35.5 ps                      35.5 ps
Worst clock-network pin, TT / SS           55.6 / 62.4 ps               51.7 / 61.1 ps
Standard cells                             82,843                       77,920
Hold buffers                               9,713                        4,026, and 528 of the port step
Standard-cell area                         11,278.2 um2                 10,965.0 um2
Power at TT over the bench workload        73.8 mW                      73.55 mW
IR drop                                    1.39% VSS, 1.20% VDD         1.45% (worst rail)
Routing, DRC, LVS                          Clean                        Clean
=========================================  ===========================  ===========================

3.4 Open
--------

Two targets of the specification are missed. They are not rows of
``signoff/pending``: the pending list is locked with the testbench, and a
project's copy of a locked list may add only rows whose reason starts with
'tool:' (``signoff help project``, lock). A commit that held them as rows
of the project's own failed the lock check. They stand here, with their best
figure and three attempts each.

=====================  ==============================================================
Target                 Figure, attempts and limit
=====================  ==============================================================
clk skew about 50 ps   132.0 ps on route_9's final database (``runs/route_9.rst``).
at SS (specification   On the global route's estimate: trial T7 74.8 ps
section 9.2)           (``runs/cts_8.rst`` section 11; 51.3 at the tree stage),
                       route_8 94.8, trial T9 99.0, route_9 140.4. Limited by uneven
                       builder branches below the gates, far-leaf levels, and the
                       repeaters that the global route's slew needs after the
                       balance.
Fewer than 3,000       4,554 on route_9's final database (4,026 from the resizer, 528
hold buffers           from the port step). Route_8 4,162 and trial T2 4,245 at global
                       route, T9 4,690, route_7 9,713. Limited by the SRAM pins,
                       whose macro view asks for up to 50 ps of input hold (2,145
                       of the 4,026), and by the input ports (1,010, and the 528
                       of the port step); 9 serve chain hops between gate groups
                       and 618 hops under one gate
                       (``runs/route_9_clock_hold_tables.txt``, table 1.1).
=====================  ==============================================================

* Hold at FF in the scan modes is +0.7 ps.
* The estimate was more optimistic than extraction by up to 13.4 ps on
  the worst 100 hold endpoints at FF in func, and 15.7 ps in scan_shift
  (``runs/route_9_clock_hold_tables.txt``). The chain transitions on
  route_9's final database (``runs/route_9_chain_transitions_ff.txt``)
  read 86 hops between gate groups with 9 hold buffers, and 689 hold
  buffers on hops within groups.
* Review findings C1 to C7 (``doc/design_review.rst``, section 4) were
  read on route_9's final database after the release and are closed; the
  skew and the scan input's hold at FF remain as above.

4 Release 1.1
=============

4.1 Commit and verdict
----------------------

Release 1.1 of ``poseidon_engine`` is commit a545a73 of this repository,
with this note added in a later commit. It is the design that run
route_7 signed off: one ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on
a clean clone of commit 57f6ccf with an empty home folder, every stage built
from synthesis (``runs/route_7.rst``). The commits from 57f6ccf to a545a73
change no input of a flow stage. They change the records, the documents,
the project's scan flush check and its make targets, and one proof script
of ``make ci``. In a clone of a545a73 with route_7's ``build/flow``, ``make
final`` found every stage's inputs unchanged since route_7's databases.

The release sign-off, ``signoff run signoff/poseidon_engine.toml --release
-j 12``, ran on a clean clone of commit a545a73 whose ``build/flow`` was
route_7's, with an empty home folder and the locked limits beside the clone.
It ran from 04:44 to 05:29 UTC on 2026-12-28 and ended **SIGNOFF PASS** with
nothing open: 29 checks passed, record among them, and frozen, antenna,
rebuilt, levels and faults had nothing to judge. Its
summary is in ``runs/release_1.1_signoff.txt``, and its checks are given
in section 4.5. ``make check-final`` in the same clone, on the same
database and the release sign-off's parasitics, passed: cell counts, the
scan flush against the committed ``doc/scan_chains.txt``, and the clock
check in all four modes at SS, TT and FF.

A clean-checkout ``make signoff THREADS=12`` of commit 7234119 was also run
on another machine of the same kind, with the locked files beside the
clone. It ended SIGNOFF PASS with 29 checks passing, record among them
(within 2% of ``runs/signoff.csv``), and every project check and hand-off
check passing. Its figures equal route_7's to the last digit (setup
+12.165 ps at SS, hold +1.13 ps at FF, 73.80 mW, 713,467 um of wire, 82,843
cells, Liberty models within 1.76, 1.69 and 1.66 ps). It took 2 h 24 min
from synthesis to the checks, with 61 minutes of detailed routing. Its logs
are not part of this repository.

The figures of the README and of the hand-off documents come from route_7.
The main ones are given in the following table.

========================  ============================================================
Item                      Route_7
========================  ============================================================
Setup                     +12.2 ps at SS, +107.5 ps at TT, +152.4 ps at FF (func)
Hold                      +17.5 ps at SS, +5.2 ps at TT, +1.1 ps at FF (every mode)
Port registers            Within 28.1 ps of the clk mean at SS (window 46.85 ps)
Clock pins                At most 35.5 ps of slew at TT
IR drop                   1.39% on VSS, 1.20% on VDD
Power                     73.8 mW at TT over the bench workload
Cells                     82,843 standard cells, 57.2% utilization, 16.0% SLVT
Routing, DRC, LVS         Clean
========================  ============================================================

4.2 Changes since release 1.0
-----------------------------

Release 1.0 (commit 52223e2) came from run route_4, whose sign-off failed
on one setup endpoint (-12.2 ps at SS) and on the digest port registers
(up to +58.9 ps from the clk mean at SS, against a window of 46.85 ps). The
changes that closed them, and the others since, are as follows.

* BIST controller (commit 6253ec2). The testbench run ``bist_reset_exit``
  failed on the frozen RTL: a core reset that ended in the cycle where the
  hold of ``bist_mode`` ended started a march with ``running`` and
  ``bist_active`` low, its compare strobes left failing compares in the
  collar of bank 2_2, and the next march on good macros reported FAIL with
  FIRST_FAIL 12. The controller now gates its launch with the core reset.
  The run passes and is the 11th run of the sign-off bench list, and
  mutant 10 is shown equivalent on the changed controller
  (``doc/mutants.rst``).
* Clock tree (commits be57f3d, 24930f8, b4b039e, 4fce862, aa630bd). The
  tree builder buffers its trunk every 50 um, so that the slew repair adds
  no repeaters of its own on the long east branch, which had made route_4's
  digest registers late. The slew repair takes the clock gates as drivers
  and works to 60 ps at SS on placement estimates. Leaves whose port
  registers come more than 20 ps before the clk mean get delay buffers (49
  in route_7), and ``ctrl_clk`` is delayed at its pin up to the clk mean
  (12 buffers in route_7). route_7's port registers are within 28.1 ps of
  the clk mean at SS.
* Output port buffers at their pins (commit 57f6ccf). Before legalization,
  each output port buffer moves to the core edge at its pin. In route_6 the
  hand-off Liberty model was 10.05 ps optimistic at FF on
  ``digest_index[11]``, whose buffer stood 44 um from the pin, because the
  model lumps the wire after the buffer into the load. In route_7 the
  buffers stand a median of 4.5 um and at most 8.3 um from their pins, and
  the models agree with the block's timing within 1.76 ps.
* Threshold-voltage ECO in the final stage (``flow/vt_swap.tcl``, commits
  be57f3d and aa630bd). It extracts the routed layout in a session of its
  own, on a copy of the database, since ``extract_parasitics`` drops the
  router's patches from the database it reads. The drivers of clock pins
  over 64 ps at SS take their SLVT twins first (none in route_7, 2 in
  route_6). Then cells on paths under 12 ps of setup slack at SS take their
  SLVT twins, which share footprint and pins, and each swap is kept only if
  hold stays clear. No wire changes. On route_4's routed database it took
  setup at SS from -12.2 to -1.1 ps with 21 swaps, in route_6 from +1.7 to
  +16.5 ps with 7, and in route_7 from +5.1 to +12.2 ps with 38.
* Setup margin 30 ps in the flow, from route_4's loss of 32.5 ps between
  global routing and sign-off.
* Scan description. ``doc/scan_chains.txt`` and ``doc/scan.rst`` described
  route_4's netlist, whose flop order differs from route_7's. They now
  describe route_7's, and the flush check holds the traced chains to the
  committed description and probes every described flop at its position
  (``doc/scan.rst``, section 7).
* Documents. The integration notes, the specification's clocking,
  floorplan and power sections, the BIST description and the scan
  description give route_7's figures. The integration notes give the
  tester's rules for ``scan_enable`` and ``scan_mode`` and their
  distribution delay (section 8.3). The hand-off views have their own
  document (``doc/handoff.rst``).
* Proof ``round_constant_reset`` (commit 57691b7). It ran abc with dc2 and
  scorr ahead of pdr, and its run time ranged from 33 s to over 50 minutes,
  since abc's pdr gives up on an output after a time and retries. A
  ``.ci/run`` trial of commit 9d7118a was stopped after 40 minutes in it.
  It now runs plain pdr with z3 for the trace: four runs passed in 69 to
  96 s, and it fails on the edited copy of the RTL.

4.3 Listed weaknesses
---------------------

The release is signed off, with the following weaknesses, all from route_7.

* Hold at FF is met by only 1.1 ps, on the input path from ``leaf_valid``
  to ``u_leaf_ingress/queue_write``. The flow repairs hold to 15 ps on its
  estimates, and the final stage's extraction read +1.7 ps before its
  swaps. The cause of the loss has not been found. The integration notes
  tell the die not to change that pin before its clock edge.
* The clk skew is 181.1 ps at SS against the specification's budget of
  about 50 ps, and the SRAM clock pins spread over 141.5 ps. ``ctrl_clk``'s
  mean stands 24.1 ps after clk's at SS against its 20 ps budget.
* Hold repair spends 9,713 buffers, 12% of the 82,843 cells, most of them on
  scan-shift paths between flops behind different clock gates.
* The clock nets are routed mostly on M2 to M4, while the tree is built
  with wires estimated on M5, and no clock net has a non-default rule.
* The leaf and digest pins stand together between y = 70 and 96 um of their
  edges, although ``flow/pins.tcl`` asks for the whole edge. The leaf input
  registers stand up to 27.9 um from their pins (90% within 16.9 um)
  against the specification's "about 10 um".
* The sign-off figure ``port_skew_ns`` (75.1 ps) comes from the scan modes,
  whose scan-port registers have a 500 ps window. The func port registers
  are within 28.1 ps.
* ``ctrl_clk`` is 1.874 ns in the design against 1.875 ns in the limits,
  which is tighter, so no pending row stands for it.
* The drc check ran its deck on 75 of the die's 374 windows, as sign-off
  draws them, and 55,382 markers lie in 17 rules that stock blocks break
  too, which sign-off does not judge.

4.4 The ECO stage
-----------------

``make eco`` (``flow/eco.tcl``) is a repair round on the routed database
with parasitics extracted in the flow: it repairs slew, capacitance, setup
and hold, reroutes the nets it touched and writes ``5_4_eco.odb``. Its
repair ran on a copy of route_2's database (1,578 slew pins to none, setup
-98.6 to 0.0 ps at SS, hold -20.5 to +5.1 ps at FF, before rerouting) and
on route_3's (497 cells added). Its detailed route on route_3's database
reported 1,289,377 violations a third into its first pass and was stopped
(``runs/route_3.rst``, section 8), and the cause has not been found. The
stage is therefore not part of ``make signoff``, and the final stage takes
the routed database. The threshold-voltage ECO of section 4.2, which
changes no wire, is the only repair on the routed database in this
release.

4.5 Release sign-off
--------------------

The checks of the release sign-off are given in the following table,
written by ``scripts/signoff_summary.py`` from its ``report.json``.

===========  ======  ============  =======
Check        Status  Items passed  Seconds
===========  ======  ============  =======
lock         pass    2 of 2        0
design       pass    14 of 14      98
bench        pass    15 of 15      211
coverage     pass    3 of 3        269
mutants      pass    2 of 2        2437
gatesim      pass    22 of 22      1773
size         pass    2 of 2        124
equiv        pass    6 of 6        311
rtl          pass    6 of 6        2360
structure    pass    7 of 7        144
crossings    pass    8 of 8        979
frozen       n/a     0 of 0        0
placement    pass    4 of 4        114
macros       pass    11 of 11      753
grid         pass    7 of 7        172
routing      pass    6 of 6        2209
antenna      n/a     0 of 0        55
power        pass    4 of 4        1865
ir           pass    2 of 2        2337
drc          pass    3 of 3        2286
lvs          pass    7 of 7        700
corners      pass    17 of 17      962
parasitics   pass    3 of 3        952
slack        pass    72 of 72      961
clocks       pass    32 of 32      2623
electrical   pass    25 of 25      953
sdc          pass    39 of 39      2630
constrained  pass    33 of 33      2623
exceptions   pass    3 of 3        2621
rebuilt      n/a     0 of 0        0
levels       n/a     0 of 0        0
goals        pass    6 of 6        0
faults       n/a     0 of 0        0
record       pass    19 of 19      0
===========  ======  ============  =======

4.6 Tests and CI
----------------

The test command is ``make ci`` (``.ci/run``). Trials of ``.ci/run`` on
clean clones with an empty home folder passed in 41 minutes (commit
1ec5d3a, beside run route_4), 46 minutes (commit 449addb, idle machine) and
43 minutes (commit 614d08e), and CI passed on commit 6c1f0b9 in 3,120 s and
on commit 7234119 in 2,633 s. Between commits 6c1f0b9 and 449addb the
parts were run apart: the function groups on commit 6253ec2 (the last RTL
and bench change), ``make check``, ``make band-cut`` and ``make early`` on
route_5's placement, the model's tests and the reset check, and the proofs
by name.

In route_4 the reset check passed, and on its final database the flush and
count checks passed while the clock check failed (four clock-network pins
over 60 ps at TT, and the digest port registers). In route_6 the clock
check failed in scan_shift (9,392 gated flops without an arrival) until
commit 6701bbb released ``scan_enable`` for its measurement, and then
passed in all four modes (``runs/route_6.rst``, section 6). In route_7
every project check passed within its ``make signoff``.

4.7 Tools
---------

The release was built and checked with the tools in the following table.
Each is required to rebuild it.

=====================================  ==========================================
Tool                                   Version used
=====================================  ==========================================
``signoff`` (the project's sign-off)   1.6d
OpenROAD and OpenROAD-flow-scripts     26Q2, with the ASAP7 platform
Yosys, with ``read_slang``             0.69
Verilator                              5.046
Icarus Verilog                         13.0
SymbiYosys (sby) with abc and z3       as installed with Yosys 0.69, z3 4.13.3
KLayout, with its Python module        0.30.8
Python                                 3.11.7, with ``model/requirements.txt``
=====================================  ==========================================

5 Release 1.0
=============

5.1 Commit and verdict
----------------------

Release 1.0 of ``poseidon_engine`` is commit 52223e2 of this repository,
with this note added in the commit after it. Its figures come from run route_4, one ``make signoff`` on
a clean clone of commit 1ec5d3a with an empty home folder (01:22 to 05:31
UTC on 2026-12-27 for the flow and the sign-off, 12 threads), from
synthesis to the hand-off views. The project's checks and the hand-off
views were run beside its sign-off on the same final database
(``runs/route_4.rst``, section 6). The commits after 1ec5d3a add
four proofs under ``tests/formal``, the testbench run ``bist_reset_exit``
(not in the sign-off bench list), the order in which ``make signoff`` runs
its checks, and documents. None of them is an input of a flow stage, and
the sign-off groups lock, design and bench pass on the bench as it stands.

The release is **not signed off**. Sign-off ended SIGNOFF FAIL with 24
checks passing. rtl and electrical pass every item of their own and failed
only on pending rows that the run's commit still held from run route_3;
those rows are removed. Two checks remain open, slack on one setup endpoint
and clocks on the digest port registers, and two of the project's own
items are open, its clock check and a testbench run that shows a fault of
the frozen BIST controller. The release goes out from the route_4 final
database, which has no router, deck or LVS error, meets hold in every mode
and corner, and meets every electrical and IR limit.

5.2 Open items
--------------

The rows of ``signoff/pending`` at the release, each with its figure from
run route_4 and its cause, are given in the following table.

=========================  ================================================================
Row                        Figure and cause
=========================  ================================================================
poseidon_engine:slack      Setup -12.2 ps at SS in func and bist on one endpoint, the
                           carry path from ``u_state_unit/u_adder.operand_propagate[124]``
                           to ``sum_q[241]``. Its gates are SLVT but for the RVT launch
                           flop. No ECO on the routed database was made.
poseidon_engine:clocks     Digest port registers up to 58.9 ps from the clk mean at SS
                           (48 of 552 over the 46.85 ps window) and 48.8 ps at TT. The
                           egress lies at the east edge, and the tree's skew is 130.1 ps
                           at SS.
check_clocks               Four clock-network pins over 60 ps at TT (worst 72.4 ps at a
                           state-unit leaf buffer's input), and the same digest port
                           registers.
bench_bist_reset_exit      The run fails on the frozen RTL. A core reset that ends as the
                           hold of ``bist_mode`` ends starts a march with ``running`` and
                           ``bist_active`` low, and the next march on good macros reports
                           FAIL with FIRST_FAIL 12. The fix changes the RTL and needs a
                           new run.
=========================  ================================================================

The ECO stage's rerouting (``runs/route_3.rst``, section 8) is also still
broken, so no repair on the routed database was possible.

5.3 Sign-off of the release
---------------------------

The checks of the route_4 sign-off are given in the following table
(``runs/route_4.rst``, section 5, has their failing items). The project's
own checks on the same final database gave counts PASS, scan flush PASS on
all 24 chains, clock check FAIL (above), and every hand-off view check
PASS.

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

5.4 Tools
---------

The release was built and checked with the tools in the following table.
Each is required to rebuild it.

=====================================  ==========================================
Tool                                   Version used
=====================================  ==========================================
``signoff`` (the project's sign-off)   1.6d
OpenROAD and OpenROAD-flow-scripts     26Q2, with the ASAP7 platform
Yosys, with ``read_slang``             0.69
Verilator                              5.046
Icarus Verilog                         13.0
SymbiYosys (sby) with abc and z3       as installed with Yosys 0.69
KLayout, with its Python module        0.30.8
Python                                 3.11.7, with ``model/requirements.txt``
=====================================  ==========================================