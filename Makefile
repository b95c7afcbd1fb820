# ----------------------------------------------------------------------------
# Makefile
# Build, flow and check targets for Auriga-UBD
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
RUN          ?= base
NUM_CORES    ?= 8
FLOW_WORK    := $(CURDIR)/build/flow/$(RUN)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/auriga_ubd/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/auriga_ubd/base

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place outline check-floorplan check-floorplan-cases cases cases-current bench-lint ci signoff

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Placement, then the checks that stop CI: a name in the constraints that
# matches nothing, an untimed endpoint, an illegal macro or a loose supply.
place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check \
	    CHECK_SDC=$(CURDIR)/constraints/func.sdc

# Floorplan and scan targets on the placed block
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
                  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v

check-floorplan:
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_EDIT=

# Each case spoils the placed block and must be reported.
check-floorplan-cases:
	@for edit in tests/cases/floorplan/*.tcl; do \
	    $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_$$(basename $$edit .tcl) \
	        CHECK_EDIT=$(CURDIR)/$$edit 2>&1 | grep -E '^FAIL|FLOORPLAN CHECK' || true; \
	    grep -q 'FLOORPLAN CHECK FAILED' $(FLOW_LOGS)/check_$$(basename $$edit .tcl).log || \
	        { echo "$$edit: not reported"; exit 1; }; \
	done

# Core outline from the synthesized netlist; rerun after an RTL change and
# commit flow/outline.mk until RTL freeze.
outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline \
	    OUTLINE_FILE=$(CURDIR)/flow/outline.mk

# ----------------------------------------------------------------------------
# Model, bench and continuous integration
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

# RTL and bench from design.json, linted together as Verilator builds them
DESIGN_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                 print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

KIT_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench-lint:
	verilator --lint-only --timing -Wall -Wno-fatal --top-module $(BENCH_TOP) \
	    $(DESIGN_FILES) $(addprefix -v ,$(KIT_MODELS))

# The committed cases must be exactly what the model writes.
cases-current: cases
	git diff --exit-code --stat -- tests/cases

ci: cases-current bench-lint
	signoff run signoff/auriga_ubd.toml --only lock,design,bench,coverage,mutants
	$(MAKE) synth floorplan place
	signoff run signoff/auriga_ubd.toml --early $(FLOW_RESULTS)/3_place.odb
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from a clean checkout: the whole flow to GDS, then the sign-off
# command on all of it. The clock-tree, routing and ECO stages are still the
# stock ones, so this target does not yet pass.
signoff: cases-current
	$(ORFS) finish
	signoff run signoff/auriga_ubd.toml
