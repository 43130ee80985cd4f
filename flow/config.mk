# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the precoder block
# ----------------------------------------------------------------------------

export DESIGN_NAME     = precoder
export DESIGN_NICKNAME = precoder
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- sources

RTL_LIST = prc_sync prc_reset_sync prc_clock_gate prc_sram_256x128 \
           prc_sram_256x64 prc_regfile_128x64 prc_lane prc_rls \
           prc_weight_write prc_input prc_sequencer prc_weight_mem \
           prc_output prc_capture prc_bist precoder

export VERILOG_FILES      ?= $(foreach unit,$(RTL_LIST),$(REPO_DIR)/rtl/$(unit).sv)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(REPO_DIR)/constraints/func.sdc

# Later stages lose SDC_FILE, so the hooks read the path under this name.
export PRECODER_SDC        = $(REPO_DIR)/constraints/func.sdc

# ---------------------------------------------------------------- macros

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------- libraries

# Synthesis maps to LVT and RVT, and LVT, named first, gives the flops, clock
# buffers, taps and fill. SLVT joins at the floorplan, so that repair can swap
# to it. The variant base keeps the first placement's RVT-only synthesis.
ifeq ($(FLOW_VARIANT),base)
export ASAP7_USE_VT = RVT
REPAIR_VT_TAGS      = L SL
else
export ASAP7_USE_VT = LVT RVT
REPAIR_VT_TAGS      = SL
endif
export CORNER       = WC

REPAIR_LIBS    = $(foreach tag,$(REPAIR_VT_TAGS),$(subst PLACEHOLDER,$(tag),$(1)))

export ADDITIONAL_LEFS += $(foreach tag,$(REPAIR_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Each Vt has its own implant layer, so repair's Vts need their own fillers.
PRIMARY_TAG        = $(patsubst %VT,%,$(firstword $(ASAP7_USE_VT)))
export FILL_CELLS  = $(foreach tag,$(PRIMARY_TAG) $(REPAIR_VT_TAGS),$(addsuffix $(tag),$(FILL_CELLS_T)))
export ADDITIONAL_GDS   = $(foreach tag,$(REPAIR_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The macros have one typical view, so it stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call REPAIR_LIBS,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call REPAIR_LIBS,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis

# The stock adder map (FAx1, HAxp5) stays: at this period it synthesizes 15%
# fewer cells and 12% less area than generic adders mapped by ABC.
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# The SDC sets its periods through variables, which the flow cannot parse.
export ABC_CLOCK_PERIOD_IN_PS  = 1176.47
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ---------------------------------------------------------------- floorplan

# The outline is frozen with the RTL (flow/outline.mk).
include $(FLOW_DIR)/outline.mk

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_grid.tcl

# ---------------------------------------------------------------- placement

export PLACE_DENSITY         = 0.55

# Repair aims 20% under the slew limit and 10% under the capacitance limit, as
# routed wires come out longer than placement estimates them (four pins broke
# the slew limit after routing without a margin).
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 10
export GPL_TIMING_DRIVEN     = 1
# No routability passes: in route-5's CI run the placer ran seven, each
# reverted to its snapshot short of the target, and ended on an inflation of
# 55 um2 (0.45%), while route-4's global route had no overflow with at most
# 33% of any layer in use. Without them the placer took 554 s for 670 s.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# ---------------------------------------------------------------- clock tree

# Clusters of at most 12 registers within 20 um, and a buffer every 50 um of
# clock wire: on M5 (19.3 ohm/um, 0.17 fF/um) a BUFx24 holds 50 um with its
# loads under 100 ps of slew at SS. Levels are balanced across the clock
# gates. In trial trees on place-4's placement this cut the registers' mean
# arrival from 501 to 479 ps, the spread of gated subtree means about the
# free registers' from 49 to 32 ps, and clock pins over 100 ps from 28 to 4.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 \
                  -sink_clustering_max_diameter 20 -distance_between_buffers 50 -balance_levels
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------- routing

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_route.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_rc.tcl
