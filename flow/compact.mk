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

# ---- Held weight and shift -------------------------------------------------

# Setup slack at SS through the weight and shift registers, with the buffers
# that repair put behind them: one copy for every lane in tile_compact, a
# copy in each lane in the released tile.
held_paths = @PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(COMPACT)/held NUM_CORES=$(PNR_THREADS) HELD_CORNER=SS \
                 HELD_DB=$(1)/6_final.odb HELD_SPEF=$(1)/6_final.spef HELD_SDC=$(1)/6_final.sdc \
                 HELD_REGISTERS="$(2)" HELD_OUT=$(COMPACT)/held/$(3).tsv $(PNR_RUN) flow/held_paths.tcl \
                 > $(COMPACT)/held/$(3).log 2>&1 || { tail -n 20 $(COMPACT)/held/$(3).log; exit 1; }; \
             grep -h '^held paths' $(COMPACT)/held/$(3).log

# Both tiles are built by their own targets first, so that no rule of
# this make builds a file in the tile's folder.
compact-held-paths: compact-final-tile final-tile
	@mkdir -p $(COMPACT)/held
	$(call held_paths,$(COMPACT)/tile,*held_weight* *held_shift*,compact)
	$(call held_paths,$(BUILD)/tile,*lane_weight* *lane_shift*,released)

.PHONY: compact-held-paths

# ---- Lockstep bench --------------------------------------------------------

# The released tile and tile_compact run side by side on the same inputs,
# and every output port is compared in every cycle. The compact tile's nine
# modules are copied under a prefix, so that both tiles elaborate in one
# bench. Both read the released packages and library modules, which the
# patched copy must hold unchanged.
LOCKSTEP          := $(COMPACT)/lockstep
LOCKSTEP_TOP      := tile_lockstep_tb
LOCKSTEP_MODULES  := swa_tile swa_accumulators swa_dot_product swa_drain_buffer swa_feed_reg \
                     swa_fp8_decode swa_query_reg swa_softmax swa_weight_value
LOCKSTEP_SHARED   := rtl/swa_pkg.sv rtl/swa_tables_pkg.sv rtl/lib/swa_clock_gate.sv rtl/lib/swa_check_enable.sv
LOCKSTEP_CELLS     = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOCKSTEP_NAMES    := $(shell echo $(LOCKSTEP_MODULES) | tr ' ' '|')

# Cycles of each run. A random run fails unless every lane has seen each of
# the 65,536 pairs of key and query codes.
LOCKSTEP_SEED            ?= 1
LOCKSTEP_RANDOM          ?= 4000000
LOCKSTEP_DIRECTED        ?= 1000000
LOCKSTEP_FOUR_RANDOM     ?= 2000000
LOCKSTEP_FOUR_DIRECTED   ?= 400000

# Prefixed copy of a compact tile and the bench's file list
#   $(1) source folder of the compact tile, $(2) work folder
define lockstep_prepare
	@rm -rf $(2)
	@mkdir -p $(2)/compact
	@for file in $(LOCKSTEP_SHARED); do \
	    cmp -s $$file $(1)/$$file || { echo "FAIL  $(1)/$$file differs from $$file"; exit 1; }; \
	done
	@for module in $(LOCKSTEP_MODULES); do \
	    sed -E 's/\b($(LOCKSTEP_NAMES))\b/compact_\1/g' $(1)/rtl/tile/$$module.sv \
	        > $(2)/compact/compact_$$module.sv || exit 1; \
	done
	@printf '%s\n' $(LOCKSTEP_CELLS) $(LOCKSTEP_SHARED) $(addprefix rtl/tile/,$(LOCKSTEP_MODULES:=.sv)) \
	    $(addprefix $(2)/compact/compact_,$(LOCKSTEP_MODULES:=.sv)) tests/compact/tile_lockstep_tb.sv > $(2)/files.f
endef

