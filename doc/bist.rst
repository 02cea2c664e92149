###########################
poseidon_engine memory BIST
###########################

1 Design
========

One March C− controller on ``clk`` tests all 20 SRAM macros of the engine in
parallel at the core clock. Each macro sits in a wrapper whose collar
multiplexes the controller's requests in front of the macro input register
and compares the read-data register with the expected word. No gate stands
between a macro output and its read-data register in any mode. The march has
the elements up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0, or
10 operations an address, and runs them over 256 addresses for each of four
data backgrounds (0x00000000, 0x55555555, 0x33333333 and 0x0F0F0F0F, repeated
across the 64-bit macros). That is 10,240 operation cycles, and the compare
pipeline adds a few more.

The march runs while the ``bist_mode`` pin is high. The pin is registered on
``ctrl_clk`` and again on ``clk``, and the registered value holds the rest of
the core in synchronous reset. The results are read over AXI4-Lite and shown
on the ``bist_done`` and ``bist_fail`` pins. The march overwrites every word of
every macro, so the constant image must be loaded again afterwards.

2 Pins and registers
====================

The pins that the test uses are listed in the following table. Their budget
is 940 ps against ``ctrl_clk``, as for the AXI4-Lite port.

===============  =========  ================================================================
Pin              Direction  Function
===============  =========  ================================================================
``bist_mode``    in         High to hold the core and run the march. Driven from a
                            ``ctrl_clk`` register of the die
``bist_done``    out        BIST_STATUS.DONE, one ``ctrl_clk`` edge later
``bist_fail``    out        BIST_STATUS.FAIL, one ``ctrl_clk`` edge later
===============  =========  ================================================================

The registers that belong to the test are listed in the following table.
Offsets are byte addresses on the AXI4-Lite port. All of them sit in the core
domain and answer SLVERR with read data 0 while ``rst_n`` holds the core in
reset (STATUS.CORE_RESET = 1). The hold of ``bist_mode`` does not make them
answer SLVERR.

========  =============  ======  =====  ==========================================
Offset    Name           Access  Reset  Contents
========  =============  ======  =====  ==========================================
0x0008    STATUS         RO             Bit 2 BIST_MODE, the registered pin
0x0020    BIST_CTRL      RW      0      March start
0x0024    BIST_STATUS    RO      0      March state and result
0x0028    BIST_FAIL_MAP  RO      0      Failing macros
0x002C    BIST_CYCLES    RO      0      Length of the last march
========  =============  ======  =====  ==========================================

The fields are given in the following table. Bits not listed read as 0 and
ignore writes.

+---------------+-------+------------+---------------------------------------------------------------+
| Register      | Bits  | Field      | Meaning                                                       |
+===============+=======+============+===============================================================+
| BIST_CTRL     | 0     | START      | A write of 1 with WSTRB bit 0 set, while ``bist_mode`` is     |
|               |       |            | high and no march runs, starts the march again. Any other     |
|               |       |            | write answers OKAY and has no effect. Reads 0.                |
+---------------+-------+------------+---------------------------------------------------------------+
| BIST_STATUS   | 0     | DONE       | The last march ran to its end                                 |
+---------------+-------+------------+---------------------------------------------------------------+
|               | 1     | FAIL       | The march has found at least one failing macro. Set at the    |
|               |       |            | first failing compare, before DONE                            |
+---------------+-------+------------+---------------------------------------------------------------+
|               | 2     | RUNNING    | A march is in progress                                        |
+---------------+-------+------------+---------------------------------------------------------------+
|               | 12:8  | FIRST_FAIL | Index of the first failing macro, the lowest index among the  |
|               |       |            | macros that failed in the first failing cycle, 0 if none      |
+---------------+-------+------------+---------------------------------------------------------------+
| BIST_FAIL_MAP | 19:0  | MAP        | Bit n set when macro n failed at any compare                  |
+---------------+-------+------------+---------------------------------------------------------------+
| BIST_CYCLES   | 15:0  | CYCLES     | ``clk`` cycles since the start of the current or last march,  |
|               |       |            | counted while it runs and kept when it ends or stops          |
+---------------+-------+------------+---------------------------------------------------------------+

A march has passed when BIST_STATUS reads DONE = 1 and FAIL = 0
(0x00000001). With FAIL = 1, FIRST_FAIL and BIST_FAIL_MAP name the macros. The
result registers are cleared by a core reset from ``rst_n`` and at the start of
each march. ``ctrl_rst_n`` and the fall of ``bist_mode`` leave them as they
are, so the result stays readable after the test until the next march or core
reset. ``ctrl_rst_n`` clears the ``bist_done`` and ``bist_fail`` pins while it
is asserted, and they follow the registers again once it is released.

