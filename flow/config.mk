# ============================================================================
# config.mk: OpenROAD flow settings for repeater_pcs
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = repeater_pcs
export DESIGN_NICKNAME = repeater_pcs
export PLATFORM        = asap7

export WORK_HOME      ?= $(PROJECT_DIR)/build/flow
export FLOORPLAN_DIR  ?= $(WORK_HOME)/floorplan

# ============================================================================
# Design and libraries
# ============================================================================

export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) \
                        $(filter-out %_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE        = $(FLOW_DIR)/constraints/func.sdc

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Synthesis maps at the slow corner. Every later stage loads both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# RVT gives the flops, ties and fillers' default flavor; LVT serves any data
# path that synthesis or repair finds short. At RVT alone the transmit encoder
# and the solver's discrepancy operands missed by 84 ps at global route (run
# grt-01). SLVT serves the clock network alone, and the Makefile bars it from
# every other use.
export ASAP7_USE_VT    = RVT LVT SLVT

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock script with the register arrays mapped to flops as soon as they
# are read, so that every flop keeps its RTL name (rtl check)
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth/keep_names.tcl

# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz.
export ADDER_MAP_FILE     =

# DONT_USE_CELLS is passed on make's command line (see the Makefile), since the
# platform assigns it after this file is read. It bars DFFHQx4 so that every
# flop maps to DFFHQN, which has a scan twin.

# ============================================================================
# Floorplan
# ============================================================================

# DIE_AREA and CORE_AREA come from flow/floorplan.py, sized on the synthesized area.
-include $(FLOORPLAN_DIR)/floorplan.mk

# pins.tcl places every pin, so the flow's own pin placer finds none left.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/hooks/post_floorplan.tcl
export PRE_TAPCELL_TCL     = $(FLOW_DIR)/hooks/pre_tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/hooks/post_pdn.tcl

export MAX_ROUTING_LAYER   = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/hooks/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl

# ============================================================================
# Clock tree and routing
# ============================================================================

-include $(FLOW_DIR)/stages.mk