# Two-state runs from a random start state
#   $(1) work folder, $(2) expected verdict (pass or fail)
define lockstep_two_state
	@$(call sim_two_state_build,$(LOCKSTEP_TOP),$(1)/files.f,$(1)/two_state) > $(1)/two_state_build.log 2>&1 \
	    || { tail -n 30 $(1)/two_state_build.log; exit 1; }
	@failed=0; \
	 tests/compact/lockstep_run.sh $(1)/two_state_random.log "two-state random" $(2) \
	     $(call sim_two_state_run,$(LOCKSTEP_TOP),$(1)/files.f,$(1)/two_state,$(LOCKSTEP_SEED)) \
	     +test=random +cycles=$(LOCKSTEP_RANDOM) +seed=$(LOCKSTEP_SEED) || failed=1; \
	 tests/compact/lockstep_run.sh $(1)/two_state_directed.log "two-state directed" $(2) \
	     $(call sim_two_state_run,$(LOCKSTEP_TOP),$(1)/files.f,$(1)/two_state,$(LOCKSTEP_SEED)) \
	     +test=directed +cycles=$(LOCKSTEP_DIRECTED) +seed=$(LOCKSTEP_SEED) || failed=1; \
	 [ $$failed -eq 0 ]
endef

# Four-state runs from unknown, each built and run by one command
#   $(1) work folder
define lockstep_four_state
	@failed=0; \
	 tests/compact/lockstep_run.sh $(1)/four_state_random.log "four-state random" pass \
	     $(call sim_four_state_run,$(LOCKSTEP_TOP),$(1)/files.f) \
	     +test=random +cycles=$(LOCKSTEP_FOUR_RANDOM) +seed=$(LOCKSTEP_SEED) || failed=1; \
	 tests/compact/lockstep_run.sh $(1)/four_state_directed.log "four-state directed" pass \
	     $(call sim_four_state_run,$(LOCKSTEP_TOP),$(1)/files.f) \
	     +test=directed +cycles=$(LOCKSTEP_FOUR_DIRECTED) +seed=$(LOCKSTEP_SEED) || failed=1; \
	 [ $$failed -eq 0 ]
endef

sim-compact-lockstep: $(COMPACT)/sources.done
	$(call lockstep_prepare,$(COMPACT_SRC),$(LOCKSTEP)/bench)
	$(call lockstep_two_state,$(LOCKSTEP)/bench,pass)
	$(call lockstep_four_state,$(LOCKSTEP)/bench)
	@echo "sim-compact-lockstep: PASS"

# Each fault patch goes over a copy of the compact sources, and its target
# passes only when the bench reports the mismatch in both two-state runs.
LOCKSTEP_FAULTS := $(patsubst tests/faults/compact_lockstep_%.patch,%,$(wildcard tests/faults/compact_lockstep_*.patch))

fault-compact-lockstep-%: $(COMPACT)/sources.done
	@rm -rf $(LOCKSTEP)/fault_$*_src
	@mkdir -p $(LOCKSTEP)/fault_$*_src
	@cp -r $(COMPACT_SRC)/rtl $(LOCKSTEP)/fault_$*_src/rtl
	@patch -s -p1 -d $(LOCKSTEP)/fault_$*_src < tests/faults/compact_lockstep_$*.patch \
	    || { echo "tests/faults/compact_lockstep_$*.patch does not apply"; exit 1; }
	$(call lockstep_prepare,$(LOCKSTEP)/fault_$*_src,$(LOCKSTEP)/fault_$*)
	$(call lockstep_two_state,$(LOCKSTEP)/fault_$*,fail)
	@echo "fault $@: caught"

fault-compact-lockstep: $(addprefix fault-compact-lockstep-,$(LOCKSTEP_FAULTS))
	@[ -n "$(LOCKSTEP_FAULTS)" ] || { echo "fault-compact-lockstep: FAIL, no fault patch"; exit 1; }
	@echo "fault-compact-lockstep: PASS, $(words $(LOCKSTEP_FAULTS)) faults caught"

.PHONY: sim-compact-lockstep fault-compact-lockstep
