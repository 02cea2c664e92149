# ============================================================================
# clock_ports.tcl
# Port registers against the mean clock arrival
# ============================================================================
#
# Sourced by flow/clock_repair.tcl once the tree is built, its slew
# repaired and the constraints read with the built tree. Port budgets
# count from the mean clock arrival of clk's registers, and sign-off holds
# each register on a port path to within 5% of the period of that mean at
# every corner. In run route_4 the digest egress at the east edge sat up
# to 58.9 ps after the mean at SS: its leaves hung below two repeaters and
# a split that the slew repair put on the long east branch.
#
# This step reports, on placement estimates at the slow corner, how far
# the registers on port paths lie from the mean, before timing repair.
# The registers are found by walking the netlist from the data ports, so
# the set is wider than sign-off's (mode pins are free here).

set port_block       [ord::get_db_block]
set port_corner      [lindex $::env(CORNERS) 0]

# Registers at the far end of the paths from the data inputs and to the
# outputs, found by walking the netlist through combinational cells; the
# clock, scan and test ports are left out.
proc port_register_names {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(clk|ctrl_clk|scan_|test_)} $port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 40 && [llength $todo]} {incr depth} {
      set next {}
      foreach net $todo {
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            dict set names [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
      set todo $next
    }
  }
  return $names
}

# Offsets (ps) of clk's port registers from the mean at the slow corner
proc port_offsets {registers corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means $corner]
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $registers $inst] || ![dict exists $corners $corner]} continue
    dict set offsets $inst [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
  return [list [expr {$mean * 1e12}] $offsets]
}

proc port_summary {offsets} {
  set values [dict values $offsets]
  if {![llength $values]} { return "no port register" }
  format "%d port registers, %+.1f to %+.1f ps from the mean" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set port_registers [port_register_names]
lassign [port_offsets $port_registers $port_corner] port_mean port_offsets_now
puts [format "Clock ports: %s (mean %.1f ps at %s, placement estimates)" [port_summary $port_offsets_now] $port_mean $port_corner]
set late [lsort -real -decreasing -stride 2 -index 1 $port_offsets_now]
foreach {inst_name offset} [lrange $late 0 9] {
  puts [format "Clock ports:   %+.1f ps %s" $offset $inst_name]
}
