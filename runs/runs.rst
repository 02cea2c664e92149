####
Runs
####

1 Run table
===========

Every implementation run that decided something is listed in the following
table. Slack is the worst setup slack on ``clk`` at the SS corner in the
``func`` mode, with scan flops, clock gates, 5% derates and 28 ps
uncertainty, from ideal clocks before the clock tree and propagated clocks
after it. Area is the standard-cell area without macros, taps or end caps,
and n/r marks a figure that was not read.

============================  ==========  =========  ======  ======  ========  =====  =======  ===========  =======
Run                           RTL         Stage      WNS ps  TNS ps  Hold ps   Ovfl   DRC      Cells        Area um2
============================  ==========  =========  ======  ======  ========  =====  =======  ===========  =======
first_cut (record below)      working     place      +41.6   0       not run   n/a    n/a      68,131       9,632
                              copy
first_cut                     working     cts        +2.7    n/r     +7.1      n/a    n/a      78,115       10,752
                              copy
place_52 (record below)       084cd12     place      +9.7    0       not run   n/a    n/a      69,634       9,968
place_52                      084cd12     cts        -34.5   n/r     +7.0      n/a    n/a      79,037       n/r
place_52                      084cd12     grt        n/r     n/r     n/r       >0     n/a      79,037       n/r
route_1 (record below)        681de91     place      +0.9    n/r     not run   n/a    n/a      n/r          n/r
route_1                       681de91     cts        +0.2    n/r     +10.0     n/a    n/a      78,838       n/r
route_1                       681de91     grt        +0.1    n/r     -18.5     0      n/a      80,779       n/r
route_1                       681de91     drt        n/r     n/r     n/r       0      86       80,779       n/r
route_2 (record below)        681de91     final      -98.6   -15940  -20.5     0      3,517    80,731       n/r
route_3 (record below)        681de91     place      +1.8    n/r     not run   n/a    n/a      71,392       n/r
route_3, first tree           681de91     cts        +0.5    n/r     +10.0     n/a    n/a      n/r          n/r
route_3, first tree (trial)   681de91     grt        +0.6    n/r     +10.0     0      n/a      n/r          n/r
route_3                       681de91     cts        +2.0    n/r     +10.0     n/a    n/a      80,051       n/r
route_3                       681de91     grt        +0.0    n/r     +10.0     0      n/a      n/r          n/r
route_3                       681de91     final      -17.0   -293    -2.0      0      0        80,781       11,155
route_4a (stopped)            681de91     cts        n/r     n/r     -178.0    n/a    n/a      n/r          n/r
route_4 (record below)        681de91     place      +13.1   n/r     not run   n/a    n/a      n/r          n/r
route_4                       681de91     cts        +20.3   n/r     +9.2      n/a    n/a      80,915       n/r
route_4                       681de91     grt        +20.3   n/r     +5.2      0      n/a      81,569       n/r
route_4                       681de91     final      -12.2   -12     +6.6      0      0        81,521       11,163
route_5 (record below)        6253ec2     place      +13.6   n/r     not run   n/a    n/a      n/r          n/r
route_5a (stopped)            6253ec2     cts        n/r     n/r     -8.3      n/a    n/a      n/r          n/r
route_5b (stopped)            6253ec2     cts        +30.2   n/r     -74.7     n/a    n/a      n/r          n/r
route_5r (stopped)            6253ec2     cts        n/r     n/r     -96.4     n/a    n/a      n/r          n/r
route_5c (trial)              6253ec2     cts        +30.6   n/r     +3.9      n/a    n/a      n/r          n/r
route_5                       6253ec2     cts        +30.6   n/r     +6.4      n/a    n/a      n/r          n/r
route_5                       6253ec2     grt        +30.0   n/r     +3.9      0      n/a      n/r          n/r
route_6 (record below)        6253ec2     grt        +30.0   n/r     +3.9      0      n/a      n/r          n/r
route_6                       6253ec2     drt        n/r     n/r     n/r       0      0        n/r          n/r
route_6a (patches lost)       6253ec2     final      +16.5   n/r     +8.1      0      22,239   82,702       11,269
route_6                       6253ec2     final      +16.5   0       +8.1      0      0        82,702       11,269
route_7 (record below)        6253ec2     place      +13.6   n/r     not run   n/a    n/a      n/r          n/r
route_7                       6253ec2     cts        +30.1   n/r     +6.0      n/a    n/a      n/r          n/r
route_7                       6253ec2     grt        +30.0   n/r     +4.0      0      n/a      n/r          n/r
route_7                       6253ec2     drt        n/r     n/r     n/r       0      0        n/r          n/r
route_7                       6253ec2     final      +12.2   0       +1.1      0      0        82,843       11,278
place_8a (trial)              6253ec2     place      +31.4   n/r     not run   n/a    n/a      n/r          n/r
place_8b (trial)              6253ec2     place      +31.4   n/r     not run   n/a    n/a      n/r          n/r
place_8b, route_7's tree      6253ec2     cts        +30.2   n/r     -12.8     n/a    n/a      n/r          n/r
cts_8 T2 on place_8b          6253ec2     cts        +30.2   n/r     -11.1     n/a    n/a      83,375       n/r
cts_8 T2 on place_8b          6253ec2     grt        +30.0   n/r     +10.2     0      n/a      n/r          n/r
route_8 (stopped in drt)      6253ec2     grt        +30.0   n/r     +9.1      0      n/a      n/r          n/r
route_9 (record below)        6253ec2     grt        +30.0   n/r     +10.7     0      n/a      n/r          n/r
route_9                       6253ec2     drt        n/r     n/r     n/r       0      0        n/r          n/r
route_9                       6253ec2     final      +7.0    0       +0.7      0      0        77,920       10,965
route_10 (record below)       6253ec2     grt        +31.7   n/r     +9.2      0      n/a      76,241       n/r
route_10                      6253ec2     drt        n/r     n/r     n/r       0      0        n/r          n/r
route_10                      6253ec2     final      +11.6   0       +5.1      0      0        76,193       10,886
route_11 (record below)       6253ec2     grt        +31.7   n/r     +9.2      0      n/a      n/r          n/r
route_11                      6253ec2     drt        n/r     n/r     n/r       0      0        n/r          n/r
route_11                      6253ec2     final      +11.6   0       +4.7      0      0        76,193       10,886
============================  ==========  =========  ======  ======  ========  =====  =======  ===========  =======

