####################################################################
Hold buffers and clock skew of the signed-off database (route_7)
####################################################################

1 Setup
=======

This record breaks the 9,713 hold buffers and the 181.1 ps clk skew of run
route_7 down by cause, on its own build, before any change to the tree,
the scan chains or the pins. Each session loads one corner and one mode
(``scripts/timing_session.tcl``), as the project's clock check does:

* ``scripts/hold_breakdown.tcl`` traces every chain of hold buffers to its
  endpoints and its worst hold path, and finds the clock gate of each
  launch and capture register.
* ``scripts/skew_breakdown.tcl`` gives the clk arrival by tree section, by
  clock gate and by sink group, on the routed database with sign-off's
  parasitics and on the tree-stage database with the flow's placement
  estimates.
* ``scripts/hold_correlation.tcl`` gives the endpoint hold slacks on the
  global-route estimate (``5_1_grt.odb``) and on the extraction.
* ``scripts/clock_hold_tables.py`` writes the tables of
  ``route_7_clock_hold_tables.txt`` from the session files. The tables
  below are excerpts of that file.

The sessions reproduce sign-off's figures: +1.13 ps of hold at FF on
``leaf_valid`` to ``u_leaf_ingress/queue_write``, and 10,640 clk registers at
494.7 ps mean, 397.5 to 578.6 ps, a skew of 181.1 ps at SS. Sign-off's SS, TT
and FF parasitics are one extraction under three names, so the corners differ
only by Liberty. The sessions read sign-off's sequential Liberty copies, in
which the clock gate's CLK to GCLK arc carries no condition on the test
enable.

2 Hold buffers
==============

The buffers are the instances named ``holdN`` by the repair: 9,145 after the
tree stage and 9,713 after global routing, in 5,460 chains that reach 6,124
endpoints. The stage logs count 8,393 inserted buffers (7,825 and 568), fewer
than the instances. Each chain is classed by its worst hold path at FF in
func, in the following table (skew is the capture clock pin's arrival less
the launch clock pin's, in ps).

====================  =======  ======  ======  ======  ======  ======
Class                 Buffers  Chains  FF med  FF p90  SS med  SS p90
====================  =======  ======  ======  ======  ======  ======
Scan, across gates    4,906    2,134   +7.9    +32.8   +11.8   +55.2
Scan, under one gate  454      324     +4.1    +13.8   +4.4    +17.5
Functional            627      518     +46.9   +93.0   +57.8   +137.8
Port                  1,124    634     +2.5    +4.1    +14.6   +16.9
SRAM write pins       2,521    1,814   +1.9    +3.6    +5.3    +6.6
No path in func       81       36
====================  =======  ======  ======  ======  ======  ======

Every buffered endpoint has the same hold slack in all four modes, since the
SDFH hold checks of SI and D carry no condition on SE. Timing therefore
cannot tell which mode needs a buffer, and the mode is read from the pin: the
5,360 buffers on SI endpoints serve scan_shift, the 1,751 on D endpoints
func, bist and scan_capture, and the 2,521 on SRAM write pins func and bist.
That split is an inference. The SRAM buffers pay for the macro view's 50 ps
input hold time, not for skew, and the view is typical only. The largest
pairs of launch and capture gates are the ``g_state[0]`` accumulator gate
into ungated registers (1,029 buffers, median skew 15.1 ps at SS), ungated
registers among themselves (306, 49.9 ps) and lane 1's gate into lane 2's
(234, 14.9 ps).

3 Clock skew
============

The clk arrival at the registers is given in the following table, routed
with sign-off's extraction and at the tree stage on placement estimates.

=======================  ======  =====  =====  =====  =====  ===========  ================
Database                 Corner  Mean   Min    Max    Skew   SRAM spread  ctrl_clk - clk
=======================  ======  =====  =====  =====  =====  ===========  ================
Routed, extracted        SS      494.7  397.5  578.6  181.1  141.5        +24.1
Routed, extracted        TT      362.0  286.4  425.1  138.8  103.7        -0.8
Routed, extracted        FF      285.3  222.4  335.7  113.3  85.0         -13.7
Tree stage, estimate     SS      505.0  412.0  579.1  167.0  126.9        +22.7
Tree stage, estimate     FF      292.3  231.9  335.9  104.0  74.3         -17.5
=======================  ======  =====  =====  =====  =====  ===========  ================

The pin buffer splits the tree into a gated side (9,412 sinks behind the 86
clock gates, the 20 SRAM clock pins among them) and an ungated side of 1,248
registers behind the builder's four balance buffers. Both sides end within
4 ps of the mean, and the skew lies inside them. On the gated side the trunk
reaches the gates' CLK pins at 252.2 to 465.5 ps at SS, with 5 to 9 cells
ahead of the gate. The branches behind the gates do not make up for it: a
gate with 1,157 sinks (a lane) adds 142 to 146 ps behind GCLK, a gate with 32
sinks 76 to 82 ps. The 86 group means therefore run from -78.8 ps
(``u_queue_data_3/read_gate``) to +83.1 ps (``u_bank_0_4/access_gate``) around
the mean, 162 ps of the 181.1 ps. Registers 9 cells from the pin arrive
57.7 ps early on average, those 12 cells away 35.6 ps late. The builder's
``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and balanced
nothing. The slew repair's repeaters and clones (``clock_split_*``) sit on
0 to 6 stages of a register's path.

The SRAM clock pins follow the registers of their own access gate within
3.3 to 6.4 ps, so their spread is the spread of the bank gates. The 49
port-register delay buffers put the 528 port registers at -5.2 and +3.4 ps
of the mean at SS. The ``ctrl_clk`` balance is a chain of 12 ``BUFx4`` at the
pin. It was set at SS on the estimate and scales with the corner otherwise
than the clk trunk of ``BUFx24`` cells: +24.1 ps after clk at SS, -13.7 ps at
FF.

The routed tree is faster than the estimate, but unevenly: early groups
gained up to 25.6 ps, late groups about 1 ps, so the skew grew by 14.1 ps
from the estimate. The tree is estimated with every clock wire on M5, and
the routed clock wire lies on the layers in the following table.

=====  ==========  =======  ==========
Layer  Clock (um)  Clock %  All nets %
=====  ==========  =======  ==========
M2     6,560       24.8     17.7
M3     8,676       32.7     32.4
M4     4,779       18.0     23.8
M5     5,080       19.2     10.8
M6     1,289       4.9      14.5
M7     114         0.4      0.9
=====  ==========  =======  ==========

4 Hold, estimate against extraction
===================================

For the worst 100 hold endpoints at FF, the global-route estimate was more
optimistic than the extraction by 6.1 ps at the median, 10.8 ps at the 90th
percentile and 13.9 ps at most, the same in all four modes. On ``leaf_valid``
to ``u_leaf_ingress/queue_write`` the estimate read +10.68 ps and the
extraction +1.13 ps. The port's reference register (the register nearest
the clk mean, in the ``g_state[0]`` accumulator group) came 15.5 ps earlier
on the routed layout, the data path 4.5 ps faster, mostly the input buffer
and its wire, and the capture clock only 11.4 ps earlier, and the library
hold time grew 1.0 ps. The capture register sits behind two port-register
delay buffers. The repair stopped short of its 15 ps margin on this path,
because its setup slack at SS on the same estimate was 42.31 ps, and one more
``BUFx2`` (41.9 ps at SS on that net) would have taken it under the 30 ps
setup margin. That reading comes from the log and the slacks, not from the
repair's source.

