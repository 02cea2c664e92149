# ============================================================================
# clock_slew.tcl
# Clock pins brought within the clock-path slew limit
# ============================================================================

# The builder leaves a few nets whose far loads exceed the SDC's clock-path
# limit: a branch buffer driving leaf buffers up to 90 um apart, and the
# wire from the clk pin to the two roots. The clk pin gets a buffer beside
# it, so that the die's driver sees a short wire. A driver whose loads
# exceed the limit below at SS is cloned, each copy taking the loads on
# one side of the median and sitting at their middle, so the level count
# stays. A driver of fewer than four loads, or of loads that lie close, is
# sized up instead, since a clone would double the load on a trunk wire,
# and a trunk driver already at the largest size gets a repeater.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# 60 ps at SS on placement estimates: route_4, repaired to 65 ps with the
# clock gates left out, read 36 clock-network pins over 60 ps at SS and 4
# at TT after routing.
set clock_slew_limit 60.0
set clock_buffer_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Buffer at the clk pin
# ----------------------------------------------------------------------------
set clock_term [$block findBTerm clk]
set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set core [$block getCoreArea]
set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}] [expr {[$core yMin] / double($units) + 1.0}]]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net [[$clock_term getNet] getName] -location $location \
  -buffer_name clk_pin_buffer -net_name clk_pin
puts [format "Clock slew: clk pin buffer at (%.1f %.1f)" {*}$location]

# ----------------------------------------------------------------------------
# Drivers over the limit
# ----------------------------------------------------------------------------
# The clock gates count as drivers too: on route_4 the worst clock pin at
# TT (72.4 ps) was a leaf buffer's input on the net of an ICGx1.
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend drivers $inst
      continue
    }
    if {![regexp {^(clkbuf|delaybuf|clk_pin_buffer|clock_split)|/(clkbuf|delaybuf)} $name]} continue
    if {![string match BUF* $master]} continue
    lappend drivers $inst
  }
  return $drivers
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
  }
  return $loads
}

proc centre_of {loads} {
  set xs [lsort -integer [lmap load $loads { set box [[$load getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]]
  set ys [lsort -integer [lmap load $loads { set box [[$load getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }]]
  list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# A trunk wire too long for the largest buffer gets a repeater halfway to
# its slowest load. The resizer needs parasitics that match the database,
# so repeaters go in first in a round, after the estimate.
proc add_repeater {inst index} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set worst_load ""
  set worst_inst ""
  set worst_slew 0.0
  foreach load [output_loads $inst] {
    set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
    set load_slew [get_property $pin slew_max]
    if {$load_slew ne "" && $load_slew > $worst_slew} { set worst_slew $load_slew; set worst_load $pin; set worst_inst [$load getInst] }
  }
  if {$worst_inst eq ""} return
  set driver_box [$inst getBBox]
  set load_box [$worst_inst getBBox]
  set x [expr {([$driver_box xMin] + [$load_box xMin]) / 2.0 / $units}]
  set y [expr {([$driver_box yMin] + [$load_box yMin]) / 2.0 / $units}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins $worst_load -location [list $x $y] \
    -buffer_name clock_split_$index -net_name clock_split_net_$index
  puts [format "Clock slew: %s at its largest size, repeater clock_split_%d to %s (%.1f ps)" [$inst getName] $index [get_full_name $worst_load] $worst_slew]
}

set clock_split_span [expr {30 * $units}]
set split_count 0
set repeaters {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  if {[llength $repeaters]} {
    foreach inst $repeaters {
      add_repeater $inst $split_count
      incr split_count
    }
    set repeaters {}
    estimate_parasitics -placement
  }
  set over {}
  foreach inst [clock_drivers] {
    set slew [load_slew $inst]
    if {$slew > $clock_slew_limit} { lappend over [list $inst $slew] }
  }
  puts "Clock slew: round $round, [llength $over] drivers with a load over $clock_slew_limit ps"
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry inst slew
    set name [$inst getName]
    set loads [output_loads $inst]
    set xs [lmap load $loads { [[$load getInst] getBBox] xMin }]
    set ys [lmap load $loads { [[$load getInst] getBBox] yMin }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {!$gate && [llength $loads] >= 4 && max($span_x, $span_y) > $clock_split_span && $name ne "clk_pin_buffer"} {
      # Split along the longer side at the median load
      set axis [expr {$span_x >= $span_y ? 0 : 1}]
      set ordered [lsort -integer -index 0 [lmap load $loads {
        set box [[$load getInst] getBBox]
        list [expr {$axis ? [$box yMin] : [$box xMin]}] $load
      }]]
      set half [expr {[llength $ordered] / 2}]
      set near [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 1 }]
      set far  [lmap entry [lrange $ordered $half end] { lindex $entry 1 }]
      set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }] 0]
      set clone [odb::dbInst_create $block [$inst getMaster] clock_split_$split_count]
      [lindex [lmap iterm [$clone getITerms] { if {[[$iterm getMTerm] getName] ne "A"} continue; set iterm }] 0] connect [$input getNet]
      set net [odb::dbNet_create $block clock_split_net_$split_count]
      $net setSigType CLOCK
      [lindex [lmap iterm [$clone getITerms] { if {[[$iterm getMTerm] getName] ne "Y"} continue; set iterm }] 0] connect $net
      foreach load $far {
        $load disconnect
        $load connect $net
      }
      place_at $inst [centre_of $near]
      place_at $clone [centre_of $far]
      puts [format "Clock slew: %s (%.1f ps) split, %d loads kept and %d to clock_split_%d" $name $slew [llength $near] [llength $far] $split_count]
      incr split_count
    } else {
      # A clock gate is sized up, never cloned, and gets a repeater at its
      # largest size.
      set sizes [expr {$gate ? $clock_gate_sizes : $clock_buffer_sizes}]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        lappend repeaters $inst
        continue
      }
      set master [lindex $sizes [expr {$size + 1}]]
      replace_cell $name $master
      puts [format "Clock slew: %s (%.1f ps) sized up to %s" $name $slew $master]
    }
  }
}
if {[llength $repeaters]} {
  estimate_parasitics -placement
  foreach inst $repeaters {
    add_repeater $inst $split_count
    incr split_count
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
