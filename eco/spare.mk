# Release 1.3: spare cell groups placed into release 1.2's routed database

SPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

SPARE_BASE ?= base
SPARE_SOURCE_VARIANT = $(SPARE_BASE)_eco_leak_tone
SPARE_VARIANT ?= $(SPARE_SOURCE_VARIANT)_spare
SPARE_FLOW_WORK = $(SPARE_ROOT)/build/flow
SPARE_SOURCE_RESULTS = $(SPARE_FLOW_WORK)/results/asap7/auklet_tbtx/$(SPARE_SOURCE_VARIANT)
SPARE_RESULTS = $(SPARE_FLOW_WORK)/results/asap7/auklet_tbtx/$(SPARE_VARIANT)
SPARE_REPORTS = $(SPARE_FLOW_WORK)/reports/asap7/auklet_tbtx/$(SPARE_VARIANT)
SPARE_ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_FLOW_WORK)/src/flow/config.mk \
	WORK_HOME=$(SPARE_FLOW_WORK) LANES=1 NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_VARIANT=$(SPARE_VARIANT)
SPARE_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: spare-grid-trial spare-stage spare-timing spare-check spare-check-fail spare-floorplan spare-except spare-except-check

# the groups on the tone stage's database; the stock final report and GDS
# merge then write 6_final.odb, .gds, .v and .spef
spare-stage:
	@mkdir -p $(SPARE_RESULTS)
	$(MAKE) -C $(SPARE_ROOT) -f flow/flow.mk FLOW_VARIANT=$(SPARE_BASE) sources
	/usr/bin/time -f '%E elapsed, %M kB peak' -o $(SPARE_FLOW_WORK)/spare_$(SPARE_BASE).time \
	$(SPARE_ORFS) run RUN_SCRIPT=$(SPARE_ROOT)/eco/spare_cells.tcl RUN_LOG_NAME_STEM=9_spare \
		SPARE_SOURCE=$(SPARE_SOURCE_RESULTS)
	$(SPARE_ORFS) do-6_report do-gds elapsed

# setup and hold from the database's own extraction, one corner a session
spare-timing:
	status=0; for corner in slow fast; do \
		$(SPARE_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(SPARE_ROOT)/eco/spare_timing.tcl \
			RUN_LOG_NAME_STEM=9_spare_timing_$$corner || status=1; \
	done; exit $$status

# the spare cells as placed, and a copy with one group taken out, which the
# measurement must fail; on the metal ECO's database SPARE_CHANGES names its
# change list, whose used cells are then left out of the tie and clock checks
SPARE_CHECK_OUT := $(SPARE_ROOT)/build/checks
SPARE_CHANGES ?=
spare-check:
	@mkdir -p $(SPARE_CHECK_OUT)
	set -o pipefail; ODB=$(SPARE_RESULTS)/6_final.odb CHANGES=$(SPARE_CHANGES) \
		$(SPARE_OPENROAD) $(SPARE_ROOT)/scripts/spare_cells.tcl 2>&1 \
		| grep -v 'ORD-2011' | tee $(SPARE_CHECK_OUT)/spare_cells.log

SPARE_BAD := $(SPARE_CHECK_OUT)/bad
spare-check-fail:
	@mkdir -p $(SPARE_BAD)
	SOURCE_ODB=$(SPARE_RESULTS)/6_final.odb BAD_ODB=$(SPARE_BAD)/spare_group_removed.odb GROUP=spare_g24 \
		$(SPARE_OPENROAD) $(SPARE_ROOT)/tests/checks/spare_group_removed.tcl
	if ODB=$(SPARE_BAD)/spare_group_removed.odb $(SPARE_OPENROAD) $(SPARE_ROOT)/scripts/spare_cells.tcl \
		> $(SPARE_BAD)/spare_cells.log 2>&1; then \
		echo "the spare cell check passed a copy with one group removed"; exit 1; fi
	grep -q '^FAIL groups: 55 of 56' $(SPARE_BAD)/spare_cells.log
	grep -q '^FAIL distance: ' $(SPARE_BAD)/spare_cells.log
	@echo "spare cell check failed as expected"

# the floorplan check on the spare database, against the floorplan of its flow
spare-floorplan:
	cd $(SPARE_ROOT) && PLACED_ODB=$(SPARE_RESULTS)/6_final.odb \
		FLOORPLAN_ODB=$(SPARE_FLOW_WORK)/results/asap7/auklet_tbtx/$(SPARE_BASE)/2_floorplan.odb \
		$(SPARE_OPENROAD) scripts/check_floorplan.tcl

# the [frozen] except list of the spare configuration from the stage's report
# (spare-except writes it), and its check, which must fail on a copy of the
# configuration with the list's first entry dropped
SPARE_CONFIG_FILE := $(SPARE_ROOT)/signoff/auklet_tbtx_spare.toml
spare-except:
	python3 $(SPARE_ROOT)/eco/spare_except.py spare $(SPARE_REPORTS)/spare_cells.txt $(SPARE_CONFIG_FILE)
spare-except-check:
	@mkdir -p $(SPARE_BAD)
	python3 $(SPARE_ROOT)/eco/spare_except.py --check spare $(SPARE_REPORTS)/spare_cells.txt $(SPARE_CONFIG_FILE)
	awk 'dropped == 0 && /^  "/ {dropped = 1; next} {print}' $(SPARE_CONFIG_FILE) > $(SPARE_BAD)/spare_one_dropped.toml
	if python3 $(SPARE_ROOT)/eco/spare_except.py --check spare $(SPARE_REPORTS)/spare_cells.txt \
		$(SPARE_BAD)/spare_one_dropped.toml; then echo "the except check passed a list with one entry dropped"; exit 1; fi
	@echo "except check failed as expected on a list with one entry dropped"

# a grid of SPARE_COLUMNS x SPARE_ROWS groups placed alone (nothing connected
# or routed) on the start database, and the spare cell check's distance
# figure on it; the floorplan document's choice of grid comes from these
SPARE_COLUMNS ?= 6
SPARE_ROWS ?= 8
SPARE_TRIAL = $(SPARE_ROOT)/build/checks/spare_grid/grid_$(SPARE_COLUMNS)x$(SPARE_ROWS)
spare-grid-trial:
	@mkdir -p $(SPARE_TRIAL)
	$(SPARE_ORFS) FLOW_VARIANT=$(SPARE_VARIANT)_grid_$(SPARE_COLUMNS)x$(SPARE_ROWS) run \
		RUN_SCRIPT=$(SPARE_ROOT)/eco/spare_cells.tcl RUN_LOG_NAME_STEM=9_spare_grid \
		SPARE_SOURCE=$(SPARE_SOURCE_RESULTS) SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) \
		SPARE_GRID_TRIAL=$(SPARE_TRIAL)/placed.odb
	-ODB=$(SPARE_TRIAL)/placed.odb $(SPARE_OPENROAD) $(SPARE_ROOT)/scripts/spare_cells.tcl 2>&1 \
		| grep -v 'ORD-2011' > $(SPARE_TRIAL)/spare_cells.log
	grep -E '^(FIGURE|PASS|FAIL) (spare_|groups|distance)' $(SPARE_TRIAL)/spare_cells.log
