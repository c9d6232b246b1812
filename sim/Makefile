# ============================================================================
# Makefile
# Scan, four-state and gate-level workload simulations
# ============================================================================
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM       := $(ROOT)/sim
OUT       ?= $(ROOT)/build/sim
RTL       ?= $(ROOT)/rtl
PLATFORM  ?= /opt/orfs/flow/platforms/asap7
PYTHON    ?= /usr/bin/python3
VERILATOR ?= verilator
THREADS   ?= 2

# The final netlists by default. NETLIST=3_3_place takes the placed ones.
NETLIST       ?= final
LANE_NETLIST  ?= $(ROOT)/build/flow/mse_lane/$(NETLIST).v
FRAME_NETLIST ?= $(ROOT)/build/flow/mse_frame/$(NETLIST).v
TOP_NETLIST   ?= $(ROOT)/build/flow/mse_tx/$(NETLIST).v

NETLISTS_mse_lane  := $(LANE_NETLIST)
NETLISTS_mse_frame := $(FRAME_NETLIST)
NETLISTS_mse_tx    := $(TOP_NETLIST) $(LANE_NETLIST) $(FRAME_NETLIST)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all scan xprop latency clean FORCE
.NOTPARALLEL:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: scan xprop latency

# ============================================================================
# Cell and memory models
# ============================================================================
# Functions come from the typical Liberty of every Vt. Yosys writes no
# model for the clock gates or the physical cells, so those come from
# sim/asap7_missing_cells.sv.
LIBERTY   := $(PLATFORM)/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(LIBERTY)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

MODELS := $(OUT)/models
CELLS  := $(MODELS)/asap7_cells.v

$(CELLS): $(CELL_LIBS)
	mkdir -p $(MODELS)
	yosys -q -l $(MODELS)/cells.log -p "read_liberty -ignore_miss_func $(CELL_LIBS); write_verilog -noattr $@"

# The kit's fakeram ORs each write into the old word, so the copies here
# store the written word. The specify blocks go as well, since Icarus
# cannot parse their edge-sensitive paths.
MEMORIES      := fakeram7_256x256 fakeram_256x128 fakeram_256x64
MEMORY_MODELS := $(foreach memory,$(MEMORIES),$(MODELS)/$(memory).v) $(ROOT)/model/sram/fakeregfile_64x64.sv

$(MODELS)/%.v: $(PLATFORM)/verilog/%.v
	mkdir -p $(MODELS)
	sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

GATE_MODELS := $(CELLS) $(SIM)/asap7_missing_cells.sv $(MEMORY_MODELS)

