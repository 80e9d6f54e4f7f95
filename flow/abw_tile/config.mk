# =============================================================================
# config.mk : ORFS settings of the abw_tile partition
# =============================================================================

export DESIGN_NAME     = abw_tile
export DESIGN_NICKNAME = abw_tile
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export NUM_CORES ?= 4

# =============================================================================
# Sources and constraints
# =============================================================================

export DESIGN_JSON   ?= $(PROJECT_DIR)/designs/abw_tile.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON)))

# The flow erases SDC_FILE before the clock tree step, which reads the SDC
# again, so the path is kept under a name of the project's own.
export SDC_FILE     = $(FLOW_DIR)/constraints/abw_tile.sdc
export ABW_SDC_FILE = $(SDC_FILE)

# =============================================================================
# Libraries and corners
# =============================================================================

export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the tile's timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets DONT_USE_CELLS after this file is read, hence the override.
# DFFHQx4 has no scan twin, so flops map to DFFHQN instead.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# =============================================================================
# Floorplan
# =============================================================================

# flow/scripts/tile_floorplan.py sizes the core from the synthesized area and
# writes the outline and the pin plan into FLOORPLAN_DIR.
export TILE_UTILIZATION = 58

# The top adds about 95 um of bands and channels to four tile heights and
# about 32 um to four tile widths (run top-gp-1 in runs/). A tile
# 1.23 times as wide as high evens the two, so the die stays near square.
export TILE_ASPECT      = 1.23

# The outline frozen with the RTL (specification, section 9.3) replaces the
# sizing above.
export TILE_FROZEN_OUTLINE = 88.560 73.440
export FLOORPLAN_DIR    = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export IO_CONSTRAINTS   = $(FLOORPLAN_DIR)/pins.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL     = $(FLOW_DIR)/scripts/tile_pdn.tcl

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

export PLACE_DENSITY = 0.68

# =============================================================================
# Clock tree and repair
# =============================================================================

# Kept apart, so that a change reruns the tile from the clock tree on.
include $(PROJECT_DIR)/flow/abw_tile/route.mk

# =============================================================================
# Routing
# =============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