The sessions ran from the top of the checkout with one thread each, as
follows, with ``R`` the route_7 results folder and ``P`` its sign-off
parasitics:

.. code-block:: text

   SESSION_DB=R/6_final.odb SESSION_CORNER=ff SESSION_MODE=func SESSION_PARASITICS=P \
     openroad -no_init -no_splash -exit -threads 1 scripts/hold_breakdown.tcl

and the same for the four modes at FF and func at SS, ``skew_breakdown.tcl``
on ``6_final.odb`` (P) and ``4_cts.odb`` (``placement``) at SS, TT and FF,
``hold_correlation.tcl`` on ``6_final.odb`` (P) and ``5_1_grt.odb``
(``global_routing``) in the four modes at FF and func at SS, then
``python3 scripts/clock_hold_tables.py OUT runs/route_7_clock_hold_tables.txt``.
Not run: hold at TT, the scan and BIST modes at SS, and the correlation at
SS beyond func.

5 What it decides
=================

* Skew is structural. The gates must be reached at insertion delays that
  make up for their branches, which the builder does not do, and the
  trunk must keep its levels through the slew repair. Gated and ungated
  registers need the same number of levels.
* ``ctrl_clk``'s balance must be built of cells that scale with the corner
  as the clk trunk does.
* The clock nets must be estimated on the layers they are routed on, or
  routed on the layers they are estimated on.
* Half of the hold buffers serve scan-shift paths across gates, and follow
  the skew between gate groups. A chain order that keeps neighbours under
  one gate, with the skew down, removes most of them.
* A quarter pay for the SRAM view's hold time and stay whatever the tree.
* The hold loss from the global-route estimate to the extraction is up to
  13.9 ps on the worst 100 endpoints. A port path with less margin than
  that at the estimate can end near zero, as ``leaf_valid`` did.
