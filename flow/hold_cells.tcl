# ============================================================================
# hold_cells.tcl
# The resizer's repair with the kit's hold buffers for hold only
# ============================================================================
#
# Sourced by the clock tree stage (flow/clock_repair.tcl) and the global
# route stage (flow/route.tcl), which call hold_cells_repair in place of
# one call of repair_timing_helper.
#
# With the flow's list of cells the resizer repairs hold with chains of
# BUFx2, about 14 ps each at FF. In run route_9, 2,145 of the 4,026 hold
# buffers stood on SRAM pins, whose macro view asks for up to 50 ps of input
# hold, and 1,010 on the input ports (runs/route_9_clock_hold_tables.txt,
# table 1.1): the count follows the delay each cell gives, not the skew.
# The kit's hold buffers HB1xp67 to HB4xp67 give about 13, 20, 27 and 35 ps
# at FF (the library's first load point) for 0.058 to 0.102 um2, against
# 0.073 um2 for a BUFx2, and their delay at SS is 1.8 to 2.0 times that at
# FF, as the BUFx2's is. The flow's list excludes every xp67 cell for its
# weak drive (DONT_USE_CELLS), so the RVT hold buffers are allowed while the
# resizer repairs hold, and setup repair runs before with the flow's list
# as it stands.

set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_cells_repair {helper} {
  $helper -setup
  set cells [get_lib_cells $::hold_cells]
  unset_dont_use $cells
  $helper -hold
  set_dont_use $cells
  # The hold buffers that this repair placed, by cell
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::hold_cells $master] >= 0} { dict incr count $master }
  }
  dict for {master n} $count { puts "hold_cells: $n instances of $master in the design" }
}
