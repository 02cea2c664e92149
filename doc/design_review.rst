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

4 Review of the changed clock tree and pin spread
=================================================

The clock tree of section 9 and the pin spread of section 12 of the
specification were changed after run route_7, and the changed text was read
against the requirements before the build. The review read the requirements
and sections 9, 11 and 12 of the specification. It did not read the flow
scripts, the run records or the RTL, so every run figure below is the one that
the specification states, and the clock-to-Q of a flop, which the text does not
give, is left as a term. The cases use the 0.95 and 1.05 derates on both
clocks, a clk mean arrival of 629.2 ps at SS and 337.8 ps at FF (the reference
register of section 9.3 without its derate), and a ``BUFx2`` of 24 ps of setup
at SS and 11 ps of hold at FF. The findings are listed in the following table.

+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| ID   | Failing case                                                   | Severity | Fix                                            | Covered by                             |
+======+================================================================+==========+================================================+========================================+
| C1   | Scan shift at FF, a chain hop from a register behind one clock | Medium   | Stitch each chain by tap and gate group so     | Sign-off hold at FF in scan_shift on   |
|      | gate to a register behind another gate or an ungated leaf      |          | that it changes group as seldom as 24 chains   | the final database of run route_8,     |
|      | buffer, with the capture side late. Section 9.2 bounds the clk |          | of at most 500 flops allow, and put a lock-up  | with the count of hold buffers on      |
|      | spread at SS only, at about 50 ps (its own reason, the port    |          | latch at every change of group. The latch is   | scan-in pins. scripts/check_clocks.tcl |
|      | window, gives 46.85 ps), and states no bound at FF, where hold |          | transparent while the launching group's clock  | on that database, items                |
|      | is checked, or between gate groups. Its steps leave more than  |          | is low, so the hop gets half the 10 ns shift   | skew/clk/func/ss and                   |
|      | that. A sink moves only when it stands over 0.6 of a stage     |          | period against any skew, for one cell per      | skew/clk/scan_shift/ff. The scan shift |
|      | from the mean (19.8 ps at SS, 10.2 ps at FF), uneven branches  |          | crossing in place of four or more buffers.     | simulation through every chain on the  |
|      | below a gate are not corrected, and a far-leaf buffer puts its |          | State in section 9.2 the skew allowed at FF as | final netlist.                         |
|      | registers one level (38 ps at SS, about 20 ps at FF) behind    |          | well as at SS, and the spread allowed between  |                                        |
|      | the gate's other leaves. Two sinks at opposite limits, one of  |          | the leaves of one gate.                        |                                        |
|      | them with a far leaf, differ by 77.6 ps at SS and 40.0 ps at   |          |                                                |                                        |
|      | FF, and trial T2 read 45.5 ps at FF without far leaves (run    |          |                                                |                                        |
|      | cts_8). With common-path credit on the feed (111 ps of T2's    |          |                                                |                                        |
|      | 337.8 ps at FF, and less with the 80 um feed), the derates on  |          |                                                |                                        |
|      | the rest take at least 22.7 ps, and 33.8 ps without the        |          |                                                |                                        |
|      | credit. With 8 ps of uncertainty and 5.7 ps of library hold,   |          |                                                |                                        |
|      | the hop needs 36.4 ps of clock-to-Q and wire at no skew and    |          |                                                |                                        |
|      | 81.9 ps at 45.5 ps of skew. The skew alone costs four BUFx2 of |          |                                                |                                        |
|      | 11 ps at FF on every such hop, and the 10 ns period adds       |          |                                                |                                        |
|      | nothing to hold. Sections 9 and 12 do not say where the chains |          |                                                |                                        |
|      | change gate group or how such a hop is protected. In run       |          |                                                |                                        |
|      | route_7 about 4,850 hold buffers served these hops (section    |          |                                                |                                        |
|      | 9.2).                                                          |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| C2   | The ctrl_clk chain of section 9.1 adds a stage only while it   | Medium   | Choose the stage count that makes the larger   | scripts/check_clocks.tcl after global  |
|      | brings the two means closer at both SS and FF. Trial T2 left   |          | of the two offsets smallest, and accept it     | routing and on the final database of   |
|      | ctrl_clk 25.5 ps before clk at SS and 0.1 ps before it at FF   |          | only when both are within 20 ps. Build the     | run route_8, item ctrl_clk against clk |
|      | (run cts_8). One more stage of about a tap stage's delay (33   |          | chain before the clock_trunk rule is assigned  | at SS, TT and FF, each within 20 ps.   |
|      | ps at SS, 17 ps at FF) puts the offsets at +7.5 ps and +16.9   |          | so that it carries the rule, with stages of    |                                        |
|      | ps, inside 20 ps at both corners, but the rule refuses it      |          | the feed's form (ruled M5 to M7 wire) so that  |                                        |
|      | because FF moves away from zero, and it stops with SS 5.5 ps   |          | its delay scales with the corner as the feed   |                                        |
|      | outside the budget. Whether any count fits both corners        |          | does. Read the two means again after global    |                                        |
|      | depends on the ratio of the stage's SS and FF delays, which    |          | routing and add or remove a stage there.       |                                        |
|      | the text does not give. The chain is also built after the non- |          |                                                |                                        |
|      | default rule is assigned and carries none, while the clk trunk |          |                                                |                                        |
|      | does. Section 9.4 gives +10.3 ps and -34.0 ps at SS for T2     |          |                                                |                                        |
|      | under two assumptions on the clock wire, a range of 44.3 ps    |          |                                                |                                        |
|      | against the 40 ps of a window of plus or minus 20 ps, so a     |          |                                                |                                        |
|      | balance set on the estimate need not survive routing. The      |          |                                                |                                        |
|      | statement of section 9.2 that the offset is held to 20 ps at   |          |                                                |                                        |
|      | every corner is not supported by these figures.                |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| C3   | A path between clk and ctrl_clk has no common clock path       | Low      | State the hold budget between the clocks in    | Sign-off setup at SS and hold at FF in |
|      | inside the block, because the two trees start at separate      |          | section 9.2, 88.5 ps of data delay at FF at    | func, bist, scan_shift and             |
|      | pins, so the derates act on both whole insertion delays, as on |          | the largest allowed offset, and count its      | scan_capture on the paths between clk  |
|      | the input ports. At FF with clk's mean at 337.8 ps (section    |          | buffers in the cell estimate. Where a clk      | and ctrl_clk, on the final database of |
|      | 9.3) and ctrl_clk 20 ps late, a clk to ctrl_clk path needs     |          | register changes or captures only on the clk   | run route_8, with the number of hold   |
|      | 88.5 ps of data delay for hold (54.8 ps of clock lag, 28 ps of |          | edge between two ctrl_clk edges, as the        | buffers on those paths.                |
|      | uncertainty, 5.7 ps of library hold). A ctrl_clk to clk path   |          | statement that each side holds for two clk     |                                        |
|      | with ctrl_clk 20 ps early needs 86.5 ps, and with the means    |          | cycles implies, the hold check on the shared   |                                        |
|      | equal each direction still needs 67.5 ps. Setup at SS has 772  |          | edge describes no transfer, and a multicycle   |                                        |
|      | to 814 ps of room in both directions, so these paths close,    |          | exception with that written reason moves it by |                                        |
|      | but only with BUFx2 of 11 ps on every short crossing (a        |          | one clk period. Keep changes of clock out of   |                                        |
|      | control register into the core, a status bit into the read     |          | the scan chains or give them a lock-up latch.  |                                        |
|      | multiplexer), and the same holds in scan shift where a chain   |          |                                                |                                        |
|      | passes from one clock to the other. Section 9.2 counts only    |          |                                                |                                        |
|      | the 20 ps offset against these paths and leaves out the 34 ps  |          |                                                |                                        |
|      | of derates at FF and 62 ps at SS.                              |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| C4   | leaf_valid to u_leaf_ingress/queue_write with the 15 ps input  | High     | Run the port hold step in a session with both  | Sign-off setup at SS and hold at FF in |
|      | lead. The lead costs 14.3 ps of setup at SS (15 ps under the   |          | corners, the derates and the reference         | func and bist on every leaf_* and      |
|      | 0.95 derate) and gains 8.1 ps of hold at FF (7.7 ps under      |          | register as sign-off has them, and again on    | digest_* input on the final database   |
|      | 1.05), which moves the slacks of section 9.3 from +67.1 ps and |          | extracted parasitics after routing. Stop it on | of run route_8, and the endpoints that |
|      | -13.1 ps to +52.9 ps and -5.0 ps. The port hold step then adds |          | the window, aiming at equal setup and hold     | flow/port_hold.tcl reports as stopped  |
|      | one BUFx2, for +28.9 ps of setup and +6.0 ps of hold, and      |          | margins, rather than on a fixed floor, and     | by its floor.                          |
|      | stops because a second would leave 3.9 ps by its own cost of   |          | state a budget that the window can meet.       |                                        |
|      | 25 ps, under its 12 ps floor. Without the lead it ends at      |          | Section 9.3 takes 0 ps as the minimum input    |                                        |
|      | +19.1 ps and +8.9 ps, so the lead leaves this endpoint with    |          | delay at FF, which the requirements do not     |                                        |
|      | less hold, not more. The budget of section 9.2, 15 ps of hold  |          | give (they state one input delay of 610 ps).   |                                        |
|      | with setup over 12 ps, needs 44.7 ps of setup-equivalent at 24 |          | Obtain the channel's minimum from the die      |                                        |
|      | ps of setup per 11 ps of hold. The window holds 42.0 ps with   |          | owner. A minimum of 28 ps closes the 15 ps     |                                        |
|      | the lead and 38.5 ps without it, so the budget cannot be met   |          | hold margin on this path without a buffer and  |                                        |
|      | on this path at any buffer count or at any lead up to the 20   |          | makes the lead unnecessary.                    |                                        |
|      | ps that flow/clock_ports.tcl allows, and a continuous delay    |          |                                                |                                        |
|      | would leave at best about 13 ps on each side. These are the    |          |                                                |                                        |
|      | flow's estimates. Run route_7 lost up to 13.9 ps of hold to    |          |                                                |                                        |
|      | extraction, which takes +6.0 ps to -7.9 ps at FF, and section  |          |                                                |                                        |
|      | 9.4 records an unexplained 23.3 ps gap between the flow's      |          |                                                |                                        |
|      | reading of this endpoint and the two-corner session.           |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| C5   | The window of C4 depends on where the capture register stands  | Medium   | Give the capture registers of the inputs a     | scripts/check_clocks.tcl on the final  |
|      | against the reference register at each corner, and the tree    |          | budget against the reference register at FF as | database of run route_8, the arrival   |
|      | controls this at SS only. In the worked path the capture clock |          | well as at SS, for example at most 10 ps late  | of each leaf_* and digest_* capture    |
|      | is 5.0 ps early at SS but 19.8 ps late at FF. Every further ps |          | at FF, check it after the tree and after       | register against the reference         |
|      | of lag at FF costs 1.05 ps of hold, or 2.3 ps of setup-        |          | routing, and let flow/clock_ports.tcl act at   | register at SS and at FF, and sign-    |
|      | equivalent, so 18 ps more uses up the whole window. Sign-off's |          | both corners. Set the lead by the size trim or | off's port-register skew check at      |
|      | port window allows 46.85 ps at every corner. A capture         |          | a delay cell rather than by the stage choice.  | every corner.                          |
|      | register 46.85 ps late at FF reads -41.5 ps of hold with the   |          | Bound the insertion delay in section 9.2 from  |                                        |
|      | lead, and the four BUFx2 that would close it take the worked   |          | the window.                                    |                                        |
|      | path's setup at SS to about -43 ps. The lead itself is set by  |          |                                                |                                        |
|      | choosing a tap stage of 33 ps at SS, so it can miss by half a  |          |                                                |                                        |
|      | stage, and a gate, which can only grow, keeps an early miss. A |          |                                                |                                        |
|      | gated capture sink can then stand up to 31.5 ps early at SS,   |          |                                                |                                        |
|      | past the 20 ps at which flow/clock_ports.tcl puts a BUFx4 in   |          |                                                |                                        |
|      | front of its leaf buffer and takes the lead back. The derates  |          |                                                |                                        |
|      | also take 1 ps of hold at FF for every 10 ps of insertion      |          |                                                |                                        |
|      | delay, which section 9.4 leaves without a bound.               |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| C6   | Section 9.3 works only the inputs. leaf_ready (610 ps output   | Medium   | State in section 9.3 the reference of every    | Sign-off port budgets at SS and FF in  |
|      | delay) and digest_valid (420 ps) are launched by registers     |          | port, input and output, on both clocks, with   | every mode on leaf_ready, digest_valid |
|      | near clk's mean, 629.2 ps at SS. If their output delay counts  |          | the budget worked at SS and FF for each. The   | and every s_axi_*, bist_* and scan_*   |
|      | from the clock at the block's pin, leaf_ready has 299 ps (937  |          | leaf and digest outputs take the same          | port, on the final database of run     |
|      | less 610 less 28) for 660.7 ps of late-derated insertion       |          | reference register as the inputs, which leaves | route_8.                               |
|      | delay, clock-to-Q and wire, and fails by 361.7 ps before its   |          | leaf_ready 236 ps at SS for clock-to-Q and     |                                        |
|      | clock-to-Q. Only if it counts from the reference register, as  |          | wire to its pin.                               |                                        |
|      | the inputs do, does it keep 236.1 ps for clock-to-Q and wire.  |          |                                                |                                        |
|      | The text says neither, and does not say what the south-edge    |          |                                                |                                        |
|      | ports count from. There the ctrl_clk chain now adds about the  |          |                                                |                                        |
|      | whole clk insertion delay, so a south input counted from the   |          |                                                |                                        |
|      | pin with 0 ps minimum delay needs about 368 ps of data path    |          |                                                |                                        |
|      | for hold at FF.                                                |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+
| C7   | A clock pin on the routed tree reads 70 ps at SS. It passes    | Medium   | Set the clock-path transition limit of the SDC | The clock slew check on the final      |
|      | the 75 ps that the SDC sets at every corner. By the ratio      |          | to the 60 ps of sign-off, so that the same     | database of run route_8, every clock-  |
|      | measured in run route_7 (1.12) it reads 62.5 ps at TT, over    |          | figure applies at TT, and build the tree to    | tree pin at SS, TT and FF in each mode |
|      | the 60 ps of sign-off, and the SDC limit at TT is itself 75    |          | meet it at SS as the requirements ask. Read    | against the SDC limit, and sign-off's  |
|      | ps, so a check of every clock-tree pin against the SDC passes  |          | every clock-tree pin at SS, TT and FF in each  | slew check at TT.                      |
|      | it at TT as well. Section 9.2 derives 75 ps from the library's |          | mode on the final layout, after the SLVT swap, |                                        |
|      | ratio of 1.4 to 1.6, while the two ratios it measured (1.12 in |          | and let make signoff fail on any pin over the  |                                        |
|      | route_7, 1.105 in route_4) put the SS equivalent of 60 ps at   |          | limit. If 60 ps at SS is not met, list the     |                                        |
|      | TT at 66 to 67 ps. The text does not say that the slew is read |          | figure in signoff/pending rather than loosen   |                                        |
|      | again after the SLVT swap at 64 ps. Its statement that         |          | the SDC.                                       |                                        |
|      | building to 60 ps on the placement estimate meets 75 ps at SS  |          |                                                |                                        |
|      | is contradicted by T2, whose global route had 6 pins over 75   |          |                                                |                                        |
|      | ps, the worst at 75.7 ps (run cts_8).                          |          |                                                |                                        |
+------+----------------------------------------------------------------+----------+------------------------------------------------+----------------------------------------+

