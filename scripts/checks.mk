# project checks that the sign-off command does not make

VARIANT ?= base
LAYOUT ?= $(VARIANT)
STAGE ?= 6_final
CHECKS_RESULTS ?= build/flow/results/asap7/auklet_tbtx/$(LAYOUT)
NETLIST ?= $(CHECKS_RESULTS)/6_final.v
ODB ?= $(CHECKS_RESULTS)/6_final.odb
SPEF ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_OUT := build/checks
OPENROAD_CHECK = openroad -no_init -no_splash -exit -threads 4

# the logs are written through tee, so a failing tool must still fail the target
SHELL := /bin/bash

.PHONY: fourstate tx-gate gated-flops vt-mix power power-groups scan-shift scan-shift-broken check-views check-views-fail \
	reset-enables reset-enables-fail reset-copies reset-copies-fail

# the RTL always, and the netlist unless NETLIST is given empty
fourstate:
	scripts/fourstate.sh
	$(if $(NETLIST),scripts/fourstate.sh $(NETLIST))

# every testbench run with the transmit gate's monitor bound in
tx-gate:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; scripts/tx_gate.sh 2>&1 | tee $(CHECKS_OUT)/tx_gate.log

# Enables of clock gates over registers without reset that the internal
# reset can close. The release 1.3 RTL must be staged first
# (make -f eco/lost.mk lost-source).
RESET_RTL ?= $(BUILD)/lost/src/rtl
reset-enables:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; python3 scripts/reset_enables.py $(RESET_RTL) --out $(CHECKS_OUT)/reset_enables 2>&1 \
		| tee $(CHECKS_OUT)/reset_enables.log

# the same check on a copy whose batch launch takes the plain reset again
RESET_BAD = $(BAD)/reset_enable_split
reset-enables-fail:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	cp -r $(RESET_RTL) $(RESET_BAD)/rtl
	patch -s -d $(RESET_BAD) -p1 --no-backup-if-mismatch < tests/checks/reset_enable_split.patch
	$(EXPECT_FAIL) $(RESET_BAD).log '^FAIL u_ctrl\.u_cg_batch: the clk reset closes the enable ' \
		'^RESET ENABLES FAIL: 1$$' -- python3 scripts/reset_enables.py $(RESET_BAD)/rtl --out $(RESET_BAD)

# the transmit gate check with the reset copy monitor on the release 1.3
# copy, and on a copy whose clk reset copy sits below the batch gate
LOST_SRC ?= $(abspath build/lost/src)
RESET_COPY_BAD = $(BAD)/reset_copy_batch_gate
reset-copies:
	RESET_COPIES=1 DESIGN=eco/lost_design.json TB_DIR=$(LOST_SRC)/tb RTL_DIR=$(LOST_SRC)/rtl \
		OUT=$(abspath $(CHECKS_OUT))/reset_copies $(MAKE) tx-gate CHECKS_OUT=$(CHECKS_OUT)/reset_copies

reset-copies-fail:
	rm -rf $(RESET_COPY_BAD)
	mkdir -p $(RESET_COPY_BAD)
	cp -r $(LOST_SRC)/rtl $(RESET_COPY_BAD)/rtl
	patch -s -d $(RESET_COPY_BAD) -p1 --no-backup-if-mismatch < tests/faults/reset_copy_batch_gate.patch
	$(EXPECT_FAIL) $(RESET_COPY_BAD).log '^RESET COPY MISMATCH at .*: u_ctrl\.rst_q reads 0, its free-running copy 1' \
		'a clocked reset copy differs from its free-running copy' -- \
		env RESET_COPIES=1 DESIGN=eco/lost_design.json TB_DIR=$(LOST_SRC)/tb RTL_DIR=$(abspath $(RESET_COPY_BAD))/rtl \
		OUT=$(abspath $(RESET_COPY_BAD))/out scripts/tx_gate.sh

