# Release 1.2: the EHT tone plan as a functional ECO on release 1.1's
# routed database

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_STAGE := $(ECO_BUILD)/stage
ECO_PATCH := $(ECO_ROOT)/eco/tone_plan.patch
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SYNTH := $(ECO_FLOW)/results/asap7/auklet_tbtx/base/1_2_yosys.v
ECO_CONES := $(ECO_BUILD)/cones.tcl
export FLOW_HOME ?= /opt/orfs/flow
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the changed registers: everything of the RU decoder, and the two tone
# streams' registers that the plan decoder feeds
ECO_REGISTERS := '^u_tone_map\.u_ru\.' '^u_tone_map\.u_stream[01]\.(tone_class|need_group)'

TONE_BASE ?= base
TONE_SOURCE_VARIANT = $(TONE_BASE)_eco_leak
TONE_VARIANT ?= $(TONE_SOURCE_VARIANT)_tone
TONE_FLOW_WORK = $(ECO_ROOT)/build/flow
TONE_SOURCE_RESULTS = $(TONE_FLOW_WORK)/results/asap7/auklet_tbtx/$(TONE_SOURCE_VARIANT)
TONE_RESULTS = $(TONE_FLOW_WORK)/results/asap7/auklet_tbtx/$(TONE_VARIANT)

.PHONY: eco-source eco-synth eco-cones eco-stage eco

# The patched copy is staged from scratch and then synchronized by content,
# so that a stage that reads it is redone only when its content changed.
eco-source:
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_SOURCE)
	cd $(ECO_ROOT) && cp -r rtl tb tests model constraints flow design.json $(ECO_STAGE)/
	cd $(ECO_STAGE) && patch -s -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_STAGE) && python3 model/cases.py tests/cases
	rsync -rc --delete $(ECO_STAGE)/ $(ECO_SOURCE)/

# the patched RTL through the flow's own synthesis, in a build of its own
eco-synth: eco-source
	$(MAKE) -C $(ECO_SOURCE) -f flow/flow.mk FLOW_WORK=$(ECO_FLOW) FLOW_VARIANT=base synth

eco-cones: eco-synth
	python3 $(ECO_ROOT)/eco/cones.py --netlist $(ECO_SYNTH) \
		--liberty '$(ECO_LIBERTY)/*_TT_*' '$(ECO_LIBERTY)/fakeram*.lib' \
		--registers $(ECO_REGISTERS) --out $(ECO_CONES)

# the ECO on the leakage stage's database; the stock final report and GDS
# merge then write 6_final.odb, .gds, .v and .spef
eco-stage:
	@mkdir -p $(TONE_RESULTS)
	$(MAKE) -C $(ECO_ROOT) -f flow/flow.mk FLOW_VARIANT=$(TONE_BASE) sources
	/usr/bin/time -f '%E elapsed, %M kB peak' -o $(TONE_FLOW_WORK)/tone_$(TONE_BASE).time \
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TONE_FLOW_WORK)/src/flow/config.mk \
		WORK_HOME=$(TONE_FLOW_WORK) LANES=1 NUM_CORES=8 \
		DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
		FLOW_VARIANT=$(TONE_VARIANT) run RUN_SCRIPT=$(ECO_ROOT)/eco/tone_eco.tcl RUN_LOG_NAME_STEM=9_tone \
		TONE_SOURCE=$(TONE_SOURCE_RESULTS) TONE_CONES=$(ECO_CONES)
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TONE_FLOW_WORK)/src/flow/config.mk \
		WORK_HOME=$(TONE_FLOW_WORK) LANES=1 NUM_CORES=8 \
		DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
		FLOW_VARIANT=$(TONE_VARIANT) do-6_report do-gds elapsed

eco: eco-cones
	$(MAKE) -f $(ECO_ROOT)/eco/tone.mk eco-stage

# the ECO's figures against release 1.1's
.PHONY: eco-compare
eco-compare:
	@mkdir -p $(ECO_ROOT)/build/checks
	set -o pipefail; python3 $(ECO_ROOT)/eco/compare.py --report $(ECO_ROOT)/build/signoff/auklet_tbtx_eco/report.json \
		--power $(ECO_ROOT)/build/signoff/power_tone --vt-mix $(ECO_ROOT)/build/checks/vt_mix.log \
		--gated-flops $(ECO_ROOT)/build/checks/gated_flops.log | tee $(ECO_ROOT)/build/checks/eco_compare.log
