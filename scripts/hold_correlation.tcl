# ============================================================================
# hold_correlation.tcl
# Endpoint slacks of one session for estimate against extraction
# ============================================================================

# One corner and mode per session (scripts/timing_session.tcl). Every
# timed endpoint's worst hold path goes to CORRELATION_OUT, and the leaf
# valid path is reported in full; scripts/clock_hold_tables.py pairs the
# sessions on the estimated and the extracted parasitics.

source scripts/timing_session.tcl
if {![info exists ::env(CORRELATION_OUT)]} { error "hold_correlation: CORRELATION_OUT is not set" }
set out [open $::env(CORRELATION_OUT) w]
set tag $session_mode/$session_corner

proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# ----------------------------------------------------------------------------
# Worst hold path of every endpoint
# ----------------------------------------------------------------------------
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} { error "hold_correlation: no hold path in $tag" }
set end_count [llength $ends]
foreach end $ends {
  set start [get_property $end startpoint]
  emit end [get_full_name [$end pin]] [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] \
    [ps [$end target_clk_delay]] [get_full_name $start]
}

# ----------------------------------------------------------------------------
# Leaf valid to the queue write register
# ----------------------------------------------------------------------------
set leaf_from [get_ports leaf_valid]
set leaf_to [get_pins {u_leaf_ingress/queue_write$_SDFF_PP0_/D}]
if {![llength $leaf_from] || ![llength $leaf_to]} { error "hold_correlation: leaf_valid path not found" }
set report [open $::env(CORRELATION_OUT).leaf.rpt w]
foreach side {min max} {
  sta::redirect_string_begin
  report_checks -path_delay $side -from $leaf_from -to $leaf_to -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2
  puts $report [sta::redirect_string_end]
}
close $report
# A new search frees the path ends of the last one, so each slack is read
# at once.
set found [sta::find_timing_paths -path_delay min -from $leaf_from -to $leaf_to -group_path_count 1]
if {![llength $found]} { error "hold_correlation: leaf_valid hold path untimed in $tag" }
set hold_slack [ps [[lindex $found 0] slack]]
set found [sta::find_timing_paths -path_delay max -from $leaf_from -to $leaf_to -group_path_count 1]
if {![llength $found]} { error "hold_correlation: leaf_valid setup path untimed in $tag" }
set setup_slack [ps [[lindex $found 0] slack]]
emit leaf $hold_slack $setup_slack
close $out

puts [format "INFO %-28s %d endpoints, leaf_valid hold %s ps, setup %s ps" correlation/$tag $end_count \
  $hold_slack $setup_slack]
