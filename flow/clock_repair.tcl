# ============================================================================
# clock_repair.tcl
# SRAM clocks and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
dict for {macro peer} $::sram_clock_peers {
  set net [[[$block findInst $peer] findITerm CLK] getNet]
  [[$block findInst $macro] findITerm clk] connect $net
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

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
