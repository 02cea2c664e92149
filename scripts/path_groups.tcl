# ============================================================================
# path_groups.tcl
# Worst setup paths per group at the slow corner
# ============================================================================

set results $::env(RESULTS)
set reports $::env(REPORTS)
set mode    $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set lanes       [get_cells u_lane_*/*]
set adder       [get_cells u_state_unit/u_adder*]
set state       [get_cells u_state_unit/*]
set macros      [get_cells -hierarchical *u_macro]
set macro_pins  [get_pins -of_objects $macros -filter "direction == input"]
set groups [list \
  lane_loop      [list -from $lanes -to $lanes] \
  adder          [list -from $adder -to $adder] \
  leaf_inputs    [list -from [get_ports {leaf_valid leaf_data[*] leaf_index[*]}]] \
  leaf_ready     [list -to [get_ports leaf_ready]] \
  digest_ports   [list -from [get_ports digest_ready]] \
  digest_outputs [list -to [get_ports {digest_valid digest_data[*] digest_index[*]}]] \
  sram_read      [list -from $macros] \
  sram_write     [list -to $macro_pins] \
  state_to_lanes [list -from $state -to $lanes] \
  lanes_to_state [list -from $lanes -to $state] \
  ctrl_clk       [list -path_group ctrl_clk] \
  clk            [list -path_group clk]]

set summary [open $reports/paths_$mode.rpt w]
puts $summary [format "%-16s %9s  %s" group slack_ps endpoint]
foreach {name arguments} $groups {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
  if {![llength $paths]} {
    puts $summary [format "%-16s %9s  %s" $name - "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $summary [format "%-16s %9.1f  %s" $name $slack $endpoint]
  report_checks -path_delay max {*}$arguments -fields {fanout cap slew} -digits 1 > $reports/path_${mode}_$name.rpt
}
close $summary
puts [read [open $reports/paths_$mode.rpt]]
