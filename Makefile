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
            WORK_HOME=$(TOP) DESIGN_JSON=$(abspath $(TOP_DESIGN)) TILE_VIEW_DIR=$(TILE)/views \
            ADDITIONAL_GDS=$(TILE)/results/asap7/abw_tile/base/6_final.gds

TILE_RESULTS := $(TILE)/results/asap7/abw_tile/base
TOP_RESULTS  := $(TOP)/results/asap7/serchio_abw/base

# Global placement is the last step that CI runs. The tile's abstract and
# timing views come from its routed database.
PLACE_STEPS     = do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
ABSTRACT_SOURCE ?= 6_final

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
        route-top gds-top bumps bench model early check-floorplan ci clean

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

abstract-tile: gds-tile
	$(call staged,$(TILE)/stamps/abstract, \
	  $(TILE)/stamps/gds $(TILE_CONFIG) flow/scripts/tile_views.tcl, \
	  rm -rf $(TILE)/views && \
	  for corner in slow typical fast; do \
	    $(TILE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/tile_views.tcl \
	      RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	      VIEW_SOURCE=$(ABSTRACT_SOURCE) VIEW_DIR=$(TILE)/views || exit 1; \
	  done)

# Placement repair, clock tree and routing continue from global placement,
# and the finish step writes the GDS and the extracted parasitics.
ROUTE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
              do-cts do-route

route-tile: place-tile
	$(call staged,$(TILE)/stamps/route, \
	  $(TILE)/stamps/place flow/scripts/tile_pre_cts.tcl flow/scripts/post_cts.tcl \
	  flow/scripts/tile_clock_balance.tcl flow/scripts/delay_cells.tcl flow/abw_tile/route.mk, \
	  $(TILE_FLOW) clean_cts clean_route && \
	  $(TILE_FLOW) $(ROUTE_STEPS))

# Fill and a first final report, then Vt swaps on the last failing paths,
# which leave the routing as it is, then the final report again and the GDS.
gds-tile: route-tile
	$(call staged,$(TILE)/stamps/gds, \
	  $(TILE)/stamps/route flow/scripts/eco_vt_swap.tcl, \
	  $(TILE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(TILE_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_vt_swap.tcl \
	    RUN_LOG_NAME_STEM=6_1_eco_vt_swap && \
	  $(TILE_FLOW) do-6_report do-gds)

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

# The top follows the content of the tile's views, not the tile's own steps.
place-top: synth-top abstract-tile
	$(call staged,$(TOP)/stamps/place, \
	  $(TOP)/stamps/synth $(TILE)/views/abw_tile.lef $(TILE)/views/abw_tile_slow.lib \
	  $(TILE)/views/abw_tile_typical.lib $(TILE)/views/abw_tile_fast.lib $(TOP_CONFIG) \
	  flow/scripts/top_floorplan.py flow/scripts/top_pdn.tcl flow/scripts/scan_swap.tcl \
	  flow/scripts/scan_stitch.tcl, \
	  $(TOP_FLOW) clean_floorplan clean_place && \
	  $(TOP_FLOW) do-1_synth && \
	  $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/top_floorplan.py \
	    RUN_LOG_NAME_STEM=2_0_top_floorplan && \
	  $(TOP_FLOW) $(PLACE_STEPS) do-3_4_place_resized do-3_5_place_dp)

TOP_ROUTE_STEPS = do-3_place do-3_place.sdc do-cts do-route

route-top: place-top
	$(call staged,$(TOP)/stamps/route, \
	  $(TOP)/stamps/place flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl \
	  flow/scripts/top_clock_balance.tcl flow/scripts/delay_cells.tcl flow/serchio_abw/route.mk, \
	  $(TOP_FLOW) clean_cts clean_route && \
	  $(TOP_FLOW) $(TOP_ROUTE_STEPS))

# Fill and a first final report, then three rounds of the routed ECO, each
# read from the report before it and followed by the final report again, and
# the GDS. The first two trim the clock tree and mend setup, hold and slew.
# The third leaves the tree, so that the ports' reference, the mean clock
# arrival, is read on the final tree; each round also times the paths from
# input ports against the reference that sign-off picks at each corner alone. Every round only swaps Vt flavours and
# keeps the routing. Mode route (buffers in and out, drivers
# sized, changed nets routed again) stays in the script: on the routed top
# its detailed route took about 25 minutes a pass over the whole die and
# stopped in its third pass with DRT-1231 on the scan-enable pins of three
# flops that no ECO round had changed, so the flow does not use it.
TOP_ECO = $(TOP_FLOW) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_route.tcl

gds-top: route-top
	$(call staged,$(TOP)/stamps/gds, \
	  $(TOP)/stamps/route flow/scripts/top_final_report.tcl flow/scripts/eco_route.tcl \
	  flow/scripts/tile_insertion.tcl $(TILE_RESULTS)/6_final.gds, \
	  $(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  ECO_MODE=swap $(TOP_ECO) RUN_LOG_NAME_STEM=6_1_eco_route_1 && $(TOP_FLOW) do-6_report && \
	  ECO_MODE=swap $(TOP_ECO) RUN_LOG_NAME_STEM=6_1_eco_route_2 && $(TOP_FLOW) do-6_report && \
	  ECO_MODE=swap $(TOP_ECO) ECO_SKEW_CLOCK= RUN_LOG_NAME_STEM=6_1_eco_route_3 && \
	  $(TOP_FLOW) do-6_report do-gds)

# The bump feed points follow the top's power grid, which is fixed at the
# floorplan.
bumps: place-top
	openroad -no_splash -exit -python flow/scripts/bump_sources.py \
	  $(TOP_RESULTS)/2_floorplan.odb signoff/serchio_abw.bumps.toml
	git diff --exit-code signoff/serchio_abw.bumps.toml

# =============================================================================
# Checks
# =============================================================================

bench:
	$(SIGNOFF) signoff/abw_tile.toml    --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench/abw_tile
	$(SIGNOFF) signoff/serchio_abw.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench/serchio_abw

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

# Shifts random patterns through every chain of the final netlists. The top
# simulates its tiles from the tile's own netlist.
SCAN_SIM = python3 flow/scripts/scan_shift_sim.py --jobs $(NUM_CORES)

.PHONY: scan-sim
scan-sim: gds-tile gds-top
	$(SCAN_SIM) --work $(BUILD)/scan_sim/abw_tile \
	  --odb $(TILE_RESULTS)/6_final.odb --chains $(TILE_RESULTS)/scan_chains.txt
	$(SCAN_SIM) --work $(BUILD)/scan_sim/serchio_abw \
	  --odb $(TOP_RESULTS)/6_final.odb --chains $(TOP_RESULTS)/scan_chains.txt \
	  --tile-odb $(TILE_RESULTS)/6_final.odb \
	  --tile-chains $(TILE_RESULTS)/scan_chains.txt

# Four-state simulation of both levels through reset and an idle spell. Any
# control output left X or Z fails.
.PHONY: reset-sim
reset-sim:
	python3 flow/scripts/reset_sim.py --work $(BUILD)/reset_sim

# =============================================================================
# Own checks on the finished levels
# =============================================================================

# Sign-off writes each level's netlist to layout/final.v and its parasitics
# to parasitics/SS.spef, TT.spef and FF.spef. The top's run reads the tile's
# verdict from the default folder.
# The runs that generated tables and the views' manifest name. A build that
# is not a recorded run is named by the commit of its inputs.
TILE_RUN ?= build-$(shell git rev-parse --short HEAD)
TOP_RUN  ?= build-$(shell git rev-parse --short HEAD)
TILE_SIGNOFF ?= $(BUILD)/signoff/abw_tile
TOP_SIGNOFF  ?= $(BUILD)/signoff/serchio_abw
CHECKS       ?= $(BUILD)/checks

TILE_FINAL_ODB  ?= $(TILE_RESULTS)/6_final.odb
TILE_FINAL_SPEF ?= $(TILE_RESULTS)/6_final.spef
TOP_FINAL_ODB   ?= $(TOP_RESULTS)/6_final.odb
TOP_FINAL_SPEF  ?= $(TOP_RESULTS)/6_final.spef
TILE_VIEWS      ?= $(TILE)/views

CLOCK_CORNERS ?= slow typical fast
FLAT_CORNERS  ?= slow typical fast
CHECK_MODES   ?= func shift

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIB  = $(ASAP7_LIB)/fakeram7_256x32.lib
VT_TAGS   = L R SL

corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# ASAP7's clock gates pass no rising edge in OpenSTA while ENA or SE is held
# at 1, so shift mode would leave every gated register unclocked. These
# copies drop the condition on the falling arc that causes it.
MENDED_LIBS = $(foreach vt,$(VT_TAGS),$(foreach tag,SS TT FF, \
                $(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(tag)_nldm_220123.lib))

$(CHECKS)/liberty/%.lib: $(ASAP7_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# $(call cell_libs,CORNER) lists the standard cells' Liberty at one corner.
cell_libs = $(foreach vt,$(VT_TAGS), \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(call corner_tag,$(1))_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(call corner_tag,$(1))_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(call corner_tag,$(1))_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(call corner_tag,$(1))_nldm_211120.lib.gz \
  $(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(call corner_tag,$(1))_nldm_220123.lib)

# $(call clock_run,LEVEL,ODB,SPEF,CORNER,MODE,MACRO_LIBS)
clock_run = echo "== clock_report $(1) $(4) $(5)"; \
  SIGNOFF_MODE=$(5) CLOCK_CORNER=$(4) CLOCK_ODB=$(2) CLOCK_SPEF=$(3) \
  CLOCK_SDC=flow/constraints/$(1).sdc CLOCK_REPORT=$(CHECKS)/clock/$(1)_$(4)_$(5).txt \
  LIBERTY="$(strip $(call cell_libs,$(4)) $(6))" \
  openroad -no_splash -threads $(NUM_CORES) -exit flow/scripts/clock_report.tcl

# $(call flat_run,CORNER,MODE)
flat_run = echo "== flat_timing $(1) $(2)"; \
  SIGNOFF_MODE=$(2) FLAT_CORNER=$(1) FLAT_SDC=flow/constraints/serchio_abw.sdc \
  FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
  FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(call corner_tag,$(1)).spef \
  FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(call corner_tag,$(1)).spef \
  FLAT_REPORT=$(CHECKS)/flat/$(2)_$(1).txt \
  LIBERTY="$(strip $(call cell_libs,$(1)) $(SRAM_LIB))" \
  sta -no_splash -threads $(NUM_CORES) -exit flow/scripts/flat_timing.tcl

.PHONY: clock-report clock-power vt-share hold-cells flat-timing hold-gap acc-ports

# Every run goes ahead after a failure, and any failure fails the target.
clock-report: $(MENDED_LIBS)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CHECK_MODES), \
	  $(call clock_run,abw_tile,$(TILE_FINAL_ODB),$(TILE_FINAL_SPEF),$(corner),$(mode)) || status=1; \
	  $(call clock_run,serchio_abw,$(TOP_FINAL_ODB),$(TOP_FINAL_SPEF),$(corner),$(mode), \
	    $(SRAM_LIB) $(TILE_VIEWS)/abw_tile_$(corner).lib) || status=1;)) \
	exit $$status

# Clock power by part and the clock gates' enable duty, from each level's
# sign-off power run. Both levels run, and either failure fails the target.
CLOCK_POWER = openroad -no_splash -exit -python flow/scripts/clock_power.py

clock-power:
	@status=0; \
	$(CLOCK_POWER) --signoff $(TILE_SIGNOFF) --odb $(TILE_FINAL_ODB) --run $(TILE_RUN) \
	  --report $(CHECKS)/clock_power/abw_tile.txt || status=1; \
	$(CLOCK_POWER) --signoff $(TOP_SIGNOFF) --odb $(TOP_FINAL_ODB) --run $(TOP_RUN) \
	  --report $(CHECKS)/clock_power/serchio_abw.txt || status=1; \
	exit $$status

vt-share:
	openroad -no_splash -exit -python flow/scripts/vt_share.py $(TILE_FINAL_ODB) $(TOP_FINAL_ODB)

hold-cells:
	@status=0; \
	openroad -no_splash -exit -python flow/scripts/hold_cells.py --odb $(TILE_FINAL_ODB) \
	  --report $(CHECKS)/hold_cells/abw_tile.txt --label "$(TILE_RUN)" || status=1; \
	openroad -no_splash -exit -python flow/scripts/hold_cells.py --odb $(TOP_FINAL_ODB) \
	  --report $(CHECKS)/hold_cells/serchio_abw.txt --label "$(TOP_RUN)" || status=1; \
	exit $$status

flat-timing: $(MENDED_LIBS)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(CHECK_MODES), \
	  $(call flat_run,$(corner),$(mode)) || status=1;)) \
	exit $$status

# Hold slack of the flow's own parasitics (extracted, and estimated at the
# last two repairs) against sign-off's, endpoint by endpoint, where hold is
# repaired. The reports size HOLD_SLACK_MARGIN and hold no limit, but a run
# that cannot measure fails.
HOLD_CORNERS ?= typical fast

# $(call hold_run,LEVEL,RESULTS,SIGNOFF,CORNER,MODE,MACRO_LIBS)
hold_run = echo "== hold_gap $(1) $(4) $(5)"; \
  SIGNOFF_MODE=$(5) HOLD_GAP_LEVEL=$(1) HOLD_GAP_CORNER=$(4) \
  HOLD_GAP_RESULTS=$(2) HOLD_GAP_SIGNOFF=$(3) \
  HOLD_GAP_REPORT=$(CHECKS)/hold_gap/$(1)_$(4)_$(5).txt \
  LIBERTY="$(strip $(call cell_libs,$(4)) $(6))" \
  openroad -no_splash -threads $(NUM_CORES) -exit flow/scripts/hold_gap.tcl

hold-gap: $(MENDED_LIBS)
	@status=0; \
	$(foreach corner,$(HOLD_CORNERS),$(foreach mode,$(CHECK_MODES), \
	  $(call hold_run,abw_tile,$(TILE_RESULTS),$(TILE_SIGNOFF),$(corner),$(mode)) || status=1; \
	  $(call hold_run,serchio_abw,$(TOP_RESULTS),$(TOP_SIGNOFF),$(corner),$(mode), \
	    $(SRAM_LIB) $(TILE_VIEWS)/abw_tile_$(corner).lib) || status=1;)) \
	exit $$status

# The port table goes into the specification and names the tile's run.
ACC_TABLE ?= doc/acc_port_slack.rst
acc_sdcs   = $(foreach mode,$(CHECK_MODES),$(foreach tag,SS TT FF, \
               $(1)/$(mode)/$(tag)=$(2)/timing/$(mode)/$(tag)/effective.sdc))

acc-ports: $(MENDED_LIBS)
	SIGNOFF_MODE=func PORT_RUN=$(TILE_RUN) PORT_SDC=flow/constraints/abw_tile.sdc \
	PORT_NETLIST=$(TILE_SIGNOFF)/layout/final.v PORT_PARASITICS=$(TILE_SIGNOFF)/parasitics \
	PORT_TABLE=$(ACC_TABLE) PORT_README=README.md \
	LIBERTY_SS="$(strip $(call cell_libs,slow))" \
	LIBERTY_TT="$(strip $(call cell_libs,typical))" \
	LIBERTY_FF="$(strip $(call cell_libs,fast))" \
	sta -no_splash -threads $(NUM_CORES) -exit flow/scripts/acc_port_slack.tcl
	python3 flow/scripts/acc_file_check.py --netlist $(TILE_SIGNOFF)/layout/final.v \
	  --sdc $(call acc_sdcs,abw_tile,$(TILE_SIGNOFF)) $(call acc_sdcs,serchio_abw,$(TOP_SIGNOFF)) \
	  --tile-chains $(TILE_RESULTS)/scan_chains.txt --report $(CHECKS)/acc_file_check.txt

# =============================================================================
# Sign-off
# =============================================================================

# Whole runs of both levels, then the project's own checks. Every step runs,
# and any failure fails the whole.
.PHONY: signoff-tile signoff-top signoff

signoff-tile: gds-tile
	$(SIGNOFF) signoff/abw_tile.toml --out $(TILE_SIGNOFF)

signoff-top: gds-top abstract-tile
	$(SIGNOFF) signoff/serchio_abw.toml --out $(TOP_SIGNOFF)

SIGNOFF_STEPS = signoff-tile signoff-top bumps reset-sim scan-sim check-floorplan vt-share \
                clock-report flat-timing acc-ports hold-cells hold-gap clock-power

signoff:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# =============================================================================
# Continuous integration
# =============================================================================

# Every step runs, so one failure does not hide the next, and any failure
# fails the whole.
CI_STEPS = "bench BENCH_CHECKS=lock,design,bench,coverage,mutants" model reset-sim place-tile early \
           check-floorplan

ci:
	@status=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/signoff $(BUILD)/signoff_*

include flow/views.mk
