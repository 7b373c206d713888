# ============================================================================
# clock_groups.tcl : SRAM skew groups and tree options
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM skew groups
# ----------------------------------------------------------------------------
# The tree builder has no skew groups, so each SRAM gets its own buffer
# beside its clock pins. That buffer drives A_CLK and B_CLK (one net) and
# the clock gates of the 64 DOUT_A and DOUT_B registers, and the tree under
# those gates is built with the rest. The buffer stands at the edge of the
# 40 um keep-out in front of the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out 40.0

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  set name [$sram getName]
  set clock_pins [list [$sram findITerm A_CLK] [$sram findITerm B_CLK]]
  set clock_net [[lindex $clock_pins 0] getNet]

  # gates of the registers that take DOUT straight from the pins
  set gates {}
  foreach pin [$sram getITerms] {
    if {![string match {[AB]_DOUT*} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$flop findITerm SCD] eq "NULL"} {
        continue
      }
      foreach driver [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict set gates [[$driver getInst] getName] [[$driver getInst] findITerm CLK]
        }
      }
    }
  }
  if {[dict size $gates] != 2} {
    utl::error FLW 9301 "$name: found [dict size $gates] DOUT clock gates, not 2."
  }

  set loads {}
  foreach pin [concat $clock_pins [dict values $gates]] {
    lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  set box [[lindex $clock_pins 0] getBBox]
  set x [expr {([$box xMin] + [[[lindex $clock_pins 1] getBBox] xMax]) / 2.0 / $dbu}]
  set y [expr {[$sram getOrient] eq "R0" ? [$box yMin] / double($dbu) - $keep_out : [$box yMax] / double($dbu) + $keep_out}]
  regexp {\[(\d+)\\?\]} $name -> index
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$clock_net getName] -load_pins $loads \
    -location [list $x $y] -buffer_name clk_sram_${index}_buffer -net_name clk_sram_$index

  # The builder skips a net on which it finds a buffer that repair inserted,
  # so the group buffer is marked as the netlist's own.
  foreach iterm [[[$sram findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setSourceType NETLIST
    }
  }
  utl::info FLW 9302 "$name: skew group buffer at ([format %.1f $x], [format %.1f $y]) drives [llength $loads] pins."
}

# ----------------------------------------------------------------------------
# Tree options
# ----------------------------------------------------------------------------
# With a buffer already on it, the builder skips the clock net altogether,
# so every clock net is listed: the clock ports' nets and each clock gate's
# output. CTS_ARGS replaces the flow's own options,
# which are repeated here.
# The skew group nets stay as they are, driven by their own buffer, so the
# SRAM pins sit two tree levels higher (less hold to buy at their inputs).
set clock_nets {}
foreach inst [$block getInsts] {
  foreach pin {CLK A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match clk_sram_* [[$iterm getNet] getName]]} {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [dict keys $clock_nets] " "]]
utl::info FLW 9303 "Tree over [dict size $clock_nets] clock nets."
