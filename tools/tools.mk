# ----------------------------------------------------------------------------
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------------

# ---- Tools -----------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

platform_given := $(if $(filter-out undefined,$(origin PLATFORM_DIR)),$(strip $(PLATFORM_DIR)))

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

export PLATFORM_DIR

# Slow-corner views of the given threshold flavours, macros excluded
ss_libs = $(foreach vt,$(1),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

# ---- Kit check -------------------------------------------------------------

# A missing kit otherwise shows up only inside synthesis, with a message that
# does not point at it, so make stops here unless every goal is kit-free.
KIT_FREE_GOALS := model-test tables-check power-groups-fast
kit_goals       = $(filter-out $(KIT_FREE_GOALS),$(or $(MAKECMDGOALS),$(.DEFAULT_GOAL)))

ifneq ($(kit_goals),)
ifeq ($(strip $(FLOW_HOME))$(platform_given),)
$(error FLOW_HOME is not set or empty. Set it to the flow folder that holds platforms/asap7, or give PLATFORM_DIR)
endif
ifeq ($(wildcard $(LIB_DIR)),)
$(error No ASAP7 kit at $(PLATFORM_DIR). Set FLOW_HOME to the flow folder that holds platforms/asap7, or give PLATFORM_DIR)
endif
endif

# ---- Synthesis -------------------------------------------------------------

SYNTH_THREADS ?= 3
SYNTH_EFFORT  ?= high
SYNTH_GOAL_tile   ?=
SYNTH_GOAL_engine ?=
SYNTH_VT      ?= RVT LVT SLVT

# The thread count leaves the netlist as it is, so it stays out of the stamp.
# A level may name a script of its own, its threshold flavours and, for the
# spare pool, the only masters that synthesis may use.
synth_vt       = $(or $(SYNTH_VT_$*),$(SYNTH_VT))
synth_settings = $(shell $(SYNTH) --version) $(TOP_$*) $(synth_vt) $(SYNTH_EFFORT) $(MACROS_$*) $(BLACKBOX_$*) \
$(SYNTH_GOAL_$*)$(if $(SYNTH_ONLY_$*), $(SYNTH_ONLY_$*))$(if $(SYNTH_SMALL_CELLS_$*), small cells)

.PRECIOUS: $(BUILD)/%/synth.stamp
$(BUILD)/%/synth.stamp: FORCE
	+@scripts/stamp.sh $@ "$(synth_settings)" $(RTL_$*) $(SDC_$*) tools/synth.tcl $(SYNTH_SCRIPT_$*)

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis of $(TOP_$*) into $(@D)"
	@mkdir -p $(@D)
	@rm -rf $(@D)/synth_stages
	@SYNTH_TOP=$(TOP_$*) \
	 SYNTH_RTL="$(RTL_$*)" \
	 SYNTH_SDC=$(SDC_$*) \
	 SYNTH_MACROS="$(MACROS_$*)" \
	 SYNTH_BLACKBOX="$(BLACKBOX_$*)" \
	 SYNTH_VT="$(synth_vt)" \
	 SYNTH_ONLY="$(SYNTH_ONLY_$*)" \
	 SYNTH_SMALL_CELLS=$(SYNTH_SMALL_CELLS_$*) \
	 SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 SYNTH_GOAL=$(SYNTH_GOAL_$*) \
	 SYNTH_THREADS=$(SYNTH_THREADS) \
	 SYNTH_OUT=$(@D) \
	 SIGNOFF_DIR=$(SIGNOFF_DIR) \
	 $(SYNTH) --run-record $(@D)/synth.run.json $(or $(SYNTH_SCRIPT_$*),tools/synth.tcl) > $(@D)/synth.log 2>&1 \
	     || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h 'Warning\|FLOW-04[0-4]' $(@D)/synth.log || true
	@cat $(@D)/synth_vt.txt

# ---- Layout ----------------------------------------------------------------

PNR_THREADS ?= 3
PNR_RUN      = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# Netlist of a placed stage, for the equivalence check
.PRECIOUS: $(BUILD)/%/3_place.v
$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb tools/write_netlist.tcl
	@LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR_RUN) tools/write_netlist.tcl > $(@D)/3_place_netlist.log 2>&1 \
	     || { tail -n 20 $(@D)/3_place_netlist.log; exit 1; }

