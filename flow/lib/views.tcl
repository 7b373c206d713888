# ============================================================================
# views.tcl : block abstract and one-corner timing view
# ============================================================================
# Environment: VIEW_ODB, VIEW_SDC, VIEW_LIBS, VIEW_CORNER, VIEW_DIR,
# PLATFORM_DIR, and VIEW_SPEF for a routed block. One corner a session: with
# several loaded, every view would take the slow corner's clock-to-output.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner ne "typ"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The bloated abstract covers every layer the block uses. In the lane's, two
# holes are cut so that the parent's clock can land: TopMetal1 holds only the supply
# straps, which stand in the abstract as pins, so its cover goes; and the
# Metal5 cover leaves out exactly the clock pin's pad, which takes the
# parent's via from above.
set lef $::env(VIEW_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef
if {$name ne "harq_lane"} {
  exit 0
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pad ""
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
  }
}
lassign $pad px0 py0 px1 py1 pad_layer
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "TopMetal1"} {
      continue
    }
  } elseif {$section eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$layer eq "TopMetal1"} {
      continue
    }
    if {$layer eq $pad_layer} {
      set a [expr {$px0 / $dbu}]
      set b [expr {$py0 / $dbu}]
      set c [expr {$px1 / $dbu}]
      set d [expr {$py1 / $dbu}]
      foreach rect [list [list $x0 $y0 $a $y1] [list $c $y0 $x1 $y1] [list $a $y0 $c $b] [list $a $d $c $y1]] {
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      continue
    }
  }
  lappend kept $line
}
set handle [open $lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
