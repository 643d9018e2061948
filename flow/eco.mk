# ----------------------------------------------------------------------------
# eco.mk : functional ECO of the engine on its frozen database
# ----------------------------------------------------------------------------

# The frozen engine is built from rtl/ and tb/ as they are. The ECO takes
# copies with the patches of eco/ applied, synthesizes the patched RTL, and
# changes the frozen engine's final database in place of a new layout.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_BASE    := $(BUILD)/engine
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard eco/tb_review.patch)
ECO_COPIED  := $(RTL_engine) $(wildcard tb/*.sv)

TOP_eco      := $(TOP_engine)
RTL_eco      := $(addprefix $(ECO_SRC)/,$(RTL_engine))
SDC_eco      := $(SDC_engine)
CLOCKS_eco   := $(CLOCKS_engine)
MACROS_eco   := $(MACROS_engine)
BLACKBOX_eco := $(BLACKBOX_engine)
SCAN_OUT_eco := $(SCAN_OUT_engine)

# ---- Patched sources -------------------------------------------------------

.PRECIOUS: $(ECO)/sources.stamp $(ECO)/sources.done

$(ECO)/sources.stamp: FORCE
	+@scripts/stamp.sh $@ "" $(ECO_COPIED) $(ECO_PATCHES)

$(ECO)/sources.done: $(ECO)/sources.stamp
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO)/synth.stamp: $(ECO)/sources.done

# ---- Sources of the 1.25 GHz grade -----------------------------------------

# The grade's power revision changes the ECO's sources by patches of its
# own, applied to a copy, so that the release levels keep theirs.
GRADE_SRC     := $(BUILD)/grade/src
GRADE_PATCHES := $(wildcard eco/power_tile.patch) $(wildcard eco/power_engine.patch)

.PRECIOUS: $(BUILD)/grade/sources.stamp $(BUILD)/grade/sources.done

$(BUILD)/grade/sources.stamp: $(ECO)/sources.done FORCE
	+@scripts/stamp.sh $@ "" $(ECO)/sources.stamp $(GRADE_PATCHES)

$(BUILD)/grade/sources.done: $(BUILD)/grade/sources.stamp
	@echo "patched sources in $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp -r $(ECO_SRC)/. $(GRADE_SRC)
	@for patch in $(GRADE_PATCHES); do \
	    patch -s -p1 -d $(GRADE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

# ---- Change on the frozen database -----------------------------------------

# The changed registers' fan-in cones of the patched synthesis are copied
# into the frozen engine's final database. Registers keep their names, so
# the cones meet the frozen logic at register outputs, ports and macros.
ECO_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_STAGE_ENV  = ECO_BASE=$(ECO_BASE) ECO_CONES=$(ECO)/eco_cones.tcl

.PRECIOUS: $(ECO)/change.stamp $(ECO)/repair.stamp $(ECO)/final.stamp $(ECO)/views.stamp
.PRECIOUS: $(ECO)/5_route.odb $(ECO)/5_eco.odb $(ECO)/6_final.odb $(ECO)/eco_cones.tcl

$(ECO)/change.stamp: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO)/1_synth.v $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $(filter-out FORCE,$^) $(SDC_eco) eco/registers.txt \
	    flow/eco_cones.py $(call stage_scripts,flow/engine/eco_change.tcl)

$(ECO)/5_route.odb: $(ECO)/change.stamp
	@$(PYTHON) flow/eco_cones.py --netlist $(ECO)/1_synth.v --base $(ECO_BASE)/6_final.v \
	    --registers eco/registers.txt $(addprefix --lef ,$(ECO_CELL_LEFS)) --out $(ECO)/eco_cones.tcl
	$(call layout_run,eco,flow/engine/eco_change.tcl,$(ECO)/5_eco_change.log,$(ECO_STAGE_ENV))
	@grep -h '^eco \|^5_eco_change\|routing: ' $(ECO)/5_eco_change.log || true

# ---- Repair, final database and GDS ----------------------------------------

# The engine's own repair and final stages run on the changed database.
$(ECO)/repair.stamp: $(ECO)/5_route.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(ECO)/5_route.spef $(SDC_eco) \
	    $(call stage_scripts,flow/engine/eco.tcl) $(TILE_VIEWS)

$(ECO)/5_eco.odb: $(ECO)/repair.stamp
	$(call layout_run,eco,flow/engine/eco.tcl,$(ECO)/5_eco.log)
	@grep -h '^5_eco violations\|^5_eco repair\|^5_eco:' $(ECO)/5_eco.log || true

$(ECO)/final.stamp: $(ECO)/5_eco.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SDC_eco) $(call stage_scripts,flow/engine/final.tcl) $(TILE_VIEWS)

$(ECO)/6_final.odb: $(ECO)/final.stamp
	$(call layout_run,eco,flow/engine/final.tcl,$(ECO)/6_final.log)

GDS_LEFS_eco  := $(GDS_LEFS_engine)
GDS_FILES_eco := $(GDS_FILES_engine)
GDS_EMPTY_eco := $(GDS_EMPTY_engine)

$(ECO)/gds.stamp: $(BUILD)/tile/6_final.gds $(BUILD)/tile/views/swa_tile.lef

$(ECO)/6_final.png: $(ECO)/6_final.def $(BUILD)/tile/views/swa_tile.lef
	@$(call layout_env,eco) LEVEL=engine PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/lib/final_picture.tcl > $(ECO)/6_final_picture.log 2>&1 \
	    || { tail -n 5 $(ECO)/6_final_picture.log; exit 1; }

# ---- Views and hand-off ----------------------------------------------------

ECO_HANDOFF := $(ECO)/handoff
ECO_VIEWS   := $(ECO)/views/swa_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/swa_engine_$(corner).lib)

$(ECO)/views.stamp: $(ECO)/6_final.odb $(ECO)/6_final.spef $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $(filter-out FORCE,$^) $(SDC_eco) \
	    $(MACROS_engine:%=$(LIB_DIR)/%.lib) $(call stage_scripts,flow/engine/views.tcl)

$(ECO)/views/swa_engine_%.lib: $(ECO)/views.stamp
	$(call layout_run,eco,flow/engine/views.tcl,$(ECO)/views_$*.log,CORNER=$*)

$(ECO)/views/swa_engine.lef: $(ECO)/views/swa_engine_SS.lib
	@test -f $@

$(ECO)/shift_sdc.stamp: $(ECO)/6_final.odb $(ECO)/6_final.spef $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $(filter-out FORCE,$^) constraints/engine.shift.sdc \
	    $(MACROS_engine:%=$(LIB_DIR)/%.lib) flow/lib/common.tcl flow/lib/corners.tcl flow/lib/resolve_shift.tcl \
	    flow/engine/settings.tcl

$(ECO)/6_final.shift.sdc: $(ECO)/shift_sdc.stamp
	$(call layout_run,eco,flow/lib/resolve_shift.tcl,$(ECO)/6_final_shift.log,LEVEL=engine SHIFT_SDC=constraints/engine.shift.sdc)

# The same views as the frozen engine's hand-off, from the changed database,
# with banners that name this step
eco_banner_lines = printf '%s\n' '$(HANDOFF_RULE)' "$(1) : $(2)" \
                       'generated by make handoff-eco from $(3), do not edit' '$(HANDOFF_RULE)'
eco_lef_banner   = $(call eco_banner_lines,$(1),$(2),flow/engine/views.tcl and flow/abstract_edges.py) | sed 's|^|\# |'
eco_lib_banner   = $(call eco_banner_lines,$(1),$(2),flow/engine/views.tcl) \
                       | sed -e '1s|^|/* |' -e '2,$$s|^| * |' -e '$$s|$$| */|'

ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/swa_engine,.gds .v .spef .func.sdc .shift.sdc .func.resolved.sdc \
                         .shift.resolved.sdc .lef) \
                     $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/swa_engine_$(corner).lib)

