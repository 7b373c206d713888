# ============================================================================
# global_route.tcl : lane boundary diodes and routing capacity
# ============================================================================
source $::env(HARQ_ROOT)/flow/lib/global_route.tcl

# ----------------------------------------------------------------------------
# Lane boundary diodes
# ----------------------------------------------------------------------------
# The lane's abstract carries no antenna values, so a top wire into a lane
# input, or out of a lane output to a top gate, can break the rule unseen.
# Each lane input gets a diode at the top row below its pin, and each gate
# that a lane drives one beside it. The H-tree's special nets are left out.
# The flow sources this file inside a procedure; lane_diode shares these.
global block master diode_pin diodes

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set band_top 0
foreach row [$block getRows] {
  if {[string match ROW_htree_* [$row getName]]} {
    continue
  }
  set band_top [expr {max($band_top, [[$row getBBox] yMax])}]
}

proc lane_diode {net x y} {
  set name "lane_diode_[incr ::diodes]"
  set diode [odb::dbInst_create $::block $::master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $::diode_pin] connect $net
}

set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "harq_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lane_diode $net [$box xMin] [expr {$band_top - [$master getHeight]}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          lane_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 9521 "$diodes lane boundary diodes added."
