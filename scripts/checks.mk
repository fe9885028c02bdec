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

.PHONY: fourstate gated-flops vt-mix power scan-shift

# the RTL always, and the netlist unless NETLIST is given empty
fourstate:
	scripts/fourstate.sh
	$(if $(NETLIST),scripts/fourstate.sh $(NETLIST))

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
POWER_OUT := build/signoff/power
power:
	for run in workload idle partial; do \
		signoff run signoff/auklet_tbtx.toml --only power -j 4 -D power_run=test=$$run \
			-D variant=$(VARIANT) -D layout=$(LAYOUT) -D stage=$(STAGE) --out $(POWER_OUT)/$$run || exit 1; \
	done
	python3 scripts/power_ratio.py $(POWER_OUT)

scan-shift:
	scripts/scan_shift.sh $(NETLIST)
