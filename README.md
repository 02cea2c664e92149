# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite; a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

The design is **not signed off**. The last whole sign-off is that of run
route_4 (release 1.0, `doc/release.rst`, `runs/route_4.rst`): one `make
signoff` on a clean clone of commit 1ec5d3a, with the RTL of commit
681de91, from synthesis to the hand-off views, all four modes at SS, TT
and FF. It ended SIGNOFF FAIL with 24 checks passing; open were one
endpoint 12.2 ps short of setup at SS in func and bist, and the digest port
registers up to 58.9 ps from the clk mean at SS against a 46.85 ps window.
Hold, routing, the deck, the electrical limits and IR drop passed.

Since route_4 the BIST controller starts no march inside a core reset
(commit 6253ec2, with the failing testbench run `bist_reset_exit` as its
reason), every surviving mutant is proved equivalent, the final stage
has a threshold-voltage ECO, and the clock tree is new: the builder
buffers its trunk every 50 um, the slew repair includes the clock gates,
and leaves of early port registers get delay buffers. Run route_5
(`runs/route_5.rst`) builds that design from commit 4fce862. Its tree
stage passes the project's clock check in func at SS, TT and FF (all 552
port registers within +30.4 ps of the clk mean at SS, no clock pin over 60
ps at TT), and its global route has no overflow, with +30.0 ps of setup
and +3.9 ps of hold. Its detailed routing had not ended when this state
was recorded, so no sign-off has read the new tree; `runs/route_5.rst`
says how far it went. The figures below come from route_4 and its
sign-off unless a row says otherwise.

![Final routed database of run route_4, cells coloured by unit](runs/route_4.png)

Final database of run route_4 (217.0 x 166.3 um die): lanes 1 and 2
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
| Clock, func and bist | 0.937 ns at SS, hold at FF | setup -12.2 ps at SS on one endpoint (`u_state_unit/u_adder.sum_q[241]`); every port path meets; hold met at SS, TT and FF | route_4 sign-off (slack) |
| Scan modes | hold at every corner | met in scan_shift and scan_capture at SS, TT and FF | route_4 sign-off (slack) |
| Compression | at most 45,000 cycles | 38,376 cycles | route_4 sign-off (bench) |
| Product time | at most 150 cycles | 131 cycles | route_4 sign-off (bench) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | route_4 sign-off (bench) |
| Outline | die at most 36,096 um2, aspect 1.0 to 1.5 | 217.026 x 166.32 um, 36,096 um2, aspect 1.30 | route_4 sign-off (goals) |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 81,521 standard cells (1.63 x 50,000): 57,302 logic cells, 10,744 flops, 86 clock gates, 8,418 hold buffers, 3,485 repair buffers, 1,486 clock-tree cells, besides 6,090 taps | route_4, `check_counts.py` |
| Utilization | 52% at the start | 56.9% in the final database | route_4, `check_counts.py` |
| Routing | M1 to M7, M8 and M9 power | 0 violations after pass 8, 703,223 um on M2 to M7, 904,902 vias | route_4 sign-off (routing) |
| DRC and LVS | no class of error beyond a stock block's | drc 0 violations of 258 rules (75 of 374 windows); lvs 0 shorts, 0 opens | route_4 sign-off |
| Electrical | slew, capacitance and fanout limits | every pin within its limits at SS, TT and FF (route_3: 35 slew pins at SS) | route_4 sign-off (electrical) |
| Static IR drop | within 3% per rail | 0.82% on VSS, 0.77% on VDD, with the bump sources | route_4 sign-off (ir) |
| Power | | 73.4 mW at TT over the bench workload | route_4 sign-off (power) |
| SLVT share | at most 35% | 16.1% | route_4, `check_counts.py` |
| Scan | at most 24 chains of 500 | 24 chains (22 of 463 flops, 452 and 102); flush passes on the final netlist | route_4, `check_scan_flush.py` |
| Clock trees | port registers within 5% of the mean arrival, clock pins within 60 ps at TT | sign-off: digest port registers up to 58.9 ps from the mean at SS (48 of 552 over 46.85 ps) and 48.8 ps at TT, register clock pins pass; own check: 4 clock-network pins over 60 ps at TT (worst 72.4 ps), 48 digest port registers outside the window at SS (worst +58.9 ps), clk skew 130.1 ps at SS. route_5's tree stage, own check on estimates: all 552 port registers within +30.4 ps at SS, worst clock pin 53.1 ps at TT, clk skew 167.2 ps at SS | route_4 sign-off (clocks), `check_clocks.tcl`; route_5 tree stage |
| Middle band | no cut above about 80% of its capacity | placement: at most 68.5% of the M4 and M6 tracks | route_4, `band_cut.tcl` |
| Equivalence to the RTL | | rtl: every compare point proved (route_3: undecided); equiv passes | route_4 sign-off (rtl) |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | route_4 sign-off (mutants) |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | route_4 sign-off (coverage) |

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
handoff`), and release 1.0 from one clean-checkout `make signoff`
(`doc/release.rst`, `runs/route_4.rst`, `runs/signoff.csv`).

Closed in route_4 against route_3: hold in every mode and corner (route_3:
-2.0 ps at FF and -10.2 ps in the scan modes), the port setup paths (route_3:
-17.0 ps from `leaf_data`), every slew and capacitance limit (route_3: 35
pins at SS), and the rtl check, which now proves every compare point
(route_3: undecided after random cycles), because synthesis keeps the
lanes' `multiplicand_q` flops.

Open, each listed in `signoff/pending`:

- slack: in route_4, setup -12.2 ps at SS in func and bist on one
  endpoint, the carry path from `u_state_unit/u_adder.operand_propagate[124]`
  to `sum_q[241]`. The final stage's threshold-voltage ECO
  (`flow/vt_swap.tcl`) took route_4's routed database from -12.2 to -1.1
  ps in a trial (`runs/route_5.rst`, section 2); route_5 carries it and a
  setup margin of 30 ps.
- clocks: in route_4, the digest port registers spread up to 58.9 ps from
  the clk mean at SS (48 of 552 over the 46.85 ps window) and 48.8 ps at
  TT. route_5's tree brings all 552 within +30.4 ps at SS on the tree
  stage's estimates; no sign-off has read it yet.
- `check_clocks` (project): in route_4, four clock-network pins over 60 ps
  at TT (worst 72.4 ps) and the digest port registers outside their
  window. route_5's tree passes the check in func at SS, TT and FF on
  estimates.

Listed weaknesses: the project's clock check cannot time the flops behind
clock gates in scan_shift, where OpenSTA passes no edge through a gate
whose SE is held at 1; sign-off does time them, so the check of record is
sign-off's. The clk tree's skew is 167.2 ps at SS on route_5's estimates,
and hold repair after the tree spends about 7,500 buffers, mostly on
scan-shift paths between flops of different clock gates.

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
passed on commit 6c1f0b9 in 3,120 s. No whole trial of `.ci/run` was made
on the later commits. Their parts were run apart: the function groups on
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
registers at SS and TT.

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
to -1.1 ps with 21 swaps (`runs/route_5.rst`, section 2).
`make route-continue LAST=N` adds passes 0 to N of detailed routing that
start from the routed database's own wires (`flow/route_continue.tcl`).
