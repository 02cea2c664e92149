# ============================================================================
# scan_enable_delay.tcl
# Scan enable and scan mode distribution delay
# ============================================================================

set database [expr {[info exists ::env(DELAY_DB)] ? $::env(DELAY_DB) : "build/flow/results/asap7/poseidon_engine/base/6_final.odb"}]
set spef_dir [expr {[info exists ::env(DELAY_SPEF_DIR)] ? $::env(DELAY_SPEF_DIR) : "build/signoff/poseidon_engine/parasitics"}]
set modes    [expr {[info exists ::env(DELAY_MODES)] ? $::env(DELAY_MODES) : "scan_shift scan_capture"}]
set corners  [expr {[info exists ::env(DELAY_CORNERS)] ? $::env(DELAY_CORNERS) : "ss tt ff"}]
set ports    {scan_enable scan_mode}

proc stop {item text} {
  puts [format "%-4s %-34s %s" FAIL $item $text]
  puts "scan_enable_delay: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# One session for each mode and corner
# ----------------------------------------------------------------------------
if {![info exists ::env(DELAY_CORNER)]} {
  if {![info exists ::env(FLOW_HOME)]} { stop flow_home "FLOW_HOME is not set" }
  if {![file isfile $database]} { stop database "$database not found" }
  foreach corner $corners {
    set spef $spef_dir/[string toupper $corner].spef
    if {![file isfile $spef]} { stop parasitics/$corner "$spef not found" }
  }
  foreach mode $modes {
    if {![file isfile constraints/$mode.sdc]} { stop constraints/$mode "constraints/$mode.sdc not found" }
  }
  set failures 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(DELAY_MODE)   $mode
      set ::env(DELAY_CORNER) $corner
      set status [catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]
      set measured 0
      foreach line [split $output "\n"] {
        if {[regexp {^(INFO|FAIL) } $line] || [string match "    *" $line]} { puts $line }
        if {[string match "FAIL *" $line]} { incr failures }
        if {[string match "INFO delay/*" $line]} { incr measured }
      }
      if {$status || $measured != [llength $ports]} {
        set errors [lsearch -all -inline -regexp [split $output "\n"] {^(Error|\[ERROR)}]
        puts [format "%-4s %-34s %s" FAIL session/$mode/$corner "openroad stopped: [lindex $errors end]"]
        incr failures
      }
    }
  }
  puts "scan_enable_delay: [expr {$failures ? "FAIL ($failures failing items)" : "done"}]"
  exit [expr {$failures ? 1 : 0}]
}

set mode   $::env(DELAY_MODE)
set corner $::env(DELAY_CORNER)
set tag    "$mode/$corner"

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS ff FF tt TT} $corner]
set files {}
foreach flavor {RVT LVT SLVT} {
  lappend files $library/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                $library/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
                $library/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
# The SRAMs have a typical view only; the SDC derates it.
lappend files $library/fakeram7_256x32.lib $library/fakeram_256x64.lib

read_db $database
foreach file $files {
  if {![file exists $file]} { stop liberty/$tag "$file not found" }
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
set spef $spef_dir/[string toupper $corner].spef
read_spef $spef
puts [format "INFO %-34s SPEF %s" parasitics/$tag $spef]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Both pins are held by case analysis in the scan modes, so they carry no
# arrival until released. Only buffers and inverters lie between a pin and
# its loads, so the other pin's case value changes no arc on the way.
foreach port $ports {
  unset_case_analysis [get_ports $port]
}

# A property read does not search arrivals again after the release, so a
# full search runs first.
sta::worst_slack_cmd max

# The SDC gives each south input a delay referenced to a register's clock
# pin, which OpenSTA can neither replace nor unset. Each delay is therefore
# taken from the port's own arrival, which equals an input delay of 0 at
# the pin. The BUFx4 driving cell of the SDC lies after that point.
proc arrival {pin transition} {
  set value [get_property $pin arrival_max_$transition]
  if {$value eq "" || abs($value) > 1e20} { return "" }
  return $value
}

# ----------------------------------------------------------------------------
# Distribution nets and their loads
# ----------------------------------------------------------------------------
# The walk follows buffers and inverters from the port; every other input
# pin on the way is a load. Each entry holds the net and the number of
# inversions from the port.
set block [ord::get_db_block]
foreach port $ports {
  set port_pin [[sta::top_instance] find_pin $port]
  set start [dict create rise [arrival $port_pin rise] fall [arrival $port_pin fall]]
  if {[dict get $start rise] eq "" || [dict get $start fall] eq ""} {
    stop delay/$port/$tag "$port has no arrival"
  }

  set queue [list [list [get_nets [[[$block findBTerm $port] getNet] getName]] 0]]
  set seen [dict create]
  set loads {}
  set stages 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        incr stages
        set inverted [expr {$inversions + [string match *INV* $master]}]
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {[llength $next] && $next ne "NULL"} { lappend queue [list $next $inverted] }
        }
      } else {
        lappend loads [list $pin $master $inversions]
      }
    }
  }
  if {![llength $loads]} { stop delay/$port/$tag "$port reaches no load" }

  set delays {}
  set kinds [dict create]
  set unreached 0
  foreach entry $loads {
    lassign $entry pin master inversions
    set worst ""
    foreach transition {rise fall} {
      set value [arrival $pin $transition]
      if {$value eq ""} continue
      set source [expr {$inversions % 2 ? [dict get {rise fall fall rise} $transition] : $transition}]
      set delay [expr {$value - [dict get $start $source]}]
      if {$worst eq "" || $delay > $worst} { set worst $delay }
    }
    if {$worst eq ""} { incr unreached; continue }
    lappend delays [list $worst [get_full_name $pin] $master [get_property $pin slew_max]]
    dict incr kinds [get_property $pin lib_pin_name]
  }
  if {$unreached} { stop delay/$port/$tag "$unreached of [llength $loads] loads of $port have no arrival" }

  set sorted [lsort -real -decreasing -index 0 $delays]
  lassign [lindex $sorted 0] latest latest_pin latest_master latest_slew
  set kind_text [join [lmap {pin count} $kinds { format "%d %s" $count $pin }] ", "]
  puts [format "INFO %-34s %d loads (%s) behind %d buffers and inverters, latest %.1f ps after the pin at %s (%s, slew %.1f ps)" \
    delay/$port/$tag [llength $loads] $kind_text $stages $latest $latest_pin $latest_master $latest_slew]
  foreach entry [lrange $sorted 0 4] {
    puts [format "    %8.1f ps  %s (%s)" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
  }
}
