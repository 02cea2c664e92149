# poseidon_engine

`poseidon_engine` is the Poseidon Merkle-commitment engine of a zero-knowledge
prover die, implemented flat in ASAP7 at 1.067 GHz (0.937 ns). It takes BN254
scalar-field leaves on its west edge into a 256-leaf queue, hashes them in
pairs with width-three Poseidon (circomlib parameters, 8 full and 57 partial
rounds in sparse form) on three word-serial Montgomery lanes, and sends each
digest with its tree index out of the east edge. Constants sit in fifteen
256x32 SRAMs loaded over AXI4-Lite, a March C- controller tests all 20 SRAMs,
and every flop but the reset synchronizers is on one of 24 scan chains.

<img src="runs/route_11.png" width="480" alt="Final routed database of run route_11, cells coloured by unit">

Final database of run route_11 (217.0 x 166.3 um die): lanes 1 and 2
orange and olive at the west, state unit blue in the middle, lane 0 red and
the egress purple at the east, sequencer cyan, ingress green, control
brown, BIST pink, SRAM wrappers and repair grey, macros hatched.

## Status

The design is signed off, and release 1.4 is run route_11's design. Run
route_11 (`runs/route_11.rst`) is one `make signoff THREADS=14
SIGNOFF_ARGS=--record` on a clean clone of commit
a398394 with an empty home folder, every stage built from synthesis (03:45
to 06:09 UTC on 2026-12-30), whose sign-off of record ran in the same clone
at commit 75095a1 (06:22 to 06:43 UTC; every flow stage found its inputs
unchanged). It ended **SIGNOFF PASS** (28 checks passing, none failing or
pending, in all four modes at SS, TT and FF), and every project check and
hand-off check passed. Its change against route_10 is in the constraints
only: `bist_mode` is timed against its 940 ps south budget in func and bist
(+626.0 ps setup at SS, +23.6 ps hold at FF, to its `ctrl_clk` pin
register), where up to commit 804fed9 case analysis on the port and a setup
false path left it untimed at speed; the func hand-off models carry its
setup and hold arcs. The first sign-off of route_11, at a398394, held the
core hold register too and failed the project's clock check in bist (7,616
flops without a clock); 75095a1 holds only the pin register
(`runs/route_11.rst`, section 4). The table below gives route_11's figures
except where a row names another run. The commits after 75095a1 change no
input of a flow stage.

Release 1.4 is commit d60e7a3, route_11's design with its record. Its
`--release` sign-off on route_11's database ended SIGNOFF PASS with nothing
open (29 checks, record among them; `runs/release_1.4_signoff.txt`), and
`make check-final` passed there (`doc/release.rst`, section 1.1).

Release 1.3 is commit 2f410f4, route_10's design and flow with its record. Its
`--release` sign-off on route_10's database ended SIGNOFF PASS with nothing
open (29 checks, record among them; `runs/release_1.3_signoff.txt`), and
`make check-final` passed there (`doc/release.rst`, section 2.1).

Release 1.2 is commit 88527e6: route_9's design (`runs/route_9.rst`), the
clock tree rebuilt, the pins spread and the chains grouped by clock gate.
Its `--release` sign-off on route_9's database ended SIGNOFF PASS with
nothing open (29 checks, record among them;
`runs/release_1.2_signoff.txt`), and `make check-final` passed there.

Release 1.1 is commit a545a73: route_7's design, with the scan description
and the integration notes brought to its netlist. Its `--release` sign-off
on route_7's database ended SIGNOFF PASS with nothing open
(`runs/release_1.1_signoff.txt`). Its changes since release 1.0 are in
`doc/release.rst`.

## Targets and results

