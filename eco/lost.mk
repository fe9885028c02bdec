# Release 1.3: the lost-slot status as a metal-only ECO on the spare cells
# of release 1.2's database

LOST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LOST_BUILD := $(LOST_ROOT)/build/lost
LOST_SOURCE := $(LOST_BUILD)/src
LOST_STAGE := $(LOST_BUILD)/stage
LOST_FLOW := $(LOST_BUILD)/flow
LOST_SYNTH := $(LOST_FLOW)/results/asap7/auklet_tbtx/base/1_2_yosys.v
LOST_PLAN := $(LOST_BUILD)/plan.tcl
export FLOW_HOME ?= /opt/orfs/flow
LOST_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

METAL_BASE ?= base
METAL_SOURCE_VARIANT = $(METAL_BASE)_eco_leak_tone_spare
METAL_VARIANT ?= $(METAL_SOURCE_VARIANT)_metal
METAL_FLOW_WORK = $(LOST_ROOT)/build/flow
METAL_SOURCE_RESULTS = $(METAL_FLOW_WORK)/results/asap7/auklet_tbtx/$(METAL_SOURCE_VARIANT)
METAL_RESULTS = $(METAL_FLOW_WORK)/results/asap7/auklet_tbtx/$(METAL_VARIANT)
METAL_REPORTS = $(METAL_FLOW_WORK)/reports/asap7/auklet_tbtx/$(METAL_VARIANT)
METAL_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(METAL_FLOW_WORK)/src/flow/config.mk \
	WORK_HOME=$(METAL_FLOW_WORK) LANES=1 NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_VARIANT=$(METAL_VARIANT)

.PHONY: lost-source lost-synth metal-plan metal-stage metal-timing

# The doubly patched copy is staged from scratch and synchronized by
# content, apart from release 1.2's copy in build/eco/src.
lost-source:
	rm -rf $(LOST_STAGE)
	mkdir -p $(LOST_STAGE) $(LOST_SOURCE)
	cd $(LOST_ROOT) && cp -r rtl tb tests model constraints flow design.json $(LOST_STAGE)/
	cd $(LOST_STAGE) && patch -s -p1 --no-backup-if-mismatch < $(LOST_ROOT)/eco/tone_plan.patch
	cd $(LOST_STAGE) && patch -s -p1 --no-backup-if-mismatch < $(LOST_ROOT)/eco/lost_slot.patch
	cd $(LOST_STAGE) && python3 model/cases.py tests/cases
	rsync -rc --delete $(LOST_STAGE)/ $(LOST_SOURCE)/

# the doubly patched RTL through the flow's own synthesis, in a build of its own
lost-synth: lost-source
	$(MAKE) -j1 -C $(LOST_SOURCE) -f flow/flow.mk FLOW_WORK=$(LOST_FLOW) FLOW_VARIANT=base synth

# the plan: existing nets found by simulation, new logic mapped onto the
# spare cells' functions
metal-plan:
	python3 $(LOST_ROOT)/eco/metal_map.py --netlist $(METAL_SOURCE_RESULTS)/6_final.v \
		--liberty '$(LOST_LIBERTY)/*RVT_TT*' '$(LOST_LIBERTY)/*LVT_TT*' '$(LOST_LIBERTY)/*SLVT_TT*' \
		'$(LOST_LIBERTY)/fakeram*.lib' --work $(LOST_BUILD)/map --out $(LOST_PLAN)

# the metal ECO on the spare database; the stock final report and GDS merge
# then write 6_final.odb, .gds, .v and .spef
metal-stage: metal-plan
	@mkdir -p $(METAL_RESULTS)
	$(MAKE) -C $(LOST_ROOT) -f flow/flow.mk FLOW_VARIANT=$(METAL_BASE) sources
	/usr/bin/time -f '%E elapsed, %M kB peak' -o $(METAL_FLOW_WORK)/metal_$(METAL_BASE).time \
	$(METAL_FLOW) run RUN_SCRIPT=$(LOST_ROOT)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=9_metal \
		METAL_SOURCE=$(METAL_SOURCE_RESULTS) METAL_PLAN=$(LOST_PLAN)
	$(METAL_FLOW) do-6_report do-gds elapsed
	$(MAKE) -f $(LOST_ROOT)/eco/lost.mk metal-timing

# setup and hold from the ECO's own extraction, one corner a session
metal-timing:
	for corner in slow fast; do \
		$(METAL_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(LOST_ROOT)/eco/metal_timing.tcl \
			RUN_LOG_NAME_STEM=9_metal_timing_$$corner || exit 1; \
	done
