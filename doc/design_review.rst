#############################
poseidon_engine design review
#############################

1 Review of the plan
====================

The plan was reviewed before any design work, against the requirements alone.
The review worked concrete cases through the plan step by step, recomputed its
budgets and kept only faults that it could show with a failing case. Each
finding was then fixed in the plan and in the specification. The findings are
listed in the following table. A run marked planned has not been made yet.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                       |
+======+==========================================+==========+======================================+==================================+
| R1   | digest_ready goes into a flop. The       | high     | Ready inputs drive the hold enable   | Bench run ready_random, with     |
|      | writer takes digest D at edge k, the     |          | of their output register directly,   | digest_ready, s_axi_bready and   |
|      | egress learns of it at k + 1 and offers  |          | within 489 ps on the east edge and   | s_axi_rready random and toggling |
|      | D again, and D is taken twice. If ready  |          | 906 ps on the south edge.            | every cycle, each digest and     |
|      | falls after one high cycle, a digest the |          |                                      | response checked once (passes)   |
|      | writer never took is dropped.            |          |                                      |                                  |
|      | s_axi_bready and s_axi_rready give a     |          |                                      |                                  |
|      | second or a missing B or R beat in the   |          |                                      |                                  |
|      | same way.                                |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R2   | A scan flop on scan_enable loads chain   | high     | scan_mode and scan_enable go         | Flush simulation of every chain  |
|      | data from the second shift edge, and the |          | unregistered to their loads and are  | on the final netlist, and func   |
|      | first 0 in a pattern stops shifting      |          | constant by case analysis. scan_in   | timing with scan_out constant in |
|      | across the block. A scan_in register on  |          | and scan_out connect straight to the | sign-off (planned)               |
|      | ctrl_clk puts a ctrl_clk flop at the     |          | chain ends, and scan_out is ANDed    |                                  |
|      | head of clk chains, and a scan_out from  |          | with scan_mode.                      |                                  |
|      | a clk flop misses func timing by 3 ps.   |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R3   | rst_n falls during a leaf stream. The    | medium   | The ready flops are cleared one edge | Bench runs resets and            |
|      | synchronized reset asserts at once, but  |          | before the logic behind them and     | reset_every_cycle, each reset    |
|      | leaf_ready clears only at the next edge, |          | rise only after it leaves reset,     | asserted in every cycle of a     |
|      | where the sender counts a leaf that the  |          | with no gate after the flop. This    | leaf transfer and of an AXI      |
|      | cleared input register loses. AWREADY    |          | replaces the AND gate first planned, | write and read (passes)          |
|      | and ARREADY do the same under            |          | as review case 1 below.              |                                  |
|      | ctrl_rst_n, and the master waits for a   |          |                                      |                                  |
|      | response forever.                        |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R4   | With leaves queued and a compression     | high     | bist_mode holds all but the BIST     | Bench run bist_midtraffic, with  |
|      | running, bist_mode rises. Leaves are     |          | controller, the collars, the result  | no digest until the constants    |
|      | still accepted and then lost, the        |          | registers and the AXI4-Lite slave in | are loaded again and the engine  |
|      | compression reads march data as          |          | synchronous reset, clears RUN and    | restarted (passes)               |
|      | constants and sends a wrong digest, and  |          | empties the queue. Constants are     |                                  |
|      | after bist_mode falls the engine pops    |          | loaded again after a march.          |                                  |
|      | march data as leaves.                    |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R5   | The banks sat under the clock gate of    | high     | Each SRAM wrapper has its own clock  | Bench runs constants (load and   |
|      | their lane. With the engine stopped all  |          | gate, enabled by any access to it.   | read-back with the engine        |
|      | lanes are gated. Constant writes then    |          |                                      | stopped), workload (digests      |
|      | answer OKAY without reaching the macros, |          |                                      | against the model), bist (a      |
|      | BIST reports 15 false failures, and the  |          |                                      | passing march) and bist_fault    |
|      | idle lane 0 cannot deliver round         |          |                                      | (an injected fault found)        |
|      | constants during a compression.          |          |                                      | (passes)                         |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R6   | Every constant was stored as its         | medium   | R^2 mod p and the factor 1 of the    | Reference model tests, with      |
|      | Montgomery image, R^2 mod p included,    |          | digest conversion are plain          | Poseidon(1, 2) against its known |
|      | and the image held R^3 mod p. A leaf of  |          | integers. The Poseidon constants are | value (made, pass). Bench run    |
|      | value 1 converted to R^2 mod p and every |          | Montgomery images.                   | workload (passes)                |
|      | digest was wrong.                        |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R7   | Two lanes were ruled out at about 375    | medium   | Capacity is given as the reason, and | Reference model schedule report  |
|      | product times, but a list schedule gives |          | the RTL elaborates LANES for 3 and 4 | of product times and bank words  |
|      | about 300, inside the 45,000-cycle       |          | only.                                | for 2, 3 and 4 lanes (made, 278  |
|      | bound. What rules them out is capacity,  |          |                                      | product times for 3 and 4 lanes, |
|      | since ten banks hold 2,560 words and the |          |                                      | 2,560 words for 2)               |
|      | image needs 3,088.                       |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R8   | The macros alone draw 56 mW, or 1.9      | high     | Each bump is modelled as the M9      | Drop run on the floorplan grid   |
|      | W/mm^2 over the core and 3.6 W/mm^2      |          | strap points under its 16 um pad,    | (made)   , then the sign-off IR  |
|      | along the north row. With one source     |          | the M8 and M9 mesh is denser over    | check at the first routed run    |
|      | point for each bump at a 50 um pitch,    |          | the macro rows, and the drop is      | (planned)                        |
|      | the estimated drop is about 3.2% from    |          | computed on the floorplan grid with  |                                  |
|      | the macros alone and 4.2% in all, above  |          | the macro powers before placement.   |                                  |
|      | the 3% limit.                            |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R9   | Lanes 0 and 2, the state unit and the    | medium   | The state unit and the sequencer     | Region densities and global-     |
|      | sequencer (about 26,000 cells, 4,300     |          | move to the middle band west of the  | route overflow at the first      |
|      | um^2) were stacked in a region of 62 ×   |          | K0 and K2 banks, next to the read    | placement (made)                 |
|      | 66 um (4,100 um^2) between the K0 and K2 |          | side of the queue. The floorplan     |                                  |
|      | banks, about 100% full before hold and   |          | script reports the density of each   |                                  |
|      | tree cells, while the rest of the core   |          | region.                              |                                  |
|      | averaged 33%.                            |          |                                      |                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+
| R10  | The unit table totals 43,000 cells,      | medium   | The estimate carries 8,000 to 15,000 | Cell counts of logic, hold and   |
|      | while hold repair at the 968 macro       |          | cells for hold, tree and repair, the | tree cells at the first          |
|      | inputs (about five buffers each) and on  |          | macro input registers may take a     | placement (made) and after       |
|      | about 9,400 scan flops adds about 7,400  |          | delayed clock branch, and the placed | global routing of route_1        |
|      | cells before the clock tree and setup    |          | count is compared with 50,000 at the | (made, 80,779; the planned size  |
|      | repair.                                  |          | first routed run.                    | is now about 81,000)             |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------+

