# ============================================================================
# config.mk
# ORFS design settings for ersu_rx on ASAP7
# ============================================================================
export ERSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ERSU_FLOW  = $(ERSU_ROOT)/flow

# ============================================================================
# Design
# ============================================================================
ERSU_DESIGN ?= $(ERSU_ROOT)/design.json
ERSU_READ    = python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); print($(1))' $(ERSU_DESIGN)

# ERSU_LEVEL names the level: ersu_rx, or a speed grade or derivative built
# from the same sources, whose settings file flow/ERSU_LEVEL.mk is read at
# the end
export ERSU_LEVEL   ?= ersu_rx

# A level reads the constraints of ERSU_CONSTRAINTS, its own unless its
# settings file names another level's
export ERSU_CONSTRAINTS = $(ERSU_LEVEL)

export PLATFORM      = asap7
export DESIGN_NAME  := $(shell $(call ERSU_READ,d["top"]))
export VERILOG_FILES = $(addprefix $(ERSU_ROOT)/,$(shell $(call ERSU_READ," ".join(d["files"]))))
export SDC_FILE      = $(ERSU_ROOT)/constraints/$(ERSU_CONSTRAINTS).sdc

export ERSU_MACROS     = fakeram_256x128 fakeram7_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(ERSU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ERSU_MACROS),$(LIB_DIR)/$(macro).lib)

# ============================================================================
# Synthesis
# ============================================================================
# The slow corner maps the logic. DONT_USE_CELLS is given on make's command
# line, because the platform overwrites it.
export CORNER                    = WC
export ASAP7_USE_VT              = LVT RVT SLVT
export SYNTH_HDL_FRONTEND        = slang
export SYNTH_SCRIPT              = $(ERSU_FLOW)/synth.tcl
export SYNTH_ARGS                = -noabc
export ADDER_MAP_FILE            =
export ABC_AREA                  = 0
export ABC_CLOCK_PERIOD_IN_PS    = 941
export ERSU_CLOCK_GATE_MIN_FLOPS = 4

# ============================================================================
# Timing corners
# ============================================================================
# The fake SRAMs have one typical view, which serves both corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Buffering works to 10% under the 320 ps slew limit, because the estimates
# of global routing read a fanout net up to a few ps below its extracted slew
export SLEW_MARGIN        = 10

# ============================================================================
# Floorplan
# ============================================================================
# Die of 1.6:1 at 54% starting utilization, with the core inset by seven
# rows on every side (physical design, outline). The floorplan checks hold
# the utilization at the floorplan to ERSU_UTILIZATION.
export DIE_AREA          = 0 0 187.056 116.910
export CORE_AREA         = 1.890 1.890 185.166 115.020
export ERSU_UTILIZATION  = 54.0
export IO_CONSTRAINTS    = $(ERSU_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(ERSU_FLOW)/pdn.tcl

# M9 strap pitch of each net and the first strap's centre from the core's
# west edge; the soft-bit banks are placed on the VDD straps
export ERSU_STRAP_PITCH  = 8.0
export ERSU_STRAP_OFFSET = 3.0
export POST_PDN_TCL      = $(ERSU_FLOW)/pdn_openings.tcl

# Depth of the soft blockage in front of each macro's pins, beyond the halo
export ERSU_PIN_STRIP    = 5.0

# Scale of the south edge's pin spans against this core's width
export ERSU_SOUTH_PIN_SCALE = 1.0

# Scan flops replace the functional flops once the outline is fixed, so the
# utilization above counts the synthesized cells
export PRE_MACRO_PLACE_TCL = $(ERSU_FLOW)/scan_replace.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(ERSU_FLOW)/place_post.tcl
export ERSU_SCAN_CHAINS       = 16

# CI judges the constraints, macros, supplies, pins and chains of the placed
# design, none of which needs the timing- and routability-driven passes of
# global placement. It leaves them out, which saves about ten minutes.
ifeq ($(CI),true)
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
endif

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Clock tree
# ============================================================================
# The tree is built with the SDC of the flow and timed afterwards with the
# SDC sourced again, whose port budgets follow the registers' arrival. Timing
# repair after the tree therefore runs in POST_CTS_TCL.
export ERSU_SDC               = $(ERSU_ROOT)/constraints/$(ERSU_CONSTRAINTS).sdc
export PRE_CTS_TCL            = $(ERSU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(ERSU_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL

# ============================================================================
# Routing
# ============================================================================
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL         = $(ERSU_FLOW)/final_pre.tcl

# ============================================================================
# Speed grade or derivative
# ============================================================================
ifneq ($(ERSU_LEVEL),ersu_rx)
include $(ERSU_FLOW)/$(ERSU_LEVEL).mk
endif
