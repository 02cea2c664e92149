# ============================================================================
# picture_dump.tcl
# Instance boxes by unit for the layout picture
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set units {u_lane_0 u_lane_1 u_lane_2 u_state_unit u_round_sequencer u_leaf_ingress u_digest_egress u_control_regs u_bist_controller}

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind other
    foreach unit $units {
      if {[string match "${unit}\[./\]*" $name] || [string match "${unit}*" $name]} {
        set kind $unit
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Routed signal wires, if any, as one layer
close $out