$(ECO_HANDOFF_FILES) &: $(ECO)/6_final.gds $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/6_final.sdc \
                        $(ECO)/6_final.shift.sdc $(ECO_VIEWS) flow/abstract_edges.py flow/eco.mk
	@echo "hand-off of the ECO engine"
	@mkdir -p $(ECO_HANDOFF)
	@cp $(ECO)/6_final.gds  $(ECO_HANDOFF)/swa_engine.gds
	@cp $(ECO)/6_final.v    $(ECO_HANDOFF)/swa_engine.v
	@cp $(ECO)/6_final.spef $(ECO_HANDOFF)/swa_engine.spef
	@cp constraints/engine.func.sdc  $(ECO_HANDOFF)/swa_engine.func.sdc
	@cp constraints/engine.shift.sdc $(ECO_HANDOFF)/swa_engine.shift.sdc
	@cp $(ECO)/6_final.sdc  $(ECO_HANDOFF)/swa_engine.func.resolved.sdc
	@cp $(ECO)/6_final.shift.sdc $(ECO_HANDOFF)/swa_engine.shift.resolved.sdc
	@$(KLAYOUT_PY) flow/abstract_edges.py --lef $(ECO)/views/swa_engine.lef --gds $(ECO)/6_final.gds \
	    --tech $(GDS_TECH) > $(ECO)/views/swa_engine.edges.lef 2> $(ECO)/abstract_edges.log \
	    || { cat $(ECO)/abstract_edges.log; exit 1; }
	@{ $(call eco_lef_banner,swa_engine.lef,abstract of the engine macro); \
	   $(call view_body,$(ECO)/views/swa_engine.edges.lef); } > $(ECO_HANDOFF)/swa_engine.lef
	@for corner in $(VIEW_CORNERS); do \
	    { $(call eco_lib_banner,swa_engine_$$corner.lib,timing model of the ECO engine at $$corner); \
	      $(call view_body,$(ECO)/views/swa_engine_$$corner.lib); } > $(ECO_HANDOFF)/swa_engine_$$corner.lib; \
	done
	@tail -n +5 $(ECO_HANDOFF)/swa_engine.lef > $(ECO)/views/abstract_body.eco
	@tail -n +5 $(HANDOFF)/swa_engine.lef > $(ECO)/views/abstract_body.frozen
	@if cmp -s $(ECO)/views/abstract_body.eco $(ECO)/views/abstract_body.frozen; then \
	    echo "hand-off: the ECO engine's abstract equals the frozen engine's below the banner"; \
	else echo "hand-off: the ECO engine's abstract differs from the frozen engine's"; fi

