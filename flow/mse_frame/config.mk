# ============================================================================
# config.mk
# Frame partition settings by flow stage
# ============================================================================
ifeq ($(MSE_ROOT),)
  MSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME     = mse_frame
export DESIGN_NICKNAME = mse_frame
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES      = $(MSE_ROOT)/rtl/mse_pkg.sv \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(MSE_ROOT)/rtl/frame/*.sv))
export SDC_FILE           = $(MSE_ROOT)/constraints/mse_frame_func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
# Synthesis maps to LVT and RVT alone. The project's own stages (which set
# FLOW_DIR) also load SLVT, so repair after placement can swap the few cells
# of the last paths, far below the specification's 28% share.
ifdef FLOW_DIR
  export ASAP7_USE_VT     = LVT RVT SLVT
else
  export ASAP7_USE_VT     = LVT RVT
endif
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1

# SRAMs from the kit, with a typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ============================================================================
# Floorplan
# ============================================================================
export CORE_UTILIZATION  = 52
export CORE_MARGIN_X     = 1.08
export CORE_MARGIN_Y     = 1.08
export MACRO_HALO        = 2.0
export MACRO_PIN_CHANNEL = 4.0

# ============================================================================
# Power grid
# ============================================================================
# At a 5.4 um strap pitch the static drop reached 1.7% at the beat delay
# line against the 1% share of a partition.
export STRAP_PITCH = 2.7

# ============================================================================
# Pins
# ============================================================================
# The north edge runs from the frame input in the west to the frame output
# at the northeast corner.
export PINS_WEST        = bc_west_* blk_west_* ct_west_* ph_west_*
export PINS_EAST        = bc_east_* blk_east_* ct_east_* ph_east_*
export PINS_NORTH       = s_axis_* ctx_* cfg_* bc_in_* m_axis_*
export PINS_SOUTH       = clk rst_n scan_en scan_in* scan_out*
export PIN_LAYERS_CHAIN = M4 M6
export PIN_LAYERS_NORTH = M5 M3
export PIN_LAYERS_SOUTH = M5
export PIN_SOUTH_END    = 16.0
export PIN_EDGE_MARGIN  = 2.0

# ============================================================================
# Scan
# ============================================================================
export SCAN_CHAINS = clk=0,1,2,3

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY             = 0.62
export DETAIL_PLACE_DISPLACEMENT = 27 27
export REPAIR_MAX_UTILIZATION    = 70

# The placement estimate read the output port registers' 70 um wires at
# 130 ps from clock to QN and 182 ps of slew; routed, they took 216 ps and
# the inverter behind them 148 ps (run R16). Repair after placement buffers
# every wire over 60 um and keeps 20% of the slew and capacitance limits and
# 25 ps of setup in hand.
export PLACE_MAX_WIRE_LENGTH = 60
export PLACE_SLEW_MARGIN     = 20
export PLACE_CAP_MARGIN      = 20
export PLACE_SETUP_MARGIN    = 25
export MIN_ROUTING_LAYER         = M2
export MAX_ROUTING_LAYER         = M6

# ============================================================================
# Clock tree and routing
# ============================================================================
# Each broadcast input feeds one register in each station bank, at
# opposite edges: its port buffer drives one buffer for each bank.
export SPLIT_PORTS  = bc_in_*
export SPLIT_GROUPS = u_west_station u_east_station
export SPLIT_BUFFER = BUFx4_ASAP7_75t_L

# Setup repair on global route parasitics made the worst slack worse, from
# -77.6 to -115.0 ps, and the routed result -137.5 ps (run R16).
export ROUTE_SETUP_REPAIR = 0

# Routed, the broadcast inputs that feed both station banks reached 361 ps
# of slew against the 320 ps limit, so repair keeps 20% in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Each ECO round routes every net again from the guides, which moved the
# worst setup slack by up to 11 ps from the round's estimate: the second
# and third rounds of run R33 read +8.3 and +8.2 ps against their 8 ps
# margin and -1.8 and -2.7 ps once routed. The rounds keep 20 ps in hand.
export ECO_SETUP_MARGIN = 20

# A second ECO round on the first one's database moves the clocks of the
# registers on paths that still miss setup, keeping each register within
# 25 ps of the mean clock arrival (run R22).
export ECO2_USEFUL_SKEW_ROUNDS = 2
export USEFUL_SKEW_WINDOW      = 25
