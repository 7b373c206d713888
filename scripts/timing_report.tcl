# ============================================================================
# timing_report.tcl : flat timing figures for the timing report
# ============================================================================
# sta -no_init -exit scripts/timing_report.tcl, one session a step, mode and
# corner. Step lane links the lane alone and writes its port budgets as the
# timer resolved them from REPORT_LANE_SDC. Step flat times the block flat
# from REPORT_NETLISTS with REPORT_SDC, REPORT_SPEF (top) and
# REPORT_INSTANCE_SPEF (read under every lane instance), and takes the lane
# budgets from REPORT_LANE_DATA. Both write REPORT_DATA, one record a line.

set path_cap 1000000
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc env_value {name} {
  return [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}
proc need_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL  $name: '$path' is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set step [env_value REPORT_STEP]
set needed(lane) {REPORT_LANE_SDC}
set needed(flat) {REPORT_CORNER REPORT_SDC REPORT_TOP REPORT_SPEF REPORT_INSTANCE_SPEF REPORT_LANE_DATA}
if {![info exists needed($step)]} {
  puts "FAIL  REPORT_STEP is '$step', not lane or flat"
  exit 1
}
foreach name [concat {REPORT_MODE REPORT_LIBS REPORT_NETLISTS REPORT_LANE REPORT_DATA REPORT_RUN} $needed($step)] {
  if {[env_value $name] eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
  if {[regexp {_(SDC|SPEF|DATA)$} $name] && $name ne "REPORT_DATA"} {
    need_file $name [env_value $name]
  }
}
set mode [env_value REPORT_MODE]
set corner [expr {$step eq "lane" ? "lane" : [env_value REPORT_CORNER]}]
set lane_cell [env_value REPORT_LANE]
set data_file [env_value REPORT_DATA]
foreach lib [env_value REPORT_LIBS] {
  need_file REPORT_LIBS $lib
}
foreach netlist [env_value REPORT_NETLISTS] {
  need_file REPORT_NETLISTS $netlist
}
if {![file isdirectory [file dirname $data_file]]} {
  puts "FAIL  REPORT_DATA: folder [file dirname $data_file] is missing"
  exit 1
}

set records {}
proc record {args} {
  lappend ::records [join $args "\t"]
}
proc write_records {} {
  record end [llength $::records]
  set handle [open $::data_file w]
  puts $handle [join $::records "\n"]
  close $handle
  puts "wrote [llength $::records] records to $::data_file"
}
record session $mode $corner [env_value REPORT_RUN]

foreach lib [env_value REPORT_LIBS] {
  read_liberty $lib
}
foreach netlist [env_value REPORT_NETLISTS] {
  read_verilog $netlist
}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Lane budgets
# ----------------------------------------------------------------------------
if {$step eq "lane"} {
  link_design $lane_cell
  read_sdc [env_value REPORT_LANE_SDC]
  set written_sdc [file rootname $data_file].sdc
  write_sdc -digits 4 $written_sdc

  set handle [open $written_sdc]
  set lane_sdc [split [read $handle] "\n"]
  close $handle
  foreach line $lane_sdc {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+) } $line -> clock period]} {
      dict set lane_clocks $clock period $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value clock]} {
      dict set lane_clocks $clock $side $value
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
      record lane_case $port $value
    } elseif {[regexp {^set_(input|output)_delay} $line]} {
      if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay( -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]$} \
              $line -> direction value clock side reference port]} {
        fail "lane constraints: unparsed line in the written SDC: $line"
        continue
      }
      dict set lane_budgets $port [list $direction $clock] $side $value
    }
  }
  if {![info exists lane_clocks] || ![info exists lane_budgets]} {
    puts "FAIL  lane constraints: no clock or no port delay in $written_sdc"
    exit 1
  }
  dict for {clock figures} $lane_clocks {
    foreach key {period setup hold} {
      if {![dict exists $figures $key]} {
        fail "lane constraints: clock $clock has no $key figure"
        dict set lane_clocks $clock $key 0.0
      }
    }
    set figures [dict get $lane_clocks $clock]
    record lane_clock $clock [dict get $figures period] [dict get $figures setup] [dict get $figures hold]
  }
  dict for {port sides} $lane_budgets {
    dict for {key values} $sides {
      foreach side {max min} {
        if {![dict exists $values $side]} {
          fail "lane constraints: $port has no $side delay"
          dict set lane_budgets $port $key $side 0.0
        }
      }
      set values [dict get $lane_budgets $port $key]
      record lane_budget $port {*}$key [dict get $values max] [dict get $values min]
    }
  }
  write_records
  if {$failures} {
    exit 1
  }
  puts "PASS  timing report session: lane budgets, $mode"
  exit 0
}

