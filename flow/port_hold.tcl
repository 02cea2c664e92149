# ============================================================================
# port_hold.tcl
# Hold on the input ports' capture registers, after the resizer's repair
# ============================================================================
#
# Sourced after repair_timing in the clock tree stage (flow/clock_repair.tcl)
# and in the global route stage (flow/route.tcl).
#
# The resizer repairs hold only where the setup slack stays above the
# flow's setup margin (30 ps). On the input paths of the leaf interface the
# two limits meet: on T2's global route, leaf_valid to
# u_leaf_ingress/queue_write held -13.1 ps at FF with two hold buffers
# already on it, while its setup slack at SS was 67.1 ps, and one more
# BUFx2 costs about 24 ps of setup at SS for 11 ps of hold at FF. The
# resizer stopped there in every trial (RSZ-0064). Both limits grow with the
# insertion delay, since the input delay counts from the SDC's reference
# register, taken early for hold and late for setup, with no reconvergence
# credit on a port path.
#
# This step gives each endpoint of an input port whose hold slack is under
# the flow's hold margin a delay buffer in front of its D pin, one a round
# and up to four, while its setup slack stays above port_hold_setup_floor
# after the buffer. A buffer at the D pin delays that endpoint alone. The trade is
# reported, so that an endpoint the setup side stops is seen. The flow
# sources this file from inside a procedure, so its settings are global. The buffers
# are named <prefix>_port_hold_<n>, by stage.
#
# The scan inputs take the same step with a margin of their own. Their
# setup is false at the functional clocks (constraints/flow.sdc) and has
# over 4 ns in the scan modes, so no floor applies. In run route_9 the
# flow's repair left scan_in[15] to u_lane_0/operation[1] at +0.7 ps of hold
# at FF in scan_shift after extraction, and the worst 100 hold endpoints of
# scan_shift lost up to 15.7 ps from the global route's estimate to the
# extraction (runs/route_9_clock_hold_tables.txt, table 3.1). Their margin
# is the flow's hold margin plus that loss, rounded up.

set ::port_hold_margin      [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 15.0}]
set ::port_hold_setup_floor [expr {[info exists ::env(PORT_HOLD_SETUP_FLOOR)] ? $::env(PORT_HOLD_SETUP_FLOOR) : 12.0}]
set ::port_hold_scan_margin [expr {$::port_hold_margin + 16.0}]
set ::port_hold_cell        BUFx2_ASAP7_75t_R
# Setup cost of one port_hold_cell at SS, with its short wire (T2, SS)
set ::port_hold_cost        25.0

# get_property gives slack in the session's time unit, ps in this flow
proc port_hold_ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return "" }
  return $value
}

# Hold and setup slack (ps) of an endpoint pin over every corner
proc port_hold_slacks {pin} {
  list [port_hold_ps [get_property $pin slack_min]] [port_hold_ps [get_property $pin slack_max]]
}

proc port_hold_repair {parasitics prefix} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  # Each endpoint with its margin, and whether the setup floor applies
  set endpoints [dict create]
  foreach {pattern margin floor} [list leaf_* $::port_hold_margin 1 digest_* $::port_hold_margin 1 \
                                    scan_in* $::port_hold_scan_margin 0] {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] ne "input"} continue
      foreach pin [get_fanout -from $port -endpoints_only] {
        dict set endpoints [get_full_name $pin] [list $margin $floor]
      }
    }
  }
  # Rounds of one buffer per endpoint under the margin, with the parasitics
  # estimated once a round
  set inserted 0
  set stopped [dict create]
  set worst_before ""
  for {set round 0} {$round < 4} {incr round} {
    set under {}
    set worst 1e9
    set under_scan 0
    dict for {name setting} $endpoints {
      lassign $setting margin floor
      set pin [get_pins $name]
      lassign [port_hold_slacks $pin] hold setup
      if {$hold eq ""} continue
      set worst [expr {min($worst, $hold)}]
      if {$hold >= $margin || [dict exists $stopped $name]} continue
      if {!$floor} {
        lappend under $pin
        incr under_scan
        continue
      }
      if {$setup eq "" || $setup - $::port_hold_cost < $::port_hold_setup_floor} {
        dict set stopped $name [format "hold %+.1f ps, setup %+.1f ps" $hold $setup]
        continue
      }
      lappend under $pin
    }
    if {$worst_before eq ""} { set worst_before $worst }
    puts [format "Port hold: round %d, worst hold %+.1f ps over %d input endpoints, %d to buffer (%d under %.1f ps, %d scan heads under %.1f ps)" \
      $round $worst [dict size $endpoints] [llength $under] [expr {[llength $under] - $under_scan}] \
      $::port_hold_margin $under_scan $::port_hold_scan_margin]
    if {![llength $under]} break
    foreach pin $under {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box [$inst getBBox]
      set x [expr {[$box xMin] / double($units)}]
      set y [expr {[$box yMin] / double($units)}]
      set buffer_name ${prefix}_port_hold_[incr ::port_hold_count]
      insert_buffer -buffer_cell $::port_hold_cell -load_pins $pin -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      incr inserted
    }
    if {$parasitics eq "global_routing"} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  set worst 1e9
  dict for {name setting} $endpoints {
    set hold [lindex [port_hold_slacks [get_pins $name]] 0]
    if {$hold ne ""} { set worst [expr {min($worst, $hold)}] }
  }
  puts [format "Port hold: worst hold %+.1f ps before and %+.1f after, %d buffers" $worst_before $worst $inserted]
  dict for {name text} $stopped { puts "Port hold: setup stops $name, $text" }
}
if {![info exists ::port_hold_count]} { set ::port_hold_count 0 }
