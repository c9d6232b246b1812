# ============================================================================
# eco.tcl
# Timing repair on the routed database, then incremental routing
# ============================================================================
# The first round starts from the routed database; a level may run a second
# round on the first one's database (ECO_INPUT and ECO_OUTPUT name them).
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set input_db $::env(BUILD_DIR)/$eco_input.odb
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
set spef $::env(BUILD_DIR)/$eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
proc mse_read_spef {spef} {
  foreach corner $::mse_corners {
    read_spef -corner $corner $spef
  }
}
mse_read_spef $spef
mse_constraints_on_parasitics [list mse_read_spef $spef]
mse_report_slack "routed"

# ============================================================================
# Repair
# ============================================================================
# Cells that the repair leaves as they were are locked while its new and
# resized cells are legalized, so that only those move and only their nets
# get new guides. A resized cell that stayed locked kept its overlap.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The repair keeps a few ps in hand for the nets that routing changes. It
# changes threshold flavours and sizes only: buffering on the routed
# database stopped with RSZ-0074 (a tree from global routes that reached 1
# of 26 pins), and without the incremental router a size change crashed in
# its callback.
global_route -start_incremental
# A level may first put repeaters in its channels for wires that cross the
# partition row (channel_repeaters.tcl), on the routed parasitics.
if {[info exists ::env(CHANNEL_REPEATERS)] && $::env(CHANNEL_REPEATERS) ne ""} {
  source $::env(FLOW_DIR)/scripts/channel_repeaters.tcl
  mse_channel_repeaters $::env(CHANNEL_REPEATERS)
}
# A level may trim its partitions' clock delay lines where the routed
# parasitics put a partition's registers late against the top's
# (block_rebalance.tcl), in its first round.
if {[info exists ::env(BLOCK_REBALANCE_LATE)] && $::env(BLOCK_REBALANCE_LATE) ne "" && $eco_input eq "5_2_route"} {
  source $::env(FLOW_DIR)/scripts/clock_nets.tcl
  source $::env(FLOW_DIR)/scripts/block_clocks.tcl
  source $::env(FLOW_DIR)/scripts/block_rebalance.tcl
  set keep [expr {[info exists ::env(BLOCK_REBALANCE_KEEP)] ? $::env(BLOCK_REBALANCE_KEEP) : ""}]
  mse_block_rebalance $::env(BLOCK_REBALANCE_LATE) $::env(BLOCK_REBALANCE_EARLY) $keep
  mse_report_slack "after block rebalance"
}
# A round may first move the clocks of registers on paths that still miss
# setup (useful_skew.tcl), on the routed parasitics; the new buffers are
# legalized with the repair's cells below.
if {[info exists ::env(USEFUL_SKEW_ROUNDS)] && $::env(USEFUL_SKEW_ROUNDS) > 0} {
  source $::env(FLOW_DIR)/scripts/clock_nets.tcl
  source $::env(FLOW_DIR)/scripts/block_clocks.tcl
  source $::env(FLOW_DIR)/scripts/useful_skew.tcl
  mse_useful_skew $::env(USEFUL_SKEW_ROUNDS) $::env(USEFUL_SKEW_WINDOW) $::env(HOLD_MARGIN)
  mse_report_slack "after useful skew"
}
# A level may give the flops on its clock trunks a buffer of their own and
# bring its port registers back into the window around the mean clock
# arrival (port_skew.tcl), on the routed parasitics.
if {[info exists ::env(PORT_SKEW_WINDOW)] && $::env(PORT_SKEW_WINDOW) ne ""} {
  source $::env(FLOW_DIR)/scripts/clock_nets.tcl
  source $::env(FLOW_DIR)/scripts/block_clocks.tcl
  source $::env(FLOW_DIR)/scripts/useful_skew.tcl
  source $::env(FLOW_DIR)/scripts/port_skew.tcl
  if {[info exists ::env(CLOCK_TRUNK_SLEW)] && $::env(CLOCK_TRUNK_SLEW) ne ""} {
    mse_trunk_flops $::env(CLOCK_TRUNK_SLEW)
  }
  mse_port_skew $::env(PORT_SKEW_ROOTS) $::env(PORT_SKEW_WINDOW) $::env(PORT_SKEW_ACCEPT) \
    $::env(PORT_SKEW_RADIUS)
  mse_report_slack "after port skew"
}
# Nets of many loads whose routed slew is over the margin are cut into
# groups first (split_fanout.tcl), in every round.
if {[info exists ::env(ECO_SPLIT_FANOUT)] && $::env(ECO_SPLIT_FANOUT) ne ""} {
  source $::env(FLOW_DIR)/scripts/split_fanout.tcl
  mse_split_fanout $::env(ECO_SPLIT_FANOUT) $::env(ECO_SPLIT_BUFFER)
  mse_report_slack "after fanout split"
}
# Slew and capacitance first, with the stage's margins; at the top two
# inverters drove 100 um of broadcast wire with 339 ps of slew (run R18).
if {[catch {repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)} message]} {
  puts "slew and capacitance repair stopped: $message"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp \
  -max_utilization $::env(REPAIR_MAX_UTILIZATION)
# Hold repair leaves alone the nets of more than HOLD_FANOUT_MAX loads, so
# that its buffers go on the branches behind them. A buffer ahead of such a
# fanout delays every load, and the repair judges its new net by placement
# estimates: a BUFx2 on the frame partition's ready input ahead of its 109
# loads took setup from -2.7 to -20.3 ps once routed (run R34).
set hold_protected {}
if {[info exists ::env(HOLD_FANOUT_MAX)] && $::env(HOLD_FANOUT_MAX) ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $::env(HOLD_FANOUT_MAX)} {
      $net setDoNotTouch 1
      lappend hold_protected $net $loads
    }
  }
  puts "hold repair: [expr {[llength $hold_protected] / 2}] nets of more than $::env(HOLD_FANOUT_MAX) loads left alone"
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
set hold_changed 0
foreach {net loads} $hold_protected {
  $net setDoNotTouch 0
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 != $loads} {
    incr hold_changed
  }
}
if {$hold_changed} {
  error "hold repair changed $hold_changed nets that it was to leave alone"
}
mse_report_slack "after repair, routed parasitics where unchanged"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The routed wires fill some global cells beyond the adjusted capacity, so
# the incremental route may end with overflow that the detailed router
# clears locally.
global_route -end_incremental -allow_congestion
global_connect

# The detailed router does not keep the old wires of a net beside new ones
# (a first try left a million shorts), so every wire is routed again from
# the guides, which stay as they were for the untouched nets.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ============================================================================
# Detailed routing
# ============================================================================
set reports $::env(BUILD_DIR)/reports
detailed_route \
  -output_drc $reports/${eco_output}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

write_db $::env(BUILD_DIR)/$eco_output.odb

# Slack on the parasitics of the new routes
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$eco_output.spef
mse_read_spef $::env(BUILD_DIR)/$eco_output.spef
mse_constraints_on_parasitics [list mse_read_spef $::env(BUILD_DIR)/$eco_output.spef]
mse_report_slack "after the ECO's routing"
