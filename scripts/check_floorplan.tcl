# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set results $::env(RESULTS)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set synthesized "$results/2_1_floorplan.odb"

set utilization_target 52.0
set utilization_band   2.0
set placed_utilization_max 70.0
set slvt_share_max     35.0
set max_chains         24
set max_chain_length   500
set keepout            1.08

set failures 0
proc verdict {ok name text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Standard cells and macros over the core; taps, end caps and fill left out
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {100.0 * $area / $core_area}
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set config [read [open flow/config.mk]]
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
verdict [expr {[info exists max_layer] && $max_layer eq "M7" && [info exists min_layer]}] routing_layers \
  "flow routes signals on [expr {[info exists min_layer] ? $min_layer : "?"}] to [expr {[info exists max_layer] ? $max_layer : "?"}] (M7 at most)"

# ----------------------------------------------------------------------------
# Utilization of the synthesized netlist
# ----------------------------------------------------------------------------
set synthesized_db [odb::dbDatabase_create]
odb::read_db $synthesized_db $synthesized
set synthesized_utilization [utilization [[$synthesized_db getChip] getBlock]]
verdict [expr {abs($synthesized_utilization - $utilization_target) <= $utilization_band}] utilization_synth \
  [format "%.1f %% of the core after synthesis and scan swap (target %.0f +- %.0f)" $synthesized_utilization $utilization_target $utilization_band]
odb::dbDatabase_destroy $synthesized_db

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set placed_utilization [utilization $block]
verdict [expr {$placed_utilization <= $placed_utilization_max}] utilization_placed \
  [format "%.1f %% of the core (at most %.0f)" $placed_utilization $placed_utilization_max]

# Macros: R0 or MY, fixed, flush with the north or south core edge
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set flush [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
  if {[$inst getOrient] ni {R0 MY} || !$flush || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict [expr {[llength $macros] == 20 && ![llength $bad]}] macros \
  "[llength $macros] macros, [llength $bad] not R0/MY, fixed and flush[expr {[llength $bad] ? ": [lrange $bad 0 2]" : ""}]"

# Legal macros: inside the core, clear of other macros and of placement
# blockages, left edge on a site and south or north edge on a row boundary
set units [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach blockage $blockages {
    if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] &&
        [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
      lappend illegal "$name overlaps a blockage"
    }
  }
  set on_site [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
  set on_row [expr {([$box yMin] - [$core yMin]) % $row_height == 0 || ([$box yMax] - [$core yMin]) % $row_height == 0}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!$on_site || !$on_row || !$on_grid} {
    lappend illegal "$name off the placement grid at ([expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}])"
  }
}
verdict [expr {[llength $macros] && ![llength $illegal]}] macro_legality \
  "[llength $illegal] faults in [llength $macros] macros[expr {[llength $illegal] ? ": [lrange $illegal 0 2]" : ""}]"

# Keep-out: no logic cell within the keep-out of a macro
set intruders {}
set halo [expr {round($keepout * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $intruders]}] keepouts "[llength $intruders] cells within $keepout um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"

# Pins: leaf ports west, digest ports east, the rest south, on their layers
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    leaf_*   { set side west;  set layers {M4 M6} }
    digest_* { set side east;  set layers {M4 M6} }
    default  { set side south; set layers {M5 M7} }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set on [expr {[$box xMin] == [$die xMin]}] }
        east  { set on [expr {[$box xMax] == [$die xMax]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$on || $layer ni $layers} { lappend misplaced "$name ($layer)" }
    }
  }
}
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge or layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 2]" : ""}]"

# Layers: M8 and M9 carry supplies only, and supply pins stand on M9
set misused {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {!$supply && [[$box getTechLayer] getName] in {M8 M9}} { lappend misused [$net getName] }
    }
  }
  if {$supply} {
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} { lappend misused "[$net getName] pin" }
        }
      }
    }
  }
}
verdict [expr {![llength $misused]}] supply_layers "[llength [lsort -unique $misused]] nets break the M8/M9 rule"

