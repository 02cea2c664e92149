# ============================================================================
# check_handoff_netlist.tcl
# Cell counts of both handoff netlists against the database
# ============================================================================

# The plain netlist is proved equal to the database by sign-off's
# equivalence. The physical netlist, with taps, fillers, decaps and supply
# pins, has no Liberty view for those cells and is held here to the
# database by the number of instances of each master, and by a supply
# connection on every instance.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set all {}
set signal {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr all [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict incr signal [$master getName]
      break
    }
  }
}

# Instances of the netlist by master, and connections to the supply nets
proc netlist_counts {file} {
  set counts {}
  set supplies 0
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master] && $master ne "module"} {
      dict incr counts $master
    }
    incr supplies [regexp -all {\.(?:VDD|VSS)\(} $line]
  }
  close $source
  return [list $counts $supplies]
}

set failures 0
foreach {label file expected} [list plain $::env(CHECK_NETLIST) $signal physical $::env(CHECK_PHYSICAL) $all] {
  lassign [netlist_counts $file] counts supplies
  set total 0
  foreach master [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
    set written [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set wanted [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    incr total $written
    if {$written != $wanted} {
      puts "FAIL $label netlist: $written instances of $master, database $wanted"
      incr failures
    }
  }
  puts "$label netlist: $total instances, $supplies supply connections"
  if {$label eq "physical" && $supplies < 2 * $total} {
    puts "FAIL physical netlist: $supplies supply connections for $total instances"
    incr failures
  }
}

if {$failures} {
  puts "check_handoff_netlist: FAIL, $failures differences"
  exit 1
}
puts "check_handoff_netlist: PASS"
