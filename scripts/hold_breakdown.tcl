# ============================================================================
# hold_breakdown.tcl
# Hold buffer chains traced to their paths and clock gates
# ============================================================================

# One corner and mode per session (scripts/timing_session.tcl); the rows
# go to HOLD_OUT and scripts/clock_hold_tables.py makes the tables.

source scripts/timing_session.tcl
if {![info exists ::env(HOLD_OUT)]} { error "hold_breakdown: HOLD_OUT is not set" }
set out [open $::env(HOLD_OUT) w]
set tag $session_mode/$session_corner
set block [ord::get_db_block]

proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# repair_timing names its hold buffers holdN, in the hierarchy of the pin
# that it buffered.
set hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { dict set hold [$inst getName] $inst }
}
if {![dict size $hold]} { error "hold_breakdown: no hold buffer in $session_db" }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "hold_breakdown: [$inst getName] has no connected input"
}
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A chain starts at a hold buffer whose input no hold buffer drives.
set heads {}
dict for {name inst} $hold {
  set driver [net_driver [[input_iterm $inst] getNet]]
  if {$driver eq "" || ![dict exists $hold [$driver getName]]} { lappend heads $inst }
}

# ----------------------------------------------------------------------------
# Clock gate of a clock pin
# ----------------------------------------------------------------------------
# The clock net is followed back through buffers and inverters to the
# first clock gate, or to the clock port of an ungated sink.
set gate_of_net [dict create]
proc gate_of {iterm} {
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    if {[dict exists $::gate_of_net [$net getName]]} {
      set gate [dict get $::gate_of_net [$net getName]]
      break
    }
    lappend visited [$net getName]
    set terms [$net getBTerms]
    if {[llength $terms]} { set gate "none:[[lindex $terms 0] getName]"; break }
    set driver [net_driver $net]
    if {$driver eq ""} { error "hold_breakdown: clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { set gate [$driver getName]; break }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { error "hold_breakdown: clock net [$net getName] driven by $master" }
    set net [[input_iterm $driver] getNet]
  }
  if {$net eq "NULL"} { error "hold_breakdown: clock of [[$iterm getInst] getName] is not connected" }
  foreach name $visited { dict set ::gate_of_net $name $gate }
  return $gate
}

proc sta_inst {pin} { sta::sta_to_db_inst [$pin instance] }

proc early_arrival {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && [string is double -strict $value] && abs($value) < 1e20} { lappend values $value }
  }
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# Clock pin, its gate and arrival for one end of a path
proc clock_end {pin clock} {
  if {[$pin is_top_level_port]} {
    # Port budgets count from the register nearest the clock's mean.
    set reference ""
    foreach key [array names ::clock_arrival::chosen "$clock,*"] { set reference $::clock_arrival::chosen($key) }
    if {$reference eq ""} { error "hold_breakdown: no reference register for [get_full_name $pin] on $clock" }
    set inst [sta_inst $reference]
    return [list [get_full_name $reference] port [gate_of [$inst findITerm CLK]] [pin_latency $reference]]
  }
  set inst [sta_inst $pin]
  set master [$inst getMaster]
  set term [expr {[$master isBlock] ? "clk" : "CLK"}]
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} { error "hold_breakdown: [$inst getName] has no clock pin" }
  set clock_pin [get_pins [get_full_name [$pin instance]]/$term]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  return [list [get_full_name $clock_pin] $kind [gate_of $iterm] [pin_latency $clock_pin]]
}

