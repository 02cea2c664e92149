# ============================================================================
# setup.tcl
# Floorplan plan and shared procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# West strip for the leaf input registers, pin channel between facing
# macros, and keep-out around every macro, all in um.
set ::plan_west_strip 15.12
set ::plan_channel    8.64
set ::plan_keepout    1.08
set ::plan_egress_strip 10.08

# ----------------------------------------------------------------------------
# Supply layers
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Each macro is found by its wrapper's name and given a row and a rank
# along it, west to east: queue data, queue index, the lane's own banks,
# then the banks of lane 1 that the row holds.
proc macro_row_of {name} {
  if {[regexp {u_queue_data_(\d+)} $name -> queue]} {
    return [list [expr {$queue < 2 ? "north" : "south"}] [list 0 $queue]]
  }
  if {[regexp {u_queue_index} $name]} {
    return [list north [list 1 0]]
  }
  if {[regexp {u_bank_(\d+)_(\d+)} $name -> lane bank]} {
    switch $lane {
      0 { return [list north [list 2 $bank]] }
      2 { return [list south [list 2 $bank]] }
      1 { return [list [expr {$bank < 3 ? "north" : "south"}] [list 3 $bank]] }
    }
  }
  error "macro $name belongs to no row"
}

proc macro_rows {} {
  set rows {north {} south {}}
  set ranked {north {} south {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [macro_row_of [$inst getName]] row rank
    dict lappend ranked $row [list {*}$rank $inst]
  }
  foreach row {north south} {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $ranked $row]]]
    dict set rows $row [lmap entry $sorted { lindex $entry 2 }]
  }
  return $rows
}

# Macros pair up along each row: the first of a pair is mirrored (MY) so
# that its pins face the second (R0) across a pin channel, and pairs abut
# back to back. An odd last macro is mirrored with its channel to the east.
# Returns {inst x y orientation} in um for every macro.
proc macro_layout {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($units)}]
  set core_y0 [expr {[$core yMin] / double($units)}]
  set core_y1 [expr {[$core yMax] / double($units)}]
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]

  set layout {}
  dict for {row insts} [macro_rows] {
    set x [expr {$core_x0 + $::plan_west_strip}]
    set index 0
    foreach inst $insts {
      set master [$inst getMaster]
      set width [expr {[$master getWidth] / double($units)}]
      set height [expr {[$master getHeight] / double($units)}]
      set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
      if {$index % 2 == 0} {
        lappend layout [list $inst $x $y MY]
        set x [expr {$x + $width + $::plan_channel}]
      } else {
        lappend layout [list $inst $x $y R0]
        set x [expr {$x + $width}]
      }
      set x [expr {round($x / $site) * $site}]
      incr index
    }
  }
  return $layout
}

# East end of a row in um, including the channel of an odd last macro
proc row_east_end {row} {
  set end 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set insts [dict get [macro_rows] $row]
  foreach entry [macro_layout] {
    lassign $entry inst x y orient
    if {$inst ni $insts} continue
    set east [expr {$x + [[$inst getMaster] getWidth] / double($units)}]
    if {$orient eq "MY" && $inst eq [lindex $insts end]} {
      set east [expr {$east + $::plan_channel}]
    }
    set end [expr {max($end, $east)}]
  }
  return $end
}
