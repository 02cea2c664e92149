# ============================================================================
# vt_swap.tcl
# Threshold-voltage ECO on the routed, filled database
# ============================================================================
#
# Sourced by flow/final.tcl, on the routed and filled database, before the
# final database and GDS are written. The routed layout is extracted here,
# and every cell on a path whose setup slack at the slow corner is under
# the target is swapped to its SLVT twin. The twins share the footprint and
# the pin shapes of the RVT and LVT cells, so no wire and no placement
# changes: only the master, and with it the GDS's implant layers.
#
# A cell is swapped only if the hold slack through its output, at every
# corner, leaves the hold guard: the faster cell takes that much off the
# hold paths that it starts or passes. After the swaps, the design is
# timed again; a round that made the worst hold slack worse than both the
# guard and its value before is undone.
#
# First the clock network: drivers of clock pins whose slew is over the
# limit at the slow corner get their SLVT twins too (section Clock-network
# slew).
#
# Summary in $REPORTS_DIR/6_vt_swap.rpt.

set vt_target_ps [expr {[info exists ::env(VT_SWAP_TARGET)] ? $::env(VT_SWAP_TARGET) : 12.0}]
set vt_hold_guard_ps [expr {[info exists ::env(VT_SWAP_HOLD_GUARD)] ? $::env(VT_SWAP_HOLD_GUARD) : 8.0}]
set vt_rounds 6
set vt_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------
# The extraction rules hold one process model, so one extraction serves
# both corners. The extraction runs in a session of its own, on a copy of
# the database: extract_parasitics orders each net's wire in the database
# it reads, and that rewrite drops the router's patch rectangles (the M2
# end caps at stacked V1 and V2 vias, among others). In run route_6, whose
# final stage extracted in this session, the GDS lost them, and sign-off's
# DRC read 19,649 V1.M2.EN.2 markers with M2.S.6, M3.S.6, M4.S.2 and
# V1.S.3, which route_4's GDS, written without an extraction, did not have.
set vt_spef $::env(OBJECTS_DIR)/6_vt_swap.spef
set vt_copy $::env(OBJECTS_DIR)/6_vt_swap_extract.odb
set vt_extract_tcl $::env(OBJECTS_DIR)/6_vt_swap_extract.tcl
write_db $vt_copy
set stream [open $vt_extract_tcl w]
puts $stream [join [list \
  "read_db $vt_copy" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
  "write_spef $vt_spef"] \n]
close $stream
file delete -force $vt_spef
set vt_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {exec $vt_openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $vt_extract_tcl \
              > $::env(LOG_DIR)/6_vt_swap_extract.log 2>@1} message] || ![file exists $vt_spef]} {
  error "vt_swap.tcl: the extraction session failed ($message), see $::env(LOG_DIR)/6_vt_swap_extract.log"
}
file delete -force $vt_copy
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}
set_propagated_clock [all_clocks]

proc vt_worst {corner side} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}
proc vt_figures {} {
  set line {}
  foreach corner $::env(CORNERS) {
    lappend line [format "setup %s %.1f ps, hold %s %.1f ps" $corner [vt_worst $corner max] $corner [vt_worst $corner min]]
  }
  join $line "; "
}

# The SLVT twin of a master, or "" where there is none or it is one
proc vt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} { return "" }
  set master [[ord::get_db] findMaster $master_name]
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
  return [$twin getName]
}

# Worst hold slack, over every corner, through the outputs of an instance
proc vt_hold_through {sta_inst {directions output}} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[sta::pin_direction $pin] ni $directions} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock-network slew
# ----------------------------------------------------------------------------
# The clock tree is built and repaired for slew on placement estimates; on
# the routed layout its far pins read higher. Route_4's worst clock pin
# read 80.1 ps at SS and 72.4 ps at TT with sign-off's parasitics (the
# same pin, a ratio of 0.904), against 60 ps at TT in the requirements.
# Every input pin of the clock network (clock buffers, inverters and
# clock gates walked from the clock ports, as scripts/check_clocks.tcl
# does, and the registers' and SRAMs' clock pins) whose slew at the slow
# corner is over the limit below gets its net's driver swapped to the
# SLVT twin: 64 ps at SS stands for 57.9 ps at TT by that ratio. The
# faster driver brings its branch's clock earlier, so each swap is timed,
# and undone if it takes the worst hold below the guard and its value
# before, or the worst setup below zero and more than 1 ps below its value
# before. Swapping the driver's own driver was tried on route_4's database
# and left the far pins' slew unchanged (72.0 ps at SS), since the rest is
# the wire's; it is not done.
set vt_clock_limit_ps [expr {[info exists ::env(VT_SWAP_CLOCK_SLEW)] ? $::env(VT_SWAP_CLOCK_SLEW) : 64.0}]

