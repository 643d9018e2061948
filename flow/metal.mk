# ----------------------------------------------------------------------------
# metal.mk : spare-cell base and metal-only change of the ECO engine
# ----------------------------------------------------------------------------

# engine_spare is the ECO engine's final database with a pool of spare cells
# added in free sites. engine_metal carries revision 2 on that database in
# wires and vias alone, with the pool's cells as its only logic.
SPARE := $(BUILD)/spare
METAL := $(BUILD)/metal

# ---- Sources of revision 2 -------------------------------------------------

METAL_SRC     := $(METAL)/src
METAL_PATCHES := eco/metal_rtl.patch eco/metal_tb.patch

TOP_metal      := $(TOP_engine)
RTL_metal      := $(addprefix $(METAL_SRC)/,$(RTL_engine))
SDC_metal      := $(SDC_engine)
CLOCKS_metal   := $(CLOCKS_engine)
MACROS_metal   := $(MACROS_engine)
BLACKBOX_metal := $(BLACKBOX_engine)
SCAN_OUT_metal := $(SCAN_OUT_engine)

.PRECIOUS: $(METAL)/sources.stamp $(METAL)/sources.done

$(METAL)/sources.stamp: $(ECO)/sources.done FORCE
	+@scripts/stamp.sh $@ "" $(ECO)/sources.stamp $(METAL_PATCHES)

$(METAL)/sources.done: $(METAL)/sources.stamp
	@echo "patched sources in $(METAL_SRC)"
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -r $(ECO_SRC)/. $(METAL_SRC)
	@for patch in $(METAL_PATCHES); do \
	    patch -s -p1 -d $(METAL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(METAL)/synth.stamp: $(METAL)/sources.done

# ---- Spare-cell base -------------------------------------------------------

TOP_spare      := $(TOP_engine)
RTL_spare      := $(RTL_eco)
SDC_spare      := $(SDC_engine)
CLOCKS_spare   := $(CLOCKS_engine)
MACROS_spare   := $(MACROS_engine)
BLACKBOX_spare := $(BLACKBOX_engine)
SCAN_OUT_spare := $(SCAN_OUT_engine)

# The cluster content is derived from the ECO of release 1.2 synthesized onto
# the pool's masters and committed. The check rebuilds it and compares.
$(BUILD)/pool_eco/cones.tcl: $(BUILD)/pool_eco/1_synth.v $(ECO_BASE)/6_final.v eco/registers.txt flow/eco_cones.py
	@$(PYTHON) flow/eco_cones.py --netlist $< --base $(ECO_BASE)/6_final.v --registers eco/registers.txt \
	    $(addprefix --lef ,$(ECO_CELL_LEFS)) --out $@

SPARE_CONTENT ?= flow/spare/content.tcl

check-spare-content: $(BUILD)/pool_eco/cones.tcl flow/spare/content.py flow/spare/masters.txt
	@$(PYTHON) flow/spare/content.py --cones $< --masters flow/spare/masters.txt --out $(BUILD)/pool_eco/content.tcl
	@cmp -s $(BUILD)/pool_eco/content.tcl $(SPARE_CONTENT) \
	    && echo "check-spare-content: PASS, $(SPARE_CONTENT) equals the derivation" \
	    || { diff $(BUILD)/pool_eco/content.tcl $(SPARE_CONTENT); echo "check-spare-content: FAIL"; exit 1; }

SPARE_STAGE_ENV = SPARE_BASE=$(ECO)

.PRECIOUS: $(SPARE)/change.stamp $(SPARE)/repair.stamp $(SPARE)/final.stamp $(SPARE)/views.stamp
.PRECIOUS: $(SPARE)/5_route.odb $(SPARE)/5_eco.odb $(SPARE)/6_final.odb

$(SPARE)/change.stamp: $(ECO)/6_final.odb $(ECO)/6_final.spef $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $(filter-out FORCE,$^) $(SDC_spare) \
	    $(call stage_scripts,flow/engine/spare.tcl)

$(SPARE)/5_route.odb: $(SPARE)/change.stamp
	$(call layout_run,spare,flow/engine/spare.tcl,$(SPARE)/5_spare.log,$(SPARE_STAGE_ENV))
	@grep -h '^spare\|^5_spare\|routing: ' $(SPARE)/5_spare.log || true

# The engine's own repair and final stages run on the base, as on the ECO
# engine.
$(SPARE)/repair.stamp: $(SPARE)/5_route.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SPARE)/5_route.spef $(SDC_spare) \
	    $(call stage_scripts,flow/engine/eco.tcl) $(TILE_VIEWS)

