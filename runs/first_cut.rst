##################################
First cut: synthesis and placement
##################################

1 Setup
=======

The first pass of the flow took the whole block from RTL to a placed
database on a core of 200.0 x 151.2 um (die 204.3 x 155.5 um), the plan's
first cut. It ran on 8 threads from a working copy of the RTL taken before
commit 681de91 (round sequencer, state unit and modular adder differ from
that commit). Synthesis used RVT first, LVT and SLVT for repair, an empty
adder map and ``-noabc``, with hierarchy kept for the unit counts.

2 Size
======

The synthesized netlist is counted by unit in the following table
(``scripts/cell_count.py`` on the synthesis statistics).

=====================  ======  ======  ======  =====  ======
Unit                   Cells   Logic   Flops   ICG    SLVT
=====================  ======  ======  ======  =====  ======
state_unit             23,615  20,239   3,336     40   3,498
montgomery_lane (x3)   10,028   8,844   1,183      1   2,513
top (wrappers, sync)    5,425   3,582   1,783     40   1,000
round_sequencer         3,607   3,166     441      0     342
digest_egress           3,260   2,128   1,129      3     299
leaf_ingress            1,165     830     335      0     107
control_regs              864     763     101      0     280
bist_controller           704     581     123      0      92
Total                  68,724  57,821  10,797     86  13,157
=====================  ======  ======  ======  =====  ======

The total includes the 20 macros. It is 37% above the plan's 50,000 placed
cells before any hold or tree cell, mostly because the state unit holds
3,336 flops and their operand and adder muxes (the plan estimated 9,000
cells and 2,000 flops). Placement kept 68,131 cells (9,632 um2) with 15.2%
SLVT, and the clock tree step brought the count to 78,115 (10,752 um2),
with 5,326 hold buffers, mostly at the macro inputs and on scan-in paths.
Utilization as (standard cells + macros) / core was 59.7%, against the
specification's starting 52%, so ``make check`` failed on utilization.

3 Timing at placement
=====================

The worst setup slack of each path group at SS, ideal clocks, is given in
the following table. The ``func`` and ``bist`` modes gave the same figures.

===============  ========  ===============================================
Group            Slack ps  Endpoint
===============  ========  ===============================================
lane_loop          +151.3  u_lane_1/select_two_q[6]
adder              +109.0  u_state_unit/u_adder.sum_q[255]
leaf_inputs        +129.5  u_leaf_ingress/queue_write
leaf_ready          +41.6  leaf_ready (output)
digest_ports        +79.2  u_digest_egress/digest_data[226]
digest_outputs     +243.9  digest_index[9] (output)
sram_read          +616.1  u_queue_data_1.rdata[34]
sram_write         +552.1  u_bank_2_2.u_macro/wd_in[15]
state_to_lanes     +374.4  u_lane_1/b_words[255]
lanes_to_state     +318.3  u_state_unit/u_adder.operand_b_q[107]
ctrl_clk           +190.6  u_control_regs/s_axi_rdata[4]
===============  ========  ===============================================

The binding path is the west-edge ready output, which has 299 ps after the
610 ps budget and 28 ps of uncertainty::

    u_leaf_ingress/leaf_ready/QN (SDFHx1_ASAP7_75t_R)   86.9   86.9 v
    u_leaf_ingress/_0570_/Y (INVx1_ASAP7_75t_R)          89.0  175.9 ^
    output683/Y (BUFx2_ASAP7_75t_L)                      77.2  253.1 ^
    leaf_ready (out)                                      4.4  257.4 ^
    data required time                                         299.0
    slack (MET)                                                 41.6

The inverter after the QN output also drives two internal loads (10.3 fF).

4 Power grid and scan
=====================

The static drop on the floorplan grid, with 56 mW of macros and an assumed
50 mW of logic at 0.70 V, bumps every 50 um per rail and each bump as the
M9 strap points under its 16 um pad, read 1.40% on VDD and 2.00% on VSS
(limit 3%). It read 4.4% before an M5/M6 ring was added around the core,
because the row ends beyond the last M5 strap were fed from one side only.
The logic power is an estimate, and the macro power is the specification's
analysis figure, so both figures are estimates.

The scan swap turned 10,793 flops into SDFH cells (the four synchronizer
stages stay plain flops), and stitching after global placement built 23
``clk`` chains of 461 to 465 flops and one ``ctrl_clk`` chain of 102 flops,
each ending on an AND with ``scan_mode``. No flush simulation was run.

5 Outcome
=========

Placed timing met the target (no worse than -47 ps) with 41.6 ps to spare,
and ``signoff run --early`` passed lock, placement, exceptions, constrained
and sdc. The outline was then moved to the specification's 52% starting
utilization for the next run. Not checked in this run: routing, parasitics,
hold at FF after extraction, and the scan flush.

The layout picture of this run is ``place_first_cut.png`` (cells coloured by
unit: state unit blue, lanes red, olive and orange, egress purple, ingress
green, control brown, BIST pink, wrappers and repair grey; macros hatched).
