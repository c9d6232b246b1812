# ============================================================================
# config.mk
# Top level settings by flow stage
# ============================================================================
ifeq ($(MSE_ROOT),)
  MSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME     = mse_tx
export DESIGN_NICKNAME = mse_tx
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================
# The partitions are read for their ports only and kept as black boxes.
export VERILOG_FILES      = $(MSE_ROOT)/rtl/mse_pkg.sv \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/lane/*.sv)) \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/frame/*.sv)) \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES   = mse_lane mse_frame
export SDC_FILE           = $(MSE_ROOT)/constraints/mse_tx_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
# Hierarchical synthesis needs a cost for every module, which the black
# boxed partitions lack, so the top's own logic is synthesized flat.
export SYNTH_HIERARCHICAL = 0

# SRAMs from the kit, with a typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The frame partition's SRAMs are read only so that its RTL elaborates.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Partition views written from the routed partitions, one file a corner
PARTITIONS         = $(MSE_ROOT)/build/flow/mse_lane/mse_lane \
                     $(MSE_ROOT)/build/flow/mse_frame/mse_frame
export BLOCK_LEFS       = $(addsuffix .lef,$(PARTITIONS))
export BLOCK_LIBS       = $(addsuffix _slow.lib,$(PARTITIONS))
export BLOCK_LIBS_slow  = $(addsuffix _slow.lib,$(PARTITIONS))
export BLOCK_LIBS_fast  = $(addsuffix _fast.lib,$(PARTITIONS))
export BLOCK_GDS        = $(MSE_ROOT)/build/flow/mse_lane/final.gds \
                          $(MSE_ROOT)/build/flow/mse_frame/final.gds
BLOCK_VIEWS             = $(BLOCK_LEFS) $(BLOCK_LIBS_slow) $(BLOCK_LIBS_fast)

# ============================================================================
# Floorplan
# ============================================================================
export ROW_START         = 1.08
export CORE_MARGIN_X     = 1.08
export MACRO_HALO        = 2.0
export MACRO_PIN_CHANNEL = 10.0

# ============================================================================
# Pins
# ============================================================================
export PIN_EDGE_MARGIN = 2.0

# ============================================================================
# Scan
# ============================================================================
export SCAN_CHAINS = clk=12,13,14 mgmt_clk=15
# The chains' ports move along the south edge to stand under their first
# and last flops (scan_stitch.tcl).
export SCAN_PORTS_FOLLOW = 1
# Flops below the band, in the partition row and the strip, stand in the
# middle of their chain, never at its ends.
# Synthesis reads this file without the outline figures.
ifneq ($(PARTITION_Y),)
  export SCAN_MIDDLE_BELOW = $(shell awk 'BEGIN { print $(PARTITION_Y) + $(PARTITION_HEIGHT) }')
endif

# ============================================================================
# Placement
# ============================================================================
# Port buffers (detail_place.tcl): the frame input's wires to the frame
# partition run up to 100 um.
export PORT_BUFFER = BUFx6f_ASAP7_75t_R

# Each frame input's port buffer gets a repeater halfway to the frame
# partition's pins (port_repeaters.tcl): the wire reached them with 165 ps
# of slew at SS, and flat timing missed setup by 36.7 ps there (run R26).
# With the repeaters and the trimmed delay lines below, a trial on run R26's
# partitions missed by 10.3 ps (run R28).
export PORT_REPEATER_PORTS = s_axis_*
export PORT_REPEATER_CELL  = BUFx12f_ASAP7_75t_R
export PORT_REPEATER_MIN   = 60
# Setup repair after the tree keeps every buffer, these repeaters with
# them: run R35's took out the one of s_axis_tlast, whose port buffer then
# drove 147 um of band wire to the frame partition's pin, and flat timing
# missed setup by 3.2 ps there.
export REPAIR_KEEP_BUFFERS = 1

export PLACE_DENSITY             = 0.55
# Partition pins on one tie cell, at most (split_tie_loads.tcl)
export SPLIT_TIE_LOADS           = 32
export PLACE_REPAIR_AFTER_LEGALIZATION = 1
# Cells that global placement leaves in the strip may have to move up
# into the band, 170 um away.
export DETAIL_PLACE_DISPLACEMENT = 2000 1000
export REPAIR_MAX_UTILIZATION    = 70
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M7

# ============================================================================
# Clock tree
# ============================================================================
# The partitions' clock pins are driven from the clock port after the tree
# and balanced against the top's registers (block_clocks.tcl).
export CTS_BLOCK_CLOCKS = 1
# Flops farther than this from their leaf buffer, in um, get one of their
# own after the tree
export CTS_CLOCK_WIRE_MAX = 50

# In the first ECO round, a partition whose registers stand more than
# 15 ps after the top's mean on the routed parasitics loses one buffer of
# its clock delay line, if it then stays within 10 ps before the mean
# (block_rebalance.tcl): the lanes stood 24 to 41 ps late at SS (run R26).
# In run R28 lanes 0, 2 and 3 lost one buffer each, and the mean of all
# registers in flat timing moved from 465.6 to 451.6 ps.
export BLOCK_REBALANCE_LATE  = 15
export BLOCK_REBALANCE_EARLY = 10
# The frame partition keeps its line. A buffer out of it takes the frame
# inputs' setup at the partition's registers with it: on run R32's routed
# database they went from +2.0 to -21.0 ps with the repair's margin below.
export BLOCK_REBALANCE_KEEP  = u_frame

# Slew and capacitance repair keep 20% of each limit in hand: routed, 23
# pins were up to 496 ps against 320 ps (run R14).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Repair from the tree on sees the frame partition's inputs with 65 ps more
# setup uncertainty than the SDC's 25 ps. The views read them about 51 ps
# better than flat timing does (s_axis_tkeep[1] +41.1 ps at the top's
# sign-off and -9.9 ps flat, run R31), since their scalar setup arcs count
# the capture clock near its late arrival and the top alone takes its port
# budgets from the top's registers. The rest is kept in hand for flat timing.
export PIN_UNCERTAINTY = u_frame/clk 90 10

# Hold is repaired with 15 ps in hand: the scan inputs of lanes 2 and 3,
# whose clock pins stand behind six delay buffers, lost 11 ps from global
# to detailed routing and missed by 7.1 ps (run R14).
export HOLD_MARGIN = 15

# The third ECO round repairs hold in a session of the fast corner alone,
# as sign-off times it, to 4 ps. With both corners loaded the SDC takes the
# port budgets from another reference register, and the flow read +15.2 ps
# where sign-off read -0.2 ps on s_axis_tkeep[1] into the frame partition
# (run R32). The session sees no setup at SS: with 8 ps, the round put two
# hold buffers (35.5 and 53.3 ps at SS) on s_axis_tkeep[1], whose setup
# then missed by 0.6 ps at sign-off, while hold, read +8.1 ps by the round
# after its routing, was +8.8 ps there (run R33).
ECO3_ENV = STAGE_CORNERS=fast HOLD_MARGIN=4 ECO_HOLD_MARGIN=4

# Repeater for the wires that cross the partition row to the south-edge
# output buffers, in the ECO round (channel_repeaters.tcl)
export CHANNEL_REPEATERS = BUFx12f_ASAP7_75t_R

# Port registers of clk more than 30 ps from the mean clock arrival move to
# a leaf net within 30 um that clocks them within 36 ps of it, in the ECO
# round (port_skew.tcl): two of them were 43.9 ps late against sign-off's
# 42.7 ps window (run R23).
export PORT_SKEW_ROOTS  = clk
export PORT_SKEW_WINDOW = 30
export PORT_SKEW_ACCEPT = 36
export PORT_SKEW_RADIUS = 30
# Flops on a trunk net of the tree with over 60 ps of clock slew at SS get
# a BUFx4 of their own first: one had 87.3 ps at TT against 60 ps (run R24).
export CLOCK_TRUNK_SLEW = 60

# ============================================================================
# Routing
# ============================================================================
# Global routing left 681 overflows in M6 gcells of no capacity beside the
# second SRAM (x = 38.2 um), on nets of the H-power read word. The detailed
# router is left to clear them. Layer assignment weighs the layers'
# resistance for the nets of the worst 10% of slack: the frame inputs'
# 157 um wires ran on M2 and M3 (46 and 36 ohm/um, against 12 to 20 on M4
# to M7), and on run R31's tree global routing then read -74.5 ps without
# it and +10.6 ps with it.
export GLOBAL_ROUTE_ARGS = -allow_congestion -resistance_aware -critical_nets_percentage 10

# Hold repair on global route parasitics ran over 15 minutes without a
# step at the SRAMs' write data, whose 353 ps misses came from the tree's
# skew (run R13). With the SRAMs and partitions on balanced branches of
# their own (run R14) the misses are a few ps, and it runs again.
export ROUTE_HOLD_REPAIR = 1
