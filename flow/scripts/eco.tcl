# ============================================================================
# eco.tcl
# Timing repair on the routed database, then incremental routing
# ============================================================================
set input_db $::env(BUILD_DIR)/5_2_route.odb
set clock_tree_built 1
source $::env(FLOW_DIR)/scripts/load_corners.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
mse_free_scan_enable
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Routed parasitics
# ============================================================================
set spef $::env(BUILD_DIR)/5_2_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner $::mse_corners {
  read_spef -corner $corner $spef
}
mse_report_slack "routed"

# ============================================================================
# Repair
# ============================================================================
# Placed cells are locked while the repair's cells are legalized, so that
# only new and resized cells move. Their nets are then routed again.
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization $::env(REPAIR_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)

foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# The routed wires fill some global cells beyond the adjusted capacity, so
# the incremental route may end with overflow that the detailed router
# clears locally.
global_route -end_incremental -allow_congestion
global_connect

# ============================================================================
# Incremental detailed routing
# ============================================================================
set reports $::env(BUILD_DIR)/reports
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(BUILD_DIR)/5_3_eco.odb
