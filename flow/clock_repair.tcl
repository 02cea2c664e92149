# ============================================================================
# clock_repair.tcl
# SRAM clocks and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin (25 fF) is driven by a buffer of its own beside the
# pin, and that buffer hangs on the net one level above the leaf nearest to
# the pin, among the leaves of the registers that share the SRAM's clock.
# The SRAM is then clocked at the depth of its registers, and no leaf wire
# carries the pin's load to the far end of a macro.
proc nearest_leaf {block macro peers} {
  set pin_box [[[$block findInst $macro] findITerm clk] getBBox]
  set best ""
  set best_distance 1e30
  foreach peer $peers {
    set net [[[$block findInst $peer] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax])
                          + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $iterm
      }
    }
  }
  if {$best eq ""} { error "no driven leaf net for $macro" }
  return $best
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] has no input net"
}
set units [$block getDbUnitsPerMicron]
set buffers {}
dict for {macro peers} $::sram_clock_peers {
  set leaf_driver [nearest_leaf $block $macro $peers]
  set parent [input_net [$leaf_driver getInst]]
  set macro_inst [$block findInst $macro]
  set clock_pin [$macro_inst findITerm clk]
  $clock_pin connect $parent
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro_inst getBBox]
  set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set x [expr {($edge + $side * (($::plan_keepout + 1.0) * $units)) / double($units)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  lappend buffers [list $macro [$parent getName] $x $y]
}

# The connections above are database edits, which the estimated parasitics
# must see before the resizer inserts the buffers.
estimate_parasitics -placement
set count 0
foreach entry $buffers {
  lassign $entry macro parent x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $macro/clk] \
    -location [list $x $y] -buffer_name sram_clock_buffer_$count -net_name sram_clock_$count
  puts [format "Clock: %s under %s at (%.1f %.1f)" $macro $parent $x $y]
  incr count
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
source flow/clock_slew.tcl

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers into their window around the mean arrival
# ----------------------------------------------------------------------------
source flow/clock_ports.tcl

# ----------------------------------------------------------------------------
# Balance ctrl_clk to clk
# ----------------------------------------------------------------------------
# The two trees are built apart, and the small ctrl_clk tree arrives far
# ahead of the clk tree, which hold repair would pay for on every path
# between the domains. Buffers at the ctrl_clk pin delay the whole tree
# until its mean arrival is within a few ps of that of clk.
set corner [lindex $::env(CORNERS) 0]
set port_net [[$block findBTerm ctrl_clk] getNet]
set pin_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set location [list [expr {[$pin_box xMin] / double($units)}] [expr {[$core yMin] / double($units) + 1.0}]]
set tolerance 10.0
for {set count 0} {$count < 24} {incr count} {
  set late [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival ctrl_clk $corner]}]
  puts [format "Clock: ctrl_clk %.1f ps ahead of clk after %d delay buffers" $late $count]
  if {$late < $tolerance} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] -location $location -buffer_name ctrl_clk_delay_$count
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
