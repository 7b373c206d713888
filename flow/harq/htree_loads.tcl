# ============================================================================
# htree_loads.tcl : wire capacitance of the drawn H-tree nets
# ============================================================================

# The H-tree's nets are special, so neither router nor estimator sees their
# wires. Each net's wire capacitance is given to the timer from the drawn
# shapes and the layers' unit capacitance; the few ohms of the wide top
# metal are left out.
proc set_htree_loads {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set capacitance 0.0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer  [$box getTechLayer]
        set width  [expr {min([$box getDX], [$box getDY]) / $dbu}]
        set length [expr {max([$box getDX], [$box getDY]) / $dbu}]
        set capacitance [expr {$capacitance + $length * ($width * [$layer getCapacitance] + 2 * [$layer getEdgeCapacitance])}]
      }
    }
    set_load $capacitance [get_nets [$net getName]]
    utl::info FLW 9505 [format "%s: %.3f pF of wire" [$net getName] $capacitance]
  }
}
