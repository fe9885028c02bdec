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
	$(MAKE) -j1 -C $(ECO_SOURCE) -f flow/flow.mk FLOW_WORK=$(ECO_FLOW) FLOW_VARIANT=base synth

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
	$(MAKE) -f $(ECO_ROOT)/eco/tone.mk tone-timing

# the ECO's setup and hold from its own extraction, one corner a session
.PHONY: tone-timing
tone-timing:
	for corner in slow fast; do \
		$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TONE_FLOW_WORK)/src/flow/config.mk \
			WORK_HOME=$(TONE_FLOW_WORK) LANES=1 NUM_CORES=8 \
			DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
			FLOW_VARIANT=$(TONE_VARIANT) CORNERS=$$corner run RUN_SCRIPT=$(ECO_ROOT)/eco/tone_timing.tcl \
			RUN_LOG_NAME_STEM=9_tone_timing_$$corner || exit 1; \
	done

eco: eco-cones
	$(MAKE) -j1 -f $(ECO_ROOT)/eco/tone.mk eco-stage

# the ECO's figures against release 1.1's
.PHONY: eco-compare
eco-compare:
	@mkdir -p $(ECO_ROOT)/build/checks
	set -o pipefail; python3 $(ECO_ROOT)/eco/compare.py --report $(ECO_ROOT)/build/signoff/auklet_tbtx_eco/report.json \
		--power $(ECO_ROOT)/build/signoff/power_tone --vt-mix $(ECO_ROOT)/build/checks/vt_mix.log \
		--gated-flops $(ECO_ROOT)/build/checks/gated_flops.log | tee $(ECO_ROOT)/build/checks/eco_compare.log

# the ECO's own checks on bad inputs, which they must fail: a Vt count with
# 100 more SLVT cells, an except list that misses one removed cell, and a
# timing floor above the ECO's registers' slack
ECO_BAD := $(ECO_ROOT)/build/checks/eco_bad
TONE_REPORTS = $(TONE_FLOW_WORK)/reports/asap7/auklet_tbtx/$(TONE_VARIANT)
.PHONY: eco-checks-fail
eco-checks-fail:
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	awk '$$1 == "SLVT" { $$2 += 100 } $$1 == "total" { $$2 += 100 } { print }' \
		$(ECO_ROOT)/build/checks/vt_mix.log > $(ECO_BAD)/vt_mix.log
	if python3 $(ECO_ROOT)/eco/compare.py --report $(ECO_ROOT)/build/signoff/auklet_tbtx_eco/report.json \
		--power $(ECO_ROOT)/build/signoff/power_tone --vt-mix $(ECO_BAD)/vt_mix.log \
		--gated-flops $(ECO_ROOT)/build/checks/gated_flops.log > $(ECO_BAD)/compare.log; then \
		echo "the compare passed with 100 more SLVT cells"; exit 1; fi
	grep -q 'slvt_pct .* points from release 1.1' $(ECO_BAD)/compare.log

	awk '/^removed cell/ && !cut { cut = 1; next } { print }' $(TONE_REPORTS)/eco_tone_changes.txt > $(ECO_BAD)/changes.txt
	if python3 $(ECO_ROOT)/eco/frozen_except.py --check $(ECO_BAD)/changes.txt $(ECO_ROOT)/signoff/auklet_tbtx_eco.toml \
		> $(ECO_BAD)/except.log; then echo "the except list check passed a shortened change list"; exit 1; fi
	grep -q 'FROZEN EXCEPT FAIL' $(ECO_BAD)/except.log
	if $(MAKE) -f $(ECO_ROOT)/eco/tone.mk tone-timing TONE_FLOOR_PS=50 > $(ECO_BAD)/timing.log 2>&1; then \
		echo "the timing check passed a floor of 50 ps"; exit 1; fi
	grep -q 'TONE TIMING FAIL' $(ECO_BAD)/timing.log
	@echo "ECO CHECKS FAIL AS EXPECTED"

# the except list against the ECO's change list
.PHONY: eco-except-check
eco-except-check:
	python3 $(ECO_ROOT)/eco/frozen_except.py --check $(TONE_REPORTS)/eco_tone_changes.txt $(ECO_ROOT)/signoff/auklet_tbtx_eco.toml

# area of the cells that the ECO removed from the start database and added
.PHONY: eco-change-area
eco-change-area:
	ODB=$(TONE_SOURCE_RESULTS)/6_final.odb KIND=removed CHANGES=$(TONE_REPORTS)/eco_tone_changes.txt \
		openroad -no_init -no_splash -exit -threads 1 $(ECO_ROOT)/eco/change_area.tcl | grep -E 'FIGURE|FAIL'
	ODB=$(TONE_RESULTS)/6_final.odb KIND=added CHANGES=$(TONE_REPORTS)/eco_tone_changes.txt \
		openroad -no_init -no_splash -exit -threads 1 $(ECO_ROOT)/eco/change_area.tcl | grep -E 'FIGURE|FAIL'
