# ============================================================================
# pdn.tcl
# Power grid from the rails to the M9 bump mesh
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The ring in the die margin feeds the rails from both ends. Without it a
# row end beyond the last M5 strap is fed only through the thin M1 and M2
# rails and shows the worst drop of the block.
add_pdn_ring -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings {0.096 0.096} -core_offsets {0.3 0.3}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.0   -pitch 7.2  -offset 1.8

# The M8 mesh is twice as dense over the two macro rows, which draw about
# 3.6 W/mm2 against 1 W/mm2 for the logic between them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($units)}]
set row_height 42.0
set dense_pitch 5.4
set sparse_pitch 10.8
set dense_count [expr {int($row_height / $dense_pitch)}]
set sparse_offset [expr {$dense_count * $dense_pitch + 1.0}]
set sparse_count [expr {int(($core_height - 2 * $dense_count * $dense_pitch) / $sparse_pitch)}]
set north_offset [expr {$core_height - $dense_count * $dense_pitch + 1.0}]

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $dense_pitch  -offset 1.0 -number_of_straps $dense_count
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $sparse_pitch -offset $sparse_offset -number_of_straps $sparse_count
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $dense_pitch  -offset $north_offset -number_of_straps $dense_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# M5 straps cross every M4 supply pin of the SRAMs and meet the core M6.
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY} -halo [lrepeat 4 $::plan_keepout] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
