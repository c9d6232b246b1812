# ============================================================================
# Makefile
# Test, flow and sign-off entry points
# ============================================================================
LEVELS  := mse_lane mse_frame mse_tx
THREADS ?= 8
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW    := $(MAKE) -C flow THREADS=$(THREADS)
# Threads of each level's layout and sign-off under make -j3: the lane
# runs beside the frame partition, whose layout is the longer (3.3 h at 8
# threads against the lane's 1.5 h in run R33), and the top runs alone.
THREADS_mse_lane  ?= 5
THREADS_mse_frame ?= 10
THREADS_mse_tx    ?= 14
OUT     := build/ci

.PHONY: all ci test model-tests function early floorplan-check model synth layout pictures signoff own-checks clean \
        signoff-start own-checks-after-layout synth-mse_tx $(addprefix layout-,$(LEVELS)) $(addprefix signoff-,$(LEVELS))

all: layout

# ============================================================================
# Continuous integration
# ============================================================================
ci: model-tests function early floorplan-check

test: ci

model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# lock, design, testbench, coverage and mutants at every level
function:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(OUT)/$$level.function || exit 1; \
	done

# constraints and taps: the lane on its global placement, the others on their netlists
# The flow's level targets are one pattern rule, so each goes in a make of its own.
early:
	$(FLOW) mse_lane-gplace
	$(FLOW) mse_frame-synth
	$(FLOW) mse_tx-synth
	$(SIGNOFF) run signoff/mse_lane.toml --early build/flow/mse_lane/3_2_scan.odb -j $(THREADS) --out $(OUT)/mse_lane.early
	$(SIGNOFF) run signoff/mse_frame.toml --early build/flow/mse_frame/synth.v -j $(THREADS) --out $(OUT)/mse_frame.early
	$(SIGNOFF) run signoff/mse_tx.toml --early build/flow/mse_tx/synth.v -j $(THREADS) --out $(OUT)/mse_tx.early

floorplan-check:
	$(FLOW) mse_lane-gplace
	$(FLOW) mse_lane-run SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_DB=$(CURDIR)/build/flow/mse_lane/3_2_scan.odb

# ============================================================================
# Physical flow
# ============================================================================
PARTITIONS       := mse_lane mse_frame
LAYOUT_STAGES    := place report cts grt route finish gds final-report
PARTITION_STAGES := $(LAYOUT_STAGES) abstract

synth:
	@for level in $(LEVELS); do $(FLOW) $$level-synth || exit 1; done

# The top is placed against the routed partitions' views, so the
# partitions go first. The two partitions are independent, and the top's
# synthesis needs neither, so `make -j3` builds them side by side.
layout: layout-mse_tx

$(addprefix layout-,$(PARTITIONS)): layout-%:
	@for stage in $(PARTITION_STAGES); do $(MAKE) -C flow THREADS=$(THREADS_$*) $*-$$stage || exit 1; done

synth-mse_tx:
	$(FLOW) mse_tx-synth

layout-mse_tx: $(addprefix layout-,$(PARTITIONS)) synth-mse_tx
	@for stage in $(LAYOUT_STAGES); do $(MAKE) -C flow THREADS=$(THREADS_mse_tx) mse_tx-$$stage || exit 1; done

# layout pictures of the routed levels, committed to runs/
pictures: layout
	@for level in $(LEVELS); do \
	  PICTURE_DB=build/flow/$$level/final.odb PICTURE_BOXES=build/flow/$$level/boxes.txt \
	    openroad -no_splash -exit scripts/layout_boxes.tcl > build/flow/$$level/logs/picture.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/layout_picture.py build/flow/$$level/boxes.txt runs/$$level.png || exit 1; \
	done

# ============================================================================
# Sign-off
# ============================================================================
# Every level to GDS, the sign-off command on each, then the project's own
# checks. A level is signed off as soon as its layout is done; the top goes
# after the partitions, since it reads their verdicts, and the sign-off runs
# go one at a time, since each records into runs/signoff.csv. A failed level
# does not stop the others: its name goes into build/signoff.failed, and the
# target fails at the end.
SIGNOFF_FAILED := build/signoff.failed

signoff-mse_lane: layout-mse_lane
signoff-mse_frame: layout-mse_frame | signoff-mse_lane
signoff-mse_tx: layout-mse_tx | signoff-mse_lane signoff-mse_frame
$(addprefix signoff-,$(LEVELS)):
	@$(SIGNOFF) run signoff/$(patsubst signoff-%,%,$@).toml -j $(THREADS_$(patsubst signoff-%,%,$@)) --record \
	  || echo $(patsubst signoff-%,%,$@) >> $(SIGNOFF_FAILED)

# The own checks read the sign-off reports too (the IR drop split), so
# they wait for every level's sign-off: in run R38 they ran beside the
# top's and found no report of it.
own-checks-after-layout: layout | $(addprefix signoff-,$(LEVELS))
	@$(MAKE) own-checks || echo own-checks >> $(SIGNOFF_FAILED)

signoff-start:
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)

signoff: signoff-start
	@$(MAKE) $(addprefix signoff-,$(LEVELS)) own-checks-after-layout
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

own-checks:
	@status=0; \
	$(MAKE) -C sim scan xprop latency || status=1; \
	$(MAKE) -f scripts/Makefile.phys phys-checks || status=1; \
	scripts/flat_timing.sh || status=1; \
	exit $$status

# ============================================================================
# Protocol models (outside CI)
# ============================================================================
model:
	$(MAKE) -C models

clean:
	rm -rf build/*

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty, netlist, SPEF and SDC of every level, written from the
# signed-off databases into build/handoff with a manifest, then read back in
# fresh sessions. The run starts from an empty folder each time.
.PHONY: handoff handoff-check

handoff:
	PYTHON_EXE=$(PYTHON_EXE) scripts/handoff/handoff.sh all

handoff-check:
	PYTHON_EXE=$(PYTHON_EXE) scripts/handoff/handoff.sh check
