##############################
poseidon_engine hand-off views
##############################

1 Views
=======

``make handoff`` writes the views for the die into ``build/handoff/`` from
the final database (``6_final.odb`` and ``6_final.gds`` of the flow's
results), and ``make check-handoff`` checks each view against its source.
No view is committed. The scripts are ``flow/handoff.tcl`` (abstract,
netlists, parasitics), ``flow/handoff_sdc.tcl`` (one session a mode) and
``flow/handoff_model.tcl`` (one session a corner), driven by
``flow/handoff.mk``. The views are listed in the following table.

==============================================  ==================================================================
File                                            Contents
==============================================  ==================================================================
``poseidon_engine.gds``                         Copy of the final GDS
``poseidon_engine.lef``                         Abstract: 217.026 x 166.32 um, CLASS BLOCK, 719 signal pins on
                                                M4 (west and east) and M5 (south), VDD and VSS on the M9 straps,
                                                M1 to M9 blocked over the block except at the pins
``poseidon_engine.v``                           Netlist without taps, fillers and decaps, for timing and
                                                simulation
``poseidon_engine_physical.v``                  Netlist with every cell and the supply connections, for LVS
``poseidon_engine_SS.spef``, ``_TT``, ``_FF``   Parasitics extracted with the platform's RCX rules and via
                                                resistances
``poseidon_engine_func.sdc``, ``_bist``,        The sign-off constraints of each mode, resolved
``_scan_shift``, ``_scan_capture``
``poseidon_engine_SS.lib``, ``_TT``, ``_FF``    Timing model of the func mode at each corner
==============================================  ==================================================================

The platform's extraction rules hold one process corner, so the three SPEF
files are the same extraction under three names. The database has no M8
supply pin, because the M8 straps are inside the block and the supply pins
of the block are on M9. The resolved constraints source nothing. Each port
delay names as its reference pin the register nearest the mean clock
arrival at SS, TT and FF together.

2 Timing models
===============

The Liberty models are written by ``write_timing_model`` in one session a
corner, from the resolved func constraints without their port drivers, so
the arcs hold no driving-cell delay. The die must take into account the
following limits of these models.

* They describe the func mode only. ``scan_mode`` and ``scan_enable`` are
  held at 0 and carry no arc, and ``scan_in`` has none. ``bist_mode``,
  which may rise at any time in func, carries a setup and a hold arc to
  ``ctrl_clk``, the die's requirement on the pin (the block is signed off
  with it at its 940 ps south budget); with the block's clock insertion
  inside them they read, at SS, TT and FF, setup -320.1,
  -252.1 and -206.3 ps and hold 360.2, 278.8 and 229.4 ps for a rising
  input (run route_11).
* They hold no OCV derate, because ``write_timing_model`` leaves the
  constraints' derates out. A trial at SS with the derates kept on the
  block side put the model 20 to 55 ps on the optimistic side. The die's
  own derates reach the clock-to-output arcs but not the setup and hold
  arcs of the inputs.
* Each output has one clock-to-output table, the late one, which the timer
  also reads for hold. Output hold is optimistic by up to 40.4 ps at SS,
  29.3 ps at TT and 21.8 ps at FF (``s_axi_wready``, run route_11).
* The reset pins' bound of one period that ignores the clock latency
  cannot be written as an arc. ``rst_n`` and ``ctrl_rst_n`` carry a plain
  setup arc, and the bound stands in the block's SDC only.
* The SRAM views are typical only, so the figures are estimates.

3 Checks
========

``make check-handoff`` ran on the final database of run route_11, beside
the sign-off in the same ``make signoff``, with the results in the
following table.

==========================================  ==============================================================
Check                                       Result in run route_11
==========================================  ==============================================================
GDS                                         ``cmp`` with ``6_final.gds``: equal
LEF (``check_handoff_lef.tcl``)             Pass: 721 of 721 ports compared, the block's extent and the
                                            obstructions
Netlists (``check_handoff_netlist.tcl``)    Pass: 76,213 instances in the plain netlist and 190,137 with
                                            380,274 supply connections in the physical one
Liberty, SS                                 Pass: 1,005 slacks, worst difference 0.97 ps, within 9.37 ps
                                            (1% of the core period); ``bist_mode``'s setup and hold
                                            agree to 0.00 ps
Liberty, TT                                 Pass: worst difference 0.94 ps
Liberty, FF                                 Pass: worst difference 0.96 ps
Netlist equivalence (sign-off equiv)        Pass: 6 of 6 items, with ``scan_mode`` = 0 and
                                            ``scan_enable`` = 0
==========================================  ==============================================================

In runs route_4 and route_6 the Liberty check's worst differences were
6.00, 6.35 and 7.53 ps, and 7.03, 8.47 and 10.05 ps at SS, TT and FF. All
were on east-edge outputs whose port buffer stood beside its register, far
from the pin, and the model lumps the wire after the buffer into the load.
Since commit 57f6ccf, placement puts each output port buffer at its pin
(``flow/detail_place.tcl``).

The Liberty check times the hand-off netlist with its SPEF, and the model
in a wrapper of the same ports, under the model's constraints without port
budgets, derates or the reset bound, with each data port at 0 ps from its
clock. It compares each input's worst setup and hold slack and each
output's worst setup slack. On route_2's views the input checks agreed to
0.01 ps at every corner, and the outputs' clock-to-output tables read up
to 9.92 ps early on the longest east-edge wires, before the port buffers
moved to their pins. The netlist equivalence runs sign-off's own check with
``-D work=build/handoff/check/work``, a folder of links in which the
hand-off netlist stands for the synthesized one.

Not checked: the physical netlist's connections beyond its cells and
supply pins, the resolved constraints against their sources, and a read of
the SPEF under a hierarchy path (``read_spef -path``) at the die.
