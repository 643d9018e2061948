# ----------------------------------------------------------------------------
# Makefile : build and check targets of the attention engine
# ----------------------------------------------------------------------------

BUILD  := build
PYTHON ?= python3

.DEFAULT_GOAL := all

design_list = $(shell $(PYTHON) scripts/design_files.py $(1) $(2))

# ---- Levels ----------------------------------------------------------------

TOP_tile       := swa_tile
TILE_DESIGN    ?= designs/tile.json
RTL_tile       := $(call design_list,$(TILE_DESIGN),files)
SDC_tile       := constraints/tile.func.sdc
SHIFT_SDC_tile := constraints/tile.shift.sdc
CLOCKS_tile    := clk
MACROS_tile    :=
BLACKBOX_tile  :=
SCAN_OUT_tile  := scan_out_e scan_out_w

TOP_engine       := swa_engine
ENGINE_DESIGN    ?= design.json
RTL_engine       := $(call design_list,$(ENGINE_DESIGN),files)
SDC_engine       := constraints/engine.func.sdc
SHIFT_SDC_engine := constraints/engine.shift.sdc
CLOCKS_engine    := clk pclk
MACROS_engine    := fakeram_256x128 fakeram7_128x64
BLACKBOX_engine  := swa_tile
SCAN_OUT_engine  := scan_out

# ---- Bench -----------------------------------------------------------------

