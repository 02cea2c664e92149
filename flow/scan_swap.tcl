# ============================================================================
# scan_swap.tcl
# Replace flops by SDFH scan flops
# ============================================================================

set db [ord::get_db]
set block [ord::get_db_block]

# The reset synchronizer's own two stages stay plain flops, since a scan
# chain through them would put a clocked path on an asynchronous input.
set keep_patterns {*.sync_meta$* *.sync_out$* */sync_meta$* */sync_out$*}

set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $keep_patterns { string match $pattern $name }] 1] >= 0} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst

  # Until the chains are stitched, each flop shifts its own output. The new
  # flop joins the module of the old one, which the unit regions go by.
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL"} { $module addInst $scan }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
puts "Scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept"
foreach name $plain {
  puts "Scan swap: not a scan flop: $name"
}
if {[llength $plain] != [llength $kept]} {
  error "scan swap left [expr {[llength $plain] - [llength $kept]}] flops without scan"
}
