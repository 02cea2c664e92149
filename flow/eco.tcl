# ============================================================================
# eco.tcl
# Repair round on the routed database, extracted in the flow
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/setup.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The extraction rules hold one process model, so one extraction serves the
# slow and the fast corner alike and is read into each of them.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Slew, capacitance and fanout violations, worst setup and hold in ps
proc timing_figures {} {
  set figures [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  # The fanout count crashes OpenSTA where no limit is set, and neither
  # the libraries nor the constraints set one.
  if {[sta::max_fanout_check_limit] < 1e30} {
    dict set figures fanout [sta::max_fanout_violation_count]
  } else {
    dict set figures fanout "no limit"
  }
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures "setup $corner" [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    dict set figures "hold $corner" [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return $figures
}

# Master, location and orientation of every cell, pins of every signal net
proc layout_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------
# Global-route estimates are set up first, for the nets that the repair
# creates or changes. The extracted values then replace them on every net
# that has wires.
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
extract_corners $::env(OBJECTS_DIR)/5_4_eco_routed.spef
set before [timing_figures]
puts "ECO: before repair $before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The route stage's filler and decap masters fill the gaps again at the end.
set fill_masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} { dict set fill_masters $master 1 }
}
if {![dict size $fill_masters]} {
  error "ECO: no filler or decap cell in the routed database"
}
remove_fillers
lassign [layout_state $block] cells_before nets_before

repair_design_helper
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
# Hold takes 5 ps of margin here, not the flow's 10, since the wires are
# extracted: on route_2 the worst setup and hold read here equal
# sign-off's (-98.6 ps at SS, -20.5 ps at FF).
log_cmd repair_timing -hold -hold_margin 5 -verbose

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that the repair left unchanged are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
lassign [layout_state $block] cells_after nets_after
set changed [dict create]
set added [dict create]
set resized 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    regsub {^.*/} $name {} kind
    dict incr added [string trimright $kind 0123456789_]
    dict set changed $name 1
  } elseif {[dict get $cells_before $name] ne $state} {
    if {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} { incr resized }
    dict set changed $name 1
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { incr removed }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
puts "ECO: $added_count cells added ($added), $resized resized, $removed removed"

# A net is routed again when its pins changed or one of its cells did.
set touched {}
dict for {name pins} $nets_after {
  set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {$moved} break
    set moved [dict exists $changed [string range $pin 0 [string last / $pin]-1]]
  }
  if {$moved} { lappend touched [$block findNet $name] }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $touched] nets to route again"
log_cmd global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Options as in the route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 at a pin it finds no access to, on a
# net that the repair did not touch. That net loses its wires as well and
# the route is run again.
set retried {}
for {set attempt 1} {1} {incr attempt} {
  set log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  utl::teeFileBegin $log
  set failed [catch {log_cmd detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} break
  set stream [open $log]
  set pins [regexp -all -inline -line {DRT-1231\].*No access point for (\S+)/(\S+)} [read $stream]]
  close $stream
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
    error "ECO: detailed routing failed ($message)"
  }
  foreach {line inst_name pin_name} $pins {
    set pin_name [string trimright $pin_name .]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: DRT-1231 names $inst_name/$pin_name, which is not in the design" }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend retried [$net getName]
  }
}
set router_violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

log_cmd filler_placement [dict keys $fill_masters]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
extract_corners $::env(OBJECTS_DIR)/5_4_eco.spef
set after [timing_figures]

set summary [list "ECO summary" \
  [format "  %-22s %10s %10s" Figure Before After]]
dict for {key value} $before {
  lappend summary [format "  %-22s %10s %10s" $key $value [dict get $after $key]]
}
lappend summary \
  "  Cells added: $added_count ($added)" \
  "  Cells resized: $resized" \
  "  Cells removed: $removed" \
  "  Nets rerouted: [llength $touched], and [llength $retried] after DRT-1231" \
  "  Router violations after: $router_violations"
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
