# ============================================================================
# report_clock_latency.tcl
# Clock latency and skew at port registers
# ============================================================================
set level  $::env(DESIGN_NAME)
set stage  [expr {[info exists ::env(PHYS_STAGE)] ? $::env(PHYS_STAGE) : "final"}]
set corner [expr {[info exists ::env(PHYS_CORNER)] ? $::env(PHYS_CORNER) : "slow"}]
set mode   [expr {[info exists ::env(PHYS_MODE)] ? $::env(PHYS_MODE) : "func"}]

set input_db $::env(BUILD_DIR)/$stage.odb
if {[info exists ::env(PHYS_DB_$level)]} {
  set input_db $::env(PHYS_DB_$level)
}
set sdc $::env(MSE_ROOT)/constraints/${level}_$mode.sdc
set spef $::env(BUILD_DIR)/final.spef
foreach needed [list $input_db $sdc] {
  if {![file exists $needed]} {
    puts "FAIL $level $mode $corner: no file $needed"
    exit 1
  }
}

# ============================================================================
# Libraries of one corner
# ============================================================================
source $::env(PLATFORM_TCL)
suppress_message STA 1140
suppress_message STA 1212

set libraries $::env(VIEW_LIBS_$corner)
if {[info exists ::env(BLOCK_LIBS_$corner)]} {
  lappend libraries {*}$::env(BLOCK_LIBS_$corner)
} elseif {[info exists ::env(BLOCK_LIBS)]} {
  # The top's settings name only the partitions' slow views. The views of
  # the other corners are written beside them.
  foreach library $::env(BLOCK_LIBS) {
    lappend libraries [regsub {_slow\.lib$} $library _$corner.lib]
  }
}
foreach library $libraries {
  if {![file exists $library]} {
    puts "FAIL $level $mode $corner: no Liberty $library"
    exit 1
  }
  read_liberty $library
}

# ============================================================================
# Design, constraints and parasitics
# ============================================================================
read_db $input_db

# The SDC measures its port budgets against the propagated clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

if {$stage eq "final" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes, no final.spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no final.spef"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Registers
# ============================================================================
# Clock gates and SRAMs are no edge-triggered registers, so they are not
# sinks here.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
if {![dict size $clock_pins]} {
  puts "FAIL $level $mode $corner: no registers"
  exit 1
}

# The first register behind each input and the last ahead of each output.
# Only enabled arcs are traced, so the mode's case analysis holds.
set input_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $name]} {
    dict set input_registers $name 1
  }
}
set output_registers [dict create]
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[$pin instance] eq "NULL"} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $name]} {
    dict set output_registers $name 1
  }
}
set port_registers [dict merge $input_registers $output_registers]

# ============================================================================
# Latency
# ============================================================================
# A register's latency is the mean of the early and late arrival of the
# rising clock edge at its clock pin, which is the arrival that the port
# budgets count from. In shift, OpenSTA passes no rising edge through a
# clock gate whose test enable is held high, so behind such a gate the
# falling edge is read and its edge time taken off.
proc arrival {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set latency [dict create]
set falling 0
dict for {name pin} $clock_pins {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set label [join [lsort [lmap clock $clocks {get_name $clock}]] +]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[arrival $early] && [arrival $late]} {
    dict set latency $name [list $label [expr {($early + $late) / 2.0}]]
    continue
  }
  set early [get_property $pin arrival_min_fall]
  set late [get_property $pin arrival_max_fall]
  if {[arrival $early] && [arrival $late]} {
    set edge [sta::time_sta_ui [[lindex $clocks 0] time fall]]
    dict set latency $name [list $label [expr {($early + $late) / 2.0 - $edge}]]
    incr falling
  }
}

set failures 0
puts "Clock latency of $level, mode $mode, corner $corner, on $stage"
puts "Parasitics $parasitics"
puts [format "%-18s %-14s %9s %9s %9s %9s %9s %9s" Registers Clock Count Unclocked "Min ps" "Mean ps" "Max ps" "Skew ps"]
foreach {group members} [list "input ports" $input_registers "output ports" $output_registers \
                             "all ports" $port_registers "whole tree" $clock_pins] {
  if {![dict size $members]} {
    puts [format "%-18s %-14s %9d" $group - 0]
    if {$group ne "output ports" && $group ne "input ports"} {
      incr failures
    }
    continue
  }
  set by_clock [dict create]
  set missing 0
  foreach name [dict keys $members] {
    if {[dict exists $latency $name]} {
      lassign [dict get $latency $name] clock value
      dict lappend by_clock $clock $value
    } else {
      incr missing
    }
  }
  if {![dict size $by_clock]} {
    puts [format "%-18s %-14s %9d %9d" $group - [dict size $members] $missing]
    incr failures
    continue
  }
  dict for {clock values} $by_clock {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "%-18s %-14s %9d %9d %9.1f %9.1f %9.1f %9.1f" $group $clock [llength $values] $missing $low $mean $high [expr {$high - $low}]]
    set missing 0
  }
}

if {$falling} {
  puts "$falling registers read on the falling edge behind a clock gate"
}
if {$failures} {
  puts "report_clock_latency: $level $mode $corner could not be measured"
  exit 1
}
puts "report_clock_latency: $level $mode $corner recorded"
