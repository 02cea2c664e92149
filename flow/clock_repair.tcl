# ============================================================================
# clock_repair.tcl
# SRAM clocks and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin (25 fF) is driven by a buffer of its own beside the
# pin, and that buffer hangs on the net one level above the leaf nearest to
# the pin, among the leaves of the registers that share the SRAM's clock.
# The SRAM is then clocked at the depth of its registers, and no leaf wire
# carries the pin's load to the far end of a macro.
proc nearest_leaf {block macro peers} {
  set pin_box [[[$block findInst $macro] findITerm clk] getBBox]
  set best ""
  set best_distance 1e30
  foreach peer $peers {
    set net [[[$block findInst $peer] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax])
                          + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $iterm
      }
    }
  }
  if {$best eq ""} { error "no driven leaf net for $macro" }
  return $best
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] has no input net"
}
set units [$block getDbUnitsPerMicron]
set buffers {}
dict for {macro peers} $::sram_clock_peers {
  set leaf_driver [nearest_leaf $block $macro $peers]
  set parent [input_net [$leaf_driver getInst]]
  set macro_inst [$block findInst $macro]
  set clock_pin [$macro_inst findITerm clk]
  $clock_pin connect $parent
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro_inst getBBox]
  set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set x [expr {($edge + $side * (($::plan_keepout + 1.0) * $units)) / double($units)}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  lappend buffers [list $macro [$parent getName] $x $y]
}

# The connections above are database edits, which the estimated parasitics
# must see before the resizer inserts the buffers.
estimate_parasitics -placement
set count 0
foreach entry $buffers {
  lassign $entry macro parent x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $macro/clk] \
    -location [list $x $y] -buffer_name sram_clock_buffer_$count -net_name sram_clock_$count
  puts [format "Clock: %s under %s at (%.1f %.1f)" $macro $parent $x $y]
  incr count
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
source flow/clock_slew.tcl

