# ============================================================================
# port_distance.tcl
# Distance from the leaf and digest pins to their registers
# ============================================================================

# The register of an input pin is the flop whose D the pin reaches through
# buffers and inverters; that of an output pin is the flop that drives it
# through them. The handshake input's loads behind one gate are listed on
# their own. The distance is Manhattan, from the pin's centre to the flop's
# centre, in um.

if {![info exists ::env(DISTANCE_DB)]} { error "port_distance: DISTANCE_DB is not set" }
if {![file exists $::env(DISTANCE_DB)]} { error "port_distance: $::env(DISTANCE_DB) not found" }
read_db $::env(DISTANCE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Flops reached from a net through buffers, then through at most one gate
proc flops_after {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    set next [output_net $inst]
    if {$next eq "NULL"} continue
    if {[is_buffer $inst]} {
      lappend found {*}[flops_after $next $gates]
    } elseif {$gates > 0} {
      lappend found {*}[flops_after $next [expr {$gates - 1}]]
    }
  }
  return [lsort -unique $found]
}

# Flop driving a net through buffers
proc flop_before {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_flop $driver]} { return $driver }
    if {![is_buffer $driver]} { return "" }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
}

# ----------------------------------------------------------------------------
# Pins by group
# ----------------------------------------------------------------------------
set status 0
foreach {group pattern direction gates} {leaf_inputs leaf_* INPUT 0 leaf_valid leaf_valid INPUT 1 digest_outputs digest_* OUTPUT 0} {
  set distances {}
  set missing {}
  set worst_name ""
  set worst 0.0
  foreach term [$block getBTerms] {
    if {![string match $pattern [$term getName]] || [$term getIoType] ne $direction} continue
    lassign [centre [[lindex [$term getBPins] 0] getBBox]] pin_x pin_y
    if {$direction eq "INPUT"} {
      set flops [flops_after [$term getNet] $gates]
    } else {
      set flops [flop_before [$term getNet]]
    }
    if {![llength $flops]} {
      lappend missing [$term getName]
      continue
    }
    foreach flop $flops {
      lassign [centre [$flop getBBox]] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
      lappend distances $distance
      if {$distance > $worst} {
        set worst $distance
        set worst_name "[$term getName] to [$flop getName]"
      }
    }
  }
  if {![llength $distances]} {
    puts "FAIL $group: no register found"
    set status 1
    continue
  }
  puts [format "%-15s %4d registers, median %.1f um, 90%% within %.1f um, worst %.1f um (%s)" $group \
    [llength $distances] [percentile $distances 0.5] [percentile $distances 0.9] $worst $worst_name]
  if {[llength $missing]} {
    puts "INFO $group: [llength $missing] pins without a register: [lrange $missing 0 5]"
  }
}
if {$status} { exit 1 }
