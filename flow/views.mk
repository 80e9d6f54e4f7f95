# =============================================================================
# views.mk : hand-off views of both levels
# =============================================================================

# Included at the end of the Makefile, whose folders, corners and Liberty
# lists it uses. TILE_RUN and TOP_RUN name the runs of the two databases,
# for the manifest.
VIEWS             ?= $(BUILD)/views
VIEW_TILE_RESULTS ?= $(TILE_RESULTS)
VIEW_TOP_RESULTS  ?= $(TOP_RESULTS)
VIEW_TILE_VIEWS   ?= $(TILE_VIEWS)
VIEW_CORNERS      ?= slow typical fast
VIEW_MODES        ?= func shift
TILE_RUN          ?=
TOP_RUN           ?=

TILE_OUT = $(VIEWS)/abw_tile
TOP_OUT  = $(VIEWS)/serchio_abw

# $(call top_view,CORNER,MODE,LEF) writes the top's Liberty at one corner
# in one mode, and its abstract when LEF is given. The mode's case analysis
# leaves the scan arcs out of func and the functional ones out of shift.
top_view = echo "== top_views $(2) $(1)"; \
  SIGNOFF_MODE=$(2) VIEW_CORNER=$(1) VIEW_ODB=$(VIEW_TOP_RESULTS)/6_final.odb \
  VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(call corner_tag,$(1)).spef \
  VIEW_SDC=flow/constraints/serchio_abw.sdc VIEW_LIB=$(TOP_OUT)/serchio_abw_$(2)_$(1).lib VIEW_LEF=$(3) \
  LIBERTY="$(strip $(call cell_libs,$(1)) $(SRAM_LIB) $(VIEW_TILE_VIEWS)/abw_tile_$(1).lib)" \
  openroad -no_splash -threads $(NUM_CORES) -exit flow/scripts/top_views.tcl \
    > $(VIEWS)/logs/top_views_$(2)_$(1).log 2>&1 || { tail -20 $(VIEWS)/logs/top_views_$(2)_$(1).log; exit 1; }

# $(call signoff_files,LEVEL,SIGNOFF) lists VIEW=output=SOURCE for the files
# that the sign-off run wrote: netlists, parasitics and the constraints as
# applied at each mode and corner.
signoff_files = \
  $(1)/$(1).v=output=$(2)/layout/final.v \
  $(1)/$(1).pg.v=output=$(2)/layout/final.pg.v \
  $(foreach tag,SS TT FF,$(1)/$(1)_$(tag).spef=output=$(2)/parasitics/$(tag).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach tag,SS TT FF, \
    $(1)/$(1)_$(mode)_$(tag).sdc=output=$(2)/timing/$(mode)/$(tag)/effective.sdc))

VIEW_FILES = \
  abw_tile/abw_tile.gds=input=$(VIEW_TILE_RESULTS)/6_final.gds \
  abw_tile/abw_tile.lef=input=$(VIEW_TILE_VIEWS)/abw_tile.lef \
  $(foreach corner,$(VIEW_CORNERS),abw_tile/abw_tile_$(corner).lib=input=$(VIEW_TILE_VIEWS)/abw_tile_$(corner).lib) \
  $(call signoff_files,abw_tile,$(TILE_SIGNOFF)) \
  serchio_abw/serchio_abw.gds=input=$(VIEW_TOP_RESULTS)/6_final.gds \
  serchio_abw/serchio_abw.lef=made=$(VIEW_TOP_RESULTS)/6_final.odb \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    serchio_abw/serchio_abw_$(mode)_$(corner).lib=made=$(VIEW_TOP_RESULTS)/6_final.odb)) \
  $(call signoff_files,serchio_abw,$(TOP_SIGNOFF))

VIEW_COMMITTED = flow/views.mk flow/scripts/top_views.tcl flow/scripts/tile_views.tcl \
                 flow/scripts/tile_insertion.tcl \
                 flow/scripts/views_manifest.py flow/constraints/abw_tile.sdc \
                 flow/constraints/serchio_abw.sdc

.PHONY: views

# The tile's abstract and timing views are those that the top was signed off
# with (abstract-tile). The top's are written here, one corner and mode a
# session.
views: $(MENDED_LIBS)
	@test -n "$(TILE_RUN)" && test -n "$(TOP_RUN)" || \
	  { echo "views: name the runs, TILE_RUN=... TOP_RUN=..."; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(TILE_OUT) $(TOP_OUT) $(VIEWS)/logs
	@for item in $(VIEW_FILES); do \
	  view=$${item%%=*}; rest=$${item#*=}; kind=$${rest%%=*}; source=$${rest#*=}; \
	  if [ $$kind != made ]; then cp $$source $(VIEWS)/$$view || exit 1; fi; \
	done
	@$(call top_view,$(firstword $(VIEW_CORNERS)),$(firstword $(VIEW_MODES)),$(TOP_OUT)/serchio_abw.lef)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	  $(if $(filter $(firstword $(VIEW_MODES))-$(firstword $(VIEW_CORNERS)),$(mode)-$(corner)),, \
	    $(call top_view,$(corner),$(mode));)))
	python3 flow/scripts/views_manifest.py --views $(VIEWS) \
	  --level abw_tile=$(TILE_RUN)=$(TILE_SIGNOFF) --level serchio_abw=$(TOP_RUN)=$(TOP_SIGNOFF) \
	  --committed $(VIEW_COMMITTED) -- $(VIEW_FILES)
