# ============================================================================
# report_insertion_delay.tcl
# Clock insertion delay from the top's ports, all levels
# ============================================================================
suppress_msg 1140 1212 198 1655

set corner  [expr {[info exists ::env(INSERTION_CORNER)] ? $::env(INSERTION_CORNER) : "slow"}]
set root    [expr {[info exists ::env(INSERTION_ROOT)] ? $::env(INSERTION_ROOT) : "build/flow"}]
set sdc     constraints/mse_tx_func.sdc
set out_dir build/integration
file mkdir $out_dir

if {$corner ni {slow fast typical}} {
  puts "FAIL corner $corner is not slow, fast or typical"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
# The top's list has every SRAM, the frame partition's the SLVT cells.
set libraries {}
foreach level {mse_tx mse_frame} {
  set names [exec make -s --no-print-directory -C flow LEVEL=$level \
               {--eval=print-%: ; @echo $($*)} print-VIEW_LIBS_$corner]
  foreach library $names {
    if {$library ni $libraries} {
      lappend libraries $library
    }
  }
}

set levels {mse_tx mse_frame mse_lane}
set missing {}
foreach path [concat $libraries [list $sdc]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
foreach level $levels {
  foreach suffix {v spef} {
    if {![file readable $root/$level/final.$suffix]} {
      lappend missing $root/$level/final.$suffix
    }
  }
}
if {![llength $libraries] || [llength $missing]} {
  puts "FAIL missing inputs: $missing"
  exit 1
}

foreach library $libraries {
  read_liberty $library
}
foreach level $levels {
  read_verilog $root/$level/final.v
}
link_design mse_tx

# ============================================================================
# Parasitics and constraints
# ============================================================================
# A partition's SPEF names its nets without the instance path, so it is
# read once for every copy.
set partitions {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    lappend partitions [get_name $instance]
  }
}
if {[llength $partitions] != 5} {
  puts "FAIL expected five partitions, found [lsort $partitions]"
  exit 1
}
read_spef $root/mse_tx/final.spef
foreach instance $partitions {
  read_spef -path $instance $root/[get_property [get_cells $instance] ref_name]/final.spef
}

set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} sdc_message]
set sdc_report [sta::redirect_string_end]
if {$sdc_error || [regexp -line {^(Warning|Error)} $sdc_report]} {
  puts "FAIL SDC: $sdc_message $sdc_report"
  exit 1
}
set_propagated_clock [all_clocks]
sta::find_requireds

# Every loaded driver on the clock network must have parasitics. The
# tree's dummy loads drive open nets, which extraction leaves out.
proc is_loaded {pin} {
  if {[$pin is_top_level_port]} {
    set net [lindex [get_nets -quiet [get_full_name $pin]] 0]
  } else {
    set net [$pin net]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL unread annotation report"
  exit 1
}
set bare_clock_drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::is_clock $pin] && [is_loaded $pin]} {
      lappend bare_clock_drivers $name
    }
  }
}

if {[llength $bare_clock_drivers]} {
  puts "FAIL clock drivers without parasitics: [lrange $bare_clock_drivers 0 9]"
  exit 1
}

# ============================================================================
# Arrival at every clock pin
# ============================================================================
# The insertion delay of a pin is taken midway between its early and late
# arrival, less the arrival at the port, so that it starts at the pin.
proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc level_of {pin} {
  global partitions
  set first [lindex [split [get_full_name $pin] /] 0]
  if {$first in $partitions} {
    return $first
  }
  return top
}

set port_arrival [dict create]
foreach clock_name {clk mgmt_clk} {
  set value [midway [sta::find_pin $clock_name]]
  if {$value eq ""} {
    puts "FAIL no arrival at port $clock_name"
    exit 1
  }
  dict set port_arrival $clock_name $value
}

set delays [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  set clock_name [get_name [lindex $clocks 0]]
  set cell [get_property [$pin instance] ref_name]
  set kind [expr {[string match fake* $cell] ? "SRAM" : "flop"}]
  set value [midway $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  set delay [expr {$value - [dict get $port_arrival $clock_name]}]
  dict lappend delays [list $clock_name [level_of $pin] $kind] $delay
  dict lappend delays [list $clock_name all $kind] $delay
}

# ============================================================================
# Report
# ============================================================================
proc row {key values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%-9s %-8s %-5s %7d %9.1f %9.1f %9.1f" {*}$key [llength $values] $low $mean $high]
}

set report [open $out_dir/insertion_$corner.txt w]
foreach channel [list stdout $report] {
  puts $channel "Clock insertion delay from the port, flat mse_tx, func, corner $corner"
  puts $channel "Netlists final.v, parasitics final.spef of every level, clocks propagated"
  puts $channel [format "Arrival at the ports: clk %.1f ps, mgmt_clk %.1f ps" \
                   [dict get $port_arrival clk] [dict get $port_arrival mgmt_clk]]
  puts $channel [format "%-9s %-8s %-5s %7s %9s %9s %9s" Clock Level Kind Count "Min ps" "Mean ps" "Max ps"]
  foreach key [lsort [dict keys $delays]] {
    puts $channel [row $key [dict get $delays $key]]
  }
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock_name [lindex [split $key ,] 0]
    puts $channel [format "Port budget reference %s: %s at %.1f ps" $clock_name [get_full_name $pin] \
                     [expr {[midway $pin] - [dict get $port_arrival $clock_name]}]]
  }
  puts $channel "Clock pins without a clock: $unclocked"
}
close $report

foreach clock_name {clk mgmt_clk} {
  if {![dict exists $delays [list $clock_name all flop]]} {
    puts "FAIL no register measured on $clock_name"
    exit 1
  }
}
if {$unclocked} {
  puts "FAIL $unclocked clock pins without an arrival"
  exit 1
}
puts "PASS insertion delay recorded in $out_dir/insertion_$corner.txt"
exit 0