$(SPARE)/5_eco.odb: $(SPARE)/repair.stamp
	$(call layout_run,spare,flow/engine/eco.tcl,$(SPARE)/5_eco.log)
	@grep -h '^5_eco violations\|^5_eco repair\|^5_eco:' $(SPARE)/5_eco.log || true

$(SPARE)/final.stamp: $(SPARE)/5_eco.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SDC_spare) $(call stage_scripts,flow/engine/final.tcl) $(TILE_VIEWS)

$(SPARE)/6_final.odb: $(SPARE)/final.stamp
	$(call layout_run,spare,flow/engine/final.tcl,$(SPARE)/6_final.log)

GDS_LEFS_spare  := $(GDS_LEFS_engine)
GDS_FILES_spare := $(GDS_FILES_engine)
GDS_EMPTY_spare := $(GDS_EMPTY_engine)

$(SPARE)/gds.stamp: $(BUILD)/tile/6_final.gds $(BUILD)/tile/views/swa_tile.lef

$(SPARE)/6_final.png: $(SPARE)/6_final.def $(BUILD)/tile/views/swa_tile.lef
	@$(call layout_env,spare) LEVEL=engine PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/lib/final_picture.tcl > $(SPARE)/6_final_picture.log 2>&1 \
	    || { tail -n 5 $(SPARE)/6_final_picture.log; exit 1; }

change-spare: $(SPARE)/5_route.odb
repair-spare: $(SPARE)/5_eco.odb
final-spare:  $(SPARE)/6_final.gds $(SPARE)/6_final.png

.PHONY: check-spare-content change-spare repair-spare final-spare

# ---- Bench runs of revision 2 ----------------------------------------------

METAL_SIM = SIM_DIR=$(METAL)/sim SIM_DESIGN=eco/metal_design.json \
            SIM_SOURCES="$(RTL_metal) $(wildcard models/*.sv) $(METAL_SRC)/tb/swa_tb_model_pkg.sv $(METAL_SRC)/tb/swa_engine_tb.sv"

sim-metal: $(METAL)/sources.done
	@$(MAKE) --no-print-directory sim $(METAL_SIM)

sim-random-metal: $(METAL)/sources.done
	@$(MAKE) --no-print-directory sim-random $(METAL_SIM)

metal-sources: $(METAL)/sources.done
synth-metal:   $(METAL)/1_synth.v

.PHONY: sim-metal sim-random-metal metal-sources synth-metal

# ---- Synthesis onto the pool's masters -------------------------------------

# The ECO of release 1.2 and revision 2, each synthesized with every master
# outside the pool barred. The first sizes the pool, the second gives the
# cones that the metal-only change takes from it.
POOL_MASTERS := $(shell sed -e 's/\#.*//' flow/spare/masters.txt)

define pool_level
TOP_$(1)          := $(TOP_engine)
RTL_$(1)          := $(2)
SDC_$(1)          := $(SDC_engine)
MACROS_$(1)       := $(MACROS_engine)
BLACKBOX_$(1)     := $(BLACKBOX_engine)
SYNTH_VT_$(1)     := RVT
SYNTH_ONLY_$(1)   := $(POOL_MASTERS)
SYNTH_SCRIPT_$(1) := tools/synth_pool.tcl
endef

$(eval $(call pool_level,pool_eco,$(RTL_eco)))
$(eval $(call pool_level,pool_metal,$(RTL_metal)))

$(BUILD)/pool_eco/synth.stamp: $(ECO)/sources.done
$(BUILD)/pool_metal/synth.stamp: $(METAL)/sources.done

synth-pool: $(BUILD)/pool_eco/1_synth.v

.PHONY: synth-pool

# ---- Metal-only change -----------------------------------------------------

