# ============================================================================
# clock_ports.tcl
# Port registers brought into their window around the mean clock arrival
# ============================================================================
#
# Sourced by flow/clock_repair.tcl once the tree is built, its slew
# repaired and the constraints read with the built tree. Port budgets
# count from the mean clock arrival of clk's registers, and sign-off holds
# each register on a port path to within 5% of the period of that mean at
# every corner.
#
# The registers on the leaf_* and digest_* ports are found as sign-off's
# clock check finds them: the endpoints that an input reaches and the
# startpoints of the paths to an output. A leaf buffer whose port
# registers come earlier than the mean less the target (slow corner,
# placement estimates) gets a delay buffer in front of its input, and the
# round is measured again, up to four rounds. Late port registers are
# reported only: no buffer can make a register earlier.
#
# In route_5's tree-stage trials the builder's trunk buffering (trial 5c)
# brought the digest registers within -39.4 ps but left the leaf
# registers up to -67.0 ps early at SS (85 outside); with this step 47
# delay buffers took all 552 port registers to -9.3 to +30.4 ps (5c with
# delays, placement estimates).

set port_block       [ord::get_db_block]
set port_corner      [lindex $::env(CORNERS) 0]
set port_target_ps   [expr {[info exists ::env(PORT_EARLY_TARGET)] ? $::env(PORT_EARLY_TARGET) : 20.0}]
set port_delay_cell  BUFx4_ASAP7_75t_R

proc port_register_cells {} {
  set registers_all [dict create]
  foreach cell [all_registers -cells] { dict set registers_all [get_full_name $cell] 1 }
  set found [dict create]
  foreach pattern {leaf_* digest_*} {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
      }
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $registers_all $name]} { dict set found [sta::sta_to_db_inst $cell] 1 }
      }
    }
  }
  return [dict keys $found]
}

# Offsets (ps) from the mean at the slow corner, by odb instance name
proc port_offsets {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means $corner]
  set offsets [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
  return [list [expr {$mean * 1e12}] $offsets]
}

proc port_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set port_insts [port_register_cells]
set port_delays 0
for {set round 0} {$round <= 4} {incr round} {
  lassign [port_offsets $port_corner] port_mean offsets
  # Earliest port register of each leaf, and the spread of all
  set leaves [dict create]
  set low 1e9
  set high -1e9
  foreach inst $port_insts {
    set name [$inst getName]
    if {![dict exists $offsets $name]} continue
    set offset [dict get $offsets $name]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    set leaf [port_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set key [$leaf getName]
    if {![dict exists $leaves $key] || $offset < [lindex [dict get $leaves $key] 1]} {
      dict set leaves $key [list $leaf $offset]
    }
  }
  puts [format "Clock ports: round %d, %d port registers from %+.1f to %+.1f ps of the clk mean (%.1f ps at %s)" \
    $round [llength $port_insts] $low $high $port_mean $port_corner]
  if {$round == 4} break
  set early {}
  dict for {key entry} $leaves {
    if {[lindex $entry 1] < -$port_target_ps} { lappend early [lindex $entry 0] }
  }
  if {![llength $early]} break
  foreach leaf $early {
    set input [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    set units [$port_block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $port_delay_cell -load_pins [get_pins [$leaf getName]/A] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name port_delay_$port_delays -net_name port_delay_net_$port_delays
    [[$leaf findITerm A] getNet] setSigType CLOCK
    incr port_delays
  }
  puts "Clock ports: round $round, delay buffers before [llength $early] leaves"
  estimate_parasitics -placement
}
puts "Clock ports: $port_delays delay buffers"
