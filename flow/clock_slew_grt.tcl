# ============================================================================
# clock_slew_grt.tcl
# Clock-network slew on the global route's estimate
# ============================================================================
#
# Sourced by flow/route.tcl; clock_slew_grt_repair runs in the global route
# stage after the resizer's repair, before the stage's legalization and
# incremental routing.
#
# The clock tree stage brings every clock-network pin within 60 ps at SS
# on placement estimates (flow/clock_slew.tcl), where a net's wire is its
# Steiner tree. On the global route a clock net can be much longer: on
# route_8 the ruled net into a far-leaf buffer under the north macro row
# ran 35 um straight and about 146 um routed, since M6 is the only
# horizontal layer over the macros, and that buffer's input read 76.8 ps
# at SS against the SDC's 75 ps. This step reads each clock driver's
# loads on the global route's estimate and sizes the driver up, one size
# a round, while a load's slew at the slowest corner exceeds
# ::clock_slew_grt_limit. Sizing keeps the net and its route as they are,
# and the larger cell's delay is lower, which moves the registers below it
# by a few ps at most. A driver already at its largest size is reported
# and left: its net needs a repeater, which this step does not place.
# The flow sources this file from inside a procedure, so its settings are
# global.

# 10 ps under the SDC's 75 ps, for the difference between the global
# route's estimate and the extracted routed wire.
set ::clock_slew_grt_limit [expr {[info exists ::env(CLOCK_SLEW_GRT_LIMIT)] ? $::env(CLOCK_SLEW_GRT_LIMIT) : 65.0}]
set ::clock_slew_grt_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set ::clock_slew_grt_gates   {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# Buffers and clock gates that drive a clock net
proc clock_slew_grt_drivers {} {
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

# Worst slew (ps, over corners) at the input pins that an instance drives
proc clock_slew_grt_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} {
        error "clock_slew_grt.tcl: no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "clock_slew_grt.tcl: no slew on [get_full_name $pin]"
      }
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc clock_slew_grt_repair {} {
  set db [ord::get_db]
  set drivers [clock_slew_grt_drivers]
  if {![llength $drivers]} {
    error "clock_slew_grt.tcl: no clock driver in the database"
  }
  set sized 0
  set left {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -global_routing
    set over {}
    foreach inst $drivers {
      set slew [clock_slew_grt_load_slew $inst]
      if {$slew > $::clock_slew_grt_limit} { lappend over [list $inst $slew] }
    }
    puts "Clock slew (global route): round $round, [llength $over] of [llength $drivers] drivers with a load over $::clock_slew_grt_limit ps"
    set changed 0
    foreach entry $over {
      lassign $entry inst slew
      set master [[$inst getMaster] getName]
      set sizes [expr {[string match ICG* $master] ? $::clock_slew_grt_gates : $::clock_slew_grt_buffers}]
      set size [lsearch -exact $sizes $master]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        if {[lsearch -exact $left [$inst getName]] < 0} { lappend left [$inst getName] }
        puts [format "Clock slew (global route): %s (%s) at %.1f ps, no larger size, left" [$inst getName] $master $slew]
        continue
      }
      set next [lindex $sizes [expr {$size + 1}]]
      set next_master [$db findMaster $next]
      if {$next_master eq "NULL" || $next_master eq ""} {
        error "clock_slew_grt.tcl: no master $next"
      }
      if {![$inst swapMaster $next_master]} {
        error "clock_slew_grt.tcl: $master of [$inst getName] could not become $next"
      }
      puts [format "Clock slew (global route): %s (%.1f ps) sized up to %s" [$inst getName] $slew $next]
      incr changed
      incr sized
    }
    if {!$changed} break
  }
  estimate_parasitics -global_routing
  set worst 0.0
  set worst_name ""
  foreach inst $drivers {
    set slew [clock_slew_grt_load_slew $inst]
    if {$slew > $worst} { set worst $slew; set worst_name [$inst getName] }
  }
  puts [format "Clock slew (global route): %d drivers sized up, %d left at their largest size; worst load %.1f ps, driven by %s" \
    $sized [llength $left] $worst $worst_name]
}
