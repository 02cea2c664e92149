####################
poseidon_engine scan
####################

1 Design
========

Every flop of the engine except the two synchronizer stages of each reset
synchronizer is an SDFH scan flop. The final database of run route_7 holds
10,744 flops, of which 10,740 are on 24 chains: 23 chains on ``clk`` and one
on ``ctrl_clk``, with no chain mixing the two clocks. The flow swaps the flops
to SDFH after the floorplan and stitches them by location after global
placement, in a serpentine through horizontal stripes of 10.8 um from the
south edge to the north edge, cut into chains of equal length within each
clock. Chain 0 therefore starts in the south-west corner and chain 22 ends in
the north. Both scan modes run at the 10 ns scan clock, and the SRAM macros
are disabled in them.

2 Pins
======

The scan pins sit on the south edge on M5, at the east end of the south pin
group after the AXI4-Lite pins. They are listed in the following table, with
their positions from ``pins.csv``.

=================  =========  =====  ==================  ==================================================
Pin                Direction  Bits   x (um)              Function
=================  =========  =====  ==================  ==================================================
``scan_mode``      in         1      171.276             1 in both scan modes, unregistered
``scan_enable``    in         1      168.876             1 to shift, 0 to capture, unregistered
``scan_in``        in         24     168.972 to 171.180  Bit n feeds the SI pin of the first flop of chain n
``scan_out``       out        24     171.372 to 173.580  Bit n is the QN of the last flop of chain n AND
                                                         ``scan_mode``
=================  =========  =====  ==================  ==================================================

The scan stitch places a buffer of its own at each ``scan_in`` and
``scan_out`` pin and one on ``scan_mode`` for the output gates. The later
repair steps add hold buffers and repeaters on these paths. The cells of the
final database of run route_7 between each pin and its chain are given in
the following table.

=====================================  ===================================================
Path                                   Cells in run route_7
=====================================  ===================================================
``scan_in[n]`` to the SI pin of the    ``scan_in_buffer_n`` (``BUFx2_ASAP7_75t_R``, sized
first flop of chain n                  to ``BUFx3_ASAP7_75t_R`` on chains 6, 11, 12, 17,
                                       20 and 22), 0 to 9 hold buffers before or after
                                       it, and 2 or 3 repeaters on 14 chains, 3 to 10
                                       buffers in all
QN of the last flop of chain n to      0 to 9 repeaters, then ``scan_out_gate_n``
``scan_out[n]``                        (``AND2x2_ASAP7_75t_R``), then
                                       ``scan_out_buffer_n`` (``BUFx2_ASAP7_75t_R``)
``scan_mode`` to the B input of every  ``scan_mode_buffer`` (``BUFx2_ASAP7_75t_R``),
``scan_out_gate_n``                    which drives only the 24 gates
=====================================  ===================================================

None of these paths inverts, since every cell on them but the AND gate is a
buffer. Because the gate takes ``scan_mode`` as its second input, every
``scan_out`` pin reads 0 outside the scan modes.

The pin values in the two scan modes are given in the following table.

==========================  ==========================  ==========================================
Pin                         scan_shift                  scan_capture
==========================  ==========================  ==========================================
``scan_mode``               1                           1
``scan_enable``             1                           0
``clk`` and ``ctrl_clk``    10 ns scan clock, in phase  10 ns scan clock, in phase
``rst_n``, ``ctrl_rst_n``   1                           Free, acting at the next clock edge
Other inputs                Free                        Free
==========================  ==========================  ==========================================

With ``scan_mode`` high each reset synchronizer is bypassed, so ``rst_n`` and
``ctrl_rst_n`` act on their domains directly. Every port has half of the scan
period, 5 ns, as input or output delay against the scan clock in both modes.
``scan_mode`` and ``scan_enable`` go to their loads without a register and may
change only while the clocks are stopped or between scan clock edges with
that budget.

3 Chains
========

The chains of the current flow are listed in the following table. Each unit
is given with the number of its flops on the chain, in the order in which the
chain first reaches it. The order of every flop is in ``scan_chains.txt``.