# The registers that revision 2 changes are found by comparing its synthesis
# with the ECO engine's. Their cones come from revision 2 synthesized onto the
# pool's masters, and the stage maps each cone cell onto a free spare of its
# own master.
$(METAL)/registers.txt: $(ECO)/1_synth.v $(METAL)/1_synth.v $(TILE_VIEWS) tools/differ_registers.py
	$(call differ_run,$(ECO)/1_synth.v,$(METAL)/1_synth.v,metal/differ,$@)

$(METAL)/metal_cones.tcl: $(BUILD)/pool_metal/1_synth.v $(SPARE)/6_final.v $(METAL)/registers.txt flow/eco_cones.py
	@$(PYTHON) flow/eco_cones.py --netlist $< --base $(SPARE)/6_final.v --registers $(METAL)/registers.txt \
	    $(addprefix --lef ,$(ECO_CELL_LEFS)) --out $@

METAL_STAGE_ENV = METAL_BASE=$(SPARE) METAL_CONES=$(METAL)/metal_cones.tcl

.PRECIOUS: $(METAL)/change.stamp $(METAL)/final.stamp $(METAL)/views.stamp
.PRECIOUS: $(METAL)/5_eco.odb $(METAL)/6_final.odb $(METAL)/metal_cones.tcl $(METAL)/registers.txt

$(METAL)/change.stamp: $(SPARE)/6_final.odb $(SPARE)/6_final.spef $(METAL)/metal_cones.tcl $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $(filter-out FORCE,$^) $(SDC_metal) \
	    $(call stage_scripts,flow/engine/metal.tcl)

# A metal-only change has no repair stage: the change writes the database
# that the final stage reads.
$(METAL)/5_eco.odb: $(METAL)/change.stamp
	$(call layout_run,metal,flow/engine/metal.tcl,$(METAL)/5_metal.log,$(METAL_STAGE_ENV))
	@grep -h '^metal\|^5_metal\|routing: ' $(METAL)/5_metal.log || true

$(METAL)/final.stamp: $(METAL)/5_eco.odb FORCE
	+@scripts/stamp.sh $@ "$(router_version)" $< $(SDC_metal) $(call stage_scripts,flow/engine/final.tcl) $(TILE_VIEWS)

$(METAL)/6_final.odb: $(METAL)/final.stamp
	$(call layout_run,metal,flow/engine/final.tcl,$(METAL)/6_final.log)

GDS_LEFS_metal  := $(GDS_LEFS_engine)
GDS_FILES_metal := $(GDS_FILES_engine)
GDS_EMPTY_metal := $(GDS_EMPTY_engine)

$(METAL)/gds.stamp: $(BUILD)/tile/6_final.gds $(BUILD)/tile/views/swa_tile.lef

$(METAL)/6_final.png: $(METAL)/6_final.def $(BUILD)/tile/views/swa_tile.lef
	@$(call layout_env,metal) LEVEL=engine PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/lib/final_picture.tcl > $(METAL)/6_final_picture.log 2>&1 \
	    || { tail -n 5 $(METAL)/6_final_picture.log; exit 1; }

change-metal: $(METAL)/5_eco.odb
final-metal:  $(METAL)/6_final.gds $(METAL)/6_final.png

.PHONY: change-metal final-metal

# ---- Views and hand-off ----------------------------------------------------

# The ECO engine's views, written from the base's and the change's own
# databases, with banners that name their step.
# $(1) level, $(2) description of the timing model
define metal_views

$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $$@ "$$(router_version)" $$(filter-out FORCE,$$^) $$(SDC_$(1)) \
	    $$(MACROS_engine:%=$$(LIB_DIR)/%.lib) $$(call stage_scripts,flow/engine/views.tcl)

$(BUILD)/$(1)/views/swa_engine_%.lib: $(BUILD)/$(1)/views.stamp
	$$(call layout_run,$(1),flow/engine/views.tcl,$(BUILD)/$(1)/views_$$*.log,CORNER=$$*)

$(BUILD)/$(1)/views/swa_engine.lef: $(BUILD)/$(1)/views/swa_engine_SS.lib
	@test -f $$@

$(BUILD)/$(1)/shift_sdc.stamp: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(TILE_VIEWS) FORCE
	+@scripts/stamp.sh $$@ "$$(router_version)" $$(filter-out FORCE,$$^) constraints/engine.shift.sdc \
	    $$(MACROS_engine:%=$$(LIB_DIR)/%.lib) flow/lib/common.tcl flow/lib/corners.tcl flow/lib/resolve_shift.tcl \
	    flow/engine/settings.tcl

