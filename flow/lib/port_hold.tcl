# ============================================================================
# port_hold.tcl : hold repair margin at the lane ports
# ============================================================================
# The min port budgets carry the flat hold margin already, so at the ports
# the repair keeps only port_margin, not its full margin. Each min port delay
# is moved by the difference, in the flow's constraints only.

proc port_hold_margin {repair_margin port_margin} {
  set offset [expr {$repair_margin - $port_margin}]
  close [file tempfile file port_hold.sdc]
  write_sdc $file
  set handle [open $file]
  set count 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^(set_(?:input|output)_delay) (\S+) (.* -min .*)$} $line -> command value rest]} {
      continue
    }
    regsub { -add_delay} $rest {} rest
    eval $command [expr {$value + $offset}] $rest
    incr count
  }
  close $handle
  file delete $file
  if {!$count} {
    utl::error FLW 9340 "No min port delay found to move."
  }
  utl::info FLW 9341 [format "%d min port delays moved by %.3f ns for the repair." $count $offset]
}
