# ============================================================================
# synth_units.tcl
# Keep the unit modules as hierarchy through synthesis
# ============================================================================

# The SRAM wrappers are kept too: flat, synthesis merged the equal collar
# registers of the banks of a lane into one register for the whole row,
# whose wires and gated clock then spanned both macro rows.
#
# read_slang gives each instance its own module, named after its path
# (montgomery_lane$poseidon_engine.u_lane_0), so the units are matched by
# the module name before the '$'.
foreach unit {leaf_ingress round_sequencer montgomery_lane state_unit digest_egress control_regs bist_controller sram_256x32 sram_256x64} {
  foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Modulus table of each lane
# The lane's modulus words form a constant table indexed by the word count.
# In the first, hierarchical synthesis pass memory_bmux2rom turns it into a
# ROM and memory_dff merges multiplicand_q into the ROM's read port, which
# memory_map then rebuilds as 26 unnamed flops ahead of the table. The
# table is mapped to logic here, before that pass, so multiplicand_q keeps
# its flops and names for the equivalence checks.
# Tcl's own proc command shadows the pass of that name, hence 'yosys'.
foreach module [tee -q -s result.string select -list-mod "montgomery_lane\$*"] {
  yosys proc $module
  yosys opt_expr $module
  yosys opt_clean $module
  yosys memory_bmux2rom $module
  yosys memory_map $module
}