BENCH_TOP      := $(call design_list,design.json,bench_top)
SIM_SOURCES     = $(RTL_engine) $(wildcard models/*.sv) $(call design_list,design.json,bench_files)
CORE_PERIOD_NS := 0.8889

# ---- Speed grade -----------------------------------------------------------

# Empty for the release grade. A grade's layout reads flow/LEVEL/settings_GRADE.tcl.
GRADE          ?=
grade_settings  = $(if $(GRADE),$(wildcard flow/$(1)/settings_$(GRADE).tcl))

# ---- Tools and layout ------------------------------------------------------

include tools/tools.mk
-include flow/layout.mk
-include flow/backend.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/metal.mk
-include flow/wide.mk
-include flow/compact.mk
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

# Sign-off checks of every landing, and the flow through placement of every
# level, each placed netlist proved against the RTL and held to its
# constraints by an early sign-off run. scripts/ci.sh runs ci-prepare alone,
# then the groups below side by side, each group's steps of CI_STEPS in turn.
# It goes on past a failed step, prints each step's log whole when the step
# ends, with its time, and fails at the end if any step failed.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_CHECKS    ?= lock,design,bench,coverage,mutants
CI_STEPS     ?= tables-check model-test ci-engine ci-eco ci-tile ci-fast layout check-tile check-engine \
                equiv-place-tile equiv-place-engine ci-early-tile ci-early-engine ci-early-tile-fast \
                ci-early-engine-fast ci-fold fold-check-engine ci-early-fold ci-spare ci-metal \
                ci-wide wide-check-engine wide-equiv-place-engine ci-early-wide ci-compact \
                compact-check-tile compact-equiv-place-tile ci-early-compact sim-compact-lockstep

# Groups that run side by side. Steps that build in the same folder stand in
# one group, because two makes that build one file at once overwrite each
# other. All that two groups read in common, ci-prepare builds first.
CI_GROUPS           := engine levels derivatives
CI_GROUP_engine     := tables-check model-test ci-engine
CI_GROUP_levels     := layout check-tile check-engine equiv-place-tile equiv-place-engine ci-early-tile \
                       ci-early-engine ci-tile ci-fast ci-early-tile-fast ci-early-engine-fast ci-fold \
                       fold-check-engine ci-early-fold
CI_GROUP_derivatives := ci-eco ci-spare ci-metal ci-wide wide-check-engine wide-equiv-place-engine ci-early-wide \
                       ci-compact compact-check-tile compact-equiv-place-tile ci-early-compact sim-compact-lockstep

# Threads of each group. ci-prepare runs alone and takes all twelve. The
# groups after it take four each, twelve in all of the machine's 15 cores,
# which leaves three for make, the sign-off command's own processes and
# the system.
ci_threads           = SIGNOFF_JOBS=$(1) SYNTH_THREADS=$(1) PNR_THREADS=$(1) EQUIV_THREADS=$(1) \
                       SIM_THREADS=$(1) CHECK_THREADS=$(1)
CI_THREADS_prepare     ?= 12
CI_THREADS_engine      ?= 4
CI_THREADS_levels      ?= 4
CI_THREADS_derivatives ?= 4

# A step in no group would never run, and one in two groups would run twice
# at once.
ci_grouped = $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))
ci_group   = "$(1) $(call ci_threads,$(CI_THREADS_$(1))): $(filter $(CI_STEPS),$(CI_GROUP_$(1)))"

ci:
	@[ -z "$(filter-out $(ci_grouped),$(CI_STEPS))" ] || \
	    { echo "ci: no group holds $(filter-out $(ci_grouped),$(CI_STEPS))"; exit 1; }
	@[ $(words $(ci_grouped)) -eq $(words $(sort $(ci_grouped))) ] || \
	    { echo "ci: a step stands in two groups"; exit 1; }
	@scripts/ci.sh $(BUILD)/ci "prepare $(call ci_threads,$(CI_THREADS_prepare)): ci-prepare" \
	    $(foreach group,$(CI_GROUPS),$(call ci_group,$(group)))

# What the groups read in common: the patched sources of every derivative,
# the placed release tile and its abstract, which the engines in two rows
# and with wide rings read, and the engine's floorplan, which gives
# engine_wide and engine_compact their pins.
ci-prepare: $(BUILD)/eco/sources.done $(BUILD)/grade/sources.done $(BUILD)/metal/sources.done \
            $(BUILD)/wide/sources.done $(BUILD)/compact/sources.done abstract-tile $(BUILD)/engine/2_floorplan.odb

ci-engine:
	$(SIGNOFF) run signoff/engine.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_engine

# The ECO engine's configuration on the patched RTL and bench
ci-eco: $(BUILD)/eco/sources.done
	$(SIGNOFF) run signoff/engine_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_eco

ci-tile:
	$(SIGNOFF) run signoff/tile.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_tile

# The 1.25 GHz grade's configurations. Its engine runs the ECO engine's
# bench on the same RTL, which ci-eco has run.
ci-fast: $(BUILD)/grade/sources.done
	$(SIGNOFF) run signoff/tile_fast.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_tile_fast
	$(SIGNOFF) run signoff/engine_fast.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_engine_fast

# The engine's early run reads the placed tile's abstract in place of the
# final views.
ci-early-tile: $(BUILD)/tile/3_place.odb
	$(SIGNOFF) run signoff/tile.toml --early $(BUILD)/tile/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_tile

ci-early-engine: $(BUILD)/engine/3_place.odb $(TILE_ABSTRACT)
	$(SIGNOFF) run signoff/engine.toml --early $(BUILD)/engine/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_engine \
	    -D tile_lef=$(BUILD)/tile/swa_tile.lef -D tile_ss=$(BUILD)/tile/swa_tile_ss.lib \
	    -D tile_tt=$(BUILD)/tile/swa_tile_tt.lib -D tile_ff=$(BUILD)/tile/swa_tile_ff.lib

ci-early-tile-fast: fast-place-tile
	$(SIGNOFF) run signoff/tile_fast.toml --early $(FAST_BUILD)/tile/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_tile_fast

ci-early-engine-fast: fast-place-engine fast-abstract-tile
	$(SIGNOFF) run signoff/engine_fast.toml --early $(FAST_BUILD)/engine/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_engine_fast -D tile_lef=$(FAST_BUILD)/tile/swa_tile.lef \
	    -D tile_ss=$(FAST_BUILD)/tile/swa_tile_ss.lib -D tile_tt=$(FAST_BUILD)/tile/swa_tile_tt.lib \
	    -D tile_ff=$(FAST_BUILD)/tile/swa_tile_ff.lib

# The engine in two rows runs the ECO engine's RTL, whose bench ci-eco has
# run, so its own configuration needs only the lock and design checks.
ci-fold: $(BUILD)/eco/sources.done
	$(SIGNOFF) run signoff/engine_fold.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_fold

# The derivative with 256x256 ring SRAMs runs revision 2's bench with its own
# cases on its own RTL.
ci-wide: $(BUILD)/wide/sources.done
	$(SIGNOFF) run signoff/engine_wide.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_wide

ci-early-wide: wide-place-engine $(TILE_ABSTRACT)
	$(SIGNOFF) run signoff/engine_wide.toml --early $(BUILD)/wide/engine/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_wide -D tile_lef=$(BUILD)/tile/swa_tile.lef \
	    -D tile_ss=$(BUILD)/tile/swa_tile_ss.lib -D tile_tt=$(BUILD)/tile/swa_tile_tt.lib \
	    -D tile_ff=$(BUILD)/tile/swa_tile_ff.lib

ci-early-fold: fold-place-engine $(TILE_ABSTRACT)
	$(SIGNOFF) run signoff/engine_fold.toml --early $(FOLD_BUILD)/engine/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_fold -D tile_lef=$(BUILD)/tile/swa_tile.lef \
	    -D tile_ss=$(BUILD)/tile/swa_tile_ss.lib -D tile_tt=$(BUILD)/tile/swa_tile_tt.lib \
	    -D tile_ff=$(BUILD)/tile/swa_tile_ff.lib

# tile_compact's bench is engine_compact's bench on the same patched
# sources, with the tile judged where it stands as dut.u_tile_0, so the
# bench runs once, on the engine.
ci-compact: $(BUILD)/compact/sources.done
	$(SIGNOFF) run signoff/tile_compact.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci_tile_compact
	$(SIGNOFF) run signoff/engine_compact.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/ci_engine_compact

# The engine's early run reads the placed compact tile's abstract. It has no
# sign-off run of the tile to read.
ci-early-compact: compact-place-tile compact-place-engine compact-abstract-tile
	$(SIGNOFF) run signoff/tile_compact.toml --early $(BUILD)/compact/tile/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_tile_compact
	$(SIGNOFF) run signoff/engine_compact.toml --early $(BUILD)/compact/top/engine/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_engine_compact -D tile_lef=$(BUILD)/compact/tile/swa_tile.lef \
	    -D tile_ss=$(BUILD)/compact/tile/swa_tile_ss.lib -D tile_tt=$(BUILD)/compact/tile/swa_tile_tt.lib \
	    -D tile_ff=$(BUILD)/compact/tile/swa_tile_ff.lib

.PHONY: ci-prepare ci-compact ci-early-compact

# ---- Sign-off ----------------------------------------------------------------

# Every level of both grades from its sources to GDS, power and IR drop at
# each corner, then the sign-off command on each level and the project's own
# checks on each engine, and the compact levels last in the same order. The
# tiles run first, since the engines' levels check reads the tiles' reports.
# Each group runs side by side, each run with its own log and exit status.
# A failed run or check does not stop the steps after it. Each verdict goes
# to verdicts.txt, and make fails at the end if any failed. A failed build of
# the released levels stops the run at once, since none could be judged.
# stages.txt gets the start and end of each stage. SIGNOFF_FLAGS passes
# --record after a change that moves the recorded figures, or --release for a
# release run.
SIGNOFF_FLAGS    ?=
SIGNOFF_VERDICTS := $(BUILD)/signoff/verdicts.txt
SIGNOFF_STAGES   := $(BUILD)/signoff/stages.txt
SIGNOFF_LEVELS   := final-tile views-tile final-engine handoff final-eco handoff-eco final-fast final-fold \
                    final-spare handoff-spare final-metal handoff-metal final-wide handoff-wide

# Job slots of the release machine, 15 cores and 47 GB. Four engine runs side
# by side at -j 5 took more than the 47 GB, and the kernel ended three of them
# (run 21). Three side by side fit (runs 21, 23 and 26). Peaks measured at
# -j 4 outside the recorded runs are about 12 to 14 GB for an engine run and
# 3 GB for a tile run. So no step runs more than three configurations at once,
# each at SIGNOFF_JOBS: with the default of 4, that is 12 of the 15 cores and
# at most 42 GB.

# Under make -n the steps are listed, and no log, status or verdict is written.
signoff_dry = $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(1) stage
stage_start = start=$$(date +%s)
stage_end   = end=$$(date +%s); printf '%s  %s  %6d s  %s\n' "$$(date -d @$$start '+%F %T')" \
                  "$$(date -d @$$end '+%F %T')" $$((end - start)) "$(1)" >> $(SIGNOFF_STAGES)

# $(1) run or step, whose log and exit status stand in build/signoff
signoff_verdict = printf '%-32s %-4s %s\n' "$(1)" "$$(cat $(BUILD)/signoff/$(1).status 2>/dev/null || echo none)" \
                      "$$(tail -n 1 $(BUILD)/signoff/$(1).log 2>/dev/null)" >> $(SIGNOFF_VERDICTS)

# $(1) configurations, side by side
signoff_together = $(stage_start); \
    for name in $(1); do \
        { $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name \
              > $(BUILD)/signoff/$$name.log 2>&1; echo $$? > $(BUILD)/signoff/$$name.status; } & \
    done; wait; \
    for name in $(1); do cat $(BUILD)/signoff/$$name.log; $(call signoff_verdict,$$name); done; \
    $(call stage_end,signoff $(1))

# $(1) step, $(2) its make targets if other than the step. The output also
# goes to build/signoff/STEP.log, whose last line is the step's verdict.
signoff_step = $(if $(signoff_dry),$(MAKE) --no-print-directory $(or $(2),$(1)) \
                       || echo "make -n lists $(1) no further before its inputs are built",$(stage_start); \
                   { $(MAKE) --no-print-directory $(or $(2),$(1)) 2>&1; echo $$? > $(BUILD)/signoff/$(1).status; } \
                   | tee $(BUILD)/signoff/$(1).log; $(call signoff_verdict,$(1)); $(call stage_end,$(1)))

# $(1) power-corners target, $(2) configurations whose power runs it makes.
# Their logs and statuses are removed first, so that a run that never
# starts shows none.
signoff_power = $(if $(signoff_dry),$(call signoff_step,$(1)),\
                    for corner in $(POWER_CORNERS); do for name in $(2); do \
                        rm -f $(BUILD)/signoff/power_$${corner}_$$name.status $(BUILD)/signoff/power_$${corner}_$$name.log; \
                    done; done; \
                    $(call signoff_step,$(1)); \
                    for corner in $(POWER_CORNERS); do for name in $(2); do \
                        $(call signoff_verdict,power_$${corner}_$$name); \
                    done; done)

signoff_summary = [ -s $(SIGNOFF_VERDICTS) ] || { echo "signoff: no verdict in $(SIGNOFF_VERDICTS)"; exit 1; }; \
    failed=$$(awk '$$2 != "0"' $(SIGNOFF_VERDICTS)); \
    if [ -n "$$failed" ]; then \
        echo "signoff: $$(echo "$$failed" | wc -l) of $$(wc -l < $(SIGNOFF_VERDICTS)) runs and steps failed:"; \
        echo "$$failed"; exit 1; \
    fi; \
    echo "signoff: all $$(wc -l < $(SIGNOFF_VERDICTS)) runs and steps ended with status 0, listed in $(SIGNOFF_VERDICTS)"

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_VERDICTS) $(SIGNOFF_STAGES)
	+@$(call signoff_step,build,$(SIGNOFF_LEVELS))
	@[ "$$(cat $(BUILD)/signoff/build.status)" = 0 ] || { echo "signoff: a released level failed to build"; exit 1; }
	+@$(call signoff_power,power-corners,tile engine)
	+@$(call signoff_power,power-corners-fast,tile_fast engine_fast)
	+@$(call signoff_power,power-corners-fold,engine_fold)
	+@$(call signoff_power,power-corners-spare,engine_spare)
	+@$(call signoff_power,power-corners-metal,engine_metal)
	+@$(call signoff_power,power-corners-wide,engine_wide)
	@$(call signoff_together,tile tile_fast)
	@$(call signoff_together,engine engine_eco engine_fast)
	@$(call signoff_together,engine_fold engine_spare engine_metal)
	@$(call signoff_together,engine_wide)
	+@$(call signoff_step,power-groups-fast)
	+@$(call signoff_step,check-own)
	+@$(call signoff_step,check-own-eco)
	+@$(call signoff_step,check-own-fast)
	+@$(call signoff_step,check-own-fold)
	+@$(call signoff_step,check-own-spare)
	+@$(call signoff_step,check-own-metal)
	+@$(call signoff_step,check-own-wide)
	+@$(call signoff_step,final-compact)
	+@$(call signoff_step,handoff-compact)
	+@$(call signoff_power,power-corners-compact,tile_compact engine_compact)
	@$(call signoff_together,tile_compact)
	@$(call signoff_together,engine_compact)
	+@$(call signoff_step,check-own-compact)
	@$(signoff_summary)

# Power and IR drop of both levels at each corner. Each corner has a folder
# of its own, and each engine run is given the tile's run of its corner by
# tile_report, so that the engine counts each tile at that corner whatever
# other tile runs stand under build/signoff.
POWER_CORNERS ?= SS TT FF

# $(1) configuration, $(2) corner, $(3) checks, $(4) further options. Each
# run leaves its log and exit status beside its folder.
power_run = ( $(SIGNOFF) run signoff/$(1)_power.toml -D corner=$(2) --only $(3) -j $(SIGNOFF_JOBS) $(4) \
                  --out $(BUILD)/signoff/power_$(2)/$(1) > $(BUILD)/signoff/power_$(2)_$(1).log 2>&1; \
              status=$$?; echo $$status > $(BUILD)/signoff/power_$(2)_$(1).status; exit $$status )

# $(1) tile configuration, $(2) corner
power_tile_report = -D tile_report=$(BUILD)/signoff/power_$(2)/$(1)/report.json

# $(1) tile configuration, $(2) engine configuration
define power_corners
	@mkdir -p $(BUILD)/signoff
	@for corner in $(POWER_CORNERS); do \
	    rm -f $(BUILD)/signoff/power_$${corner}_$(2).status $(BUILD)/signoff/power_$${corner}_$(2).log; \
	    { $(call power_run,$(1),$${corner},power$(COMMA)ir$(COMMA)lvs) && \
	      $(call power_run,$(2),$${corner},power$(COMMA)ir,$(call power_tile_report,$(1),$${corner})); } & \
	done; wait
	@failed=0; for corner in $(POWER_CORNERS); do \
	    tail -n 1 $(BUILD)/signoff/power_$${corner}_$(1).log $(BUILD)/signoff/power_$${corner}_$(2).log 2>/dev/null; \
	    [ "$$(cat $(BUILD)/signoff/power_$${corner}_$(2).status 2>/dev/null)" = 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]
endef

power-corners: final-tile final-engine
	$(call power_corners,tile,engine)

# ---- 1.25 GHz grade ---------------------------------------------------------

# The grade builds both levels in a folder of its own, from the ECO's
# patched sources with the grade's own patches, and with its own constraints
# and settings. Any target of the release levels runs for the grade as
# fast-TARGET.
FAST_BUILD := $(BUILD)/fast
FAST_MAKE   = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) GRADE=fast CORE_PERIOD_NS=0.800 \
                  SDC_tile=constraints/tile_fast.func.sdc SDC_engine=constraints/engine_fast.func.sdc \
                  SHIFT_SDC_engine=constraints/engine_fast.shift.sdc ENGINE_DESIGN=designs/engine_fast.json \
                  TILE_DESIGN=designs/tile_fast.json \
                  SYNTH_GOAL_tile=area VIEWS_DIR=views/fast HANDOFF_GRADE=", 1.25 GHz grade"

fast-%: $(BUILD)/grade/sources.done
	+$(FAST_MAKE) $*

final-fast: fast-final-tile fast-views-tile fast-final-engine fast-handoff

power-corners-fast: final-fast
	$(call power_corners,tile_fast,engine_fast)

# Power of both levels of the grade by group and by unit, from the
# configurations' own sign-off power runs
power-groups-fast:
	$(PYTHON) scripts/power_groups.py $(BUILD)/signoff/tile_fast $(FAST_BUILD)/tile/6_final.v \
	    > $(BUILD)/signoff/tile_fast.power_groups.txt
	$(PYTHON) scripts/power_groups.py $(BUILD)/signoff/engine_fast $(FAST_BUILD)/engine/6_final.v \
	    > $(BUILD)/signoff/engine_fast.power_groups.txt
	@head -n 14 $(BUILD)/signoff/tile_fast.power_groups.txt $(BUILD)/signoff/engine_fast.power_groups.txt

# The project's own checks on both levels of the grade, with the IR drop
# figures of the grade's sign-off runs
check-own-fast: $(BUILD)/grade/sources.done
	+$(FAST_MAKE) check-own TARGET_IR_tile=$(BUILD)/signoff/tile_fast/report.json \
	    TARGET_IR_engine=$(BUILD)/signoff/engine_fast/report.json

# ---- Engine in two rows ----------------------------------------------------

# The derivative engine_fold has the ECO engine's function and ports and the
# release tile as it is, laid out afresh in two rows of four tiles. It builds
# in a folder of its own and reads the tile from the release tile's folder,
# which its placement needs as an abstract and every later stage as final
# views. Any engine target runs for it as fold-TARGET.
FOLD_BUILD := $(BUILD)/fold
FOLD_MAKE   = $(MAKE) --no-print-directory BUILD=$(FOLD_BUILD) GRADE=fold TILE_BUILD=$(BUILD)/tile \
                  ENGINE_DESIGN=eco/design.json LAYOUT_PINS=flow/fold/pins.cfg VIEWS_DIR=views/fold \
                  HANDOFF_GRADE=", two-row outline" HANDOFF_GOAL=handoff-fold

fold-%: $(BUILD)/eco/sources.done abstract-tile
	+$(FOLD_MAKE) $*

FOLD_ROUTED := fold-cts-engine fold-route-engine fold-eco-engine fold-final-engine fold-views-engine \
               fold-handoff-engine fold-views-commit-engine
$(FOLD_ROUTED): final-tile views-tile

final-fold: fold-final-engine fold-handoff-engine

handoff-fold: final-fold

# Power and IR drop of an engine on the release tile at each corner, each
# given the release tile's run of the same corner. power-corners leaves that
# run in the corner's folder, and it runs again here where it failed, is
# missing or is older than the tile's GDS.
# $(1) engine configuration
define power_corners_release_tile
	@mkdir -p $(BUILD)/signoff
	@for corner in $(POWER_CORNERS); do \
	    rm -f $(BUILD)/signoff/power_$${corner}_$(1).status $(BUILD)/signoff/power_$${corner}_$(1).log; \
	    { { [ "$$(cat $(BUILD)/signoff/power_$${corner}_tile.status 2>/dev/null)" = 0 ] && \
	        [ $(BUILD)/signoff/power_$${corner}/tile/report.json -nt $(BUILD)/tile/6_final.gds ] || \
	        $(call power_run,tile,$${corner},power$(COMMA)ir$(COMMA)lvs); } && \
	      $(call power_run,$(1),$${corner},power$(COMMA)ir,$(call power_tile_report,tile,$${corner})); } & \
	done; wait
	@failed=0; for corner in $(POWER_CORNERS); do \
	    tail -n 1 $(BUILD)/signoff/power_$${corner}_$(1).log 2>/dev/null; \
	    [ "$$(cat $(BUILD)/signoff/power_$${corner}_$(1).status 2>/dev/null)" = 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]
endef

power-corners-fold: final-fold
	$(call power_corners_release_tile,engine_fold)

FORCE:

.PHONY: all synth-tile synth-engine equiv-tile equiv-engine equiv-place-tile equiv-place-engine
COMMA := ,

.PHONY: power-corners signoff sim model-test tables-check ci ci-engine ci-eco ci-tile ci-early-tile ci-early-engine FORCE
# The project's own checks on the fold: its floorplan check on the placed
# database, then the checks of the strip in a view of the build folder with
# the fold's engine and the release tile, against the fold's outline, shares
# and budgets (Holyhead-SWA Engine Specification, section 18).
check-own-fold: final-fold
	+@$(MAKE) --no-print-directory check-floorplan-fold
	+@$(MAKE) --no-print-directory check-own-fold-view
	@echo "check-own-fold: PASS"

.PHONY: final-fold handoff-fold power-corners-fold ci-fold ci-early-fold check-own-fold

# The project's own checks on engine_wide: its floorplan check on the placed
# database, then the checks of the strip in a view of the build folder with
# the wide's engine and hand-off and the release tile, against the strip's
# targets (Holyhead-SWA Engine Specification, section 20).
check-own-wide: final-wide
	+@$(MAKE) --no-print-directory check-floorplan-wide
	+@$(MAKE) --no-print-directory check-own-wide-view
	@echo "check-own-wide: PASS"

.PHONY: check-own-wide

# ---- Area-recovered tile and engine ----------------------------------------

# tile_compact and engine_compact build in build/compact (flow/compact.mk).
# The engine counts each tile with tile_compact's run of the same corner.
power-corners-compact: final-compact
	$(call power_corners,tile_compact,engine_compact)

# The project's own checks on both levels: the floorplan checks on the placed
# databases, then the strip's checks in a view of the build folder with
# both compact levels, against the strip's targets (Holyhead-SWA Engine
# Specification, section 21).
check-own-compact: final-compact
	+@$(MAKE) --no-print-directory check-floorplan-compact-tile
	+@$(MAKE) --no-print-directory check-floorplan-compact-engine
	+@$(MAKE) --no-print-directory check-own-compact-view
	@echo "check-own-compact: PASS"

.PHONY: power-corners-compact check-own-compact

# ---- Spare-cell base and metal-only change ---------------------------------

# engine_spare is the ECO engine's final database with a pool of spare cells
# in free sites, and engine_metal is revision 2 on it in metal alone. Both
# read the release tile (flow/metal.mk).
power-corners-spare: final-spare
	$(call power_corners_release_tile,engine_spare)

power-corners-metal: final-metal
	$(call power_corners_release_tile,engine_metal)

power-corners-wide: final-wide
	$(call power_corners_release_tile,engine_wide)

# The base has the ECO engine's RTL and bench, which ci-eco runs. Revision 2
# runs its own bench.
ci-spare: $(BUILD)/eco/sources.done
	$(SIGNOFF) run signoff/engine_spare.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_spare

ci-metal: $(BUILD)/metal/sources.done
	$(SIGNOFF) run signoff/engine_metal.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_metal

.PHONY: power-corners-spare power-corners-metal power-corners-wide ci-spare ci-metal ci-wide ci-early-wide
.PHONY: final-fast check-own-fast power-corners-fast power-groups-fast ci-fast ci-early-tile-fast ci-early-engine-fast
