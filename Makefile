# =============================================================================
# Makefile : Serchio-ABW builds, checks and continuous integration
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export NUM_CORES

PROJECT := $(CURDIR)
BUILD   ?= $(PROJECT)/build
TILE    := $(BUILD)/abw_tile
TOP     := $(BUILD)/serchio_abw

TILE_DESIGN ?= designs/abw_tile.json
TOP_DESIGN  ?= designs/serchio_abw.json

design_files = $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/abw_tile/config.mk \
            WORK_HOME=$(TILE) DESIGN_JSON=$(abspath $(TILE_DESIGN))
TOP_FLOW  = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/serchio_abw/config.mk \
            WORK_HOME=$(TOP) DESIGN_JSON=$(abspath $(TOP_DESIGN)) TILE_VIEW_DIR=$(TILE)/views

TILE_RESULTS := $(TILE)/results/asap7/abw_tile/base
TOP_RESULTS  := $(TOP)/results/asap7/serchio_abw/base

# Global placement is the last step that CI runs, and the step whose database
# the tile abstract comes from until the tile is routed.
PLACE_STEPS     = do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
ABSTRACT_SOURCE ?= 3_3_place_gp

SIGNOFF       = signoff run -j $(NUM_CORES)
BENCH_CHECKS ?= design,bench

# $(call staged,STAMP,INPUTS,COMMANDS) runs COMMANDS only when the sha256 of
# the inputs' names and contents differs from the one kept in STAMP.
staged = @mkdir -p $(dir $(1)); \
  sum=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
  if [ "$$sum" = "$$(cat $(1) 2>/dev/null)" ]; then \
    echo "$(notdir $(1)): inputs unchanged"; \
  else \
    rm -f $(1) && $(3) && echo $$sum > $(1); \
  fi

.PHONY: all synth-tile place-tile route-tile gds-tile abstract-tile synth-top place-top \
        bench model early check-floorplan ci clean

all: place-tile synth-top

# =============================================================================
# Tile
# =============================================================================

TILE_CONFIG = flow/abw_tile/config.mk flow/constraints/abw_tile.sdc

synth-tile:
	$(call staged,$(TILE)/stamps/synth, \
	  $(TILE_DESIGN) $(call design_files,$(TILE_DESIGN)) $(TILE_CONFIG), \
	  $(TILE_FLOW) clean_synth synth)

place-tile: synth-tile
	$(call staged,$(TILE)/stamps/place, \
	  $(TILE)/stamps/synth $(TILE_CONFIG) flow/scripts/tile_floorplan.py \
	  flow/scripts/tile_pdn.tcl flow/scripts/scan_swap.tcl \
	  flow/scripts/scan_stitch.tcl, \
	  $(TILE_FLOW) clean_floorplan clean_place && \
	  $(TILE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/tile_floorplan.py \
	    RUN_LOG_NAME_STEM=2_0_tile_floorplan && \
	  $(TILE_FLOW) $(PLACE_STEPS))

abstract-tile: place-tile
	$(call staged,$(TILE)/stamps/abstract, \
	  $(TILE)/stamps/place $(TILE_CONFIG) flow/scripts/tile_views.tcl, \
	  rm -rf $(TILE)/views && \
	  for corner in slow typical fast; do \
	    $(TILE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/tile_views.tcl \
	      RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	      VIEW_SOURCE=$(ABSTRACT_SOURCE) VIEW_DIR=$(TILE)/views || exit 1; \
	  done)

# Placement repair, clock tree and routing continue from global placement,
# and the finish step writes the GDS.
ROUTE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
              do-cts do-grt do-route

route-tile: place-tile
	$(call staged,$(TILE)/stamps/route, \
	  $(TILE)/stamps/place flow/scripts/post_cts.tcl, \
	  $(TILE_FLOW) clean_cts clean_route && \
	  $(TILE_FLOW) $(ROUTE_STEPS))

gds-tile: route-tile
	$(call staged,$(TILE)/stamps/gds, \
	  $(TILE)/stamps/route, \
	  $(TILE_FLOW) do-finish)

# =============================================================================
# Top
# =============================================================================

TOP_CONFIG = flow/serchio_abw/config.mk flow/constraints/serchio_abw.sdc

# The tile stays a black box in synthesis, so CI can check the top's netlist
# without the tile's views.
synth-top:
	$(call staged,$(TOP)/stamps/synth, \
	  $(TOP_DESIGN) $(call design_files,$(TOP_DESIGN)) $(TOP_CONFIG) \
	  flow/scripts/top_canonicalize.tcl, \
	  $(TOP_FLOW) clean_synth do-yosys-canonicalize do-yosys)

place-top: synth-top abstract-tile
	$(call staged,$(TOP)/stamps/place, \
	  $(TOP)/stamps/synth $(TILE)/stamps/abstract $(TOP_CONFIG) \
	  flow/scripts/top_floorplan.py flow/scripts/top_pdn.tcl flow/scripts/scan_swap.tcl \
	  flow/scripts/scan_stitch.tcl, \
	  $(TOP_FLOW) clean_floorplan clean_place && \
	  $(TOP_FLOW) do-1_synth && \
	  $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/top_floorplan.py \
	    RUN_LOG_NAME_STEM=2_0_top_floorplan && \
	  $(TOP_FLOW) $(PLACE_STEPS) do-3_4_place_resized do-3_5_place_dp)

# =============================================================================
# Checks
# =============================================================================

bench:
	$(SIGNOFF) signoff/abw_tile.toml    --only $(BENCH_CHECKS) --out $(BUILD)/signoff_abw_tile
	$(SIGNOFF) signoff/serchio_abw.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff_serchio_abw

model:
	python3 -m pytest -q tests/model

early: place-tile synth-top
	$(SIGNOFF) signoff/abw_tile.toml    --early $(TILE_RESULTS)/3_3_place_gp.odb \
	  --out $(BUILD)/signoff_abw_tile_early
	$(SIGNOFF) signoff/serchio_abw.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(BUILD)/signoff_serchio_abw_early

check-floorplan: place-tile
	openroad -no_splash -exit -python flow/scripts/check_floorplan.py \
	  --tile-results $(TILE_RESULTS) --top-results $(TOP_RESULTS) \
	  flow/abw_tile/config.mk flow/serchio_abw/config.mk

# Shifts random patterns through every chain of the stitched netlists. The
# top simulates its tiles from the tile's own netlist.
SCAN_SIM        = python3 flow/scripts/scan_shift_sim.py --jobs $(NUM_CORES)
SCAN_SIM_SOURCE ?= $(ABSTRACT_SOURCE)

.PHONY: scan-sim
scan-sim: place-tile place-top
	$(SCAN_SIM) --work $(BUILD)/scan_sim/abw_tile \
	  --odb $(TILE_RESULTS)/$(SCAN_SIM_SOURCE).odb --chains $(TILE_RESULTS)/scan_chains.txt
	$(SCAN_SIM) --work $(BUILD)/scan_sim/serchio_abw \
	  --odb $(TOP_RESULTS)/3_3_place_gp.odb --chains $(TOP_RESULTS)/scan_chains.txt \
	  --tile-odb $(TILE_RESULTS)/$(SCAN_SIM_SOURCE).odb \
	  --tile-chains $(TILE_RESULTS)/scan_chains.txt

# =============================================================================
# Continuous integration
# =============================================================================

# Every step runs, so one failure does not hide the next, and any failure
# fails the whole.
CI_STEPS = "bench BENCH_CHECKS=lock,design,bench,coverage,mutants" model place-tile early check-floorplan

ci:
	@status=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/signoff_*
