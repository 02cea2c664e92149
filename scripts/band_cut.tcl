# ============================================================================
# band_cut.tcl
# Nets and horizontal tracks across middle-band cuts
# ============================================================================

# Reads CUT_DB (a placed or routed database) and, for vertical cuts across
# the middle band every CUT_STEP um, counts the signal nets whose pins lie
# on both sides of the cut and the horizontal tracks that M2, M4 and M6
# offer over the band's height once the power straps are taken out. The
# figures go to CUT_REPORT and the script fails when a cut's nets exceed
# CUT_LIMIT (a fraction) of its M4 and M6 tracks. M2 is left out of the
# share because the cells' own pin wiring takes most of it: the placement
# of run route_2 put 2,888 nets across 1,742 M2 and 2,710 M4 and M6 tracks
# (107 % of the latter), and its global route overflowed there.

foreach name {CUT_DB CUT_REPORT} {
  if {![info exists ::env($name)]} { error "band_cut: $name is not set" }
}
set step  [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 10.0}]
set limit [expr {[info exists ::env(CUT_LIMIT)] ? $::env(CUT_LIMIT) : 0.8}]

read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Band from the macro rows
# ----------------------------------------------------------------------------
set north_y0 1e12
set south_y1 -1e12
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $core_mid} {
    set north_y0 [expr {min($north_y0, [$box yMin])}]
  } else {
    set south_y1 [expr {max($south_y1, [$box yMax])}]
  }
}
if {$north_y0 >= 1e12 || $south_y1 <= -1e12} { error "band_cut: no macro rows found" }
set band_y0 $south_y1
set band_y1 $north_y0

# ----------------------------------------------------------------------------
# Tracks across the band, power straps taken out
# ----------------------------------------------------------------------------
proc strap_cover {layer y0 y1 x} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        if {[$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend spans [list [expr {max([$box yMin], $y0)}] [expr {min([$box yMax], $y1)}]]
      }
    }
  }
  return $spans
}

proc free_tracks {layer_name y0 y1 x} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} { error "band_cut: no track grid on $layer_name" }
  set spans [strap_cover $layer $y0 $y1 $x]
  set free 0
  foreach y [$grid getGridY] {
    if {$y < $y0 || $y > $y1} continue
    set blocked 0
    foreach span $spans {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set blocked 1; break }
    }
    if {!$blocked} { incr free }
  }
  return $free
}

# ----------------------------------------------------------------------------
# Nets whose pins lie on both sides of each cut
# ----------------------------------------------------------------------------
# Only pins inside the band's height count, so that nets between the macro
# rows and their channels are not taken for band traffic.
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set x0 1e12
  set x1 -1e12
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_y0 || $y > $band_y1} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
  }
  if {$x1 > $x0} { lappend spans [list $x0 $x1] }
}

set report [open $::env(CUT_REPORT) w]
puts $report [format "# Band y %.1f to %.1f um, %d nets with pins in the band" \
  [expr {$band_y0 / double($units)}] [expr {$band_y1 / double($units)}] [llength $spans]]
puts $report [format "%8s %7s %7s %7s %7s %7s %7s" cut_um nets M2 M4 M6 M4+M6 share]
set worst 0.0
set worst_x 0
set failed 0
for {set x [expr {[$core xMin] + $step * $units}]} {$x < [$core xMax]} {set x [expr {$x + $step * $units}]} {
  set crossing 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} { incr crossing }
  }
  set counts [lmap layer {M2 M4 M6} { free_tracks $layer $band_y0 $band_y1 $x }]
  set tracks [expr {[lindex $counts 1] + [lindex $counts 2]}]
  if {$tracks == 0} { error "band_cut: no free horizontal track at x [expr {$x / double($units)}]" }
  set share [expr {double($crossing) / $tracks}]
  if {$share > $worst} { set worst $share; set worst_x $x }
  if {$share > $limit} { incr failed }
  puts $report [format "%8.1f %7d %7d %7d %7d %7d %6.1f%%" [expr {$x / double($units)}] $crossing {*}$counts $tracks [expr {100 * $share}]]
}
close $report
puts [read [open $::env(CUT_REPORT)]]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s band_cut: worst cut at x %.1f um carries %.1f %% of its M4 and M6 tracks (at most %.0f %%), %d cuts over" \
  $verdict [expr {$worst_x / double($units)}] [expr {100 * $worst}] [expr {100 * $limit}] $failed]
if {$failed} { exit 1 }
