# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite; a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

The design is **not signed off**. Run route_2 took the route_1 global
route (RTL of commit 681de91) through detailed routing, ended by the flow
after its fourth pass with 3,517 router violations, to the final database
and the GDS, and ran the whole sign-off on it, all four modes at SS, TT
and FF (`runs/route_2.rst`). In that run 22 checks pass, among them
function, equivalence, gate-level simulation, structure, crossings,
placement, grid, macros, power, IR drop, parasitics and corners; routing,
drc, lvs, slack, clocks and electrical are open and listed in
`signoff/pending` with their figures. The figures below come from that
run (flow of commit f1ddbea, sign-off configuration of commit 5e0e194),
unless a row says otherwise.

![Final routed database at the 52% outline, cells coloured by unit](runs/route_2.png)

Final database of run route_2 (217.0 x 166.3 um die): state unit blue,
lanes red, olive and orange, egress purple, ingress green, control brown,
BIST pink, SRAM wrappers and repair grey, macros hatched.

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
| Clock, func and bist | 0.937 ns at SS, hold at FF | setup -98.6 ps at SS (771 endpoints), hold -20.5 ps at FF (34 endpoints); no timing repair after routing | route_2 sign-off |
| Scan modes | hold at every corner | hold -103 ps at SS from `scan_in[13]`, which the flow constraints leave untimed | route_2 sign-off |
| Compression | at most 45,000 cycles | 38,376 cycles | route_2 sign-off (bench) |
| Product time | at most 150 cycles | 131 cycles | route_2 sign-off (bench) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | route_2 sign-off (bench) |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 80,731 standard cells in the final database (1.61 x 50,000) | route_2, `check_counts.py` |
| Utilization | 52% at the start | 52.4% at the floorplan, 57.5% in the final database | route_2, `check_counts.py` |
| Static IR drop | within 3% per rail | 1.08% on VSS, 0.87% on VDD, with the bump sources | route_2 sign-off (ir) |
| Power | | 74.6 mW at TT over the bench workload, 59.0 mW of it in the SRAMs | route_2 sign-off (power) |
| SLVT share | at most 35% | 19.4% | route_2, `check_counts.py` |
| Scan | at most 24 chains of 500 | 24 chains (23 of 464 to 466 clk flops, one of 102 ctrl_clk flops); flush passes on the final netlist | route_2, `check_scan_flush.py` |
| Clock trees | port registers within 5% of the mean arrival | port registers pass in every mode and corner (worst 15.9 ps); clk skew 148 ps at SS; clock slew over 60 ps at TT on 45 tree pins, one of them a register pin | route_2, `check_clocks.tcl` and sign-off |
| Routing layers | M1 to M7, M8 and M9 power | signal wires on M2 to M7 (936,467 um); 3,517 router violations left after pass 3 | route_2 sign-off (routing) |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | route_2 sign-off (mutants) |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | route_2 sign-off (coverage) |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the
full RTL (`rtl/`, frozen), the top-level testbench (`tb/`, 10 runs, all
passing), the sign-off configuration with the four modes, the constraints,
the flow from RTL to GDS, the mutant and coverage bars,
the size check, the scan chain description for the die
(`runs/route_1_scan_chains.txt`, 24 chains, each upright at its scan_out;
the final netlist gives the same description), and a whole sign-off run of
the routed design with its record (`runs/signoff.csv`, `runs/route_2.rst`).

Open, each listed in `signoff/pending`:

- routing: detailed routing ends after pass 3 (`DETAILED_ROUTE_END_ITERATION`
  in `flow/config.mk`) with 3,517 router violations, nearly all in the
  middle band where the state unit meets the lanes; drc (393 deck
  violations) and lvs (272 shorts) follow from them.
- slack: setup at SS is missed by 98.6 ps on the operand select from the
  round sequencer into the lanes, launched from a register whose clock
  leaf takes 144 ps; hold at FF by 20.5 ps at `u_bank_0_0/rdata[28]` SI;
  scan hold by 103 ps from `scan_in` straight to the chain heads.
- electrical: slew over 0.32 ns on 1,578 pins at SS, with no repair on the
  routed wires; 41 ports meet logic with no buffer.
- clocks: one register clock pin at 80.1 ps of slew at TT.

Listed weaknesses: rtl rests 383 of its 33,591 compare points on random
cycles rather than a proof (`runs/route_1.rst`, section 4); the project's
clock check cannot time the gated flops in scan_shift, where OpenSTA passes
no edge through a clock gate whose SE is held at 1.

Next: further passes from the written route (`make route-continue
LAST=N`), a timing round on the routed database (`flow/eco.tcl`, not yet
run), `scan_in` timed for hold in the flow constraints, and the dense box
at x 81 to 89 um, y 71 to 79 um (75% cell area, 12 clock-tree `BUFx24`)
spread at placement.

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
report for the run records, and `scripts/drc_map.py` tabulates and maps the
router's violations. On the route_2 final database the flush, reset and
count checks pass; the clock check fails on clock slew at TT (45 tree pins
over 60 ps, worst 204.1 ps at a leaf buffer's input).

`make signoff` builds from a clean checkout to GDS, runs the whole sign-off
and then the project's checks on the final database. Run route_2 ran its
stages through `make step` on the route_1 build, from global routing on,
and wrote the stage stamps that `make` computes (on that build, `make
final` finds every stage's inputs unchanged); `make signoff` has not been
run from a clean checkout to the end.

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
