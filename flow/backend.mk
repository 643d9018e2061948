# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, repair, final views and GDS
# ----------------------------------------------------------------------------

KLAYOUT_PY   ?= $(PYTHON_EXE)
TILE_VIEWS   := $(TILE_BUILD)/views/swa_tile.lef \
                $(foreach corner,SS TT FF,$(TILE_BUILD)/views/swa_tile_$(corner).lib)

# $(1) level, $(2) stage, $(3) extra environment
# The stage's summary lines follow the layout's own.
define backend_run
	$(call layout_run,$(1),$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/$(basename $(notdir $@)).log,$(3))
	@grep -h ' clock .* at \| routing: \|^5_eco violations\|^5_eco repair\|^5_eco:\|GRT-9038' \
	    $(BUILD)/$(1)/$(basename $(notdir $@)).log || true
endef

# ---- Stamps ----------------------------------------------------------------

# Each stage waits on a stamp of the content of its inputs, which is written
# only when that content changes, so a checkout or a touch redoes nothing.
# Stamp recipes start with + to run under make -n too, which then lists only
# the stages whose own inputs changed. A stage after them shows once the new
# results exist, because its stamp compares their content.
router_version  = $(shell $(PNR) -version)
picture_version = $(shell $(OPENROAD) -version)
gds_version     = $(shell $(KLAYOUT_PY) -c 'import klayout.db; print(klayout.db.__version__)')

# A stage script and the library and settings scripts that it sources
stage_scripts = $(1) $(shell sed -n 's|^source \$$::flow_dir/|flow/|p' $(1)) \
                $(call grade_settings,$(notdir $(patsubst %/,%,$(dir $(1))))) \
                $(if $(filter flow/$(GRADE)/%,$(1)),$(call grade_settings,engine))

# The engine's stages time the tiles with the tile's final views.
level_views = $(if $(filter engine,$(1)),$(TILE_VIEWS))

.PRECIOUS: $(BUILD)/%/cts.stamp $(BUILD)/%/route.stamp $(BUILD)/%/eco.stamp $(BUILD)/%/final.stamp
.PRECIOUS: $(BUILD)/%/gds.stamp $(BUILD)/%/picture.stamp $(BUILD)/tile/views.stamp
.PRECIOUS: $(BUILD)/%/4_cts.odb $(BUILD)/%/5_route.odb $(BUILD)/%/5_eco.odb $(BUILD)/%/6_final.odb
.PRECIOUS: $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.sdc
.PRECIOUS: $(BUILD)/%/6_final.gds $(BUILD)/%/6_final.png $(BUILD)/tile/views/swa_tile_%.lib

# ---- Clock tree ------------------------------------------------------------

$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SDC_$*) \
	    $(call stage_scripts,$(call stage_script,$*,cts)) $(call level_views,$*)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call backend_run,$*,cts)

# ---- Routing ---------------------------------------------------------------

$(BUILD)/%/route.stamp: $(BUILD)/%/4_cts.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SDC_$*) \
	    $(call stage_scripts,$(call stage_script,$*,route)) $(call level_views,$*)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call backend_run,$*,route)

# ---- Repair after routing --------------------------------------------------

# The stage keeps the routed database as 5_eco when it finds nothing to fix.
$(BUILD)/%/eco.stamp: $(BUILD)/%/5_route.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(BUILD)/$*/5_route.spef $(SDC_$*) \
	    $(call stage_scripts,$(call stage_script,$*,eco)) $(call level_views,$*)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.stamp
	$(call backend_run,$*,eco)

# ---- Final database --------------------------------------------------------

$(BUILD)/%/final.stamp: $(BUILD)/%/5_eco.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SDC_$*) \
	    $(call stage_scripts,$(call stage_script,$*,final)) $(call level_views,$*)

$(BUILD)/%/6_final.odb: $(BUILD)/%/final.stamp
	$(call backend_run,$*,final)

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.sdc: $(BUILD)/%/6_final.odb
	@test -f $@

# ---- Tile views ------------------------------------------------------------