# Supplies: every supply pin on a net of its own kind, and each supply net
# one connected piece from the M9 pins down to the last pin it serves
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $unconnected]}] supply_pins \
  "[llength $unconnected] supply pins off the VDD and VSS nets[expr {[llength $unconnected] ? ": [lrange $unconnected 0 2]" : ""}]"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    verdict 0 supply_$name "no net $name"
    continue
  }
  # check_power_grid fails with an error on a net in several pieces, so the
  # error counts as a failed check rather than an aborted script.
  set error_file [file join [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}] power_grid_$name.rpt]
  set failed [catch {check_power_grid -net $name -error_file $error_file} connected]
  verdict [expr {!$failed && $connected}] supply_$name \
    [expr {!$failed && $connected ? "$name is one connected grid" : "$name is not one connected grid ($error_file)"}]
}

# Vt mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict [expr {$share <= $slvt_share_max}] slvt_share [format "%.1f %% of %d cells are SLVT (at most %.0f)" $share $cells $slvt_share_max]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every flop but the synchronizer stages is an SDFH, and each chain runs
# from scan_in[i] through SI and QN to an AND with scan_mode on scan_out[i].
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {![regexp {[./]sync_(meta|out)\$} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] scan_flops "[llength $scan_flops] scan flops, [llength $plain] other flops[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"

# Loads of a chain net, through the buffers and inverters that repair adds:
# scan flops on SI, and the AND gates that may end a chain.
proc chain_loads {net} {
  set flops {}
  set gates {}
  set inverted 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend flops $inst
        set inverted $parity
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[lindex [lmap out [$inst getITerms] { if {![$out isOutputSignal]} continue; set out }] 0] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [expr {$parity ^ [string match INV* $master]}]] }
      } elseif {[string match AND2* $master]} {
        lappend gates [list $inst $pin]
      }
    }
  }
  list $flops $gates $inverted
}

proc clock_net_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# Input port that drives a net, through buffers
proc port_behind_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set chains 0
set chained 0
set inverters 0
set problems {}
for {set index 0} {$index < 32} {incr index} {
  set term [$block findBTerm "scan_in\[$index\]"]
  if {$term eq "NULL"} break
  lassign [chain_loads [$term getNet]] loads
  if {![llength $loads]} continue
  incr chains
  set length 0
  set domains {}
  set flop [lindex $loads 0]
  set seen [dict create]
  while {1} {
    if {[dict exists $seen $flop]} { lappend problems "chain $index loops"; break }
    dict set seen $flop 1
    incr length
    lappend domains [clock_net_root $flop]
    lassign [chain_loads [[$flop findITerm QN] getNet]] next gates inverted
    incr inverters $inverted
    if {![llength $next]} break
    if {[llength $next] > 1} { lappend problems "chain $index forks"; break }
    set flop [lindex $next 0]
  }
  incr chained $length
  if {$length > $max_chain_length} { lappend problems "chain $index has $length flops" }
  if {[llength [lsort -unique $domains]] != 1} { lappend problems "chain $index mixes clocks [lsort -unique $domains]" }

  # The tail must reach scan_out through an AND with scan_mode
  set gated 0
  foreach entry $gates {
    lassign $entry gate pin
    set other [expr {$pin eq "A" ? "B" : "A"}]
    set output [[$gate findITerm Y] getNet]
    set ports [lmap port [$output getBTerms] { $port getName }]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffered [[lindex [lmap out [[$iterm getInst] getITerms] { if {![$out isOutputSignal]} continue; set out }] 0] getNet]
        lappend ports {*}[lmap port [$buffered getBTerms] { $port getName }]
      }
    }
    set mode_net [[$gate findITerm $other] getNet]
    if {[lsearch -exact $ports "scan_out\[$index\]"] >= 0 && [port_behind_buffers $mode_net] eq "scan_mode"} {
      set gated 1
    }
  }
  if {!$gated} { lappend problems "chain $index does not end on scan_out\[$index\] through scan_mode" }
}
verdict [expr {$chains > 0 && $chains <= $max_chains && $chained == [llength $scan_flops] && ![llength $problems]}] scan_chains \
  "$chains chains hold $chained of [llength $scan_flops] scan flops, $inverters inverting repair cells[expr {[llength $problems] ? "; [lrange $problems 0 2]" : ""}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
