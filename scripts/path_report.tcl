# ============================================================================
# path_report.tcl
# One hold or setup path in full, in one session
# ============================================================================
#
# One corner and mode as scripts/timing_session.tcl loads them (SESSION_*).
# PATH_FROM names the start (a port or pin), PATH_TO the end pin if given,
# PATH_DELAY is min (hold, the default) or max (setup). Prints the path with
# each net's capacitance, slew and wire delay, and fails when no path is
# found.

source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(PATH_FROM)]} { error "path_report: PATH_FROM is not set" }
set delay [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "min"}]
set from [get_ports -quiet $::env(PATH_FROM)]
if {![llength $from]} { set from [get_pins -quiet $::env(PATH_FROM)] }
if {![llength $from]} { puts "path_report: FAIL, $::env(PATH_FROM) not found"; exit 1 }
set args [list -from $from -path_delay $delay]
if {[info exists ::env(PATH_TO)]} {
  set to [get_pins -quiet $::env(PATH_TO)]
  if {![llength $to]} { puts "path_report: FAIL, $::env(PATH_TO) not found"; exit 1 }
  lappend args -to $to
}
if {![llength [find_timing_paths {*}$args]]} { puts "path_report: FAIL, no timed path"; exit 1 }
report_checks {*}$args -fields {capacitance slew input_pins nets} -digits 1
puts "path_report: PASS"
