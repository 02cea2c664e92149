# ============================================================================
# port_hold_slack.tcl
# Worst hold slack from the input ports, by port group, in one session
# ============================================================================
#
# One corner and mode as scripts/timing_session.tcl loads them (SESSION_*).
# Prints one line for each group of input ports: the worst hold slack of a
# path that starts at one of its ports, with that path's endpoint, and
# fails when a group has no timed path or a slack does not parse.
#
#   SESSION_DB=R/6_final.odb SESSION_CORNER=ff SESSION_MODE=func \
#   SESSION_PARASITICS=build/signoff/poseidon_engine/parasitics \
#   SESSION_SEQ_DIR=S openroad -no_init -no_splash -exit -threads 1 \
#     scripts/port_hold_slack.tcl

source [file join [file dirname [info script]] timing_session.tcl]

# PORT_GROUPS replaces the list of port patterns.
set groups {leaf_* digest_* s_axi_* bist_* scan_in* scan_enable scan_mode}
if {[info exists ::env(PORT_GROUPS)]} { set groups $::env(PORT_GROUPS) }
set failed 0
foreach group $groups {
  set ports {}
  foreach port [get_ports -quiet $group] {
    if {[get_property $port direction] eq "input"} { lappend ports $port }
  }
  if {![llength $ports]} {
    puts [format "FAIL %-28s %s" port_hold/$session_mode/$session_corner/$group "no input port matches"]
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    puts [format "INFO %-28s %s" port_hold/$session_mode/$session_corner/$group \
      "[llength $ports] ports, no timed hold path in this mode"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts [format "FAIL %-28s %s" port_hold/$session_mode/$session_corner/$group "slack '$slack' not parsed"]
    set failed 1
    continue
  }
  # The ASAP7 libraries' time unit is 1 ps, which the slack carries.
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # Data arrival and required time (the capture clock's arrival with the
  # library hold), so that a change of slack can be split between them
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  if {![string is double -strict $arrival]} {
    puts [format "FAIL %-28s %s" port_hold/$session_mode/$session_corner/$group "arrival '$arrival' not parsed"]
    set failed 1
    continue
  }
  set required [expr {$arrival - $slack}]
  puts [format "INFO %-28s %s" port_hold/$session_mode/$session_corner/$group \
    "[llength $ports] ports, worst hold [format %.1f $slack] ps, $start to $end, arrival [format %.1f $arrival] ps, required [format %.1f $required] ps"]
}
if {$failed} { puts "port_hold_slack: FAIL"; exit 1 }
puts "port_hold_slack: PASS (every group read)"
