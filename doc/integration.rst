###################################
poseidon_engine integration notes
###################################

1 Design
========

``poseidon_engine`` is the Poseidon Merkle-commitment engine of the prover
die, a flat ASAP7 block that runs at 1.067 GHz (937 ps). The die carries eight
instances, one for each commitment stream, and the eight share no signal.
Each takes leaves on its west edge from the evaluation engine, sends digests
from its east edge to the commitment writer, and has its clocks, resets,
AXI4-Lite control port, BIST pins and scan pins on its south edge. Its
function, ports and registers are given in the specification and the
interface specification, and this document gives what the die must provide
around each instance.

Every figure here comes from the final database of run route_7
(``runs/route_7.rst``) and its sign-off, unless a row says otherwise. Run
route_7 is the sign-off of record: SIGNOFF PASS from one ``make signoff`` on
a clean checkout of commit 57f6ccf, with the figures of section 10. Every
hand-off check passes on its views. The pins, outline and supply straps
are unchanged from run route_4.

2 Outline and placement
=======================

The outline of one instance is given in the following table.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Outline                      Rectangle, 217.026 × 166.320 um (36,096 um^2)
Aspect                       1.30 (core 1.31), west and east the short edges
Core                         212.706 × 162.000 um at (2.160, 2.160)
Macros                       20, in two rows flush with the core edge (north
                             row at y = 122.160 um, south row at y = 2.160 um)
Layers used inside           M1 to M9 (signals on M2 to M7, supply on M1 to M9)
Eight instances              288,766 um^2 of outline in all
===========================  ==================================================

The rules for placing the instances are these:

* Each instance is placed in R0 or MX. Both keep the leaf port on the west and
  the digest port on the east, as the specification places them. MX moves the
  south edge to the north, so two instances stacked north and south can face
  their control edges across one channel. MY, R180 and the rotations are not
  allowed.
* No die wire or cell enters the outline, except M9 straps of the die that
  continue the block's supply straps (section 4.1). The block uses every layer
  up to M9 over its whole area, and it has no feedthrough.
* The die's M9 meets the block's M9 supply straps as given in section 4.
  Instances placed 21.6 um apart in x, or a multiple of it, and a multiple of
  0.270 um apart in y keep their straps and their rows on common grids, since
  21.6 um is a multiple of both the 7.2 um strap pitch and the 0.054 um site
  width.
* Each instance needs its own routing channel for 274 leaf wires on its west
  edge, 274 digest wires on its east edge and 171 wires on its south edge.

3 Pins
======

The signal pins are placed by ``flow/pins.tcl`` in bit order along their edge.
The west and east edges carry 274 pins each on M4, and the south edge 171 on
M5. Each pin is 0.084 um deep from the outline and 0.024 um wide, and pins
stand at least 0.096 um apart. The ports are listed in the following table,
generated from the final database of run route_9, with the positions of the
lowest and highest bit along the edge in block coordinates at R0.

.. include:: pins.rst

Every pin, with its layer and the centre and size of its shape, is listed in
``pins.csv``, one line a pin after a header line. Lines that start with ``#``
are comments. Both files are written from the final database by

.. code-block:: text

   openroad -no_init -no_splash -exit scripts/pin_table.tcl

which reads ``PIN_DB``, ``PIN_CSV`` and ``PIN_RST`` for another database or
other outputs. It stops with an error when the database is missing, or when a
signal pin has no placed shape, more than one, or a shape on no die edge or on
two.

The leaf and digest pins spread along their edges in bit order, bit 0 at
the north (``flow/pins.tcl``). On the west edge ``leaf_index`` takes y =
163.1 to 154.5 um and ``leaf_data`` y = 153.9 to 5.9 um, at 0.576 um, with
``leaf_valid`` and ``leaf_ready`` at y = 79.6 and 80.2 um among the data
bits. On the east edge ``digest_index`` takes y = 163.1 to 156.6 um and
``digest_data`` y = 156.2 to 45.2 um, at 0.432 um, with ``digest_valid``
and ``digest_ready`` at y = 100.5 and 100.9 um. At these pitches each pin
has 12 M4 tracks (0.048 um pitch) on the west edge and 9 on the east. In run
route_9's final database the leaf input registers stand a median of 8.4 um
from their pins, 90% within 10.1 um and at most 12.8 um
(``scripts/port_distance.tcl``); ``leaf_valid`` reaches
``u_leaf_ingress/queue_write`` through logic, 39.6 um away. The egress
registers stand a median of 6.9 um from the digest pins, 90% within
11.1 um, and ``digest_valid``'s register 51.3 um. The south pins take x =
153.7 to 173.6 um, east of the south macro row, with the clock and reset
pins at the west end of the group. ``clk`` and ``ctrl_clk`` stand 0.288 um
apart.

