# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite; a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

The design is **not signed off**. Run route_3 (`runs/route_3.rst`) built
the frozen RTL (commit 681de91) from synthesis with the flow of commit
0d9e81e, routed it with no violation and ran the whole sign-off on its
final database, all four modes at SS, TT and FF: SIGNOFF FAIL with 21
checks passing. Routing, drc, lvs and clocks pass every item of their own
(0 router violations, 0 deck violations, 0 shorts and opens) and failed
only on pending rows left from route_2, which are now removed. Open, in
`signoff/pending`: slack (setup -17.0 ps at SS on port paths, hold -2.0 ps
at FF, scan hold -10.2 ps from `bist_mode`), electrical (35 pins over 0.32
ns at SS), the rtl check (undecided), and the project's clock check. The figures
below come from that run and its sign-off (configuration of commit
5e0e194 with the locked limits of commit a39ff98) unless a row says
otherwise. The ECO stage, which repairs the routed database, was written
during the run; its repair works, but its rerouting on route_3's database
broke down (1,289,377 violations a third into its first pass) and was
stopped, so the final stage takes the routed database as before.

![Final routed database of run route_3, cells coloured by unit](runs/route_3.png)

Final database of run route_3 (217.0 x 166.3 um die): lanes 1 and 2
orange and olive at the west, state unit blue in the middle, lane 0 red and
the egress purple at the east, sequencer cyan, ingress green, control
brown, BIST pink, SRAM wrappers and repair grey, macros hatched.

## RTL freeze and outline

The RTL is frozen at commit 681de91; `rtl/` has not changed since. Later
RTL changes need a reason from a report, a review or a failing test.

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
| Clock, func and bist | 0.937 ns at SS, hold at FF | setup -17.0 ps at SS (59 endpoints, port paths from `leaf_data` and `digest_ready` and the state adder), hold -2.0 ps at FF (2 endpoints); no repair on the routed database | route_3 sign-off |
| Scan modes | hold at every corner | hold -10.2 ps at SS from `bist_mode` to its register; `scan_in` to the chain heads meets hold (+55.0 ps at SS, +0.4 ps at FF) | route_3 sign-off |
| Compression | at most 45,000 cycles | 38,376 cycles | route_3 sign-off (bench) |
| Product time | at most 150 cycles | 131 cycles | route_3 sign-off (bench) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | route_3 sign-off (bench) |
| Outline | die at most 36,096 um2, aspect 1.0 to 1.5 | 217.026 x 166.32 um, 36,096 um2, aspect 1.30 | route_3 sign-off (goals) |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 80,781 standard cells (1.62 x 50,000): 57,629 logic cells and 10,822 flops at the tree, 86 clock gates, 7,747 hold buffers, 3,059 repair buffers, 1,486 clock-tree cells, besides 6,090 taps | route_3, `check_counts.py` |
| Utilization | 52% at the start | 52.4% at the floorplan, 56.8% in the final database | route_3, `check_counts.py` |
| Routing | M1 to M7, M8 and M9 power | 0 violations, 709,955 um on M2 to M7, no net open | route_3 sign-off (routing) |
| DRC and LVS | no class of error beyond a stock block's | drc 0 violations of 258 rules; lvs 0 shorts, 0 opens | route_3 sign-off |
| Static IR drop | within 3% per rail | 0.92% on VSS, 0.85% on VDD, with the bump sources | route_3 sign-off (ir) |
| Power | | 73.9 mW at TT over the bench workload, 58.95 mW of it in the SRAMs | route_3 sign-off (power) |
| SLVT share | at most 35% | 19.5% | route_3, `check_counts.py` |
| Scan | at most 24 chains of 500 | 24 chains (466, 464 and 102 flops); flush passes on the final netlist | route_3, `check_scan_flush.py` |
| Clock trees | port registers within 5% of the mean arrival, clock pins within 60 ps at TT | port registers pass (worst +33.3 ps at SS); register clock pins at most 48.4 ps at TT; six clock-network pins over 60 ps at TT (worst 94.6 ps); clk skew 133.9 ps at SS | route_3 sign-off (clocks), `check_clocks.tcl` |
| Middle band | no cut above about 80% of its capacity | placement: at most 70% of the M4 and M6 tracks (route_2: 107%); global route: 77% of the horizontal capacity (route_2: 110%) | route_3, `band_cut.tcl`, `congestion_map.py` |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | route_3 sign-off (mutants) |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | route_3 sign-off (coverage) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the
full RTL (`rtl/`, frozen), the top-level testbench (`tb/`, 10 runs, all
passing), the sign-off configuration with the four modes, the constraints,
the flow from RTL to GDS (the routed-database ECO is a stage of its own,
whose rerouting is open),
the mutant and coverage bars with a reason for each surviving mutant
(`doc/mutants.rst`), the size check, the integration notes for the die
(`doc/integration.rst`), the BIST register map and test sequence
(`doc/bist.rst`), the scan description with the chain order of the route_3
final netlist (`doc/scan.rst`, `doc/scan_chains.txt`), the hand-off views
(`make handoff`), and a whole sign-off run of a design routed without
violation, with its record (`runs/signoff.csv`, `runs/route_3.rst`).

The middle band no longer overflows: on the route_3 placement every
vertical cut of the band carries at most 70% of its M4 and M6 tracks
(route_2: 107%), its global route ends without overflow, and detailed
routing ends on its own after pass 6 with no violation in 1 h 51 min
(route_2: 3,517 after pass 3 in 2 h 27 min). The arrangement change had a
design review of its own (`doc/design_review.rst`, section 3).

Open, each listed in `signoff/pending` with route_3's figures:

