# ----------------------------------------------------------------------------
# wide.mk : derivative with the ring buffers in 256x256 SRAMs
# ----------------------------------------------------------------------------

# engine_wide has revision 2's function with each ring in two 256x256 SRAMs,
# on the strip's outline and pins with the release tile as it is. Its
# sources are revision 2's with the patches below, and it is laid out afresh
# in a folder of its own. Any engine target runs for it as wide-TARGET.
WIDE         := $(BUILD)/wide
WIDE_SRC     := $(WIDE)/src
WIDE_PATCHES := $(wildcard eco/wide_rtl.patch) $(wildcard eco/wide_tb.patch)
WIDE_MACROS  := fakeram7_256x256 fakeram7_128x64

# ---- Sources ---------------------------------------------------------------

.PRECIOUS: $(WIDE)/sources.stamp $(WIDE)/sources.done

$(WIDE)/sources.stamp: $(METAL)/sources.done FORCE
	+@scripts/stamp.sh $@ "" $(METAL)/sources.stamp $(WIDE_PATCHES)

$(WIDE)/sources.done: $(WIDE)/sources.stamp
	@echo "patched sources in $(WIDE_SRC)"
	@rm -rf $(WIDE_SRC)
	@mkdir -p $(WIDE_SRC)
	@cp -r $(METAL_SRC)/. $(WIDE_SRC)
	@for patch in $(WIDE_PATCHES); do \
	    patch -s -p1 -d $(WIDE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

wide-sources: $(WIDE)/sources.done

# ---- Bench runs ------------------------------------------------------------

WIDE_SIM = SIM_DIR=$(WIDE)/sim SIM_DESIGN=eco/wide_design.json SIM_RAMS=fakeram7_256x256 \
           SIM_SOURCES="$(WIDE_SRC)/rtl/swa_pkg.sv $(WIDE_SRC)/rtl/swa_tables_pkg.sv $(wildcard $(WIDE_SRC)/rtl/lib/*.sv) $(wildcard $(WIDE_SRC)/rtl/tile/*.sv) \
               $(wildcard $(WIDE_SRC)/rtl/engine/*.sv) $(wildcard models/*.sv) \
               $(WIDE_SRC)/tb/swa_tb_model_pkg.sv $(WIDE_SRC)/tb/swa_engine_tb.sv"

sim-wide: $(WIDE)/sources.done
	@$(MAKE) --no-print-directory sim $(WIDE_SIM)

sim-random-wide: $(WIDE)/sources.done
	@$(MAKE) --no-print-directory sim-random $(WIDE_SIM)

# The two benches crossed: revision 2's bench on the derivative, and the
# derivative's bench on revision 2 with the released memories
WIDE_RTL_FILES = $(WIDE_SRC)/rtl/swa_pkg.sv $(WIDE_SRC)/rtl/swa_tables_pkg.sv $(wildcard $(WIDE_SRC)/rtl/lib/*.sv) \
                 $(wildcard $(WIDE_SRC)/rtl/tile/*.sv) $(wildcard $(WIDE_SRC)/rtl/engine/*.sv)

sim-wide-cross: $(WIDE)/sources.done
	@echo "revision 2's bench on the derivative"
	@$(MAKE) --no-print-directory sim-verilate SIM_DIR=$(WIDE)/sim_rev2_bench SIM_DESIGN=eco/wide_design.json \
	    SIM_RAMS=fakeram7_256x256 SIM_SOURCES="$(WIDE_RTL_FILES) $(wildcard models/*.sv) \
	    $(METAL_SRC)/tb/swa_tb_model_pkg.sv $(METAL_SRC)/tb/swa_engine_tb.sv"
	@echo "the derivative's bench on revision 2"
	@$(MAKE) --no-print-directory sim-verilate SIM_DIR=$(WIDE)/sim_rev2_rtl SIM_DESIGN=eco/metal_design.json \
	    SIM_SOURCES="$(RTL_metal) $(wildcard models/*.sv) $(WIDE_SRC)/tb/swa_tb_model_pkg.sv $(WIDE_SRC)/tb/swa_engine_tb.sv"

# ---- Layout ----------------------------------------------------------------

# The layout reads the release tile from its own folder, as an abstract at
# placement and as final views after it, and the pins' places from the
# strip's floorplan.
WIDE_MAKE   = $(MAKE) --no-print-directory BUILD=$(WIDE) GRADE=wide TILE_BUILD=$(BUILD)/tile \
                  STRIP_FLOORPLAN_DEF=$(BUILD)/engine/2_floorplan.def \
                  ENGINE_DESIGN=eco/wide_design.json MACROS_engine="$(WIDE_MACROS)" \
                  SDC_engine=constraints/engine_wide.func.sdc SHIFT_SDC_engine=constraints/engine_wide.shift.sdc \
                  VIEWS_DIR=views/wide HANDOFF_GRADE=", 256x256 ring SRAMs" HANDOFF_GOAL=handoff-wide \
                  HANDOFF_SRAMS="fakeram7_256x256 and fakeram7_128x64"

wide-%: $(WIDE)/sources.done abstract-tile $(BUILD)/engine/2_floorplan.odb
	+$(WIDE_MAKE) $*

WIDE_ROUTED := wide-cts-engine wide-route-engine wide-eco-engine wide-final-engine wide-views-engine \
               wide-handoff-engine wide-views-commit-engine
$(WIDE_ROUTED): final-tile views-tile

final-wide: wide-final-engine wide-handoff-engine

handoff-wide: final-wide

.PHONY: wide-sources sim-wide sim-random-wide sim-wide-cross final-wide handoff-wide