$(BUILD)/$(1)/6_final.shift.sdc: $(BUILD)/$(1)/shift_sdc.stamp
	$$(call layout_run,$(1),flow/lib/resolve_shift.tcl,$(BUILD)/$(1)/6_final_shift.log,LEVEL=engine SHIFT_SDC=constraints/engine.shift.sdc)

$(1)_HANDOFF_FILES := $(addprefix $(BUILD)/$(1)/handoff/swa_engine,.gds .v .spef .func.sdc .shift.sdc \
                          .func.resolved.sdc .shift.resolved.sdc .lef) \
                      $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/handoff/swa_engine_$(corner).lib)

$$($(1)_HANDOFF_FILES) &: $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
                          $(BUILD)/$(1)/6_final.sdc $(BUILD)/$(1)/6_final.shift.sdc \
                          $(BUILD)/$(1)/views/swa_engine.lef \
                          $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/swa_engine_$(corner).lib) \
                          flow/abstract_edges.py flow/metal.mk
	@echo "hand-off of engine_$(1)"
	@mkdir -p $(BUILD)/$(1)/handoff
	@cp $(BUILD)/$(1)/6_final.gds  $(BUILD)/$(1)/handoff/swa_engine.gds
	@cp $(BUILD)/$(1)/6_final.v    $(BUILD)/$(1)/handoff/swa_engine.v
	@cp $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/handoff/swa_engine.spef
	@cp constraints/engine.func.sdc  $(BUILD)/$(1)/handoff/swa_engine.func.sdc
	@cp constraints/engine.shift.sdc $(BUILD)/$(1)/handoff/swa_engine.shift.sdc
	@cp $(BUILD)/$(1)/6_final.sdc  $(BUILD)/$(1)/handoff/swa_engine.func.resolved.sdc
	@cp $(BUILD)/$(1)/6_final.shift.sdc $(BUILD)/$(1)/handoff/swa_engine.shift.resolved.sdc
	@$$(KLAYOUT_PY) flow/abstract_edges.py --lef $(BUILD)/$(1)/views/swa_engine.lef --gds $(BUILD)/$(1)/6_final.gds \
	    --tech $$(GDS_TECH) > $(BUILD)/$(1)/views/swa_engine.edges.lef 2> $(BUILD)/$(1)/abstract_edges.log \
	    || { cat $(BUILD)/$(1)/abstract_edges.log; exit 1; }
	@{ $$(call metal_lef_banner,swa_engine.lef,abstract of the engine macro,$(1)); \
	   $$(call view_body,$(BUILD)/$(1)/views/swa_engine.edges.lef); } > $(BUILD)/$(1)/handoff/swa_engine.lef
	@for corner in $(VIEW_CORNERS); do \
	    { $$(call metal_lib_banner,swa_engine_$$$$corner.lib,$(2) at $$$$corner,$(1)); \
	      $$(call view_body,$(BUILD)/$(1)/views/swa_engine_$$$$corner.lib); } > $(BUILD)/$(1)/handoff/swa_engine_$$$$corner.lib; \
	done
	@tail -n +5 $(BUILD)/$(1)/handoff/swa_engine.lef > $(BUILD)/$(1)/views/abstract_body.level
	@tail -n +5 $(ECO_HANDOFF)/swa_engine.lef > $(BUILD)/$(1)/views/abstract_body.eco
	@if cmp -s $(BUILD)/$(1)/views/abstract_body.level $(BUILD)/$(1)/views/abstract_body.eco; then \
	    echo "hand-off: the abstract of engine_$(1) equals the ECO engine's below the banner"; \
	else echo "hand-off: the abstract of engine_$(1) differs from the ECO engine's"; fi

views-$(1): $(BUILD)/$(1)/views/swa_engine.lef
handoff-$(1): $$($(1)_HANDOFF_FILES)

views-commit-$(1): $(BUILD)/$(1)/handoff/swa_engine.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/handoff/swa_engine_$(corner).lib)
	@mkdir -p $(VIEWS_DIR)/$(1)
	@cp $$^ $(VIEWS_DIR)/$(1)/
	@echo "views: $$(notdir $$^) copied to $(VIEWS_DIR)/$(1)"

