# ============================================================================
# detail_place.tcl
# Unit regions give way, and output port buffers move to their pins, before legalization
# ============================================================================

# The regions steer global placement only. The legalizer treats every group
# as a fence, which would push the wrapper cells and the repair buffers
# (members of no group) out of the middle band into the macro channels. The
# groups are dropped here and the region boxes stay for the density report.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  incr released [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
puts "Regions: $released cells released from their unit groups"

# ----------------------------------------------------------------------------
# Output port buffers at their pins
# ----------------------------------------------------------------------------
# Global placement puts each output port buffer beside the register that
# feeds it, and the buffer then drives the whole way to its pin. The digest
# pins sit side by side in the middle of the east edge while their
# registers spread over the egress strip, so route_6 had buffers up to
# 44 um from their pins. A Liberty model has one lumped load on an output
# and loses the delay of such a wire: 10.1 ps of optimism at FF on
# digest_index[11]. Each buffer that drives only its output port moves to
# the core edge next to its pin; the legalizer then finds it a site. The
# long wire is then inside the block, ahead of the buffer, where the model
# times it.
set core [$block getCoreArea]
set moved 0
set distance 0.0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  if {![$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "Port buffers: %d output buffers moved to their pins, %.0f um in all" \
  $moved [expr {$distance / double([$block getDbUnitsPerMicron])}]]

# The nets into the moved buffers are now long. They are repaired as after
# global placement, with the flow's margins, before the legalizer runs.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design_helper

# Buffers from the repairs after global placement and here have no supply
# pins on a net yet.
global_connect
