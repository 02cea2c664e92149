# ============================================================================
# region_density.tcl
# Cell density of each unit region after placement
# ============================================================================

set results $::env(RESULTS)
set reports $::env(REPORTS)
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A region's members are the cells of the unit it is named after, found by
# module as the floorplan script found them.
set unit_insts [dict create]
foreach modinst [$block getModInsts] {
  if {![regexp {^([a-z_]+?)(?:\$|$)} [[$modinst getMaster] getName] -> unit]} continue
  if {$unit eq "montgomery_lane"} {
    regexp {(\d+)\D*$} [$modinst getName] -> lane
    set unit lane_$lane
  }
  dict set unit_insts $unit [[$modinst getMaster] getInsts]
}

# Free area is the box less its macros. Density counts every placed cell
# whose centre lies in the box, members or not; taps and end caps aside.
set report [open $reports/region_density.rpt w]
puts $report [format "%-16s %8s %8s %8s %8s %8s %8s" region members outside free_um2 cells_um2 member_um2 density]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set area [corners $box]
    set free [expr {[overlap $area $area]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set inst_box [corners [$inst getBBox]]
      if {[$master isBlock]} {
        set free [expr {$free - [overlap $area $inst_box]}]
        continue
      }
      if {[string match TAPCELL* [$master getName]]} continue
      lassign $inst_box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x >= [lindex $area 0] && $x < [lindex $area 2] && $y >= [lindex $area 1] && $y < [lindex $area 3]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set member_area 0.0
    set members 0
    set outside 0
    set insts [expr {[dict exists $unit_insts [$region getName]] ? [dict get $unit_insts [$region getName]] : {}}]
    foreach inst $insts {
      set master [$inst getMaster]
      set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
      incr members
      lassign [corners [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x < [lindex $area 0] || $x >= [lindex $area 2] || $y < [lindex $area 1] || $y >= [lindex $area 3]} { incr outside }
    }
    set square [expr {$units * $units}]
    puts $report [format "%-16s %8d %8d %8.0f %8.0f %8.0f %7.1f%%" [$region getName] $members $outside \
      [expr {$free / $square}] [expr {$cell_area / $square}] [expr {$member_area / $square}] [expr {100 * $cell_area / max($free, 1)}]]
  }
}
close $report
puts [read [open $reports/region_density.rpt]]
