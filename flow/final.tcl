# ============================================================================
# final.tcl
# Layer resistance and dead driver sweep before the final database
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Dead drivers
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, and the flow buffers that tie at the port.
# The scan stitch moves each port to its AND gate after placement, which
# leaves the buffer driving a net that nothing reads; write_verilog then
# names that net after the port, and the netlist shows two drivers. Ties,
# and buffers and inverters on a tie, whose output reaches no pin or port
# are removed here, their wires with them, and the gaps filled. The dummy
# loads of the clock tree are left alone.
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc unread {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

set removed [dict create]
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master]} continue
    set output [output_iterm $inst]
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net ne "NULL" && ![unread $net]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {![string match TIE* $master] && !([llength $inputs] == 1 && [driven_by_tie [lindex $inputs 0]])} continue
    dict incr removed $master
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
    }
    set found 1
  }
}
dict for {master count} $removed {
  puts "Final: removed $count $master without a reader"
}
# FILL_CELLS belongs to the route stage only, so the gaps are filled with
# the filler and decap masters that the route stage's fill put in.
if {[dict size $removed]} {
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} { dict set fillers $master 1 }
  }
  if {![dict size $fillers]} {
    error "Final: no filler or decap cell in the routed database to fill the gaps with"
  }
  filler_placement [dict keys $fillers]
  global_connect
}

# ----------------------------------------------------------------------------
# Threshold-voltage ECO
# ----------------------------------------------------------------------------
# Setup paths still under the target on the extracted layout get SLVT
# twins of their cells, with no change to placement or wires.
source flow/vt_swap.tcl
