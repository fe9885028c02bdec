FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
LANES ?= 1

# the platform sets DONT_USE_CELLS itself, so the list is given here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	LANES=$(LANES) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/auklet_tbtx/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/auklet_tbtx/$(FLOW_VARIANT)

.PHONY: synth floorplan place place-image check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk place-image FLOW_VARIANT=$(FLOW_VARIANT)

place-image:
	cd $(FLOW_ROOT) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE=$(FLOW_REPORTS)/placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl

check-floorplan:
	cd $(FLOW_ROOT) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
		openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
