# ============================================================================
# report_final.tcl
# Routed timing of one mode at the slow and fast corners
# ============================================================================
set input_db $::env(BUILD_DIR)/final.odb
set mse_sdc_only 1
set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load_corners.tcl

proc mse_read_final {} {
  foreach corner $::mse_corners {
    read_spef -corner $corner $::env(BUILD_DIR)/final.spef
  }
}
mse_read_final
set_propagated_clock [all_clocks]
mse_constraints_on_parasitics mse_read_final

puts "mode $::env(MODE)"
mse_report_slack "routed"
foreach corner $::mse_corners {
  puts "== corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
