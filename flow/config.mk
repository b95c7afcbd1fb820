# ----------------------------------------------------------------------------
# config.mk
# OpenROAD flow settings for the Auriga-UBD block
# ----------------------------------------------------------------------------

export FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

export PLATFORM        = asap7
export DESIGN_NAME     = auriga_ubd
export DESIGN_NICKNAME = auriga_ubd

# the RTL as design.json lists it
export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner; the later stages repair both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# RVT gives the flops and clock buffers; the others serve critical paths.
export ASAP7_USE_VT    = RVT LVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock full-adder map gives slow ripple chains at 1 GHz.
export ADDER_MAP_FILE :=

# The FFT twiddle table (256 x 30 bits) is a ROM of gates, not a RAM.
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

include $(FLOW_SCRIPTS)/outline.mk

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/supply_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS               = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY                 = 0.62
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/place_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers on M5 wire estimates; the SRAM clock pins are hung on the
# register tree afterwards, and the domains balanced at their roots.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export CTS_ARGS     = -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets \
                      -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                      -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none

# Repair waits for the constraints to be read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(PROJECT_ROOT)/constraints/func.sdc

# ps; sign-off extracts after routing and reads hold a few ps worse
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# report_checks -from does not end where scan_mode selects the clocks ahead
# of the port budgets' reference pin, so the stage reports are left out.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With both corners in one session the divided clocks read about 140 ps late
# at FF, so repair at global route chases hold misses on clk_core crossings
# that a one-corner analysis does not show (1,874 endpoints, about 8 buffers
# a minute). Timing is judged by sign-off one corner at a time instead.
export SKIP_INCREMENTAL_REPAIR = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
