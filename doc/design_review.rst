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

3 Review of the changed arrangement
===================================

The arrangement of the middle band was changed after run route_2, whose
detailed routing was congested along the whole band (floorplan section 12 of
the specification). The changed plan, that is the units and sizes, the clocks
and the floorplan sections, was reviewed against the requirements alone,
before it was built. The buses and timing paths that the arrangement moves
were followed one by one, and the cut counts, region sizes and densities were
recomputed from the stated cell counts, the 78 um band and the track pitches.
The findings are listed in the following table.

+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| ID   | Failing case                                                   | Severity | Fix                                            | Covered by                             |
+======+================================================================+==========+================================================+========================================+
| F1   | Section 5 puts five constant SRAMs inside each                 | High     | Keep every SRAM wrapper, with its clock gate   | At global placement, a query that      |
|      | montgomery_lane, and section 12 fences every lane. Each fence  |          | and collar, out of the fences and place it in  | every wrapper register, collar and     |
|      | therefore holds the wrapper registers, clock gate and collar   |          | the pin channel beside its own macro. The      | clock gate lies within 10 um of its    |
|      | of its lane's banks. The banks of lane 1 (K1.0 to K1.4) sit at |          | cleanest way is to move the fifteen constant   | own macro's pin edge, and band_cut.tcl |
|      | the east ends of the rows beyond the state unit, about 80 um   |          | wrappers from montgomery_lane into a constant  | with the west cut at 2,168 nets or     |
|      | or more from the lane 1 fence. Each sram_256x32 wrapper has 74 |          | store under round_sequencer, which matches the | fewer. At global routing, no overflow  |
|      | nets to its macro (42 input pins, as in 16 x 42 + 4 x 74 =     |          | 32-bit constant path of section 12, and to     | in the channels or the band.           |
|      | 968, and 32 read-data bits) and about 74 to the sequencer. The |          | list the collars in the wrappers only.         |                                        |
|      | five K1 banks add about 740 nets to the cut west of the state  |          | Otherwise the floorplan script must remove the |                                        |
|      | unit, which then carries about 2,540, 94% of the 2,710 M4 and  |          | wrapper instances from each region's           |                                        |
|      | M6 tracks, before any control or scan net. The K0 banks (west  |          | membership.                                    |                                        |
|      | part of the north row) add the same 740 nets to the east cut   |          |                                                |                                        |
|      | and to every cut through the state unit. Read data is then     |          |                                                |                                        |
|      | registered 80 um or more from the macro, the 8 um channels     |          |                                                |                                        |
|      | stay empty, and each gated SRAM clock runs the same distance.  |          |                                                |                                        |
|      | The queue wrappers under leaf_ingress (fenced in the 15 um     |          |                                                |                                        |
|      | strip) and the 20 collars that the table lists under the BIST  |          |                                                |                                        |
|      | controller (fenced in the south-east corner, up to about 300   |          |                                                |                                        |
|      | um from Q0) have the same fault.                               |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| F2   | The 1,800 wires predicted for the west cut are bus bits, but   | Medium   | Send operand A to each lane as a 32-bit digit  | band_cut.tcl on the global placement   |
|      | band_cut.tcl counts placed nets. In route_2 the cut held 2,888 |          | stream instead of 256 parallel bits. The lane  | in CI, with every cut at 80% or less,  |
|      | placed nets against 2,304 bus bits, 25% more, from control,    |          | uses one 32-bit digit of A per step, so a      | and the global routing overflow in the |
|      | constant, scan and BIST nets and from cell spread. The same    |          | digit select in the state unit costs no cycle  | band.                                  |
|      | ratio gives about 2,260 nets on the new west cut, 83% of       |          | of the 150-cycle product. This removes 224     |                                        |
|      | 2,710, against a limit of 2,168. If the leaf was already part  |          | wires per lane and brings the west cut to      |                                        |
|      | of the old count (ratio 1.13), the cut still comes to about    |          | about 1,350 bus bits (about 1,700 placed nets, |                                        |
|      | 2,030 nets, 75%. The plan therefore shows no margin at its     |          | 62%) and the east cut to about 550. State in   |                                        |
|      | tightest cut, even with F1 fixed.                              |          | section 12 whether the leaf goes to the state  |                                        |
|      |                                                                |          | unit at all, because only then does it cross   |                                        |
|      |                                                                |          | the west cut.                                  |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| F3   | The lane regions are sized on the band plus the north-east     | Medium   | Size the lane regions on the band alone, and   | The floorplan density report at global |
|      | corner. By the cell counts of section 5 (lanes 3 x 10,028,     |          | give the corner to lane 0 by extending its     | placement, with the state unit and     |
|      | state unit 23,615, sequencer about 3,000), lane 0 gets 17.7%   |          | fence to the north edge (or give it to the     | sequencer area within 5 points of the  |
|      | of that area, 33 to 35 um of band length, and the drawing puts |          | egress strip). The state unit and sequencer    | lane fences, and no state unit or      |
|      | the corner directly above it. A corner narrower than about 35  |          | then share one rectangle in the middle of the  | sequencer cell outside the band.       |
|      | um touches only K1.2, the egress strip, the north edge and the |          | band.                                          |                                        |
|      | lane 0 fence, so state unit and sequencer cells placed there   |          |                                                |                                        |
|      | reach their own unit only across lane 0 or over K1.0 to K1.2.  |          |                                                |                                        |
|      | A 30 x 36 um corner is 15% of the area given to the state unit |          |                                                |                                        |
|      | and sequencer. If the placer leaves it empty, the middle of    |          |                                                |                                        |
|      | the band runs 18% denser than the lanes (71% where the lanes   |          |                                                |                                        |
|      | are at 60%), in the area that carries the fullest cuts.        |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| F4   | Both clock pins sit with the control logic east of the south   | Low      | Build ctrl_clk to the insertion delay of clk   | The CTS latency report of both clocks  |
|      | row. The clk tree spans the whole core, about 330 um from its  |          | at their shared registers (one skew group      | at the crossing registers, and hold at |
|      | pin to the leaf registers in the north-west, while ctrl_clk    |          | across both trees), and state the target in    | the FF corner on ctrl_clk to clk paths |
|      | serves only the control registers and south pin registers in   |          | section 9.                                     | after CTS and after global routing.    |
|      | that corner. Section 9 allows 20 ps between the two pins and   |          |                                                |                                        |
|      | nothing for the two trees. On a ctrl_clk to clk path (a        |          |                                                |                                        |
|      | control register read by the sequencer) the hold slack is the  |          |                                                |                                        |
|      | path delay minus the difference of the two insertion delays    |          |                                                |                                        |
|      | minus 28 ps. With unbalanced trees every such path fails hold  |          |                                                |                                        |
|      | by most of the clk trunk delay and needs repair buffers.       |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+

