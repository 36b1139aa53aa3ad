SHELL := /bin/bash
CHECK_FLOW ?= build/flow
CHECK_DIR ?= build/checks
CHECK_JOBS ?= 2
export CHECK_ODB ?= $(CHECK_FLOW)/6_final.odb
export CHECK_SPEF_SLOW ?= $(CHECK_FLOW)/6_final.spef
export CHECK_SPEF_FAST ?= $(CHECK_FLOW)/6_final.spef
export CHECK_SDC_DIR ?= constraints
CHECK_NETLIST ?= $(CHECK_FLOW)/6_final.v
CHECK_FLOORPLAN ?= $(CHECK_FLOW)/2_floorplan.odb
CHECK_OUTLINE ?= $(CHECK_FLOW)/outline.json
CHECK_CHAINS ?= $(CHECK_FLOW)/scan_chains.json
CHECK_GDS ?= $(CHECK_FLOW)/6_final.gds
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash

.PHONY: checks grade skew slvt utilization xcheck scanshift spacing check-netlist

checks: grade skew slvt utilization xcheck scanshift spacing

# each target keeps its table in CHECK_DIR/NAME.txt
grade:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_OUT=$(CHECK_DIR)/grade $(CHECK_OPENROAD) -threads 2 scripts/grade_report.tcl | tee $(CHECK_DIR)/grade.txt

skew:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_OUT=$(CHECK_DIR)/skew $(CHECK_OPENROAD) -threads 2 scripts/clock_skew.tcl | tee $(CHECK_DIR)/skew.txt

slvt:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/slvt_share.py $(CHECK_NETLIST) | tee $(CHECK_DIR)/slvt.txt

utilization:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; $(CHECK_OPENROAD) -threads 1 -python scripts/utilization.py --outline $(CHECK_OUTLINE) \
	    --floorplan $(CHECK_FLOORPLAN) --final $(CHECK_ODB) | tee $(CHECK_DIR)/utilization.txt

xcheck:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/xcheck.py $(CHECK_NETLIST) --out $(CHECK_DIR)/xcheck | tee $(CHECK_DIR)/xcheck.txt

scanshift:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains "$(CHECK_CHAINS)" --jobs $(CHECK_JOBS) \
	    --out $(CHECK_DIR)/scanshift | tee $(CHECK_DIR)/scanshift.txt

# every metal gap under the layer's minimum spacing on the whole GDS, short edges included
spacing:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/metal_spacing.py $(CHECK_GDS) --out $(CHECK_DIR)/spacing | tee $(CHECK_DIR)/spacing.txt

# netlist of a database that the flow wrote none for, as CHECK_DIR/NAME.v
check-netlist:
	mkdir -p $(CHECK_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECK_ODB) $(CHECK_DIR)/$(notdir $(CHECK_ODB:.odb=.v)) | $(CHECK_OPENROAD) -threads 1
