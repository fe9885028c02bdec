# auklet_tbtx: model vectors, testbench, flow, sign-off and hand-off views

SHELL      := /bin/bash
TOP        := auklet_tbtx
CONFIG     := signoff/$(TOP).toml
PYTHON     ?= python3
BUILD      := build
export FLOW_HOME ?= /opt/orfs/flow
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: all cases model-check tone-plan-check bench lint tone-plan-bench ci ci-signoff ci-flow signoff signoff-run \
	signoff-spare-run signoff-metal-run signoff-spare-checks signoff-metal-checks release-compare views views-checked clean

all: bench

# model vectors
cases: model-check
	$(PYTHON) model/cases.py tests/cases

model-check:
	$(PYTHON) model/check_model.py

# tone classes of a model against the EHT tables as transcribed
MODEL ?= model/tbtx_model.py
tone-plan-check:
	$(PYTHON) model/check_tone_plan.py $(MODEL)

# rtl lint and testbench
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --top-module $(TOP) rtl/*.v $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# tone class of every tone of every RU from the two tone plan modules,
# against a table that the model writes
RTL ?= rtl
MODEL ?= model/tbtx_model.py
TONE_PLAN_OUT := $(BUILD)/tone_plan

tone-plan-bench:
	@mkdir -p $(TONE_PLAN_OUT)
	@rm -f $(TONE_PLAN_OUT)/*
	$(PYTHON) tests/tone_plan/expected.py $(MODEL) $(TONE_PLAN_OUT)/expected.hex
	iverilog -g2012 -s tone_plan_tb -o $(TONE_PLAN_OUT)/tone_plan.vvp tests/tone_plan/tone_plan_tb.sv \
		$(RTL)/tbtx_tone_ru.v $(RTL)/tbtx_tone_plan.v rtl/tbtx_clock_gate.v \
		$(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(TONE_PLAN_OUT)/build.log 2>&1 \
		|| { cat $(TONE_PLAN_OUT)/build.log; exit 1; }
	set -o pipefail; vvp -n $(TONE_PLAN_OUT)/tone_plan.vvp +expected=$(TONE_PLAN_OUT)/expected.hex \
		| tee $(TONE_PLAN_OUT)/run.log
	@grep -q '^TONE PLAN PASS' $(TONE_PLAN_OUT)/run.log && ! grep -q '^TONE PLAN FAIL' $(TONE_PLAN_OUT)/run.log

clean:
	rm -rf $(BUILD)/*

# continuous integration: sign-off of the sources beside the flow through
# global placement, which then gets the early sign-off and the floorplan check
CI_RESULTS := $(BUILD)/flow/results/asap7/$(TOP)/ci

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.result
	-$(MAKE) -j4 ci-signoff ci-flow ci-eco ci-metal
	@passed=$$(grep -l pass $(BUILD)/ci/*.result 2>/dev/null | wc -l); \
	 failed=$$(grep -L pass $(BUILD)/ci/*.result 2>/dev/null | wc -l); \
	 expected=7; missing=$$((expected - passed - failed)); \
	 for file in $(BUILD)/ci/*.result; do echo "$$(basename $$file .result): $$(cat $$file)"; done; \
	 echo "$$passed passed, $$((failed + missing)) failed"; \
	 test $$failed -eq 0 -a $$missing -eq 0

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci \
		&& echo pass > $(BUILD)/ci/signoff.result || echo fail > $(BUILD)/ci/signoff.result

# the ECO's patched copy: the spare configuration's lock and design on it
# (its design description is the ECO's), its own configuration's sources checks, the tone plan
# against the transcribed tables and the unit bench of the tone plan
ci-eco:
	$(MAKE) -f eco/tone.mk eco-source \
		&& { signoff run $(SPARE_CONFIG) --only lock,design --out $(BUILD)/signoff/ci_spare \
			&& echo pass > $(BUILD)/ci/spare.result || echo fail > $(BUILD)/ci/spare.result; } \
		&& signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_eco \
		&& $(MAKE) tone-plan-check MODEL=$(BUILD)/eco/src/model/tbtx_model.py \
		&& $(MAKE) tone-plan-bench RTL=$(BUILD)/eco/src/rtl MODEL=$(BUILD)/eco/src/model/tbtx_model.py \
		&& echo pass > $(BUILD)/ci/eco.result || echo fail > $(BUILD)/ci/eco.result

# release 1.3: the metal configuration's sources checks on the doubly
# patched copy
ci-metal:
	$(MAKE) -f eco/lost.mk lost-source \
		&& signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_metal \
		&& $(MAKE) reset-enables reset-enables-fail reset-copies reset-copies-fail CHECKS_OUT=$(BUILD)/ci/checks \
		&& echo pass > $(BUILD)/ci/metal.result || echo fail > $(BUILD)/ci/metal.result

ci-flow:
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=ci detail-place \
		&& echo pass > $(BUILD)/ci/flow.result || echo fail > $(BUILD)/ci/flow.result
	signoff run $(CONFIG) --early $(CI_RESULTS)/3_place.odb --out $(BUILD)/signoff/early \
		&& echo pass > $(BUILD)/ci/early.result || echo fail > $(BUILD)/ci/early.result
	cd . && PLACED_ODB=$(CI_RESULTS)/3_place.odb openroad -no_init -no_splash -exit -threads 4 \
		scripts/check_floorplan.tcl && echo pass > $(BUILD)/ci/floorplan.result || echo fail > $(BUILD)/ci/floorplan.result

include scripts/checks.mk
include eco/tone.mk
include eco/spare.mk
include eco/lost.mk

# port proof of mutant 102 (formal) and the same proof on a change that it
# must fail (formal-fail); each copy of the pre-corrector is flattened and its
# clock gates turned into enables before the miter
FORMAL_OUT := $(BUILD)/formal
FORMAL_RTL ?= rtl
PRECORR_RTL := $(addprefix $(FORMAL_RTL)/,tbtx_precorr.v tbtx_precorr_lane.v tbtx_fifo_tone.v tbtx_clock_gate.v \
	tbtx_cordic.v tbtx_cordic_step.v tbtx_mult_scale.v)

.PHONY: formal formal-fail

$(FORMAL_OUT)/%.json: $(PRECORR_RTL) tests/formal/clock_gate_cell.v tests/formal/clock_enables.py $(wildcard tests/formal/*.ys)
	@mkdir -p $(FORMAL_OUT)
	yosys -q -l $(FORMAL_OUT)/$*.log -p "read_verilog tests/formal/clock_gate_cell.v $(PRECORR_RTL); \
		hierarchy -top tbtx_precorr -chparam LANES 1; proc; flatten; opt_clean; \
		$(if $(wildcard tests/formal/$*.ys),script tests/formal/$*.ys;) write_json $(FORMAL_OUT)/$*.gated.json"
	python3 tests/formal/clock_enables.py $(FORMAL_OUT)/$*.gated.json $@

formal: $(FORMAL_OUT)/clean.json $(FORMAL_OUT)/mutant_102.json
	cp tests/formal/precorr.sby tests/formal/precorr_miter.sv $(FORMAL_OUT)/
	cd $(FORMAL_OUT) && sby -f precorr.sby mutant_102

formal-fail: $(FORMAL_OUT)/clean.json $(FORMAL_OUT)/write_stuck.json
	cp tests/formal/precorr.sby tests/formal/precorr_miter.sv $(FORMAL_OUT)/
	cd $(FORMAL_OUT) && sby -f precorr.sby write_stuck

# layout pictures for runs/ and the README, from the flow's full-size images
# of the ECO's database (make -f flow/flow.mk FLOW_VARIANT=base_eco_leak_tone
# route-image)
PICTURE_VARIANT ?= base_eco_leak_tone
runs/%.png: $(BUILD)/flow/reports/asap7/$(TOP)/$(PICTURE_VARIANT)/%.png
	convert $< -resize 400x -colors 64 $@

# full sign-off from a clean checkout: release 1.2's database (the flow to
# GDS, its ECO, leakage recovery and the tone plan ECO), the spare cells
# placed into it, the lost-slot status as a metal-only ECO on them, the three
# configurations of the sign-off command on their databases, the project's
# own checks on the spare and metal databases and the views of the metal
# ECO's database
SIGNOFF_VARIANT ?= base
SIGNOFF_BASE_LAYOUT = $(SIGNOFF_VARIANT)_eco_leak
SIGNOFF_LAYOUT = $(SIGNOFF_BASE_LAYOUT)_tone
SPARE_LAYOUT = $(SIGNOFF_LAYOUT)_spare
METAL_LAYOUT = $(SPARE_LAYOUT)_metal
ECO_CONFIG := signoff/$(TOP)_eco.toml
SPARE_CONFIG := signoff/$(TOP)_spare.toml
METAL_CONFIG := signoff/$(TOP)_metal.toml

# Both patched copies are synthesized beside the flow. The sign-off runs,
# the project's checks and the views only read the final databases, so they
# run side by side.
signoff:
	$(MAKE) -j3 signoff-base-flow eco-cones lost-synth
	$(MAKE) -j1 -f eco/tone.mk eco-stage TONE_BASE=$(SIGNOFF_VARIANT)
	$(MAKE) -j1 -f eco/spare.mk spare-stage SPARE_BASE=$(SIGNOFF_VARIANT)
	$(MAKE) -j1 -f eco/lost.mk metal-stage METAL_BASE=$(SIGNOFF_VARIANT)
	$(MAKE) -k -j6 signoff-run signoff-spare-run signoff-metal-run signoff-spare-checks signoff-metal-checks \
		signoff-spare-timing signoff-metal-timing views-checked; status=$$?; \
		$(MAKE) -k release-compare eco-except-check spare-except-check metal-except-check metal-checks-fail \
		&& exit $$status

# The flow's stages run one after the other, whatever the job count above.
signoff-base-flow:
	$(MAKE) -j1 -f flow/flow.mk FLOW_VARIANT=$(SIGNOFF_VARIANT) all
	$(MAKE) -j1 -f flow/flow.mk FLOW_VARIANT=$(SIGNOFF_VARIANT) eco
	$(MAKE) -j1 -f flow/flow.mk FLOW_VARIANT=$(SIGNOFF_VARIANT) leakage

# release 1.2's configuration on its rebuilt database
signoff-run:
	signoff run $(ECO_CONFIG) -j 3 -D variant=$(SIGNOFF_VARIANT) -D layout=$(SIGNOFF_LAYOUT) \
		-D start=$(SIGNOFF_BASE_LAYOUT) --out $(BUILD)/signoff/$(TOP)_eco

signoff-spare-run:
	signoff run $(SPARE_CONFIG) -j 4 -D variant=$(SIGNOFF_VARIANT) -D layout=$(SPARE_LAYOUT) \
		-D start=$(SIGNOFF_LAYOUT) --out $(BUILD)/signoff/$(TOP)_spare

signoff-metal-run:
	signoff run $(METAL_CONFIG) -j 4 -D variant=$(SIGNOFF_VARIANT) -D layout=$(METAL_LAYOUT) \
		-D start=$(SPARE_LAYOUT) --out $(BUILD)/signoff/$(TOP)_metal

# project checks on the spare database
SPARE_CHECKS_OUT := $(BUILD)/checks/spare
SPARE_CHECKS = VARIANT=$(SIGNOFF_VARIANT) LAYOUT=$(SPARE_LAYOUT) CHECKS_OUT=$(SPARE_CHECKS_OUT)
# the stages' own timing checks, setup at SS at least +10 ps and hold at FF
signoff-spare-timing:
	$(MAKE) -f eco/spare.mk spare-timing SPARE_BASE=$(SIGNOFF_VARIANT)
signoff-metal-timing:
	$(MAKE) -f eco/lost.mk metal-timing METAL_BASE=$(SIGNOFF_VARIANT)

signoff-spare-checks:
	$(MAKE) gated-flops vt-mix $(SPARE_CHECKS)
	CHECK_DIR=$(abspath $(SPARE_CHECKS_OUT))/scan_shift $(MAKE) scan-shift $(SPARE_CHECKS)
	$(MAKE) power $(SPARE_CHECKS) POWER_CONFIG=$(SPARE_CONFIG) POWER_CASES=",cases=cases" \
		POWER_OUT=$(BUILD)/signoff/power_spare
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=$(SPARE_LAYOUT) clock-report
	$(MAKE) -f eco/spare.mk spare-floorplan spare-check spare-check-fail SPARE_BASE=$(SIGNOFF_VARIANT)

# project checks on the metal ECO's database and on the doubly patched RTL
METAL_CHECKS_OUT := $(BUILD)/checks/metal
METAL_CHECKS = VARIANT=$(SIGNOFF_VARIANT) LAYOUT=$(METAL_LAYOUT) CHECKS_OUT=$(METAL_CHECKS_OUT)
signoff-metal-checks:
	$(MAKE) fourstate $(METAL_CHECKS) RTL_DIR=$(abspath $(BUILD)/lost/src/rtl)
	$(MAKE) reset-enables reset-enables-fail CHECKS_OUT=$(METAL_CHECKS_OUT)
	$(MAKE) gated-flops vt-mix $(METAL_CHECKS)
	CHECK_DIR=$(abspath $(METAL_CHECKS_OUT))/scan_shift $(MAKE) scan-shift $(METAL_CHECKS)
	$(MAKE) power $(METAL_CHECKS) POWER_CONFIG=$(METAL_CONFIG) POWER_CASES=",cases=cases" \
		POWER_OUT=$(BUILD)/signoff/power_metal
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=$(METAL_LAYOUT) clock-report
	$(MAKE) -f eco/spare.mk spare-floorplan spare-check SPARE_BASE=$(SIGNOFF_VARIANT) SPARE_VARIANT=$(METAL_LAYOUT) \
		SPARE_CHECK_OUT=$(abspath $(METAL_CHECKS_OUT)) \
		SPARE_CHANGES=$(abspath $(BUILD))/flow/reports/asap7/$(TOP)/$(METAL_LAYOUT)/eco_metal_changes.txt
	$(MAKE) tone-plan-check MODEL=$(BUILD)/lost/src/model/tbtx_model.py
	$(MAKE) tone-plan-bench RTL=$(BUILD)/lost/src/rtl MODEL=$(BUILD)/lost/src/model/tbtx_model.py
	RESET_COPIES=1 DESIGN=eco/lost_design.json TB_DIR=$(BUILD)/lost/src/tb RTL_DIR=$(abspath $(BUILD)/lost/src/rtl) \
		OUT=$(abspath $(BUILD))/txgate/lost $(MAKE) tx-gate CHECKS_OUT=$(METAL_CHECKS_OUT)
	$(MAKE) reset-copies-fail CHECKS_OUT=$(METAL_CHECKS_OUT)
	$(MAKE) formal formal-fail FORMAL_RTL=$(BUILD)/lost/src/rtl

# the spare and metal databases' figures against release 1.2's
release-compare:
	@mkdir -p $(BUILD)/checks
	set -o pipefail; for step in spare metal; do \
		python3 eco/compare.py --against 1.2 --label $$step --report $(BUILD)/signoff/$(TOP)_$$step/report.json \
			--power $(BUILD)/signoff/power_$$step --vt-mix $(BUILD)/checks/$$step/vt_mix.log \
			--gated-flops $(BUILD)/checks/$$step/gated_flops.log || exit 1; \
	done | tee $(BUILD)/checks/release_compare.log

views:
	$(MAKE) -f flow/flow.mk FLOW_VARIANT=$(SIGNOFF_VARIANT) VIEW_VARIANT=$(METAL_LAYOUT) views

# the views, then the views check on two broken copies of them
views-checked:
	$(MAKE) views
	$(MAKE) check-views-fail

# the except lists of the spare and metal configurations against their
# stages' reports, each also seen to fail on a copy with one entry dropped
.PHONY: spare-except-check metal-except-check
spare-except-check:
	$(MAKE) -f eco/spare.mk spare-except-check
metal-except-check:
	$(MAKE) -f eco/lost.mk metal-except-check

# the metal ECO's timing check on a database with a real setup violation
.PHONY: metal-checks-fail
metal-checks-fail:
	$(MAKE) -f eco/lost.mk metal-timing-fail