proc vt_clock_input_pins {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk ctrl_clk} {
    lappend nets [get_nets [[[$block findBTerm $port] getNet] getName]]
  }
  set seen [dict create]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
      if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $out]
        if {[llength $next] && $next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $pins
}

# Pins over the limit (the worst corner's slew, the slow one's), worst
# first, as {slew pin}
proc vt_clock_over {limit} {
  set over {}
  foreach pin [vt_clock_input_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} { lappend over [list $slew $pin] }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc vt_clock_worst {over} {
  if {![llength $over]} { return "" }
  format ", worst %.1f ps at %s" [lindex $over 0 0] [get_full_name [lindex $over 0 1]]
}

set vt_clock_report {}
set vt_clock_swapped {}
set vt_clock_over [vt_clock_over $vt_clock_limit_ps]
lappend vt_clock_report [format "Clock-network slew: limit %.1f ps at %s, %d input pins over it%s" \
  $vt_clock_limit_ps [lindex $::env(CORNERS) 0] [llength $vt_clock_over] [vt_clock_worst $vt_clock_over]]
puts [lindex $vt_clock_report end]
set vt_clock_tried [dict create]
for {set round 1} {$round <= 3 && [llength $vt_clock_over]} {incr round} {
  set drivers {}
  foreach entry $vt_clock_over {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $entry 1]] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[lsearch -exact $drivers $inst] < 0 && ![dict exists $vt_clock_tried [$inst getName]]} { lappend drivers $inst }
    }
  }
  if {![llength $drivers]} break
  set kept 0
  set undone 0
  set none 0
  foreach inst $drivers {
    dict set vt_clock_tried [$inst getName] 1
    set old_master [[$inst getMaster] getName]
    set twin [vt_twin $old_master]
    if {$twin eq ""} { incr none; continue }
    set setup_before [vt_worst slow max]
    set hold_before [expr {min([vt_worst slow min], [vt_worst fast min])}]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set setup_after [vt_worst slow max]
    set hold_after [expr {min([vt_worst slow min], [vt_worst fast min])}]
    if {($hold_after < $vt_hold_guard_ps && $hold_after < $hold_before) ||
        ($setup_after < 0 && $setup_after < $setup_before - 1.0)} {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      incr undone
      continue
    }
    lappend vt_clock_swapped "[$inst getName] $old_master to $twin"
    incr kept
  }
  set vt_clock_over [vt_clock_over $vt_clock_limit_ps]
  lappend vt_clock_report [format "  round %d: %d drivers, %d to SLVT, %d undone for timing, %d without a twin; %d pins over the limit%s; %s" \
    $round [llength $drivers] $kept $undone $none [llength $vt_clock_over] [vt_clock_worst $vt_clock_over] [vt_figures]]
  puts [lindex $vt_clock_report end]
}
foreach entry [lrange $vt_clock_over 0 9] {
  lappend vt_clock_report [format "    left: %.1f ps at %s" [lindex $entry 0] [get_full_name [lindex $entry 1]]]
}
lappend vt_clock_report "  clock drivers swapped: [llength $vt_clock_swapped]"
foreach line [lsort $vt_clock_swapped] { lappend vt_clock_report "    $line" }

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set slow [lindex $::env(CORNERS) 0]
set vt_report [list "Vt swap ECO: target $vt_target_ps ps of setup at $slow, hold guard $vt_hold_guard_ps ps" \
  "  before: [vt_figures]"]