The following were recomputed and hold. The table of section 9.3 adds up, with
327 ps less 60.7 ps, 67.7 ps and 131.5 ps leaving +67.1 ps at SS and the hold
at FF at -13.1 ps, and its derate shares are a tenth of the mean insertion
delay at each corner (62.7 ps of 627 ps, 34.8 ps of 348 ps). Without the lead
the port hold step ends at +8.9 ps of hold and 19.1 ps of setup, as section 9.3
states. The H-tree of four levels has 2 + 4 + 8 + 16 = 30 buffers for its 16
taps. The ``ctrl_clk`` period of 1,874 ps is twice 937 ps and 1 ps shorter than
the 1,875 ps of the requirements, which is twice the 937.5 ps of 8,533 MT/s
divided by eight, so the constraints are the stricter. The outline of run
route_7 (aspect 1.30, west and east the short edges) and the routing layers
agree with the requirements. The 274 leaf pins at 0.576 um span 157.2 um of the
162 um west edge of the core, and the 274 digest pins at 0.432 um span 117.9 um
of the 120 um from the band to the north edge. With the spread, bits 0 to 127
reach about 73 um down from the north edge, so about 73 of them face the 42 um
north row and the rest stand up to about 31 um south of it. Their registers sit
at the pins and the path on to the macro has a whole cycle, so this holds. The
delays of a ``ctrl_clk`` chain stage and of the 80 um feed are not given in the
text and were not checked.

