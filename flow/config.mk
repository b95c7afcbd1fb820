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

# Inferred arrays are mapped to registers before Yosys reshapes them, ROM
# output registers stay registers and state machines keep their encoding,
# so that every register keeps its RTL name for the RTL-to-netlist match.
export SYNTH_ARGS             = -noabc -nordff -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memory.tcl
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
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)/fanout.tcl
export MAX_DATA_FANOUT               = 32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers on M5 wire estimates, routed on M5 to M7 (routing section)
# with double spacing on the upper half of the levels. Clusters of 20 sinks
# within 15 um: with 30 within 25 um the latest clk_quarter leaf came 41 ps
# later at SS after the tree (trial runs 14 and 15 on run 13's placement).
# Their leaf buffers are BUFx8. As BUFx16f they took 10.7 of the tree's
# 20.3 mW at TT in internal power alone (placement estimates); built with
# BUFx8 on run 18's placement, the tree took 13.2 mW and its window fell
# from 71.2 / 62.5 to 58.3 / 50.5 ps at SS / FF (trial run 20).
# The SRAM clock pins are hung on the register tree afterwards, and the
# domains balanced at their roots and, for shift mode, at the scan inputs
# of their multiplexers.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export CTS_ARGS     = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 15 \
                      -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                      -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr half \
                      -sink_clustering_buffer BUFx8_ASAP7_75t_SL

# Repair waits for the constraints to be read against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(PROJECT_ROOT)/constraints/func.sdc

# ps; sign-off extracts after routing. Run 07 met setup at global route
# (+0.18 ps) and missed it by 27 ps after extraction, where the clk_core
# leaves of one engine path moved 88 ps apart. Hold: on run 17 the
# extracted hold slack of the endpoints under 40 ps at FF fell short of
# the global-route estimate by 12.1 ps at the 99.9th percentile (shift
# mode) and 22.3 ps at worst, on an endpoint estimated at 29.9 ps. No
# endpoint estimated at 15 ps or more failed; one at 10.0 ps read -2.0 ps
# (make report-data-nets).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15

# percent; the repair target is the 320 ps limit less the margin. On run
# 17, nets of up to 31 loads that read over 200 ps extracted had at most
# 1.34 times their global-route slew at SS (a two-load net over 67 um) and
# 1.20 at FF, so 25% covers them. Larger fanouts are split (fanout.tcl).
export SLEW_MARGIN = 25
export CAP_MARGIN  = 10

# Shift-mode hold repair after the tree (flow/shift_hold.tcl), in ps above
# zero on placement wires.
export SHIFT_SDC         = $(PROJECT_ROOT)/constraints/shift.sdc
export SHIFT_HOLD_MARGIN = 20

# report_checks -from does not end where scan_mode selects the clocks ahead
# of the port budgets' reference pin, so the stage reports are left out.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Repair at global route is on. With both corners in one session a divided
# clock takes the slow latency up to its divider at the fast corner too; with
# the divider at the clock root that part is the pin, trunk and multiplexer
# only, so the fast corner's hold is read a few tens of ps pessimistic on
# crossings into the divided domains instead of about 140 ps (run 04).

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock nets stay on the layers that the tree was estimated on.
export MIN_CLOCK_ROUTING_LAYER = M5
export MAX_CLOCK_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/route_layers.tcl
