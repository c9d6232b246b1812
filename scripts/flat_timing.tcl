# ============================================================================
# flat_timing.tcl
# Flat timing of mse_tx at one corner and mode
# ============================================================================
# Run from the project's root by scripts/flat_timing.sh, which starts one sta
# session for each corner and mode.
suppress_msg 1140 1212

# ============================================================================
# Settings
# ============================================================================
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set libraries  $::env(FLAT_LIBS)
set root       [setting FLAT_ROOT build/flow]
set stem       [setting FLAT_NETLIST final]
set parasitics [setting FLAT_PARASITICS spef]
set sdc_file   [setting FLAT_SDC constraints/mse_tx_$mode.sdc]
set out_dir    [setting FLAT_OUT build/flat]
set sessions   [setting FLAT_SESSIONS $corner/$mode]

# A placed netlist has no clock tree, so it is timed with ideal clocks.
set clocks [setting FLAT_CLOCKS [expr {$parasitics eq "none" ? "ideal" : "propagated"}]]

if {$parasitics ni {spef none}} {
  error "FLAT_PARASITICS is $parasitics, not spef or none"
}
if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS is $clocks, not propagated or ideal"
}

set session_dir $out_dir/$corner-$mode
file mkdir $session_dir
set failures {}
set result [dict create corner $corner mode $mode netlist $stem parasitics $parasitics clocks $clocks]

if {$parasitics eq "none" || $clocks eq "ideal"} {
  puts "ESTIMATE: parasitics $parasitics, clocks $clocks, netlists $stem.v. This is no flat sign-off."
}

# ============================================================================
# Results
# ============================================================================
proc field {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : "-"}]
}

