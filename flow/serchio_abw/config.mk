# =============================================================================
# config.mk : ORFS settings of the serchio_abw top level
# =============================================================================

export DESIGN_NAME     = serchio_abw
export DESIGN_NICKNAME = serchio_abw
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export NUM_CORES ?= 4

# =============================================================================
# Sources and constraints
# =============================================================================

export DESIGN_JSON   ?= $(PROJECT_DIR)/designs/serchio_abw.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON)))

# The flow erases SDC_FILE before the clock tree step, which reads the SDC
# again, so the path is kept under a name of the project's own.
export SDC_FILE     = $(FLOW_DIR)/constraints/serchio_abw.sdc
export ABW_SDC_FILE = $(SDC_FILE)

# =============================================================================
# Macros
# =============================================================================

# The tile's abstract and timing views come from its own run.
export TILE_VIEW_DIR ?= $(PROJECT_DIR)/build/abw_tile/views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEW_DIR)/abw_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEW_DIR)/abw_tile_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEW_DIR)/abw_tile_fast.lib

# The platform sets DONT_USE_CELLS after this file is read, hence the override.
# DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = abw_tile
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/top_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# =============================================================================
# Floorplan
# =============================================================================

# flow/scripts/top_floorplan.py places the tiles, the SRAM and the pins, and
# writes the outline, the macro placement and the pin plan into FLOORPLAN_DIR.
export FLOORPLAN_DIR       = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(FLOORPLAN_DIR)/pins.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL     = $(FLOW_DIR)/scripts/top_pdn.tcl

# Rows stop 2.16 um short of every macro, which keeps cells out of the
# SRAM's keep-out and off the tile edges. The platform's 2 um left cells
# between 2.0 and 2.16 um of the SRAM.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# =============================================================================
# Scan
# =============================================================================

# Flops become scan flops after the floorplan, and chains are stitched by
# location after global placement.

export POST_FLOORPLAN_TCL            = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY = 0.60

# =============================================================================
# Resizer
# =============================================================================

# Routed band nets reached 411 ps against the 320 ps limit at SS (run
# top-route-2), so repair keeps a 30% slew margin. After the tree, nets longer
# than a tile's width also get repeaters, which land in the bands and the
# channels between tile rows.
export SLEW_MARGIN         = 30
export CAP_MARGIN          = 10
export TOP_MAX_WIRE_LENGTH = 150

# =============================================================================
# Clock tree, repair and routed ECO
# =============================================================================

# Kept apart, so that a change reruns the top from the clock tree on.
include $(PROJECT_DIR)/flow/serchio_abw/route.mk

# =============================================================================
# Routing and reports
# =============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/top_final_report.tcl
