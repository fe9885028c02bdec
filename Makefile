# auklet_tbtx: model vectors, testbench, flow, sign-off and hand-off views

SHELL      := /bin/bash
TOP        := auklet_tbtx
CONFIG     := signoff/$(TOP).toml
PYTHON     ?= python3
BUILD      := build
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: all cases model-check bench lint ci signoff clean

all: bench

# model vectors
cases: model-check
	$(PYTHON) model/cases.py tests/cases

model-check:
	$(PYTHON) model/check_model.py

# rtl lint and testbench
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN --top-module $(TOP) rtl/*.v $(KIT_VERILOG)/fakeram_256x64.v $(KIT_VERILOG)/fakeram7_256x32.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*

include scripts/checks.mk
