# ============================================================================
# chain_transitions.tcl
# Clock groups, skew and hold along the scan chains
# ============================================================================

# For every launch and capture pair of every scan chain this gives the
# clock group of both flops (the clock gate that their CLK pin is reached
# through, or "ungated"), their clock arrivals and the hold slack of the
# shift path QN to SI, with the hold buffers (instances named hold*) on it.
# One line goes out for each pair that crosses groups, then a summary.
#
# Run from the checkout in a scan_shift session of one corner:
#   CHAIN_FILE=scan_chains.txt CHAIN_OUT=chain_transitions_ff.txt \
#   SESSION_DB=5_1_grt.odb SESSION_CORNER=ff SESSION_MODE=scan_shift \
#   SESSION_PARASITICS=global_routing \
#   openroad -no_init -no_splash -exit -threads 4 scripts/chain_transitions.tcl
# CHAIN_FILE is the chain description that scripts/check_scan_flush.py
# writes. A line that does not parse, a flop missing from the database, a
# clock pin without an arrival or a pair without a shift path stops the run.

source scripts/timing_session.tcl
foreach name {CHAIN_FILE CHAIN_OUT} {
  if {![info exists ::env($name)]} { error "chain_transitions: $name is not set" }
}
if {$session_mode ne "scan_shift"} { error "chain_transitions: mode $session_mode, expected scan_shift" }
set block [ord::get_db_block]
set tag $session_mode/$session_corner

# The stock clock-gate views pass no edge from CLK to GCLK while SE is
# held at 1, so the flops behind the gates would have no arrival. The case
# on scan_enable is released, as in scripts/check_clocks.tcl. The SI hold
# checks of the scan flops are conditioned on SE alone, so they stay the
# same, and the two CLK to GCLK arcs of a gate differ by 0.1 ps or less.
unset_case_analysis [get_ports scan_enable]
puts [format "INFO %-28s %s" case/$tag "scan_enable released at the port for the clock arrivals"]

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------
set stream [open $::env(CHAIN_FILE)]
set lines [split [read $stream] "\n"]
close $stream

set chains {}
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+) (upright|inverted)$} $line -> index clock length scan_in scan_out polarity]} {
    lappend chains [dict create index $index clock $clock length $length flops {}]
    continue
  }
  if {![regexp {^(\d+) (\S+) SI QN$} $line -> position flop] || ![llength $chains]} {
    error "chain_transitions: $::env(CHAIN_FILE) line $number not parsed: $line"
  }
  set chain [lindex $chains end]
  if {$position != [llength [dict get $chain flops]] + 1} {
    error "chain_transitions: $::env(CHAIN_FILE) line $number: position $position out of order"
  }
  dict lappend chain flops $flop
  lset chains end $chain
}
if {![llength $chains]} { error "chain_transitions: no chain in $::env(CHAIN_FILE)" }
foreach chain $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    error "chain_transitions: chain [dict get $chain index] lists [llength [dict get $chain flops]] flops, header says [dict get $chain length]"
  }
}

# ----------------------------------------------------------------------------
# Flops and clock groups
# ----------------------------------------------------------------------------
# The description names flops as the netlist writes them; the database
# escapes the brackets.
proc database_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "chain_transitions: flop $name not in the database" }
  return $inst
}

# The clock net is traced upward through buffers and inverters to the
# clock gate that drives it, or to the clock port.
set group_of_net [dict create]
proc clock_group {net} {
  set seen {}
  while {![dict exists $::group_of_net [$net getName]]} {
    lappend seen [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set terms [$net getBTerms]
      if {![llength $terms]} { error "chain_transitions: clock net [$net getName] has no driver" }
      set group [list ungated [[lindex $terms 0] getName]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [list [$inst getName] ""]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "chain_transitions: clock net [$net getName] driven by $master [$inst getName]"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { error "chain_transitions: [$inst getName] has no input net" }
    set net [$input getNet]
  }
  if {![info exists group]} { set group [dict get $::group_of_net [$net getName]] }
  foreach name $seen { dict set ::group_of_net $name $group }
  return $group
}

proc flop_record {name} {
  set inst [database_inst $name]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { error "chain_transitions: $name has no clock net" }
  set clock_pin [sta_pin $clock_iterm]
  set arrival [pin_latency $clock_pin]
  if {$arrival eq ""} { error "chain_transitions: no clock arrival at [get_full_name $clock_pin]" }
  lassign [clock_group [$clock_iterm getNet]] group port
  dict create clock_pin $clock_pin arrival $arrival group $group port $port \
    qn [sta_pin [$inst findITerm QN]] si [sta_pin [$inst findITerm SI]]
}

# ----------------------------------------------------------------------------
# Shift paths
# ----------------------------------------------------------------------------
# Hold margin without the hold buffers: the skew that the path would
# tolerate with the buffers taken out, slack + skew - buffer delay. The
# buffer delay is the arrival at each hold buffer's output minus that at
# its input; the change of wire load from removing them is not estimated.
# The slack carries the SDC's early and late derates less the common-path
# credit, and the skew is taken between mean arrivals, so a path is over
# its margin exactly when its slack less the buffer delay is negative.
proc shift_path {launch capture} {
  set ends [find_timing_paths -from [dict get $launch clock_pin] -through [dict get $launch qn] \
              -to [dict get $capture si] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    error "chain_transitions: no shift path [get_full_name [dict get $launch qn]] to [get_full_name [dict get $capture si]]"
  }
  set end [lindex $ends 0]
  set buffers 0
  set buffer_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* [lindex [split $cell /] end]] && [get_property $pin direction] eq "output"} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  dict create slack [get_property $end slack] buffers $buffers buffer_delay $buffer_delay
}

