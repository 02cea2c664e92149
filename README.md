# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite; a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

The design is **not signed off**. It has been synthesized, placed at the
specification's 52% starting utilization, taken through the clock tree and
routed globally with no overflow (run route_1, RTL of commit 681de91, flow
of commit 6e3e7e3). Detailed routing of that global route, started again
on 12 threads, went from 52,158 violations after its first pass to 86
after its fifteenth (after the eleventh, 184 of the 192 then left lay in
one 10 x 10 um box where the state unit meets the lanes). It was stopped
before it ended, and the router writes nothing until it ends, so there is
still no routed database, no GDS and no whole sign-off run
(`runs/route_1.rst`, section 5).

![Global-routed design at the 52% outline, cells coloured by unit](runs/route_1.png)

Global-routed design of run route_1 (217.0 x 166.3 um die): state unit
blue, lanes red, olive and orange, egress purple, ingress green, control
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
| Clock, func and bist | 0.937 ns at SS, hold at FF | global route: setup WNS +0.13 ps, hold -18.5 ps with the 10 ps margin (flow's view, slow and fast corners); not detail-routed | route_1 run, commit 6e3e7e3 |
| Compression | at most 45,000 cycles | 38,376 cycles | bench workload, commit 7aec9ca |
| Product time | at most 150 cycles | 131 cycles | bench workload (PERF_PRODUCT), commit 7aec9ca |
| Memory BIST | under 30,000 cycles | 10,252 cycles | bench bist, commit 7aec9ca |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 80,779 standard cells after global routing (1.62 x 50,000) | route_1 run, `check_counts.py` |
| Utilization | 52% at the start | 52.4% at the floorplan, 57.5% after global routing | route_1 run, `check_counts.py` |
| Static IR drop | within 3% per rail | 1.25% on the floorplan grid (estimate: macro powers and 50 mW of logic); sign-off's drop with the bump sources not run | `flow/drop.tcl` |
| SLVT share | at most 35% | 19.4% after global routing | route_1 run |
| Scan | at most 24 chains of 500 | 24 chains (23 of 464 to 466 clk flops, one of 102 ctrl_clk flops); flush passes on the global-routed netlist | route_1 run, `check_scan_flush.py` |
| Routing layers | M1 to M7, M8 and M9 power | signal routing M2 to M7; not detail-routed | `flow/config.mk` |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | `signoff run --only mutants`, commit 7aec9ca |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | `signoff run --only coverage`, commit 7aec9ca |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the
full RTL (`rtl/`, frozen), the top-level testbench (`tb/`, 10 runs, all
passing), the sign-off configuration with the four modes, the constraints,
the flow through global routing, `signoff run --early` on the placed
database, the mutant and coverage bars, the size check (68,409
synthesized cells), and the scan chain description for the die
(`runs/route_1_scan_chains.txt`, 24 chains, each upright at its scan_out).

Open, each listed in `signoff/pending`: detailed routing, GDS, and every
layout, timing and deck check of a whole sign-off run. On the global-routed
netlist, the logic checks equiv, rtl, gatesim, structure and crossings
pass with the configuration as committed; rtl rests 383 of its 33,591
compare points on random cycles rather than a proof (`runs/route_1.rst`,
section 4).

Next: detailed routing of this global route needs more than five hours on
this machine to come near clean (12 threads; from pass 9 on, the router
kept about two of them busy), too long for a sign-off run to follow it the
same day. The router goes on from the wires of a database that it has
written rather than from the guides (tried on a small design: a second
run, started from the first one's 9 violations, ended clean). So the next
run ends its route stage at a set pass (`DETAILED_ROUTE_END_ITERATION` in
the routing section of `flow/config.mk`, which reruns only routing and the
final stage), which leaves a routed database with its violations for
the final stage and a whole sign-off run, and `make route-continue LAST=N` goes on from that
database later. The dense box (75% cell area, 12 clock-tree `BUFx24` of the
state unit's gated clocks among 483 cells) is to be spread at the next
placement.

## Tests

The test command is `make ci` (run by `.ci/run`). It runs the model's
pytest suite, `signoff run signoff/poseidon_engine.toml --only
lock,design,bench,mutants`, the four-state reset check, the flow through
placement (`make place`),
`signoff run --early` on the placed database and `make check`, which holds
the placed design to the floorplan and scan targets. It takes about 40
minutes on 15 cores.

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
final database by `make check-final`. `scripts/congestion_map.py` draws the
global-route demand, and `scripts/signoff_summary.py` tabulates a sign-off
report for the run records. On the route_1 databases the flush, reset and
count checks pass; the clock check fails on 16 clock-network pins over 60 ps
at TT, all of them tree-buffer inputs or the root net from the `clk` pin.

`make signoff` builds from a clean checkout to GDS, runs the whole sign-off
and then the project's checks on the final database. It has not yet
completed, since detailed routing has not.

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
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and the Tcl library |
| `scripts/` | checks, reports and the CI script |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table |
| `runs/` | run table, run records and pictures |

`make place` (or `synth`, `floorplan`, `cts`, `route`, `final`) builds into
`build/`; each stage reruns when the content of its inputs changes. `make
route-continue LAST=N` adds passes 0 to N of detailed routing that start
from the routed database's own wires (`flow/route_continue.tcl`).
