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

# The clock gate that a flop's clock passes last, or "" for a free flop.
# Before the tree is built the gate drives the flop's clock net itself.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set domains [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port_of $inst] $inst
  dict set gates [$inst getName] [clock_gate_of $inst]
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
# Order by clock gate, then by location
# ----------------------------------------------------------------------------
# Neighbours on a chain are best clocked from one branch of the tree: a
# shift path between the branches of two clock gates sees their skew as a
# hold miss. In route_5's tree-stage trials hold repair stalled at -74.7
# to -98.8 ps on such shift paths (u_round_sequencer/product_count[0][3],
# u_digest_egress/digest_data[102], u_state_unit/u_adder.operand_propagate
# [243] at SI). The flops of each clock gate, and the free flops, are
# therefore kept together: the groups follow one another in the
# serpentine order of their centres, and within a group the flops follow a
# serpentine through horizontal stripes. The order is then cut into chains
# of equal length, so each chain holds one or a few groups.
proc serpentine_key {x y} {
  upvar units units stripe_height stripe
  set stripe_index [expr {int($y / ($stripe * $units))}]
  set along [expr {$stripe_index % 2 ? -$x : $x}]
  list $stripe_index $along
}

proc serpentine_order {insts} {
  set keyed [lmap inst $insts { lassign [$inst getLocation] x y; list {*}[uplevel 1 [list serpentine_key $x $y]] $inst }]
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
dict for {domain insts} $domains {
  set groups [dict create]
  foreach inst $insts { dict lappend groups [dict get $gates [$inst getName]] $inst }
  set keyed_groups {}
  dict for {gate members} $groups {
    set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lappend keyed_groups [list {*}[serpentine_key $cx $cy] $gate]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
    lappend ordered {*}[serpentine_order [dict get $groups [lindex $entry 2]]]
  }
  puts "Scan stitch: $domain [dict size $groups] clock-gate groups"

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