# ---- Equivalence -----------------------------------------------------------

EQUIV_THREADS ?= 3
EQUIV_VT      ?= RVT LVT SLVT

equiv_libs = $(call ss_libs,$(EQUIV_VT)) $(MACROS_$*:%=$(LIB_DIR)/%.lib)

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below. Scan
# outputs that the RTL ties low are taken off both designs, and scan_en is
# held at 0, where the netlist has scan.
#   $(1) netlist, $(2) folder name, $(3) ports to remove, $(4) constants
define equiv_run
	@echo "equivalence of $(1) and the RTL of $(TOP_$*)"
	@rm -rf $(realpath $(BUILD))/$*/$(2)
	@mkdir -p $(realpath $(BUILD))/$*/$(2)/in
	@cd $(realpath $(BUILD))/$*/$(2) && \
	 $(SYNTH) ref --top $(TOP_$*) \
	     $(addprefix --lib ,$(equiv_libs)) \
	     $(addprefix --blackbox ,$(BLACKBOX_$*)) \
	     $(addprefix --remove-port ,$(3)) \
	     --findings in/ref.findings -o in/ref.v \
	     $(addprefix $(CURDIR)/,$(RTL_$*)) > ref.log 2>&1 \
	     || { tail -n 30 ref.log; exit 1; }
	@scripts/drop_ports.py $(1) $(realpath $(BUILD))/$*/$(2)/in/net.v $(TOP_$*) $(3)
	@cp -r $(BUILD)/$*/synth_stages $(realpath $(BUILD))/$*/$(2)/in/stages
	@tools/equiv_job.sh $(TOP_$*) "$(CLOCKS_$*)" "$(4)" $(EQUIV_THREADS) $(equiv_libs) \
	     > $(realpath $(BUILD))/$*/$(2)/job.yaml
	@cd $(realpath $(BUILD))/$*/$(2) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	     || { tail -n 20 run.log; exit 1; }
	@grep -h 'Verdict' $(realpath $(BUILD))/$*/$(2)/run.log
endef

$(BUILD)/%/equiv.pass: $(BUILD)/%/1_synth.v tools/equiv_job.sh
	@rm -f $@
	$(call equiv_run,$<,equiv,,)
	@touch $@

$(BUILD)/%/equiv_place.pass: $(BUILD)/%/3_place.v $(BUILD)/%/1_synth.v tools/equiv_job.sh
	@rm -f $@
	$(call equiv_run,$<,equiv_place,$(SCAN_OUT_$*),scan_en: 0)
	@touch $@

# ---- Simulation ------------------------------------------------------------

SIM_THREADS ?= 2
SIM_DESIGN  ?= design.json
SIM_DIR      = $(BUILD)/sim
# A derivative with other ring macros names them in SIM_RAMS.
SIM_RAMS    ?= fakeram_256x128
SIM_RAM_COPIES = $(SIM_RAMS:%=$(SIM_DIR)/%.v)
SIM_MODELS   = $(SIM_RAM_COPIES) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit's fakeram model ORs each write into the old word. The copy that
# the bench uses stores the written word, as the macro does.
$(SIM_DIR)/fakeram%.v: $(PLATFORM_DIR)/verilog/fakeram%.v
	@mkdir -p $(@D)
	@sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@
	@grep -q '<= wd_in;' $@

$(SIM_DIR)/sim.stamp: FORCE
	+@scripts/stamp.sh $@ "$(shell $(SIM) --version)" $(SIM_SOURCES)

# Two-state runs, built as sign-off builds the bench
$(SIM_DIR)/verilate/V$(BENCH_TOP): $(SIM_DIR)/sim.stamp $(SIM_RAM_COPIES)
	@echo "building $(BENCH_TOP) in two states"
	@rm -rf $(@D)
	@$(SIM) verilate --binary --timing --top-module $(BENCH_TOP) -j $(SIM_THREADS) \
	     -Mdir $(@D) $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_DIR)/verilate.log 2>&1 \
	     || { tail -n 30 $(SIM_DIR)/verilate.log; exit 1; }

