# ============================================================================
# pins.tcl
# Block pins by edge, from the data flow
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($units)}]

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------
set west {}
set east {}
set clocks {}
set south {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    leaf_*    { lappend west $name }
    digest_*  { lappend east $name }
    clk - ctrl_clk - rst_n - ctrl_rst_n { lappend clocks $name }
    default   { lappend south $name }
  }
}

# Buses keep their bit order along the edge.
proc bit_compare {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

proc bit_order {names} {
  lsort -command bit_compare $names
}

# ----------------------------------------------------------------------------
# West and east: leaf ingress and digest egress, spread along the edge
# ----------------------------------------------------------------------------
# Each bus runs in bit order from north to south at an even pitch, with the
# handshake pins between the halves of the data bus. The leaf pins take the
# whole west edge beside the ingress strip, bits 0 to 127 facing the north
# queue macros and 128 to 255 the south ones. The digest pins take the east
# edge beside the egress strip, from the band to the north edge. The pins
# are placed and made firm here, since the flow's pin placement after
# global placement keeps a group's pins together at its cells' centre.
proc edge_order {prefix} {
  set data [bit_order [lsearch -all -inline -glob $::edge_pins($prefix) ${prefix}_data*]]
  set index [bit_order [lsearch -all -inline -glob $::edge_pins($prefix) ${prefix}_index*]]
  set handshake [lsort [lsearch -all -inline -regexp $::edge_pins($prefix) "^${prefix}_(valid|ready)$"]]
  set half [expr {[llength $data] / 2}]
  set names [concat $index [lrange $data 0 $half-1] $handshake [lrange $data $half end]]
  if {[llength $names] != [llength $::edge_pins($prefix)]} {
    error "pins.tcl: [llength $names] of [llength $::edge_pins($prefix)] $prefix pins ordered"
  }
  return $names
}

proc spread_pins {names x y_north y_south} {
  set pitch 0.048
  set offset 0.012
  set first [expr {int(floor(($y_north - $offset) / $pitch))}]
  set last [expr {int(ceil(($y_south - $offset) / $pitch))}]
  set step [expr {($first - $last) / ([llength $names] - 1)}]
  if {$step < 2} { error "pins.tcl: [llength $names] pins do not fit between y $y_south and $y_north" }
  set track $first
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$offset + $track * $pitch}]] -pin_size {0.084 0.024}
    incr track -$step
  }
  puts [format "Pins: %d from y %.3f to %.3f um at x %.3f, %.3f um apart" [llength $names] \
    [expr {$offset + $first * $pitch}] [expr {$offset + ($track + $step) * $pitch}] $x [expr {$step * $pitch}]]
}

set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set band_y0 $core_y0
foreach entry [macro_layout] {
  lassign $entry inst x y orient
  if {[lindex [macro_row_of [$inst getName]] 0] eq "south"} {
    set band_y0 [expr {max($band_y0, $y + [[$inst getMaster] getHeight] / double($units))}]
  }
}
set ::edge_pins(leaf) $west
set ::edge_pins(digest) $east
spread_pins [edge_order leaf] 0.042 [expr {$core_y1 - 1.0}] [expr {$core_y0 + 1.0}]
spread_pins [edge_order digest] [expr {$die_x1 - 0.042}] [expr {$core_y1 - 1.0}] [expr {$band_y0 + 1.0}]

# ----------------------------------------------------------------------------
# South: control, BIST and scan east of the south macro row
# ----------------------------------------------------------------------------
# The clocks and resets lead the segment, so both trees start at the gap
# east of the macros and reach the middle band without crossing them.
set south_x0 [expr {[row_east_end south] + $::plan_keepout}]
set clock_x1 [expr {$south_x0 + 4}]
set_io_pin_constraint -pin_names $clocks -region bottom:$south_x0-$clock_x1
set_io_pin_constraint -pin_names [bit_order $south] -region bottom:$clock_x1-[expr {$die_x1 - 2}]
set_io_pin_constraint -pin_names [bit_order $south] -group -order

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
