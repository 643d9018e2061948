# ----------------------------------------------------------------------------
# checks.mk : project checks beyond the sign-off command
# ----------------------------------------------------------------------------

CHECK_DIR          := $(BUILD)/checks
CHECK_MAKEFILE     := $(firstword $(MAKEFILE_LIST))
CHECK_THREADS      ?= 3
CHECK_PYTHON       := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# The engine's SRAM masters, and the simulation model of each: the project's
# own where it has one, else the kit's
CHECK_SRAMS        ?= $(MACROS_engine)
CHECK_MACRO_MODELS  = $(foreach master,$(CHECK_SRAMS),$(or $(wildcard models/$(master).sv),$(PLATFORM_DIR)/verilog/$(master).v))

# Each level is checked on its routed database where that exists, and on
# its placed one before.
check_stage           = $(if $(wildcard $(BUILD)/$(1)/6_final.odb),6_final,3_place)
CHECK_NETLIST_tile   ?= $(BUILD)/tile/$(call check_stage,tile).v
CHECK_NETLIST_engine ?= $(BUILD)/engine/$(call check_stage,engine).v

# ---- Scan shift ------------------------------------------------------------

# $(1) level, $(2) netlist, $(3) tile netlist at the engine, $(4) work folder
define scan_check
	@$(CHECK_PYTHON) scripts/checks/scan_shift.py prepare --level $(1) --netlist $(2) \
	    $(if $(3),--tile-netlist $(3)) $(addprefix --macro-model ,$(CHECK_MACRO_MODELS)) \
	    --platform $(PLATFORM_DIR) --work $(4)
	@$(call sim_check_run,scan_shift_tb,$(4)/files.f) > $(4)/sim.log 2>&1; \
	    echo "SIM EXIT $$?" >> $(4)/sim.log
	@$(CHECK_PYTHON) scripts/checks/scan_shift.py judge --work $(4)
endef

check-scan-tile:
	$(call scan_check,tile,$(CHECK_NETLIST_tile),,$(CHECK_DIR)/scan/tile)

check-scan-engine:
	$(call scan_check,engine,$(CHECK_NETLIST_engine),$(CHECK_NETLIST_tile),$(CHECK_DIR)/scan/engine)

check-scan:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k check-scan-tile check-scan-engine \
	    && echo "check-scan: PASS" || { echo "check-scan: FAIL"; exit 1; }

# ---- Four-state reset ------------------------------------------------------

XPROP_VIEWS               := rtl synth layout
XPROP_MARGIN              ?= 4
XPROP_FILES_tile_rtl       = $(RTL_tile)
XPROP_FILES_tile_synth     = $(BUILD)/tile/1_synth.v
XPROP_FILES_tile_layout    = $(CHECK_NETLIST_tile)
XPROP_FILES_engine_rtl     = $(RTL_engine)
XPROP_FILES_engine_synth   = $(BUILD)/tile/1_synth.v $(BUILD)/engine/1_synth.v
XPROP_FILES_engine_layout  = $(CHECK_NETLIST_tile) $(CHECK_NETLIST_engine)

# $(1) level, $(2) view, $(3) work folder, $(4) edges of reset beyond the minimum
define xprop_check
	@$(CHECK_PYTHON) scripts/checks/xprop.py prepare --level $(1) --view $(2) --work $(3) \
	    --period $(CORE_PERIOD_NS) --reset-margin $(4) $(addprefix --macro-model ,$(CHECK_MACRO_MODELS)) \
	    --platform $(PLATFORM_DIR) $(XPROP_FILES_$(1)_$(2))
	@$(call sim_check_run,xprop_tb,$(3)/files.f) > $(3)/sim.log 2>&1; \
	    echo "SIM EXIT $$?" >> $(3)/sim.log
	@$(CHECK_PYTHON) scripts/checks/xprop.py judge --level $(1) --view $(2) --work $(3) --reset-margin $(4)
endef

# Each view is checked with every reset held four edges beyond its minimum
# length, and the RTL and routed netlists again at the minimum (-min).
XPROP_TARGETS := $(foreach level,tile engine,$(foreach view,$(XPROP_VIEWS),check-xprop-$(level)-$(view)) \
                   check-xprop-$(level)-rtl-min check-xprop-$(level)-layout-min)

$(XPROP_TARGETS): check-xprop-%:
	$(call xprop_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECK_DIR)/xprop/$*, \
	    $(if $(filter min,$(word 3,$(subst -, ,$*))),0,$(XPROP_MARGIN)))

check-xprop:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k $(XPROP_TARGETS) \
	    && echo "check-xprop: PASS" || { echo "check-xprop: FAIL"; exit 1; }

# ---- Flat timing -----------------------------------------------------------

TIMING_DIR = $(CHECK_DIR)/timing