# Abstract and models of the ECO engine, committed beside the frozen engine's views
ECO_VIEWS_DIR := $(VIEWS_DIR)/eco

views-commit-eco: $(ECO_HANDOFF)/swa_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/swa_engine_$(corner).lib)
	@mkdir -p $(ECO_VIEWS_DIR)
	@cp $^ $(ECO_VIEWS_DIR)/
	@echo "views: $(notdir $^) copied to $(ECO_VIEWS_DIR)"

# ---- Bench runs of the patched design --------------------------------------

# The runs of make sim and make sim-random on the patched RTL and bench, with
# the ECO's run list
ECO_SIM = SIM_DIR=$(ECO)/sim SIM_DESIGN=eco/design.json \
          SIM_SOURCES="$(RTL_eco) $(wildcard models/*.sv) $(ECO_SRC)/tb/swa_tb_model_pkg.sv $(ECO_SRC)/tb/swa_engine_tb.sv"

sim-eco: $(ECO)/sources.done
	@$(MAKE) --no-print-directory sim $(ECO_SIM)

sim-random-eco: $(ECO)/sources.done
	@$(MAKE) --no-print-directory sim-random $(ECO_SIM)

# ---- Targets ---------------------------------------------------------------

change-eco: $(ECO)/5_route.odb
repair-eco: $(ECO)/5_eco.odb
final-eco:  $(ECO)/6_final.gds $(ECO)/6_final.png
views-eco:  $(ECO_VIEWS)
handoff-eco: $(ECO_HANDOFF_FILES)

eco-sources: $(ECO)/sources.done
synth-eco:   $(ECO)/1_synth.v

.PHONY: sim-eco sim-random-eco eco-sources synth-eco change-eco repair-eco final-eco views-eco handoff-eco views-commit-eco