# The lane step's records, taken over whole so that each flat session's
# file holds the budgets it was read against
set handle [open [env_value REPORT_LANE_DATA]]
set lane_lines [split [string trim [read $handle]] "\n"]
close $handle
if {![string match "end\t*" [lindex $lane_lines end]]} {
  puts "FAIL  REPORT_LANE_DATA: [env_value REPORT_LANE_DATA] has no end record"
  exit 1
}
foreach line $lane_lines {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    lane_clock {
      lassign $fields kind clock period setup hold
      dict set lane_clocks $clock [dict create period $period setup $setup hold $hold]
      lappend records $line
    }
    lane_budget {
      lassign $fields kind port direction clock max min
      dict set lane_budgets $port [list $direction $clock] [dict create max $max min $min]
      lappend records $line
    }
    lane_case {
      lappend records $line
    }
    session - end {}
    default {
      puts "FAIL  REPORT_LANE_DATA: unparsed line '$line'"
      exit 1
    }
  }
}
if {![info exists lane_clocks] || ![info exists lane_budgets]} {
  puts "FAIL  REPORT_LANE_DATA: no clock or no port budget"
  exit 1
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
set top [env_value REPORT_TOP]
link_design $top
read_sdc [env_value REPORT_SDC]
read_spef [env_value REPORT_SPEF]

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $lane_cell} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort $lanes]
if {![llength $lanes]} {
  puts "FAIL  flat design: no instance of $lane_cell in $top"
  exit 1
}
foreach lane $lanes {
  read_spef -path $lane [env_value REPORT_INSTANCE_SPEF]
}
record lanes {*}$lanes

if {![sta::crpr_enabled]} {
  fail "clock reconvergence pessimism removal is off"
}

# Every driver must be annotated, except those that drive no load (spares
# and the trees' dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated -1
set partial -1
set loaded {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set net [expr {[llength $pin] ? [$pin net] : "NULL"}]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
}
if {$unannotated < 0 || $partial < 0} {
  fail "parasitics: annotation report not parsed"
} elseif {$partial > 0} {
  fail "parasitics: $partial partially annotated drivers"
} elseif {[llength $loaded]} {
  fail "parasitics: [llength $loaded] unannotated drivers with loads, first [lindex $loaded 0]"
}
record annotation $unannotated [llength $loaded]

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
set cell_names {}
set cell_objects {}
foreach parent [concat [list ""] $lanes] {
  set pattern [expr {$parent eq "" ? "*" : "$parent/*"}]
  foreach cell [get_cells $pattern] {
    lappend cell_names [get_full_name $cell]
    lappend cell_objects $cell
  }
}
proc cells_matching {pattern} {
  set found {}
  foreach index [lsearch -all -regexp $::cell_names $pattern] {
    lappend found [lindex $::cell_objects $index]
  }
  return $found
}

proc lane_pins {lanes pattern direction} {
  set found {}
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      set port [string range [get_full_name $pin] [string length $lane/] end]
      if {[regexp $pattern $port] && [get_property $pin direction] eq $direction} {
        lappend found $pin
      }
    }
  }
  return $found
}
set link_inputs {^(cl_|xb_|rq_)}
set link_outputs {^(cl_|xb_|rs_)}