4 Power
=======

4.1 Supply pins and grid
------------------------

The supply pins are the M9 straps of the block's grid, which run north and
south over the whole core. Their figures are given in the following table.

================  ===================================================================
Item              Value
================  ===================================================================
Nets              ``VDD`` (29 straps) and ``VSS`` (30 straps)
Layer             M9, vertical
Width             1.600 um
Pitch             7.200 um for each net, the nets alternating 3.600 um apart
Centres           ``VSS`` at x = 3.960 + 7.2n um, ``VDD`` at x = 7.560 + 7.2n um
Extent            y = 2.151 to 164.169 um, 2.151 um inside the outline at both ends
================  ===================================================================

The die's M9 must meet these straps, either with straps of its own at the same
centres and width that reach 2.151 um into the outline at the north and south
edges to overlap their ends, or with bumps placed directly on them (section
4.2). Under MX the straps keep
their x positions.

The grid below the pins is listed in the following table, as ``flow/pdn.tcl``
builds it.

=====  ==========  ==========  =============  ===============================================
Layer  Direction   Width (um)  Pitch (um)     Use
=====  ==========  ==========  =============  ===============================================
M1     horizontal  0.018       0.540          Rails on the rows
M2     horizontal  0.018       0.540          Rails on the rows
M5     vertical    0.120       5.400, 1.080   Core straps, and straps over the macros' M4 pins
M6     horizontal  0.288       5.400          Core straps
M7     vertical    0.544       10.800         Core straps
M8     horizontal  1.600       5.400, 10.800  5.4 um over the two macro rows, 10.8 um between
M9     vertical    1.600       7.200          Supply pins
=====  ==========  ==========  =============  ===============================================

A ring on M5 and M6 in the margin between core and outline feeds the ends of
the rows.

4.2 Bumps and IR drop
---------------------

The static drop was computed with bumps at a 50 um pitch for each rail.
``VDD`` bumps are centred at (8.513 + 50i, 33.160 + 50j) um and ``VSS`` bumps
at (33.513 + 50i, 8.160 + 50j) um in block coordinates, 15 and 16 bumps inside
the core. Each bump feeds its net through every M9 strap under its 16 um pad,
at points 4 um apart along the strap, as ideal sources (``bump_sources.toml``
in the sign-off configuration, written by ``flow/drop.tcl``). The sign-off of
run route_7 fed ``VDD`` at 156 such points and ``VSS`` at 192. Both patterns
are symmetric about the middle of the outline in y, so they hold under MX as
well. Another bump placement was not analysed.

The static drop of run route_7 is given in the following table. Sign-off
states it against a 0.70 V supply, and the specification's limit at the slow
corner is 3% of 0.63 V, 18.9 mV.

=====  ===========  ===============  ====================================================
Rail   Worst drop   Share of 0.70 V  Place
=====  ===========  ===============  ====================================================
VDD    8.41 mV      1.20%            ``clkbuf_leaf_21_clk`` at (69.552, 12.690) um
VSS    9.73 mV      1.39%            ``clock_split_31`` at (95.148, 150.660) um
=====  ===========  ===============  ====================================================

The drop of the block adds to the drop of the die from its supply to the
bumps. The 18.9 mV limit is split between the two, so the die has 10.4 mV on
``VDD`` and 9.1 mV on ``VSS`` for its own part at each instance.

4.3 Power
---------

The sign-off of run route_7 reads 73.8 mW for one instance at TT over the
testbench's workload run (142.7 us at 937 ps), of which 58.95 mW is in the
SRAM macros, 5.0 mW in the clock network and 2.7 mW leakage. The macro
figure rests on the analysis estimates of the specification (2.5 mW for each
256x32 and 4 mW for each 256x64 macro) and the abstract SRAM views, so the
total is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out. Eight instances draw about 590 mW on
that basis. Power during the memory test was not analysed.

5 Clocks
========

5.1 Requirements at the pins
----------------------------

The die provides both clocks from its clock controller, as given in the
following table.

