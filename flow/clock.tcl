# ============================================================================
# clock.tcl
# Clock tree preparation
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um; the tree is routed on
# M5 and above, which has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of their registers. Each SRAM clock pin is taken off the tree here
# and hung after the tree on the nearest leaf net of the registers that
# share its clock.
set block [ord::get_db_block]
set ::sram_clock_peers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set peers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend peers [[$iterm getInst] getName]
    }
  }
  if {![llength $peers]} { error "SRAM [$inst getName] shares its clock with no register" }
  dict set ::sram_clock_peers [$inst getName] $peers
  $clock_pin disconnect
}
puts "Clock: [dict size $::sram_clock_peers] SRAM clock pins taken off the tree"