- slack: setup -17.0 ps at SS on port paths (`leaf_data` into the ingress
  registers, `digest_ready`) and in the state adder, hold -2.0 ps at FF on
  two scan-shift paths, and hold -10.2 ps in the scan modes from
  `bist_mode` to its register, which the flow constraints left untimed
  (fixed in the constraints from commit 2f71105, not yet run). The ECO
  stage's repair read -14.8 ps and -2.0 ps with the flow's own extraction
  and added 497 cells, but its rerouting broke down and was stopped
  (`runs/route_3.rst`, section 8); finding why is the next step.
- electrical: 35 pins over 0.32 ns at SS from routing detours, for the
  ECO stage to repair once its rerouting works.
- rtl: the sign-off check ended undecided, because its random runs moved
  none of the 378 registers behind `[[retimed]]` in this netlist (route_2's
  passed); the cause is not found.
- `check_clocks`: six clock-network pins over 60 ps at TT (worst 94.6 ps,
  behind a buffer that the repair after global routing put on a clock
  net), and clk skew of 133.9 ps at SS. `flow/clock_balance.tcl` (commit
  ba0ea02, not yet in a run) narrowed the spread of the arrivals from 73.6
  to 43.2 ps on this tree in a trial; the trunk itself is still the
  builder's.

Listed weaknesses: rtl rests 383 of its 33,591 compare points on random
cycles rather than a proof (`runs/route_1.rst`, section 4). The project's
clock check cannot time the 9,470 flops behind clock gates in scan_shift,
where OpenSTA passes no edge through a gate whose SE is held at 1. Sign-off
does time them (its route_2 scan_shift report gives slacks at such a flop,
and its clock check counts all 10,842 clock pins in that mode), so the
check of record is sign-off's. Mutants 2, 10, 16 and 27 survive on
reasons from the RTL and a trace comparison, not on proofs.

## Tests

The test command is `make ci` (run by `.ci/run`). It runs the model's
pytest suite, the four-state reset check, the two proofs behind the
surviving mutants' reasons (`tests/formal/run.sh`, sby, a few seconds),
`signoff run signoff/poseidon_engine.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (`make
place`), `signoff run --early` on the placed database, `make check`, which
holds the placed design to the floorplan and scan targets, and `make
band-cut`, which holds every vertical cut of the middle band to 80% of its
M4 and M6 tracks. The sign-off groups run beside the flow with `-j 6` and
took 7.5 minutes on five cores (bench 94 s, mutants 444 s, coverage 97 s),
so the flow to placement sets the length of the whole run, about 40
minutes on 15 cores. The whole of `make ci` has not been timed since
coverage and the band check joined it.

Unit benches of the lane, the core and the periphery are in `tests/unit/`,
each with its own script; they are not part of `make ci`.

The project's own checks, for what the sign-off command does not measure, are
`scripts/check_scan_flush.py` (flush of every chain through the netlist of a
database, with the chain description), `scripts/check_reset_x.py` (four-state
Icarus run: no control output unknown after reset), `scripts/check_counts.py`
(cells by class against the planned 50,000, SLVT share, utilization) and
`scripts/check_clocks.tcl` (skew and insertion delay per mode and corner,
port registers against the mean arrival, clock-pin slew), run by `make
check-scan`, `check-reset`, `check-counts` and `check-clocks`, and on the
final database by `make check-final`. `scripts/band_cut.tcl` (`make
band-cut`) counts the nets across each vertical cut of the middle band
against its tracks. `scripts/congestion_map.py` draws the global-route
demand and gives the worst band cut's share of the horizontal capacity,
and `scripts/signoff_summary.py` tabulates a sign-off
report for the run records, and `scripts/drc_map.py` tabulates and maps the
router's violations. On the route_3 final database the flush, reset and
count checks pass; the clock check fails on clock slew at TT (6
clock-network pins over 60 ps, worst 94.6 ps at a leaf buffer's input;
route_2: 45 pins, worst 204.1 ps).

`make signoff` builds from a clean checkout to GDS, runs the whole
sign-off and then
the project's checks on the final database and the hand-off views with
their checks. Run route_3 ran `make cts` and `make route` from synthesis
in a build of its own, and its final stage through `make step` on a copy of
the routed build, without the ECO stage; `make signoff` has not been run
from a clean checkout to the end. The stages of route_3 took 3.3 minutes
for synthesis, 1.5 for the floorplan, 24 for placement (8 threads), 16
for the clock tree, 20 for global routing, 119.5 for detailed routing (13
threads) and 7 for the final stage, and its sign-off 28.4 minutes (-j
14), about 3 h 40 min in all.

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

`make check-handoff` ran on the route_3 final database (views in a folder
of their own, from the copy of the routed build that its sign-off read)
with the results in the following table. On route_2's views the FF model
had read two east outputs 9.92 and 9.40 ps early, over the tolerance.

| Check | Result |
|---|---|
| GDS | `cmp` with `6_final.gds`: equal |
| LEF (`check_handoff_lef.tcl`) | pass: 721 of 721 ports compared, the block's extent and the obstructions on 9 layers |
| Netlists (`check_handoff_netlist.tcl`) | pass: 80,801 instances in the plain netlist and 192,895 with 385,790 supply connections in the physical one |
| Liberty, SS | pass: 1,003 slacks, worst difference 5.74 ps, within 9.37 ps (1% of the core period) |
| Liberty, TT | pass: worst difference 6.05 ps |
| Liberty, FF | pass: worst difference 7.24 ps |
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
Verilator 5, KLayout with its Python module, and Python 3.11 with the
packages in `model/requirements.txt`.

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
the first pass, so the final stage does not take its database yet.
`make route-continue LAST=N` adds passes 0 to N of detailed routing that
start from the routed database's own wires (`flow/route_continue.tcl`).