State of the findings
---------------------

The column "Covered by" names the final database of run route_8, which did
not complete: its detailed routing was stopped in pass 4, and the rule of
double width that it carried is outside the kit's width table (run route_9,
section 1). The same checks were run on the final database of run route_9,
the first signed-off run of this tree (release 1.2), with sign-off's
extracted parasitics: sign-off itself (``runs/release_1.2_signoff.txt``),
``scripts/check_clocks.tcl`` in all four modes at SS, TT and FF, the scan
flush of ``make check-final``, and the hold breakdowns of
``runs/route_9_clock_hold_tables.txt``. The following table gives what they
read and the state of each finding. Run route_10 (release 1.3), with the
same tree, reads +5.1 ps of hold at FF in the scan modes and +12.8 ps on
the scan inputs (``scripts/port_hold_slack.tcl``, run route_10, section 5);
its skew is 134.2 ps at SS.

+------+--------------------------------------------------------------------+----------------------------------------------+
| ID   | Route_9, final database                                            | State                                        |
+======+====================================================================+==============================================+
| C1   | Hold at FF in scan_shift +0.7 ps, on ``scan_in[15]`` to the chain  | Closed for hold: the chains follow the gate  |
|      | head ``u_lane_0/operation[1]``, a port path; the worst chain hop   | groups (``flow/scan_stitch.tcl``) and the    |
|      | holds +5.2 ps. Hold buffers on chain hops between gate groups: 9   | hops between groups took 9 buffers, so no    |
|      | (route_7: 4,906); under one gate: 618. check_clocks skew/clk/      | lock-up latch was added. Section 9.2 now     |
|      | func/ss 132.0 ps, skew/clk/scan_shift/ff 77.2 ps. The scan flush   | states the skew at FF and between the leaves |
|      | shifted every chain on the final netlist and passed.               | of one gate. The skew itself stays open      |
|      |                                                                    | (``doc/release.rst``, section 3.4), and so   |
|      |                                                                    | does the scan input's +0.7 ps.               |
+------+--------------------------------------------------------------------+----------------------------------------------+
| C2   | ``ctrl_clk`` mean less clk's: -18.3 / -8.8 / -4.0 ps at SS / TT /  | Closed: within 20 ps at every corner. The    |
|      | FF.                                                                | chain's stop rule is unchanged; the margin   |
|      |                                                                    | at SS is 1.7 ps.                             |
+------+--------------------------------------------------------------------+----------------------------------------------+
| C3   | Setup at SS and hold at FF pass in every mode. The paths between   | Closed: section 9.2 states the hold budget   |
|      | the clocks carry 37 hold buffers on 35 chains; the worst holds     | between the clocks. No multicycle exception  |
|      | +8.0 ps at FF (``u_control_regs/const_wdata[2]`` to                | was added.                                   |
|      | ``u_round_sequencer/bank_wdata[2]``).                              |                                              |
+------+--------------------------------------------------------------------+----------------------------------------------+
| C4   | ``leaf_valid`` to ``queue_write``: hold +13.6 ps at FF, setup      | Closed for the release: met at sign-off.     |
|      | +22.9 ps at SS. The port step of the global route stage left the   | The fixed floor stays, and the 0 ps minimum  |
|      | input endpoints at +10.7 ps on the estimate, with 94 endpoints     | input delay stays an assumption (section     |
|      | stopped by the floor (hold +5.5 to +8.4 ps, setup about 35 ps);    | 9.4).                                        |
|      | ``queue_data_wdata[167]``, one of them, holds +20.1 ps at FF after |                                              |
|      | extraction.                                                        |                                              |
+------+--------------------------------------------------------------------+----------------------------------------------+
| C5   | Leaf port registers -16.8 ps from the clk mean at SS and -10.8 ps  | Closed: within the window at every corner.   |
|      | at FF, digest -15.7 and -9.4 ps; window 46.85 ps. Sign-off's       | No FF budget of its own was added.           |
|      | clocks check passes 32 of 32 items.                                |                                              |
+------+--------------------------------------------------------------------+----------------------------------------------+
| C6   | Sign-off's port budgets pass in every mode at SS, TT and FF        | Closed: section 9.3 now states the reference |
|      | (constrained 33 of 33, slack 72 of 72).                            | of every port.                               |
+------+--------------------------------------------------------------------+----------------------------------------------+
| C7   | Worst clock-network pin 51.7 ps at TT (0 over 60 ps) and 61.1 ps   | Closed: sign-off's limit at TT is met with   |
|      | at SS (2 over 60, 0 over 75 ps), in every mode.                    | 8.3 ps to spare. The SDC's limit stays at    |
|      |                                                                    | 75 ps; the fix that would set it to 60 ps    |
|      |                                                                    | was not taken, since the slow corner reads   |
|      |                                                                    | 61.1 ps.                                     |
+------+--------------------------------------------------------------------+----------------------------------------------+