The following were recomputed and hold. The 200 x 150 um outline has an
aspect ratio of 1.33 with the short edges west and east. The band offers 1,625
M4 and 1,218 M6 tracks before the straps, 2,843 in all, which agrees with the
2,710 stated after them. The 2,304 state-bus wires and the 768 of lane 0 are
right, and each lane's 768 wires enter a 39 um edge with 1,355 tracks (57%).
The leaf now reaches lanes 1 and 2 from the adjacent queue channels, and the
digest reaches the egress from the adjacent lane 0. The longest operand path,
from a state register to the far side of lane 1 or 2, is under about 150 um and
fits one 937 ps cycle. The 274 leaf pins on the west edge and the 274 digest
pins beside the egress strip have room at 0.55 um and 0.42 um pitch. The 10,822
flops of route_1 fill 24 chains at an average of 451, under 500, and the long
chains to lanes 1 and 2 shift at 100 MHz. A pair of 256x32 wrappers in one
channel needs about 150 flops, 200 collar cells and up to 250 hold buffers,
roughly a quarter of 8 x 36 um with ASAP7 cell areas. The plan gives no macro
dimensions, so the row lengths, the corner widths and the absolute density of
the band were not checked. The leaf_ready output leaves 299 ps for the clock
insertion delay to the west edge, clock-to-q and wire, which depends on the
CTS result and was not checked.

The findings were then held against the placed design of run route_3, the
first placement of the changed arrangement, as the following table gives.

+------+--------------------------------------------------------------------------------------------+
| ID   | Outcome                                                                                    |
+======+============================================================================================+
| F1   | Not a fault of the design as built. The SRAM wrappers, with their clock gates and collars, |
|      | are instances of the top level and belong to no unit region: the floorplan of route_3      |
|      | fences 10,029 to 10,045 cells for each lane, the lane modules alone, and the wrappers are  |
|      | placed in their macros' pin channels. The unit table of the specification had listed the   |
|      | banks under the lanes and the collars under the BIST controller, and was corrected.        |
+------+--------------------------------------------------------------------------------------------+
| F2   | Measured. band_cut.tcl on the placement of route_3 counts 1,745 to 1,891 nets across the   |
|      | cuts west of and through the state unit (64% to 70% of the 2,710 M4 and M6 tracks) and at  |
|      | most 1,816 in the middle of the band, against 2,888 (107%) for route_2. The margin is      |
|      | smaller than the plan's bus count suggested, as the finding says. Operand A is still sent  |
|      | whole, since the frozen RTL changes only for a failing report, and the global route of     |
|      | route_3 is the judge: its trial global route ends without overflow, and its worst band cut |
|      | reads 77% of the horizontal capacity (route_2: 110%).                                      |
+------+--------------------------------------------------------------------------------------------+
| F3   | Not seen. The state unit fills the north-east corner above lane 0 as well as the middle of |
|      | the band, and no part of the middle is denser than the lanes in the layout picture of      |
|      | route_3.                                                                                   |
+------+--------------------------------------------------------------------------------------------+
| F4   | Already in the flow. ctrl_clk is delayed at its pin to the mean arrival of clk after the   |
|      | tree is built (flow/clock_repair.tcl). After the clock tree of route_3 the mean arrivals   |
|      | at SS are 483.5 ps on clk and 494.0 ps on ctrl_clk, and hold between the clocks is         |
|      | repaired with the 28 ps uncertainty of section 9.                                          |
+------+--------------------------------------------------------------------------------------------+
