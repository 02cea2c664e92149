# ============================================================================
# timing_session.tcl
# One corner and mode loaded for the clock and hold analyses
# ============================================================================

# Each session holds one corner and one mode, as in scripts/check_clocks.tcl.
# SESSION_PARASITICS names a folder of SS/TT/FF.spef, or "placement" or
# "global_routing" for the flow's estimates.

foreach name {SESSION_DB SESSION_CORNER SESSION_MODE SESSION_PARASITICS} {
  if {![info exists ::env($name)]} { error "timing_session: $name is not set" }
}
set session_db         $::env(SESSION_DB)
set session_corner     $::env(SESSION_CORNER)
set session_mode       $::env(SESSION_MODE)
set session_parasitics $::env(SESSION_PARASITICS)
if {![dict exists {ss SS ff FF tt TT} $session_corner]} { error "timing_session: corner $session_corner unknown" }
set session_process [dict get {ss SS ff FF tt TT} $session_corner]
set session_sdc constraints/$session_mode.sdc
foreach file [list $session_db $session_sdc] {
  if {![file exists $file]} { error "timing_session: $file not found" }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Sign-off reads sequential views whose clock-gate CLK to GCLK arc carries
# no condition; without them the scan_shift case on SE stops the clock at
# every gate. SESSION_SEQ_DIR names that folder.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sequential [expr {[info exists ::env(SESSION_SEQ_DIR)] ? $::env(SESSION_SEQ_DIR) : $library}]
set files {}
foreach flavor {RVT LVT SLVT} {
  lappend files $library/asap7sc7p5t_AO_${flavor}_${session_process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_INVBUF_${flavor}_${session_process}_nldm_220122.lib.gz \
                $library/asap7sc7p5t_OA_${flavor}_${session_process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_SIMPLE_${flavor}_${session_process}_nldm_211120.lib.gz \
                $sequential/asap7sc7p5t_SEQ_${flavor}_${session_process}_nldm_220123.lib
}
# The SRAMs have a typical view only; the SDC derates it.
lappend files $library/fakeram7_256x32.lib $library/fakeram_256x64.lib
foreach file $files {
  if {![file exists $file]} { error "timing_session: Liberty $file not found" }
}

suppress_message STA 1212
read_db $session_db
foreach file $files { read_liberty $file }

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Parasitics come before the SDC, whose port budgets count from the mean
# clock arrival. An extracted file is read again after the SDC, as
# sign-off does, because the SDC's arrival query fixes each net's reduced
# model before set_load reaches the ports.
# Clock wires are estimated on M5, as flow/clock.tcl builds the tree.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
proc session_parasitics {} {
  upvar #0 session_parasitics kind session_process process
  switch -- $kind {
    placement      { estimate_parasitics -placement }
    global_routing {
      if {![grt::have_routes]} { error "timing_session: $::session_db holds no global routes" }
      estimate_parasitics -global_routing
    }
    default {
      set spef $kind/$process.spef
      if {![file exists $spef]} { error "timing_session: $spef not found" }
      read_spef $spef
    }
  }
}
session_parasitics
set ::clock_tree_built 1
read_sdc $session_sdc
if {$session_parasitics ni {placement global_routing}} { session_parasitics }

# An unannotated driver would time as an ideal wire. Only drivers of a net
# without loads (the tree's dummy loads, unused inputs) may stay so.
if {$session_parasitics ni {placement global_routing}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set loadless 0
  foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength [set port [get_ports -quiet $name]]]} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      error "timing_session: report_parasitic_annotation line not parsed: $line"
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    }
    if {$loads} { error "timing_session: $name drives $loads loads without parasitics" }
    incr loadless
  }
  puts [format "INFO %-28s %s" annotation/$session_mode/$session_corner "$loadless unannotated drivers, all without loads"]
}
puts [format "INFO %-28s %s" session/$session_mode/$session_corner \
  "[file tail $session_db], parasitics $session_parasitics, SDC $session_sdc"]

# ----------------------------------------------------------------------------
# Shared procedures
# ----------------------------------------------------------------------------
# Clock arrival of a pin in ps, midway between early and late
proc pin_latency {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} { return "" }
  expr {($late + $early) / 2.0}
}

proc clock_pin_of {inst_name} {
  set pins [get_pins -quiet $inst_name/CLK]
  if {![llength $pins]} { set pins [get_pins -quiet $inst_name/clk] }
  return $pins
}

# STA instance of every database instance, by the database's name
set ::sta_insts [dict create]
foreach inst [get_cells *] { dict set ::sta_insts [[sta::sta_to_db_inst $inst] getName] $inst }
proc sta_pin {iterm} {
  set inst [dict get $::sta_insts [[$iterm getInst] getName]]
  set pin [$inst find_pin [[$iterm getMTerm] getName]]
  if {$pin eq "NULL"} { error "timing_session: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}