gated-flops:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; ODB=$(ODB) NETLIST=$(NETLIST) $(OPENROAD_CHECK) scripts/gated_flops.tcl 2>&1 \
		| grep -v 'ORD-2011' | tee $(CHECKS_OUT)/gated_flops.log

vt-mix:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; ODB=$(ODB) NETLIST=$(NETLIST) $(OPENROAD_CHECK) scripts/vt_mix.tcl 2>&1 \
		| grep -v 'ORD-2011' | tee $(CHECKS_OUT)/vt_mix.log

# the sign-off power check once for each window, then the ratios of their
# standard-cell power
POWER_OUT ?= build/signoff/power
POWER_CONFIG ?= signoff/auklet_tbtx.toml
POWER_CASES ?=
power:
	for run in workload idle partial; do \
		signoff run $(POWER_CONFIG) --only power -j 4 -D power_run=test=$$run$(POWER_CASES) \
			-D variant=$(VARIANT) -D layout=$(LAYOUT) -D stage=$(STAGE) --out $(POWER_OUT)/$$run || exit 1; \
	done
	python3 scripts/power_ratio.py $(POWER_OUT)

# standard-cell power of the three runs by part of the design, for the run records
power-groups:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; ODB=$(ODB) POWER_DIRS="$(foreach run,workload idle partial,$(POWER_OUT)/$(run))" \
		$(OPENROAD_CHECK) scripts/power_groups.tcl 2>&1 | grep -v 'ORD-2011' | tee $(CHECKS_OUT)/power_groups.log

scan-shift:
	scripts/scan_shift.sh $(NETLIST)

# a copy of the netlist with one chain cut must fail, and fail in the testbench
SCAN_BROKEN_OUT := $(CHECKS_OUT)/scan_shift_broken
scan-shift-broken:
	tests/scan/break_chain.sh $(NETLIST) $(SCAN_BROKEN_OUT)/broken.v
	if CHECK_DIR=$(SCAN_BROKEN_OUT) scripts/scan_shift.sh $(SCAN_BROKEN_OUT)/broken.v; then \
		echo "the broken copy passed the scan shift"; exit 1; \
	fi
	grep -qx 'SCAN FAIL' $(SCAN_BROKEN_OUT)/run.log
	@echo "broken chain found"

# each project check but the scan shift once on a bad input, which it must
# fail for the right reason; the bad databases are edited copies of the
# flow variant's own
BAD := $(CHECKS_OUT)/bad
BAD_SOURCE ?= build/flow/results/asap7/auklet_tbtx/$(VARIANT)
BAD_CASES := fourstate gated_flops vt_mix power_idle power_leakage power_window floorplan floorplan_pin_position floorplan_sram_clock clock_report
OPENROAD_BAD = openroad -no_init -no_splash -exit -threads 2
EXPECT_FAIL = tests/checks/expect_fail.sh

.PHONY: checks-fail checks-fail-fourstate checks-fail-gated-flops checks-fail-vt-mix \
	checks-fail-power-reports checks-fail-power-idle checks-fail-power-leakage checks-fail-power-window \
	checks-fail-floorplan checks-fail-clock-report

