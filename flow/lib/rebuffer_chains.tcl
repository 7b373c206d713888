# ============================================================================
# rebuffer_chains.tcl : chains of rebuffer cells left by setup repair
# ============================================================================
# Setup repair can string dozens of rebuffer cells in series, each driving
# only the next, and then fail on the path it lengthened: at the top's tree
# stage, 34 of them put 3.1 ns on the path from rd_req_addr[0] into
# u_readout.busy[7]. remove_rebuffer_chains removes every rebuffer cell whose
# only load is another one, so that the next repair starts from the logic.
# remove_buffers with no argument would strip every buffer, the clock tree
# too, so it is called only with names.
proc rebuffer_chain_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [[$output getNet] getBTerms]] == 0 && [llength $loads] == 1
        && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc remove_rebuffer_chains {} {
  set names [rebuffer_chain_cells]
  utl::info FLW 9540 "[llength $names] rebuffer cells that drive only another one."
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
