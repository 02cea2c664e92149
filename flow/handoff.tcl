# ============================================================================
# handoff.tcl
# Abstract, netlists and parasitics of the final database
# ============================================================================

set views $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that carries a shape is blocked across the block, pins
# aside, so the die routes no signal over it. The supply pins are the M9
# straps.
write_abstract_lef -bloat_occupied_layers $views/poseidon_engine.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no signal pin and are left out of the
# netlist for timing and simulation. The physical netlist keeps them, with
# the supply connections, for LVS at the die.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "Handoff: [llength $physical] masters without a signal pin: [lsort $physical]"

write_verilog -remove_cells $physical $views/poseidon_engine.v
write_verilog -include_pwr_gnd $views/poseidon_engine_physical.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform's extraction rules hold one process corner, so a single
# extraction is written for SS, TT and FF alike. Via resistance comes from
# the platform's layer settings, which are in the units of its Liberty, so
# one Liberty file is read first to set them.
read_liberty [lindex $::env(HANDOFF_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/poseidon_engine_SS.spef
file copy -force $views/poseidon_engine_SS.spef $views/poseidon_engine_TT.spef
file copy -force $views/poseidon_engine_SS.spef $views/poseidon_engine_FF.spef