======================  ================================================================
Item                    Requirement
======================  ================================================================
``clk``                 937 ps in func and bist, the 10 ns scan clock in the scan modes
``ctrl_clk``            ``clk`` divided by two, each rising edge at a rising edge of
                        ``clk``. In the scan modes the same scan clock as ``clk``, in
                        phase, with the divider bypassed
Pin skew                At most 20 ps between the ``clk`` and ``ctrl_clk`` pins, in all
                        four modes and at every corner
Drive                   No weaker than ``BUFx4_ASAP7_75t_R`` at the pin
During reset            Both clocks run while either reset is asserted
======================  ================================================================

The constraints add the 20 ps of pin skew to the uncertainty of every path
between the two clocks, giving 48 ps for setup and 28 ps for hold. A larger
skew at the pins is not covered by the block's timing. Note that the divider's
own delay counts towards this skew, so ``ctrl_clk`` must be balanced against
``clk`` after the divider.

5.2 Trees inside the block
--------------------------

Both trees start at their south pins. The insertion delay from each pin to
the registers and its spread are given in the following table, for the func
mode with the extracted parasitics of each corner. The registers on the port
paths are to be held within 5% of the period of the mean arrival (46.9 ps for
``clk`` and 93.7 ps for ``ctrl_clk``), and the last column gives the worst of
them.

===========  ======  =========  ================  ============  =======  =================
Tree         Corner  Sinks      Mean insertion    Range         Skew     Port registers,
                                                                         worst from mean
===========  ======  =========  ================  ============  =======  =================
clk          SS      10,640     494.7 ps          397.5–578.6   181.1    +28.1 ps
clk          TT      10,640     362.0 ps          286.3–425.1   138.7    +23.9 ps
clk          FF      10,640     285.3 ps          222.4–335.7   113.3    +21.0 ps
clk, SRAMs   SS      20         503.2 ps          441.8–583.3   141.5
clk, SRAMs   TT      20         367.3 ps          323.7–427.4   103.7
clk, SRAMs   FF      20         288.6 ps          251.8–336.8   85.0
ctrl_clk     SS      104        518.8 ps          515.2–523.1   7.9      −3.6 ps
ctrl_clk     TT      104        361.2 ps          357.7–365.3   7.5      −3.5 ps
ctrl_clk     FF      104        271.7 ps          268.1–275.5   7.4      −3.6 ps
===========  ======  =========  ================  ============  =======  =================

The figures are from ``scripts/check_clocks.tcl`` on the final database of run
route_7 with sign-off's SS, TT and FF parasitics, each corner in a session of
its own, as ``make check-final`` ran it in that run. Range and skew are in ps.
The func and bist modes read the same. Every port register of run route_7 is
within its window at every corner. The latest ``clk`` port register is the
digest register ``u_digest_egress`` ``digest_data[10]``, and the leaf
registers stay within 14.6 ps (+14.6 ps at SS, −9.5 ps at TT and −10.8 ps at
FF). A later run will change these figures.

The ``clk`` skew of 181.1 ps at SS is far above the specification's budget of
about 50 ps for the tree, a known miss of the implementation. The port
registers still stay within their window, hold repair inside the block takes
up the rest, and sign-off meets setup and hold in every mode.

The ports are timed against the mean arrival of their tree. The die must
therefore treat each clock pin as a sink whose latency is the mean insertion
of the table at the corner in question, so that its own flops on the far side
of the port paths see the same edge as the block's port registers. The mean
arrival of ``clk`` is 24.1 ps earlier than that of ``ctrl_clk`` at SS, 0.8 ps
later at TT and 13.6 ps later at FF. At SS this is outside the
specification's budget of 20 ps between the two trees, a known miss of the
implementation. The paths between the two clocks inside the block are timed
with these trees as built and meet setup and hold in sign-off, so the die need
only hold the pin skew of section 5.1.

6 Resets
========

Each domain has one asynchronous, active-low reset pin, synchronized inside on
both edges by two flops on its own clock. The pins are given in the following
table.

==============  ============  =========================================  ======================
Pin             Domain        Minimum length                             Release
==============  ============  =========================================  ======================
``rst_n``       ``clk``       16 ``clk`` cycles                          Any time, either order
``ctrl_rst_n``  ``ctrl_clk``  8 ``ctrl_clk`` cycles (16 ``clk`` cycles)  Any time, either order
==============  ============  =========================================  ======================

Both clocks must run during either reset. The die needs no synchronizer of
its own and may assert and release each pin at any time. The sequence at the
ports, the effect of each reset alone and the derivation of the minimum
lengths are in the interface specification, section 9. For the die the
following points matter:

