SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

CONFIG := signoff/hilltop_tc.toml
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint model model-faults rtl-signoff mutants ci signoff views clean

all: views

# rtl checks
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-BLKSEQ -Wno-UNDRIVEN --timescale 1ns/1ps \
	  --top-module hilltop_tc $(RTL) tb/models/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl-signoff:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/rtl

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# model check, outside ci
model:
	$(MAKE) -C murphi model

model-faults:
	$(MAKE) -C murphi faults

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

ci:
	python3 scripts/ci.py

signoff: gds
	signoff run $(CONFIG) --out build/signoff/hilltop_tc
	$(MAKE) checks

clean:
	rm -rf build/*
