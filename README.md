# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite; a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

Sign-off of record: run route_7 (`runs/route_7.rst`), **SIGNOFF PASS**, 28
checks passing and none failing or pending, in all four modes at SS, TT and
FF. It is one `make signoff THREADS=12 SIGNOFF_ARGS=--record` on a clean
clone of commit 57f6ccf, from synthesis to the project's checks in 4 h 5
min, and that `make signoff` exited with status 0. The results are as
follows:

- Setup is +12.2 ps at SS and hold +1.1 ps at FF.
- Routing, DRC and LVS are clean.
- Every port register is within 28.1 ps of its clock's mean arrival
  (window 46.85 ps).
- Every register clock pin is within 35.5 ps of slew at TT.

The same run's project checks all pass on its final database:

- reset, counts and scan flush;
- the clock check in all four modes at SS, TT and FF;
- every hand-off check. The Liberty models agree with the block's own
  timing within 1.76 ps at SS, 1.69 ps at TT and 1.66 ps at FF (tolerance
  9.37 ps).

The figures below come from route_7 unless a row says otherwise. The
commits after 57f6ccf change only the records and the documents.

![Final routed database of run route_7, cells coloured by unit](runs/route_7.png)

Final database of run route_7 (217.0 x 166.3 um die): lanes 1 and 2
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
| Clock, func and bist | 0.937 ns at SS, hold at FF | setup +12.2 ps at SS, +107.5 at TT, +152.4 at FF; hold +17.5 ps at SS, +5.2 at TT, +1.1 at FF | route_7 sign-off (slack) |
| Scan modes | hold at every corner | hold +17.5 ps at SS, +5.2 at TT, +1.1 at FF in scan_shift and scan_capture | route_7 sign-off (slack) |
| Compression | at most 45,000 cycles | 38,376 cycles | route_7 sign-off (bench) |
| Product time | at most 150 cycles | 131 cycles | route_7 sign-off (bench) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | route_7 sign-off (bench) |
| Outline | die at most 36,096 um2, aspect 1.0 to 1.5 | 217.026 x 166.32 um, 36,096 um2, aspect 1.30 | route_7 sign-off (goals) |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 82,843 standard cells (1.66 x 50,000, 2.3% over 81,000): 57,300 logic cells, 10,744 flops, 86 clock gates, 9,713 hold buffers, 3,428 repair buffers, 1,572 clock-tree cells, besides 6,090 taps | route_7, `check_counts.py` |
| Utilization | 52% at the start | 57.2% in the final database | route_7, `check_counts.py` |
| Routing | M1 to M7, M8 and M9 power | 0 violations after pass 6, 713,467 um on M2 to M7, 916,768 vias | route_7 sign-off (routing) |
| DRC and LVS | no class of error beyond a stock block's | drc 0 violations of 258 rules, no wire of the database missing from the GDS; lvs 0 shorts, 0 of 83,604 nets open | route_7 sign-off |
| Electrical | slew, capacitance and fanout limits | every pin within its limits at SS, TT and FF (worst slew 0.294 ns at SS against 0.32) | route_7 sign-off (electrical) |
| Static IR drop | within 3% per rail | 1.39% on VSS, 1.20% on VDD, with the bump sources | route_7 sign-off (ir) |
| Power | | 73.8 mW at TT over the bench workload | route_7 sign-off (power) |
| SLVT share | at most 35% | 16.0% | route_7, `check_counts.py` |
| Scan | at most 24 chains of 500 | 24 chains (22 of 463 flops, 452 and 102); flush passes on the final netlist | route_7, `check_scan_flush.py` |
| Clock trees | port registers within 5% of the mean arrival, clock pins within 60 ps at TT | sign-off: port registers within 28.1 ps at SS, 23.9 at TT, 21.0 at FF (window 46.85 ps), register clock pins at most 35.5 ps at TT; own check (func): port registers -10.8 to +28.1 ps at SS, worst clock-network pin 55.6 ps at TT and 62.4 ps at SS (SDC limit 75 ps), clk skew 181.1 ps at SS | route_7 sign-off (clocks), `check_clocks.tcl` |
| Middle band | no cut above about 80% of its capacity | placement: at most 70.6% of the M4 and M6 tracks; global routing: worst band column at 78% of the horizontal capacity | route_7, `band_cut.tcl`, `congestion_map.py` |
| Equivalence to the RTL | | rtl: every compare point proved; equiv passes | route_7 sign-off (rtl, equiv) |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | route_7 sign-off (mutants) |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | route_7 sign-off (coverage) |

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
route_7 from one clean-checkout `make signoff` with every project check
passing (`runs/route_7.rst`, `runs/signoff.csv`).

Closed in route_6 and route_7 against route_4:

- Setup at SS. route_4 missed by 12.2 ps on one endpoint; route_7 has
  +12.2 ps, with the final stage's threshold-voltage ECO.
- The port registers' window. route_4 had digest registers up to +58.9 ps
  at SS; route_7 is within 28.1 ps, with the trunk buffering and the
  delays before early port leaves.
- The project's clock check on the final database. route_4 had four
  clock-network pins over 60 ps at TT; route_7's worst is 55.6 ps.
