# ============================================================================
# clock_balance.tcl
# Gated branches delayed to the arrival of the free registers
# ============================================================================

# The builder balances the clock gates against the free registers by
# estimate, and route_3's tree left the free registers 30 ps later on
# average than the gated ones, with whole gated branches (the egress, a
# state accumulator, the lanes) up to 65 ps early. Each gate whose registers arrive
# early on average gets delay buffers in front of its clock pin until its
# mean is within a step of the target, the flop-weighted 75th percentile of
# the branch means. Arrivals are the slow corner's, on estimated wires.

set block [ord::get_db_block]
set balance_step_ps 25.0
set balance_buffer  BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Registers by the clock gate above them
# ----------------------------------------------------------------------------
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc branch_means {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set gate [clock_gate_of $inst]
    set key [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict set gates $key $gate
    dict lappend sums $key $arrival
  }
  set means {}
  dict for {key values} $sums {
    lappend means [list $key [dict get $gates $key] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
  return $means
}

# ----------------------------------------------------------------------------
# Target and delays
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set means [branch_means]
set ordered [lsort -real -index 2 $means]
set total [tcl::mathop::+ {*}[lmap entry $ordered { lindex $entry 3 }]]
set running 0
foreach entry $ordered {
  incr running [lindex $entry 3]
  if {$running >= 0.75 * $total} { set target [lindex $entry 2]; break }
}
puts [format "Clock balance: %d branches, target %.1f ps" [llength $means] $target]

set added 0
foreach entry $means {
  lassign $entry key gate mean count
  if {$gate eq ""} continue
  set steps [expr {int(($target - $mean) / $balance_step_ps + 0.5)}]
  if {$steps <= 0} continue
  set box [$gate getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$gate getName]/CLK] -location $location \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
    incr added
  }
  puts [format "Clock balance: %-50s %4d flops at %.1f ps, %d delay buffers" $key $count $mean $steps]
}
puts "Clock balance: $added delay buffers"
detailed_placement
estimate_parasitics -placement