The first cut was built from a working copy of the RTL taken before commit
681de91. It differs from that commit in the round sequencer, the state unit
and the modular adder only, and its figures are a trial of the flow, not of
the committed RTL. The clock-tree figures are the flow's own report over both
corners; an SS-only report on the same database read -9.4 ps at the queue's
write-data registers.

2 Records
=========

* ``first_cut.rst``: first synthesis and placement, core 200.0 x 151.2 um.
* ``place_52.rst``: placement at the 52% outline, core 212.7 x 162.0 um.
* ``route_1.rst``: first routing run, through global routing, with the flow
  constraints of every mode and the kept SRAM wrappers.
* ``route_2.rst``: the route_1 global route detail-routed to the end of
  pass 3, the final database, the GDS and the first whole sign-off run.
* ``route_3.rst``: the band split both ways around the state unit, the
  clock slew repair, buffered scan pins and hold timed on ``scan_in``,
  from synthesis.
* ``route_4.rst``: repair margins from route_3's losses, clock nets kept
  out of repair after global routing, the lane modulus table mapped to
  logic before synthesis merges it, and the first whole ``make signoff``
  from a clean checkout; with the stopped attempt route_4a.
* ``route_5.rst``: the BIST controller fix, the threshold-voltage ECO of
  the final stage and its trial on route_4's routed database, the
  clock-tree attempts route_5a, 5b, 5r and 5c judged at the tree stage, and
  the run with the builder's trunk buffering and delays before early port
  registers.
* ``route_6.rst``: route_5's tree routed to the router's own end, the
  final stage's clock-slew swaps, the patches that the ECO's extraction
  dropped (route_6a) and the fix, and the SIGNOFF PASS of record.
* ``route_7.rst``: the output port buffers moved to their pins, which
  brings the hand-off Liberty model within 1.8 ps of the block's timing,
  and the SIGNOFF PASS of record from one ``make signoff`` on a clean
  checkout, with every project check passing.
* ``route_7_clock_hold.rst``: route_7's hold buffers and clock skew broken
  down by cause, and the hold estimate against the extraction.
* ``place_8.rst``: the leaf and digest pins spread along their edges, and
  the scan chains grouped by clock gate, judged at placement.
* ``cts_8.rst``: the clock trunk rebuilt after the builder, balanced by
  tap stages, with a non-default rule above the leaves and ``ctrl_clk``
  balanced by a chain of ``BUFx24``, judged at the tree stage.
