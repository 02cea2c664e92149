# ============================================================================
# check_handoff_liberty.tcl
# Timing model and parasitics against the netlist's own timing
# ============================================================================

# Run twice in sta for one corner. With CHECK_SIDE=block it reads the
# handoff netlist with its parasitics, fails if a net with a load has
# none, and writes each port's worst setup and hold slack. With CHECK_SIDE=model it times the Liberty model in a
# wrapper of the same ports under the same constraints and compares.
#
# Both sides drop the port budgets of the model's constraints and put every
# data port at 0 ps from its clock at the pin, with the clocks ideal up to
# the block's pins, so that a slack differs only by what the model gets
# wrong. write_timing_model leaves the derates out of the model, so both
# sides drop them too. The bound on the reset pins ignores the clock
# latency, which a Liberty arc cannot express, so both sides time those
# pins as clocked inputs. The model has one clock-to-output table, the
# late one, which the timer also reads for hold: output hold is printed as
# a note and is not compared.
set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)

# Within 1% of the core period. The input checks agree to 0.01 ps and
# the clock-to-output tables to a few ps.
set tolerance 9.37

sta::suppress_msg 1212

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Commands of the model's SDC, each whole, with the clock of every port
# delay noted.
set source [open $::env(CHECK_SDC)]
set commands {}
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {![info complete $command]} continue
  lappend commands [string trim $command]
  set command ""
}
close $source

set kept {}
set port_clock {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay\s} $command]} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $command -> port]} {
      error "unparsed port delay: $command"
    }
    dict set port_clock $port $clock
    continue
  }
  if {[regexp {^(current_design|set_timing_derate|set_max_delay)\s} $command]} continue
  lappend kept $command
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

# The wrapper takes the port declarations of the handoff netlist, so the
# check also fails where the model and the netlist disagree on a port.
set source [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $names]} {
    break
  }
}
close $source
if {![llength $names]} { error "no port declarations in $::env(CHECK_NETLIST)" }

set failures 0
if {$side eq "block"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design poseidon_engine
  read_spef $::env(CHECK_SPEF)

  # Drivers without parasitics are allowed only on nets that nothing reads,
  # such as the clock tree's dummy loads and the unread address bits.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { incr loads }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { incr loads }
      }
    }
    if {$loads} {
      puts "FAIL $name drives $loads loads and has no parasitics"
      incr failures
    } else {
      incr unloaded
    }
  }
  puts "Parasitics: $unloaded drivers without a load and without parasitics"
} else {
  read_liberty $::env(CHECK_MODEL)
  set wrapper [file rootname $::env(CHECK_OUT)].v
  set target [open $wrapper w]
  puts $target "module handoff_check ([join $names {, }]);"
  foreach declaration $declarations { puts $target "  $declaration" }
  puts $target "  poseidon_engine u_engine ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design handoff_check
}

foreach command $kept { eval $command }
dict for {port clock} $port_clock {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
# The clocks are ideal outside the block on both sides.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
proc worst_slack {port path_delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  return [format %.2f $worst]
}

# Clock ports have no port delay and are left out.
set slacks {}
foreach port [lsort [dict keys $port_clock]] {
  foreach path_delay {max min} {
    dict set slacks $port $path_delay [worst_slack [get_ports $port] $path_delay]
  }
}

set table $::env(CHECK_OUT)
if {$side eq "block"} {
  set target [open $table w]
  dict for {port values} $slacks {
    puts $target "$port\t[dict get $values max]\t[dict get $values min]"
  }
  close $target
  puts "check_handoff_liberty: block slacks of [dict size $slacks] ports at $corner in $table"
  if {$failures} {
    puts "check_handoff_liberty: FAIL, $failures nets without parasitics"
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set source [open $::env(CHECK_BLOCK)]
set block_slacks {}
while {[gets $source line] >= 0} {
  lassign [split $line \t] port setup hold
  dict set block_slacks $port max $setup
  dict set block_slacks $port min $hold
}
close $source

set compared 0
set worst_difference 0.0
set output_hold ""
set report [open $table w]
puts $report "port\tcheck\tblock\tmodel\tdifference"
dict for {port values} $slacks {
  if {![dict exists $block_slacks $port]} {
    puts "FAIL $port is a port of the model only"
    incr failures
    continue
  }
  set output [expr {[get_property [get_ports $port] direction] eq "output"}]
  foreach path_delay {max min} {
    set model [dict get $values $path_delay]
    set block [dict get $block_slacks $port $path_delay]
    set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
    if {$output && $path_delay eq "min"} {
      if {$model ne "none" && $block ne "none" && ($output_hold eq "" || $model - $block > $output_hold)} {
        set output_hold [expr {$model - $block}]
        set output_hold_port $port
      }
      continue
    }
    if {$model eq "none" || $block eq "none"} {
      if {$model ne $block} {
        puts "FAIL $port $check: block $block, model $model"
        incr failures
      }
      continue
    }
    incr compared
    set difference [expr {$model - $block}]
    puts $report "$port\t$check\t$block\t$model\t[format %.2f $difference]"
    if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
    if {abs($difference) > $tolerance} {
      puts "FAIL $port $check: block $block ps, model $model ps"
      incr failures
    }
  }
}
close $report
dict for {port values} $block_slacks {
  if {![dict exists $slacks $port]} {
    puts "FAIL $port is a port of the block only"
    incr failures
  }
}

if {$output_hold ne ""} {
  puts "note: output hold at $corner reads up to [format %.2f $output_hold] ps more slack in the model ($output_hold_port)"
}
puts "check_handoff_liberty: $corner, $compared slacks compared, worst difference [format %.2f $worst_difference] ps (at most $tolerance)"
if {$failures || !$compared} {
  puts "check_handoff_liberty: FAIL, $failures differences"
  exit 1
}
puts "check_handoff_liberty: PASS"
