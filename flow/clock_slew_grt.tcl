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
# by a few ps at most. A driver already at its largest size (a BUFx24 or
# an ICGx5) gets a BUFx24 halfway to its loads over the limit, by the
# resizer's insert_buffer, which routes its nets; the stage's legalization
# and incremental routing follow. Drivers still over the limit are counted in the
# step's last line; the clock check after global routing reads them.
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

# Input pins over the limit among an instance's loads
proc clock_slew_grt_over_loads {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {[get_property $pin slew_max] > $::clock_slew_grt_limit} { lappend pins [list $pin $load] }
    }
  }
  return $pins
}

proc clock_slew_grt_repair {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set drivers [clock_slew_grt_drivers]
  if {![llength $drivers]} {
    error "clock_slew_grt.tcl: no clock driver in the database"
  }
  # Sizing, one size a round
  set sized 0
  for {set round 0} {$round < 6} {incr round} {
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
      if {$size < 0 || $size == [llength $sizes] - 1} continue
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
  # Drivers at their largest size: a BUFx24 halfway to the loads over the
  # limit takes those loads, on a net of the same rule, in up to three
  # rounds. Its loads gain one buffer's delay less the long wire's, which
  # the record reads.
  set repeaters 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [clock_slew_grt_drivers]
    set left {}
    set repeat {}
    foreach inst $drivers {
      if {[clock_slew_grt_load_slew $inst] <= $::clock_slew_grt_limit} continue
      set master [[$inst getMaster] getName]
      if {$master ne "BUFx24_ASAP7_75t_R" && $master ne "ICGx5_ASAP7_75t_R"} {
        lappend left [$inst getName]
        continue
      }
      lappend repeat $inst
    }
    if {[llength $repeat]} {
      foreach inst $repeat {
        set over [clock_slew_grt_over_loads $inst]
        set pins [get_pins [lmap entry $over { get_full_name [lindex $entry 0] }]]
        set xs 0.0
        set ys 0.0
        foreach entry $over {
          set box [[lindex $entry 1] getBBox]
          set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
          set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set box [$inst getBBox]
        set x [expr {(($xs / [llength $over]) + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $units}]
        set y [expr {(($ys / [llength $over]) + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $units}]
        set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
        set rule [$net getNonDefaultRule]
        # The resizer's insert_buffer routes the new net in its own
        # incremental global route; direct database edits between
        # global_route -start_incremental and -end_incremental left the
        # estimator inconsistent for the port step's insertions (EST-0104).
        $net setDoNotTouch 0
        insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
          -buffer_name clock_grt_repeater_$repeaters -net_name clock_grt_repeater_net_$repeaters
        $net setDoNotTouch 1
        # The loads now hang on the repeater's net, whatever name it took
        set new_net [[lindex $over 0 1] getNet]
        set buffer ""
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] }
        }
        if {$new_net eq "NULL" || $new_net eq $net || $buffer eq ""} {
          error "clock_slew_grt.tcl: no repeater net after insert_buffer on [$net getName]"
        }
        $new_net setSigType CLOCK
        if {$rule ne "NULL" && $rule ne ""} { $new_net setNonDefaultRule $rule }
        $new_net setDoNotTouch 1
        puts [format "Clock slew (global route): %s at its largest size, repeater %s on %s at (%.1f %.1f) to %d loads" \
          [$inst getName] $buffer [$new_net getName] $x $y [llength $over]]
        incr repeaters
      }
    }
    if {![llength $repeat]} break
    estimate_parasitics -global_routing
  }
  estimate_parasitics -global_routing
  set worst 0.0
  set worst_name ""
  set over 0
  foreach inst [clock_slew_grt_drivers] {
    set slew [clock_slew_grt_load_slew $inst]
    if {$slew > $::clock_slew_grt_limit} { incr over }
    if {$slew > $worst} { set worst $slew; set worst_name [$inst getName] }
  }
  puts [format "Clock slew (global route): %d drivers sized up, %d repeaters, %d drivers left over the limit; worst load %.1f ps, driven by %s" \
    $sized $repeaters $over $worst $worst_name]
}
