# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, final views and GDS of both levels
# ----------------------------------------------------------------------------

BACKEND_LIB  := flow/lib/common.tcl flow/lib/corners.tcl flow/lib/reports.tcl
KLAYOUT_PY   ?= $(PYTHON_EXE)
TILE_VIEWS   := $(BUILD)/tile/views/swa_tile.lef \
                $(foreach corner,SS TT FF,$(BUILD)/tile/views/swa_tile_$(corner).lib)

# $(1) level, $(2) stage; the stage's summary lines follow the layout's own.
define backend_run
	$(call layout_run,$(1),flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(basename $(notdir $@)).log,$(3))
	@grep -h ' clock .* at \| routing: \|GRT-9038' $(BUILD)/$(1)/$(basename $(notdir $@)).log || true
endef

.PRECIOUS: $(BUILD)/%/4_cts.odb $(BUILD)/%/5_route.odb $(BUILD)/%/6_final.odb
.PRECIOUS: $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.sdc
.PRECIOUS: $(BUILD)/%/6_final.gds $(BUILD)/tile/views/swa_tile_%.lib

# ---- Clock tree ------------------------------------------------------------

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/%/cts.tcl flow/%/settings.tcl $(BACKEND_LIB)
	$(call backend_run,$*,cts)

$(BUILD)/engine/4_cts.odb: $(TILE_VIEWS)

# ---- Routing ---------------------------------------------------------------

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/%/route.tcl
	$(call backend_run,$*,route)

# ---- Final database --------------------------------------------------------

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/%/final.tcl
	$(call backend_run,$*,final)

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.sdc: $(BUILD)/%/6_final.odb
	@test -f $@

# ---- Tile views ------------------------------------------------------------

# One session for each corner, so that no view takes another corner's delays
$(BUILD)/tile/views/swa_tile_%.lib: $(BUILD)/tile/6_final.odb $(BUILD)/tile/6_final.spef flow/tile/views.tcl
	$(call layout_run,tile,flow/tile/views.tcl,$(BUILD)/tile/views_$*.log,CORNER=$*)

$(BUILD)/tile/views/swa_tile.lef: $(BUILD)/tile/views/swa_tile_SS.lib

# ---- GDS -------------------------------------------------------------------

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

GDS_LEFS_tile   := $(CELL_LEFS)
GDS_FILES_tile  := $(CELL_GDS)
GDS_EMPTY_tile  :=

# The SRAMs have no layout in the platform and stay black boxes.
GDS_LEFS_engine  := $(CELL_LEFS) $(MACROS_engine:%=$(PLATFORM_DIR)/lef/%.lef) $(BUILD)/tile/views/swa_tile.lef
GDS_FILES_engine := $(CELL_GDS) $(BUILD)/tile/6_final.gds
GDS_EMPTY_engine := fakeram.*

$(BUILD)/engine/6_final.gds: $(BUILD)/tile/6_final.gds $(BUILD)/tile/views/swa_tile.lef

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/gds.py
	@echo "gds of $(TOP_$*)"
	@$(KLAYOUT_PY) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS_$*)) $(addprefix --gds ,$(GDS_FILES_$*)) \
	    $(if $(GDS_EMPTY_$*),--allow-empty '$(GDS_EMPTY_$*)') --out $@ > $(@D)/6_final_gds.log 2>&1 \
	    || { tail -n 5 $(@D)/6_final_gds.log; exit 1; }
	@grep -h '^gds:' $(@D)/6_final_gds.log

# ---- Pictures --------------------------------------------------------------

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.def flow/lib/final_picture.tcl
	@$(call layout_env,$*) LEVEL=$* PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/lib/final_picture.tcl > $(BUILD)/$*/6_final_picture.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/6_final_picture.log; exit 1; }

# ---- Targets ---------------------------------------------------------------

cts-tile:     $(BUILD)/tile/4_cts.odb
route-tile:   $(BUILD)/tile/5_route.odb
final-tile:   $(BUILD)/tile/6_final.gds $(BUILD)/tile/6_final.png
views-tile:   $(TILE_VIEWS)
cts-engine:   $(BUILD)/engine/4_cts.odb
route-engine: $(BUILD)/engine/5_route.odb
final-engine: $(BUILD)/engine/6_final.gds $(BUILD)/engine/6_final.png

.PHONY: cts-tile route-tile final-tile views-tile cts-engine route-engine final-engine
