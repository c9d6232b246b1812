# ============================================================================
# Makefile
# Synthesis through placement for each level
# ============================================================================
# OpenROAD's results follow its heap layout, which shifts with the length
# of the paths and other strings in its environment: one lane's detailed
# placement came out three ways under three environments (run R41). The
# stages therefore reach the checkout through a link whose path has the
# same length for every checkout, and run in an environment of their own
# (STAGE_ENV below).
CHECKOUT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MSE_ROOT := /tmp/mse-tx-$(shell printf '%s' '$(CHECKOUT)' | md5sum | cut -c1-12)
$(if $(shell [ "$$(readlink $(MSE_ROOT))" = "$(CHECKOUT)" ] || ln -sfn $(CHECKOUT) $(MSE_ROOT) || echo failed),$(error cannot link $(MSE_ROOT) to $(CHECKOUT)))
FLOW_DIR := $(MSE_ROOT)/flow
ORFS_DIR ?= /opt/orfs/flow
# The GDS step's KLayout technology script needs a Python with the klayout
# module, which an empty environment does not name.
PYTHON_EXE ?= /opt/eda/bin/python3
THREADS  ?= 8
LEVEL    ?= mse_lane
LEVELS   := mse_lane mse_frame mse_tx

export FLOW_DIR MSE_ROOT
export PLATFORM_DIR = $(ORFS_DIR)/platforms/asap7
# A suffix gives a level a second build folder for a trial run.
BUILD_SUFFIX ?=
export BUILD_DIR    = $(MSE_ROOT)/build/flow/$(LEVEL)$(BUILD_SUFFIX)

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/$(LEVEL)/config.mk
include $(PLATFORM_DIR)/config.mk

# Yosys maps flops to DFFHQx4 unless barred, and it has no scan twin. The
# platform sets the list itself, so it is passed on make's command line.
DONT_USE_CELLS += DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS ADDITIONAL_LEFS LIB_FILES

.DELETE_ON_ERROR:

# ============================================================================
# Content stamps
# ============================================================================
# A stage is redone when the content of one of its committed inputs changes,
# not its date: a checkout laid anew beside a kept build folder rebuilds
# nothing. Each input under the checkout has a stamp in build/stamps that
# holds its checksum. $(call S,files) brings the stamps up to date as the
# Makefile is read (flow/stamp.sh rewrites one only when its checksum
# changes; a first stamp takes its file's date) and names them in place of
# the files, so that dry runs (make -n) tell the truth. Inputs outside the
# checkout (the kit) and build outputs (the partitions' views) are taken by
# date. A pattern (the mode's SDC) is stamped through its mode list.
STAMPS := $(MSE_ROOT)/build/stamps
S_FILES = $(foreach f,$(abspath $(1)),$(if $(filter $(MSE_ROOT)/build/%,$(f)),,$(if $(filter $(MSE_ROOT)/%,$(f)),$(f))))
S_MAKE  = $(if $(strip $(1)),$(if $(shell $(FLOW_DIR)/stamp.sh $(STAMPS) $(MSE_ROOT) $(1) >&2 || echo failed),$(error stamping failed: $(1))))
S = $(call S_MAKE,$(foreach f,$(call S_FILES,$(1)),$(if $(findstring %,$(f)),,$(f))))$(foreach f,$(abspath $(1)),$(if $(filter $(MSE_ROOT)/build/%,$(f)),$(f),$(if $(filter $(MSE_ROOT)/%,$(f)),$(patsubst $(MSE_ROOT)/%,$(STAMPS)/%.md5,$(f)),$(f))))

.PHONY: stamps

