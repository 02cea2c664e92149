# ============================================================================
# check_clocks.tcl
# Clock tree skew, port registers and clock slew
# ============================================================================

set database   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/results/asap7/poseidon_engine/base/4_cts.odb"}]
set modes      [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func bist"}]
set corners    [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "ss ff tt"}]
set port_share 0.05
set slew_limit 60.0
# The SDC's clock-path slew limit (set_max_transition -clock_path), read
# from the constraints; the check fails where it is not found.
set sdc_clock_slew ""
set sdc_file [expr {[info exists ::env(CHECK_CLOCK_SDC)] ? $::env(CHECK_CLOCK_SDC) : "constraints/clocks.sdc"}]
if {[file exists $sdc_file]} {
  set stream [open $sdc_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $line -> value]} { set sdc_clock_slew $value }
  }
  close $stream
}
if {$sdc_clock_slew eq ""} {
  puts [format "%-4s %-28s %s" FAIL sdc_clock_slew "no set_max_transition -clock_path in $sdc_file"]
  puts "check_clocks: FAIL (1 failing items)"
  exit 1
}

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------
# Each mode and corner is timed in a session of its own, because a second
# SDC adds to the first and several corners in one session mix the latency
# of the generated clock.
if {![info exists ::env(CHECK_CORNER)]} {
  if {![file exists $database]} {
    puts [format "%-4s %-28s %s" FAIL database "$database not found"]
    puts "check_clocks: FAIL (1 failing items)"
    exit 1
  }
  set failures 0
  set started [clock seconds]
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE)   $mode
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_DB)     $database
      set status [catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]
      set judged 0
      foreach line [split $output "\n"] {
        if {[regexp {^(PASS|FAIL|INFO) } $line] || [string match "    *" $line]} { puts $line }
        if {[string match "FAIL *" $line]} { incr failures }
        if {[regexp {^(PASS|FAIL) } $line]} { incr judged }
      }
      if {$status || $judged == 0} {
        set errors [lsearch -all -inline -regexp [split $output "\n"] {^(Error|\[ERROR)}]
        puts [format "%-4s %-28s %s" FAIL session/$mode/$corner "openroad stopped: [lindex $errors end]"]
        incr failures
      }
    }
  }
  puts "check_clocks: [expr {[clock seconds] - $started}] s"
  puts "check_clocks: [expr {$failures ? "FAIL" : "PASS"}] ($failures failing items)"
  exit [expr {$failures ? 1 : 0}]
}

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag    "$mode/$corner"

proc verdict {ok item text} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS ff FF tt TT} $corner]
set files {}
foreach flavor {RVT LVT SLVT} {
  lappend files $library/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                $library/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
# The SRAMs have a typical view only; the SDC derates it.
lappend files $library/fakeram7_256x32.lib $library/fakeram_256x64.lib

read_db $::env(CHECK_DB)
foreach file $files {
  if {![file exists $file]} { error "Liberty $file missing" }
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# They are collected before the SDC is read, because its case analysis on
# bist_mode would hide that pin's register.
set groups {
  leaf    clk      {leaf_*}
  digest  clk      {digest_*}
  s_axi   ctrl_clk {s_axi_*}
  bist    ctrl_clk {bist_*}
}
set registers_all [dict create]
foreach cell [all_registers -cells] { dict set registers_all [get_full_name $cell] 1 }
set port_registers [dict create]
foreach {group clock pattern} $groups {
  set registers [dict create]
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $registers_all $name]} { dict set registers $name $cell }
    }
  }
  dict set port_registers $group $registers
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Parasitics come first, so that the SDC takes its mean clock arrival for
# the port budgets from the loaded tree. Clock wires are estimated on M5, as
# the tree was built. Sign-off's extracted files serve on a routed layout.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CHECK_SPEF_DIR)]} {
  set spef $::env(CHECK_SPEF_DIR)/[string toupper $corner].spef
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTING)]} {
  # The global route's estimate: the database must hold global routes.
  if {![grt::have_routes]} { error "CHECK_GLOBAL_ROUTING: $::env(CHECK_DB) holds no global routes" }
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
puts [format "INFO %-28s %s" parasitics/$tag $parasitics]

# In scan_shift the SDC holds scan_enable at 1. With SE held at 1, OpenSTA
# passes no edge through an ICG, although the gate is open in the silicon,
# and the 9,392 flops behind the clock gates had no arrival. The check
# releases that case analysis for its clock measurement: on the clock
# network scan_enable reaches only the gates' SE pins (buffers and
# inverters have the clock as their one input), so no arc of the network
# changes, and the gated flops get the arrival through the open gate's CLK
# to GCLK arc. scan_mode stays held.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_enable]
  puts [format "INFO %-28s %s" case/$tag "scan_enable released for the clock measurement (the gates' SE pins)"]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Flops and macros count as sinks; clock gates are part of the tree.
proc latency {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} { return "" }
  expr {($late + $early) / 2.0}
}

