# ============================================================================
# snapshot.tcl : outline, macros, cells and signal pins as boxes
# ============================================================================
# Environment: SNAPSHOT_ODB, SNAPSHOT_BOXES (written: kind x0 y0 x1 y1 in um).

read_db $::env(SNAPSHOT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SNAPSHOT_BOXES) w]

proc emit {kind box} {
  upvar out out dbu dbu
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

emit die [$block getDieArea]
emit core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  emit blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {![$master isFiller]} {
    emit cell [$inst getBBox]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          emit clock $box
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit pin $box
    }
  }
}
close $out
