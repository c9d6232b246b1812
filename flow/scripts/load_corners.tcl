# ============================================================================
# load_corners.tcl
# Libraries of the slow and fast corners, database and constraints for the
# stages from the clock tree on
# ============================================================================
# Timing repair after placement sees both corners: setup at the slow one and
# hold at the fast one, each with its own Liberty and the SDC's derates.
source $::env(PLATFORM_TCL)
suppress_message PPL 70
suppress_message STA 1212

# A stage may load one of them alone (STAGE_CORNERS), as sign-off does.
set ::mse_corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : {slow fast}}]
define_corners {*}$::mse_corners
foreach corner $::mse_corners {
  set libraries $::env(VIEW_LIBS_$corner)
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    lappend libraries {*}$::env(BLOCK_LIBS_$corner)
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

read_db $input_db

# From the clock tree on, port budgets count from the registers' mean clock
# arrival, which the SDC measures on the propagated clocks.
if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
# Layer capacitance fitted to the routed partitions' extraction (run R42)
source $::env(FLOW_DIR)/scripts/layer_rc.tcl

# A level may give the repair more setup uncertainty at a partition's clock
# pin than the SDC does (PIN_UNCERTAINTY: pin, setup, hold). The final
# report times the SDC alone.
proc mse_pin_uncertainty {} {
  if {[info exists ::env(PIN_UNCERTAINTY)] && ![info exists ::mse_sdc_only]} {
    foreach {pin setup hold} $::env(PIN_UNCERTAINTY) {
      set_clock_uncertainty -setup $setup [get_pins $pin]
      set_clock_uncertainty -hold $hold [get_pins $pin]
    }
  }
}
mse_pin_uncertainty

# The SDC's port budgets count from the register nearest the mean clock
# arrival, which it picks when it is read (at_mean_arrival). Read before
# any parasitics, as above, it picks on cell delays alone: on run R36's
# routed top that register stood 40.5 ps after the mean at SS, and the
# frame inputs read -33.0 ps where, picked on the routed parasitics, they
# read +6.8 ps and hold went from +12.9 to -0.9 ps. Sign-off reads the SDC
# on the extracted parasitics and then reads the SPEF again, since a load
# that the SDC sets after it is timed wrongly until then. A stage does the
# same once its parasitics are loaded: `reload` loads them again.
proc mse_constraints_on_parasitics {reload} {
  read_sdc $::env(SDC_FILE)
  mse_pin_uncertainty
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::mse_scan_freed]} {
    mse_free_scan_enable
  }
  uplevel #0 $reload
}

# Clock wires are routed on M4 to M6, whose resistance is a third of the
# platform's estimate for clock wires.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Flow mode
# ============================================================================
# The flow times shift paths too: the functional SDC holds the shift enable
# at 0, which hides the hold checks of scan flop to scan flop, so the flow
# frees it. Sign-off's modes hold it in each mode by case analysis.
proc mse_free_scan_enable {} {
  set ::mse_scan_freed 1
  foreach port [get_ports -quiet {scan_en scan_mode}] {
    unset_case_analysis $port
  }
}

# Worst setup slack (the slow corner) and hold slack (the fast corner).
proc mse_report_slack {stage} {
  puts "== $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
