# ----------------------------------------------------------------------------
# compact.mk : area-recovered tile and engine
# ----------------------------------------------------------------------------

# tile_compact is the tile rebuilt for area from the released RTL with the
# patch below, in a narrower outline with the released pins. engine_compact
# is engine_wide's top with eight of these tiles. Both read their sources
# from one patched copy. The tile builds in build/compact as
# compact-TARGET-tile, and the engine, with engine_wide's settings and
# scripts, in build/compact/top as compact-TARGET-engine.
COMPACT         := $(BUILD)/compact
COMPACT_SRC     := $(COMPACT)/src
COMPACT_TOP     := $(COMPACT)/top
COMPACT_PATCHES := $(wildcard eco/compact_rtl.patch) $(wildcard eco/compact_tb.patch)

# ---- Sources ---------------------------------------------------------------

.PRECIOUS: $(COMPACT)/sources.stamp $(COMPACT)/sources.done

$(COMPACT)/sources.stamp: $(WIDE)/sources.done FORCE
	+@scripts/stamp.sh $@ "" $(WIDE)/sources.stamp $(COMPACT_PATCHES)

$(COMPACT)/sources.done: $(COMPACT)/sources.stamp
	@echo "patched sources in $(COMPACT_SRC)"
	@rm -rf $(COMPACT_SRC)
	@mkdir -p $(COMPACT_SRC)
	@cp -r $(WIDE_SRC)/. $(COMPACT_SRC)
	@for patch in $(COMPACT_PATCHES); do \
	    patch -s -p1 -d $(COMPACT_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

compact-sources: $(COMPACT)/sources.done

# ---- Bench runs ------------------------------------------------------------

COMPACT_SIM = SIM_DIR=$(COMPACT)/sim SIM_DESIGN=designs/engine_compact.json SIM_RAMS=fakeram7_256x256 \
              SIM_SOURCES="$(COMPACT_SRC)/rtl/swa_pkg.sv $(COMPACT_SRC)/rtl/swa_tables_pkg.sv \
                  $(wildcard $(COMPACT_SRC)/rtl/lib/*.sv) $(wildcard $(COMPACT_SRC)/rtl/tile/*.sv) \
                  $(wildcard $(COMPACT_SRC)/rtl/engine/*.sv) $(wildcard models/*.sv) \
                  $(COMPACT_SRC)/tb/swa_tb_model_pkg.sv $(COMPACT_SRC)/tb/swa_engine_tb.sv"

sim-compact: $(COMPACT)/sources.done
	@$(MAKE) --no-print-directory sim $(COMPACT_SIM)

# ---- Layout ----------------------------------------------------------------

# The tile takes the small-drive cells and its own outline. The engine reads
# the tile from the tile's folder, as an abstract at placement and as final
# views after it, and its pins' places from the strip's floorplan.
COMPACT_MACROS      := fakeram7_256x256 fakeram7_128x64
COMPACT_TILE_MAKE    = $(MAKE) --no-print-directory BUILD=$(COMPACT) GRADE=compact \
                           TILE_DESIGN=designs/tile_compact.json SYNTH_SMALL_CELLS_tile=1 \
                           VIEWS_DIR=views/compact HANDOFF_GRADE=", area-recovered" HANDOFF_GOAL=handoff-compact
COMPACT_ENGINE_MAKE  = $(MAKE) --no-print-directory BUILD=$(COMPACT_TOP) GRADE=wide TILE_BUILD=$(COMPACT)/tile \
                           STRIP_FLOORPLAN_DEF=$(BUILD)/engine/2_floorplan.def \
                           ENGINE_DESIGN=designs/engine_compact.json MACROS_engine="$(COMPACT_MACROS)" \
                           SDC_engine=constraints/engine_wide.func.sdc SHIFT_SDC_engine=constraints/engine_wide.shift.sdc \
                           VIEWS_DIR=views/compact HANDOFF_GRADE=", area-recovered" HANDOFF_GOAL=handoff-compact \
                           HANDOFF_SRAMS="fakeram7_256x256 and fakeram7_128x64"

compact-%: $(COMPACT)/sources.done
	+$(if $(filter %-tile,$*),$(COMPACT_TILE_MAKE),$(COMPACT_ENGINE_MAKE)) $*

# The tile's hand-off files, which its make builds by name
COMPACT_TILE_HANDOFF := $(addprefix $(COMPACT)/handoff/swa_tile,.gds .v .spef .func.sdc .shift.sdc \
                            .func.resolved.sdc .shift.resolved.sdc .lef _SS.lib _TT.lib _FF.lib)

compact-handoff-tile: compact-final-tile compact-views-tile
	+$(COMPACT_TILE_MAKE) $(COMPACT_TILE_HANDOFF)

COMPACT_PLACED := compact-floorplan-engine compact-place-engine compact-check-engine
COMPACT_ROUTED := compact-cts-engine compact-route-engine compact-eco-engine compact-final-engine \
                  compact-views-engine compact-handoff-engine compact-views-commit-engine
$(COMPACT_PLACED) $(COMPACT_ROUTED): compact-abstract-tile $(BUILD)/engine/2_floorplan.odb
$(COMPACT_ROUTED): compact-final-tile compact-views-tile

final-compact: compact-final-tile compact-views-tile compact-final-engine compact-handoff-tile \
               compact-handoff-engine

handoff-compact: final-compact

views-commit-compact: handoff-compact
	@mkdir -p views/compact
	@cp $(filter %.lef %.lib,$(COMPACT_TILE_HANDOFF)) views/compact/
	+$(COMPACT_ENGINE_MAKE) views-commit-engine

.PHONY: compact-sources sim-compact compact-handoff-tile final-compact handoff-compact views-commit-compact
