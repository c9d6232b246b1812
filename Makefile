# ============================================================================
# Makefile
# Test, flow and sign-off entry points
# ============================================================================
LEVELS  := mse_lane mse_frame mse_tx
THREADS ?= 8
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
FLOW    := $(MAKE) -C flow THREADS=$(THREADS)
OUT     := build/ci

.PHONY: all ci test model-tests function early floorplan-check model synth layout pictures signoff own-checks clean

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
# partitions go first.
layout:
	@for level in $(PARTITIONS); do \
	  for stage in $(PARTITION_STAGES); do $(FLOW) $$level-$$stage || exit 1; done; \
	done
	@for stage in $(LAYOUT_STAGES); do $(FLOW) mse_tx-$$stage || exit 1; done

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
# Every level to GDS, the sign-off command on each (partitions first, since
# the top reads their verdicts), then the project's own checks.
signoff: layout
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --record || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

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
