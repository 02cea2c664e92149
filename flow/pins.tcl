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
# West and east: leaf ingress and digest egress, full edge
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [bit_order $west] -region left:*
set_io_pin_constraint -pin_names [bit_order $west] -group -order
set_io_pin_constraint -pin_names [bit_order $east] -region right:*
set_io_pin_constraint -pin_names [bit_order $east] -group -order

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