proc format_slack {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

# Every session rewrites the summary from the results of all sessions of
# the run, so a session that ends early still shows.
proc write_summary {} {
  global out_dir sessions
  set rows {}
  set buses {}
  set basis ""
  foreach session $sessions {
    lassign [split $session /] corner mode
    set path $out_dir/$corner-$mode/result.txt
    if {![file exists $path]} {
      lappend rows [list $corner $mode "no result" - - - - ""]
      continue
    }
    set channel [open $path]
    set result [read $channel]
    close $channel

    set status [expr {[llength [dict get $result failures]] ? "FAIL" : "PASS"}]
    if {[dict get $result parasitics] eq "none" || [dict get $result clocks] eq "ideal"} {
      append status " (estimate)"
    }
    set basis "Netlists [dict get $result netlist].v, parasitics [dict get $result parasitics], clocks [dict get $result clocks]."
    lappend rows [list $corner $mode $status \
                    [format_slack [field $result setup_wns]] \
                    [format_slack [field $result setup_tns]] \
                    [format_slack [field $result hold_wns]] \
                    [field $result annotated] \
                    [join [dict get $result failures] ", "]]
    if {[dict exists $result buses]} {
      foreach bus [dict get $result buses] {
        lassign $bus prefix from to setup hold
        dict set buses [list $prefix $from $to] $session [list $setup $hold]
      }
    }
  }

  set channel [open $out_dir/summary.txt w]
  puts $channel "Flat timing of mse_tx, slack in ps"
  puts $channel $basis
  puts $channel ""
  set row_format "%-6s %-6s %-16s %10s %12s %10s %10s  %s"
  puts $channel [format $row_format Corner Mode Status "Setup WNS" "Setup TNS" "Hold WNS" Annotated Failures]
  foreach row $rows {
    puts $channel [format $row_format {*}$row]
  }

  puts $channel ""
  puts $channel "Worst slack of each bus crossing, setup / hold"
  puts $channel ""
  set line [format "%-7s %-6s %-6s" Bus From To]
  foreach session $sessions {
    append line [format "  %17s" $session]
  }
  puts $channel $line
  foreach key [lsort [dict keys $buses]] {
    set line [format "%-7s %-6s %-6s" {*}$key]
    foreach session $sessions {
      set cell -
      if {[dict exists $buses $key $session]} {
        lassign [dict get $buses $key $session] setup hold
        set cell "[format_slack $setup] / [format_slack $hold]"
      }
      append line [format "  %17s" $cell]
    }
    puts $channel $line
  }
  close $channel
}

proc finish {} {
  global result failures session_dir
  dict set result failures $failures
  set channel [open $session_dir/result.txt w]
  puts $channel $result
  close $channel
  write_summary
  if {[llength $failures]} {
    puts "FAIL flat timing: [join $failures {, }]"
    exit 1
  }
  puts "PASS flat timing"
  exit 0
}

# ============================================================================
# Net walking
# ============================================================================
proc side {pin} {
  global partitions
  set first [lindex [split [get_full_name $pin] /] 0]
  if {![$pin is_top_level_port] && $first in $partitions} {
    return [string map {u_ ""} $first]
  }
  return top
}

# Leaf pins and top ports of the flat net, through every level
proc leaf_pins {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] || [$pin is_top_level_port]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc is_loaded {net} {
  foreach pin [leaf_pins $net] {
    if {[$pin is_load]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {pin} {
  if {[$pin is_top_level_port] || [side $pin] ne "top"} {
    return 0
  }
  set cell [[$pin instance] liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc other_pin {pin direction} {
  set pins [[$pin instance] pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set candidate [$pins next]
    if {[get_property $candidate direction] eq $direction} {
      set found $candidate
    }
  }
  $pins finish
  return $found
}

# The pin where the net's signal starts, behind any top repeaters. A tie
# cell or an undriven net gives none.
proc origin {net} {
  while {1} {
    set driver ""
    foreach pin [leaf_pins $net] {
      if {[$pin is_driver]} {
        set driver $pin
      }
    }
    if {$driver eq "" || [string match TIE* [get_property [$driver instance] ref_name]]} {
      return ""
    }
    if {![is_repeater $driver]} {
      return $driver
    }
    set net [[other_pin $driver input] net]
  }
}

# The loads where the signal ends, beyond any top repeaters
proc destinations {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [leaf_pins $net] {
      if {![$pin is_load]} {
        continue
      }
      if {[is_repeater $pin]} {
        lappend pending [[other_pin $pin output] net]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  return [expr {[string is double -strict $slack] && $slack < 1e29 ? $slack : ""}]
}

# ============================================================================
# Inputs
# ============================================================================
set levels {mse_tx mse_frame mse_lane}
set missing {}
foreach path [concat $libraries [list $sdc_file]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
foreach level $levels {
  dict set netlists $level $root/$level/$stem.v
  dict set spefs    $level $root/$level/$stem.spef
  set needed [list [dict get $netlists $level]]
  if {$parasitics eq "spef"} {
    lappend needed [dict get $spefs $level]
  }
  foreach path $needed {
    if {![file readable $path]} {
      lappend missing $path
    }
  }
}
if {[llength $missing]} {
  foreach path $missing {
    puts "missing: $path"
  }
  lappend failures "missing files"
  finish
}

# ============================================================================
# Libraries and netlists
# ============================================================================
foreach library $libraries {
  read_liberty $library
}

foreach level $levels {
  read_verilog [dict get $netlists $level]
}
link_design mse_tx

set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    lappend partitions [get_name $instance]
  }
}
puts "partitions: [lsort $partitions]"

# Taps and fillers have no Liberty and no signal pins. Any other cell
# without a timing view cuts its paths silently.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      lappend black_boxes [get_full_name $instance]
      break
    }
  }
  $pins finish
}
if {[llength $black_boxes]} {
  puts "connected cells without Liberty: [llength $black_boxes], first [lindex $black_boxes 0]"
  lappend failures "cells without Liberty"
}

# ============================================================================
# Parasitics
# ============================================================================
# Each partition's SPEF names its nets as the partition's own run saw them,
# without the instance path, so it is read once for every instance.
proc read_parasitics {} {
  global spefs partitions
  read_spef [dict get $spefs mse_tx]
  foreach instance $partitions {
    set level [get_property [get_cells $instance] ref_name]
    read_spef -path $instance [dict get $spefs $level]
  }
}

# Driver pins without parasitics, by name
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report]} {
    error "unread annotation report: [string range $report 0 200]"
  }
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

set driver_count [llength [unannotated_drivers]]

proc read_or_fail {} {
  global failures
  if {[catch read_parasitics message]} {
    puts "SPEF: error $message"
    lappend failures "unread SPEF"
    finish
  }
}

if {$parasitics eq "spef"} {
  set started [clock seconds]
  read_or_fail
  puts "parasitics read in [expr {[clock seconds] - $started}] s"
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC measures port budgets from the registers' mean clock arrival, on
# propagated clocks once the tree is built.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc_file} sdc_message]
set sdc_report [sta::redirect_string_end]
foreach line [split [string trimright $sdc_report \n] \n] {
  puts "SDC: $line"
}
set sdc_warnings [regexp -all -line {^(Warning|Error)} $sdc_report]
dict set result sdc_warnings $sdc_warnings
if {$sdc_error} {
  puts "SDC: error $sdc_message"
  lappend failures "SDC error"
} elseif {$sdc_warnings} {
  lappend failures "SDC warnings"
}
puts "SDC $sdc_file read with $sdc_warnings warnings"

# The frame partition's SRAMs have a typical view only. Its own SDC gives
# them twice the derate, but the top's names only the top's SRAMs.
set frame_memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $frame_memories
set_timing_derate -late  1.10 -cell_delay $frame_memories

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so with the shift enable held high the gated registers, the
# lanes' scan outputs among them, are untimed. In shift the sessions leave
# the shift enable free instead: they time every path of shift mode, and
# the functional paths at the shift clock besides.
if {$mode eq "shift" && [llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
  puts "SDC: scan_en left free in shift, so that the clock gates pass the clock"
}

# The SDC's set_load is timed with the earlier parasitics until they are
# read again.
if {$parasitics eq "spef"} {
  read_or_fail
}

# ============================================================================
# Clock arrival by level
# ============================================================================
# The SDC's port budgets count from the register nearest the mean clock
# arrival of every register in the session, which here are the registers
# of all levels. The mean of each level's registers and the reference pin
# that the SDC chose show where that mean lies.
if {$clocks eq "propagated" && [info commands ::clock_arrival::measure] ne ""} {
  foreach clock_name {clk} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    set sums [dict create]
    dict for {pin corners} $pins {
      set first [lindex [split [get_full_name $pin] /] 0]
      set level [expr {$first in $partitions ? $first : "top"}]
      dict for {corner_name time} $corners {
        dict update sums $level entry {
          if {![info exists entry]} { set entry {0.0 0} }
          lassign $entry sum count
          set entry [list [expr {$sum + $time}] [expr {$count + 1}]]
        }
      }
    }
    dict for {level entry} $sums {
      lassign $entry sum count
      puts [format "clock arrival: %s %s mean %.1f ps over %d register corners" $name $level [sta::time_sta_ui [expr {$sum / $count}]] $count]
    }
    dict for {corner_name mean} $means {
      puts [format "clock arrival: %s all levels mean %.1f ps" $name [sta::time_sta_ui $mean]]
    }
    foreach key [array names ::clock_arrival::chosen $name,*] {
      set pin $::clock_arrival::chosen($key)
      puts "clock arrival: $name reference pin [get_full_name $pin]"
    }
  }
}

# ============================================================================
# Annotation
# ============================================================================
# A driver whose net has no load (a spare tie cell, an unused SRAM bit)
# gets no parasitics from extraction and is left out of the check.
set unannotated [unannotated_drivers]
set loaded {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [is_loaded [$pin net]]} {
    lappend loaded $name
  }
}
set annotated [format %.2f [expr {100.0 * ($driver_count - [llength $unannotated]) / $driver_count}]]
dict set result annotated "$annotated%"
puts "annotated drivers: $annotated% of $driver_count, [llength $unannotated] without parasitics, [llength $loaded] of them loaded"
if {$parasitics eq "spef" && [llength $loaded]} {
  foreach name [lrange $loaded 0 19] {
    puts "  unannotated: $name"
  }
  lappend failures "unannotated nets"
}

# ============================================================================
# Slack
# ============================================================================
# Every required time is searched before the first query. Without this,
# worst_slack and pin slacks in this OpenSTA build differ from run to run of
# the same session (90.2 or 58.4 ps setup on the placed netlists), and the
# worst path found by enumeration must agree with worst_slack.
sta::find_requireds

proc path_slack {min_max} {
  set path [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

foreach min_max {max min} {
  set enumerated [path_slack $min_max]
  set tracked [worst_slack -$min_max]
  if {$enumerated eq "" || abs($enumerated - $tracked) > 0.05} {
    puts "worst $min_max slack: worst_slack $tracked, worst path $enumerated"
    lappend failures "inconsistent $min_max slack"
  }
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
dict set result setup_wns $setup_wns
dict set result setup_tns $setup_tns
dict set result hold_wns  $hold_wns
dict set result hold_tns  $hold_tns
puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold  WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend failures "negative setup slack"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack"
}

set paths_file $session_dir/paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay max -sort_by_slack -digits 1
report_checks -path_delay min -sort_by_slack -digits 1

# ============================================================================
# Bus crossings
# ============================================================================
# Every partition port is grouped by its bus prefix and by the two sides
# that its signal joins, with top repeaters walked through. A port into a
# partition is timed at its loads inside, and a port out of one at the
# loads that it reaches at the top. A hop between partitions is taken at
# the receiving partition's input.
set bus_pattern {^(bc|blk|ct|ph|ctx|cfg|s_axis|m_axis|scan_in|scan_out|rst_n)}
set port_counts [dict create]
set worst [dict create max {} min {}]
foreach instance $partitions {
  set here [string map {u_ ""} $instance]
  foreach port [get_pins $instance/*] {
    if {![regexp $bus_pattern [get_name $port] -> prefix]} {
      continue
    }
    set prefix [string map {scan_in scan scan_out scan} $prefix]
    set net [lindex [get_nets -of_objects $port] 0]
    if {$net eq ""} {
      continue
    }
    set start [origin $net]
    if {$start eq ""} {
      continue
    }
    set from [side $start]

    set ends {}
    foreach load [destinations $net] {
      set to [side $load]
      if {($from ne $here && $to eq $here) || ($from eq $here && $to eq "top")} {
        lappend ends $load
      }
    }
    if {![llength $ends]} {
      continue
    }

    set key [list $prefix $from [side [lindex $ends 0]]]
    dict incr port_counts $key
    foreach load $ends {
      foreach min_max {max min} {
        set slack [pin_slack $load $min_max]
        if {$slack eq ""} {
          continue
        }
        if {![dict exists $worst $min_max $key] || $slack < [lindex [dict get $worst $min_max $key] 0]} {
          dict set worst $min_max $key [list $slack [get_full_name $port]]
        }
      }
    }
  }
}

set buses {}
set bus_file [open $session_dir/buses.rpt w]
puts $bus_file [format "%-7s %-6s %-6s %6s %10s %10s  %s" Bus From To Ports Setup Hold "Worst setup port"]
foreach key [lsort [dict keys $port_counts]] {
  set setup untimed
  set hold  untimed
  set worst_port -
  if {[dict exists $worst max $key]} {
    lassign [dict get $worst max $key] setup worst_port
  }
  if {[dict exists $worst min $key]} {
    set hold [lindex [dict get $worst min $key] 0]
  }
  lappend buses [list {*}$key $setup $hold]
  puts $bus_file [format "%-7s %-6s %-6s %6d %10s %10s  %s" {*}$key [dict get $port_counts $key] \
                    [format_slack $setup] [format_slack $hold] $worst_port]
}
close $bus_file
dict set result buses $buses

# A crossing with no timed path is a check that did not run.
set untimed {}
foreach bus $buses {
  lassign $bus prefix from to setup hold
  if {$setup eq "untimed" || $hold eq "untimed"} {
    lappend untimed "$prefix $from>$to"
  }
}
if {[llength $untimed]} {
  puts "untimed crossings: [join $untimed {, }]"
  lappend failures "untimed crossings"
}
puts "bus crossings: [llength $buses] groups in $session_dir/buses.rpt"

finish
