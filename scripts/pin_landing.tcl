# ============================================================================
# pin_landing.tcl : cuts of the H-tree's landing on each lane clock pin
# ============================================================================
# openroad -no_init -exit scripts/pin_landing.tcl, with LANDING_ODB (the
# top's final database) in the environment.
#
# The lanes' clk pins are 2 um Metal5 pads, and the technology's MINIMUMCUT
# rule (2 cuts onto Metal5 wider than 1.4 um) asks two TopVia1 cuts of the
# via that lands on them. Sign-off's router check marks every cut of such a
# via, whatever their number, so this check counts them: each lane's clk pin
# must carry a via of the clock net from Metal5 to TopMetal1 whose centre
# lies on the pin and which has at least two TopVia1 cuts.

set required 2
if {![info exists ::env(LANDING_ODB)] || ![file readable $::env(LANDING_ODB)]} {
  puts "FAIL  LANDING_ODB is not set or not readable"
  exit 1
}
read_db $::env(LANDING_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "harq_lane"} {
    continue
  }
  incr lanes
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set best 0
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set s [odb::dbWirePathShape_shape_get $shape]
        if {![$s isVia]} {
          continue
        }
        set via [$s getVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
          continue
        }
        set box [$s getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$pin xMin] || $x > [$pin xMax] || $y < [$pin yMin] || $y > [$pin yMax]} {
          continue
        }
        set cuts 0
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "TopVia1"} {
            incr cuts
          }
        }
        set best [expr {max($best, $cuts)}]
      }
    }
  }
  set where [format "%s/clk at (%.2f, %.2f)" [$inst getName] [expr {([$pin xMin] + [$pin xMax]) / 2 / $dbu}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
  if {$best >= $required} {
    puts "PASS  $where: $best TopVia1 cuts onto the Metal5 pin"
  } else {
    puts "FAIL  $where: $best TopVia1 cuts onto the Metal5 pin, not $required"
    incr failures
  }
}
if {$lanes != 4} {
  puts "FAIL  $lanes lanes found, not 4"
  incr failures
}
if {$failures} {
  puts "FAIL  pin landing: $failures failures"
  exit 1
}
puts "PASS  pin landing: every lane clock pin takes $required or more cuts"
