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
specification's 52% starting utilization and taken through the clock tree;
global routing needed overflow-removal iterations and was stopped, so there
is no routed database, no GDS and no whole sign-off run yet
(`runs/runs.rst`).

![Placed design at the 52% outline, cells coloured by unit](runs/place_52.png)

Placed design at the 52% outline (217.0 x 166.3 um die): state unit blue,
lanes red, olive and orange, egress purple, ingress green, control brown,
BIST pink, SRAM wrappers and repair grey, macros hatched
(`runs/place_52.rst`).

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock, func and bist | 0.937 ns at SS, hold at FF | placed WNS +9.7 ps on clk at SS in func and bist (ideal clocks); not routed | place_52 run, commit f1f235e |
| Compression | at most 45,000 cycles | 38,376 cycles | bench workload, commit e64cd00 |
| Product time | at most 150 cycles | 131 cycles | bench workload (PERF_PRODUCT) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | bench bist |
| Placed cells | about 50,000 | 69,634 placed (1.39 x); 78,115 after the clock tree on the first cut | place_52 and first-cut runs |
| Utilization | 52% at the start | 52.0% after synthesis, 53.4% placed (core 212.7 x 162.0 um) | place_52 run |
| Static IR drop | within 3% per rail | 1.25% on the floorplan grid (estimate: macro powers and 50 mW of logic) | place_52 floorplan, `flow/drop.tcl` |
| SLVT share | at most 35% | 20.8% placed | place_52 run |
| Scan | at most 24 chains of 500 | 24 chains, longest 465 flops; flush passes on the first-cut placed netlist | first-cut run, `check_scan_flush.py` |
| Routing layers | M1 to M7, M8 and M9 power | flow set to M2 to M7; not routed | `flow/config.mk` |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches | `signoff run --only coverage` |

## Status

Closed: the specification (`doc/`), the reference model (`model/`), the
full RTL (`rtl/`), the top-level testbench (`tb/`, 10 runs, all passing),
the sign-off configuration with the four modes, the constraints, the flow
through placement, `signoff run --early` on the placed database, and the
mutant and coverage bars.

Open, each listed in `signoff/pending`: clock tree and routing, GDS, and every layout, timing and deck check of a whole sign-off
run; the scan flush and clock checks on a final netlist, and RTL freeze.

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
check-scan`, `check-reset`, `check-counts` and `check-clocks`. On the first-cut
databases the flush, reset and count checks pass; the clock check fails on
71 clock pins over 60 ps at TT, all on the clock-gate subtree of
`u_queue_data_0`, whose buffers sit in one column far from the macro.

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
`build/`; each stage reruns when its own scripts change.