| Target | Specification | Result in route_11 | Source |
|---|---|---|---|
| Clock, func and bist | 0.937 ns at SS, hold at FF | setup +11.6 ps at SS, +103.2 at TT, +149.9 at FF; hold +18.7 ps at SS, +9.5 at TT, +4.7 at FF | sign-off (slack) |
| South-edge budget of `bist_mode`, func and bist | 940 ps against `ctrl_clk` | setup +626.0 ps at SS, +714.5 at TT, +764.6 at FF; hold +83.2 ps at SS, +44.2 at TT, +23.6 at FF (route_10: not timed) | sign-off (slack), `sta.tsv` rows |
| Scan modes | hold at every corner | hold +18.7 ps at SS, +9.5 at TT, +4.7 at FF; scan inputs +14.1 ps at FF (`port_hold_slack.tcl`) | sign-off (slack) |
| Compression | at most 45,000 cycles | 38,376 cycles | sign-off (bench) |
| Product time | at most 150 cycles | 131 cycles | sign-off (bench) |
| Memory BIST | under 30,000 cycles | 10,252 cycles | sign-off (bench) |
| Outline | die at most 36,096 um2, aspect 1.0 to 1.5 | 217.026 x 166.32 um, 36,096 um2, aspect 1.30 | sign-off (goals) |
| Placed cells | about 50,000 planned, corrected to about 81,000 | 76,193 standard cells: 58,283 logic cells, 10,744 flops, 86 clock gates, 1,855 hold buffers from the resizer (the port hold step added 987 more, by its logs: 2,842 in all, route_9 4,554), 3,621 repair buffers, 1,604 clock-tree cells, besides 6,090 taps | `check_counts.py` |
| Utilization | 52% at the start | 56.0% in the final database | `check_counts.py` |
| Routing | M1 to M7, M8 and M9 power | 0 violations, 711,129 um on M2 to M7, 879,694 vias | sign-off (routing) |
| DRC and LVS | no class of error beyond a stock block's | route_11: drc and lvs pass; route_7: drc 0 violations of 258 rules, lvs 0 shorts, 0 of 83,604 nets open | sign-off (drc, lvs) |
| Electrical | slew, capacitance and fanout limits | route_11: all pins within limits; route_7: worst slew 0.294 ns at SS against 0.32 | sign-off (electrical) |
| Static IR drop | within 3% per rail | 1.45% on the worst rail, with the bump sources | sign-off (ir) |
| Power | | 73.55 mW at TT over the bench workload (59.0 mW of it the macros') | sign-off (power) |
| SLVT share | at most 35% | 17.7% | `check_counts.py` |
| Scan | at most 24 chains of 500 | 24 chains (22 of 463 flops, 452 and 102); flush passes against `doc/scan_chains.txt` | `check_scan_flush.py` |
| Clock trees | port registers within 5% of the mean arrival, clock pins within 60 ps at TT | sign-off: register clock pins at most 34.5 ps at TT; own check (func, every mode alike): port registers within 18.0 ps of their mean at SS, 13.9 at TT, 12.3 at FF (window 46.9 ps), worst clock-network pin 53.6 ps at TT and 63.0 ps at SS (SDC limit 75 ps), clk skew 134.1 ps at SS (route_10: 134.2, route_7: 181.1), SRAM clock pins within 68.2 ps, `ctrl_clk` within 16.4 ps of clk | sign-off (clocks), `check_clocks.tcl` |
| Middle band | no cut above about 80% of its capacity | route_7: 70.6% of the M4 and M6 tracks at placement, 78% of the horizontal capacity at global routing | `band_cut.tcl`, `congestion_map.py` |
| Equivalence to the RTL | | every compare point proved | sign-off (rtl, equiv) |
| Mutants | 85% and 70% | 26 of 30 (86.7%), 18 of 20 (90%) | sign-off (mutants) |
| Coverage | 90% of lines and branches | 99.4% lines, 98.4% branches, no exclusion | sign-off (coverage) |

## Closed and open

Closed: the specification and the reference model, the RTL (frozen at
commit 681de91 and changed once, at 6253ec2, for the BIST controller fault
that the testbench run `bist_reset_exit` showed), the testbench (11 runs,
all passing), the constraints of the four modes, the flow from RTL to GDS,
the hand-off views and their checks (`doc/handoff.rst`), the integration
notes (`doc/integration.rst`), the BIST and scan descriptions, and the
sign-off above. `signoff/pending` is empty. The hold-buffer target (fewer
than 3,000) is met by route_10 and route_11 (2,842). The clock skew target
(about 50 ps at SS) is missed (134.1 ps in route_11) and listed with its best figure and attempts in
`doc/release.rst`, section 1.4: the pending list is locked with the
testbench and admits no row of the project's own.

Listed weaknesses of route_7 (release 1.1); route_9 changes them as the
list after it says:

- Hold at FF is met by only 1.1 ps, on the input path from `leaf_valid` to
  `u_leaf_ingress/queue_write`. The flow repairs hold to 15 ps on its
  estimates, and the cause of the loss has not been found.
- The clk tree's skew is 181.1 ps at SS against the specification's budget
  of about 50 ps, the SRAM clock pins spread over 141.5 ps, and ctrl_clk's
  mean arrival stands 24.1 ps after clk's at SS against a budget of 20 ps.
- Hold repair spends 9,713 buffers (12% of the cells), most of them on
  scan-shift paths between flops of different clock gates.
- The clock nets are routed mostly on M2 to M4, while the tree is built
  with wires estimated on M5, and no clock net has a non-default rule. A
  clock layer range at global routing did not help (`runs/route_6.rst`,
  section 2.2).
- The leaf and digest pins stand together in the middle of their edges,
  between y = 70 and 96 um, although `flow/pins.tcl` asks for the whole
  edge. The leaf input registers stand up to 27.9 um from their pins (90%
  within 16.9 um) against the specification's "about 10 um".
- The sign-off figure `port_skew_ns` (75.1 ps) comes from the scan modes,
  whose scan-port registers have a 500 ps window. The func port registers
  are within 28.1 ps.
- `ctrl_clk` is 1.874 ns in the design against 1.875 ns in the limits,
  which is tighter.

Work towards release 1.2 on this branch, after release 1.1:

- The causes of route_7's hold buffers and skew are broken down in
  `runs/route_7_clock_hold.rst`.
- `flow/pins.tcl` now spreads the leaf and digest pins along their edges in
  bit order, and `flow/scan_stitch.tcl` groups the scan flops by clock gate
  (`runs/place_8.rst`). At placement the leaf input registers stand within
  12.8 um of their pins (90% within 10.1 um), and `make check`, `make
  band-cut` and `make early` pass. With route_7's tree on that placement,
  though, 44 port registers fall outside their window and hold repair
  stops at -12.8 ps.
- `flow/clock_repair.tcl` now rebuilds the clock trunk after the builder
  (`runs/cts_8.rst`): an H-tree to 16 taps with chains of tap stages, each
  clock gate and ungated leaf hung at the stage that matches its branch, a
  non-default rule on M5 to M7 above the leaves, and `ctrl_clk` balanced by
  a chain of `BUFx24`. On place_8b's placement, at the tree stage on
  estimates: clk skew 58.8 ps at SS (route_7's tree stage: 167.0), SRAM
  clock pins within 44.6 ps, `ctrl_clk` within 14.6 ps of clk at SS, TT and
  FF, port registers within +30.8 ps, 4,147 hold buffers (9,145), and the
  clock check passes. Hold repair stops at -11.1 ps on the leaf port paths at
  the tree stage and ends at +10.2 ps after global routing (0 overflow,
  trunk guides on M5 and M6), and the skew misses the budget of about 50 ps
  by 8.8 ps.
- The clock check also times the global route's estimate
  (`scripts/check_clocks.tcl`, `CHECK_GLOBAL_ROUTING=1`). On it T2 had 17
  clock pins over sign-off's 60 ps at TT, on leaf nets whose buffers the
  builder left 35 to 49 um from their registers (`runs/cts_8.rst` section 6).
- The flow now puts a buffer at the registers of each such leaf net, aims the
  sinks that capture an input 15 ps early, repeats the feed every 80 um, and
  adds `flow/port_hold.tcl` after the resizer's hold repair at the tree and
  global-route stages (trials T5 and T6, `runs/cts_8.rst` section 10). The
  resizer leaves the leaf inputs' hold open because its 30 ps setup margin
  meets the interface's window: on T2's global route `leaf_valid` to
  `u_leaf_ingress/queue_write` held -13.1 ps at FF with 67.1 ps of setup at
  SS (`runs/cts_8_port_hold.txt`).
- Run route_8 (`runs/route_8.rst`) is a `make signoff THREADS=12` of this
  flow (commit 26f1b7a) on a clone made clean from dd6ac5c and built to
  placement. At global route: 0 overflow, the input endpoints' worst hold
  +9.1 ps (`queue_write`, setup +32.3 ps), clk skew 94.8 ps at SS,
  `ctrl_clk` within 12.1 ps of clk at every corner, port registers within
  19.1 ps, every register clock pin within 60 ps at TT, and 4,162 hold
  buffers (3,671 + 255 at the tree stage, 115 + 121 at global route). Three
  buffer inputs above the leaves read over 60 ps at TT (71.6 ps worst, and
  76.8 ps at SS against the SDC's 75 ps): their nets, ruled on M5 to M7,
  take detours on the global route because M6 is the only horizontal layer
  over the north macro row. Its detailed routing left 3,977 violations
  after pass 3 (route_7: 114) and had not ended when this record was made,
  so it has no sign-off. Trial T8, the rule on the trunk's nets only, loses
  the detours but puts a gated branch at 86.4 ps at TT (`runs/cts_8.rst`
  section 11).
- Trial T7 (`runs/cts_8_t7.patch`, not in the flow) takes the skew to 51.3
  ps at SS at the tree stage and 74.8 ps at global route, but has more slew
  detours and `ctrl_clk` 21.3 ps after clk at FF (`runs/cts_8.rst`
  section 11).
- The scan chains grouped by clock gate cross groups 86 times; at FF those
  crossings take 15 hold buffers, the shift paths 618 in all, and every
  shift pair keeps at least +15.0 ps of hold on the global-route estimate,
  so no lock-up latch is added (`scripts/chain_transitions.tcl`,
  `runs/cts_8.rst` section 8). `doc/scan_chains.txt` is traced from the
  current flow's placement, which route_8's placement equals.
- The specification's clocking section (section 9) now describes the
  rebuilt tree, its budgets and the input ports' setup and hold window, and
  the changed clock tree and pin spread were reviewed against the
  requirements (`doc/design_review.rst` section 4, findings C1 to C7, each
  with the check that would close it; none is closed yet).
- The clock rule now keeps each layer's own width with double spacing.
  Route_8's double width is outside the kit's width table, and after its
  detailed routing's pass 3, 3,470 of its 3,977 violations were "Rect Only"
  on M5 (`runs/route_9.rst`, section 1).
- `flow/clock_slew_grt.tcl` repairs the clock network's slew on the global
  route's estimate: drivers whose loads read over 65 ps at SS are sized up,
  or get a `BUFx24` repeater at their largest size.
- Run route_9 (`runs/route_9.rst`) is a `make signoff THREADS=12` of this
  flow (commit bba39e8) on route_8's clone, from the global route stage on
  (the tree stage built on 6a339d7, whose inputs are unchanged).
  - Global route: 0 overflow; ten repeaters took the worst clock-network
    load from 115.0 to 64.6 ps at SS, and the clock check passes (58.1 ps
    at TT).
  - The repeaters cost skew: clk skew 140.4 ps at SS (route_8: 94.8).
  - `ctrl_clk` is within 17.0 ps of clk at every corner, and the input
    endpoints' worst hold is +10.7 ps after the port step.
  - 4,554 hold buffers.
  - Detailed routing: 30,948, 5,075 and 4,237 violations after passes 0 to
    2 (route_7: 31,129, 5,688, 4,544), none of them "Rect Only".
  - Detailed routing ended with 0 violations after pass 7, and the
    sign-off ended SIGNOFF PASS with every project check passing
    (`runs/route_9.rst`, sections 4 and 5). On the final database clk
    skew is 132.0 ps at SS and input hold +5.2 ps at FF in func; hold in
    the scan modes at FF is +0.7 ps.
- Trial T9, the tree stage's slew limit at 45 ps, on the global route:
  - clk skew 99.0 ps at SS, SRAM pins within 54.8 ps, `ctrl_clk` within
    4.4 ps.
  - 27.6 ps more insertion delay and 4,690 hold buffers.
  - Input hold left at -1.7 ps on the estimate (`runs/route_9.rst`,
    section 3). Not in the flow.
- Open after release 1.2:
  - skew over 50 ps (132.0 ps at SS in route_9);
  - fewer than 3,000 hold buffers (both listed in `doc/release.rst`,
    section 3.4, with the best figures and the attempts; route_10 meets
    the hold-buffer target, below);
  - route_9's hold and skew breakdowns and hold correlation are in
    `runs/route_9_clock_hold_tables.txt` (estimate optimistic by up to
    13.4 ps at FF in func, 15.7 in scan_shift). Its chain transitions at
    FF in scan_shift (`runs/route_9_chain_transitions_ff.txt`, from
    `scripts/chain_transitions.tcl` with sign-off's parasitics): 86 of
    10,716 chain hops cross gate groups, with 9 hold buffers and a worst
    hold of +11.5 ps; the hops within groups have skew from -42.2 to
    +38.8 ps (90% within 1.6 ps), 689 hold buffers and a worst hold of
    +5.2 ps;
  - hold at FF in the scan modes is +0.7 ps, on the scan input
    `scan_in[15]` to its chain head, less than that loss.
- Review findings C1 to C7 (`doc/design_review.rst`, section 4) were read
  on route_9's final database and are closed; the skew and the scan
  input's thin hold stay open as above. The specification's sections 9.2
  to 9.4 carry route_9's figures and the budgets that the findings asked
  for.
- Of route_9's 4,026 resizer hold buffers, 2,145 stand on SRAM pins (the
  macro view's input hold) and 1,010 on input ports; 9 serve chain hops
  between gate groups (`runs/route_9_clock_hold_tables.txt`, table 1.1).
- `doc/pins.rst`, `doc/pins.csv` and the integration notes' pin section now
  come from route_9's final database: the leaf input registers stand a
  median of 8.4 um from their pins, 90% within 10.1 um, at most 12.8 um.
  On route_10's final database `scripts/pin_table.tcl` writes the same
  `doc/pins.rst` and `doc/pins.csv`, and `scripts/port_distance.tcl` reads
  the same distances (leaf inputs: median 8.4 um, 90% within 10.1 um, worst
  12.8 um).
- Release 1.3, run route_10 (`runs/route_10.rst`): the resizer's hold repair
  may use the kit's hold buffers `HB1xp67` to `HB4xp67`
  (`flow/hold_cells.tcl`), and the scan inputs join the port hold step
  with a margin of 31 ps.
  - 2,842 hold buffers (1,683 `HB4xp67` and 172 sized to `BUFx4` from the
    resizer, 987 `BUFx2` from the port step) against route_9's 4,554;
    76,193 standard cells (77,920), 10,885.7 um2 (10,965.0).
  - Hold at FF +5.1 ps in every mode (route_9: +0.7 in the scan modes);
    the input ports hold +14.7 ps or more at FF, the scan inputs +12.8 ps
    (`scripts/port_hold_slack.tcl`).
  - The tree is route_9's: clk skew 134.2 ps at SS, still open.
  - Hold and skew tables of route_10 (`runs/route_10_clock_hold_tables.txt`):
    898 of the resizer's buffers on SRAM pins (route_9: 2,145) and 236 on
    input ports (1,010); on the worst 100 hold endpoints at FF the global
    route's estimate was optimistic by at most 17.8 ps in func and 20.9 in
    scan_shift, most on `ctrl_clk` to clk paths.
  - Open: the port-margin target (no input port at FF with less hold than
    that loss) is missed: leaf ports +14.7 ps, AXI +15.1, scan inputs
    +12.8. The scan inputs lost up to 21.0 ps (median 10.4) from the
    one-corner estimate to extraction, on their data side (on
    `scan_in[16]`, 18.6 ps on one long net to the port step's buffer at
    the chain head, `scripts/path_report.tcl`); the worst hold
    at FF (+5.1 ps) is a `ctrl_clk` to clk path that lost 16.2 ps. Neither
    other scan inputs' nets nor the `ctrl_clk` path were read
    (`runs/route_10.rst`, sections 6 and 7).
- Run route_11 (`runs/route_11.rst`): `bist_mode` timed against its 940 ps
  south budget in func and bist.
  - `constraints/func.sdc` holds nothing on the pin (it may rise at any
    time in func), `constraints/bist.sdc` holds the output of its `ctrl_clk`
    pin register instead of the port, and `constraints/flow.sdc` no longer
    cuts its setup. The flow's synthesis stamp hashes only the SDC files
    the flow reads.
  - Before, on route_11's final database with commit 804fed9's
    constraints, the sign-off's timing report held no path from
    `bist_mode` in func or bist at any corner; after, setup +626.0 ps at
    SS and hold +23.6 ps at FF in both modes.
  - The func hand-off models carry the pin's setup and hold arcs
    (`doc/handoff.rst`, section 2).
  - The layout is route_10's up to detailed routing, whose passes differed
    from route_10's (cause not traced); hold at FF +4.7 ps on the same
    `ctrl_clk` to clk path, scan inputs +14.1 ps, clk skew 134.1 ps.
  - The core hold register is not held constant in bist: held, it stopped
    the clock of 7,616 flops and failed the clock check in the run's first
    sign-off. Its paths are timed in bist as in func, which is pessimistic
    only.

Not run or not checked: test pattern generation, fault coverage and
capture simulation at block level (`doc/scan.rst`); power during the
memory test, and IR drop with any other bump placement
(`doc/integration.rst`); the hand-off items listed as not checked in
`doc/handoff.rst`; the SRAM figures rest on typical-only views and the
analysis estimates of the specification. The unit benches in `tests/unit/`
are not part of `make ci`.

## Build, test and sign-off

`make place` (or `synth`, `floorplan`, `cts`, `route`, `final`) builds into
`build/`. Each stage reruns when the content of its inputs changes, not
their dates. Runs repeat exactly at a fixed thread count (`THREADS=14` for
the run of record, route_11).

The test command is `make ci`, which `.ci/run` calls. It runs the model's
pytest suite, the four-state reset check, the eight proofs behind the
surviving mutants' reasons (`tests/formal/run.sh`), `signoff run
signoff/poseidon_engine.toml --only lock,design,bench,mutants,coverage`,
and, beside them, the flow through placement with `make early`, `make
check` (floorplan and scan targets) and `make band-cut` (every vertical cut
of the middle band within 80% of its M4 and M6 tracks). `.ci/run`, which ends in
`make ci`, on a clean clone of commit ac8b97e (release 1.4 with its note),
with an empty home folder, passed in 24 minutes (15:53 to 16:18 UTC on
2026-12-30); the commits after it change only documents, which `make ci`
does not read.

`make signoff` builds from a clean checkout to GDS, runs the whole
sign-off with the hand-off views and their checks beside it, and then the
project's checks on the final database (`make check-reset` and `make
check-final`: cell counts, scan flush against `doc/scan_chains.txt`, and
the clock check in all four modes at SS, TT and FF). It fails if any part
fails. Route_11 took 2 h 24 min on 14 threads with no other run on the
machine, 65 minutes of it in detailed routing (`runs/route_11.rst`); route_10
took 2 h 36 min, 72 minutes in detailed routing; route_7
took 4 h 5 min on 12 threads beside other runs, 134 minutes in detailed
routing.

The project's own checks, for what the sign-off command does not measure,
are `scripts/check_scan_flush.py`, `scripts/check_reset_x.py`,
`scripts/check_counts.py` and `scripts/check_clocks.tcl`, with
`scripts/band_cut.tcl` and `scripts/congestion_map.py` for the middle band.

The final stage has an ECO that changes no wire (`flow/vt_swap.tcl`):
cells on paths under 12 ps of setup slack at SS take their SLVT twins, each
kept only if hold stays clear (38 swaps in route_7). The `make eco` stage
(`flow/eco.tcl`), a repair round on the routed database with rerouting, is
not part of `make signoff`: its rerouting broke down in the first pass on
route_3's database (`runs/route_3.rst`, section 8), and the cause has not
been found. `make route-continue LAST=N` adds detailed-routing passes that
start from the routed database's own wires.

## Tools

Required: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
SymbiYosys with abc and z3, Verilator 5, Icarus Verilog, KLayout with its
Python module, and Python 3.11 with the packages in
`model/requirements.txt`. The versions are in `doc/release.rst`.

## Folders

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and its SRAM models |
| `model/` | Python reference model and generator of `tests/cases/` |
| `tests/` | test vectors, unit benches, proofs, scan cell models |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and the Tcl library |
| `scripts/` | checks, reports and the CI script |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, hand-off views, BIST, scan, mutant reasons, release notes |
| `runs/` | run table, run records and pictures |
