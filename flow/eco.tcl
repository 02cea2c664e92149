# ============================================================================
# eco.tcl
# Timing repair round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------
# Sign-off names its extracted files after the corner: SS.spef, FF.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typ TT} $corner].spef
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that exist now stay where they are; only new and resized cells move
# in legalization.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set existing [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]

global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 5
foreach inst $existing { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $existing { $inst setPlacementStatus PLACED }

# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 20
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