# Last stage of every reset synchronizer, at both levels
set last_stage {}
foreach position [lsearch -all -regexp $cell_names {(^|/|\.)u_\w*reset\w*\.stage(\[\d+\])?\$}] {
  regexp {^(.*\.stage)(?:\[(\d+)\])?\$} [lindex $cell_names $position] -> prefix index
  set index [expr {$index eq "" ? 0 : $index}]
  if {![dict exists $last_stage $prefix] || $index > [lindex [dict get $last_stage $prefix] 0]} {
    dict set last_stage $prefix [list $index $position]
  }
}
set synchronizer_outputs {}
dict for {prefix entry} $last_stage {
  lappend synchronizer_outputs [lindex $cell_objects [lindex $entry 1]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
proc short_name {pin} {
  return [regsub -all {\$_[A-Za-z0-9_]+} [get_full_name $pin] ""]
}

# The worst path to each endpoint. A count at the cap means paths were left
# out, which fails the session.
proc endpoint_paths {delay arguments} {
  if {[catch {find_timing_paths -path_delay $delay -group_path_count $::path_cap -endpoint_path_count 1 \
                 -unique_paths_to_endpoint {*}$arguments} ends]} {
    fail "path search ($delay): $ends"
    return {}
  }
  if {[llength $ends] >= $::path_cap} {
    fail "path search ($delay): cap of $::path_cap paths reached"
  }
  return $ends
}

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc end_fields {ends} {
  set worst [worst_end $ends]
  if {$worst eq ""} {
    return [list 0 - - - -]
  }
  return [list [llength $ends] [format %.4f [sta::time_sta_ui [$worst slack]]] \
            [short_name [[[$worst path] start_path] pin]] [short_name [$worst pin]] [$worst check_role]]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set demapper_inputs [get_ports {dm_valid dm_llr* dm_tag* dm_first dm_last}]
set scan_inputs [get_pins -hierarchical */SCD]
set classes [list \
  dm_inputs     [list -from $demapper_inputs] \
  dm_ready      [list -to [get_ports dm_ready]] \
  lane_to_band  [list -through [lane_pins $lanes $link_outputs output]] \
  band_to_lane  [list -through [lane_pins $lanes $link_inputs input]] \
  rd_req        [list -from [get_ports {rd_req_valid rd_req_addr*}]] \
  rd_outputs    [list -to [get_ports {rd_resp_* rd_req_ready}]] \
  done          [list -to [get_ports done_*]] \
  ring_inputs   [list -from [get_ports ring_in_*]] \
  ring_outputs  [list -to [get_ports ring_out_*]] \
  ring_lanes    [list -through [concat [lane_pins $lanes {^ring_in_} input] [lane_pins $lanes {^ring_out_} output]]] \
  scan_inputs   [list -from [get_ports scan_in*]] \
  scan_outputs  [list -to [get_ports scan_out*]] \
  scan_chain    [list -from [all_registers] -to $scan_inputs] \
  rst_n         [list -from [get_ports rst_n]] \
  ring_rst_n    [list -from [get_ports ring_rst_n]] \
  synchronizers [list -from $synchronizer_outputs] \
  asynchronous  [list -path_group asynchronous] \
]
record synchronizers {*}[lmap cell $synchronizer_outputs {short_name $cell}]

foreach {key arguments} $classes {
  foreach delay {max min} {
    set fields [end_fields [endpoint_paths $delay $arguments]]
    record class $key $delay {*}$fields
    if {[lindex $fields 0] == 0} {
      fail "class $key ($delay): no path"
    }
  }
}

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------
# One register stage a row, from the pins to the issue registers, through
# the lanes' request registers, SRAM read, DOUT and output registers, back
# to the response pin registers and out.
proc lane_cells {lane pattern} {
  return [cells_matching "^$lane/$pattern"]
}
set request_buffer [cells_matching {^u_readout\.(g_buffer\[\d+\]\.slot_addr|occupancy|read_slot|write_slot|busy)}]
set issue_registers [cells_matching {^u_readout\.g_issue\[\d+\]\.}]
set stages [list \
  request_inputs band [list -from [get_ports {rd_req_valid rd_req_addr*}]] \
  request_buffer band [list -from $request_buffer -to $issue_registers] \
]
foreach lane $lanes {
  set memories [lane_cells $lane {g_macro\[\d+\]\.u_rmw\.u_sram\.u_mem$}]
  set dout [lane_cells $lane {g_macro\[\d+\]\.u_rmw\.dout_[ab]\[}]
  set request [lane_cells $lane {u_readout\.(r1_valid|r1_macro|read_row)}]
  set output [lane_cells $lane {u_readout\.(rs_data|rs_valid|u_output_gate)}]
  lappend stages \
    issue_to_lane $lane [list -through [lane_pins [list $lane] {^rq_} input]] \
    lane_request $lane [list -from $request] \
    sram_read $lane [list -from $memories -to $dout] \
    lane_output $lane [list -to $output] \
    response $lane [list -through [lane_pins [list $lane] {^rs_} output]]
}
lappend stages response_outputs band [list -to [get_ports rd_resp_*]]

foreach {key place arguments} $stages {
  set fields [end_fields [endpoint_paths max $arguments]]
  record stage $key $place {*}$fields
  if {[lindex $fields 0] == 0} {
    fail "read path stage $key ($place): no path"
  }
}

# ----------------------------------------------------------------------------
# Lane clock
# ----------------------------------------------------------------------------
# Mean late and early clock arrival at each lane's registers, the reference
# of the lane's port budgets. Clock gates and SRAMs are left out, as the
# budgets' reference leaves them out.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set lane [lindex [split $name /] 0]
  if {[lsearch -exact $lanes $lane] < 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    lappend late($lane,[get_name $clock]) [get_property $pin arrival_max_rise]
    lappend early($lane,[get_name $clock]) [get_property $pin arrival_min_rise]
  }
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach lane $lanes {
  foreach clock [dict keys $lane_clocks] {
    if {![info exists late($lane,$clock)]} {
      fail "lane clock: no register of $lane on $clock"
      continue
    }
    set lane_late($lane,$clock) [mean $late($lane,$clock)]
    set lane_early($lane,$clock) [mean $early($lane,$clock)]
    record lane_reference $lane $clock [llength $late($lane,$clock)] \
      [format %.4f $lane_late($lane,$clock)] [format %.4f $lane_early($lane,$clock)]
  }
}

# ----------------------------------------------------------------------------
# Lane port budgets as seen flat
# ----------------------------------------------------------------------------
# An input's external delay is its arrival at the first cell behind the lane
# pin less the lane's mean clock arrival, late for max and early for min, as
# the lane's constraints take it. An output's is the delay that, set at the
# pin, gives the required time that flat timing has at the last lane cell
# ahead of the pin. For max that is the period plus the lane's late clock,
# less setup uncertainty and the required time. For min it is the lane's
# early clock plus hold uncertainty, less the earliest allowed arrival.
# An output's launch is the arrival at that last lane cell less the lane's
# clock, so that a link's wire is the next lane's input figure less it.
proc inside {pin lane} {
  return [string match "$lane/*" [get_full_name $pin]]
}
proc worst_through {delay pin} {
  if {[catch {find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1} ends]} {
    fail "path search through [get_full_name $pin]: $ends"
    return ""
  }
  return [worst_end $ends]
}
proc boundary_point {end lane direction} {
  set outside 0
  set previous ""
  foreach point [get_property $end points] {
    set here [inside [get_property $point pin] $lane]
    if {$direction eq "input" && $here && $outside} {
      return $point
    }
    if {$direction eq "output" && $previous ne "" && !$here} {
      return $previous
    }
    set outside [expr {$outside || !$here}]
    set previous [expr {$here ? $point : ""}]
  }
  return ""
}
proc pin_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    set direction [get_property $pin direction]
    if {![dict exists $lane_budgets $port]} {
      continue
    }
    set clock [lindex [dict keys [dict get $lane_budgets $port]] 0 1]
    if {![info exists lane_late($lane,$clock)]} {
      continue
    }
    set period [dict get $lane_clocks $clock period]
    set seen {}
    set launch {}
    foreach side {max min} {
      set end [worst_through $side $pin]
      if {$end eq ""} {
        lappend seen -
        lappend launch -
        continue
      }
      set point [boundary_point $end $lane $direction]
      if {$point eq ""} {
        fail "lane budget: path through [get_full_name $pin] does not cross the lane boundary"
        lappend seen -
        lappend launch -
        continue
      }
      set reference [expr {$side eq "max" ? $lane_late($lane,$clock) : $lane_early($lane,$clock)}]
      if {$direction eq "input"} {
        set arrival [pin_arrival [get_property $point pin] $side]
        if {$arrival eq ""} {
          fail "lane budget: no arrival at [get_full_name [get_property $point pin]]"
          lappend seen -
          continue
        }
        lappend seen [format %.4f [expr {$arrival - $reference}]]
      } else {
        set arrival [get_property $point arrival]
        set slack [sta::time_sta_ui [$end slack]]
        if {$side eq "max"} {
          set required [expr {$arrival + $slack}]
          set value [expr {$period + $lane_late($lane,$clock) - [dict get $lane_clocks $clock setup] - $required}]
        } else {
          set required [expr {$arrival - $slack}]
          set value [expr {$lane_early($lane,$clock) + [dict get $lane_clocks $clock hold] - $required}]
        }
        lappend seen [format %.4f $value]
        set launched [pin_arrival [get_property $point pin] $side]
        if {$launched eq ""} {
          fail "lane budget: no arrival at [get_full_name [get_property $point pin]]"
          lappend launch -
        } else {
          lappend launch [format %.4f [expr {$launched - $reference}]]
        }
      }
    }
    record lane_seen $lane $port $direction $clock {*}$seen
    if {$direction eq "output"} {
      record lane_launch $lane $port $clock {*}$launch
    }
  }
}

# ----------------------------------------------------------------------------
# Hold across the boundary
# ----------------------------------------------------------------------------
# The worst hold path to each endpoint of every lane's link, both ways, with
# the hold cells on it and their delay: repair names its buffers hold*, and
# every delay cell counts.
proc hold_cells {end} {
  set found {}
  set delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[string match hold* [lindex [split $name /] end]] || [string match *dlygate* [get_property $cell ref_name]]} {
        dict set found $name $cell
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
          set delay [expr {$delay + [get_property $point arrival] - [get_property $previous arrival]}]
        }
      }
    }
    set previous $point
  }
  return [list $found $delay]
}