If ``bist_mode`` falls before the end, the march stops, RUNNING clears and
DONE stays 0. FAIL, FIRST_FAIL and BIST_FAIL_MAP then keep what the march had
found up to that cycle, which is not a complete result.

3 Macro index
=============

FIRST_FAIL and BIST_FAIL_MAP number the macros as in the following table,
which also gives the place of each macro in the final database of run route_7
(lower left corner of the macro in block coordinates at R0).

=====  ====================  ===================  =====  ==========  ===========
Index  Wrapper               Macro                Row    x (um)      Contents
=====  ====================  ===================  =====  ==========  ===========
0      ``u_bank_0_0``        ``fakeram7_256x32``  north  76.410      Lane 0, bank 0
1      ``u_bank_0_1``        ``fakeram7_256x32``  north  84.780      Lane 0, bank 1
2      ``u_bank_0_2``        ``fakeram7_256x32``  north  101.790     Lane 0, bank 2
3      ``u_bank_0_3``        ``fakeram7_256x32``  north  110.160     Lane 0, bank 3
4      ``u_bank_0_4``        ``fakeram7_256x32``  north  127.170     Lane 0, bank 4
5      ``u_bank_1_0``        ``fakeram7_256x32``  north  135.540     Lane 1, bank 0
6      ``u_bank_1_1``        ``fakeram7_256x32``  north  152.550     Lane 1, bank 1
7      ``u_bank_1_2``        ``fakeram7_256x32``  north  160.920     Lane 1, bank 2
8      ``u_bank_1_3``        ``fakeram7_256x32``  south  127.170     Lane 1, bank 3
9      ``u_bank_1_4``        ``fakeram7_256x32``  south  135.540     Lane 1, bank 4
10     ``u_bank_2_0``        ``fakeram7_256x32``  south  59.400      Lane 2, bank 0
11     ``u_bank_2_1``        ``fakeram7_256x32``  south  76.410      Lane 2, bank 1
12     ``u_bank_2_2``        ``fakeram7_256x32``  south  84.780      Lane 2, bank 2
13     ``u_bank_2_3``        ``fakeram7_256x32``  south  101.790     Lane 2, bank 3
14     ``u_bank_2_4``        ``fakeram7_256x32``  south  110.160     Lane 2, bank 4
15     ``u_queue_data_0``    ``fakeram_256x64``   north  17.280      Leaf bits 63:0
16     ``u_queue_data_1``    ``fakeram_256x64``   north  42.660      Leaf bits 127:64
17     ``u_queue_data_2``    ``fakeram_256x64``   south  17.280      Leaf bits 191:128
18     ``u_queue_data_3``    ``fakeram_256x64``   south  42.660      Leaf bits 255:192
19     ``u_queue_index``     ``fakeram7_256x32``  north  59.400      Leaf tree index
=====  ====================  ===================  =====  ==========  ===========

The north row stands at y = 122.160 um and the south row at y = 2.160 um. Each
macro instance is ``u_macro`` inside its wrapper.

4 Test sequence
===============

The steps of a test from the functional mode are given in the following
table, with the time each takes. An AXI4-Lite access to a register takes 3
``ctrl_clk`` edges from the edge that first samples the valid to the edge of
the response handshake when the master holds BREADY or RREADY high, because
the slave raises its ready at the first edge, takes the address at the next,
decides in the cycle after and raises the response valid at the edge before
the handshake. Accesses offered back to back start 4 cycles apart. A write to
the constant window took 6 ``ctrl_clk`` cycles from the edge that launched its
valid, 5 edges counted as above, with the engine stopped, in an RTL simulation
of this sequence on the frozen RTL. The march lengths are those of the
testbench's ``bist`` run in the sign-off of run route_7.

