# ============================================================================
# drop.tcl
# Static drop on the floorplan grid before placement
# ============================================================================

set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Macro powers are the specification's analysis estimates. The logic has no
# place yet, so its estimate is spread over the rows by area and given to
# the tap and end cap cells of each row, which stand in every row segment.
set supply_volts 0.70
set logic_watts  0.050
set macro_watts  [dict create fakeram7_256x32 0.0025 fakeram_256x64 0.0040]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set row_of [dict create]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend row_of $y $inst
}

set total 0.0
set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set members [lmap inst [expr {[dict exists $row_of [$box yMin]] ? [dict get $row_of [$box yMin]] : {}}] {
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set inst
  }]
  if {![llength $members]} continue
  set watts [expr {$logic_watts * [$box dx] * [$box dy] / $row_area / [llength $members]}]
  foreach inst $members {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr taps
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_watts $master]} continue
  psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
  set total [expr {$total + [dict get $macro_watts $master]}]
}

# The unplaced logic cells would land on the origin, so this session
# removes them. Nothing is written back.
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { odb::dbInst_destroy $inst }
}

# ----------------------------------------------------------------------------
# Sheet resistance
# ----------------------------------------------------------------------------
# The kit gives M8, M9 and V9 no resistance. These are the sign-off
# values: ohms a square for metals, ohms a cut for vias.
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail has a bump every 50 um, VSS offset by half a pitch in both
# directions. A bump feeds its net through every M9 strap under its 16 um
# pad, at points 4 um apart along each strap.
set bump_pitch 50.0
set pad_size   16.0
set point_step 4.0
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($units)} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $core_y1) / 2}]

proc bump_centers {offset_x offset_y} {
  upvar core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1 center_x cx center_y cy bump_pitch pitch
  set centers {}
  for {set i -4} {$i <= 4} {incr i} {
    for {set j -4} {$j <= 4} {incr j} {
      set x [expr {$cx + $offset_x + $i * $pitch}]
      set y [expr {$cy + $offset_y + $j * $pitch}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend centers [list $x $y] }
    }
  }
  return $centers
}

proc strap_points {net centers} {
  upvar units units pad_size pad point_step step
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y_low [expr {[$box yMin] / double($units)}]
      set y_high [expr {[$box yMax] / double($units)}]
      foreach center $centers {
        lassign $center bump_x bump_y
        if {abs($x - $bump_x) > $pad / 2} continue
        for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
          if {$y > $y_low && $y < $y_high} { lappend points [list M9 $x $y] }
        }
      }
    }
  }
  return $points
}

set half [expr {$bump_pitch / 2}]
set sources [dict create \
  VDD [strap_points [$block findNet VDD] [bump_centers 0 0]] \
  VSS [strap_points [$block findNet VSS] [bump_centers $half $half]]]

# Points in the form of the sign-off configuration, which includes them
set toml [open $reports/bump_sources.toml w]
puts $toml "# ============================================================================"
puts $toml "# bump_sources.toml"
puts $toml "# Bump feed points of the supplies, written by flow/drop.tcl"
puts $toml "# ============================================================================"
puts $toml ""
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \["
  foreach point $points {
    puts $toml [format {  ["M9", %.3f, %.3f],} {*}[lrange $point 1 2]]
  }
  puts $toml "\]"
}
close $toml

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# The block pins become plain wires and the bump points the only feeds.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

set summary [open $reports/drop.rpt w]
puts $summary [format "Loads: %.1f mW in all (macros and %.1f mW of logic on %d taps)" [expr {$total * 1e3}] [expr {$logic_watts * 1e3}] $taps]
set worst 0.0
dict for {name points} $sources {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point $points {
    lassign $point layer x y
    set half_width [expr {round(0.8 * $units)}]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half_width}] [expr {$y - $half_width}] [expr {$x + $half_width}] [expr {$y + $half_width}]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $name -voltage_file $reports/drop_$name.csv

  set stream [open $reports/drop_$name.csv]
  gets $stream
  set extreme [expr {$name eq "VDD" ? $supply_volts : 0.0}]
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    set extreme [expr {$name eq "VDD" ? min($extreme, $volts) : max($extreme, $volts)}]
  }
  close $stream
  set drop [expr {abs($extreme - ($name eq "VDD" ? $supply_volts : 0.0))}]
  set percent [expr {100 * $drop / $supply_volts}]
  set worst [expr {max($worst, $percent)}]
  puts $summary [format "%-4s %4d bump points  worst drop %6.2f mV  %5.2f %%" $name [llength $points] [expr {$drop * 1e3}] $percent]
}
puts $summary [format "Worst drop %.2f %% of %.2f V (limit 3 %%)" $worst $supply_volts]
close $summary
puts [read [open $reports/drop.rpt]]
