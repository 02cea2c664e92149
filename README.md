# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite; a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

Sign-off of record: run route_6 (`runs/route_6.rst`), **SIGNOFF PASS**, 28
checks passing and none failing or pending, in all four modes at SS, TT and
FF. It is one build of the design of commit 6253ec2 (RTL) with the clock
tree of commit 4fce862, routed at commit 556b381, whose final stage and
whole sign-off ran again at commit 6d3578c after the fix of commit ad43575
(`runs/route_6.rst`, section 4). Its stages up to the clock tree are those
of run route_5 in the same build folder, which the stage hashes kept; it
is not one `make signoff` from a clean checkout. Setup is +16.5 ps at SS
and hold +8.1 ps at FF; routing, DRC and LVS are clean; every port register
is within 20.0 ps of its clock's mean arrival (window 46.85 ps) and every
register clock pin within 32.0 ps of slew at TT.

The project's own checks on that final database: reset, counts, scan flush
and the clock check in all four modes pass (`make check-final` at commit
41e96c2 in the run's build), the flush and the clock check in scan_shift
since commit 6701bbb (models of the larger clock gates, and scan_enable
released for the clock measurement). Among the hand-off
checks, the Liberty model at FF differs from the block's own timing by
10.05 ps on one port (`digest_index[11]`, setup) against a tolerance of
9.37 ps; it is listed in `signoff/pending`, and the hand-off views are not
released. The figures below come from route_6 unless a row says otherwise.

![Final routed database of run route_6, cells coloured by unit](runs/route_6.png)

Final database of run route_6 (217.0 x 166.3 um die): lanes 1 and 2
orange and olive at the west, state unit blue in the middle, lane 0 red and
the egress purple at the east, sequencer cyan, ingress green, control
brown, BIST pink, SRAM wrappers and repair grey, macros hatched.

## RTL freeze and outline

The RTL was frozen at commit 681de91. It has changed once since, at commit
6253ec2: the BIST controller no longer starts a march while the core reset
is held. The reason is the failing testbench run `bist_reset_exit`
(section Tests). Every figure of route_4 and of release 1.0 comes from the
RTL of commit 681de91. Later RTL changes need a reason from a report, a
review or a failing test.

Synthesis of the frozen RTL (run route_1) gives 68,409 cells with 10,822
flops and 20 SRAM macros. With the scan flops swapped in, the standard
cells cover 9,614 um2 and the macros 8,427 um2 (their LEF outlines), 18,041
um2 in all. At the specification's 52% starting utilization that gives a
core of 212.706 x 162.0 um (34,458 um2; 52.4% with the taps) and a die of
217.026 x 166.32 um (36,096 um2), with an aspect of 1.31 and the west and
east edges the short ones. The die area of 36,096 um2 is the figure for a
goal on die_area_um2.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, func and bist | 0.937 ns at SS, hold at FF | setup +16.5 ps at SS, +107.9 at TT, +153.0 at FF; hold +23.1 ps at SS, +15.4 at TT, +8.1 at FF | route_6 sign-off (slack) |
| Scan modes | hold at every corner | hold +23.1 ps at SS, +15.4 at TT, +8.1 at FF in scan_shift and scan_capture | route_6 sign-off (slack) |
| Compression | at most 45,000 cycles | 38,376 cycles | route_6 sign-off (bench) |
| Product time | at most 150 cycles | 131 cycles | route_6 sign-off (bench) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | route_6 sign-off (bench) |
| Outline | die at most 36,096 um2, aspect 1.0 to 1.5 | 217.026 x 166.32 um, 36,096 um2, aspect 1.30 | route_6 sign-off (goals) |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 82,702 standard cells (1.65 x 50,000, 2.1% over 81,000): 57,300 logic cells, 10,744 flops, 86 clock gates, 9,558 hold buffers, 3,440 repair buffers, 1,574 clock-tree cells, besides 6,090 taps | route_6, `check_counts.py` |
| Utilization | 52% at the start | 57.2% in the final database | route_6, `check_counts.py` |
| Routing | M1 to M7, M8 and M9 power | 0 violations after pass 5, 713,399 um on M2 to M7, 914,854 vias | route_6 sign-off (routing) |
| DRC and LVS | no class of error beyond a stock block's | drc 0 violations of 258 rules (75 of 374 windows), no wire of the database missing from the GDS; lvs 0 shorts, 0 of 83,462 nets open | route_6 sign-off |
| Electrical | slew, capacitance and fanout limits | every pin within its limits at SS, TT and FF (worst slew 0.299 ns at SS against 0.32) | route_6 sign-off (electrical) |
| Static IR drop | within 3% per rail | 1.42% on VSS, 0.90% on VDD, with the bump sources | route_6 sign-off (ir) |
| Power | | 73.8 mW at TT over the bench workload | route_6 sign-off (power) |
| SLVT share | at most 35% | 16.0% | route_6, `check_counts.py` |
| Scan | at most 24 chains of 500 | 24 chains (22 of 466 flops, 464 and 102); flush passes on the final netlist | route_6, `check_scan_flush.py` |
| Clock trees | port registers within 5% of the mean arrival, clock pins within 60 ps at TT | sign-off: port registers within 19.97 ps at SS, 18.1 at TT, 16.7 at FF (window 46.85 ps), register clock pins at most 32.0 ps at TT; own check (func): port registers -10.3 to +20.0 ps at SS, worst clock-network pin 56.8 ps at TT and 63.9 ps at SS (SDC limit 75 ps), clk skew 180.1 ps at SS | route_6 sign-off (clocks), `check_clocks.tcl` |
| Middle band | no cut above about 80% of its capacity | placement: at most 68.5% of the M4 and M6 tracks | route_4, `band_cut.tcl` |
| Equivalence to the RTL | | rtl: every compare point proved; equiv passes | route_6 sign-off (rtl, equiv) |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | route_6 sign-off (mutants) |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | route_6 sign-off (coverage) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the
full RTL (`rtl/`, changed once since its freeze, for the BIST fault that
`bist_reset_exit` showed), the top-level testbench (`tb/`, 11 runs in the
sign-off list, all passing), the sign-off configuration with the four
modes, the constraints, the flow from RTL to GDS, the mutant and coverage
bars (`doc/mutants.rst`, with a proof of equivalence for each of the six
surviving mutants 2, 10, 16, 27, 100 and 108), the size check, the
integration notes for the die (`doc/integration.rst`), the BIST register
map and test sequence (`doc/bist.rst`), the scan description
(`doc/scan.rst`, `doc/scan_chains.txt`), the hand-off views (`make
handoff`), release 1.0 from one clean-checkout `make signoff`
(`doc/release.rst`, `runs/route_4.rst`), and the SIGNOFF PASS of run
route_6 (`runs/route_6.rst`, `runs/signoff.csv`).

Closed in route_6 against route_4: setup at SS (route_4: -12.2 ps on one
endpoint; route_6 +16.5 ps, with the final stage's threshold-voltage ECO),
the port registers' window (route_4: digest registers up to +58.9 ps at
SS; route_6 within 20.0 ps, with the trunk buffering and the delays before
early port leaves), and the project's clock check on the final database
(route_4: four clock-network pins over 60 ps at TT; route_6 worst 56.8 ps,
with the clock-slew swaps of the final stage).

Open, each listed in `signoff/pending`:

- hand-off Liberty model (project check, `make check-handoff`): at FF the
  model's setup slack on `digest_index[11]` reads 10.05 ps more than the
  block's own timing, against a tolerance of 9.37 ps (1% of the period);
  SS and TT agree within 7.03 and 8.47 ps. The views are not released.
- A confirming `make signoff` from a clean checkout of the current commit.
  route_6 reused route_5's stages up to the clock tree and reran its final
  stage and sign-off after a fix; no stage input changed in between except
  the final stage's.

Listed weaknesses: the clk tree's skew is 180.1 ps at SS on the final
database (ctrl_clk's mean stands 28.6 ps after clk's against a budget of
20 ps), and hold repair spends 9,558 buffers, most of them on scan-shift
paths between flops of different clock gates. The clock nets are routed
mostly on M2 to M4 while the tree is built with wires estimated on M5; a
clock layer range at global routing did not help (`runs/route_6.rst`,
section 2.2).

## Tests

The test command is `make ci` (run by `.ci/run`). It runs the model's
pytest suite, the four-state reset check, the eight proofs behind the
surviving mutants' reasons (`tests/formal/run.sh`, sby, about 5 minutes),
`signoff run signoff/poseidon_engine.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (`make
place`), `signoff run --early` on the placed database, `make check`, which
holds the placed design to the floorplan and scan targets, and `make
band-cut`, which holds every vertical cut of the middle band to 80% of its
M4 and M6 tracks. The sign-off groups run beside the flow with `-j 6`. A
trial of `.ci/run` on a clean clone of commit 1ec5d3a, with an empty home
folder, passed in 41 minutes (2,450 s) beside the route_4 run, and CI
passed on commit 6c1f0b9 in 3,120 s. A trial of `.ci/run` on a clean
clone of commit 449addb, with an empty home folder, passed in 46 minutes
on an otherwise idle machine (the later commits change only the records).
Before that, on the commits after 6c1f0b9, the parts were run apart: the function groups on
commit 6253ec2 (the last RTL and bench change), `make check`, `make
band-cut` and `make early` on route_5's placement (all pass; lock reads
n/a outside the project's folder), the model's tests and the reset check
(pass), and the proofs by name (all eight pass). One proof,
`round_constant_reset`, depends on the machine's load: abc's pdr gives up
on an output after a time and retries, so its path through the proof
changes. A run beside route_5's detailed routing took 101 s, while one
started beside route_5's tree stage and three trial runs was stopped after
50 minutes without an end. In `.ci/run` the proofs run before the flow and
the sign-off groups, on an otherwise idle machine.

The testbench run `bist_reset_exit` (`+test=bist_reset_exit`) failed on
the RTL of commit 681de91: a core reset that ended as the hold of
`bist_mode` ended started a march with `running` and `bist_active` low,
and the next march on good macros reported FAIL with FIRST_FAIL 12. With
the BIST controller of commit 6253ec2 it passes, and it is now the 11th run
of the sign-off bench list. `signoff run --only
lock,design,bench,mutants,coverage` passed on commit 6253ec2 (bench 15 of 15
items with all 11 runs, mutants 2 of 2 items).

Unit benches of the lane, the core and the periphery are in `tests/unit/`,
each with its own script; they are not part of `make ci`.

The project's own checks, for what the sign-off command does not measure, are
`scripts/check_scan_flush.py` (flush of every chain through the netlist of a
database, with the chain description), `scripts/check_reset_x.py` (four-state
Icarus run: no control output unknown after reset), `scripts/check_counts.py`
(cells by class against the planned 50,000, SLVT share, utilization) and
`scripts/check_clocks.tcl` (skew and insertion delay per mode and corner,
port registers against the mean arrival, clock-pin slew against sign-off's
60 ps at TT and against the SDC's clock-path limit at every corner), run by `make
check-scan`, `check-reset`, `check-counts` and `check-clocks`, and on the
final database by `make check-final`. `scripts/band_cut.tcl` (`make
band-cut`) counts the nets across each vertical cut of the middle band
against its tracks. `scripts/congestion_map.py` draws the global-route
demand and gives the worst band cut's share of the horizontal capacity,
and `scripts/signoff_summary.py` tabulates a sign-off
report for the run records, and `scripts/drc_map.py` tabulates and maps the
router's violations. In run route_4 the reset check passed, and on its
final database the flush and count checks pass; the clock check fails on
clock slew at TT (4 clock-network pins over 60 ps, worst 72.4 ps at a leaf
buffer's input; route_3: 6 pins, worst 94.6 ps) and on the digest port
registers at SS and TT. In run route_6 the reset and count checks pass,
the flush passes with the clock-gate models of commit 6701bbb, and the
clock check passes in func, bist and scan_capture at SS, TT and FF; in
scan_shift it failed (9,392 gated flops without an arrival) until commit
6701bbb released scan_enable for its measurement (`runs/route_6.rst`,
section 6).

`make signoff` builds from a clean checkout to GDS, runs the whole
sign-off with the hand-off views and their checks beside it, and then the
project's checks on the final database. Run route_4 is one `make signoff
THREADS=12 SIGNOFF_ARGS=--record` on a clean clone of commit 1ec5d3a. Its
stages took 4 minutes for synthesis, 2 for the floorplan, 30 for
placement, 19 for the clock tree, 15 for global routing, 135 for detailed
routing and 6 for the final stage, 3 h 32 min from the start to the final
database. Its sign-off took 36 minutes (-j 12). The project's checks and
the hand-off views were run beside the sign-off on the same database, with
the commands of `make check-final` and `make check-handoff`, since the
run's own sequence of commit 1ec5d3a would have ended after the time at
which this record had to land (`runs/route_4.rst`, section 6). From commit
96de2d1 on, `make signoff` runs them in parallel itself.

Run route_6 is `make signoff THREADS=12 SIGNOFF_ARGS=--record` in route_5's
clone, whose stages up to the clock tree it took unchanged. Global routing
took 20 minutes, detailed routing 126 (0 violations after pass 5), the
final stage 11 and the sign-off 48 (-j 12). Its first final stage lost the
router's patches to the ECO's extraction; after the fix the final stage
took 9 minutes again and the sign-off 41, with the project's checks 4
minutes after it and the hand-off views beside it. With route_5's times
from synthesis to the clock tree (65 minutes), a clean-checkout `make
signoff` takes about 4 h 30 min on 12 threads.

## Hand-off views

`make handoff` writes the views for the die into `build/handoff/` from the
final database (`6_final.odb` and `6_final.gds` of the flow's results), and
`make check-handoff` checks each view against its source. No view is
committed. The scripts are `flow/handoff.tcl` (abstract, netlists,
parasitics), `flow/handoff_sdc.tcl` (one session a mode) and
`flow/handoff_model.tcl` (one session a corner), driven by
`flow/handoff.mk`. The views are listed in the following table.

| File | Contents |
|---|---|
| `poseidon_engine.gds` | Copy of the final GDS |
| `poseidon_engine.lef` | Abstract: 217.026 x 166.32 um, CLASS BLOCK, 719 signal pins on M4 (west and east) and M5 (south), VDD and VSS on the M9 straps, M1 to M9 blocked over the block except at the pins |
| `poseidon_engine.v` | Netlist without taps, fillers and decaps, for timing and simulation |
| `poseidon_engine_physical.v` | Netlist with every cell and the supply connections, for LVS |
| `poseidon_engine_SS.spef`, `_TT`, `_FF` | Parasitics extracted with the platform's RCX rules and via resistances |
| `poseidon_engine_func.sdc`, `_bist`, `_scan_shift`, `_scan_capture` | The sign-off constraints of each mode, resolved |
| `poseidon_engine_SS.lib`, `_TT`, `_FF` | Timing model of the func mode at each corner |

The platform's extraction rules hold one process corner, so the three SPEF
files are the same extraction under three names. The database has no M8
supply pin, because the M8 straps are inside the block and the supply pins
of the block are on M9. The resolved constraints source nothing; each port
delay names as its reference pin the register nearest the mean clock
arrival at SS, TT and FF together.

The Liberty models are written by `write_timing_model` in one session a
corner, from the resolved func constraints without their port drivers, so
the arcs hold no driving-cell delay. The die must take into account the
following limits of these models.

- They describe the func mode only. `bist_mode`, `scan_mode` and
  `scan_enable` are held at 0 and carry no arc, and `scan_in` has none.
- They hold no OCV derate, because `write_timing_model` leaves the
  constraints' derates out. A trial at SS with the derates kept on the
  block side put the model 20 to 55 ps on the optimistic side. The die's
  own derates reach the clock-to-output arcs but not the setup and hold
  arcs of the inputs.
- Each output has one clock-to-output table, the late one, which the timer
  also reads for hold. Output hold is optimistic by up to 36.7 ps at SS,
  24.4 ps at TT and 17.4 ps at FF (`s_axi_wready`).
- The reset pins' bound of one period that ignores the clock latency
  cannot be written as an arc. `rst_n` and `ctrl_rst_n` carry a plain setup
  arc, and the bound stands in the block's SDC only.
- The SRAM views are typical only, so the figures are estimates.

`make check-handoff` ran on the route_4 final database (views in a folder
of their own, beside the sign-off) with the results in the following table.

| Check | Result |
|---|---|
| GDS | `cmp` with `6_final.gds`: equal |
| LEF (`check_handoff_lef.tcl`) | pass: 721 of 721 ports compared, the block's extent and the obstructions |
| Netlists (`check_handoff_netlist.tcl`) | pass: 81,541 instances in the plain netlist and 193,302 with 386,604 supply connections in the physical one |
| Liberty, SS | pass: 1,003 slacks, worst difference 6.00 ps, within 9.37 ps (1% of the core period) |
| Liberty, TT | pass: worst difference 6.35 ps |
| Liberty, FF | pass: worst difference 7.53 ps |
| Netlist equivalence (sign-off `equiv`) | pass: 6 of 6 items, with scan_mode = 0 and scan_enable = 0 |

The Liberty check times the handoff netlist with its SPEF, and the model in
a wrapper of the same ports, under the model's constraints without port
budgets, derates or the reset bound, with each data port at 0 ps from its
clock. It compares each input's worst setup and hold slack and each
output's worst setup slack. On route_2's views the input checks agreed to
0.01 ps at every corner, and the outputs' clock-to-output tables read up
to 9.92 ps early on the longest east-edge wires. The netlist equivalence
runs sign-off's
own check with `-D work=build/handoff/check/work`, a folder of links in
which the handoff netlist stands for the synthesized one.

Not checked: the physical netlist's connections beyond its cells and
supply pins, the resolved constraints against their sources, and a read of
the SPEF under a hierarchy path (`read_spef -path`) at the die.

## Tools

Required: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
SymbiYosys with abc and z3, Verilator 5, Icarus Verilog, KLayout with its
Python module, and Python 3.11 with the packages in
`model/requirements.txt`. The versions of release 1.0 are in
`doc/release.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its SRAM models |
| `model/` | Python reference model and generator of `tests/cases/` |
| `tests/cases/` | constant image, leaves, digests and product vectors |
| `tests/unit/` | unit benches |
| `tests/formal/` | proofs behind the surviving mutants' reasons |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and the Tcl library |
| `scripts/` | checks, reports and the CI script |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table, integration notes, BIST, scan, mutant reasons |
| `runs/` | run table, run records and pictures |

`make place` (or `synth`, `floorplan`, `cts`, `route`, `eco`, `final`)
builds into `build/`; each stage reruns when the content of its inputs
changes. The `eco` stage (`flow/eco.tcl`) extracts the routed database in
the flow, repairs slew, capacitance, setup and hold on those parasitics,
reroutes the nets it touched and writes `5_4_eco.odb`. Its repair ran on a
copy of the route_2 database (1,578 slew pins to none, setup -98.6 to 0.0
ps at SS, hold -20.5 to +5.1 ps at FF, before rerouting) and on route_3's
(497 cells added), but its rerouting on route_3's database broke down in
the first pass, so the final stage does not take its database yet. The
final stage has an ECO of its own that changes no wire
(`flow/vt_swap.tcl`, sourced by `flow/final.tcl`): it extracts the routed
layout, and cells on paths under 12 ps of setup slack at SS take their
SLVT twins, which share footprint and pins, each swap kept only if hold
stays clear. On route_4's routed database it took setup at SS from -12.2
to -1.1 ps with 21 swaps (`runs/route_5.rst`, section 2), and in route_6
from +1.7 to +16.5 ps with 7. Before those swaps, the drivers of clock
pins over 64 ps at SS take their SLVT twins (2 in route_6). The extraction
runs in a session of its own on a copy of the database, since
`extract_parasitics` drops the router's patches from the database it reads.
`make route-continue LAST=N` adds passes 0 to N of detailed routing that
start from the routed database's own wires (`flow/route_continue.tcl`).
