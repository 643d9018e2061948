# ----------------------------------------------------------------------------
# Makefile : build and check targets of the attention engine
# ----------------------------------------------------------------------------

BUILD  := build
PYTHON ?= python3

.DEFAULT_GOAL := all

design_list = $(shell $(PYTHON) scripts/design_files.py $(1) $(2))

# ---- Levels ----------------------------------------------------------------

TOP_tile      := swa_tile
RTL_tile      := $(call design_list,designs/tile.json,files)
SDC_tile      := constraints/tile.func.sdc
CLOCKS_tile   := clk
MACROS_tile   :=
BLACKBOX_tile :=
SCAN_OUT_tile := scan_out_e scan_out_w

TOP_engine      := swa_engine
RTL_engine      := $(call design_list,design.json,files)
SDC_engine      := constraints/engine.func.sdc
CLOCKS_engine   := clk pclk
MACROS_engine   := fakeram_256x128 fakeram7_128x64
BLACKBOX_engine := swa_tile
SCAN_OUT_engine := scan_out

# ---- Bench -----------------------------------------------------------------

BENCH_TOP      := $(call design_list,design.json,bench_top)
SIM_SOURCES     = $(RTL_engine) $(wildcard models/*.sv) $(call design_list,design.json,bench_files)
CORE_PERIOD_NS := 0.8889

# ---- Tools and layout ------------------------------------------------------

include tools/tools.mk
-include flow/layout.mk
-include flow/backend.mk
-include flow/handoff.mk
-include flow/eco.mk
include scripts/checks.mk

# ---- Targets ---------------------------------------------------------------

all: synth-tile synth-engine $(if $(wildcard flow/layout.mk),layout)

synth-tile: $(BUILD)/tile/1_synth.v
synth-engine: $(BUILD)/engine/1_synth.v

equiv-tile: $(BUILD)/tile/equiv.pass
equiv-engine: $(BUILD)/engine/equiv.pass

equiv-place-tile: $(BUILD)/tile/equiv_place.pass
equiv-place-engine: $(BUILD)/engine/equiv_place.pass

sim: sim-verilate sim-four-state

model-test:
	cd model && $(PYTHON) -m unittest

tables-check:
	$(PYTHON) model/gen_tables.py --check

# ---- Continuous integration ------------------------------------------------

# Sign-off checks of every landing, and the flow through placement of both
# levels, each placed netlist proved against the RTL and held to its
# constraints by an early sign-off run. scripts/ci.sh runs the steps below
# in turn, goes on past a failed one and prints the count at the end.
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 4
CI_CHECKS   ?= lock,design,bench,coverage,mutants
CI_STEPS    ?= tables-check model-test ci-engine ci-eco ci-tile layout check-tile check-engine \
               equiv-place-tile equiv-place-engine ci-early-tile ci-early-engine

ci:
	@scripts/ci.sh $(CI_STEPS)

ci-engine:
	$(SIGNOFF) run signoff/engine.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_engine

# The ECO engine's configuration on the patched RTL and bench
ci-eco: $(BUILD)/eco/sources.done
	$(SIGNOFF) run signoff/engine_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_eco

ci-tile:
	$(SIGNOFF) run signoff/tile.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_tile

# The engine's early run reads the placed tile's abstract in place of the
# final views.
ci-early-tile: $(BUILD)/tile/3_place.odb
	$(SIGNOFF) run signoff/tile.toml --early $(BUILD)/tile/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tile

ci-early-engine: $(BUILD)/engine/3_place.odb $(TILE_ABSTRACT)
	$(SIGNOFF) run signoff/engine.toml --early $(BUILD)/engine/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_engine \
	    -D tile_lef=$(BUILD)/tile/swa_tile.lef -D tile_ss=$(BUILD)/tile/swa_tile_ss.lib \
	    -D tile_tt=$(BUILD)/tile/swa_tile_tt.lib -D tile_ff=$(BUILD)/tile/swa_tile_ff.lib

# ---- Sign-off ----------------------------------------------------------------

# Every level from its sources to GDS, then the sign-off command on each and
# the project's own checks. The tile runs first, since the engines' levels
# check reads the tile's report. The frozen and the ECO engine then run side
# by side, each with its own log.
# SIGNOFF_FLAGS passes --record after a change that moves the recorded
# figures, or --release for a release run.
SIGNOFF_FLAGS ?=

signoff: final-tile views-tile final-engine handoff final-eco handoff-eco
	$(MAKE) --no-print-directory power-corners
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tile
	@$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/engine \
	     > $(BUILD)/signoff/engine.log 2>&1 & frozen=$$!; \
	 $(SIGNOFF) run signoff/engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/engine_eco \
	     > $(BUILD)/signoff/engine_eco.log 2>&1; eco=$$?; \
	 wait $$frozen; frozen=$$?; \
	 cat $(BUILD)/signoff/engine.log $(BUILD)/signoff/engine_eco.log; \
	 [ $$frozen -eq 0 ] && [ $$eco -eq 0 ]
	$(MAKE) --no-print-directory check-own
	$(MAKE) --no-print-directory check-own-eco

# Power and IR drop of both levels at each corner. Each corner has a folder
# of its own, so that the engine counts each tile with the tile's run of the
# same corner. A whole tile run directly under build/signoff would be taken
# before it, so a stale one is removed first, and the tile's own sign-off
# run follows.
POWER_CORNERS ?= SS TT FF
power_run = $(SIGNOFF) run signoff/$(1)_power.toml -D corner=$(2) --only $(3) -j $(SIGNOFF_JOBS) \
                --out $(BUILD)/signoff/power_$(2)/$(1) > $(BUILD)/signoff/power_$(2)_$(1).log 2>&1

power-corners: final-tile final-engine
	@rm -rf $(BUILD)/signoff/tile
	@mkdir -p $(BUILD)/signoff
	@for corner in $(POWER_CORNERS); do \
	    { $(call power_run,tile,$${corner},power$(COMMA)ir$(COMMA)lvs) && \
	      $(call power_run,engine,$${corner},power$(COMMA)ir); \
	      echo $$? > $(BUILD)/signoff/power_$$corner.status; } & \
	done; wait
	@failed=0; for corner in $(POWER_CORNERS); do \
	    tail -n 1 $(BUILD)/signoff/power_$${corner}_tile.log $(BUILD)/signoff/power_$${corner}_engine.log 2>/dev/null; \
	    [ "$$(cat $(BUILD)/signoff/power_$$corner.status)" = 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

FORCE:

.PHONY: all synth-tile synth-engine equiv-tile equiv-engine equiv-place-tile equiv-place-engine
COMMA := ,

.PHONY: power-corners signoff sim model-test tables-check ci ci-engine ci-eco ci-tile ci-early-tile ci-early-engine FORCE