The chains are stitched at placement (``flow/scan_stitch.tcl``), which since
commit 3df738c orders the flops by clock-gate group and then by location. The
description was traced from the placement database of the current flow (a
clean clone of commit 311830e built to placement with 12 threads), and the
chains traced from the same flow's globally routed database (place_8b with
the tree of ``runs/cts_8.rst``) matched it with no chain differing. No routed
run of this flow has been made yet, so the figures below that name run
route_7 describe release 1.1's chains, which were ordered by location only.
Release 1.1's description is the one at its commit.

On the placement and global-route databases the flush part of the check
fails (about 40% of the bits at each ``scan_out``), while every load probe
passes: the tie-low buffer that synthesis puts on each ``scan_out`` is still
present there, and ``write_verilog`` gives its dangling net the port's name,
so the simulated port has two drivers. The final stage removes such buffers
(``flow/final.tcl``), and the final database of route_7 has none; the flush
is judged on the final database only.

.. include:: scan_chains.rst

The 24 chains hold 10,740 flops. Chains 0 to 21 have 463 flops, chain 22 has
452 and chain 23 has 102, against the specification's limit of 500.

``scan_chains.txt`` has the format of the interface specification, section
11, with one more field at the end of each chain line, ``upright`` or
``inverted``, which states whether ``scan_out`` shows the bit shifted in at
``scan_in`` upright or inverted after as many shifts as the chain is long.
Lines that start with ``#`` are comments. The instance names are those of the
final netlist, written by ``write_verilog`` from the final database.

4 Inversions
============

An SDFH flop takes SI (in shift) or D (in capture) and drives only QN, which
is the captured value inverted. Each flop of a chain therefore inverts the
data once. The flush check traced 18 to 625 buffers and inverters on each
chain of run route_7, pin buffers, hold buffers and repeaters included, with
no inversion outside the flops, and every one of them is a buffer in the
netlist. For a chain of length L with its flops numbered k = 1 at
``scan_in`` to k = L at ``scan_out``, the inversions are given in the
following table.

============================================  ====================================
Path                                          Inversions
============================================  ====================================
``scan_in`` to the value captured by flop k   k − 1
Value captured by flop k to ``scan_out``      L − k + 1
``scan_in`` to ``scan_out``, whole chain      L
============================================  ====================================

To load value v into flop k, the bit shifted in for it is v inverted k − 1
times. After capture, the first bit at ``scan_out`` is the value captured by
flop L, inverted once, and the value captured by flop k appears after L − k
further shifts, inverted L − k + 1 times. In run route_7 chains 0 to 21 have
463 flops, an odd length, so their ``scan_out`` repeats the ``scan_in`` stream
inverted, 463 shifts later. Chains 22 and 23 have even lengths (452 and 102)
and repeat it upright.

5 Shift and capture
===================

In scan_shift every clock gate is open, because the test enable of each of
the 86 clock gates is ``scan_enable``, and every flop takes its SI. Both
clock pins carry the same tester clock, so chain 23 on ``ctrl_clk`` shifts
with the others.

In scan_capture the flops take D and the clock gates follow their functional
enables. Capture runs at the 10 ns scan clock and is meant for stuck-at
faults. The reset pins reach the logic resets without the synchronizers, so a
pattern can reset either domain at the capture edge.

6 SRAM bypass
=============

``scan_mode`` holds the chip enable of every macro low, since the wrapper
drives the macro with its registered enable AND NOT ``scan_mode``. No macro is
read or written in either scan mode, and the macro inputs are observed at the
wrapper's input registers (``ce_q``, ``we_q``, ``addr_q`` and ``wdata_q``),
which are on the chains.

The read-data register of each wrapper (``rdata``, 32 or 64 flops) takes its D
pin straight from the macro output, and its clock passes the wrapper's read
gate, whose enable is the flop ``read_q`` of the same wrapper and whose test
enable is ``scan_enable``. In shift the gate is open and the register shifts
from SI. In capture the gate opens only in a wrapper whose ``read_q`` holds 1,
and the register then captures the output of a disabled macro, which a test
pattern generator must treat as unknown. Each pattern must therefore load 0
into the 20 ``read_q`` flops (``u_bank_L_k/read_q$_SDFF_PP0_``,
``u_queue_data_q/read_q$_SDFF_PP0_`` and ``u_queue_index/read_q$_SDFF_PP0_``),
or mask the read-data registers of any wrapper whose ``read_q`` it loads with
1. The BIST compare flops (``bist_fail`` in each wrapper) read the read-data
register and the controller's expected word, both from flops, and need no
such care.