# Written under a temporary name, so that a run that stops leaves no table
set partial $::env(CHAIN_OUT).partial
set out [open $partial w]
puts $out [format "# Scan shift pairs across clock groups, %s, %s" $tag [file tail $session_db]]
puts $out "# Written by scripts/chain_transitions.tcl from [file tail $::env(CHAIN_FILE)]. Times in ps."
puts $out "# skew = capture arrival - launch arrival (mean of early and late)"
puts $out "# margin = slack + skew - hold buffer delay, the skew the path takes without its hold buffers"
puts $out [format "# %-5s %-4s %-44s %-36s %-44s %-36s %8s %8s %7s %7s %4s %7s %7s %s" \
  chain pos launch launch_group capture capture_group t_launch t_capture skew slack hold buf_ps margin over]

set started [clock seconds]
set rows {}
foreach chain $chains {
  set flops [dict get $chain flops]
  set launch ""
  set position 0
  foreach flop $flops {
    incr position
    set capture [flop_record $flop]
    if {$launch ne ""} {
      set path [shift_path $launch $capture]
      set skew [expr {[dict get $capture arrival] - [dict get $launch arrival]}]
      set slack [dict get $path slack]
      set margin [expr {$slack + $skew - [dict get $path buffer_delay]}]
      set across [expr {[dict get $launch group] ne [dict get $capture group] || [dict get $launch port] ne [dict get $capture port]}]
      set row [dict create across $across skew $skew slack $slack margin $margin \
        buffers [dict get $path buffers] buffer_delay [dict get $path buffer_delay]]
      lappend rows $row
      if {$across} {
        puts $out [format "  %-5s %-4d %-44s %-36s %-44s %-36s %8.1f %8.1f %7.1f %7.1f %4d %7.1f %7.1f %s" \
          [dict get $chain index] [expr {$position - 1}] $launch_name [dict get $launch group] \
          $flop [dict get $capture group] [dict get $launch arrival] [dict get $capture arrival] \
          $skew $slack [dict get $path buffers] [dict get $path buffer_delay] $margin \
          [expr {$skew > $margin ? "yes" : "no"}]]
      }
    }
    set launch $capture
    set launch_name $flop
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc quantile {values share} {
  set sorted [lsort -real $values]
  set index [expr {int(ceil($share * [llength $sorted])) - 1}]
  if {$index < 0} { set index 0 }
  lindex $sorted $index
}

puts $out ""
puts $out "# Summary $tag"
puts $out [format "%-36s %d" "pairs total" [llength $rows]]
foreach {class across} {within 0 across 1} {
  set skews {}
  set over 0
  set over_literal 0
  set buffers 0
  set buffered 0
  set worst ""
  foreach row $rows {
    if {[dict get $row across] != $across} continue
    lappend skews [dict get $row skew]
    if {[dict get $row skew] > [dict get $row margin]} { incr over }
    if {[dict get $row skew] > [dict get $row slack] + [dict get $row buffer_delay]} { incr over_literal }
    incr buffers [dict get $row buffers]
    if {[dict get $row buffers]} { incr buffered }
    if {$worst eq "" || [dict get $row slack] < $worst} { set worst [dict get $row slack] }
  }
  puts $out [format "%-36s %d" "pairs $class groups" [llength $skews]]
  if {![llength $skews]} continue
  puts $out [format "%-36s min %.1f, median %.1f, 90%% %.1f, max %.1f" "skew $class groups (ps)" \
    [quantile $skews 0.0] [quantile $skews 0.5] [quantile $skews 0.9] [quantile $skews 1.0]]
  puts $out [format "%-36s %d" "skew > slack + skew - buffer delay" $over]
  puts $out [format "%-36s %d" "skew > slack + buffer delay" $over_literal]
  puts $out [format "%-36s %d on %d pairs" "hold buffers $class groups" $buffers $buffered]
  puts $out [format "%-36s %.1f" "worst hold slack $class groups (ps)" $worst]
}
puts $out [format "%-36s %d s" "run time" [expr {[clock seconds] - $started}]]
close $out
file rename -force $partial $::env(CHAIN_OUT)
puts [format "INFO %-28s %d pairs written to %s" chain_transitions/$tag [llength $rows] $::env(CHAIN_OUT)]
