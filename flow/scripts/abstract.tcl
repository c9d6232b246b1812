# ============================================================================
# abstract.tcl
# Partition LEF and one corner's Liberty for the top
# ============================================================================
# Each corner's view is written in a session of its own, since a session
# with several corners gives every view the slow clock-to-output. The views
# leave out the SDC's input driver, which the timing model would otherwise
# count into every arc.
set input_db $::env(BUILD_DIR)/final.odb
set ::mse_abstract 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load.tcl

read_spef $::env(BUILD_DIR)/final.spef
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(BUILD_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(DESIGN_NAME).lef
}