# ----------------------------------------------------------------------------
# Registers beside leaf buffers
# ----------------------------------------------------------------------------
# The builder leaves some registers on a branch net, beside the leaf
# buffers that the net drives, one level ahead of their neighbours (38 ps
# early at SS on the estimates). They get a leaf buffer of their own, of
# the size of the leaf buffers beside them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set mixed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaf_master ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend registers $iterm
    } elseif {[string match BUF* $master]} {
      # A leaf buffer beside them gives the size
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          set leaf_master $master
          break
        }
      }
      if {$leaf_master eq ""} { set leaf_master BUFx16f_ASAP7_75t_R }
    } elseif {[string match ICG* $master] && $leaf_master eq ""} {
      set leaf_master BUFx16f_ASAP7_75t_R
    }
  }
  if {$leaf_master eq "" || ![llength $registers]} continue
  lappend mixed [list $net $registers $leaf_master]
}
set leaf_count 0
foreach entry $mixed {
  lassign $entry net registers master
  set xs [lmap iterm $registers { set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0 / $units} }]
  set ys [lmap iterm $registers { set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0 / $units} }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set pins [lmap iterm $registers { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name clock_leaf_$leaf_count -net_name clock_leaf_net_$leaf_count
  [[lindex $registers 0] getNet] setSigType CLOCK
  incr leaf_count
}
puts "Clock: $leaf_count leaf buffers for registers on branch nets"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf nets with a long wire
# ----------------------------------------------------------------------------
# The builder leaves some leaf buffers far from their registers: on T2's
# global route (runs/cts_8.rst, section 6) the queues' gated branches had
# leaf buffers 35 to 49 um from their registers, and the router puts leaf
# nets on M1 to M3, so their register pins read up to 74 ps of slew at TT
# where the placement estimate (M5) read under 60. Moving the buffer to its
# registers (trials T3 and T3b) moved the long wire onto the net above and
# spread it. Instead, each such leaf net gets a buffer of the leaf's own
# size at the median of its registers: the long wire then lies on a net
# above the leaves, routed on M5 to M7 with the trunk's rule, and the net
# above keeps its loads. The extra level counts in the branch latency that
# the trunk below balances.
set far_limit [expr {10.0 * $units}]
set far_count 0
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { set other 1; break }
    if {[regexp {^(SDF|DFF)} [$master getName]]} { lappend registers $iterm; continue }
    # The builder's dummy loads (inverters that drive nothing) stay where they are
    set output [[$iterm getInst] findITerm Y]
    if {[regexp {^(INV|CKINV)} [$master getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")} continue
    set other 1
    break
  }
  if {$other || $driver eq "" || [llength $registers] < 2} continue
  set driver_master [[$driver getInst] getMaster]
  if {![string match BUF* [$driver_master getName]]} continue
  set xs [lsort -integer [lmap iterm $registers { set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]]
  set ys [lsort -integer [lmap iterm $registers { set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }]]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set my [lindex $ys [expr {[llength $ys] / 2}]]
  set box [[$driver getInst] getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $mx) + abs(([$box yMin] + [$box yMax]) / 2 - $my)}]
  if {$distance <= $far_limit} continue
  lappend far_nets [list $net $registers [$driver_master getName] [expr {$mx / double($units)}] [expr {$my / double($units)}] [expr {$distance / double($units)}] [[$driver getInst] getName]]
}
foreach entry $far_nets {
  lassign $entry net registers master x y distance driver_name
  set pins [lmap iterm $registers { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name clock_far_$far_count -net_name clock_far_net_$far_count
  [[lindex $registers 0] getNet] setSigType CLOCK
  puts [format "Clock: %s stood %.1f um from its %d registers, buffer clock_far_%d at (%.1f %.1f)" \
    $driver_name $distance [llength $registers] $far_count $x $y]
  incr far_count
}
puts "Clock: $far_count leaf nets with a long wire took a buffer at their registers"
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The builder's trunk reaches the clock gates 5 to 9 cells deep and its
# latency balancer leaves the gate groups 120 ps apart at SS on the
# estimates of route_7's placement, before any repair. The trunk above the
# gates and above the leaf buffers of the ungated registers is therefore
# replaced: an H-tree
# of equal wire and equal depth to 16 taps, and at each tap a short chain
# of stages. A sink (a gate's clock pin or an ungated leaf buffer) hangs
# on the stage whose arrival plus the sink's own latency comes nearest to
# the common target, so a gate with a deep branch taps early and a leaf
# buffer late. The assignment is corrected on the timed tree.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::trunk_buffer BUFx24_ASAP7_75t_R
set ::stage_buffer BUFx24_ASAP7_75t_R
set trunk_levels   4

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc trunk_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc trunk_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc trunk_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

# Top sinks: gate clock pins and the inputs of the leaf buffers that drive
# ungated registers. Top cells: the buffers above them, to be replaced.
proc trunk_walk {port} {
  set block [ord::get_db_block]
  set sinks {}
  set cells {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[trunk_is_register [$iterm getInst]]} { set leaf 1; break }
    }
    if {$leaf} {
      set driver [trunk_driver $net]
      if {$driver eq ""} { error "trunk: leaf net [$net getName] has no driving cell" }
      set inst [$driver getInst]
      lappend sinks [trunk_input $inst]
      set cells [lsearch -all -inline -not -exact $cells $inst]
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
        continue
      }
      set output [trunk_output $inst]
      set driven [expr {$output ne "" && [$output getNet] ne "NULL"}]
      # The builder's dummy loads are inverters that drive nothing
      if {[regexp {^(INV|CKINV)} $master] && !$driven} {
        lappend cells $inst
        continue
      }
      if {![string match BUF* $master]} { error "trunk: [$inst getName] ($master) on the clock trunk" }
      lappend cells $inst
      if {$driven} { lappend nets [$output getNet] }
    }
  }
  return [list $sinks $cells]
}

# Registers below a top sink, as STA pins
proc trunk_registers {sink} {
  set inst [$sink getInst]
  set pins {}
  set nets {}
  set output [trunk_output $inst]
  if {$output ne "" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[trunk_is_register $load]} {
        if {![[$load getMaster] isBlock]} { lappend pins [trunk_pin $iterm] }
        continue
      }
      set output [trunk_output $load]
      if {$output ne "" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $pins
}

proc trunk_pin {iterm} {
  get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc trunk_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e20} { return "" }
  return $late
}

