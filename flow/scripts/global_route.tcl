# ============================================================================
# global_route.tcl
# Global routing, then repair on its parasitics
# ============================================================================
set input_db $::env(BUILD_DIR)/4_1_cts.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load_corners.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
mse_free_scan_enable

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_db $::env(BUILD_DIR)/5_0_grt.odb

estimate_parasitics -global_routing
mse_constraints_on_parasitics {estimate_parasitics -global_routing}
mse_report_slack "global route"

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# A level may leave setup repair on global route parasitics out: on the
# frame partition it took the worst slack from -77.6 to -115.0 ps (run R16).
if {$::env(ROUTE_SETUP_REPAIR)} {
  set keep_buffers [expr {$::env(REPAIR_KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]
  repair_timing -setup -repair_tns 100 -max_utilization $::env(REPAIR_MAX_UTILIZATION) {*}$keep_buffers
}
# Hold repair stops at its buffer limit (RSZ-0060) where the clock tree
# leaves hundreds of ps of skew, as at the top. The stage then goes on with
# the misses, which sign-off reports. A level whose hold misses come from
# its tree can leave this repair out.
if {$::env(ROUTE_HOLD_REPAIR) &&
    [catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
              -max_utilization $::env(REPAIR_MAX_UTILIZATION) -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/congestion_repair_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
mse_report_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(BUILD_DIR)/5_1_grt.odb
