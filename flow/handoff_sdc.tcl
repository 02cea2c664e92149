# ============================================================================
# handoff_sdc.tcl
# One mode's sign-off constraints, resolved on the layout
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival.
# With SS, TT and FF loaded together, the register chosen is the one that
# is nearest at every corner, and the written file names it as the
# reference pin of each port delay.
set views   $::env(HANDOFF_DIR)
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $views/poseidon_engine_$corner.spef
}

set ::clock_tree_built 1
source constraints/$::env(HANDOFF_MODE).sdc

write_sdc -no_timestamp -digits 3 $views/poseidon_engine_$::env(HANDOFF_MODE).sdc
