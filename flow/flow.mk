FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
LANES ?= 1

# the platform sets DONT_USE_CELLS itself, so the list is given here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow reads a copy of the sources that is rewritten only where their
# content changed, so a stage is redone for a changed input and never for a
# checkout that only moved file dates.
FLOW_SOURCE = $(FLOW_WORK)/src

# The stock flow makes some files as side effects of others, so it runs
# serially even under a parallel make of our own.
ORFS_ARGS = -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	LANES=$(LANES) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(MAKE) $(ORFS_ARGS) FLOW_VARIANT=$(FLOW_VARIANT)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/auklet_tbtx/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/auklet_tbtx/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/auklet_tbtx/$(FLOW_VARIANT)

# each stage's wall time goes to build/flow/STAGE_VARIANT.time
TIMED = /usr/bin/time -f '%E elapsed, %M kB peak' -o $(FLOW_WORK)/$@_$(FLOW_VARIANT).time

OPENROAD = openroad -no_init -no_splash -exit
IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_ROOT)/flow/image.tcl

.PHONY: all sources synth floorplan global-place detail-place place cts route finish eco leakage views elapsed \
	place-image route-image check-floorplan clock-report

all:
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk synth floorplan place cts route finish
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk route-image elapsed

sources:
	@mkdir -p $(FLOW_SOURCE)
	rsync -rc --delete $(FLOW_ROOT)/rtl $(FLOW_ROOT)/constraints $(FLOW_ROOT)/flow $(FLOW_SOURCE)/

synth floorplan cts route: sources
	$(TIMED) $(ORFS) $@

# through global placement, for CI
# the floorplan stage's phony target writes the copies that the placement
# stages read, so it runs first
global-place: sources
	$(TIMED) $(ORFS) floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# through detailed placement without the picture, for CI, since the
# keep-outs can only be held on a legal placement
detail-place: sources
	$(TIMED) $(ORFS) floorplan
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

place: sources
	$(TIMED) $(ORFS) place
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk place-image FLOW_VARIANT=$(FLOW_VARIANT)

finish: sources
	$(TIMED) $(ORFS) finish

elapsed:
	$(ORFS) elapsed

place-image:
	cd $(FLOW_ROOT) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE=$(FLOW_REPORTS)/placed.png $(IMAGE)

route-image:
	cd $(FLOW_ROOT) && PLACED_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE=$(FLOW_REPORTS)/routed.png $(IMAGE)

check-floorplan:
	cd $(FLOW_ROOT) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
		$(OPENROAD) -threads 4 scripts/check_floorplan.tcl

# clock skew and insertion at the port registers, one corner a session
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
clock-report:
	cd $(FLOW_ROOT) && for corner in SS FF; do \
		ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CORNER=$$corner \
			$(OPENROAD) -threads 4 scripts/clock_report.tcl || exit 1; \
	done

# ECO on the routed database
# The result is the fill stage of its own variant, from which the stock
# final report and GDS merge write 6_final.odb, .gds, .v and .spef.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/auklet_tbtx/$(ECO_VARIANT)
eco: sources
	@mkdir -p $(ECO_RESULTS)
	$(TIMED) $(MAKE) $(ORFS_ARGS) FLOW_VARIANT=$(ECO_VARIANT) run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_SOURCE=$(FLOW_RESULTS)
	$(MAKE) $(ORFS_ARGS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds elapsed

# leakage recovery on the ECO's database, as a variant of its own
# Threshold swaps keep every footprint, so the stage routes nothing.
LEAKAGE_VARIANT = $(ECO_VARIANT)_leak
LEAKAGE_RESULTS = $(FLOW_WORK)/results/asap7/auklet_tbtx/$(LEAKAGE_VARIANT)
leakage: sources
	@mkdir -p $(LEAKAGE_RESULTS)
	$(TIMED) $(MAKE) $(ORFS_ARGS) FLOW_VARIANT=$(LEAKAGE_VARIANT) run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/leakage_run.tcl RUN_LOG_NAME_STEM=8_leakage LEAKAGE_SOURCE=$(ECO_RESULTS)
	$(MAKE) $(ORFS_ARGS) FLOW_VARIANT=$(LEAKAGE_VARIANT) do-6_report do-gds elapsed

# hand-off views
# VIEW_VARIANT picks the database, the ECO's once it has run
VIEW_VARIANT ?= $(if $(wildcard $(ECO_RESULTS)/6_final.odb),$(ECO_VARIANT),$(FLOW_VARIANT))
VIEW_RESULTS = $(FLOW_WORK)/results/asap7/auklet_tbtx/$(VIEW_VARIANT)
VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_THREADS ?= 4
STA = sta -no_init -no_splash -exit
views:
	@mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/auklet_tbtx.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/auklet_tbtx.v
	cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc $(VIEWS)/
	cd $(FLOW_ROOT) && ODB=$(VIEW_RESULTS)/6_final.odb VIEWS=$(VIEWS) VIEW=abstract \
		$(OPENROAD) -threads $(VIEW_THREADS) flow/views.tcl
	cd $(FLOW_ROOT) && for corner in SS TT FF; do \
		ODB=$(VIEW_RESULTS)/6_final.odb VIEWS=$(VIEWS) VIEW=timing CORNER=$$corner \
			$(OPENROAD) -threads $(VIEW_THREADS) flow/views.tcl || exit 1; \
		VIEWS=$(VIEWS) VIEW=fit CORNER=$$corner $(STA) -threads $(VIEW_THREADS) flow/views.tcl || exit 1; \
	done
	cd $(FLOW_ROOT) && scripts/check_views.sh $(VIEWS)
