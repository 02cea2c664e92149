# ============================================================================
# route_continue.tcl
# Further detailed-routing passes on a routed database
# ============================================================================
# The router starts from the wires that a database already holds, so a
# detailed route that was ended at a set pass (DETAILED_ROUTE_END_ITERATION)
# goes on here from where it stopped rather than from the guides. The
# result replaces 5_2_route.odb only once it has been written in full, so a
# run that is stopped leaves the last database whole.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set last $::env(ROUTE_CONTINUE_END_ITERATION)
log_cmd detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_continue.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_continue.log \
  -droute_end_iter $last -verbose 1 -drc_report_iter_step 5
puts "Continue: [drt::detailed_route_num_drvs] violations after passes 0 to $last of the continued run"

set partial $::env(RESULTS_DIR)/5_2_route.continue.odb
orfs_write_db $partial
file rename -force $partial $::env(RESULTS_DIR)/5_2_route.odb
