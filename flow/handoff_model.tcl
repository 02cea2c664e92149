# ============================================================================
# handoff_model.tcl
# Liberty timing model of the func mode at one corner
# ============================================================================

# One corner a session, because with several corners loaded every model
# gets the slow corner's clock-to-output.
set views  $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
read_spef $views/poseidon_engine_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The resolved func constraints without their port drivers: the model
# would count the driving cell of the clock port into every arc, and the
# die gives each pin its own driver.
set source [open $views/poseidon_engine_func.sdc]
set kept ""
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {![string match set_driving_cell* [string trimleft $command]]} {
    append kept $command
  }
  set command ""
}
close $source

set model_sdc $views/poseidon_engine_func_model_$corner.sdc
set target [open $model_sdc w]
puts -nonewline $target $kept
close $target
read_sdc $model_sdc

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name poseidon_engine_$corner -cell_name poseidon_engine \
  $views/poseidon_engine_$corner.lib
