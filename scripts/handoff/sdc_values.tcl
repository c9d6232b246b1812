# ============================================================================
# sdc_values.tcl
# Constraints with the port budgets written out as values
# ============================================================================
source [file dirname [info script]]/load.tcl

set sdc_in $::env(HANDOFF_SDC_IN)
set corner $::env(HANDOFF_CORNER)

# The budgets are picked on the routed parasitics with the clocks
# propagated, as sign-off picks them, so each reference register is the one
# that sign-off timed against at this corner.
set ::clock_tree_built 1
read_sdc $sdc_in

# ============================================================================
# Reference registers
# ============================================================================
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin [string range $key [string length $clock]+1 end]
  if {[dict exists $references $clock]} {
    error "sdc_values: $clock has two reference registers, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}

# ============================================================================
# Rewrite
# ============================================================================
set channel [open $sdc_in]
set lines [split [read $channel] \n]
close $channel

set rule [string repeat = 76]
if {[lindex $lines 0] ne "# $rule" || [lindex $lines 3] ne "# $rule"} {
  error "sdc_values: $sdc_in does not open with its banner"
}
set description [string range [lindex $lines 2] 2 end]

set body {}
set sources 0
foreach line [lrange $lines 4 end] {
  if {[regexp {^source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    incr sources
    continue
  }
  while {[regexp {\[at_mean_arrival\s+([^]\s]+)\]} $line call clock]} {
    if {![dict exists $references $clock]} {
      error "sdc_values: no reference register was picked for $clock"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set line [string map [list $call $words] $line]
  }
  lappend body $line
}
if {$sources != 1} {
  error "sdc_values: $sdc_in sources the sign-off installation $sources times"
}
set body [join $body \n]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
  if {[string first $word $body] >= 0} {
    error "sdc_values: $word is still in the constraints"
  }
}

# ============================================================================
# Output
# ============================================================================
proc write_constraints {path description text} {
  global rule sdc_in corner references
  set channel [open $path w]
  puts $channel "# $rule"
  puts $channel "# [file tail $path]"
  puts $channel "# $description, $corner corner"
  puts $channel "# $rule"
  puts $channel "# Written by scripts/handoff/sdc_values.tcl from"
  puts $channel "# $sdc_in on the routed database with the $corner parasitics."
  puts $channel "# The port budgets count from the register nearest the mean clock"
  puts $channel "# arrival at $corner:"
  dict for {clock pin} $references {
    puts $channel [format "#   %-9s %s" $clock $pin]
  }
  puts $channel [string trimright $text]
  puts $channel ""
  puts $channel "# $rule"
  puts $channel "# Routed clocks"
  puts $channel "# $rule"
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
}

write_constraints $::env(HANDOFF_SDC) $description $body

# The timing model counts an input driver into every arc, so its
# constraints leave the driver out.
if {[info exists ::env(HANDOFF_MODEL_SDC)]} {
  set model {}
  foreach line [split $body \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend model $line
    }
  }
  write_constraints $::env(HANDOFF_MODEL_SDC) "$description, no input driver" [join $model \n]
}
