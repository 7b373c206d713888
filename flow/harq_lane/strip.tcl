# ============================================================================
# strip.tcl : buffers that lead cross-channel nets up the strip
# ============================================================================

# The macro column blocks both vertical layers, so a net between two
# channels must run up the strip east of the column. The global router
# would rather overflow straight across a macro than take a detour far
# outside the net's box (57 to 74 nets overflowed so, clock tree branches
# among them). Each net from one channel to loads in another therefore
# gets two buffers in the strip: one at the mouth of its own channel that
# drives the run up the strip, and one at the mouth of the loads' channel
# that drives them. With the first alone, clock branches reached their far
# registers at 278 ps of slew (typical), and with the second alone, gates
# of size 1 drove the run at 3.5 ns.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set strip_x 758.0

# Channels by height: 0 the port band, 1 the shared channel, 2 the north
# channel; cells in the strip itself need no help.
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend column [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set column_east [expr {[$box xMax] / $dbu}]
  }
}
set column [lsort -real -index 0 $column]
set south_y  [lindex $column 0 0]
set shared_0 [lindex $column 1 1]
set shared_1 [lindex $column 2 0]
set north_y  [lindex $column 3 1]
set mouths [list [expr {$south_y - 6.0}] [expr {$shared_0 + 6.0}] [expr {$shared_1 - 6.0}] [expr {$north_y + 6.0}]]

proc strip_channel {x y} {
  upvar column_east east south_y s0 shared_0 s1 shared_1 s2 north_y s3
  if {$x >= $east} {
    return ""
  }
  if {$y <= $s0 + 1.0} {
    return 0
  } elseif {$y >= $s1 - 1.0 && $y <= $s2 + 1.0} {
    return 1
  } elseif {$y >= $s3 - 1.0} {
    return 2
  }
  return ""
}

proc strip_location {object} {
  upvar dbu dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set source ""
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [strip_channel {*}[strip_location $bterm]]
    }
  }
  foreach iterm [$net getITerms] {
    set channel [strip_channel {*}[strip_location $iterm]]
    if {[$iterm isOutputSignal]} {
      set source $channel
    } elseif {[$iterm isInputSignal] && $channel ne ""} {
      dict lappend loads $channel $iterm
    }
  }
  if {$source eq ""} {
    continue
  }
  dict for {channel pins} $loads {
    if {$channel == $source} {
      continue
    }
    set near_y [lindex $mouths [expr {$source == 0 ? 0 : $source == 2 ? 3 : $channel == 0 ? 1 : 2}]]
    set far_y [lindex $mouths [expr {$channel == 0 ? 0 : $channel == 2 ? 3 : $source == 0 ? 1 : 2}]]
    set names {}
    set master sg13g2_buf_8
    foreach pin $pins {
      lappend names [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      if {[[$pin getMTerm] getName] eq "CLK" || [string match clkbuf* [[$pin getInst] getName]]} {
        set master sg13g2_buf_16
      }
    }
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $names \
      -location [list $strip_x $far_y] -buffer_name strip_buffer_$inserted -net_name strip_net_$inserted
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set far [$iterm getInst]
      }
    }
    incr inserted
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins [get_pins [$far getName]/A] \
      -location [list $strip_x $near_y] -buffer_name strip_buffer_$inserted -net_name strip_net_$inserted
    incr inserted
  }
}
utl::info FLW 9410 "$inserted strip buffers inserted."