VERILATE := $(VERILATOR) --binary --timing --timescale 1ns/1ps --build-jobs $(THREADS) -j $(THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-MULTITOP \
  --x-initial unique --x-assign unique

# ============================================================================
# Scan shift
# ============================================================================
scan: scan-mse_lane scan-mse_frame scan-mse_tx

scan-%: $$(NETLISTS_$$*) $(GATE_MODELS)
	mkdir -p $(OUT)/scan/$*
	$(PYTHON) $(SIM)/scan_chains.py --top $* --out $(OUT)/scan/$* $(NETLISTS_$*) | tee $(OUT)/scan/$*/trace.log
	$(VERILATE) --top-module scan_tb -Mdir $(OUT)/scan/$*/obj -I$(OUT)/scan/$* \
	  $(GATE_MODELS) $(NETLISTS_$*) $(OUT)/scan/$*/scan_dut.sv $(SIM)/scan_tb.sv > $(OUT)/scan/$*/build.log 2>&1
	timeout 600 $(OUT)/scan/$*/obj/Vscan_tb +verilator+seed+7 +verilator+rand+reset+2 | tee $(OUT)/scan/$*/flush.log
	grep -q '^SCAN PASS' $(OUT)/scan/$*/flush.log

# ============================================================================
# Four-state reset
# ============================================================================
# Icarus cannot elaborate parts of the RTL, so Yosys converts it with the
# hierarchy kept. Its registers carry no initial value, and the testbench
# fails if the design does not start unknown.
RTL_FILES := $(RTL)/mse_pkg.sv $(wildcard $(RTL)/common/*.sv $(RTL)/lane/*.sv $(RTL)/frame/*.sv $(RTL)/top/*.sv)
XPROP     := $(OUT)/xprop

# A write at a variable index of a packed array reads in as a bit-wise
# multiplexer ($bwmux), which write_verilog leaves as a cell that Icarus
# does not know, so it is mapped to gates first.
$(XPROP)/mse_tx_rtl.v: $(RTL_FILES) $(MEMORY_MODELS) $(lastword $(MAKEFILE_LIST))
	mkdir -p $(XPROP)
	yosys -q -l $(XPROP)/convert.log -p " \
	  read_verilog -lib $(foreach memory,$(MEMORIES),$(MODELS)/$(memory).v); \
	  read_verilog -sv -lib $(ROOT)/model/sram/fakeregfile_64x64.sv; \
	  read_liberty -lib $(LIBERTY)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  read_slang --top mse_tx --keep-hierarchy $(RTL_FILES); \
	  hierarchy -top mse_tx; \
	  bwmuxmap; \
	  write_verilog -noattr $@"

xprop: $(XPROP)/mse_tx_rtl.v $(MEMORY_MODELS)
	iverilog -g2012 -s xprop_tb -o $(XPROP)/xprop.vvp $(XPROP)/mse_tx_rtl.v $(MEMORY_MODELS) \
	  $(SIM)/asap7_missing_cells.sv $(SIM)/xprop_tb.sv > $(XPROP)/compile.log 2>&1 || { cat $(XPROP)/compile.log; exit 1; }
	timeout 600 vvp -n $(XPROP)/xprop.vvp | tee $(XPROP)/xprop.log
	! grep -q '^ERROR' $(XPROP)/xprop.log || { echo "XPROP FAIL: an assertion of the RTL failed"; exit 1; }
	grep -q '^XPROP PASS' $(XPROP)/xprop.log

# ============================================================================
# Workload on the netlists
# ============================================================================
# The specification's limits for the sustained workload.
LATENCY_MAX    := 32
THROUGHPUT_MIN := 1000
EXTRA_STALL    := 0

BENCH   := $(wildcard $(ROOT)/tb/*.sv)
LATENCY := $(OUT)/latency

# The binary is rebuilt when the list of netlists changes, not only their
# dates, so that placed and final netlists never share a stale build.
$(LATENCY)/netlists.txt: FORCE
	mkdir -p $(LATENCY)
	echo "$(NETLISTS_mse_tx)" | cmp -s - $@ || echo "$(NETLISTS_mse_tx)" > $@

$(LATENCY)/obj/Vmse_tx_tb: $(NETLISTS_mse_tx) $(LATENCY)/netlists.txt $(GATE_MODELS) $(BENCH)
	$(VERILATE) --top-module mse_tx_tb -Mdir $(LATENCY)/obj -I$(ROOT)/tb \
	  $(GATE_MODELS) $(NETLISTS_mse_tx) $(BENCH) > $(LATENCY)/build.log 2>&1

latency: $(LATENCY)/obj/Vmse_tx_tb
	cd $(ROOT) && timeout 1200 $< +test=workload +period_ns=0.853333 \
	  +verilator+seed+1 +verilator+rand+reset+2 | tee $(LATENCY)/workload.log
	@awk -v latency=$(LATENCY_MAX) -v throughput=$(THROUGHPUT_MIN) -v stall=$(EXTRA_STALL) ' \
	  /^FIGURE latency_max_cycles /  { seen++; print; if ($$3 > latency)    bad++ } \
	  /^FIGURE throughput_permille / { seen++; print; if ($$3 < throughput) bad++ } \
	  /^FIGURE extra_stall_cycles /  { seen++; print; if ($$3 > stall)      bad++ } \
	  NF && !/^- / { last = $$0 } \
	  END { \
	    if (seen != 3)           { print "LATENCY FAIL: " seen " of 3 figures printed"; exit 1 } \
	    if (last != "BENCH PASS") { print "LATENCY FAIL: the run does not end in BENCH PASS"; exit 1 } \
	    if (bad)                 { print "LATENCY FAIL: " bad " figures outside the limits"; exit 1 } \
	    print "LATENCY PASS" }' $(LATENCY)/workload.log

clean:
	rm -rf $(OUT)/scan $(OUT)/xprop $(OUT)/latency $(MODELS)