.PHONY: views-$(1) handoff-$(1) views-commit-$(1)
endef

metal_lef_banner = $(call metal_banner_lines,$(1),$(2),$(3),flow/engine/views.tcl and flow/abstract_edges.py) | sed 's|^|\# |'
metal_lib_banner = $(call metal_banner_lines,$(1),$(2),$(3),flow/engine/views.tcl) \
                       | sed -e '1s|^|/* |' -e '2,$$s|^| * |' -e '$$s|$$| */|'
metal_banner_lines = printf '%s\n' '$(HANDOFF_RULE)' "$(1) : $(2)" \
                         'generated by make handoff-$(3) from $(4), do not edit' '$(HANDOFF_RULE)'

$(eval $(call metal_views,spare,timing model of the spare-cell base))
$(eval $(call metal_views,metal,timing model of revision 2 in metal))

# Leakage and clock power of the pool at TT, for the record
pool-power-spare pool-power-metal: pool-power-%: $(BUILD)/%/6_final.odb
	$(call layout_run,$*,flow/engine/pool_power.tcl,$(BUILD)/$*/pool_power.log)
	@cat $(BUILD)/$*/pool_power.txt

.PHONY: pool-power-spare pool-power-metal

# Slack into the change's registers at SS and FF, on the base and after the
# change. The base's spare that carries a new register is named by the change.
change_paths = $(call layout_run,$(1),flow/engine/change_paths.tcl,$(BUILD)/$(1)/change_paths.log,\
                   CHANGE_DB=$(BUILD)/$(1)/6_final.odb CHANGE_SPEF=$(BUILD)/$(1)/6_final.spef \
                   CHANGE_REGISTERS=$(METAL)/registers.txt CHANGE_REPORT=$(BUILD)/$(1)/change_paths.txt \
                   CHANGE_EXTRA="$(shell sed -n 's/^\(spare_[0-9]*_SDFHx1_[0-9]*\) .*/\1/p' $(METAL)/5_metal.spares.rpt)")

change-paths: $(SPARE)/6_final.odb $(METAL)/6_final.odb $(METAL)/registers.txt
	$(call change_paths,spare)
	$(call change_paths,metal)
	@cat $(SPARE)/change_paths.txt $(METAL)/change_paths.txt

.PHONY: change-paths

# The west region of engine_metal with its free spares and those that
# revision 2 took marked, for the documents
$(METAL)/spare_west.png: $(METAL)/6_final.def $(METAL)/5_eco.odb flow/lib/spare_picture.tcl
	@$(call layout_env,metal) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    PICTURE_TAKEN="$$(sed -n 's/^\(spare_[0-9]*_[A-Za-z0-9]*_[0-9]*\) .*/\1/p' $(METAL)/5_metal.spares.rpt | tr '\n' ' ')" \
	    $(OPENROAD) -gui -no_splash flow/lib/spare_picture.tcl > $(METAL)/spare_picture.log 2>&1 \
	    || { tail -n 5 $(METAL)/spare_picture.log; exit 1; }
	@test -f $@

picture-metal: $(METAL)/spare_west.png

.PHONY: picture-metal

# ---- Second metal-only change, dry run -------------------------------------

# A second change on engine_metal, with revision 2's cones standing in for
# it, mapped onto cluster 1 alone and then onto clusters 1 and 2. The
# masters that those clusters no longer hold, or hold fewer of than the
# first mapping needs, are barred from a new synthesis onto the pool.
# Nothing is written to a level's database.
METAL_DRY       := $(BUILD)/metal_dry
METAL_DRY_CASES := 1 1_2
METAL_DRY_FIRST := $(METAL)/metal_cones.tcl
METAL_DRY_LEFS  := $(ECO_CELL_LEFS) $(MACROS_engine:%=$(PLATFORM_DIR)/lef/%.lef) $(TILE_BUILD)/views/swa_tile.lef

metal_dry_layout = $(PYTHON) flow/spare/second_change.py $(1) --def $(2) $(addprefix --lef ,$(METAL_DRY_LEFS)) \
                       --pool flow/spare/pool.tcl