# A corner's own SPEF where the flow writes one, else its single SPEF
lower      = $(shell echo $(1) | tr A-Z a-z)
final_spef = $(or $(firstword $(wildcard $(BUILD)/$(1)/*[._]$(2).spef $(BUILD)/$(1)/*[._]$(call lower,$(2)).spef \
                 $(BUILD)/$(1)/6_final.spef)),$(BUILD)/$(1)/6_final_$(2).spef)

# Routed levels are timed with the flow's extracted parasitics and a built
# tree. Until both are routed, each placed database gives its own netlist and
# estimated parasitics, and clocks are ideal. Where only the tile is routed,
# its placed database is timed too, since its final models carry the tile's
# own tree, which ideal clocks leave out of the flat view.
ifneq ($(and $(wildcard $(BUILD)/engine/6_final.odb),$(wildcard $(BUILD)/tile/6_final.odb)),)
TIMING_STAGE           := 6_final
TIMING_CLOCKS          := propagated
TIMING_NETLIST_tile    ?= $(BUILD)/tile/6_final.v
TIMING_MODEL_SOURCE     = $(TIMING_NETLIST_tile)
TIMING_NETLIST_engine  ?= $(BUILD)/engine/6_final.v
timing_spef             = $(call final_spef,$(1),$(2))
timing_tile_lib         = $(BUILD)/tile/views/swa_tile_$(1).lib
else
TIMING_STAGE           := 3_place
TIMING_CLOCKS          := ideal
TIMING_MODEL_SOURCE     = $(BUILD)/tile/3_place.odb
TIMING_NETLIST_tile    ?= $(TIMING_DIR)/swa_tile.v
TIMING_NETLIST_engine  ?= $(TIMING_DIR)/swa_engine.v
timing_spef             = $(TIMING_DIR)/swa_$(1).spef
timing_tile_lib         = $(BUILD)/tile/swa_tile_$(call lower,$(1)).lib
endif

TIMING_SPEF_tile_SS    ?= $(call timing_spef,tile,SS)
TIMING_SPEF_tile_TT    ?= $(call timing_spef,tile,TT)
TIMING_SPEF_tile_FF    ?= $(call timing_spef,tile,FF)
TIMING_SPEF_engine_SS  ?= $(call timing_spef,engine,SS)
TIMING_SPEF_engine_TT  ?= $(call timing_spef,engine,TT)
TIMING_SPEF_engine_FF  ?= $(call timing_spef,engine,FF)
TIMING_TILE_LIB_SS     ?= $(call timing_tile_lib,SS)
TIMING_TILE_LIB_TT     ?= $(call timing_tile_lib,TT)
TIMING_TILE_LIB_FF     ?= $(call timing_tile_lib,FF)

timing_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TIMING_DIR) NUM_CORES=$(CHECK_THREADS) \
             TIMING_SDC=$(SDC_engine) TIMING_CLOCKS=$(TIMING_CLOCKS) CHECK_SRAMS="$(CHECK_SRAMS)"

# The model view writes the registers that anchor the engine's port
# budgets, and the flat view of the same corner reads them.
flat_inputs  = TIMING_TILE_NETLIST=$(TIMING_NETLIST_tile) TIMING_ENGINE_NETLIST=$(TIMING_NETLIST_engine) \
               TIMING_TILE_SPEF=$(TIMING_SPEF_tile_$(1)) TIMING_ENGINE_SPEF=$(TIMING_SPEF_engine_$(1)) \
               TIMING_ANCHORS=$(TIMING_DIR)/anchors_$(1).tsv
model_inputs = TIMING_TILE_LIB=$(TIMING_TILE_LIB_$(1)) TIMING_ENGINE_NETLIST=$(TIMING_NETLIST_engine) \
               TIMING_ENGINE_SPEF=$(TIMING_SPEF_engine_$(1)) TIMING_ANCHORS=$(TIMING_DIR)/anchors_$(1).tsv

# $(1) view, $(2) corner, $(3) output, $(4) more of the environment
define timing_session
	@$(timing_env) TIMING_VIEW=$(1) TIMING_CORNER=$(2) TIMING_OUTPUT=$(3) $(4) \
	    $(PNR_RUN) scripts/checks/flat_timing.tcl > $(basename $(3)).log 2>&1 \
	    || { grep -h 'FAIL\|ERROR' $(basename $(3)).log; echo "check-flat-timing: FAIL, cannot run"; exit 1; }
	@grep -h '^timing: reading' $(basename $(3)).log | sort -u
	@$(if $(filter model flat,$(1)),grep -h '^timing: anchor' $(basename $(3)).log,true)
endef

check-flat-timing: PNR_THREADS = $(CHECK_THREADS)
check-flat-timing:
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/*.tsv $(TIMING_DIR)/*.rpt
	@echo "timing: $(TIMING_STAGE) databases, $(TIMING_CLOCKS) clocks"
	$(call timing_session,layout,SS,$(TIMING_DIR)/layout.tsv,TIMING_DB=$(BUILD)/engine/$(TIMING_STAGE).odb)
ifeq ($(TIMING_STAGE),3_place)
	$(call timing_session,estimate,SS,$(TIMING_DIR)/swa_tile.spef, \
	    TIMING_DB=$(BUILD)/tile/3_place.odb TIMING_NETLIST_OUT=$(TIMING_NETLIST_tile))
	$(call timing_session,estimate,SS,$(TIMING_DIR)/swa_engine.spef, \
	    TIMING_DB=$(BUILD)/engine/3_place.odb TIMING_NETLIST_OUT=$(TIMING_NETLIST_engine) \
	    TIMING_TILE_LIB=$(TIMING_TILE_LIB_SS))
endif
	$(call timing_session,model,SS,$(TIMING_DIR)/model_SS.tsv,$(call model_inputs,SS))
	$(call timing_session,flat,SS,$(TIMING_DIR)/flat_SS.tsv,$(call flat_inputs,SS))
	$(call timing_session,model,TT,$(TIMING_DIR)/model_TT.tsv,$(call model_inputs,TT))
	$(call timing_session,flat,TT,$(TIMING_DIR)/flat_TT.tsv,$(call flat_inputs,TT))
	$(call timing_session,model,FF,$(TIMING_DIR)/model_FF.tsv,$(call model_inputs,FF))
	$(call timing_session,flat,FF,$(TIMING_DIR)/flat_FF.tsv,$(call flat_inputs,FF))
	@for model in $(TIMING_TILE_LIB_SS) $(TIMING_TILE_LIB_TT) $(TIMING_TILE_LIB_FF); do \
	    [ $$model -nt $(TIMING_MODEL_SOURCE) ] || echo "INFO  $$model is older than $(TIMING_MODEL_SOURCE)"; \
	done
	@$(CHECK_PYTHON) scripts/checks/flat_timing.py --work $(TIMING_DIR) --layout $(TIMING_DIR)/layout.tsv \
	    --note "$(TIMING_STAGE) with $(TIMING_CLOCKS) clocks"

# ---- Engine models ---------------------------------------------------------

# The engine's timing models against flat timing of the routed engine, at
# every engine port, at SS, TT and FF. Only routed levels have models.
MODELS_DIR              = $(CHECK_DIR)/models
MODELS_ENGINE_LIB_SS   ?= $(BUILD)/engine/views/swa_engine_SS.lib
MODELS_ENGINE_LIB_TT   ?= $(BUILD)/engine/views/swa_engine_TT.lib
MODELS_ENGINE_LIB_FF   ?= $(BUILD)/engine/views/swa_engine_FF.lib

models_env    = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(MODELS_DIR) NUM_CORES=$(CHECK_THREADS) \
                MODELS_SDC=$(SDC_engine) CHECK_SRAMS="$(CHECK_SRAMS)"
models_flat   = MODELS_TILE_NETLIST=$(BUILD)/tile/6_final.v MODELS_ENGINE_NETLIST=$(BUILD)/engine/6_final.v \
                MODELS_TILE_SPEF=$(call final_spef,tile,$(1)) MODELS_ENGINE_SPEF=$(call final_spef,engine,$(1))
models_model  = MODELS_ENGINE_LIB=$(MODELS_ENGINE_LIB_$(1)) MODELS_WRAPPER=$(MODELS_DIR)/swa_engine_model_top.v

# $(1) view, $(2) corner
define models_session
	@$(models_env) MODELS_VIEW=$(1) MODELS_CORNER=$(2) MODELS_OUTPUT=$(MODELS_DIR)/$(1)_$(2).tsv \
	    $(call models_$(1),$(2)) $(PNR_RUN) scripts/checks/engine_models.tcl > $(MODELS_DIR)/$(1)_$(2).log 2>&1 \
	    || { grep -h 'FAIL\|ERROR' $(MODELS_DIR)/$(1)_$(2).log; echo "check-engine-models: FAIL, cannot run"; exit 1; }
	@grep -h '^models: reading' $(MODELS_DIR)/$(1)_$(2).log | sort -u
endef

check-engine-models: PNR_THREADS = $(CHECK_THREADS)
check-engine-models:
	@mkdir -p $(MODELS_DIR)
	@rm -f $(MODELS_DIR)/*.tsv $(MODELS_DIR)/*.rpt
	@$(CHECK_PYTHON) scripts/checks/engine_models.py wrapper --netlist $(BUILD)/engine/6_final.v \
	    --output $(MODELS_DIR)/swa_engine_model_top.v
	$(call models_session,model,SS)
	$(call models_session,flat,SS)
	$(call models_session,model,TT)
	$(call models_session,flat,TT)
	$(call models_session,model,FF)
	$(call models_session,flat,FF)
	@$(CHECK_PYTHON) scripts/checks/engine_models.py judge --work $(MODELS_DIR)

# ---- Routing to the engine's abstract --------------------------------------

# The hand-off abstract of the engine, placed in each orientation inside a
# block, must route to every signal pin from outside.
ROUTE_DIR           = $(CHECK_DIR)/abstract_route
ROUTE_LEF          ?= $(BUILD)/handoff/swa_engine.lef
ROUTE_ORIENTATIONS := R0 MX MY R180

check-abstract-route: PNR_THREADS = $(CHECK_THREADS)
check-abstract-route:
	@mkdir -p $(ROUTE_DIR)
	@rm -f $(ROUTE_DIR)/*.rpt $(ROUTE_DIR)/*.odb
	@$(CHECK_PYTHON) scripts/checks/engine_models.py wrapper --netlist $(BUILD)/engine/6_final.v \
	    --output $(ROUTE_DIR)/swa_engine_model_top.v
	@failed=0; for orientation in $(ROUTE_ORIENTATIONS); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ROUTE_DIR) NUM_CORES=$(CHECK_THREADS) ROUTE_LEF=$(ROUTE_LEF) \
	    ROUTE_WRAPPER=$(ROUTE_DIR)/swa_engine_model_top.v ROUTE_ORIENTATION=$$orientation \
	    $(PNR_RUN) scripts/checks/abstract_route.tcl > $(ROUTE_DIR)/route_$$orientation.log 2>&1 || failed=1; \
	    grep -h '^route: \|^FAIL\|^PASS\|ERROR' $(ROUTE_DIR)/route_$$orientation.log \
	        || { echo "FAIL  check-abstract-route $$orientation: no verdict"; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-abstract-route: PASS, $(words $(ROUTE_ORIENTATIONS)) orientations"; \
	else echo "check-abstract-route: FAIL"; exit 1; fi

# ---- Targets ---------------------------------------------------------------

TARGET_DIR           = $(CHECK_DIR)/targets
TARGET_STAGE_tile   := $(call check_stage,tile)
TARGET_STAGE_engine := $(call check_stage,engine)
TARGET_DB_tile      ?= $(BUILD)/tile/$(TARGET_STAGE_tile).odb
TARGET_DB_engine    ?= $(BUILD)/engine/$(TARGET_STAGE_engine).odb
TARGET_IR_tile      ?= $(BUILD)/signoff/tile/report.json
TARGET_IR_engine    ?= $(BUILD)/signoff/engine/report.json

target_routed   = $(filter 6_final,$(TARGET_STAGE_$(1)))
target_clocks   = $(if $(call target_routed,$(1)),propagated,ideal)
target_spef     = $(if $(call target_routed,$(1)),$(call final_spef,$(1),$(2)))
target_tile_lib = $(or $(wildcard $(BUILD)/tile/views/swa_tile_$(1).lib),$(call timing_tile_lib,$(1)))

target_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TARGET_DIR) NUM_CORES=$(CHECK_THREADS) \
             CHECK_SRAMS="$(CHECK_SRAMS)"

# A session that cannot run leaves no figures, and the judge reports why.
# $(1) view, $(2) corner, $(3) more of the environment
define target_session
	@rm -f $(TARGET_DIR)/$(1)_$(2).txt
	@$(target_env) TARGET_VIEW=$(1) TARGET_CORNER=$(2) TARGET_OUTPUT=$(TARGET_DIR)/$(1)_$(2).txt $(3) \
	    $(PNR_RUN) scripts/checks/targets.tcl > $(TARGET_DIR)/$(1)_$(2).log 2>&1 \
	    || rm -f $(TARGET_DIR)/$(1)_$(2).txt
endef

target_tile_inputs   = TARGET_DB=$(TARGET_DB_tile) TARGET_SPEF=$(call target_spef,tile,$(1)) \
                       TARGET_CLOCKS=$(call target_clocks,tile) TARGET_SDC=$(SDC_tile)
target_engine_inputs = TARGET_DB=$(TARGET_DB_engine) \
                       TARGET_SPEF=$(call target_spef,engine,$(1)) TARGET_TILE_LIB=$(call target_tile_lib,$(1)) \
                       TARGET_CLOCKS=$(call target_clocks,engine) TARGET_SDC=$(SDC_engine)
target_flat_inputs   = TARGET_TILE_NETLIST=$(TIMING_NETLIST_tile) TARGET_ENGINE_NETLIST=$(TIMING_NETLIST_engine) \
                       TARGET_TILE_SPEF=$(TIMING_SPEF_tile_$(1)) TARGET_ENGINE_SPEF=$(TIMING_SPEF_engine_$(1)) \
                       TARGET_CLOCKS=propagated TARGET_SDC=$(SDC_engine)

# Targets of a derivative outline, unset for the strip: the outline's
# aspect and its tolerance, a limit of the tile clock pin spread (else a
# budget), the levels' shares of the IR drop limit (%), and the U-turn slew
# limit (ps) where the tiles stand in two rows.
TARGET_ASPECT            ?=
TARGET_ASPECT_TOLERANCE  ?=
TARGET_PIN_SPREAD_MAX    ?=
TARGET_IR_SHARE_tile     ?=
TARGET_IR_SHARE_engine   ?=
TARGET_UTURN_SLEW_MAX    ?=

# The clock budgets (ps) of the specification, which targets.py holds for
# the strip and a derivative may restate.
BUDGET_TILE_LATENCY      ?=
BUDGET_TILE_SKEW         ?=
BUDGET_ENGINE_LATENCY    ?=
BUDGET_ENGINE_SKEW       ?=
BUDGET_TILE_PIN          ?=
BUDGET_TILE_PIN_SPREAD   ?=

# The tile model whose input slew indexes bound the U-turn nets
TARGET_SLEW_LIB          ?= $(call target_tile_lib,SS)

target_option  = $(if $(strip $(2)),--$(1) $(strip $(2)))
target_options = $(call target_option,aspect,$(TARGET_ASPECT)) \
                 $(call target_option,aspect-tolerance,$(TARGET_ASPECT_TOLERANCE)) \
                 $(call target_option,pin-spread-max,$(TARGET_PIN_SPREAD_MAX)) \
                 $(call target_option,ir-share-tile,$(TARGET_IR_SHARE_tile)) \
                 $(call target_option,ir-share-engine,$(TARGET_IR_SHARE_engine)) \
                 $(call target_option,uturn-slew-max,$(TARGET_UTURN_SLEW_MAX)) \
                 $(call target_option,tile-latency-budget,$(BUDGET_TILE_LATENCY)) \
                 $(call target_option,tile-skew-budget,$(BUDGET_TILE_SKEW)) \
                 $(call target_option,engine-latency-budget,$(BUDGET_ENGINE_LATENCY)) \
                 $(call target_option,engine-skew-budget,$(BUDGET_ENGINE_SKEW)) \
                 $(call target_option,tile-pin-budget,$(BUDGET_TILE_PIN)) \
                 $(call target_option,tile-pin-spread-budget,$(BUDGET_TILE_PIN_SPREAD))

check-targets: PNR_THREADS = $(CHECK_THREADS)
check-targets:
	@mkdir -p $(TARGET_DIR)
	$(call target_session,tile,SS,$(call target_tile_inputs,SS))
	$(call target_session,tile,FF,$(call target_tile_inputs,FF))
	$(call target_session,engine,SS,$(call target_engine_inputs,SS))
	$(call target_session,engine,FF,$(call target_engine_inputs,FF))
ifeq ($(TIMING_STAGE),6_final)
	$(call target_session,flat,SS,$(call target_flat_inputs,SS))
	$(call target_session,flat,FF,$(call target_flat_inputs,FF))
else
	@rm -f $(TARGET_DIR)/flat_*.txt
endif
	@grep -h '^targets: reading' $(TARGET_DIR)/*.log | sort -u
	@$(CHECK_PYTHON) scripts/checks/targets.py --work $(TARGET_DIR) \
	    --stage-tile $(TARGET_STAGE_tile) --stage-engine $(TARGET_STAGE_engine) \
	    --ir-tile $(TARGET_IR_tile) --ir-engine $(TARGET_IR_engine) \
	    --tile-lib-ss $(TARGET_SLEW_LIB) $(target_options)

# ---- Floorplan check on a given database -----------------------------------

# The layout's own floorplan check, run on any placed engine database
FLOORPLAN_DB_engine ?= $(BUILD)/engine/3_place.odb

check-floorplan-engine:
	@mkdir -p $(CHECK_DIR)
	@$(call layout_env,engine) LEVEL=engine CHECK_INPUT=$(FLOORPLAN_DB_engine) $(PNR_RUN) flow/check_floorplan.tcl \
	    > $(CHECK_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -h '^check\|^  ' $(CHECK_DIR)/check_floorplan.log; exit $$status

# ---- Faults ----------------------------------------------------------------

# Each fault damages a copy of a check's input, and passes only when that
# check then fails.
FAULT_DIR := $(CHECK_DIR)/faults

# The check must fail, and on the item that the fault damages.
# $(1) fault name, $(2) check target and its overrides, $(3) line of that item
define expect_failure
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory $(2) CHECK_DIR=$(FAULT_DIR)/$(1) \
	    > $(FAULT_DIR)/$(1)/check.log 2>&1; status=$$?; \
	grep -h '^FAIL\|^check-' $(FAULT_DIR)/$(1)/check.log; \
	if [ $$status -eq 0 ]; then \
	    echo "fault $(1): not caught, the check passes"; exit 1; \
	elif ! grep -q '$(3)' $(FAULT_DIR)/$(1)/check.log; then \
	    echo "fault $(1): not caught, the check fails elsewhere"; exit 1; \
	else \
	    echo "fault $(1): caught"; \
	fi
endef

fault-scan-swap:
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/scan_links.py swap $(CHECK_NETLIST_tile) $(FAULT_DIR)/$@/swa_tile.v
	$(call expect_failure,$@,check-scan-tile CHECK_NETLIST_tile=$(FAULT_DIR)/$@/swa_tile.v,^FAIL  tile structure)

fault-scan-cut:
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/scan_links.py cut $(CHECK_NETLIST_engine) $(FAULT_DIR)/$@/swa_engine.v
	$(call expect_failure,$@,check-scan-engine CHECK_NETLIST_engine=$(FAULT_DIR)/$@/swa_engine.v,^FAIL  engine scan_in)

fault-scan-turn:
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/scan_links.py turn $(CHECK_NETLIST_engine) $(FAULT_DIR)/$@/swa_engine.v
	$(call expect_failure,$@,check-scan-engine CHECK_NETLIST_engine=$(FAULT_DIR)/$@/swa_engine.v,^FAIL  engine scan_in.0. -> scan_out.0.: not traced)

fault-xprop-reset:
	@rm -rf $(FAULT_DIR)/$@
	@mkdir -p $(FAULT_DIR)/$@
	@cp -r rtl $(FAULT_DIR)/$@/rtl
	@patch -s -p1 -d $(FAULT_DIR)/$@ < tests/faults/xprop_output_count.patch
	$(call expect_failure,$@,check-xprop-engine-rtl \
	    XPROP_FILES_engine_rtl="$(addprefix $(FAULT_DIR)/$@/,$(RTL_engine))",^FAIL  engine rtl m_axis_tvalid)

# A reset of one edge, below the minimum of four, leaves a tile output unknown.
fault-xprop-short-reset:
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-xprop-tile-rtl XPROP_MARGIN=-3,^FAIL  tile rtl with 1-edge resets drain_out_valid)

# The abstract as the writer gives it, closed 0.023 um beyond the south and
# north edges on every metal layer, shuts the pins there in.
fault-abstract-overhang:
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/abstract_overhang.py $(ROUTE_LEF) $(FAULT_DIR)/$@/swa_engine.lef
	$(call expect_failure,$@,check-abstract-route ROUTE_LEF=$(FAULT_DIR)/$@/swa_engine.lef,^FAIL  check-abstract-route R0: 306 nets)

timing_fault_line := ^FAIL  SS setup u_tile_1/feed_in_kvalid

fault-timing-model:
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/model_delay.py $(TIMING_TILE_LIB_SS) $(FAULT_DIR)/$@/swa_tile_SS.lib \
	    feed_out_kvalid
	$(call expect_failure,$@,check-flat-timing TIMING_TILE_LIB_SS=$(FAULT_DIR)/$@/swa_tile_SS.lib,$(timing_fault_line))

fault-targets-pin:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(TARGET_DB_tile) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_tile.odb \
	    $(PNR_RUN) tests/faults/tile_pin_offset.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-targets TARGET_DB_tile=$(FAULT_DIR)/$@/swa_tile.odb,^FAIL  tile pin partners)

fault-targets-utilization:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(TARGET_DB_tile) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_tile.odb \
	    $(PNR_RUN) tests/faults/tile_cells_upsized.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-targets TARGET_DB_tile=$(FAULT_DIR)/$@/swa_tile.odb,^FAIL  tile utilization)

fault-floorplan-turn:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_engine) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb \
	    $(PNR_RUN) tests/faults/turn_register_bypass.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-engine FLOORPLAN_DB_engine=$(FAULT_DIR)/$@/swa_engine.odb,passes 0 turn registers)

fault-engine-model:
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/model_delay.py $(MODELS_ENGINE_LIB_SS) $(FAULT_DIR)/$@/swa_engine_SS.lib \
	    m_axis_tvalid
	$(call expect_failure,$@,check-engine-models MODELS_ENGINE_LIB_SS=$(FAULT_DIR)/$@/swa_engine_SS.lib,^FAIL  SS setup m_axis_tvalid)

FAULT_TARGETS := fault-scan-swap fault-scan-cut fault-scan-turn fault-xprop-reset fault-xprop-short-reset \
                 fault-timing-model fault-engine-model fault-abstract-overhang \
                 fault-targets-pin fault-targets-utilization fault-floorplan-turn fault-spare-cluster \
                 fault-spare-content

check-faults:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k $(FAULT_TARGETS) check-faults-fold check-faults-wide \
	    check-faults-compact fault-compact-lockstep \
	    && echo "check-faults: PASS" || { echo "check-faults: FAIL"; exit 1; }

# ---- All checks ------------------------------------------------------------

check-own:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k check-scan check-xprop check-flat-timing check-engine-models \
	    check-abstract-route check-targets \
	    && echo "check-own: PASS" || { echo "check-own: FAIL"; exit 1; }

# ---- ECO engine ------------------------------------------------------------

# The same checks on the ECO engine, in a view of the build folder whose
# engine/ is the ECO's folder and whose handoff/ is the ECO's hand-off. The
# RTL view of the four-state check reads the patched sources.
ECO_CHECK_VIEW := $(BUILD)/eco/check_view

check-own-eco:
	@rm -rf $(ECO_CHECK_VIEW)
	@mkdir -p $(ECO_CHECK_VIEW)
	@ln -s ../../tile $(ECO_CHECK_VIEW)/tile
	@ln -s .. $(ECO_CHECK_VIEW)/engine
	@ln -s ../handoff $(ECO_CHECK_VIEW)/handoff
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-own BUILD=$(ECO_CHECK_VIEW) \
	    CHECK_DIR=$(BUILD)/checks_eco XPROP_FILES_engine_rtl="$(RTL_eco)" \
	    TARGET_IR_tile=$(BUILD)/signoff/tile/report.json TARGET_IR_engine=$(BUILD)/signoff/engine_eco/report.json \
	    && echo "check-own-eco: PASS" || { echo "check-own-eco: FAIL"; exit 1; }

# ---- Engine in two rows ----------------------------------------------------

# The floorplan check of the engine in two rows, run on any of its placed
# databases
FLOORPLAN_DB_fold ?= $(BUILD)/fold/engine/3_place.odb

check-floorplan-fold:
	@mkdir -p $(CHECK_DIR)
	@$(call layout_env,engine) GRADE=fold LEVEL=engine CHECK_INPUT=$(FLOORPLAN_DB_fold) $(PNR_RUN) \
	    flow/fold/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan_fold.log 2>&1; status=$$?; \
	    grep -h '^check\|^  ' $(CHECK_DIR)/check_floorplan_fold.log || tail -n 5 $(CHECK_DIR)/check_floorplan_fold.log; \
	    exit $$status

# The project's checks on the engine in two rows, in a view of the build
# folder whose tile/ is the release tile's folder and whose engine/ and
# handoff/ are the fold's, with the fold's own targets. The RTL view of the
# four-state check reads the ECO's patched sources, which the fold builds.
FOLD_CHECK_VIEW := $(BUILD)/fold/check_view
FOLD_CHECK_DIR  := $(BUILD)/fold/checks
FOLD_CHECK_VARS  = BUILD=$(FOLD_CHECK_VIEW) XPROP_FILES_engine_rtl="$(RTL_eco)" \
                   TARGET_IR_tile=$(BUILD)/signoff/tile/report.json \
                   TARGET_IR_engine=$(BUILD)/signoff/engine_fold/report.json \
                   TARGET_ASPECT=1.3 TARGET_ASPECT_TOLERANCE=0.1 TARGET_PIN_SPREAD_MAX=20 \
                   TARGET_IR_SHARE_tile=1.2 TARGET_IR_SHARE_engine=1.8 \
                   BUDGET_TILE_PIN=300 BUDGET_ENGINE_LATENCY=560

fold-check-view:
	@rm -rf $(FOLD_CHECK_VIEW)
	@mkdir -p $(FOLD_CHECK_VIEW)
	@ln -s ../../tile $(FOLD_CHECK_VIEW)/tile
	@ln -s ../engine $(FOLD_CHECK_VIEW)/engine
	@ln -s ../handoff $(FOLD_CHECK_VIEW)/handoff

check-own-fold-view: fold-check-view
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-own $(FOLD_CHECK_VARS) CHECK_DIR=$(FOLD_CHECK_DIR) \
	    && echo "check-own-fold-view: PASS" || { echo "check-own-fold-view: FAIL"; exit 1; }

# Faults of the fold's own checks
FOLD_DB := $(BUILD)/fold/engine/$(call check_stage,fold/engine).odb

# A south-row tile moved back onto the 0.432 um grid leaves its M5 pins
# half a track pitch off their tracks.
fault-floorplan-fold-track:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_fold) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb FAULT_TILE=u_tile_5 \
	    FAULT_SHIFT=-0.216 $(PNR_RUN) tests/faults/tile_shift.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-fold FLOORPLAN_DB_fold=$(FAULT_DIR)/$@/swa_engine.odb,^check tracks: FAIL)

# The die's east edge 1.728 um further east widens the east margin past
# 10 um and keeps every track.
fault-floorplan-fold-margin:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_fold) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb FAULT_GROW_X=1.728 \
	    FAULT_GROW_Y=0 $(PNR_RUN) tests/faults/die_grow.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-fold FLOORPLAN_DB_fold=$(FAULT_DIR)/$@/swa_engine.odb,east margin of the south row)

# A die 20 um taller is below 1.2:1 and keeps every channel.
fault-targets-fold-aspect: fold-check-view
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FOLD_DB) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb FAULT_GROW_X=0 FAULT_GROW_Y=20 \
	    $(PNR_RUN) tests/faults/die_grow.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-targets $(FOLD_CHECK_VARS) TARGET_DB_engine=$(FAULT_DIR)/$@/swa_engine.odb,^FAIL  engine outline)

# The U-turn nets against a limit of 50 ps, which no net across the
# central channel meets at SS
fault-targets-fold-uturn: fold-check-view
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-targets $(FOLD_CHECK_VARS) TARGET_UTURN_SLEW_MAX=50,^FAIL  SS U-turn net slew)

# A tile model copy whose input slew indexes end at a quarter of their
# range, about 80 ps, under the slew of the routed U-turn nets
fault-targets-fold-slew-index: fold-check-view
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/model_slew_index.py $(FOLD_CHECK_VIEW)/tile/views/swa_tile_SS.lib \
	    $(FAULT_DIR)/$@/swa_tile_SS.lib 0.25
	$(call expect_failure,$@,check-targets $(FOLD_CHECK_VARS) TARGET_SLEW_LIB=$(FAULT_DIR)/$@/swa_tile_SS.lib,^FAIL  SS U-turn slew at tile pins)

# The tile clock pins against a spread limit of 2 ps
fault-targets-fold-spread: fold-check-view
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-targets $(FOLD_CHECK_VARS) TARGET_PIN_SPREAD_MAX=2,^FAIL  SS spread of tile clock pins)

# A slower feed_out_kvalid in the tile model moves the U-turn into tile 4.
fault-timing-fold-uturn: fold-check-view
	@mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/model_delay.py $(FOLD_CHECK_VIEW)/tile/views/swa_tile_SS.lib \
	    $(FAULT_DIR)/$@/swa_tile_SS.lib feed_out_kvalid
	$(call expect_failure,$@,check-flat-timing $(FOLD_CHECK_VARS) TIMING_TILE_LIB_SS=$(FAULT_DIR)/$@/swa_tile_SS.lib,^FAIL  SS setup U-turn between u_tile_3 and u_tile_4)

FOLD_FAULT_TARGETS := fault-floorplan-fold-track fault-floorplan-fold-margin fault-targets-fold-aspect \
                      fault-targets-fold-uturn fault-targets-fold-slew-index fault-targets-fold-spread \
                      fault-timing-fold-uturn

check-faults-fold:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k $(FOLD_FAULT_TARGETS) CHECK_DIR=$(FOLD_CHECK_DIR) \
	    && echo "check-faults-fold: PASS" || { echo "check-faults-fold: FAIL"; exit 1; }

.PHONY: check-floorplan-fold fold-check-view check-own-fold-view check-faults-fold $(FOLD_FAULT_TARGETS)
.PHONY: check-own-eco
.PHONY: check-scan check-scan-tile check-scan-engine check-xprop $(XPROP_TARGETS)
.PHONY: check-flat-timing check-engine-models check-abstract-route check-targets check-own
.PHONY: check-faults $(FAULT_TARGETS) check-floorplan-engine

# ---- Spare-cell base and metal-only change ---------------------------------

# The pool's content, tie-off and reach on a level's final DEF. The reach is
# the largest distance from a register of the top's logic in the west region
# to a cluster with a free spare of each master (Holyhead-SWA Engine
# Specification, section 19).
SPARE_WEST_UM  := 222.912
SPARE_REACH_UM := 45
POOL_DEF_spare ?= $(BUILD)/spare/6_final.def
POOL_DEF_metal ?= $(BUILD)/metal/6_final.def

# On engine_metal the reach is reported and not judged, since the change
# has taken spares near the APB registers.
POOL_REACH_spare := --reach $(SPARE_REACH_UM)
POOL_REACH_metal :=

spare_pool_check = $(CHECK_PYTHON) scripts/checks/spare_pool.py --def $(1) --content flow/spare/content.tcl \
                       --grid flow/spare/pool.tcl $(addprefix --lef ,$(ECO_CELL_LEFS)) \
                       --west $(SPARE_WEST_UM) $(2) \
                       --near "APB registers=u_apb_regs." --near "sequencer=u_sequencer."

check-spare-pool-spare check-spare-pool-metal: check-spare-pool-%:
	@mkdir -p $(CHECK_DIR)/pool
	@$(call spare_pool_check,$(POOL_DEF_$*),$(POOL_REACH_$*)) > $(CHECK_DIR)/pool/$*.log 2>&1; status=$$?; \
	 cat $(CHECK_DIR)/pool/$*.log; exit $$status

# The strip's checks on each level, in a view of the build folder whose
# engine/ is the level's folder and whose handoff/ is its hand-off
# $(1) level, $(2) its RTL, $(3) its synthesized netlist
define metal_check_own
	@rm -rf $(BUILD)/$(1)/check_view
	@mkdir -p $(BUILD)/$(1)/check_view
	@ln -s ../../tile $(BUILD)/$(1)/check_view/tile
	@ln -s .. $(BUILD)/$(1)/check_view/engine
	@ln -s ../handoff $(BUILD)/$(1)/check_view/handoff
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-own BUILD=$(BUILD)/$(1)/check_view \
	    CHECK_DIR=$(BUILD)/checks_$(1) XPROP_FILES_engine_rtl="$(2)" \
	    XPROP_FILES_engine_synth="$(BUILD)/tile/1_synth.v $(3)" \
	    TARGET_IR_tile=$(BUILD)/signoff/tile/report.json TARGET_IR_engine=$(BUILD)/signoff/engine_$(1)/report.json
endef

check-own-spare:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-spare-content
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-spare-pool-spare
	$(call metal_check_own,spare,$(RTL_eco),$(BUILD)/eco/1_synth.v)
	@echo "check-own-spare: PASS"

check-own-metal:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-spare-pool-metal
	$(call metal_check_own,metal,$(RTL_metal),$(BUILD)/metal/1_synth.v)
	@echo "check-own-metal: PASS"

# A pool with one cluster taken out must fail on that cluster's content and
# on the reach.
fault-spare-cluster:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@$(CHECK_PYTHON) tests/faults/spare_cluster.py $(POOL_DEF_spare) 4 $(FAULT_DIR)/$@/6_final.def
	$(call expect_failure,$@,check-spare-pool-spare POOL_DEF_spare=$(FAULT_DIR)/$@/6_final.def,^FAIL  cluster 4 holds)

# A committed content that no longer follows the pool's synthesis must fail
# the content check.
fault-spare-content:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@sed 's/^\(  OR2x2_ASAP7_75t_R  *\)44$$/\143/' flow/spare/content.tcl > $(FAULT_DIR)/$@/content.tcl
	@! cmp -s flow/spare/content.tcl $(FAULT_DIR)/$@/content.tcl
	$(call expect_failure,$@,check-spare-content SPARE_CONTENT=$(FAULT_DIR)/$@/content.tcl,^check-spare-content: FAIL)

.PHONY: check-spare-pool-spare check-spare-pool-metal check-own-spare check-own-metal fault-spare-cluster
.PHONY: fault-spare-content

# ---- Ring buffers in 256x256 SRAMs -----------------------------------------

# The floorplan check of engine_wide, run on any of its placed databases
FLOORPLAN_DB_wide ?= $(BUILD)/wide/engine/3_place.odb

check-floorplan-wide:
	@mkdir -p $(CHECK_DIR)
	@$(call layout_env,engine) GRADE=wide LEVEL=engine CHECK_INPUT=$(FLOORPLAN_DB_wide) $(PNR_RUN) \
	    flow/wide/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan_wide.log 2>&1; status=$$?; \
	    grep -h '^check\|^  ' $(CHECK_DIR)/check_floorplan_wide.log || tail -n 5 $(CHECK_DIR)/check_floorplan_wide.log; \
	    exit $$status

# The strip's checks and targets on engine_wide, in a view of the build
# folder whose tile/ is the release tile's folder and whose engine/ and
# handoff/ are the wide's, with its SRAMs, constraints and RTL
WIDE_CHECK_VIEW := $(BUILD)/wide/check_view
WIDE_CHECK_DIR  := $(BUILD)/wide/checks
WIDE_TARGET_IR  ?= $(BUILD)/signoff/engine_wide/report.json
RTL_wide         = $(call design_list,eco/wide_design.json,files)
WIDE_CHECK_VARS  = BUILD=$(WIDE_CHECK_VIEW) CHECK_SRAMS="$(WIDE_MACROS)" SDC_engine=constraints/engine_wide.func.sdc \
                   XPROP_FILES_engine_rtl="$(RTL_wide)" TARGET_IR_tile=$(BUILD)/signoff/tile/report.json \
                   TARGET_IR_engine=$(WIDE_TARGET_IR)

check-view-wide:
	@rm -rf $(WIDE_CHECK_VIEW)
	@mkdir -p $(WIDE_CHECK_VIEW)
	@ln -s ../../tile $(WIDE_CHECK_VIEW)/tile
	@ln -s ../engine $(WIDE_CHECK_VIEW)/engine
	@ln -s ../handoff $(WIDE_CHECK_VIEW)/handoff

check-own-wide-view: check-view-wide
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-own $(WIDE_CHECK_VARS) CHECK_DIR=$(WIDE_CHECK_DIR) \
	    && echo "check-own-wide-view: PASS" || { echo "check-own-wide-view: FAIL"; exit 1; }

# Faults of the wide's own checks. Each SRAM fault runs a check on the wide
# with the strip's SRAM masters and constraints, under which the wide's ring
# macros have no timing view or simulation model.
WIDE_AS_STRIP = CHECK_SRAMS="$(MACROS_engine)" SDC_engine=$(SDC_engine)

# The western K bank turned upright faces away from its partner.
fault-floorplan-wide-turn:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_wide) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb FAULT_MACRO=u_kring_bank_0.u_macro \
	    FAULT_ORIENT=R0 $(PNR_RUN) tests/faults/macro_turn.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-wide FLOORPLAN_DB_wide=$(FAULT_DIR)/$@/swa_engine.odb,^  u_kring_bank_0.u_macro (R0) and u_kring_bank_1.u_macro (R0) do not face each other)

# The eastern V bank 12 um further west leaves its pair the strip's channel.
fault-floorplan-wide-channel:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_wide) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb FAULT_MACROS=u_vring_bank_1.u_macro \
	    FAULT_SHIFT=-12.0 $(PNR_RUN) tests/faults/macro_shift.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-wide FLOORPLAN_DB_wide=$(FAULT_DIR)/$@/swa_engine.odb,^  u_vring_bank_0.u_macro and u_vring_bank_1.u_macro are 12.044 um apart)

# The sink pair 1.08 um further east keeps its own channel.
fault-floorplan-wide-sink:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_wide) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb \
	    FAULT_MACROS="u_ksink.u_macro u_vsink.u_macro" FAULT_SHIFT=1.08 \
	    $(PNR_RUN) tests/faults/macro_shift.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-wide FLOORPLAN_DB_wide=$(FAULT_DIR)/$@/swa_engine.odb,^  the sink pair does not start at the strip.s 137.700 um)

# The ring macros linked as empty boxes would leave their clock pins out.
fault-targets-wide-srams: check-view-wide
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-targets $(WIDE_CHECK_VARS) $(WIDE_AS_STRIP),^FAIL  engine 6_final: 4 of 6 SRAMs have no timing view)

# The ring macros linked as empty boxes would leave their paths untimed.
fault-timing-wide-srams: check-view-wide
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-flat-timing $(WIDE_CHECK_VARS) $(WIDE_AS_STRIP),^FAIL  check-flat-timing: 4 of 6 SRAMs have no timing view)

# The model view holds no SRAM, so the flat view is the one to stop on them.
fault-models-wide-srams: check-view-wide
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-engine-models $(WIDE_CHECK_VARS) $(WIDE_AS_STRIP),^FAIL  check-engine-models: 4 of 6 SRAMs have no timing view)

# The routed netlist's ring macros have no simulation model.
fault-xprop-wide-model: check-view-wide
	@mkdir -p $(FAULT_DIR)/$@
	$(call expect_failure,$@,check-xprop-engine-layout $(WIDE_CHECK_VARS) $(WIDE_AS_STRIP),^FAIL  check-xprop engine layout: no model for cell fakeram7_256x256)

WIDE_FAULT_TARGETS := fault-floorplan-wide-turn fault-floorplan-wide-channel fault-floorplan-wide-sink \
                      fault-targets-wide-srams fault-timing-wide-srams fault-models-wide-srams fault-xprop-wide-model

check-faults-wide:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k $(WIDE_FAULT_TARGETS) CHECK_DIR=$(WIDE_CHECK_DIR) \
	    && echo "check-faults-wide: PASS" || { echo "check-faults-wide: FAIL"; exit 1; }

.PHONY: check-floorplan-wide check-view-wide check-own-wide-view check-faults-wide $(WIDE_FAULT_TARGETS)

# ---- Area-recovered tile and engine ----------------------------------------

# The floorplan checks of tile_compact, whose settings name the released
# abstract that its pins keep, and of engine_compact, which is laid out as
# engine_wide, each run on any of their placed databases
FLOORPLAN_DB_compact_tile   ?= $(BUILD)/compact/tile/3_place.odb
FLOORPLAN_DB_compact_engine ?= $(BUILD)/compact/top/engine/3_place.odb

check-floorplan-compact-tile:
	@mkdir -p $(CHECK_DIR)
	@$(call layout_env,tile) GRADE=compact LEVEL=tile CHECK_INPUT=$(FLOORPLAN_DB_compact_tile) $(PNR_RUN) \
	    flow/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan_compact_tile.log 2>&1; status=$$?; \
	    grep -h '^check\|^  ' $(CHECK_DIR)/check_floorplan_compact_tile.log \
	        || tail -n 5 $(CHECK_DIR)/check_floorplan_compact_tile.log; \
	    exit $$status

check-floorplan-compact-engine:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-floorplan-wide \
	    FLOORPLAN_DB_wide=$(FLOORPLAN_DB_compact_engine) TILE_BUILD=$(BUILD)/compact/tile

# The strip's checks and targets on both levels, in a view of the build
# folder whose tile/ is tile_compact's folder and whose engine/ and handoff/
# are engine_compact's, with engine_wide's SRAMs and constraints and the
# compact RTL
COMPACT_CHECK_VIEW := $(BUILD)/compact/check_view
COMPACT_CHECK_DIR  := $(BUILD)/compact/checks
COMPACT_TARGET_IR  ?= $(BUILD)/signoff/engine_compact/report.json
COMPACT_CHECK_VARS  = BUILD=$(COMPACT_CHECK_VIEW) CHECK_SRAMS="fakeram7_256x256 fakeram7_128x64" \
                      SDC_engine=constraints/engine_wide.func.sdc \
                      XPROP_FILES_tile_rtl="$(call design_list,designs/tile_compact.json,files)" \
                      XPROP_FILES_engine_rtl="$(call design_list,designs/engine_compact.json,files)" \
                      TARGET_IR_tile=$(BUILD)/signoff/tile_compact/report.json TARGET_IR_engine=$(COMPACT_TARGET_IR)

check-view-compact:
	@rm -rf $(COMPACT_CHECK_VIEW)
	@mkdir -p $(COMPACT_CHECK_VIEW)
	@ln -s ../tile $(COMPACT_CHECK_VIEW)/tile
	@ln -s ../top/engine $(COMPACT_CHECK_VIEW)/engine
	@ln -s ../top/handoff $(COMPACT_CHECK_VIEW)/handoff

check-own-compact-view: check-view-compact
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory check-own $(COMPACT_CHECK_VARS) CHECK_DIR=$(COMPACT_CHECK_DIR) \
	    && echo "check-own-compact-view: PASS" || { echo "check-own-compact-view: FAIL"; exit 1; }

# A west pin of the tile 0.144 um north of its released place
fault-floorplan-compact-pin:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_compact_tile) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_tile.odb FAULT_PIN=feed_in_kdata[0] \
	    FAULT_SHIFT=0.144 $(PNR_RUN) tests/faults/pin_shift.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-compact-tile FLOORPLAN_DB_compact_tile=$(FAULT_DIR)/$@/swa_tile.odb,^  feed_in_kdata\[0\] is M4)

# Tile 7 of the engine 8.64 um further east leaves a channel wider than 10 um.
fault-floorplan-compact-channel:
	@mkdir -p $(FAULT_DIR)/$@
	@FAULT_INPUT=$(FLOORPLAN_DB_compact_engine) FAULT_OUTPUT=$(FAULT_DIR)/$@/swa_engine.odb FAULT_MACROS=u_tile_7 \
	    FAULT_SHIFT=8.64 $(PNR_RUN) tests/faults/macro_shift.tcl > $(FAULT_DIR)/$@/damage.log 2>&1 \
	    || { tail -n 5 $(FAULT_DIR)/$@/damage.log; exit 1; }
	$(call expect_failure,$@,check-floorplan-compact-engine FLOORPLAN_DB_compact_engine=$(FAULT_DIR)/$@/swa_engine.odb,channel west of u_tile_7 is wider than 10 um)

COMPACT_FAULT_TARGETS := fault-floorplan-compact-pin fault-floorplan-compact-channel

check-faults-compact:
	@$(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory -k $(COMPACT_FAULT_TARGETS) CHECK_DIR=$(COMPACT_CHECK_DIR) \
	    && echo "check-faults-compact: PASS" || { echo "check-faults-compact: FAIL"; exit 1; }

.PHONY: check-floorplan-compact-tile check-floorplan-compact-engine check-view-compact check-own-compact-view
.PHONY: check-faults-compact $(COMPACT_FAULT_TARGETS)
