# ============================================================================
# detail_route.tcl
# Detailed routing
# ============================================================================
set input_db $::env(BUILD_DIR)/5_1_grt.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load_corners.tcl

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/antennas.rpt
write_db $::env(BUILD_DIR)/5_2_route.odb
