###########################
poseidon_engine release 1.0
###########################

1 Release
=========

Release 1.0 of ``poseidon_engine`` is commit 52223e2 of this repository,
with this note added in the commit after it. Its figures come from run route_4, one ``make signoff`` on
a clean clone of commit 1ec5d3a with an empty home folder (01:22 to 05:31
UTC on 2026-12-27 for the flow and the sign-off, 12 threads), from
synthesis to the hand-off views. The project's checks and the hand-off
views were run beside its sign-off on the same final database
(``runs/route_4.rst``, section 6). The commits after 1ec5d3a add
four proofs under ``tests/formal``, the testbench run ``bist_reset_exit``
(not in the sign-off bench list), the order in which ``make signoff`` runs
its checks, and documents. None of them is an input of a flow stage, and
the sign-off groups lock, design and bench pass on the bench as it stands.

The release is **not signed off**. Sign-off ended SIGNOFF FAIL with 24
checks passing. rtl and electrical pass every item of their own and failed
only on pending rows that the run's commit still held from run route_3;
those rows are removed. Two checks remain open, slack on one setup endpoint
and clocks on the digest port registers, and two of the project's own
items are open, its clock check and a testbench run that shows a fault of
the frozen BIST controller. The release goes out from the route_4 final
database, which has no router, deck or LVS error, meets hold in every mode
and corner, and meets every electrical and IR limit.

2 Open items
============

The rows of ``signoff/pending`` at the release, each with its figure from
run route_4 and its cause, are given in the following table.

=========================  ================================================================
Row                        Figure and cause
=========================  ================================================================
poseidon_engine:slack      Setup -12.2 ps at SS in func and bist on one endpoint, the
                           carry path from ``u_state_unit/u_adder.operand_propagate[124]``
                           to ``sum_q[241]``. Its gates are SLVT but for the RVT launch
                           flop. No ECO on the routed database was made.
poseidon_engine:clocks     Digest port registers up to 58.9 ps from the clk mean at SS
                           (48 of 552 over the 46.85 ps window) and 48.8 ps at TT. The
                           egress lies at the east edge, and the tree's skew is 130.1 ps
                           at SS.
check_clocks               Four clock-network pins over 60 ps at TT (worst 72.4 ps at a
                           state-unit leaf buffer's input), and the same digest port
                           registers.
bench_bist_reset_exit      The run fails on the frozen RTL. A core reset that ends as the
                           hold of ``bist_mode`` ends starts a march with ``running`` and
                           ``bist_active`` low, and the next march on good macros reports
                           FAIL with FIRST_FAIL 12. The fix changes the RTL and needs a
                           new run.
=========================  ================================================================

The ECO stage's rerouting (``runs/route_3.rst``, section 8) is also still
broken, so no repair on the routed database was possible.

3 Sign-off of the release
=========================

The checks of the route_4 sign-off are given in the following table
(``runs/route_4.rst``, section 5, has their failing items). The project's
own checks on the same final database gave counts PASS, scan flush PASS on
all 24 chains, clock check FAIL (above), and every hand-off view check
PASS.

===========  ======  ============  =======
Check        Status  Items passed  Seconds
===========  ======  ============  =======
lock         pass    2 of 2        0      
design       pass    14 of 14      80     
bench        pass    14 of 14      379    
coverage     pass    3 of 3        607    
mutants      pass    2 of 2        2024   
gatesim      pass    20 of 20      1769   
size         pass    2 of 2        77     
equiv        pass    6 of 6        223    
rtl          fail    6 of 7        1909   
structure    pass    7 of 7        85     
crossings    pass    8 of 8        530    
frozen       n/a     0 of 0        0      
placement    pass    4 of 4        60     
macros       pass    11 of 11      820    
grid         pass    7 of 7        105    
routing      pass    6 of 6        1690   
antenna      n/a     0 of 0        35     
power        pass    4 of 4        938    
ir           pass    2 of 2        1506   
drc          pass    3 of 3        1870   
lvs          pass    7 of 7        591    
corners      pass    17 of 17      861    
parasitics   pass    3 of 3        854    
slack        open    70 of 72      861    
clocks       fail    28 of 32      2179   
electrical   fail    25 of 26      849    
sdc          pass    39 of 39      2182   
constrained  pass    33 of 33      2179   
exceptions   pass    3 of 3        2178   
rebuilt      n/a     0 of 0        0      
levels       n/a     0 of 0        0      
goals        pass    6 of 6        0      
faults       n/a     0 of 0        0      
record       n/a     0 of 0        0      
===========  ======  ============  =======

4 Tools
=======

The release was built and checked with the tools in the following table.
Each is required to rebuild it.

=====================================  ==========================================
Tool                                   Version used
=====================================  ==========================================
``signoff`` (the project's sign-off)   1.6d
OpenROAD and OpenROAD-flow-scripts     26Q2, with the ASAP7 platform
Yosys, with ``read_slang``             0.69
Verilator                              5.046
Icarus Verilog                         13.0
SymbiYosys (sby) with abc and z3       as installed with Yosys 0.69
KLayout, with its Python module        0.30.8
Python                                 3.11.7, with ``model/requirements.txt``
=====================================  ==========================================