# ----------------------------------------------------------------------------
# Chains, endpoints and paths
# ----------------------------------------------------------------------------
set endpoints_seen [dict create]
set paths 0
set unpathed 0
foreach head $heads {
  # Members and the pins that the chain drives outside it
  set members {}
  set exits {}
  set queue [list $head]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members [$inst getName]
    set net [output_net $inst]
    if {$net eq "NULL"} { error "hold_breakdown: [$inst getName] drives no net" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $hold [$load getName]]} {
        lappend queue $load
      } else {
        lappend exits [sta_pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend exits [get_ports [$bterm getName]] }
  }
  set head_pin [sta_pin [input_iterm $head]]

  # Chain delay: earliest arrival at its exits less that at its input. A
  # chain on a net that the mode holds constant has no arrival. Endpoints
  # are traced through the mode's constants too, so that every mode sees
  # the same ones.
  set in_arrival [early_arrival $head_pin]
  set endpoints {}
  set delays {}
  foreach exit $exits {
    set arrival [early_arrival $exit]
    if {$in_arrival ne "" && $arrival ne ""} { lappend delays [expr {$arrival - $in_arrival}] }
    foreach pin [get_fanout -from $exit -endpoints_only -trace_arcs all] { lappend endpoints $pin }
  }
  set endpoints [lsort -unique $endpoints]
  set delay [expr {[llength $delays] ? [format %.2f [tcl::mathfunc::min {*}$delays]] : "none"}]
  emit chain [$head getName] [llength $members] [llength $exits] [llength $endpoints] $delay [join $members ,]

  foreach endpoint $endpoints {
    set lib_pin [expr {[$endpoint is_top_level_port] ? "port" : [get_property $endpoint lib_pin_name]}]
    emit reach [$head getName] [get_full_name $endpoint] $lib_pin
    dict set endpoints_seen [get_full_name $endpoint] 1
  }
  if {![llength $endpoints]} {
    emit nopath [$head getName] 0 none
    incr unpathed
    continue
  }

  # Worst hold path through the chain. Read the path end before any other
  # query, which may free it.
  set found [sta::find_timing_paths -path_delay min -through $head_pin -to $endpoints \
               -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    emit nopath [$head getName] [llength $endpoints] [get_full_name [lindex $endpoints 0]]
    incr unpathed
    continue
  }
  set end [lindex $found 0]
  set slack [ps [$end slack]]
  set endpoint [$end pin]
  set start [get_property $end startpoint]
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture_clock [get_name [$end target_clk]]
  set end_name [get_full_name $endpoint]
  set lib_pin [expr {[$endpoint is_top_level_port] ? "port" : [get_property $endpoint lib_pin_name]}]
  lassign [clock_end $start $launch_clock] launch_pin launch_kind launch_gate launch_latency
  lassign [clock_end $endpoint $capture_clock] capture_pin capture_kind capture_gate capture_latency
  set start_kind [expr {[$start is_top_level_port] ? "port" : $launch_kind}]
  set end_kind [expr {[$endpoint is_top_level_port] ? "port" : $capture_kind}]
  emit path [$head getName] $end_name $lib_pin $end_kind $slack \
    [get_full_name $start] $start_kind $launch_clock $capture_clock \
    $launch_pin $launch_gate $launch_latency $capture_pin $capture_gate $capture_latency
  incr paths
}

# ----------------------------------------------------------------------------
# Clock arrival of every sink
# ----------------------------------------------------------------------------
# Other corners look up the arrivals of the launch and capture pins here.
set sinks 0
foreach pin [all_registers -clock_pins] {
  set latency [pin_latency $pin]
  if {$latency eq ""} continue
  emit latency [get_full_name $pin] [format %.2f $latency]
  incr sinks
}
foreach key [array names ::clock_arrival::chosen] {
  emit reference [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]
}

# Hold slack of every endpoint that a chain reaches, in this mode
dict for {name _} $endpoints_seen {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports $name] }
  set slack [get_property $pin slack_min]
  emit slack $name [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}]
}
close $out

puts [format "INFO %-28s %d hold buffers in %d chains, %d worst paths, %d endpoints, %d chains without a path, %d sinks" \
  hold/$tag [dict size $hold] [llength $heads] $paths [dict size $endpoints_seen] $unpathed $sinks]