* A leaf transferred at the third ``clk`` edge after ``rst_n`` falls, or
  earlier, is lost with the queue. The leaf source must be reset with
  ``rst_n``, or count every leaf not yet hashed as lost.
* A digest not yet transferred when ``rst_n`` falls is discarded.
* The AXI4-Lite master must be reset together with ``ctrl_rst_n``, because an
  access taken just before the reset gets no response.
* The constant banks keep their contents through both resets. After power-up
  they hold no valid image and must be loaded before RUN is set.
* In the scan modes the synchronizers are bypassed, and each pin acts on its
  domain at the next clock edge.

7 Port budgets
==============

The budget of each port is the input or output delay outside the block, in
func and bist, against the mean clock arrival at the block's port registers.
The budgets are given in the following table, with the time left inside the
block as the specification derives it. The minimum delay outside is 0 for
every port.

+-------------+---------------------------------------------+--------------+-----------+------------------------------------+
| Edge        | Ports                                       | Clock        | Outside   | Inside                             |
+=============+=============================================+==============+===========+====================================+
| West        | ``leaf_valid``, ``leaf_data``,              | ``clk``      | 610 ps    | 299 ps for the input path and      |
|             | ``leaf_index``, ``leaf_ready``              |              |           | setup, or for clock to pin         |
+-------------+---------------------------------------------+--------------+-----------+------------------------------------+
| East        | ``digest_valid``, ``digest_data``,          | ``clk``      | 420 ps    | 489 ps, ``digest_ready`` to the    |
|             | ``digest_index``, ``digest_ready``          |              |           | output hold enable                 |
+-------------+---------------------------------------------+--------------+-----------+------------------------------------+
| South       | ``s_axi_*``, ``bist_mode``, ``bist_done``,  | ``ctrl_clk`` | 940 ps    | 906 ps, ``s_axi_bready`` and       |
|             | ``bist_fail``                               |              |           | ``s_axi_rready`` to the hold       |
|             |                                             |              |           | enable                             |
+-------------+---------------------------------------------+--------------+-----------+------------------------------------+
| South, test | ``scan_mode``, ``scan_enable``,             | scan clock   | 5,000 ps  | Constant in func and bist          |
|             | ``scan_in``, ``scan_out``                   |              |           |                                    |
+-------------+---------------------------------------------+--------------+-----------+------------------------------------+

The die must hold these on its side:

* Every input arrives at its pin within the outside budget after the clock
  edge at the mean arrival of the port registers, and changes no earlier than
  that edge. Every output is captured by the die within the outside budget
  after that edge.
* The skew between the die's flop at the far end of a port path and the
  block's mean arrival comes out of the outside budget.
* The leaf inputs are driven from flops of the evaluation engine across a
  channel without a pipeline station, so the 610 ps covers the sender's clock
  to output, the channel wire and the skew.
* ``digest_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive the hold
  enable of their output register directly, so they must meet the budget
  every cycle, not only while a response is offered.
* Each input is driven no weaker than ``BUFx4_ASAP7_75t_R``, and each output
  sees at most 10 fF of load.
* ``bist_mode`` is driven from a ``ctrl_clk`` register within the south
  budget. ``scan_mode`` and ``scan_enable`` stay constant while the clocks run
  at speed, and change only as given in section 8.3.

The budgets are checked in sign-off at every corner and mode, and the
registers on the port paths are held to their mean arrival as in section 5.2.

8 Modes
=======

8.1 Mode pins
-------------

The four modes are set by the pins in the following table.

============  =============  =============  ===============  ========================
Mode          ``bist_mode``  ``scan_mode``  ``scan_enable``  Clocks
============  =============  =============  ===============  ========================
func          0              0              0                937 ps and 1,874 ps
bist          1              0              0                937 ps and 1,874 ps
scan_shift    free           1              1                10 ns, in phase
scan_capture  free           1              0                10 ns, in phase
============  =============  =============  ===============  ========================

Each mode is signed off with its pins held constant, except ``bist_mode`` in
func, which may rise at any time and is timed to its ``ctrl_clk`` pin register
at the south budget. A mode pin may change only as given in section 8.2.

8.2 Sequences
-------------

The legal sequences are given in the following table.