sim-verilate: $(SIM_DIR)/verilate/V$(BENCH_TOP)
	@scripts/design_files.py $(SIM_DESIGN) plusargs | scripts/bench_runs.sh $(SIM_DIR)/two_state \
	     +period_ns=$(CORE_PERIOD_NS) $(SIM_DIR)/verilate/V$(BENCH_TOP)

# Four-state runs
sim-four-state: $(SIM_RAM_COPIES)
	@scripts/design_files.py $(SIM_DESIGN) plusargs | scripts/bench_runs.sh $(SIM_DIR)/four_state \
	     +period_ns=$(CORE_PERIOD_NS) $(SIM) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) \
	     $(SIM_MODELS) $(SIM_SOURCES)

# Reset runs from a random start state of the engine, for each seed. The
# RTL's assertions are left out, because they assume a reset has been seen.
SIM_RANDOM_SEEDS ?= 1 2 3
SIM_RESET_RUNS   := +test=reset_core +test=reset_apb +test=reset_both

sim-random: $(SIM_RAM_COPIES)
	@failed=0; \
	 for seed in $(SIM_RANDOM_SEEDS); do \
	     echo "random start, seed $$seed"; \
	     printf '%s\n' $(SIM_RESET_RUNS) | scripts/bench_runs.sh $(SIM_DIR)/random_$$seed \
	         +period_ns=$(CORE_PERIOD_NS) $(SIM) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) \
	         --two-state=random:$$seed --two-state-module $(TOP_engine) --two-state-no-assert \
	         $(SIM_MODELS) $(SIM_SOURCES) || failed=1; \
	 done; \
	 [ $$failed -eq 0 ]

.PHONY: sim-verilate sim-four-state sim-random

# ---- Own checks ------------------------------------------------------------

# Simulator command of the project's own check runs, with the cell models'
# timing off. $(1) top module, $(2) file list
CHECK_THREADS ?= 3
sim_check_run  = $(SIM) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
                 --top $(1) -f $(2)

# ---- Logic that differs ----------------------------------------------------

# Registers whose next state differs between two synthesized netlists of the
# engine, and the second's registers without a partner, from the checker's
# diagnosis. Exit 1 (not equivalent) is the expected result.
#   $(1) first netlist, $(2) second netlist, $(3) folder, $(4) register list
define differ_run
	@echo "logic that differs between $(1) and $(2)"
	@rm -rf $(realpath $(BUILD))/$(3)
	@mkdir -p $(realpath $(BUILD))/$(3)/in
	@cp $(1) $(realpath $(BUILD))/$(3)/in/first.v
	@cp $(2) $(realpath $(BUILD))/$(3)/in/second.v
	@cd $(realpath $(BUILD))/$(3) && $(EQUIV) in/first.v in/second.v --top $(TOP_engine) \
	     $(addprefix --lib ,$(call ss_libs,RVT LVT SLVT) $(MACROS_engine:%=$(LIB_DIR)/%.lib) \
	         $(realpath $(TILE_BUILD)/views/swa_tile_SS.lib)) \
	     --paired $(addprefix --clock ,$(CLOCKS_engine)) --report report.json --log equiv.log \
	     --threads $(EQUIV_THREADS) --wall 1800 > run.log 2>&1; \
	 status=$$?; [ $$status -le 1 ] || { tail -n 20 run.log; exit 1; }
	@$(PYTHON) tools/differ_registers.py $(realpath $(BUILD))/$(3)/report.json > $(4)
	@grep -v '^#' $(4) | sed 's/^/  differs: /'
endef

# ---- Benches of two designs ------------------------------------------------

# A bench that holds two designs side by side, built in two states and run
# from a random start state of every register, and run in four states from
# unknown. Each instance draws its own start values.
#   $(1) top module, $(2) file list, $(3) build folder, $(4) seed
sim_two_state_build = $(SIM) verilate --binary --timing -j $(SIM_THREADS) --top-module $(1) -Mdir $(3) -f $(2)
sim_two_state_run   = $(3)/V$(1) +verilator+rand+reset+2 +verilator+seed+$(4)
sim_four_state_run  = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)