puts [lindex $vt_report end]
set vt_swapped {}
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set hold_before [expr {min([vt_worst slow min], [vt_worst fast min])}]
  set ends [find_timing_paths -path_delay max -scenes $slow -group_path_count 2000 -endpoint_path_count 1 \
              -slack_max $vt_target_ps -sort_by_slack]
  if {![llength $ends]} break
  set candidates [dict create]
  set refused 0
  # The path ends belong to the timer's search and go with its next query,
  # so the pins are read off all of them first. The path's pins run from
  # the endpoint back to the clock source; the data part ends at the
  # launching register, and the clock network beyond it stays as the tree
  # was built.
  set path_pins {}
  foreach end $ends {
    set names {}
    # The capturing register comes first: an SLVT twin has a shorter
    # setup time. Its hold is judged at its inputs and its output.
    set capture [lindex [[$end path] pins] 0]
    if {![$capture is_top_level_port]} {
      lappend names [list [sta::sta_to_db_inst [$capture instance]] [$capture instance] capture]
    }
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[$pin is_top_level_port]} break
      lappend names [list [sta::sta_to_db_inst [$pin instance]] [$pin instance] [sta::pin_direction $pin]]
    }
    lappend path_pins $names
  }
  set end_count [llength $ends]
  foreach names $path_pins {
    foreach entry $names {
      lassign $entry inst sta_inst direction
      set inst_name [$inst getName]
      set launch [expr {[[$inst getMaster] isSequential] && $direction eq "input"}]
      if {[dict exists $candidates $inst_name]} { if {$launch} break; continue }
      if {[[$inst getMaster] isBlock]} { if {$direction eq "capture"} continue; break }
      set twin [vt_twin [[$inst getMaster] getName]]
      if {$direction eq "capture"} {
        if {$twin eq ""} continue
        if {[vt_hold_through $sta_inst {input output}] < $vt_hold_guard_ps} { incr refused; continue }
        dict set candidates $inst_name [list $inst [[$inst getMaster] getName] $twin]
        continue
      }
      if {$launch} {
        if {$twin ne "" && [vt_hold_through $sta_inst] >= $vt_hold_guard_ps} {
          dict set candidates $inst_name [list $inst [[$inst getMaster] getName] $twin]
        }
        break
      }
      if {$twin eq ""} continue
      if {[vt_hold_through $sta_inst] < $vt_hold_guard_ps} { incr refused; continue }
      dict set candidates $inst_name [list $inst [[$inst getMaster] getName] $twin]
    }
  }
  if {![dict size $candidates]} {
    lappend vt_report "  round $round: $end_count endpoints under the target, no cell left to swap ($refused refused by the hold guard)"
    puts [lindex $vt_report end]
    break
  }
  # The database swap tells the timer, and the twin's pins lie where the
  # old master's did, so the wires stay connected. Swaps go one at a time,
  # and one that takes the worst hold slack below both the guard and its
  # value before the round goes back.
  set kept 0
  set undone 0
  dict for {inst_name entry} $candidates {
    lassign $entry inst old_master new_master
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    set hold_after [expr {min([vt_worst slow min], [vt_worst fast min])}]
    if {$hold_after < $vt_hold_guard_ps && $hold_after < $hold_before} {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      incr undone
      continue
    }
    lappend vt_swapped "$inst_name $old_master to $new_master"
    incr kept
  }
  if {!$kept} {
    lappend vt_report "  round $round: $end_count endpoints under the target, all $undone swaps undone for hold"
    puts [lindex $vt_report end]
    break
  }
  lappend vt_report [format "  round %d: %d endpoints under %.1f ps, %d cells to SLVT (%d refused by the hold guard, %d undone for hold); %s" \
    $round $end_count $vt_target_ps $kept $refused $undone [vt_figures]]
  puts [lindex $vt_report end]
}
lappend vt_report "  after: [vt_figures]" "  cells swapped: [llength $vt_swapped]"
foreach inst_name [lsort $vt_swapped] {
  lappend vt_report "    $inst_name"
}
set stream [open $::env(REPORTS_DIR)/6_vt_swap.rpt w]
puts $stream [join [concat $vt_clock_report $vt_report] \n]
close $stream
puts [lindex $vt_report end-[expr {[llength $vt_swapped] + 1}]]
puts "Vt swap ECO: [llength $vt_swapped] cells swapped, summary in $::env(REPORTS_DIR)/6_vt_swap.rpt"
