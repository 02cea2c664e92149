# ============================================================================
# floorplan.tcl
# Macro rows, keep-outs and unit regions
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
foreach entry [macro_layout] {
  lassign $entry inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Extents from the placed macros
# ----------------------------------------------------------------------------
proc extent {pattern} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} { error "no macro matches $pattern" }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($units)} }
}

lassign [extent u_bank_0_*] - band_y1
lassign [extent u_bank_2_*] - - - band_y0
set west_x1 [expr {$core_x0 + $::plan_west_strip}]
set south_end [row_east_end south]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Units are the kept modules of synthesis, found by their module name
# (read_slang names it after the instance, as montgomery_lane$top.u_lane_0).
set unit_insts [dict create]
set unit_area [dict create]
foreach modinst [$block getModInsts] {
  if {![regexp {^([a-z_]+?)(?:\$|$)} [[$modinst getMaster] getName] -> unit]} continue
  if {$unit eq "montgomery_lane"} {
    regexp {(\d+)\D*$} [$modinst getName] -> lane
    set unit lane_$lane
  }
  set area 0.0
  foreach inst [[$modinst getMaster] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  dict set unit_insts $unit [list $modinst [[$modinst getMaster] getInsts]]
  dict set unit_area $unit $area
}
proc area_of {unit} {
  upvar unit_area unit_area
  expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}
}

# ----------------------------------------------------------------------------
# Middle band
# ----------------------------------------------------------------------------
# West to east: lanes 1 and 2 stacked beside the queue, the state unit and
# the sequencer in the middle, lane 0 and the egress at the east pins. The
# operand and result buses then leave the state unit both ways, 1,536
# wires west and 768 east, where one edge carried all 2,304 before. Lanes
# 1 and 2 take the leaf as an operand and sit nearest the queue; lane 0
# gives the digest and sits nearest the egress.
#
# The lanes and the edge units are fenced. The state unit and the
# sequencer get no region: they fill the band between the lanes and the
# corner north-east of the macro rows, and their operand selects can sit
# at the lane edges. The fenced lanes take the density of that whole area.
set north_end [row_east_end north]
set egress_x0 [expr {$core_x1 - $::plan_egress_strip}]
set band_height [expr {$band_y1 - $band_y0}]
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set corner_area [expr {($egress_x0 - $north_end - $::plan_keepout) * ($core_y1 - $band_y1)}]
set middle_area [expr {($egress_x0 - $west_x1) * $band_height + $corner_area}]
set middle_cells [expr {[area_of lane_0] + [area_of lane_1] + [area_of lane_2] + [area_of state_unit] + [area_of round_sequencer]}]
set density [expr {$middle_cells / $middle_area}]
set lanes_x1 [expr {$west_x1 + max([area_of lane_1], [area_of lane_2]) / ($density * $band_height / 2)}]
set lane0_x0 [expr {$egress_x0 - [area_of lane_0] / ($density * $band_height)}]
puts [format "Band density %.1f %% over %.0f um2, state unit and sequencer free in x %.1f to %.1f and the north-east corner" \
  [expr {100 * $density}] $middle_area $lanes_x1 $lane0_x0]

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Boxes in um. The ingress keeps the west strip next to its pins, the
# egress the east strip from the band up, and the control and BIST logic
# the corner over the south pins.
set control_x0 [expr {($south_end + $core_x1) / 2}]
set unit_boxes [dict create \
  leaf_ingress    [list $core_x0    $core_y0  $west_x1    $core_y1] \
  lane_1          [list $west_x1    $band_mid $lanes_x1   $band_y1] \
  lane_2          [list $west_x1    $band_y0  $lanes_x1   $band_mid] \
  lane_0          [list $lane0_x0   $band_y0  $egress_x0  $band_y1] \
  digest_egress   [list $egress_x0  $band_y0  $core_x1    $core_y1] \
  bist_controller [list $south_end  $core_y0  $control_x0 $band_y0] \
  control_regs    [list $control_x0 $core_y0  $core_x1    $band_y0]]

dict for {unit entry} $unit_insts {
  lassign $entry modinst insts
  if {![dict exists $unit_boxes $unit]} continue
  set box [lmap value [dict get $unit_boxes $unit] { expr {round($value * $units)} }]
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region [$modinst getName]]
  foreach inst $insts {
    $group addInst $inst
  }
  set box_area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / double($units * $units)}]
  puts [format "Region %-16s %6d cells %7.0f um2 in (%.1f %.1f) (%.1f %.1f), %.0f %%" $unit [llength $insts] [area_of $unit] \
    {*}[lmap value $box { expr {$value / double($units)} }] [expr {100 * [area_of $unit] / $box_area}]]
}
