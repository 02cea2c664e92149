# ============================================================================
# detail_place.tcl
# Unit regions give way before legalization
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

# Buffers from the repair after global placement have no supply pins on a
# net yet.
global_connect