- The hand-off Liberty model. route_6's was 10.05 ps optimistic at FF on
  `digest_index[11]`, against a tolerance of 9.37 ps. Its port buffer stood
  44 um from the pin, and the model lumps the wire after the buffer.
  route_7 places each output port buffer at its pin (`flow/detail_place.tcl`)
  and agrees within 1.76 ps.

Open: nothing is listed in `signoff/pending`.

Listed weaknesses, all from route_7:

- Hold at FF is met by only 1.1 ps, on the input path from `leaf_valid` to
  `u_leaf_ingress/queue_write`.
- The clk tree's skew is 181.1 ps at SS, and ctrl_clk's mean stands
  24.1 ps after clk's, against a budget of 20 ps.
- Hold repair spends 9,713 buffers, most of them on scan-shift paths
  between flops of different clock gates.
- The clock nets are routed mostly on M2 to M4, while the tree is built
  with wires estimated on M5. A clock layer range at global routing did not
  help (`runs/route_6.rst`, section 2.2).
- The leaf and digest pins stand together in the middle of their edges,
  between y = 70 and 96 um. The leaf input registers stand up to 27.9 um
  from their pins (`runs/route_7.rst`, section 8).
- `doc/scan.rst` and its chain description `doc/scan_chains.txt` describe
  route_4's final netlist and have not been brought to route_7. The chain
  lengths are the same (22 of 463 flops, 452 and 102), but the order of
  flops differs. `make check-final` writes route_7's description beside
  its database (`6_final_scan_chains.txt`), and its flush passes on all 24
  chains.
- Sections 4 to 7 of `doc/integration.rst` still give route_4's figures.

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
`round_constant_reset`, ran abc with dc2 and scorr ahead of pdr until
commit 57691b7. Its run time ranged from 33 s to over 50 minutes, since
abc's pdr gives up on an output after a time and retries, so its path
through the proof changes. A .ci/run trial of commit 9d7118a on an
otherwise idle machine was stopped after 40 minutes in it. The proof now
runs plain pdr with z3 for the trace (`doc/mutants.rst`): four runs passed
in 69 to 96 s, and it fails on the edited copy of the RTL. In `.ci/run`
the proofs run before the flow and the sign-off groups. A trial of `.ci/run` on a clean clone of commit 614d08e,
with an empty home folder, passed in 43 minutes (all eight proofs, the
sign-off groups, placement with the port buffers at their pins, `make
early`, `make check` and `make band-cut` at 70.6%).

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
section 6). In run route_7 every project check passes within its `make
signoff`: reset, counts, scan flush, the clock check in all four modes at
SS, TT and FF, and every hand-off check (`runs/route_7.rst`, section 6).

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

Run route_7 is one `make signoff THREADS=12 SIGNOFF_ARGS=--record` on a
clean clone of commit 57f6ccf, with an empty home folder. The stages took
the following times:

- 3 minutes for synthesis and 2 for the floorplan,
- 23 for placement and 22 for the clock tree,
- 16 for global routing and 134 for detailed routing (0 violations after
  pass 6),
- 9 for the final stage.

The sign-off took 32 minutes (-j 12), with the hand-off views and their
checks beside it. The project's checks took 4 minutes after it. The whole
run took 4 h 5 min from the start to its exit status of 0.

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
  also reads for hold. Output hold is optimistic by up to 38.6 ps at SS,
  25.3 ps at TT and 17.4 ps at FF (`s_axi_wready`, route_7).
- The reset pins' bound of one period that ignores the clock latency
  cannot be written as an arc. `rst_n` and `ctrl_rst_n` carry a plain setup
  arc, and the bound stands in the block's SDC only.
- The SRAM views are typical only, so the figures are estimates.

`make check-handoff` ran on the route_7 final database, beside the
sign-off in the same `make signoff`, with the results in the following
table.

| Check | Result |
|---|---|
| GDS | `cmp` with `6_final.gds`: equal |
| LEF (`check_handoff_lef.tcl`) | pass: 721 of 721 ports compared, the block's extent and the obstructions |
| Netlists (`check_handoff_netlist.tcl`) | pass: 82,863 instances in the plain netlist and 193,978 with 387,956 supply connections in the physical one |
| Liberty, SS | pass: 1,003 slacks, worst difference 1.76 ps, within 9.37 ps (1% of the core period) |
| Liberty, TT | pass: worst difference 1.69 ps |
| Liberty, FF | pass: worst difference 1.66 ps |
| Netlist equivalence (sign-off `equiv`) | pass: 6 of 6 items, with scan_mode = 0 and scan_enable = 0 |

In route_4 and route_6 the Liberty check's worst differences were 6.00,
6.35 and 7.53 ps, and 7.03, 8.47 and 10.05 ps. All were on east-edge
outputs whose port buffer stood beside its register, far from the pin; the
model lumps the wire after the buffer into the load. Since commit 57f6ccf,
placement puts each output port buffer at its pin (`flow/detail_place.tcl`).

The Liberty check times the handoff netlist with its SPEF, and the model in
a wrapper of the same ports, under the model's constraints without port
budgets, derates or the reset bound, with each data port at 0 ps from its
clock. It compares each input's worst setup and hold slack and each
output's worst setup slack. On route_2's views the input checks agreed to
0.01 ps at every corner, and the outputs' clock-to-output tables read up
to 9.92 ps early on the longest east-edge wires, before the port buffers
moved to their pins. The netlist equivalence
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
