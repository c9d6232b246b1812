# ============================================================================
# detail_place.tcl
# Timing repair and detailed placement
# ============================================================================
set input_db $::env(BUILD_DIR)/3_2_scan.odb
source $::env(FLOW_DIR)/scripts/load.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Global placement lets some cells spill into blockages, so a first
# legalization moves them out while every blockage is still hard.
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)

# Channels, pin channels and the strip then become soft, so that port and
# repair buffers may stand in them. The top's notch reaches beyond the core
# and stays closed.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} {
    $blockage setSoft
  }
}

# The top's strip east of the last lane is no channel: it held global
# placement back only, and now takes the tie cells and any other cell.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMax] == [$core xMax] && [$box yMax] < [$core yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

if {[info exists ::env(SPLIT_TIE_LOADS)] && $::env(SPLIT_TIE_LOADS) ne ""} {
  source $::env(FLOW_DIR)/scripts/split_tie_loads.tcl
  mse_place_tie_cells
}

# ============================================================================
# Electrical and setup repair
# ============================================================================
# A level may set, for this stage alone, a longest unbuffered wire, a
# largest fanout and slew, capacitance and setup margins
# (PLACE_MAX_WIRE_LENGTH in um, PLACE_MAX_FANOUT, PLACE_SLEW_MARGIN and
# PLACE_CAP_MARGIN in percent, PLACE_SETUP_MARGIN in ps), for wires that the
# placement estimate reads short of their routed delay. Unset, the stage
# repairs to the limits alone.
if {[info exists ::env(PLACE_MAX_FANOUT)] && $::env(PLACE_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
}
set design_args {}
if {[info exists ::env(PLACE_MAX_WIRE_LENGTH)] && $::env(PLACE_MAX_WIRE_LENGTH) ne ""} {
  lappend design_args -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)
}
foreach {variable option} {PLACE_SLEW_MARGIN -slew_margin PLACE_CAP_MARGIN -cap_margin} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend design_args $option $::env($variable)
  }
}
set timing_args {}
if {[info exists ::env(PLACE_SETUP_MARGIN)] && $::env(PLACE_SETUP_MARGIN) ne ""} {
  lappend timing_args -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# A level may name a stronger port buffer than the smallest: at the top, a
# BUFx2 at the frame input drove 25 fF of wire to the frame partition with
# 168 ps of slew, and the path lost 196 ps to it and the partition's first
# buffer (run R23, flat timing).
if {[info exists ::env(PORT_BUFFER)] && $::env(PORT_BUFFER) ne ""} {
  buffer_ports -buffer_cell $::env(PORT_BUFFER)
} else {
  buffer_ports
}
# A level may put a repeater halfway along the long wires from some of its
# input port buffers (port_repeaters.tcl), ahead of the repair.
if {[info exists ::env(PORT_REPEATER_PORTS)] && $::env(PORT_REPEATER_PORTS) ne ""} {
  source $::env(FLOW_DIR)/scripts/port_repeaters.tcl
  mse_port_repeaters $::env(PORT_REPEATER_PORTS) $::env(PORT_REPEATER_CELL) $::env(PORT_REPEATER_MIN)
  estimate_parasitics -placement
}
repair_design {*}$design_args
repair_timing -setup -repair_tns 100 -max_utilization $::env(REPAIR_MAX_UTILIZATION) {*}$timing_args

# ============================================================================
# Legalization
# ============================================================================
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)

# Where the band is full, legalization can move a cell far from its net
# (80 um for one gate of a register path at the top, whose slack went from
# +3.8 to -200.8 ps). A level that sets PLACE_REPAIR_AFTER_LEGALIZATION
# repairs once more and legalizes the new buffers within the default reach.
if {[info exists ::env(PLACE_REPAIR_AFTER_LEGALIZATION)] && $::env(PLACE_REPAIR_AFTER_LEGALIZATION)} {
  estimate_parasitics -placement
  repair_design {*}$design_args
  repair_timing -setup -repair_tns 100 -max_utilization $::env(REPAIR_MAX_UTILIZATION) {*}$timing_args
  detailed_placement
}
# No optimize_mirroring: at ten threads it mirrored a different set of the
# frame partition's cells in each of three runs of one stage on one input
# (run R41), for 1.3% of wire length.
check_placement -verbose

# Port and repair buffers join the supply nets.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(BUILD_DIR)/3_3_place.odb
write_verilog $::env(BUILD_DIR)/3_3_place.v
