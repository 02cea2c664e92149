###########################################################################
Leaf and digest pins spread along their edges, chains grouped by clock gate
###########################################################################

1 Setup
=======

Two placement trials (place_8a and place_8b) ran in a scratch clone on
route_7's floorplan inputs, 4 threads each, from the floorplan stage on
(``make place``). Synthesis is route_7's. The trials are judged at
placement and are compared with route_7's placed database.

* place_8a: ``flow/pins.tcl`` places the leaf and digest pins itself.
* place_8b: place_8a, and ``flow/scan_stitch.tcl`` orders the scan flops
  by clock gate before location.

2 Pins
======

In route_7 the leaf and digest pins stood side by side between y = 70 and
96 um of their edges. ``flow/pins.tcl`` gave each group the whole edge with
``-group -order``, but that only keeps a group's pins together, and the
pin placement that the flow runs again after global placement
(``3_2_place_iop``) put each group at its cells' centre. The leaf input
registers, spread over the 162 um of the ingress strip, then stood up to
28.6 um from their pins.

``flow/pins.tcl`` now places these pins itself and makes them firm, and the
later pin placement keeps firm pins where they are (seen on place_8a's
floorplan: the pins did not move). Each bus runs in bit order from north to
south at an even pitch on the M4 track grid, with the handshake pins
between the halves of the data bus:

* West: ``leaf_index``, ``leaf_data[0:127]``, ``leaf_ready``,
  ``leaf_valid``, ``leaf_data[128:255]``, from y = 163.116 to 5.868 um,
  0.576 um apart (12 M4 tracks). Bits 0 to 127 face the north queue macros,
  which take them, and bits 128 to 255 the south ones.
* East: the digest pins in the same order from y = 163.116 to 45.180 um,
  the egress strip's span, 0.432 um apart (9 M4 tracks).

The distances from pin to register, by ``scripts/port_distance.tcl``
(Manhattan, pin centre to flop centre), are given in the following table.

====================================  ===================  ===================  ===================
Registers                             route_7, placed      place_8a             place_8b
====================================  ===================  ===================  ===================
Leaf input registers (272), median    9.2 um               8.3 um               8.4 um
Leaf input registers, 90%             17.5 um              10.1 um              10.1 um
Leaf input registers, worst           28.6 um              12.8 um              12.8 um
``leaf_valid`` to ``queue_write``     55.8 um              39.6 um              39.6 um
Digest output registers (273), med.   21.5 um              6.9 um               6.9 um
Digest output registers, 90%          46.8 um              11.1 um              11.1 um
Digest output registers, worst        57.2 um              51.3 um              51.3 um
====================================  ===================  ===================  ===================

route_7's final database gives the same figures as its placed one. Its
record gave 27.9 and 16.9 um for the worst and the 90th percentile of the
leaf input registers, measured another way that it does not state, and
this script replaces that measurement. The worst digest register is ``digest_valid``'s, a control
register. The leaf input registers now meet the specification's "within
about 10 um" for 90% of them, with the worst at 12.8 um.

3 Placement figures
===================

The placement figures are given in the following table.

=========================================  ==============  ==============  ==============
Figure                                     route_7         place_8a        place_8b
=========================================  ==============  ==============  ==============
Setup after placement repair (flow, SS)    +13.6 ps        +31.4 ps        +31.4 ps
HPWL after detailed placement              614,016 um      603,673 um      608,244 um
Middle band, worst vertical cut            70.6%           72.8%           73.2%
``make check``                             pass            pass            pass
``signoff --early``                        pass            pass            pass
=========================================  ==============  ==============  ==============

place_8b's stitch reports 87 groups on clk (86 clock gates and the ungated
flops) and one on ``ctrl_clk``. Its chains keep 24 chains of at most 463
flops. The order within a group is route_7's serpentine through stripes of
10.8 um.

Not run on these trials: the routed flow, sign-off, the hand-off Liberty
check and the pin table, which need the final database. The pitch of the
pins (12 and 9 M4 tracks) leaves the die's channel every other M4 track and
all of M6, but the die's channel was not routed.

4 Tree stage with route_7's tree
================================

place_8b's placement went on through the clock-tree stage of route_7's
flow unchanged (``make cts``, 6 threads), to see how the tree and the hold
repair take the new placement before the tree itself changes. The figures
are given in the following table, with route_7's tree stage beside them
(``scripts/check_clocks.tcl`` in func on placement estimates, and the stage
log).

=============================================  ======================  ======================
Figure                                         route_7, tree stage     place_8b, tree stage
=============================================  ======================  ======================
clk skew, SS / TT / FF                         167.0 / 127.8 / 104.0   196.5 / 160.9 / 137.3
SRAM clock pins' spread, SS                    126.9 ps                60.3 ps
ctrl_clk mean less clk mean, SS                +22.7 ps                +23.6 ps
Port registers from the clk mean, SS           -10.4 to +37.4 ps       up to +54.1 ps, 44 of
                                                                       552 outside 46.9 ps
Port-register delay buffers                    49                      0
Worst clock-network pin, TT                    53.3 ps                 60.9 ps (2 over 60)
Hold repair start: endpoints, worst, total     4,184                   2,022, -97.2 ps,
                                                                       -18,691 ps
Hold repair end: buffers, worst hold           7,825, +5.95 ps         1,985, -12.8 ps
                                                                       (-954 ps total)
Setup after repair                             +30.1 ps                +30.2 ps
=============================================  ======================  ======================

The chains grouped by clock gate halve the endpoints that hold repair starts
on, as route_5's trial 5s did. The repair did not finish, though. It worked
through the leaf input registers first, each about 80 ps short of hold at
the start, and then stopped at -12.8 ps on
``u_leaf_ingress/queue_data_wdata[215]`` with 954 ps of total hold still
open, so its buffer count is not comparable with route_7's. With the
registers beside their pins, the leaf input paths are short, while the
tree reaches the port registers at the ends of the edges late: the port
step only delays early leaves, and no delay buffer was placed. The
registers on the leaf and digest ports must therefore come into their
window by the tree itself. That is part of the tree's redesign, which this
placement now waits for. No further stage was run on this trial.
