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

.PHONY: lost-source lost-synth metal-plan metal-stage metal-timing metal-except metal-except-check metal-timing-fail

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
# then write 6_final.odb, .gds, .v and .spef. The relieve step then takes
# the last setup miss under +10 ps off on that routed database (it keeps the
# database before it as 6_metal_routed.odb), and the final report runs again.
metal-stage: metal-plan
	@mkdir -p $(METAL_RESULTS)
	$(MAKE) -C $(LOST_ROOT) -f flow/flow.mk FLOW_VARIANT=$(METAL_BASE) sources
	/usr/bin/time -f '%E elapsed, %M kB peak' -o $(METAL_FLOW_WORK)/metal_$(METAL_BASE).time \
	$(METAL_FLOW) run RUN_SCRIPT=$(LOST_ROOT)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=9_metal \
		METAL_SOURCE=$(METAL_SOURCE_RESULTS) METAL_PLAN=$(LOST_PLAN)
	$(METAL_FLOW) do-6_report do-gds
	$(METAL_FLOW) run RUN_SCRIPT=$(LOST_ROOT)/eco/metal_relieve.tcl RUN_LOG_NAME_STEM=9_metal_relieve
	$(METAL_FLOW) do-6_report do-gds elapsed

# setup and hold from the ECO's own extraction, one corner a session
metal-timing:
	status=0; for corner in slow fast; do \
		$(METAL_FLOW) CORNERS=$$corner run RUN_SCRIPT=$(LOST_ROOT)/eco/metal_timing.tcl \
			RUN_LOG_NAME_STEM=9_metal_timing_$$corner || status=1; \
	done; exit $$status

# the [frozen] except list and the lost count's crossing entry of the metal
# configuration from the ECO's change list (metal-except writes them), and
# their check, which must fail on a copy of the configuration whose crossing
# names another spare flop
METAL_CONFIG_FILE := $(LOST_ROOT)/signoff/auklet_tbtx_metal.toml
METAL_BAD := $(LOST_ROOT)/build/checks/metal/bad
metal-except:
	python3 $(LOST_ROOT)/eco/spare_except.py metal $(METAL_REPORTS)/eco_metal_changes.txt $(METAL_CONFIG_FILE)
metal-except-check:
	@mkdir -p $(METAL_BAD)
	python3 $(LOST_ROOT)/eco/spare_except.py --check metal $(METAL_REPORTS)/eco_metal_changes.txt $(METAL_CONFIG_FILE)
	sed 's/^from = \["spare_g[0-9]*_flop_[0-9]"\]$$/from = ["spare_g99_flop_9"]/' $(METAL_CONFIG_FILE) \
		> $(METAL_BAD)/metal_other_flop.toml
	! cmp -s $(METAL_CONFIG_FILE) $(METAL_BAD)/metal_other_flop.toml
	if python3 $(LOST_ROOT)/eco/spare_except.py --check metal $(METAL_REPORTS)/eco_metal_changes.txt \
		$(METAL_BAD)/metal_other_flop.toml; then echo "the except check passed a crossing of another flop"; exit 1; fi
	@echo "except check failed as expected on a crossing of another flop"

# the ECO's timing check on a copy of its database with a real setup
# violation (the worst path's cells at the regular threshold), in a flow
# variant of its own; the check must fail there and read a negative slack
METAL_BAD_VARIANT = $(METAL_VARIANT)_slow_path
METAL_BAD_RESULTS = $(METAL_FLOW_WORK)/results/asap7/auklet_tbtx/$(METAL_BAD_VARIANT)
METAL_BAD_REPORTS = $(METAL_FLOW_WORK)/reports/asap7/auklet_tbtx/$(METAL_BAD_VARIANT)
METAL_BAD_LOGS = $(METAL_FLOW_WORK)/logs/asap7/auklet_tbtx/$(METAL_BAD_VARIANT)
metal-timing-fail:
	rm -rf $(METAL_BAD_RESULTS) $(METAL_BAD_REPORTS) $(METAL_BAD_LOGS)
	mkdir -p $(METAL_BAD_RESULTS) $(METAL_BAD_REPORTS)
	cp $(METAL_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.spef $(METAL_BAD_RESULTS)/
	cp $(METAL_REPORTS)/eco_metal_changes.txt $(METAL_BAD_REPORTS)/
	$(METAL_FLOW) CORNERS=slow run RUN_SCRIPT=$(LOST_ROOT)/tests/checks/slow_path.tcl \
		RUN_LOG_NAME_STEM=9_slow_path BAD_ODB=$(METAL_BAD_RESULTS)/6_final.odb
	if $(METAL_FLOW) FLOW_VARIANT=$(METAL_BAD_VARIANT) CORNERS=slow run RUN_SCRIPT=$(LOST_ROOT)/eco/metal_timing.tcl \
		RUN_LOG_NAME_STEM=9_metal_timing_slow; then \
		echo "the metal timing check passed a database with a real setup violation"; exit 1; fi
	grep -q '^METAL TIMING FAIL' $(METAL_BAD_LOGS)/9_metal_timing_slow.log
	awk '/^FIGURE metal_setup_slow_ps/ {found = 1; if ($$3 >= 0) bad = 1} END {exit !(found && !bad)}' \
		$(METAL_BAD_LOGS)/9_metal_timing_slow.log
	@echo "metal timing check failed as expected on a real setup violation"

# picture of the spare cells on the metal ECO's database, the used ones in
# a second colour (runs/spare-map.png is made by this target)
METAL_IMAGE ?= $(LOST_ROOT)/build/checks/metal/spare-map.png
metal-image:
	@mkdir -p $(dir $(METAL_IMAGE))
	ODB=$(METAL_RESULTS)/6_final.odb CHANGES=$(METAL_REPORTS)/eco_metal_changes.txt IMAGE=$(METAL_IMAGE) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash $(LOST_ROOT)/eco/spare_image.tcl
