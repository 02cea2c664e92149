###################################
Placement at the 52% outline
###################################

1 Setup
=======

The core was sized for the specification's starting utilization of 52%,
counted as (standard cells + macros) / core on the synthesized netlist
after the scan swap. The core is 212.7 x 162.0 um and the die 217.0 x
166.3 um (aspect 1.31, long edges north and south); the lower edge and the
height stay on multiples of 2.16 um, so both macro rows keep their pins on
the M4 track grid. The run used the RTL of commit 084cd12 and the flow of
commit f1f235e, on 8 threads.

2 Divergence of global placement and its fix
=============================================

The first attempt on this outline stopped in timing-driven global
placement::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The top-level overflow held at 0.35 from iteration 1,100 while the density
penalty grew to about 1e32. The flow's timing-driven mode strips the 5,643
synthesis buffers and inserts its own during global placement. Its 5,293
buffers belong to no unit group, and 4,514 of them landed inside unit
regions, which shut out every cell that is not a member, so they could not
settle. The 59.7% first cut had the same stall and was saved only by the
placer's return to an earlier snapshot (GPL-0324).

Undoing only the timing-driven buffering was tried first and rejected: the
repair after placement then chained 23 buffers in series on one net and
left -240 ps. The flow now keeps the synthesis buffers in their groups
(``GPL_TIMING_DRIVEN = 0``), lets timing weight the nets without adding
buffers (``-timing_driven -keep_resize_below_overflow 0``), and runs one
setup repair after the placement buffering (``flow/place_repair.tcl``),
which took the reset fan-out from -169 ps to +4.5 ps. The repair buffers
get their supply pins connected before legalization, where the unit groups
are released; the new supply check found 10,068 buffer supply pins on no
net without that step.

3 Results
=========

``make check`` passed every item: 52.0% utilization after synthesis, 53.4%
placed, 20 macros legal, R0 or MY and flush, no cell within the 1.08 um
keep-out, pins on their edges and layers, M8 and M9 supply only, both
supplies one grid, 20.8% SLVT, 10,818 scan flops on 24 chains.
``signoff run --early`` passed in CI (lock, placement, exceptions,
constrained, sdc). The placed design holds 69,634 standard cells (56,111
logic, 10,822 flops, 86 clock gates, 2,615 repair buffers) and 6,090 taps.

The worst setup slack of each group at SS, ideal clocks, is given in the
following table. The ``bist`` mode gave the same figures.

===============  ========  ===============================================
Group            Slack ps  Endpoint
===============  ========  ===============================================
lane_loop          +157.7  u_lane_1/a_words[140]
adder              +196.6  u_state_unit/u_adder.reduce_q
leaf_inputs         +48.4  u_leaf_ingress/queue_data_wdata[232]
leaf_ready          +43.2  leaf_ready (output)
digest_ports        +10.2  u_digest_egress/digest_data[5]
digest_outputs     +124.3  digest_valid (output)
sram_read          +576.6  u_bank_1_3.rdata[0]
sram_write         +464.1  u_queue_data_3.u_macro/wd_in[53]
state_to_lanes     +316.4  u_lane_1/a_words[146]
lanes_to_state     +253.6  u_state_unit/u_adder.operand_propagate[62]
ctrl_clk           +299.0  u_control_regs/s_axi_rdata[8]
all of clk           +9.7  u_bank_1_2.wdata_q[8]
===============  ========  ===============================================

The worst path of ``clk`` starts at the BIST controller's ``running`` flop,
which selects the BIST request in front of the input registers of all 20
wrappers. Its fan-out tree takes 420 ps before the collar mux::

    u_bist_controller/running/QN (SDFHx1_ASAP7_75t_R)     98.1   98.1 v
    u_bist_controller/_0522_/Y (BUFx2_ASAP7_75t_SL)        66.6  221.8 ^
    _3318_/Y (BUFx3_ASAP7_75t_SL)                          94.0  315.8 ^
    _3354_/Y (BUFx2_ASAP7_75t_SL)                         104.4  420.2 ^
    _3369_/Y (AND2x2_ASAP7_75t_R)                         115.2  535.4 ^
    ...
    u_bank_1_2.wdata_q[8]/D (SDFHx1_ASAP7_75t_R)           11.4  855.2 ^
    slack (MET)                                                    9.7

The static drop on this floorplan's grid (``flow/drop.tcl``, 56 mW of
macros and an assumed 50 mW of logic at 0.70 V, bumps every 50 um per rail
as the M9 strap points under each 16 um pad) read 1.24% on VDD and 1.25% on
VSS, against 2.00% on the first cut, because the wider core holds more
bumps (156 and 192 points). Both figures are estimates.

The east-edge ready path (``digest_ready`` to the output hold enable) has
10.2 ps left of the 489 ps budget. Region densities in the middle band were
53% to 56% (state unit 55.8%, lanes 53.3% to 55.9%, sequencer 55.0%,
egress 53.5%).

4 Outcome
=========

Placed timing met the target with 9.7 ps to spare on ``clk`` and the outline
meets the specification's starting utilization, so this outline is the one
proposed for RTL freeze. The BIST select fan-out and the east ready path are
the two paths to watch after the clock tree. Not checked in this run:
routing, parasitics and hold after extraction.

The layout picture is ``place_52.png``, coloured as in ``first_cut.rst``.