# Path ends live only until the next search, so each one is read at once.
proc link_hold {with_cells} {
  set result {}
  foreach lane $::lanes {
    foreach {direction pattern pin_direction} [list lane_to_band $::link_outputs output band_to_lane $::link_inputs input] {
      foreach end [endpoint_paths min [list -through [lane_pins [list $lane] $pattern $pin_direction]]] {
        set key [list $direction $lane [short_name [$end pin]]]
        set figures [list [sta::time_sta_ui [$end slack]] [short_name [[[$end path] start_path] pin]]]
        if {$with_cells} {
          set counts {band 0 lane 0}
          lassign [hold_cells $end] cells delay
          dict for {name cell} $cells {
            dict incr counts [expr {[lsearch -exact $::lanes [lindex [split $name /] 0]] >= 0 ? "lane" : "band"}]
            dict set ::used_cells $name [list $direction [get_property $cell ref_name] \
                                           [get_property [get_lib_cells -of_objects $cell] area]]
          }
          lappend figures [dict get $counts band] [dict get $counts lane] [format %.4f $delay]
        }
        dict set result $key $figures
      }
    }
  }
  return $result
}

set used_cells {}
set hold [link_hold 1]
dict for {name figures} $used_cells {
  record hold_cell $name {*}$figures
}