7 Verification
==============

The flush simulation was run on the final database of run route_7 with this
command:

.. code-block:: text

   python3 scripts/check_scan_flush.py \
       build/flow/results/asap7/poseidon_engine/base/6_final.odb \
       --out build/checks/scan_flush \
       --description build/flow/results/asap7/poseidon_engine/base/6_final_scan_chains.txt \
       --expect doc/scan_chains.txt

It writes the netlist from the database, traces each chain from its
``scan_in`` to its ``scan_out`` through buffers and the output gate, writes
the traced chains as a description beside the database, and holds them to
the committed ``scan_chains.txt``: every chain's clock, length and polarity
and every flop at its position. It then shifts a random stream through all
chains at once in Icarus with ``scan_mode`` and ``scan_enable`` at 1 and
both resets at 1. Every ``scan_out`` must show its ``scan_in`` stream L
shifts later, and in each of the last 8 shifts every flop that the
committed description names must show at its QN pin the bit that its
position gives (section 4). ``make check-scan`` and ``make check-final`` run
it in this form.

On the final database of run route_7 it passed with no failing item in 133
to 166 seconds. It found 24 chains covering 10,740 of 10,740 SDFH flops with
none twice, one clock on each chain, no inversion outside the flops, the
traced chains equal to ``scan_chains.txt`` in all 10,740 positions, every
``scan_out`` equal to its ``scan_in`` stream L shifts later, inverted on the
chains of 463 flops and upright on chains 22 and 23, over 527 shift cycles
(65 bits compared on each chain of 463 flops, 76 on chain 22 and 426 on
chain 23), and every flop at its described position in the last 8 shifts.

The comparison was seen to fail on two wrong descriptions, with the same
netlist. With flops 10 and 11 of chain 5 exchanged in a copy of
``scan_chains.txt``, ``expect_match`` failed at position 10 of chain 5 and
the shift bench found 6 wrong probes on that chain, first at position 10.
With the description of release 1.0, written from run route_4's netlist,
all 24 chains differed, and every chain had wrong probes (1,705 to 1,888
probes a chain).

The flow times ``scan_in`` for hold, so its repair buffers the paths from
the pins to the chain heads. The hold slack of these paths in the sign-off of
run route_7, for both scan modes, is given in the following table, with the
minimum input delay of 0 that the constraints assume at every ``scan_in``
pin. The figures are the same in scan_shift and scan_capture.

======  ===================================  ===================================================
Corner  Least hold slack, ``scan_in`` paths  Worst hold slack, whole mode
======  ===================================  ===================================================
SS      +78.1 ps (``scan_in[23]``)           +17.5 ps (``leaf_valid`` to ``queue_write``)
TT      +43.9 ps (``scan_in[23]``)           +5.2 ps (``leaf_valid`` to ``queue_write``)
FF      +13.3 ps (``scan_in[10]``)           +1.1 ps (``leaf_valid`` to ``queue_write``)
======  ===================================  ===================================================

The die's path to a ``scan_in`` pin therefore needs no added delay. The
worst hold path of both scan modes is the func input path from the
``leaf_valid`` pin to ``u_leaf_ingress/queue_write``, met by 1.1 ps at FF,
as in func. Setup in both scan modes is met by 4.468 ns at SS, 4.597 ns at TT and
4.672 ns at FF, the least of them on the path from
``u_queue_data_0/addr_q[7]`` to ``scan_out[22]``.

No test pattern generation, fault coverage or capture simulation has been
run at block level.

8 Generated files
=================

``scan_chains.txt`` and ``scan_chains.rst`` are generated and must not be
edited. The first is the description that the flush simulation above writes
beside the database it traced (``--description``), copied unchanged, so its
first line names that database: the final database of the run of record for a
release, and for the current flow its placement database (section 3). The second is written from it by

.. code-block:: text

   python3 scripts/scan_order.py doc/scan_chains.txt --out doc/scan_chains.rst

which stops with an error on a missing file, a line it does not understand, a
position out of order, a flop listed twice or a chain whose length does not
match its flops.
