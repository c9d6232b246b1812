# ============================================================================
# cts.tcl
# Clock tree, then setup and hold repair on the propagated clocks
# ============================================================================
set input_db $::env(BUILD_DIR)/3_3_place.odb
source $::env(FLOW_DIR)/scripts/load_corners.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder puts SRAMs on one macro tree with the partitions, which
# clocks them far ahead of the registers. Their clock pins leave the tree
# while it is built and join the register tree's nearest leaf net after.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
        lappend memory_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}

# Partitions' clock pins (the top only) leave the tree too. The tree
# builder reached them through its macro tree at about 380 ps, after their
# own insertion delay of about 250 ps had been balanced against the top's
# registers with delay chains, which spread those registers over 400 ps
# (run R13). Each partition pin is driven after the tree from the clock
# port by a buffer of its own, and that branch or the top's tree is then
# delayed until the partitions' registers meet the top's.
set block_clocks {}
if {[info exists ::env(CTS_BLOCK_CLOCKS)] && $::env(CTS_BLOCK_CLOCKS)} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend block_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
}

# ============================================================================
# Tree
# ============================================================================
repair_clock_inverters
# Clustering is left to the tree builder: fixed clusters of 20 sinks within
# 40 um left 180 ps between the gated branches of the lane.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -repair_clock_nets

# Ungated leaf net of a clock nearest to a point
proc nearest_leaf {root x y} {
  set root [clock_root $root]
  set best ""
  if {$root eq ""} {
    return ""
  }
  set best_distance 1e30
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # Clock gates are sequential too, but the nets that feed them may be
    # delay chains: only a flop marks a leaf.
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        set has_flop 1
        break
      }
    }
    if {!$has_flop || [clock_root $net] ne $root} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

source $::env(FLOW_DIR)/scripts/clock_nets.tcl

set_propagated_clock [all_clocks]
if {[llength $block_clocks]} {
  # The top: flops far from their leaf buffer get a buffer of their own
  # first, then SRAMs and partitions get clock buffers of their own.
  source $::env(FLOW_DIR)/scripts/block_clocks.tcl
  mse_far_leaf_sinks $::env(CTS_CLOCK_WIRE_MAX)
  estimate_parasitics -placement
  mse_memory_clocks $memory_clocks
  mse_block_clocks $block_clocks
} elseif {[llength $memory_clocks]} {
  # A partition: each SRAM clock pin gets a buffer of its own too. Hung on
  # the nearest leaf net, the beat delay SRAM's two pins shared a leaf with
  # the frame queue's registers 20 um away, which had 72.1 ps of clock slew
  # at TT against 60 (run R24).
  source $::env(FLOW_DIR)/scripts/block_clocks.tcl
  estimate_parasitics -placement
  mse_memory_clocks $memory_clocks
}
estimate_parasitics -placement
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)

# ============================================================================
# Constraints on the built tree
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
mse_free_scan_enable
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
mse_report_slack "after the tree"

# ============================================================================
# Electrical, setup and hold repair
# ============================================================================
# The shift enable reaches every scan flop and is buffered only now, when
# the flow no longer holds it constant.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# A level may keep every buffer through setup repair (REPAIR_KEEP_BUFFERS):
# the top's repair took out the repeater on the port wire of s_axis_tlast,
# and flat timing missed setup by 3.2 ps there (run R35).
set keep_buffers [expr {$::env(REPAIR_KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_utilization $::env(REPAIR_MAX_UTILIZATION) {*}$keep_buffers
# Hold repair stops at its buffer limit (RSZ-0060) where the clock tree
# leaves hundreds of ps of skew, as at the top. The stage then goes on with
# the misses, which sign-off reports.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
              -max_utilization $::env(REPAIR_MAX_UTILIZATION) -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement -max_displacement $::env(DETAIL_PLACE_DISPLACEMENT)
check_placement -verbose
global_connect

estimate_parasitics -placement
mse_report_slack "after repair"

write_db $::env(BUILD_DIR)/4_1_cts.odb