# Hold cells in each netlist, for the share that the link took
set level_count {}
set level_area {}
foreach name $cell_names cell $cell_objects {
  set level [lindex [split $name /] 0]
  set level [expr {[lsearch -exact $lanes $level] >= 0 ? $level : "band"}]
  if {![string match hold* [lindex [split $name /] end]] && ![string match *dlygate* [get_property $cell ref_name]]} {
    continue
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  dict incr level_count $level
  dict set level_area $level [expr {([dict exists $level_area $level] ? [dict get $level_area $level] : 0.0) + $area}]
}
foreach level [concat band $lanes] {
  if {![dict exists $level_count $level]} {
    record hold_total $level 0 0.0
  } else {
    record hold_total $level [dict get $level_count $level] [format %.2f [dict get $level_area $level]]
  }
}

# The clock tree's share of each margin: the same paths timed again with the
# clock derates at 1.0 and the data derates kept. Reconvergence pessimism
# removal already gives back the derate on the shared root and trunk, so the
# difference is the derate on the unshared branches. This changes the
# session's timing, so it comes last.
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -clock -$kind 1.0
  }
}
set nominal [link_hold 0]
dict for {key entry} $hold {
  lassign $entry slack start band_count lane_count delay
  if {![dict exists $nominal $key]} {
    fail "hold without clock derate: no path to [lindex $key 2] through [lindex $key 1]"
    continue
  }
  set without [lindex [dict get $nominal $key] 0]
  record hold {*}$key $start [format %.4f $slack] [format %.4f $without] $band_count $lane_count $delay
}
if {![dict size $hold]} {
  fail "hold across the boundary: no path through the lanes' link pins"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
write_records
if {$failures} {
  exit 1
}
puts "PASS  timing report session: $mode, $corner"
