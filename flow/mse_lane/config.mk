# ============================================================================
# config.mk
# Cipher lane settings by flow stage
# ============================================================================
ifeq ($(MSE_ROOT),)
  MSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME     = mse_lane
export DESIGN_NICKNAME = mse_lane
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES      = $(MSE_ROOT)/rtl/mse_pkg.sv \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/lane/*.sv))
export SDC_FILE           = $(MSE_ROOT)/constraints/mse_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1

# ============================================================================
# Floorplan
# ============================================================================
export CORE_UTILIZATION  = 58
export CORE_MARGIN_X     = 1.08
export CORE_MARGIN_Y     = 1.08
export MACRO_HALO        = 2.0
export MACRO_PIN_CHANNEL = 4.0

# ============================================================================
# Pins
# ============================================================================
# Near side west and far side east, as placed in R0.
export PINS_WEST        = bc_in_* blk_in_* ct_out_* ph_out_*
export PINS_EAST        = bc_out_* blk_out_* ct_in_* ph_in_*
export PINS_SOUTH       = clk rst_n scan_en scan_in* scan_out* lane_id*
export PIN_LAYERS_CHAIN = M4 M6
export PIN_LAYERS_NORTH = M5 M3
export PIN_LAYERS_SOUTH = M5
export PIN_EDGE_MARGIN  = 2.0

# ============================================================================
# Scan
# ============================================================================
export SCAN_CHAINS = clk=0,1

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY             = 0.68
export DETAIL_PLACE_DISPLACEMENT = 27 27
export REPAIR_MAX_UTILIZATION    = 75
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M6

# ============================================================================
# ECO
# ============================================================================
# The ECO round routes every net again after its hold repair, which moved
# the worst hold endpoint (a scan input in the context store) by 4.2 ps and
# left it at -0.2 ps (run R44), so the round keeps 8 ps in hand.
export ECO_HOLD_MARGIN = 8
