# ----------------------------------------------------------------------------
# layout.mk : layout stages of the tile and the engine
# ----------------------------------------------------------------------------

# The library scripts that floorplan, placement and the abstract source
LAYOUT_LIB       := $(addprefix flow/lib/,common.tcl scan.tcl pins.tcl regions.tcl)
LAYOUT_PINS      := flow/pins.cfg
# A derivative of the engine may read the release tile from another folder.
TILE_BUILD       ?= $(BUILD)/tile
TILE_ABSTRACT    := $(TILE_BUILD)/swa_tile.lef $(foreach corner,ss tt ff,$(TILE_BUILD)/swa_tile_$(corner).lib)
OPENROAD         ?= openroad

# Each stage reads its folder, constraints and thread count from these.
layout_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) \
             TILE_RESULTS_DIR=$(TILE_BUILD) NUM_CORES=$(PNR_THREADS) GRADE=$(GRADE)

# A derivative may bring a stage script of its own in flow/GRADE/.
stage_script = $(or $(wildcard flow/$(GRADE)/$(2).tcl),flow/$(1)/$(2).tcl)

# $(1) level, $(2) script, $(3) log, $(4) extra environment
# A failed stage prints its own failures.
define layout_run
	@echo "$(notdir $(basename $(3))) of $(TOP_$(1))"
	@$(call layout_env,$(1)) $(4) $(PNR_RUN) $(2) > $(3) 2>&1 \
	    || { grep -h 'FLOW-FAIL\|ERROR' $(3); tail -n 5 $(3); exit 1; }
	@grep -h ' design: \| timing at \|^scan: chain\|region utilization:\|outline:' $(3) || true
endef

# ---- Floorplan -------------------------------------------------------------

.PRECIOUS: $(BUILD)/%/floorplan.stamp $(BUILD)/%/place.stamp $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	+@scripts/stamp.sh $@ "$(shell $(PNR) -version)" $< $(SDC_$*) $(LAYOUT_LIB) $(LAYOUT_PINS) \
	    flow/$*/settings.tcl flow/$*/setup.tcl $(call stage_script,$*,floorplan) $(call stage_script,$*,power) \
	    $(call grade_settings,$*) \
	    $(if $(filter engine,$*),$(TILE_ABSTRACT) $(STRIP_FLOORPLAN_DEF))

$(BUILD)/engine/floorplan.stamp: $(TILE_ABSTRACT)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout_run,$*,$(call stage_script,$*,floorplan),$(BUILD)/$*/2_floorplan.log)

# ---- Placement -------------------------------------------------------------

$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	+@scripts/stamp.sh $@ "$(shell $(PNR) -version)" $< $(SDC_$*) $(LAYOUT_LIB) \
	    flow/$*/settings.tcl flow/$*/setup.tcl $(call stage_script,$*,place) $(call grade_settings,$*)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call layout_run,$*,$(call stage_script,$*,place),$(BUILD)/$*/3_place.log)

# ---- Tile abstract ---------------------------------------------------------

# One session for each corner, so that no view takes another corner's delays
$(BUILD)/tile/abstract.stamp: $(BUILD)/tile/3_place.odb FORCE
	+@scripts/stamp.sh $@ "$(shell $(PNR) -version)" $< $(SDC_tile) $(LAYOUT_LIB) \
	    flow/tile/settings.tcl flow/tile/setup.tcl flow/tile/abstract.tcl flow/lib/corners.tcl $(call grade_settings,tile)

$(BUILD)/tile/swa_tile_%.lib: $(BUILD)/tile/abstract.stamp
	$(call layout_run,tile,flow/tile/abstract.tcl,$(BUILD)/tile/abstract_$*.log,CORNER=$(shell echo $* | tr a-z A-Z))

$(BUILD)/tile/swa_tile.lef: $(BUILD)/tile/swa_tile_ss.lib

# ---- Floorplan check -------------------------------------------------------

floorplan_check = $(or $(wildcard flow/$(GRADE)/check_floorplan.tcl),flow/check_floorplan.tcl)

$(BUILD)/%/check_floorplan.pass: $(BUILD)/%/3_place.odb $(floorplan_check) $(LAYOUT_PINS)
	@rm -f $@
	$(call layout_run,$*,$(floorplan_check),$(BUILD)/$*/check_floorplan.log,LEVEL=$* CHECK_INPUT=$<)
	@grep -h '^check' $(BUILD)/$*/check_floorplan.log
	@touch $@

# ---- Pictures --------------------------------------------------------------

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/picture.tcl
	@$(call layout_env,$*) LEVEL=$* PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -n 5 $(BUILD)/$*/picture.log; exit 1; }

# ---- Targets ---------------------------------------------------------------

floorplan-tile:  $(BUILD)/tile/2_floorplan.odb
place-tile:      $(BUILD)/tile/3_place.odb
abstract-tile:   $(TILE_ABSTRACT)
check-tile:      $(BUILD)/tile/check_floorplan.pass
floorplan-engine: $(BUILD)/engine/2_floorplan.odb
place-engine:    $(BUILD)/engine/3_place.odb
check-engine:    $(BUILD)/engine/check_floorplan.pass
pictures:        $(BUILD)/tile/3_place.png $(BUILD)/engine/3_place.png

layout: abstract-tile check-tile place-engine check-engine

.PHONY: floorplan-tile place-tile abstract-tile check-tile
.PHONY: floorplan-engine place-engine check-engine pictures layout