# The script's mapping must first give revision 2's spares on the base
# exactly as the metal stage took them.
$(METAL_DRY)/replay.rpt: $(SPARE)/6_final.def $(METAL)/5_eco.odb $(METAL)/metal_cones.tcl flow/spare/second_change.py
	@mkdir -p $(@D)
	@$(call metal_dry_layout,map,$(SPARE)/6_final.def) --clusters 1 2 3 4 5 6 7 8 --cones $(METAL)/metal_cones.tcl \
	    --expect $(METAL)/5_metal.spares.rpt --out $@ > $(METAL_DRY)/replay.log || { cat $(METAL_DRY)/replay.log; exit 1; }
	@tail -n 1 $(METAL_DRY)/replay.log

# $(1) allowed clusters joined by _
define metal_dry_case
$(call pool_level,metal_dry/clusters_$(1),$(RTL_metal))
SYNTH_ONLY_metal_dry/clusters_$(1) = $$(filter-out $$(shell cat $(METAL_DRY)/clusters_$(1)/barred.txt 2>/dev/null),$(POOL_MASTERS))

$(METAL_DRY)/clusters_$(1)/barred.txt: $(METAL)/6_final.def $(METAL_DRY_FIRST) flow/spare/second_change.py \
                                        flow/spare/pool.tcl flow/spare/masters.txt
	@mkdir -p $$(@D)
	@$$(call metal_dry_layout,bar,$(METAL)/6_final.def) --clusters $(subst _, ,$(1)) \
	    --masters flow/spare/masters.txt --demand $(METAL_DRY_FIRST) --out $$@ > $$(@D)/free.txt \
	    || { cat $$(@D)/free.txt; exit 1; }
	@cat $$(@D)/free.txt

$(METAL_DRY)/clusters_$(1)/synth.stamp: $(METAL)/sources.done $(METAL_DRY)/clusters_$(1)/barred.txt

$(METAL_DRY)/clusters_$(1)/cones.tcl: $(METAL_DRY)/clusters_$(1)/1_synth.v $(METAL)/6_final.v $(METAL)/registers.txt \
                                       flow/eco_cones.py
	@$(PYTHON) flow/eco_cones.py --netlist $$< --base $(METAL)/6_final.v --registers $(METAL)/registers.txt \
	    $$(addprefix --lef ,$$(ECO_CELL_LEFS)) --out $$@

$(METAL_DRY)/clusters_$(1)/map.rpt: $(METAL_DRY)/clusters_$(1)/cones.tcl $(METAL_DRY)/replay.rpt
	@$$(call metal_dry_layout,map,$(METAL)/6_final.def) --clusters $(subst _, ,$(1)) --cones $$< \
	    --barred $(METAL_DRY)/clusters_$(1)/barred.txt --out $$@ > $$(@D)/map.log || { cat $$(@D)/map.log; exit 1; }
	@cat $$(@D)/map.log
endef

$(foreach case,$(METAL_DRY_CASES),$(eval $(call metal_dry_case,$(case))))

metal-dry-run: $(foreach case,$(METAL_DRY_CASES),$(METAL_DRY)/clusters_$(case)/map.rpt)
	@grep -h '^second change on' $^

# A base with cluster 2 taken out must stop the dry run.
metal-dry-fault: $(METAL)/6_final.def
	@mkdir -p $(METAL_DRY)/fault
	@$(PYTHON) tests/faults/spare_cluster.py $< 2 $(METAL_DRY)/fault/6_final.def
	@if $(call metal_dry_layout,bar,$(METAL_DRY)/fault/6_final.def) --clusters 1 2 --masters flow/spare/masters.txt \
	    --demand $(METAL_DRY_FIRST) --out $(METAL_DRY)/fault/barred.txt > $(METAL_DRY)/fault/bar.log; then \
	    echo "metal-dry-fault: not caught, the dry run goes on"; exit 1; \
	elif grep '^SPARE-FAIL: cluster 2 ' $(METAL_DRY)/fault/bar.log; then \
	    echo "metal-dry-fault: caught"; \
	else cat $(METAL_DRY)/fault/bar.log; echo "metal-dry-fault: not caught, the run stops elsewhere"; exit 1; fi

.PHONY: metal-dry-run metal-dry-fault
