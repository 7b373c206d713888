# ============================================================================
# antenna.tcl : diodes at the input ports of a hardened block
# ============================================================================

# The block's abstract carries no antenna values, so the parent's wires to
# an input pin would charge the gates behind it unseen. Each input port
# gets a diode beside its first load, before global routing.
proc add_port_diodes {diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set diode_pin [lindex [$master getMTerms] 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin $mterm
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        break
      }
    }
    if {$load eq ""} {
      continue
    }
    set diode [odb::dbInst_create $block $master "port_diode_[$bterm getId]"]
    lassign [$load getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm [$diode_pin getName]] connect $net
    incr count
  }
  global_connect
  detailed_placement
  utl::info FLW 9401 "$count port diodes added."
}
