# ============================================================================
# route.tcl
# Global-routing capacity by layer
# ============================================================================

# The platform derates every layer by 25 %. On the 52 % outline that left
# horizontal overflow of one or two tracks a cell along the state unit and
# lane boundary and in the macro rows, where M6 is the only horizontal
# layer above the SRAMs' M1 to M4 blockage. M2 keeps the stock derate for
# pin access; M3 and the layers above, which carry the long buses and hold
# no pins, are derated less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# The clock network is built and repaired in the clock tree stage
# (flow/clock_slew.tcl). repair_design after global routing otherwise
# treats a clock net like any other: in route_3 it put a max_length buffer,
# a BUFx16f of the slowest threshold, in front of clkbuf_leaf_2_clk, whose
# input then read 73.9 ps at TT on the routed layout against 60 ps. The
# clock nets are kept out of that repair.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
if {!$clock_nets} {
  error "route.tcl: no clock net in the database"
}
puts "route.tcl: $clock_nets clock nets kept out of repair"

# Hold on the input ports' capture registers after the resizer's repair
# (flow/port_hold.tcl): the global route stage calls repair_timing_helper
# once, and the port step follows it there, before the stage's own
# legalization and incremental routing. The resizer's hold repair may use
# the kit's hold buffers (flow/hold_cells.tcl).
#
# Clock drivers whose loads read over 65 ps on the global route's estimate
# are sized up first (flow/clock_slew_grt.tcl), so that the port step
# times its endpoints with the clock as it will stay.
source flow/port_hold.tcl
source flow/hold_cells.tcl
source flow/clock_slew_grt.tcl
if {[info commands repair_timing_helper_orfs] eq ""} {
  rename repair_timing_helper repair_timing_helper_orfs
  proc repair_timing_helper {args} {
    hold_cells_repair repair_timing_helper_orfs
    clock_slew_grt_repair
    port_hold_repair global_routing grt
  }
}