+--------------------+------------------------------------------------------------------------------+
| Transition         | Sequence                                                                     |
+====================+==============================================================================+
| Power-up to func   | Start both clocks at their functional rates with the mode pins at 0. Hold    |
|                    | ``rst_n`` and ``ctrl_rst_n`` low for their minimum lengths and release them  |
|                    | in either order. Load the constant image over AXI4-Lite with CTRL.RUN at 0,  |
|                    | then set RUN.                                                                |
+--------------------+------------------------------------------------------------------------------+
| func to bist       | Raise ``bist_mode`` at any time. Traffic in flight is discarded, as given in |
|                    | the memory BIST description, section 5.                                      |
+--------------------+------------------------------------------------------------------------------+
| bist to func       | Lower ``bist_mode`` after ``bist_done`` rises, load the constant image       |
|                    | again, then set RUN.                                                         |
+--------------------+------------------------------------------------------------------------------+
| func to scan       | Stop the traffic, switch both clock pins to the scan clock in phase through  |
|                    | the die's clock controller, then raise ``scan_mode``, and ``scan_enable``    |
|                    | for shift, with the clocks stopped as given in section 8.3.                  |
+--------------------+------------------------------------------------------------------------------+
| scan to func       | With ``scan_mode`` still high and the clocks stopped, lower ``scan_enable``. |
|                    | Drive both resets low and give at least three scan clock edges. Then lower   |
|                    | ``scan_mode`` with the clocks stopped, switch the clocks back to their       |
|                    | functional rates, hold the resets for their minimum lengths and release      |
|                    | them. Load the constant image again before RUN is set. The reset             |
|                    | synchronizer flops keep their last value when ``scan_mode`` falls, and a     |
|                    | reset acts on the scan flops only at a capture edge.                         |
+--------------------+------------------------------------------------------------------------------+

The clocks must not run at the functional rates while ``scan_mode`` is high,
because no mode times that case. The transitions into and out of the scan
modes have not been simulated at block level.

8.3 Scan pins at the tester
---------------------------

``scan_enable`` and ``scan_mode`` reach their loads without a register,
through buffer trees that no mode times, because every mode holds both pins
constant. ``scan_enable`` feeds the SE pin of every scan flop and clock gate.
The tester must therefore change either pin only with both clocks stopped,
which here means the following:

* The change comes at least 1.0 ns after the last clock edge at the pins, so
  that this edge has reached every register first. The latest clock sink sees
  the edge 583.3 ps after the pin at SS (section 5.2).
* The next clock edge at the pins comes at least 3.0 ns after the change, the
  settle time below.

Between two edges of the 10 ns scan clock, a change that keeps both distances
counts as one with the clocks stopped. This holds for every change of the
two pins, from shift to capture and back as well as into and out of the scan
modes.

The delay from each pin to its latest load in run route_7 is given in the
following table. It is the latest arrival at any load, for a rise or a fall,
with an input delay of 0 at the pin, the ``BUFx4_ASAP7_75t_R`` driving cell
of the constraints, the 5% late derate of the constraints and sign-off's
extracted parasitics of the corner. The constraints of scan_shift and
scan_capture were read with the case analysis of the two pins released, and
both modes give the same figures.

===============  ======  ======  ========  ===========  ==========================================
Pin              Loads   Corner  Delay     Load slew    Latest load
===============  ======  ======  ========  ===========  ==========================================
``scan_enable``  10,826  SS      1,870 ps  108.9 ps     ``u_queue_data_0`` ``wdata_q[57]``, SE
``scan_enable``  10,826  TT      1,493 ps  96.9 ps      ``u_queue_data_0`` ``wdata_q[57]``, SE
``scan_enable``  10,826  FF      1,276 ps  95.4 ps      ``u_queue_data_0`` ``wdata_q[57]``, SE
``scan_mode``    50      SS      275 ps    68.5 ps      ``u_queue_data_0`` macro enable gate, B
``scan_mode``    50      TT      224 ps    62.3 ps      ``u_queue_data_0`` macro enable gate, B
``scan_mode``    50      FF      191 ps    61.2 ps      ``u_queue_data_0`` macro enable gate, B
===============  ======  ======  ========  ===========  ==========================================

``scan_enable`` reaches its 10,826 SE pins through 264 buffers, and
``scan_mode`` its 50 gate inputs through 5. The latest loads stand in the
north-west corner, the farthest point of the block from the south pins. The
figures were made on the final database of run route_7 by

.. code-block:: text

   openroad -no_init -no_splash -exit scripts/scan_enable_delay.tcl