set sinks [dict create]
foreach clock {clk ctrl_clk} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    dict lappend sinks $clock [expr {[string match fakeram* $master] ? "macros" : "flops"}] $pin
  }
}

set means [dict create]
foreach clock {clk ctrl_clk} {
  if {![dict exists $sinks $clock]} {
    verdict 0 skew/$clock/$tag "no register is clocked by $clock"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  dict set means $clock period $period
  foreach kind {flops macros} {
    set values {}
    set unclocked 0
    foreach {sink_kind pin} [dict get $sinks $clock] {
      if {$sink_kind ne $kind} continue
      set value [latency $pin]
      if {$value eq ""} { incr unclocked; continue }
      lappend values [list $value [get_full_name $pin]]
    }
    if {![llength $values]} continue
    set sorted [lsort -real -index 0 $values]
    set total 0.0
    foreach entry $values { set total [expr {$total + [lindex $entry 0]}] }
    set mean [expr {$total / [llength $values]}]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    if {$kind eq "flops"} { dict set means $clock mean $mean }
    puts [format "INFO %-28s %5d %-6s insertion %6.1f ps mean, %6.1f to %6.1f, skew %5.1f ps (latest %s)" \
      skew/$clock/$tag [llength $values] $kind $mean [lindex $low 0] [lindex $high 0] \
      [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $high 1]]
    if {$unclocked} {
      verdict 0 propagated/$clock/$tag "$unclocked $kind without a propagated arrival"
    }
  }
}

# ----------------------------------------------------------------------------
# Port register arrivals
# ----------------------------------------------------------------------------
# Every register that an input reaches, or that drives an output, must be
# clocked within 5 % of the period of the mean arrival of its clock.
foreach {group clock pattern} $groups {
  if {![dict exists $means $clock mean]} {
    verdict 0 ports/$group/$tag "no mean arrival of $clock"
    continue
  }
  set mean      [dict get $means $clock mean]
  set window    [expr {$port_share * [dict get $means $clock period]}]
  set registers [dict get $port_registers $group]
  set outside {}
  set worst 0.0
  set missing 0
  dict for {name cell} $registers {
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    set value [expr {[llength $pins] ? [latency [lindex $pins 0]] : ""}]
    if {$value eq ""} { incr missing; lappend outside [list 1e9 $name]; continue }
    set offset [expr {$value - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > $window} { lappend outside [list $offset $name] }
  }
  verdict [expr {[dict size $registers] > 0 && ![llength $outside]}] ports/$group/$tag \
    [format "%d registers on %s ports, worst %+.1f ps from the %s mean of %.1f ps (window %.1f ps), %d outside, %d unclocked" \
       [dict size $registers] $pattern $worst $clock $mean $window [llength $outside] $missing]
  foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $outside { list [expr {abs([lindex $entry 0])}] [lindex $entry 1] }]] 0 9] {
    puts [format "    %8.1f ps  %s" [lindex $entry 0] [lindex $entry 1]]
  }
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# The clock network is walked from the clock ports through buffers,
# inverters and clock gates; every pin on it is read.
set block [ord::get_db_block]
set nets {}
foreach port {clk ctrl_clk} {
  lappend nets [get_nets [[[$block findBTerm $port] getNet] getName]]
}
set seen [dict create]
set pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
    if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $out]
      if {[llength $next] && $next ne "NULL"} { lappend nets $next }
    }
  }
}
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  if {$slew > $slew_limit} { lappend over [list $slew $pin] }
}
set text [format "%d pins on the clock network, worst %.1f ps at %s, %d over %.0f ps" \
  [llength $pins] $worst $worst_pin [llength $over] $slew_limit]
if {$corner eq "tt"} {
  verdict [expr {[llength $pins] > 0 && ![llength $over]}] clock_slew/$tag $text
} else {
  puts [format "INFO %-28s %s (sign-off's limit, judged at tt)" clock_slew/$tag $text]
}
# The SDC's clock-path limit holds at every corner and mode; the
# requirements ask that every clock-network pin be read against it.
set sdc_over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $sdc_clock_slew} { lappend sdc_over [list $slew $pin] }
}
verdict [expr {[llength $pins] > 0 && ![llength $sdc_over]}] clock_slew_sdc/$tag \
  [format "%d pins on the clock network, worst %.1f ps, %d over the SDC's clock-path limit of %.0f ps" \
    [llength $pins] $worst [llength $sdc_over] $sdc_clock_slew]
foreach entry [lrange [lsort -real -decreasing -index 0 $sdc_over] 0 4] {
  puts [format "    %8.1f ps  %s" [lindex $entry 0] [get_full_name [lindex $entry 1]]]
}

# Worst pins with the cell that drives their net
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry slew pin
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "a port"}]
  set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  puts [format "    %8.1f ps  %s, driven by %s with %d loads" $slew [get_full_name $pin] $driver $fanout]
}