proc trunk_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set value [trunk_arrival $pin]
    if {$value eq ""} continue
    set total [expr {$total + $value}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$total / $count}]
}

proc trunk_place {inst x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units) - [$master getWidth] / 2}] [expr {round($y * $units) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc trunk_cell {master name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  trunk_place $inst $x $y
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# ----------------------------------------------------------------------------
# Sinks and their branch latency on the builder's tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
lassign [trunk_walk clk] trunk_sinks trunk_old
set trunk_sink_data {}
foreach sink $trunk_sinks {
  set registers [trunk_registers $sink]
  if {![llength $registers]} continue
  set pin [trunk_pin $sink]
  set branch [expr {[trunk_mean $registers] - [trunk_arrival $pin]}]
  set box [[$sink getInst] getBBox]
  lappend trunk_sink_data [list $sink $registers $branch \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
puts [format "Trunk: %d sinks (%d gates), %d cells of the builder's trunk replaced" \
  [llength $trunk_sink_data] [llength [lsearch -all [lmap entry $trunk_sink_data { [[lindex $entry 0] getMTerm] getName }] CLK]] [llength $trunk_old]]

# ----------------------------------------------------------------------------
# Old trunk out
# ----------------------------------------------------------------------------
set port_net [[$block findBTerm clk] getNet]
foreach entry $trunk_sink_data { [lindex $entry 0] disconnect }
foreach inst [lsort -unique $trunk_old] {
  set output [trunk_output $inst]
  set net [expr {$output ne "" ? [$output getNet] : "NULL"}]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $port_net && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
set xs [lmap entry $trunk_sink_data { lindex $entry 3 }]
set ys [lmap entry $trunk_sink_data { lindex $entry 4 }]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
set centre_x [expr {($x0 + $x1) / 2.0}]
set centre_y [expr {($y0 + $y1) / 2.0}]

# Feed from the pin to the centre, a repeater every 80 um. Every stage of
# the feed adds to the insertion delay, and each input port's hold and
# setup both lose a tenth of the insertion delay to the derates (the
# input delay counts from a reference register taken early for hold and
# late for setup). T2's feed, a repeater every 40 um, took four BUFx24 and
# the root, 111 ps at FF; a BUFx24 drives 80 um of M5 within the clock
# slew limit on the estimate.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]
set net [trunk_cell $::trunk_buffer clock_trunk_feed_0 $port_net $pin_x $pin_y]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set steps [expr {max(1, int(ceil($length / 80.0)))}]
for {set step 1} {$step < $steps} {incr step} {
  set t [expr {$step / double($steps)}]
  set along [expr {$t * $length}]
  set rise [expr {abs($centre_y - $pin_y)}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($centre_y > $pin_y ? $along : -$along)}]
  } else {
    set x [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $centre_y
  }
  set net [trunk_cell $::trunk_buffer clock_trunk_feed_$step $net $x $y]
}
set root [trunk_cell $::trunk_buffer clock_trunk_root $net $centre_x $centre_y]

set ::trunk_taps {}
proc trunk_branch {net x y w h level horizontal index} {
  if {$level == 0} {
    lappend ::trunk_taps [list $net $x $y]
    return
  }
  foreach side {-1 1} {
    if {$horizontal} {
      set cx [expr {$x + $side * $w / 4.0}]
      set cy $y
      set cw [expr {$w / 2.0}]
      set ch $h
    } else {
      set cx $x
      set cy [expr {$y + $side * $h / 4.0}]
      set cw $w
      set ch [expr {$h / 2.0}]
    }
    set child "${index}[expr {$side < 0 ? 0 : 1}]"
    set out [trunk_cell $::trunk_buffer clock_trunk_$child $net $cx $cy]
    trunk_branch $out $cx $cy $cw $ch [expr {$level - 1}] [expr {!$horizontal}] $child
  }
}
trunk_branch $root $centre_x $centre_y [expr {$x1 - $x0}] [expr {$y1 - $y0}] $trunk_levels 1 ""
puts [format "Trunk: H-tree of %d levels over (%.1f %.1f) to (%.1f %.1f), %d taps" $trunk_levels $x0 $y0 $x1 $y1 [llength $::trunk_taps]]

# ----------------------------------------------------------------------------
# Stages at the taps
# ----------------------------------------------------------------------------
# Each sink goes to its nearest tap; stage 0 is the tap's own net.
set tap_of {}
foreach entry $trunk_sink_data {
  lassign $entry sink registers branch x y
  set best 0
  set best_distance 1e30
  set index 0
  foreach tap $::trunk_taps {
    lassign $tap net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  lappend tap_of $best
}
# Stage nets by tap: {tap {stage net}}
set ::trunk_stage_nets [dict create]
set index 0
foreach tap $::trunk_taps {
  dict set ::trunk_stage_nets $index 0 [lindex $tap 0]
  incr index
}
proc trunk_stage_net {tap stage} {
  if {[dict exists $::trunk_stage_nets $tap $stage]} { return [dict get $::trunk_stage_nets $tap $stage] }
  set previous [trunk_stage_net $tap [expr {$stage - 1}]]
  lassign [lindex $::trunk_taps $tap] net x y
  set net [trunk_cell $::stage_buffer clock_tap_${tap}_stage_$stage $previous [expr {$x + 1.0 * $stage}] $y]
  dict set ::trunk_stage_nets $tap $stage $net
  return $net
}

# First assignment from the branch latencies and a nominal stage delay
set stage_delay 25.0
set deepest [tcl::mathfunc::max {*}[lmap entry $trunk_sink_data { lindex $entry 2 }]]
set stage_of {}
foreach entry $trunk_sink_data tap $tap_of {
  lassign $entry sink registers branch
  set stage [expr {1 + max(0, int(round(($deepest - $branch) / $stage_delay)))}]
  lappend stage_of $stage
  $sink connect [trunk_stage_net $tap $stage]
}

# Corrections on the timed tree: each sink's register mean against the
# mean of all, moved by whole stages where it is off by more than 0.6 of a
# stage. The best assignment seen is kept.
proc trunk_assign {stages} {
  foreach entry $::trunk_sink_data tap $::trunk_tap_of stage $stages {
    set sink [lindex $entry 0]
    set net [trunk_stage_net $tap $stage]
    if {[$sink getNet] eq $net} continue
    $sink disconnect
    $sink connect $net
  }
}
set ::trunk_sink_data $trunk_sink_data
set ::trunk_tap_of $tap_of

# Sinks whose registers capture a leaf_* or digest_* input are aimed
# earlier than the common target by trunk_input_lead. A hold check from
# such an input counts from the SDC's reference register taken early
# (0.95) to the capture register taken late (1.05), with no reconvergence
# credit, so the derates alone ask about a tenth of the insertion delay
# (runs/cts_8.rst, section 7). The lead stays well inside the port window
# of 5% of the period (46.85 ps) and is taken from the input's setup
# budget, 327 ps at SS on the leaf interface.
set trunk_input_lead [expr {[info exists ::env(PORT_INPUT_LEAD)] ? $::env(PORT_INPUT_LEAD) : 15.0}]
set input_capture [dict create]
foreach pattern {leaf_* digest_*} {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] ne "input"} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      dict set input_capture [get_full_name $cell] 1
    }
  }
}
set ::trunk_lead {}
set lead_sinks 0
foreach entry $trunk_sink_data {
  set lead 0.0
  foreach pin [lindex $entry 1] {
    if {[dict exists $input_capture [get_full_name [$pin instance]]]} { set lead $trunk_input_lead; break }
  }
  if {$lead > 0} { incr lead_sinks }
  lappend ::trunk_lead $lead
}
puts [format "Trunk: %d sinks capture an input and aim %.1f ps early" $lead_sinks $trunk_input_lead]
set best_spread 1e30
set best_stages $stage_of
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set means {}
  set total 0.0
  set count 0
  foreach entry $trunk_sink_data {
    set registers [lindex $entry 1]
    set mean [trunk_mean $registers]
    lappend means $mean
    set total [expr {$total + $mean * [llength $registers]}]
    incr count [llength $registers]
  }
  set target [expr {$total / $count}]
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  # Stage delay measured at the taps
  set delays {}
  dict for {tap stages} $::trunk_stage_nets {
    if {![dict exists $stages 1]} continue
    set a [trunk_arrival [trunk_pin [trunk_driver [dict get $stages 0]]]]
    set b [trunk_arrival [trunk_pin [trunk_driver [dict get $stages 1]]]]
    if {$a ne "" && $b ne ""} { lappend delays [expr {$b - $a}] }
  }
  if {[llength $delays]} { set stage_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] }
  # The spread is taken with each sink's lead added back
  set aimed [lmap mean $means lead $::trunk_lead { expr {$mean + $lead} }]
  set low [tcl::mathfunc::min {*}$aimed]
  set high [tcl::mathfunc::max {*}$aimed]
  puts [format "Trunk: round %d, sink means %.1f to %.1f ps around %.1f (leads added back), stage %.1f ps" $round $low $high $target $stage_delay]
  if {$high - $low < $best_spread} {
    set best_spread [expr {$high - $low}]
    set best_stages $stage_of
  }
  # Only the sinks furthest off move in a round, since each move changes
  # the load, and so the delay, of two stages
  set errors {}
  set index 0
  foreach mean $means lead $::trunk_lead {
    set error [expr {($target - $lead - $mean) / $stage_delay}]
    if {abs($error) > 0.6} { lappend errors [list $index $error] }
    incr index
  }
  set errors [lsort -real -decreasing -index 2 [lmap entry $errors { list {*}$entry [expr {abs([lindex $entry 1])}] }]]
  set errors [lrange $errors 0 [expr {max(4, [llength $means] / 8) - 1}]]
  if {![llength $errors]} break
  set next $stage_of
  foreach entry $errors {
    lassign $entry index error
    set shift [expr {int(round($error))}]
    if {$round > 1} { set shift [expr {max(-1, min(1, $shift))}] }
    lset next $index [expr {max(0, [lindex $stage_of $index] + $shift)}]
  }
  set moved [llength $errors]
  set stage_of $next
  trunk_assign $stage_of
}
if {$stage_of ne $best_stages} {
  set stage_of $best_stages
  trunk_assign $stage_of
}
puts [format "Trunk: sink means within %.1f ps" $best_spread]