$(BUILD)/tile/views.stamp: $(BUILD)/tile/6_final.odb $(BUILD)/tile/6_final.spef FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $(BUILD)/tile/6_final.odb $(BUILD)/tile/6_final.spef \
	    $(SDC_tile) $(call stage_scripts,flow/tile/views.tcl)

# One session for each corner, so that no view takes another corner's delays
$(BUILD)/tile/views/swa_tile_%.lib: $(BUILD)/tile/views.stamp
	$(call layout_run,tile,flow/tile/views.tcl,$(BUILD)/tile/views_$*.log,CORNER=$*)

$(BUILD)/tile/views/swa_tile.lef: $(BUILD)/tile/views/swa_tile_SS.lib

$(BUILD)/engine/cts.stamp $(BUILD)/engine/route.stamp: $(TILE_VIEWS)
$(BUILD)/engine/eco.stamp $(BUILD)/engine/final.stamp: $(TILE_VIEWS)

# ---- GDS -------------------------------------------------------------------

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt

GDS_LEFS_tile   := $(CELL_LEFS)
GDS_FILES_tile  := $(CELL_GDS)
GDS_EMPTY_tile  :=

# The SRAMs have no layout in the platform and stay black boxes.
GDS_LEFS_engine  := $(CELL_LEFS) $(MACROS_engine:%=$(PLATFORM_DIR)/lef/%.lef) $(TILE_BUILD)/views/swa_tile.lef
GDS_FILES_engine := $(CELL_GDS) $(TILE_BUILD)/6_final.gds
GDS_EMPTY_engine := fakeram.*

$(BUILD)/%/gds.stamp: $(BUILD)/%/6_final.def FORCE
	+@scripts/stamp.sh $@ "$(gds_version) $(GDS_EMPTY_$*)" $< flow/gds.py $(GDS_TECH) \
	    $(GDS_LEFS_$*) $(GDS_FILES_$*)

$(BUILD)/engine/gds.stamp: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/views/swa_tile.lef

$(BUILD)/%/6_final.gds: $(BUILD)/%/gds.stamp
	@echo "gds of $(TOP_$*)"
	@$(KLAYOUT_PY) flow/gds.py --def $(@D)/6_final.def --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(GDS_LEFS_$*)) $(addprefix --gds ,$(GDS_FILES_$*)) \
	    $(if $(GDS_EMPTY_$*),--allow-empty '$(GDS_EMPTY_$*)') --out $@ > $(@D)/6_final_gds.log 2>&1 \
	    || { tail -n 5 $(@D)/6_final_gds.log; exit 1; }
	@grep -h '^gds:' $(@D)/6_final_gds.log

# ---- Pictures --------------------------------------------------------------

$(BUILD)/%/picture.stamp: $(BUILD)/%/6_final.def FORCE
	+@scripts/stamp.sh $@ "$(picture_version) $*" $< \
	    $(call stage_scripts,flow/lib/final_picture.tcl) $(if $(filter engine,$*),$(TILE_BUILD)/views/swa_tile.lef)

$(BUILD)/engine/picture.stamp: $(TILE_BUILD)/views/swa_tile.lef

$(BUILD)/%/6_final.png: $(BUILD)/%/picture.stamp
	@$(call layout_env,$*) LEVEL=$* PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/lib/final_picture.tcl > $(BUILD)/$*/6_final_picture.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/6_final_picture.log; exit 1; }

# ---- Targets ---------------------------------------------------------------

cts-tile:     $(BUILD)/tile/4_cts.odb
route-tile:   $(BUILD)/tile/5_route.odb
eco-tile:     $(BUILD)/tile/5_eco.odb
final-tile:   $(BUILD)/tile/6_final.gds $(BUILD)/tile/6_final.png
views-tile:   $(TILE_VIEWS)
cts-engine:   $(BUILD)/engine/4_cts.odb
route-engine: $(BUILD)/engine/5_route.odb
eco-engine:   $(BUILD)/engine/5_eco.odb
final-engine: $(BUILD)/engine/6_final.gds $(BUILD)/engine/6_final.png

.PHONY: cts-tile route-tile eco-tile final-tile views-tile
.PHONY: cts-engine route-engine eco-engine final-engine
