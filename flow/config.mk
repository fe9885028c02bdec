PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = auklet_tbtx
export DESIGN_NICKNAME = auklet_tbtx

# synthesis
LANES ?= 1
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 121.392 157.41
export CORE_AREA = 1.08 1.08 120.312 156.33
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement and scan chains
# global routing of the first placement used 14% of the tracks with no
# overflow, so the placer's own congestion loop only cost run time
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ports.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/repair.tcl

# electrical repair
# The routed second pass left one net 9% over the slew limit at SS in
# sign-off, where the flow's own estimate had it just under; every repair
# of slew keeps 15% in hand.
export SLEW_MARGIN = 15

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# timing repair runs in the flow's own hook, after the constraints are read
# again with the tree built
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl
# The builder balances with its root buffer. BUFx16f there took 0.42 mW of
# the idle run in delay chains (route-5), and BUFx12 gave 0.115 mW less
# clock power above the gates in the tree-4 trial.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_repair.tcl
export FLOW_CONSTRAINTS = $(PROJECT_ROOT)/constraints/flow.sdc
# On route-5, sign-off at FF read the hold slack of the endpoints that the
# flow had repaired (under 20 ps after the tree) at most 7.1 ps below the
# flow's own figure, and 1% of them more than 4.2 ps below. 10 ps covers
# that, and the ECO stage repairs what routing takes beyond it.
export HOLD_SLACK_MARGIN = 10

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl

# hooks that the stock flow does not track as prerequisites
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(STAGE_RESULTS)/2_1_floorplan.odb: $(PROJECT_ROOT)/flow/scan.tcl
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(PROJECT_ROOT)/flow/scan_chains.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(PROJECT_ROOT)/flow/pins.tcl $(PROJECT_ROOT)/flow/pin_positions.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PROJECT_ROOT)/flow/ports.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PROJECT_ROOT)/flow/repair.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PROJECT_ROOT)/flow/clock_tree.tcl $(PROJECT_ROOT)/flow/clock_repair.tcl $(PROJECT_ROOT)/flow/scan_reorder.tcl \
  $(PROJECT_ROOT)/constraints/flow.sdc $(PROJECT_ROOT)/constraints/func.sdc
$(STAGE_RESULTS)/5_1_grt.odb: $(PROJECT_ROOT)/flow/route_repair.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(PROJECT_ROOT)/flow/final_rc.tcl