# every stamp of the level's committed inputs (defined below), made or checked
stamps: $(call S,$(VERILOG_FILES) $(SDC_FILE) $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/route.mk $(wildcard $(FLOW_DIR)/scripts/*.tcl) $(wildcard $(MSE_ROOT)/constraints/$(DESIGN_NAME)_*.sdc))

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ============================================================================
# Stage environment
# ============================================================================
# Every OpenROAD session gets the variables that the makefiles export and
# none of the caller's environment or make's own, a fixed search path and
# the root folder as its working folder. Tcl keeps the resolved path of
# every file that it sources, which a link does not hide, so each session
# sources copies of the scripts and constraints from a folder of its own
# under the link ($(1) names the session).
# The outermost make of the flow names the caller's variables; the levels'
# makes below it inherit the list with the makefiles' own exports.
MSE_CALLER_VARS ?= $(foreach name,$(.VARIABLES),$(if $(filter environment,$(origin $(name))),$(name)))
export MSE_CALLER_VARS
STAGE_DROP  := $(sort $(MSE_CALLER_VARS) MSE_CALLER_VARS MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES MAKE_TERMOUT MAKE_TERMERR \
                 OLDPWD PWD SHLVL _)
STAGE_SRC    = $(MSE_ROOT).src/$(LEVEL)$(BUILD_SUFFIX)/$(1)
STAGE_ENV    = rm -rf $(STAGE_SRC) && mkdir -p $(STAGE_SRC)/flow && \
               cp -r $(FLOW_DIR)/scripts $(STAGE_SRC)/flow/ && cp -r $(MSE_ROOT)/scripts $(MSE_ROOT)/constraints $(STAGE_SRC)/ && \
               cd / && env $(addprefix -u ,$(STAGE_DROP)) PATH=/usr/local/bin:/usr/bin:/bin \
               FLOW_DIR=$(STAGE_SRC)/flow SDC_FILE=$(STAGE_SRC)/constraints/$(notdir $(SDC_FILE))

OPENROAD_CMD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD     = $(call STAGE_ENV,$(1)) $(OPENROAD_CMD)
STAGE        = mkdir -p $(BUILD_DIR)/logs && $(call STAGE_ENV,$(2)) $(3) $(OPENROAD_CMD) $(call STAGE_SRC,$(2))/flow/scripts/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log

.PHONY: all synth floorplan pins pdn gplace place cts grt route eco eco2 eco3 finish gds final-report report cells abstract check run clean $(LEVELS)
all: place report

# ============================================================================
# Synthesis
# ============================================================================
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/$(DESIGN_NICKNAME)/base

# Yosys writes a black box's local parameters as an override, which the
# netlist reader refuses. They equal the defaults, so they are dropped. The
# source attributes name the checkout's path, so they are dropped too.
empty :=
space := $(empty) $(empty)
BLACKBOX_NAMES = $(subst $(space),|,$(strip $(SYNTH_BLACKBOXES)))

$(BUILD_DIR)/synth.v: $(call S,$(VERILOG_FILES)) $(call S,$(SDC_FILE)) $(call S,$(FLOW_DIR)/$(LEVEL)/config.mk)
	mkdir -p $(BUILD_DIR)/logs
	rm -rf $(BUILD_DIR)/orfs
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(ORFS_DIR) \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk \
	  MSE_ROOT=$(MSE_ROOT) \
	  WORK_HOME=$(BUILD_DIR)/orfs \
	  NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	perl -pi -e 's/\(\* src = "[^"]*" \*\) *//g' $@
ifneq ($(strip $(SYNTH_BLACKBOXES)),)
	perl -0pi -e 's/\b($(BLACKBOX_NAMES)) #\(\n(?:\s*\.\w+\([^()]*\),?\n)*\s*\) /$$1 /g' $@
endif
	cp $(BUILD_DIR)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt

synth: $(BUILD_DIR)/synth.v

# Liberty of each corner, for the stages from the clock tree on and for the
# partition views
export VIEW_LIBS_slow    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_LIBS_fast    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_LIBS_typical = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan, pins and power grid
# ============================================================================
SCRIPTS = $(FLOW_DIR)/scripts
COMMON  = $(SCRIPTS)/load.tcl $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_DIR)/floorplan.mk $(SDC_FILE)

ifeq ($(LEVEL),mse_tx)
  FLOORPLAN_SCRIPT = floorplan_top
  PINS_SCRIPT      = pins_top
  PDN_SCRIPT       = pdn_top
else
  FLOORPLAN_SCRIPT = floorplan
  PINS_SCRIPT      = pins
  PDN_SCRIPT       = pdn
endif

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/synth.v $(call S,$(SCRIPTS)/$(FLOORPLAN_SCRIPT).tcl) $(call S,$(SCRIPTS)/scan_swap.tcl) $(call S,$(COMMON)) $(BLOCK_VIEWS)
	$(call STAGE,$(FLOORPLAN_SCRIPT),2_1_floorplan)

$(BUILD_DIR)/2_2_pins.odb: $(BUILD_DIR)/2_1_floorplan.odb $(call S,$(SCRIPTS)/$(PINS_SCRIPT).tcl) $(call S,$(SCRIPTS)/edge_pins.tcl) $(call S,$(COMMON))
	$(call STAGE,$(PINS_SCRIPT),2_2_pins)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_pins.odb $(call S,$(SCRIPTS)/$(PDN_SCRIPT).tcl) $(call S,$(COMMON))
	$(call STAGE,$(PDN_SCRIPT),2_3_pdn)

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pins: $(BUILD_DIR)/2_2_pins.odb
pdn: $(BUILD_DIR)/2_3_pdn.odb

# ============================================================================
# Placement
# ============================================================================
$(BUILD_DIR)/3_2_scan.odb: $(BUILD_DIR)/2_3_pdn.odb $(call S,$(SCRIPTS)/global_place.tcl) $(call S,$(SCRIPTS)/split_port_loads.tcl) $(call S,$(SCRIPTS)/split_tie_loads.tcl) $(call S,$(SCRIPTS)/scan_stitch.tcl) $(call S,$(SCRIPTS)/scan_clock.tcl) $(call S,$(COMMON))
	$(call STAGE,global_place,3_1_gplace)

$(BUILD_DIR)/3_3_place.odb: $(BUILD_DIR)/3_2_scan.odb $(call S,$(SCRIPTS)/detail_place.tcl) $(call S,$(SCRIPTS)/split_tie_loads.tcl) $(call S,$(SCRIPTS)/port_repeaters.tcl) $(call S,$(COMMON))
	$(call STAGE,detail_place,3_3_place)

gplace: $(BUILD_DIR)/3_2_scan.odb
place: $(BUILD_DIR)/3_3_place.odb

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================
LATE = $(SCRIPTS)/load_corners.tcl $(SCRIPTS)/layer_rc.tcl $(FLOW_DIR)/$(LEVEL)/config.mk $(FLOW_DIR)/route.mk $(SDC_FILE)

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_3_place.odb $(call S,$(SCRIPTS)/cts.tcl) $(call S,$(SCRIPTS)/clock_nets.tcl) $(call S,$(SCRIPTS)/block_clocks.tcl) $(call S,$(LATE)) $(BLOCK_VIEWS)
	$(call STAGE,cts,4_1_cts)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_1_cts.odb $(call S,$(SCRIPTS)/global_route.tcl) $(call S,$(LATE))
	$(call STAGE,global_route,5_1_grt)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(call S,$(SCRIPTS)/detail_route.tcl)
	$(call STAGE,detail_route,5_2_route)

# The ECO's optional steps are inputs only of the levels that take them.
ECO_STEPS = $(if $(CHANNEL_REPEATERS),$(SCRIPTS)/channel_repeaters.tcl) \
            $(if $(PORT_SKEW_WINDOW),$(SCRIPTS)/port_skew.tcl) \
            $(if $(BLOCK_REBALANCE_LATE),$(SCRIPTS)/block_rebalance.tcl)
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.odb $(call S,$(SCRIPTS)/eco.tcl) $(call S,$(ECO_STEPS))
	$(call STAGE,eco,5_3_eco)

# A second round on the first one's database, for the levels that need it,
# with useful skew where the level asks for it (ECO2_USEFUL_SKEW_ROUNDS)
ECO2_USEFUL_SKEW_ROUNDS ?= 0
$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_3_eco.odb $(call S,$(SCRIPTS)/eco.tcl) $(call S,$(SCRIPTS)/useful_skew.tcl) $(call S,$(SCRIPTS)/clock_nets.tcl)
	$(call STAGE,eco,5_4_eco,ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco USEFUL_SKEW_ROUNDS=$(ECO2_USEFUL_SKEW_ROUNDS))

# A third round on the second one's database, for the levels named in
# ECO3_LEVELS, with the second round's useful skew setting and the level's
# own settings for the round (ECO3_ENV). The frame partition's second round
# left one endpoint 1.8 ps short, the third took it to +5.2 ps (run R29).
ECO3_LEVELS ?= mse_frame mse_tx
ECO3_ENV ?=
$(BUILD_DIR)/5_5_eco.odb: $(BUILD_DIR)/5_4_eco.odb $(call S,$(SCRIPTS)/eco.tcl) $(call S,$(SCRIPTS)/useful_skew.tcl) $(call S,$(SCRIPTS)/clock_nets.tcl)
	$(call STAGE,eco,5_5_eco,ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco USEFUL_SKEW_ROUNDS=$(ECO2_USEFUL_SKEW_ROUNDS) $(ECO3_ENV))

export FINISH_DB = $(BUILD_DIR)/$(if $(filter $(LEVEL),$(ECO3_LEVELS)),5_5_eco,$(if $(filter $(LEVEL),$(ECO2_LEVELS)),5_4_eco,$(if $(filter $(LEVEL),$(ECO_LEVELS)),5_3_eco,5_2_route))).odb

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: $(FINISH_DB) $(call S,$(SCRIPTS)/finish.tcl)
	$(call STAGE,finish,6_1_finish)

# KLayout's technology names the LEFs relative to the DEF's folder. The
# placement blockages stay out of the GDS, since the top's notch blockage
# would otherwise stand there as a shape that the notch must not hold.
$(BUILD_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	$(PYTHON_EXE) $(ORFS_DIR)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(BLOCK_LEFS) \
	  --reference-dir $(BUILD_DIR)
	sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $@

# Partitions' layouts merged into the top's
BLOCK_GDS ?=

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(BUILD_DIR)/klayout.lyt $(BLOCK_GDS)
	cd $(BUILD_DIR) && klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(GDS_FILES) $(BLOCK_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(ORFS_DIR)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/6_2_gds.log

cts: $(BUILD_DIR)/4_1_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
eco2: $(BUILD_DIR)/5_4_eco.odb
eco3: $(BUILD_DIR)/5_5_eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# ============================================================================
# Reports
# ============================================================================
MODES = func shift
MODE_SDC_STAMPS := $(call S,$(foreach mode,$(MODES),$(MSE_ROOT)/constraints/$(DESIGN_NAME)_$(mode).sdc))

$(BUILD_DIR)/reports/timing_%.rpt: $(BUILD_DIR)/3_3_place.odb $(call S,$(SCRIPTS)/report_timing.tcl) $(call S,$(MSE_ROOT)/constraints/$(DESIGN_NAME)_%.sdc)
	mkdir -p $(BUILD_DIR)/reports
	$(call STAGE_ENV,timing_$*) MODE=$* SDC_FILE=$(call STAGE_SRC,timing_$*)/constraints/$(DESIGN_NAME)_$*.sdc \
	  $(OPENROAD_CMD) $(call STAGE_SRC,timing_$*)/flow/scripts/report_timing.tcl > $@ 2>&1

$(BUILD_DIR)/reports/final_%.rpt: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(call S,$(SCRIPTS)/report_final.tcl) $(call S,$(MSE_ROOT)/constraints/$(DESIGN_NAME)_%.sdc)
	mkdir -p $(BUILD_DIR)/reports
	$(call STAGE_ENV,final_$*) MODE=$* SDC_FILE=$(call STAGE_SRC,final_$*)/constraints/$(DESIGN_NAME)_$*.sdc \
	  $(OPENROAD_CMD) $(call STAGE_SRC,final_$*)/flow/scripts/report_final.tcl > $@ 2>&1

final-report: $(foreach mode,$(MODES),$(BUILD_DIR)/reports/final_$(mode).rpt)

$(BUILD_DIR)/reports/cells_synth.rpt: $(BUILD_DIR)/synth.v $(call S,$(SCRIPTS)/report_cells.tcl)
	mkdir -p $(BUILD_DIR)/reports
	$(call OPENROAD,cells_synth) $(SCRIPTS)/report_cells.tcl > $@ 2>&1

$(BUILD_DIR)/reports/cells_place.rpt: $(BUILD_DIR)/3_3_place.odb $(call S,$(SCRIPTS)/report_cells.tcl)
	mkdir -p $(BUILD_DIR)/reports
	$(call STAGE_ENV,cells_place) REPORT_DB=$< $(OPENROAD_CMD) $(SCRIPTS)/report_cells.tcl > $@ 2>&1

cells: $(BUILD_DIR)/reports/cells_synth.rpt
report: $(foreach mode,$(MODES),$(BUILD_DIR)/reports/timing_$(mode).rpt) $(BUILD_DIR)/reports/cells_place.rpt


$(BUILD_DIR)/$(DESIGN_NAME).lef $(BUILD_DIR)/$(DESIGN_NAME)_slow.lib &: $(BUILD_DIR)/final.odb $(call S,$(SCRIPTS)/abstract.tcl)
	$(call STAGE,abstract,7_abstract_slow,VIEW_CORNER=slow LIB_FILES="$(VIEW_LIBS_slow)")

$(BUILD_DIR)/$(DESIGN_NAME)_fast.lib $(BUILD_DIR)/$(DESIGN_NAME)_typical.lib: $(BUILD_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/final.odb $(call S,$(SCRIPTS)/abstract.tcl)
	$(call STAGE,abstract,7_abstract_$*,VIEW_CORNER=$* LIB_FILES="$(VIEW_LIBS_$*)")

abstract: $(BUILD_DIR)/$(DESIGN_NAME).lef $(BUILD_DIR)/$(DESIGN_NAME)_fast.lib $(BUILD_DIR)/$(DESIGN_NAME)_typical.lib

# ============================================================================
# Levels
# ============================================================================
$(foreach level,$(LEVELS),$(level)-%):
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

# ============================================================================
# Floorplan and scan check
# ============================================================================
check: $(BUILD_DIR)/3_3_place.odb
	$(call OPENROAD,check) $(call STAGE_SRC,check)/scripts/check_floorplan.tcl

# Any script in the level's environment, for analysis.
run:
	$(call OPENROAD,run) $(SCRIPT)

clean:
	rm -rf $(BUILD_DIR)