* ``route_8.rst``, ``route_9.rst``: ``make signoff`` with the rebuilt
  clock tree; route_8 stopped in detailed routing, and route_9 is release
  1.2's sign-off.
* ``route_10.rst``: hold repair with the kit's hold buffers and the scan
  inputs in the port hold step; release 1.3's sign-off.
* ``route_11.rst``: ``bist_mode`` timed at its 940 ps south budget in func
  and bist, the timing report before and after, and the sign-off of record.

The clock-tree row of place_52 is from a fresh timing session at SS (setup)
and FF (hold) on estimated parasitics; the flow's own report at the end of
the step read +0.49 ps setup and +1.85 ps hold, and the difference is not
resolved. Global routing of place_52 needed overflow-removal iterations
(about 2.5 minutes each) and was stopped after 25 minutes at iteration 9
of 30, so no overflow figure was reached and detailed routing was not
started.

The route_1 rows are the flow's own reports over the slow and fast corners,
hold with its 10 ps margin (so -18.5 ps is about -8.5 ps of slack). The DRC
column of its drt row is the count of detailed-routing violations after
pass 14 of a second detailed route from the same global route, on 12
threads (52,158 after the first pass, 17,373 after the second, as in the
stopped first attempt); that run too was stopped before it ended, so no
routed database exists (``route_1.rst``, section 5).

The route_2 row is from the recorded sign-off run on the final database
(extracted parasitics, each mode and corner in a session of its own): setup
at SS in func, hold at FF in func (the scan modes' hold reads -103 ps from
``scan_in``), and the DRC column is the router's violation count after
pass 3, where the route stage now ends.


The route_3 rows up to global routing are the flow's own reports over the
slow and fast corners, setup and hold with the flow's margins (0 and 10
ps), from the logs of the placement, clock-tree and global-route stages;
its final row is from its sign-off run (hold at FF in func).

The route_4 rows up to global routing are the flow's own reports over the
slow and fast corners, setup and hold measured against the flow's margins
of 20 and 15 ps, so hold of +9.2 and +5.2 ps is short of the margin but
positive. The route_4a row is the first hold slack that repair after the
clock tree reported, and the run was stopped in that stage (``route_4.rst``, section 2). The
route_4 final row is from its sign-off run (hold at FF in func).

The route_5 rows up to global routing are the flow's own reports over the
slow and fast corners, against its margins of 30 ps (setup) and 15 ps
(hold), from the logs of the placement (margin 20 ps there), clock-tree and
global-route stages. route_5a, 5b, 5r and 5c are tree-stage attempts from
the same placement (``route_5.rst``, section 3): 5a and 5b ran to the end
of hold repair, 5r was stopped in it at the figure given, and 5c ran in a
scratch clone. The RTL column of route_5 gives the RTL commit; its flow
commits are given in the record.

The route_6 rows up to detailed routing are the flow's own reports (the
same global route as route_5's, margins 30 and 15 ps). Its final rows are
from its two sign-off runs, setup at SS and hold at FF in func: route_6a
read the database whose patches the ECO's extraction had dropped, and its
DRC column gives the deck's judged markers; the route_6 row is the
sign-off of record. TNS is 0 there because no endpoint misses.

The route_7 rows up to global routing are the flow's own reports, against
the same margins as route_5's, from the logs of the placement (margin 0 ps
there, before the port buffers moved), clock-tree and global-route stages.
Its final row is from its sign-off of record (hold at FF in func). route_7
is one ``make signoff`` on a clean clone of commit 57f6ccf; the RTL column
gives the RTL commit.

The route_10 rows are one ``make signoff THREADS=14`` on a clean clone of
commit 2caf68b (``runs/route_10.rst``). Its global-route row is the flow's
own report: the resizer's setup repair ended at +31.7 ps against its 30 ps
margin, and the hold figure is the input endpoints' worst after the port
step; the cell count there is ``scripts/check_counts.py`` on the run's
global-route database.
Its final row is from its sign-off of record (hold at FF, the same in all
four modes).

The route_11 rows are one ``make signoff THREADS=14`` on a clean clone of
commit a398394, with the sign-off of record run again at 75095a1, whose
changes no flow stage reads (``runs/route_11.rst``). Its global-route row
is the flow's own report, which equals route_10's; its final row is from
the sign-off of record (hold at FF, the same in all four modes).
