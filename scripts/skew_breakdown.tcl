# ============================================================================
# skew_breakdown.tcl
# Clock arrival by tree section, gate and sink group
# ============================================================================

# One corner per session (scripts/timing_session.tcl); the rows go to
# SKEW_OUT and scripts/clock_hold_tables.py makes the tables. On a routed
# database the slow-corner session also sums the wire by layer.

source scripts/timing_session.tcl
if {![info exists ::env(SKEW_OUT)]} { error "skew_breakdown: SKEW_OUT is not set" }
set out [open $::env(SKEW_OUT) w]
set tag $session_mode/$session_corner
set block [ord::get_db_block]

proc emit {args} { puts $::out [join $args \t] }

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# The network is walked from the clock ports through buffers, inverters and
# the clock gates' CLK pins. Each cell keeps its parent, so that every sink
# has its path from the port.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set parent [dict create]
set port_of [dict create]
set sinks {}
set queue {}
foreach port {clk ctrl_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "skew_breakdown: clock port $port not connected" }
  lappend queue [list [$term getNet] "" $port]
}
set tree_nets [dict create]
while {[llength $queue]} {
  lassign [lindex $queue 0] net from port
  set queue [lrange $queue 1 end]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      if {[dict exists $parent [$inst getName]]} { error "skew_breakdown: [$inst getName] reached twice" }
      dict set parent [$inst getName] $from
      dict set port_of [$inst getName] $port
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] [$inst getName] $port] }
    } elseif {[[$inst getMaster] isBlock] || ([regexp {^(SDF|DFF)} $master] && $pin eq "CLK")} {
      lappend sinks [list $iterm $from $port]
    } elseif {[string match ICG* $master]} {
      continue
    } else {
      error "skew_breakdown: clock reaches $master pin $pin of [$inst getName]"
    }
  }
}

# Cells from the port to a sink, port side first
proc path_of {from} {
  set cells {}
  while {$from ne ""} {
    set cells [linsert $cells 0 $from]
    set from [dict get $::parent $from]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Each sink is put in one group: an SRAM clock pin, a ctrl_clk register,
# a register behind port-register delay buffers, a register behind a clock
# gate, or an ungated register.
set unclocked 0
foreach entry $sinks {
  lassign $entry iterm from port
  set pin [sta_pin $iterm]
  set latency [pin_latency $pin]
  if {$latency eq ""} { incr unclocked; continue }
  set cells [path_of $from]
  set gate ""
  set to_gate 0
  set counts [dict create delaybuf 0 port_delay 0 ctrl_clk_delay 0 clock_split 0 sram_clock_buffer 0]
  foreach cell $cells {
    set tail [lindex [split $cell /] end]
    foreach prefix [dict keys $counts] {
      if {[string match $prefix* $tail]} { dict incr counts $prefix }
    }
    if {[string match ICG* [[[$block findInst $cell] getMaster] getName]]} {
      if {$gate ne ""} { error "skew_breakdown: two clock gates ahead of [get_full_name $pin]" }
      set gate $cell
      set to_gate [expr {[lsearch -exact $cells $cell]}]
    }
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set group sram
  } elseif {$port eq "ctrl_clk"} {
    set group ctrl_clk
  } elseif {[dict get $counts port_delay]} {
    set group port_delay
  } elseif {$gate ne ""} {
    set group gated
  } else {
    set group ungated
  }
  emit sink [get_full_name $pin] $group $port [expr {$gate eq "" ? "none" : $gate}] \
    [format %.2f $latency] [llength $cells] $to_gate {*}[dict values $counts] [join $cells ,]
}
if {$unclocked} { error "skew_breakdown: $unclocked sinks without a propagated arrival" }

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
# Arrival at the input and output of every cell on the network, and its
# depth and number of children, for the trunk and the gates.
set children [dict create]
dict for {cell from} $parent {
  if {$from ne ""} { dict lappend children $from $cell }
}
foreach entry $sinks { dict lappend children [lindex $entry 1] sink }
dict for {cell from} $parent {
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : ""}]
  if {$input eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
  }
  set in_latency [pin_latency [sta_pin $input]]
  set out_latency [pin_latency [sta_pin [output_iterm $inst]]]
  set below [expr {[dict exists $children $cell] ? [dict get $children $cell] : {}}]
  set fanout_cells [llength [lsearch -all -inline -not -exact $below sink]]
  set fanout_sinks [llength [lsearch -all -inline -exact $below sink]]
  emit cell $cell $master [dict get $port_of $cell] [llength [path_of $cell]] $from \
    [format %.2f $in_latency] [format %.2f $out_latency] $fanout_cells $fanout_sinks
}

# ----------------------------------------------------------------------------
# Wire by layer
# ----------------------------------------------------------------------------
# Routed length on each layer, the nets of the clock network walked above
# against all other nets, from the database's wires (slow-corner session
# of a routed database only).
set clock_net [[$block findBTerm clk] getNet]
if {$session_corner eq "ss" && [$clock_net getWire] ne "NULL"} {
  set lengths [dict create]
  set decoder [odb::new_dbWireDecoder]
  set units [$block getDbUnitsPerMicron]
  set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
  set via_codes [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[dict exists $tree_nets [$net getName]] ? "clock" : "signal"}]
    $decoder begin $wire
    set last ""
    set layer ""
    while {1} {
      set code [$decoder next]
      if {$code == $::odb::dbWireDecoder_END_DECODE} break
      if {$code in $path_codes} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$code in $point_codes} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          dict incr lengths "$kind $layer" $length
        }
        set last $point
      } elseif {$code in $via_codes} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  dict for {key length} $lengths {
    emit layer {*}$key [format %.1f [expr {$length / double($units)}]]
  }
  set typed 0
  foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { incr typed } }
  emit clock_nets [dict size $tree_nets] $typed
}
close $out

puts [format "INFO %-28s %d tree cells, %d sinks" skew/$tag [dict size $parent] [llength $sinks]]
