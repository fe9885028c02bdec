# auklet_tbtx: model vectors, testbench, flow, sign-off and hand-off views

SHELL      := /bin/bash
TOP        := auklet_tbtx
CONFIG     := signoff/$(TOP).toml
PYTHON     ?= python3
BUILD      := build

.PHONY: all cases model-check bench lint ci signoff clean

all: bench

# model vectors
cases: model-check
	$(PYTHON) model/cases.py tests/cases

model-check:
	$(PYTHON) model/check_model.py

# rtl lint and testbench
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP) rtl/*.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
