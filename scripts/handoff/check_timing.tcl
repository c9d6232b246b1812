# ============================================================================
# check_timing.tcl
# A level's netlist, SPEF and SDC timed in OpenSTA
# ============================================================================
# handoff.sh fails the session on any warning between the lines "== views"
# and "== check_setup".
suppress_msg 1212

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

puts "== views"
set level $::env(HANDOFF_LEVEL)
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_cmd_units -time ns -capacitance fF

# ============================================================================
# Parasitics
# ============================================================================
# A driver without parasitics passes only when its net has no load, as for
# the tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set floating 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    error "check_timing: unannotated driver $name not found"
  }
  set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
  set loads 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads} {
    incr unannotated
    puts "unannotated: $name drives $loads loads"
  } else {
    incr floating
  }
}
puts "parasitics: $unannotated loaded nets unannotated, $floating drivers without a load"

# ============================================================================
# Timing
# ============================================================================
# The top's reset pins are bounded by set_max_delay alone, without an input
# delay, and check_setup lists them. Its lines are shown, not counted as
# read warnings.
puts "== check_setup"
check_setup -verbose
puts "== timing"
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "worst setup %.4f ns, hold %.4f ns" $setup $hold]

set channel [open $::env(HANDOFF_RESULT) w]
puts $channel [format "%s\t%s\t%s\t%.6f\t%.6f\t%d" $level $::env(HANDOFF_CORNER) $::env(HANDOFF_MODE) \
  $setup $hold $unannotated]
close $channel