# ----------------------------------------------------------------------------
# Trim by sink size
# ----------------------------------------------------------------------------
# Within a stage the rest is trimmed by the size of the sink: a leaf buffer
# takes the size that brings its registers nearest the common mean, and a
# clock gate may only grow, since the slew repair sized it for its load.
set trim_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set trim_gates   {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
estimate_parasitics -placement
set total 0.0
set count 0
foreach entry $trunk_sink_data {
  set registers [lindex $entry 1]
  set total [expr {$total + [trunk_mean $registers] * [llength $registers]}]
  incr count [llength $registers]
}
set target [expr {$total / $count}]
set trimmed 0
foreach entry $trunk_sink_data lead $::trunk_lead {
  lassign $entry sink registers
  set inst [$sink getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set best $master
  set aim [expr {$target - $lead}]
  set best_error [expr {abs([trunk_mean $registers] - $aim)}]
  if {$best_error < 3.0} continue
  if {[string match ICG* $master]} {
    set candidates [lrange $trim_gates [expr {max(0, [lsearch -exact $trim_gates $master])}] end]
  } else {
    set candidates $trim_buffers
  }
  foreach candidate $candidates {
    if {$candidate eq $master} continue
    replace_cell $name $candidate
    set error [expr {abs([trunk_mean $registers] - $aim)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  replace_cell $name $best
  if {$best ne $master} { incr trimmed }
}
puts "Trunk: $trimmed sinks resized to trim their arrival"

# Stages left without a sink at the end of a chain go
dict for {tap stages} $::trunk_stage_nets {
  foreach stage [lsort -integer -decreasing [dict keys $stages]] {
    if {$stage == 0} break
    set net [dict get $stages $stage]
    if {[llength [$net getITerms]] > 1} break
    set inst [[trunk_driver $net] getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------
# The nets above the leaves, the trunk's and those inside the gated
# branches, are routed on M5 to M7 at double spacing. The leaf nets, which
# reach the register pins, stay on the signal layers.
#
# The rule keeps each layer's own width. The kit's width table allows
# 0.024 and then 0.12 um on M5, and 0.032 and then 0.16 um on M6 and M7,
# and every layer is rectangle-only: route_8's rule of double width (0.048
# and 0.064 um) left 3,470 of its 3,977 violations after detailed routing's
# pass 3 as "Rect Only" on M5, where the wide wire meets a via of the
# single width, against none in route_7. The placement estimate and the
# slew repair of the tree stage use single-width wire already.
create_ndr -name clock_trunk -width {M5 0.024 M6 0.032 M7 0.032} -spacing {M5 0.048 M6 0.064 M7 0.064}
set_routing_layers -clock M5-M7
set trunk_ndr_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [trunk_is_register [$iterm getInst]]} { set leaf 1; break }
  }
  if {$leaf || [trunk_driver $net] eq ""} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_ndr_nets
}
puts "Trunk: $trunk_ndr_nets nets above the leaves on M5 to M7 at double spacing"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers into their window around the mean arrival
# ----------------------------------------------------------------------------
source flow/clock_ports.tcl

# ----------------------------------------------------------------------------
# Balance ctrl_clk to clk
# ----------------------------------------------------------------------------
# The ctrl_clk tree is two levels deep and arrives far ahead of the clk
# tree, which hold repair would pay for on every path between the domains.
# Its pin drives a chain of the trunk's buffer, each stage driving a wire
# of about a trunk stage's length, so that the added delay scales with the
# corner as clk's trunk does. In route_7 a chain of 12 BUFx4 without wire
# put ctrl_clk 24.1 ps after clk at SS and 13.7 ps before it at FF. Stages
# are added while they bring the two means closer at both corners.
set port_net [[$block findBTerm ctrl_clk] getNet]
set pin_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
# The stages alternate between the pin and a point 40 um towards the side
# of the core without macros, so that legalization leaves their wires as
# measured (route_7's south macro row ends at 143.9 um, west of the pin).
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set chain_y [expr {[$core yMin] / double($units) + 1.0}]
set chain_side [expr {$chain_x + 40.0 < [$core xMax] / double($units) - 2.0 ? 40.0 : -40.0}]
proc ctrl_clk_offsets {} {
  lmap corner $::env(CORNERS) {
    expr {[mean_clock_arrival ctrl_clk $corner] - [mean_clock_arrival clk $corner]}
  }
}
set offsets [ctrl_clk_offsets]
set step {}
for {set count 0} {$count < 24} {incr count} {
  puts [format "Clock: ctrl_clk mean less clk mean %s ps (%s) after %d chain stages" \
    [join [lmap offset $offsets { format %+.1f $offset }] " "] $::env(CORNERS) $count]
  # Stop where one more stage, as long as the last, would not help
  if {[llength $step]} {
    set now  [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    set next [tcl::mathfunc::max {*}[lmap offset $offsets delay $step { expr {abs($offset + $delay)} }]]
    if {$next >= $now} break
  }
  set x [expr {$chain_x + ($count % 2 ? $chain_side : 0.0)}]
  set y [expr {$chain_y + 1.08 * (($count / 2) % 4)}]
  set buffer ctrl_clk_stage_$count
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net [$port_net getName] -location [list $x $y] \
    -buffer_name $buffer
  # Every net along the chain is a clock net
  set net $port_net
  while {1} {
    set stage ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ctrl_clk_stage_* [[$iterm getInst] getName]]} { set stage [$iterm getInst] }
    }
    if {$stage eq ""} break
    set net [[$stage findITerm Y] getNet]
    $net setSigType CLOCK
  }
  estimate_parasitics -placement
  set next [ctrl_clk_offsets]
  set step [lmap offset $offsets later $next { expr {$later - $offset} }]
  set offsets $next
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source flow/hold_cells.tcl
hold_cells_repair repair_timing_helper
source flow/port_hold.tcl
port_hold_repair placement cts
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
