# versions
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_VERSIONS = gatesyn:0.19.0 laypnr:0.25.0 poppy:2026-12-14 eqcheck:0.14.0

define check_tools
@for pair in $(TOOL_VERSIONS); do \
  name=$${pair%%:*}; want=$${pair#*:}; \
  got=$$($$name --version 2>&1 | head -1); \
  case "$$got" in \
    *" $$want "*|*"$$want "*) echo "$$name $$want" ;; \
    *) echo "$$name: want $$want, found: $$got"; exit 1 ;; \
  esac; \
done
endef

# synthesis
SYNTH_THREADS = 8
SYNTH_EXTRA_DONT_USE = SDF*
SYNTH_SETTINGS = $(GATESYN) $(SYNTH_THREADS) $(SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_EXTRA_DONT_USE) $(RESETS)

define synthesize
@mkdir -p $(SYNTH_DIR)
@echo "synthesis of $(DESIGN_NAME), log in $(SYNTH_DIR)/synth.log"
@SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN_NAME) SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE_CELLS) $(SYNTH_EXTRA_DONT_USE)" \
SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_RESETS="$(RESETS)" SIGNOFF_HOME=$(SIGNOFF_HOME) \
$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
@grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log
endef

# layout
# the layout stamps hold the name of the router command
LAYOUT_TOOL = $(LAYPNR)
# the stage scripts source the router's own commands from these hooks when they are present
export PNR_HOOKS = tools/hooks

# $(1): script in flow/, $(2): log name, $(3): settings for the script, $(4): log folder if not $(PNR_DIR)
define run_layout
@mkdir -p $(or $(4),$(PNR_DIR))
$(3) $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(or $(4),$(PNR_DIR))/$(2).log flow/$(1).tcl > /dev/null \
  || { tail -20 $(or $(4),$(PNR_DIR))/$(2).log; exit 1; }
endef

# simulation
SIM_THREADS = 4
SIM_SEED ?= 1
SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1): log folder; runs the bench once for each plusargs entry of design.json
define simulate
@mkdir -p $(1)
@status=0; index=0; \
while IFS= read -r plusargs; do \
  index=$$((index + 1)); \
  $(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
    $(foreach cells,$(SIM_CELLS),-v $(cells)) $(RTL_FILES) $(BENCH_FILES) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(1)/run$$index.log 2>&1; \
  result=$$?; last=$$(tail -1 $(1)/run$$index.log); \
  if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass  $$plusargs"; \
  else echo "FAIL  $$plusargs ($(1)/run$$index.log)"; status=1; fi; \
done < $(BENCH_PLUSARGS); \
exit $$status
endef

# equivalence
comma = ,
space = $(subst x,,x x)
EQUIV_THREADS = 8
EQUIV_WALL_S = 3600
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

# $(1): netlist; proved in the real folder behind build, since the checker refuses links and inputs in its own folder
define prove_equal
@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)
$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
tclsh tools/drop_ports.tcl $(1) $(EQUIV_DIR)/netlist.v scan_out
sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))'))|" \
  -e 's|@EQUIV@|$(EQUIV_DIR:build/%=%)|g' -e 's|@STAGES@|$(EQUIV_HINTS:build/%=%)|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
cd $(realpath build) && $(EQCHECK) --config $(EQUIV_DIR:build/%=%)/job.yaml > $(EQUIV_DIR:build/%=%)/eqcheck.log 2>&1 \
  || { tail -20 $(EQUIV_DIR:build/%=%)/eqcheck.log; exit 1; }
@tail -3 $(EQUIV_DIR)/eqcheck.log
endef

# $(1): log, $(2): RTL files, $(3): plusargs; one run of the bench
define simulate_run
$(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
  $(foreach cells,$(SIM_CELLS),-v $(cells)) $(2) $(BENCH_FILES) $(3) +period_ns=$(CORE_PERIOD_NS) > $(1) 2>&1
endef

# $(1): log, $(2): top, $(3): its parameters as NAME=VALUE, $(4): files; a directed top on the RTL
define simulate_top
$(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(2) --timescale $(BENCH_TIMESCALE) \
  $(foreach cells,$(SIM_CELLS),-v $(cells)) $$(for parameter in $(3); do echo "-G $$parameter"; done) $(4) \
  +period_ns=$(CORE_PERIOD_NS) > $(1) 2>&1
endef

# the simulator's line for a failed immediate assertion
ASSERTION_FAILED = \[ProcAssertFail\] immediate assertion failed

# project checks
CHECK_SIM_THREADS = 4

# $(1): log, $(2): top, $(3): cell models, $(4): sources and plusargs
define simulate_check
$(POPPY) sim --threads $(CHECK_SIM_THREADS) --top $(2) -nospecify $(foreach model,$(3),-v $(model)) $(4) > $(1) 2>&1
endef

# power window
# $(1): log, $(2): design files, $(3): plusargs; the bench beside a second top that dumps a time window
define simulate_window
$(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) --top dump_window --timescale $(BENCH_TIMESCALE) \
  -nospecify $(foreach model,$(NETLIST_MODELS),-v $(model)) $(2) $(BENCH_FILES) scripts/dump_window.sv $(3) \
  +period_ns=$(CORE_PERIOD_NS) > $(1) 2>&1
endef

# $(1): log, $(2): design files, $(3): top, $(4): its files and plusargs; a directed run on a netlist that dumps its own window
define simulate_directed
$(POPPY) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(3) --timescale $(BENCH_TIMESCALE) \
  -nospecify $(foreach model,$(NETLIST_MODELS),-v $(model)) $(2) $(4) +period_ns=$(CORE_PERIOD_NS) > $(1) 2>&1
endef