+------+-----------------------------------------------------------+-------------------------------------+
| Step | Action                                                    | Time                                |
+======+===========================================================+=====================================+
| 1    | Optional, to keep the digests in flight: stop offering    | Up to one compression, 38,376       |
|      | leaves, write CTRL = 0 and read STATUS until BUSY and     | ``clk`` cycles from RUN to the      |
|      | DIGEST_PENDING are 0.                                     | first digest in the workload run    |
+------+-----------------------------------------------------------+-------------------------------------+
| 2    | Drive ``bist_mode`` high. The core is held and the march  | 2 ``clk`` cycles after the          |
|      | starts at the second ``clk`` edge after the ``ctrl_clk``  | ``ctrl_clk`` edge that samples the  |
|      | edge that samples the pin, and RUN is cleared at the same | pin                                 |
|      | edge.                                                     |                                     |
+------+-----------------------------------------------------------+-------------------------------------+
| 3    | Optional: read BIST_STATUS, which shows RUNNING           | 3 ``ctrl_clk`` edges                |
|      | (0x00000004).                                             |                                     |
+------+-----------------------------------------------------------+-------------------------------------+
| 4    | Wait for ``bist_done`` high, or read BIST_STATUS until    | 10,252 ``clk`` cycles from the      |
|      | DONE is 1.                                                | ``ctrl_clk`` edge that samples      |
|      |                                                           | ``bist_mode`` to the one that       |
|      |                                                           | samples ``bist_done`` (9.6 us)      |
+------+-----------------------------------------------------------+-------------------------------------+
| 5    | Read BIST_STATUS, BIST_FAIL_MAP and BIST_CYCLES.          | 11 ``ctrl_clk`` edges, back to      |
|      | ``bist_fail`` gives pass or fail without a read.          | back. BIST_CYCLES reads 10,246 on a |
|      |                                                           | passing march                       |
+------+-----------------------------------------------------------+-------------------------------------+
| 6    | Optional, to repeat the march: write BIST_CTRL = 1 with   | 3 ``ctrl_clk`` edges for the write  |
|      | ``bist_mode`` still high. The march starts one ``clk``    | and the march of step 4             |
|      | cycle after the write is decided, before its response,    |                                     |
|      | and clears the results.                                   |                                     |
+------+-----------------------------------------------------------+-------------------------------------+
| 7    | Drive ``bist_mode`` low. The core leaves its hold with an | Free from the second ``clk`` edge   |
|      | empty queue, zero counters and RUN at 0. The results stay | after the ``ctrl_clk`` edge that    |
|      | readable.                                                 | samples the pin                     |
+------+-----------------------------------------------------------+-------------------------------------+
| 8    | Load the constant image again, the 3,088 used words of    | 18,528 ``ctrl_clk`` cycles (34.7    |
|      | the window (specification, section 8), each with WSTRB =  | us), one write every 6 cycles       |
|      | 0xF, then write CTRL = 1.                                 |                                     |
+------+-----------------------------------------------------------+-------------------------------------+

From step 2 to the result of step 5 a passing test takes about 5,140
``ctrl_clk`` cycles, 9.6 us. The specification's limit for the march is 30,000
core cycles. ``bist_fail`` and FAIL can rise while the march still runs, so a
failing macro is known before DONE.

5 Traffic in flight
===================

``bist_mode`` acts on the core at the second ``clk`` edge after the
``ctrl_clk`` edge that samples it high, called the hold edge here. At the hold
edge:

* ``leaf_ready`` falls and the queue is emptied. A leaf transferred at the
  hold edge or earlier is discarded with the queue, and no leaf is taken
  while ``bist_mode`` is high.
* ``digest_valid`` falls. A digest transferred at the hold edge or earlier is
  correct. A digest not yet transferred is discarded, and the compression in
  progress is abandoned without a digest.
* RUN is cleared and cannot be set again while ``bist_mode`` is high.
* The core counters and PERF registers are cleared and read 0 while
  ``bist_mode`` is high.

The AXI4-Lite slave keeps working. The ID, CTRL, STATUS and core registers
answer OKAY, and every access to the constant window answers SLVERR with no
effect. A window access that had already been passed to the core when the
``ctrl_clk`` edge samples ``bist_mode`` high answers SLVERR without hanging. An
access answered at that edge or earlier answers as usual. The march
overwrites the word in either case.

A core reset from ``rst_n`` during the march resets the controller and stops
the march. If ``rst_n`` is released while ``bist_mode`` is still high, the
march starts again from the beginning. ``ctrl_rst_n`` alone leaves the march
running and its results in place.

After ``bist_mode`` falls, the engine is in its reset state. The queue is
empty, the first leaf offered becomes the left input of the next pair, and no
compression can start until software has loaded the constants and set RUN.

6 Verification
==============

The testbench covers the test in the runs ``bist`` (a passing march, the
register fields, the pins, window accesses during the march, ``ctrl_rst_n``
during the result and START with ``bist_mode`` low), ``bist_fault`` (faults
injected into the SRAM models, with FIRST_FAIL and BIST_FAIL_MAP checked for
each macro), ``bist_midtraffic`` (``bist_mode`` raised with leaves queued
and a compression running, then the image loaded again and digests checked)
and ``bist_reset_exit`` (a core reset that ends in the cycle in which the
hold of ``bist_mode`` ends, during a march and after one, followed by
accesses to a bank and a march on good macros that must pass). All four pass
on the RTL and on the synthesized and final netlists in the sign-off of run
route_7. The march ran against the behavioural SRAM models of
the testbench, so the test of real macros rests on their abstract views.
