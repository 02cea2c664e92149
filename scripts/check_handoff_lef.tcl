# ============================================================================
# check_handoff_lef.tcl
# Abstract LEF against the final database's pins and outline
# ============================================================================

read_db $::env(CHECK_DB)
read_lef -library $::env(CHECK_LEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc microns {value} {
  global units
  format %.3f [expr {double($value) / $units}]
}

proc box_text {layer box} {
  return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster [$block getName]]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  puts "FAIL the LEF has no macro [$block getName]"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "die origin [microns [$die xMin]] [microns [$die yMin]], the abstract assumes 0 0"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [microns [$master getWidth]] x [microns [$master getHeight]], die [microns [$die dx]] x [microns [$die dy]]"
}
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], expected BLOCK"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each port of the database is a pin of the abstract with the same use,
# direction and shapes, and the abstract has no other pin.
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin in the LEF"
    continue
  }
  incr checked
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fail "$name use [$mterm getSigType], database [$bterm getSigType]"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "$name direction [$mterm getIoType], database [$bterm getIoType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend written [box_text [[$box getTechLayer] getName] $box]
    }
  }
  set expected [lsort $expected]
  set written [lsort $written]
  if {$expected ne $written} {
    set missing [lmap shape $expected { if {$shape in $written} continue; set shape }]
    set extra [lmap shape $written { if {$shape in $expected} continue; set shape }]
    fail "$name shapes differ; database only: [lrange $missing 0 3]; LEF only: [lrange $extra 0 3]"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "LEF pin [$mterm getName] is no port of the database"
  }
}
puts "Pins: $checked of [llength [$block getBTerms]] ports compared"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Signal wires reach M7 and the supply straps M9, the layer of the supply
# pins, so every routing layer up to that one must be blocked by one
# rectangle that holds the extent of all the block's shapes.
set top 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {!$top} { fail "the database has no supply pin" }

set extent [$block getBBox]
puts "Extent of the block: [box_text all $extent]"
set blocked {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$obstruction xMin] <= [$extent xMin] && [$obstruction yMin] <= [$extent yMin]
      && [$obstruction xMax] >= [$extent xMax] && [$obstruction yMax] >= [$extent yMax]} {
    dict set blocked [$layer getName] 1
  }
}
set layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} continue
  incr layers
  if {![dict exists $blocked [$layer getName]]} {
    fail "[$layer getName] is not blocked over the block's extent"
  }
}
puts "Obstructions: $layers routing layers up to the supply pins compared"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_handoff_lef: FAIL, $failures differences"
  exit 1
}
puts "check_handoff_lef: PASS"