from the top of the checkout after ``make signoff``, with ``FLOW_HOME`` set
as for the flow. The script reads ``DELAY_DB``, ``DELAY_SPEF_DIR``,
``DELAY_MODES`` and ``DELAY_CORNERS`` for another database, other parasitics,
modes or corners, and stops with an error when a database, parasitics,
Liberty or constraints file is missing or a pin has no arrival.

The settle time of 3.0 ns is the SS delay of ``scan_enable``, 1,870 ps, with
1.13 ns (60%) of margin. The margin covers the setup time of the SE pins, the
tester's own skew between the scan pins and the clock pins, and the die's
wires from its pads to the block's pins, which are not part of these figures.
The clock's own insertion delay, at least 397.5 ps at SS, is left out and
adds to the margin. The 10 ns scan period leaves room for it.

9 SRAM models
=============

The macros ``fakeram7_256x32`` and ``fakeram_256x64`` of the kit are
abstract. They have a LEF view with pins and blockages and a Liberty view at
the typical corner only, and the testbench simulates them with behavioural
models of its own. Their timing at SS and FF is the typical view with 10% of
derate, twice the margin of the cells, and their power is the analysis
estimate of the specification. Every figure that rests on them is therefore an
estimate: the timing of the paths into and out of the macros, the power of
section 4.3, the IR drop of section 4.2 and the march of the memory test,
which ran against the testbench's behavioural models.

10 Open and not checked
=======================

Run route_7 ended SIGNOFF PASS with 28 checks passing and none failing.
Frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Its
main figures are given in the following table.

============  ==========================================================================
Check         Figure in run route_7
============  ==========================================================================
slack         Setup +12.2 ps at SS and hold +1.1 ps at FF in every mode. The worst
              setup path runs from ``u_round_sequencer`` ``operand_a_select[5]`` to
              ``u_lane_2`` ``a_words[214]``, and the worst hold path is the input
              ``leaf_valid`` to ``u_leaf_ingress`` ``queue_write``
clocks        Every ``clk`` port register within 28.1 ps of the mean arrival at SS
              (window 46.9 ps), every ``ctrl_clk`` port register within 3.6 ps
              (window 93.7 ps), register clock pins at most 35.5 ps of slew at TT
              (limit 60 ps)
electrical    No pin over its slew or capacitance limit. The worst slew is
              0.294 ns at SS against 0.32 ns
routing       0 violations, 0 opens and 0 shorts on 713,467 um of wire
drc           3 of 3 items passed in the 75 windows of 374 that the deck ran,
              besides 55,382 markers in 17 rules that stock blocks also break
lvs           7 of 7 items passed, 0 shorts and 0 of 83,604 nets open
ir            1.20% on ``VDD`` and 1.39% on ``VSS`` (section 4.2)
power         73.8 mW at TT over the workload (section 4.3)
============  ==========================================================================

The project's clock check passes in every mode and corner on the final
database, with the worst clock-network pin at 55.6 ps at TT and none over the
constraints' 75 ps at any corner.

Its hand-off Liberty models agree with the block's own timing within
1.76 ps at SS, 1.69 ps at TT and 1.66 ps at FF (tolerance 9.37 ps). Each
output port's buffer stands at its pin, a median of 4.5 um away and at most
8.3 um, so the die sees a BUFx2 driving the port.

The input from ``leaf_valid`` has only 1.1 ps of hold at FF inside the
block, under the constraints' minimum input delay of 0 ps. The die must
not let this pin change before the clock edge that it is timed against.

Run route_4, from which release 1.0 was made, was not signed off. Its record
gives its figures.

The following were not checked at block level:

* antennas, for which the kit has no rules,
* DRC outside the 75 windows of 374 that the deck ran,
* timing of the SRAM macros at SS and FF beyond the derated typical view,
* wire parasitics at separate RC corners, since the SS, TT and FF
  parasitics carry the same wire capacitance (134.5 pF in run route_7),
* equivalence of the netlist to the RTL with ``scan_mode`` or
  ``scan_enable`` at 1, and of the ``scan_out`` outputs,
* the timing of ``scan_enable`` and ``scan_mode`` from their pins, which
  every mode holds constant. Their delays in section 8.3 are measured by a
  script of the project, not by sign-off,
* dynamic IR drop, electromigration and crosstalk,
* power and IR drop during the memory test,
* test pattern generation, fault coverage and capture simulation for scan,
* the transitions between the functional and the scan modes,
* effects between instances, such as common bumps, die-level clock skew and
  the die's share of the IR drop, which are the die's to check.
