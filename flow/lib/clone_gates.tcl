# ============================================================================
# clone_gates.tcl : clock gates cloned into their registers' clusters
# ============================================================================
# The tree builder balances nothing behind a clock gate, so a gate that
# drives twenty registers puts its own subtree under the tree's leaf level
# and takes its clock well before the registers behind it. Each gate is
# therefore split into clones that drive one leaf cluster each, and every
# clone's clock pin becomes a sink of the one balanced tree.
# Registers behind a gate: the gate's output drives a leaf buffer, which
# drives the registers (see behind_gate). Clusters come from halving the
# registers along the longer side of their bounding box, and each cut falls
# after a whole number of full clusters, so that a gate of n registers gets
# ceil(n / size) clusters, all full but one, as long as each spans no more
# than span (half perimeter, in um). A cluster of no more than size
# registers that spans more is halved at its middle.

proc gate_clusters {loads size span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $size && $dx + $dy <= $span} {
    return [list $loads]
  }
  if {$count == 1} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set groups [expr {int(ceil($count / double($size)))}]
  if {$groups > 1} {
    set half [expr {int(ceil($groups / 2.0)) * $size}]
  } else {
    set half [expr {$count / 2}]
  }
  return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [gate_clusters [lrange $sorted $half end] $size $span]]
}

proc clone_clock_gates {master_name size span} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend gates $inst
    }
  }
  set clones 0
  set moved 0
  # The tree builder drops one of two sinks at the same point: two clones
  # whose clusters had the same centre left one clone's clock pin open
  # (run top-f16). A clone that lands on a taken point moves one site east.
  set taken [dict create]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set location [[$iterm getInst] getLocation]
          lassign $location x y
        }
        lappend loads [list $iterm $x $y]
      }
    }
    if {![llength $loads]} {
      continue
    }
    set index 0
    foreach cluster [gate_clusters $loads $size $span] {
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {round($sum_x / double([llength $cluster]))}]
      set y [expr {round($sum_y / double([llength $cluster]))}]
      while {[dict exists $taken $x,$y]} {
        incr x $step
      }
      dict set taken $x,$y 1
      if {$index == 0} {
        set clone $gate
        set clone_net $net
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        foreach pin {CLK GATE SCE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$net getName]_clone$index"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        incr clones
      }

      # A gate of size 1 gave 165 ps of slew into eight registers at the
      # typical corner (150 allowed, run lane-s7), so every clone drives its
      # cluster through a leaf buffer.
      set leaf [odb::dbInst_create $block $leaf_master "[$clone getName]_leaf"]
      set leaf_net [odb::dbNet_create $block "[$clone_net getName]_leaf"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $clone_net
      [$leaf findITerm X] connect $leaf_net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      $leaf setSourceType NETLIST
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr moved
      incr index
    }
  }
  utl::info FLW 9320 "[llength $gates] clock gates split into $moved, each beside its registers ($clones clones)."
  return $clones
}

# True when the net is driven by a gate, or by the leaf buffer of a gate.
proc behind_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return 1
    }
    set input [[$iterm getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every register and clock gate keeps its clock pin on a net once the tree
# is built; the builder has dropped a sink without a message (run top-f16).
proc check_clock_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 9321 "[llength $open] clock pins are open after the tree: [lrange $open 0 4]"
  }
  utl::info FLW 9322 "Every clock pin is on a net after the tree."
}
