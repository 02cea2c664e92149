# ============================================================================
# scan_stitch.tcl
# Scan chains by location after global placement
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set max_chains 24
set max_length 500
set stripe_height 10.8

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates
# to the block's clock port.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  error "scan flop [$inst getName] has no clock port behind it"
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port_of $inst] $inst
}

# ----------------------------------------------------------------------------
# Chain counts
# ----------------------------------------------------------------------------
# Every domain gets its own chains, in proportion to its flops and at least
# enough to stay within the length limit.
set total 0
dict for {domain insts} $domains { incr total [llength $insts] }
set counts [dict create]
set assigned 0
dict for {domain insts} $domains {
  set needed [expr {int(ceil([llength $insts] / double($max_length)))}]
  set share [expr {int(floor($max_chains * [llength $insts] / double($total)))}]
  dict set counts $domain [expr {max($needed, $share, 1)}]
  incr assigned [dict get $counts $domain]
}
if {$assigned > $max_chains} {
  error "scan needs $assigned chains, more than $max_chains"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A serpentine through horizontal stripes, cut into chains of equal length,
# keeps each chain in one patch of the core.
proc serpentine_key {inst} {
  upvar units units stripe_height stripe
  lassign [$inst getLocation] x y
  set stripe_index [expr {int($y / ($stripe * $units))}]
  set along [expr {$stripe_index % 2 ? -$x : $x}]
  list $stripe_index $along
}

set chains {}
dict for {domain insts} $domains {
  set keyed [lmap inst $insts { list {*}[serpentine_key $inst] $inst }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set count [dict get $counts $domain]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set start 0} {$start < [llength $ordered]} {incr start $length} {
    lappend chains [list $domain [lrange $ordered $start [expr {$start + $length - 1}]]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so the data inverts at every flop; the flush test
# expects it. scan_out is ANDed with scan_mode to stay low outside test.
# The flow buffered the ports before this hook, so each scan port gets a
# buffer of its own at its pin here, and the gates share one on scan_mode.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set ::buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]

proc pin_buffer {name term input output} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin_box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 2 * $units))}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set scan_mode_term [$block findBTerm scan_mode]
set scan_mode [odb::dbNet_create $block scan_mode_net]
pin_buffer scan_mode_buffer $scan_mode_term [$scan_mode_term getNet] $scan_mode

set index 0
set table [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain domain insts

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block scan_in_net_$index]
  pin_buffer scan_in_buffer_$index $scan_in [$scan_in getNet] $previous
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; its tie cell goes once nothing else uses it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }

  set out_net [odb::dbNet_create $block scan_out_net_$index]
  $scan_out connect $out_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gated_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 2 * $units))}] [$core yMin]
  $gate setPlacementStatus PLACED
  pin_buffer scan_out_buffer_$index $scan_out $gated_net $out_net

  puts $table [format "%2d %-9s %4d  %s -> %s" $index $domain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}
close $table

# Unused scan ports stay as the RTL left them.
puts "Scan stitch: [llength $chains] chains over $total flops"
dict for {domain count} $counts {
  puts "Scan stitch: $domain [llength [dict get $domains $domain]] flops in $count chains"
}
if {$index > $max_chains} {
  error "scan stitch built $index chains, more than $max_chains"
}