The review also confirmed n' = 0xEFFFFFFF, the [0, 2p) bound through CIOS with
R = 2^256, the conversion bounds, the count of 386 constant elements, the
west-edge budget for the leaf inputs and ``leaf_ready``, the SRAM read and setup
paths, the stage-2 carry loop, the March C− length of 10,240 cycles, the flop
count against 24 chains of 500 and the polarity of the SDFH scan flop.

2 Review of the refined plan
============================

The refined plan was reviewed in the same way, and five cases were found and
fixed before the RTL was written. They are listed in the following table.

+------+--------------------------------------------+------------------------------------------+------------------------------------+
| Case | Failing case                               | Fix                                      | Covered by                         |
+======+============================================+==========================================+====================================+
| 1    | The synchronizer asserted its reset        | Both edges of each reset are             | Bench runs resets and              |
|      | asynchronously, and each ready output was  | synchronized. The ready and valid flops  | reset_every_cycle at the minimum   |
|      | ANDed with it. A reset pin then reached    | are cleared by the port reset one edge   | reset lengths, alone and together, |
|      | the outputs through a combinational path,  | before the logic reset, rise only after  | and the four-state simulation with |
|      | and a ready could fall between clock       | the logic has left reset, and drive      | no control output unknown after    |
|      | edges, too late for the setup of the       | their pins with no gate.                 | reset (passes)                     |
|      | neighbour that samples it.                 |                                          |                                    |
+------+--------------------------------------------+------------------------------------------+------------------------------------+
| 2    | With the leaf as operand A of the          | The conversion takes A = R^2 mod p and B | Reference model contract and       |
|      | conversion, the running value of a CIOS    | = leaf, under the lane contract A < 2p,  | conversion tests (made, pass).     |
|      | step, bounded by A + p, passes 256 bits    | B < 2^256 and A × B < p × R.             | Bench run noncanonical, with       |
|      | for a leaf near 2^256.                     |                                          | leaves of p and above (passes)     |
+------+--------------------------------------------+------------------------------------------+------------------------------------+
| 3    | Clearing RUN during a compression left the | The compression finishes and its digest  | Bench run constants, with window   |
|      | outcome of that compression unspecified,   | leaves. STATUS.BUSY shows it, window     | accesses while running and while   |
|      | and a window write accepted because RUN    | accesses answer SLVERR while RUN or BUSY | busy (passes)                      |
|      | was 0 could change the banks under the     | is 1, and a compression starts only when |                                    |
|      | compression still running.                 | no window access is in flight.           |                                    |
+------+--------------------------------------------+------------------------------------------+------------------------------------+
| 4    | The skew between the clk and ctrl_clk pins | The interface limits the pin skew to 20  | Setup and hold in every mode at    |
|      | was not limited, and paths between the two | ps in all four modes, and the            | both corners in sign-off (planned) |
|      | clocks had no margin for it.               | constraints add 20 ps to the setup and   |                                    |
|      |                                            | hold uncertainty between the clocks in   |                                    |
|      |                                            | both directions (48 ps and 28 ps).       |                                    |
+------+--------------------------------------------+------------------------------------------+------------------------------------+
| 5    | A window access with bist_mode high        | Window accesses answer SLVERR with no    | Bench runs constants and           |
|      | reached banks under test, and one passed   | effect while bist_mode is high, and the  | bist_midtraffic (passes)           |
|      | to the core just before bist_mode rose     | control side ends an access already      |                                    |
|      | waited for an acknowledge that the held    | passed to the core with SLVERR when it   |                                    |
|      | core never gave, so the slave hung.        | sees bist_mode or a core reset.          |                                    |
+------+--------------------------------------------+------------------------------------------+------------------------------------+

The bench run queue_full, which fills the queue to 256 leaves with RUN cleared,
covers the queue back-pressure that no finding touched. It passes.