# The cases run one at a time, since each OpenROAD session holds the whole
# design, and every case runs even after another one has failed.
checks-fail:
	@mkdir -p $(BAD)
	@rm -f $(BAD)/*.result
	-$(MAKE) -j1 -k checks-fail-fourstate checks-fail-gated-flops checks-fail-vt-mix \
		checks-fail-power-idle checks-fail-power-leakage checks-fail-power-window checks-fail-floorplan checks-fail-clock-report
	@expected=0; \
	 for name in $(BAD_CASES); do \
		if [ -f $(BAD)/$$name.result ]; then cat $(BAD)/$$name.result; else echo "$$name: no bad input"; fi; \
		grep -q 'failed as expected' $(BAD)/$$name.result 2>/dev/null && expected=$$((expected + 1)); \
	 done; \
	 echo "$$expected of $(words $(BAD_CASES)) checks failed as expected on a bad input"; \
	 test $$expected -eq $(words $(BAD_CASES))

checks-fail-fourstate:
	tests/checks/fourstate_rtl.sh $(BAD)/fourstate_rtl
	$(EXPECT_FAIL) $(BAD)/fourstate.log '^UNKNOWN fe_first ' '^FOURSTATE FAIL: RTL ' -- \
		env RTL_DIR=$(BAD)/fourstate_rtl scripts/fourstate.sh

checks-fail-gated-flops:
	SOURCE_ODB=$(BAD_SOURCE)/6_final.odb BAD_ODB=$(BAD)/ungated_flops.odb \
		$(OPENROAD_BAD) tests/checks/ungated_flops.tcl
	$(EXPECT_FAIL) $(BAD)/gated_flops.log '^FAIL: [0-9.]+% of own flops behind a clock gate' -- \
		env ODB=$(BAD)/ungated_flops.odb $(OPENROAD_BAD) scripts/gated_flops.tcl

checks-fail-vt-mix:
	SOURCE_ODB=$(BAD_SOURCE)/6_final.odb BAD_ODB=$(BAD)/slvt_cells.odb \
		$(OPENROAD_BAD) tests/checks/slvt_cells.tcl
	$(EXPECT_FAIL) $(BAD)/vt_mix.log '^FAIL: SLVT is [0-9.]+% of cells' -- \
		env ODB=$(BAD)/slvt_cells.odb $(OPENROAD_BAD) scripts/vt_mix.tcl

checks-fail-power-reports:
	python3 tests/checks/power_reports.py $(BAD)/power

checks-fail-power-idle: checks-fail-power-reports
	$(EXPECT_FAIL) $(BAD)/power_idle.log '^idle power is [0-9.]+% of full load' '^power ratio failed$$' -- \
		python3 scripts/power_ratio.py $(BAD)/power/idle_over

checks-fail-power-leakage: checks-fail-power-reports
	$(EXPECT_FAIL) $(BAD)/power_leakage.log 'partial/report.json lacks leakage_power_mw' -- \
		python3 scripts/power_ratio.py $(BAD)/power/no_leakage

checks-fail-power-window: checks-fail-power-reports
	$(EXPECT_FAIL) $(BAD)/power_window.log '^the three runs do not cover the same window' -- \
		python3 scripts/power_ratio.py $(BAD)/power/short_window

checks-fail-floorplan:
	SOURCE_ODB=$(BAD_SOURCE)/3_place.odb BAD_ODB=$(BAD)/moved_pin.odb \
		$(OPENROAD_BAD) tests/checks/moved_pin.tcl
	$(EXPECT_FAIL) $(BAD)/floorplan.log '^FAIL pins: .* 1 misplaced .*fe_valid\[0\] \(south' \
		'^FAIL pins: .* 1 away from them .*fe_valid\[0\] ' '^floorplan check failed: 2$$' -- \
		env PLACED_ODB=$(BAD)/moved_pin.odb FLOORPLAN_ODB=$(BAD_SOURCE)/2_floorplan.odb \
		$(OPENROAD_BAD) scripts/check_floorplan.tcl
	SOURCE_ODB=$(BAD_SOURCE)/3_place.odb BAD_ODB=$(BAD)/shifted_pin.odb \
		$(OPENROAD_BAD) tests/checks/shifted_pin.tcl
	$(EXPECT_FAIL) $(BAD)/floorplan_pin_position.log '^FAIL pins: .* 1 away from them .*fe_valid\[0\] \(M5 at ' \
		'^floorplan check failed: 1$$' -- \
		env PLACED_ODB=$(BAD)/shifted_pin.odb FLOORPLAN_ODB=$(BAD_SOURCE)/2_floorplan.odb \
		$(OPENROAD_BAD) scripts/check_floorplan.tcl
	SOURCE_ODB=$(BAD_SOURCE)/3_place.odb BAD_ODB=$(BAD)/free_sram_clock.odb \
		$(OPENROAD_BAD) tests/checks/free_sram_clock.tcl
	$(EXPECT_FAIL) $(BAD)/floorplan_sram_clock.log '^FAIL macros: .* clock from port clk ' '^floorplan check failed: 1$$' -- \
		env PLACED_ODB=$(BAD)/free_sram_clock.odb FLOORPLAN_ODB=$(BAD_SOURCE)/2_floorplan.odb \
		$(OPENROAD_BAD) scripts/check_floorplan.tcl

checks-fail-clock-report:
	SOURCE_ODB=$(BAD_SOURCE)/6_final.odb BAD_ODB=$(BAD)/delayed_clock.odb \
		$(OPENROAD_BAD) tests/checks/delayed_clock.tcl
	$(EXPECT_FAIL) $(BAD)/clock_report.log '^FAIL clk SS: skew .* at u_rotator\.fe_valid\[0\]' '^clock report failed: 1$$' -- \
		env ODB=$(BAD)/delayed_clock.odb SPEF=$(BAD_SOURCE)/6_final.spef CORNER=SS \
		$(OPENROAD_BAD) scripts/clock_report.tcl

# hand-off views read back against each other, the floorplan and the flat
# timing of their netlist and parasitics
VIEWS ?= build/views
check-views:
	scripts/check_views.sh $(VIEWS)

# two copies of the views, each with one fault, which the views check must
# fail for the right reason; only the SS corner is timed on them
VIEW_BAD_CASES := views_moved_pin views_dropped_arc

.PHONY: check-views-fail-moved-pin check-views-fail-dropped-arc

check-views-fail:
	@mkdir -p $(BAD)
	@rm -f $(foreach name,$(VIEW_BAD_CASES),$(BAD)/$(name).result)
	-$(MAKE) -j1 -k check-views-fail-moved-pin check-views-fail-dropped-arc
	@expected=0; \
	 for name in $(VIEW_BAD_CASES); do \
		if [ -f $(BAD)/$$name.result ]; then cat $(BAD)/$$name.result; else echo "$$name: no bad input"; fi; \
		grep -q 'failed as expected' $(BAD)/$$name.result 2>/dev/null && expected=$$((expected + 1)); \
	 done; \
	 echo "$$expected of $(words $(VIEW_BAD_CASES)) bad views failed as expected"; \
	 test $$expected -eq $(words $(VIEW_BAD_CASES))

check-views-fail-moved-pin:
	python3 tests/views/break_views.py moved_pin $(VIEWS) $(BAD)/views_moved_pin
	$(EXPECT_FAIL) $(BAD)/views_moved_pin.log \
		'^FAIL pins: [0-9]+ of [0-9]+ ports on their edge, span and layer, 1 misplaced \{fe_valid\[0\] \(south' \
		'^FAIL pins: LEF and GDS differ on 1 of [0-9]+ pins \{fe_valid\[0\] ' -- \
		env CORNERS=SS scripts/check_views.sh $(BAD)/views_moved_pin $(BAD)/views_moved_pin_check

check-views-fail-dropped-arc:
	python3 tests/views/break_views.py dropped_arc $(VIEWS) $(BAD)/views_dropped_arc
	$(EXPECT_FAIL) $(BAD)/views_dropped_arc.log \
		'^FAIL SS arcs: .* 1 wrong \{enc_valid\[0\] setup \{\}, flat \{clk\}\}' \
		'^FAIL SS input setup: .*no figure in the view for \{enc_valid\[0\]\}' -- \
		env CORNERS=SS scripts/check_views.sh $(BAD)/views_dropped_arc $(BAD)/views_dropped_arc_check
