SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = gds

include flow/config.mk
# a further level's own settings, after the frozen level's, which they override
LEVEL_CONFIG ?=
ifneq ($(LEVEL_CONFIG),)
include $(LEVEL_CONFIG)
endif
include tools/tools.mk

# design
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print($(1))")
RTL_FILES := $(call design_field,' '.join(d['files']))
RESETS := $(call design_field,' '.join([d['reset']['port']] + [r['port'] for r in d['more_resets']]))
CORE_PERIOD_NS := $(call design_field,d['clocks'][0]['period_ns'])
BENCH_TOP := $(call design_field,d['bench']['top'])
BENCH_FILES := $(call design_field,' '.join(d['bench']['files']))
BENCH_TIMESCALE := $(call design_field,d['bench']['timescale'])
FUNC_SDC = $(PNR_SDC)
SHIFT_SDC = $(PNR_SHIFT_SDC)
SIGNOFF_HOME ?= /opt/signoff
PYTHON_EXE ?= python3
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

# folders
SYNTH_DIR = build/synth
VIEWS_DIR = build/views
EQUIV_DIR = build/equiv
TEST_DIR = build/test
SIGNOFF_DIR = build/signoff
STAMPS = build/stamps
$(shell mkdir -p $(STAMPS))

# hash stamps
# a stamp is rewritten only when the hash of its inputs and settings changes, so a stage reruns on content, not on dates
# a stage's stamp holds the values of the settings it reads, wherever they were set, so that
# a check run with its own folder leaves the stamps of synthesis and layout alone
CONFIG_VARIABLES := $(shell sed -n -E 's/^(export +)?([A-Z_0-9]+) *[:?]?=.*/\2/p' flow/config.mk $(LEVEL_CONFIG))
LAYOUT_VARIABLES = $(filter-out PNR_DIR PICTURE_RESOLUTION,$(CONFIG_VARIABLES))
LAYOUT_VALUES = $(strip $(foreach name,$(LAYOUT_VARIABLES),$(name)=$($(name))))

# $(1): stage, $(2): inputs, $(3): settings, $(4): folder of the stamp if not $(STAMPS)
define stamp
$(or $(4),$(STAMPS))/$(1).sum: $(2) FORCE
	$$(file >$$@.settings,$(3))
	@sha256sum $(2) $$@.settings | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# synthesis
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export PNR_NETLIST = $(NETLIST)

$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(strip $(SYNTH_SETTINGS))))

$(NETLIST): $(STAMPS)/synth.sum
	$(synthesize)

synth: $(NETLIST)

# layout
STAGES = floorplan place cts route electrical repair finish
STAGE_SCRIPTS = $(foreach stage,$(STAGES) views eco revision revision_hold revision_finish revision_check revision_taps,flow/$(stage).tcl)
FLOW_HELPERS = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))
LAYOUT_INPUTS = $(FLOW_HELPERS) $(wildcard $(PNR_HOOKS)/*.tcl) flow/config.mk $(LEVEL_CONFIG) $(FUNC_SDC) $(SHIFT_SDC)
LAYOUT_SETTINGS = $(LAYOUT_TOOL) $(LAYOUT_VALUES)

# layout stamps live in the layout folder, so that a trial folder set by PNR_DIR in the environment
# neither reruns synthesis nor takes the stamps of build/pnr
LAYOUT_STAMPS = $(PNR_DIR)/stamps
$(shell mkdir -p $(LAYOUT_STAMPS))

# $(1): stage, $(2): database it starts from, $(3): database it writes
define layout_stage
$$(eval $$(call stamp,$(1),$(2) flow/$(1).tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),$(LAYOUT_STAMPS)))

$(PNR_DIR)/$(3).odb: $(LAYOUT_STAMPS)/$(1).sum
	$$(call run_layout,$(1),$(1))
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),floorplan))
$(eval $(call layout_stage,place,$(PNR_DIR)/floorplan.odb,place))
$(eval $(call layout_stage,cts,$(PNR_DIR)/place.odb,cts))
$(eval $(call layout_stage,route,$(PNR_DIR)/cts.odb,route))
$(eval $(call layout_stage,electrical,$(PNR_DIR)/route.odb,electrical))
$(eval $(call layout_stage,repair,$(PNR_DIR)/electrical.odb,repair))
$(eval $(call layout_stage,finish,$(PNR_DIR)/repair.odb,final))

# each stage writes a DEF beside its database, and the last one the netlist too
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -f $@ || { echo "no $@ beside $<"; exit 1; }

$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb
	@test -f $@ || { echo "no $@ beside $<"; exit 1; }

# gds merge of the kit's cell views into the final DEF
$(eval $(call stamp,gds,$(PNR_DIR)/final.def scripts/merge_gds.py flow/config.mk,$(PYTHON_EXE) $(LAYOUT_VALUES),$(LAYOUT_STAMPS)))

$(PNR_DIR)/final.gds: $(LAYOUT_STAMPS)/gds.sum
	MERGE_DEF=$(PNR_DIR)/final.def MERGE_GDS=$@ $(PYTHON_EXE) scripts/merge_gds.py

# floorplan, pin and layer targets of the routed design
FLOORPLAN_CHECK_DIR = build/checks/floorplan

# the stitch balances the chains of a clock to within one flip-flop
CHAIN_SPREAD = 1

# $(1): DEF, $(2): folder, $(3): a failure line that the verdict of failure needs, for a bad input
define floorplan_check
@mkdir -p $(2)
@CHECK_DEF=$(1) CHAIN_SPREAD=$(CHAIN_SPREAD) openroad -no_init -exit scripts/check_floorplan.tcl > $(2)/check.log 2>&1; \
grep -E "^(FAIL|outline|utilization|signal|floorplan check)" $(2)/check.log; \
case "$$(tail -1 $(2)/check.log)" in \
  "floorplan check: pass") echo "check-floorplan: PASS" ;; \
  "floorplan check: "*" failures") \
    if [ -z "$(3)" ] || grep -q "^FAIL $(3)" $(2)/check.log; then echo "check-floorplan: FAIL ($(2)/check.log)"; \
    else echo "check-floorplan: failed, but not with 'FAIL $(3)'"; fi; exit 1 ;; \
  *) echo "check-floorplan: stopped without a verdict ($(2)/check.log)"; exit 2 ;; \
esac
endef

check-floorplan: $(PNR_DIR)/repair.def
	$(call floorplan_check,$<,$(FLOORPLAN_CHECK_DIR),)

# a copy of the routed DEF whose die is one site wider than the frozen outline: must fail on the outline
FLOORPLAN_FAULT_DIR = build/checks/floorplan_fault

check-floorplan-fault: $(PNR_DIR)/repair.def
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@sed -E '0,/^DIEAREA/s/^DIEAREA \( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( \1 \2 ) ( $$((\3 + 54)) \4 ) ;"/e' $< \
	  > $(FLOORPLAN_FAULT_DIR)/wide.def
	@grep -m1 "^DIEAREA" $(FLOORPLAN_FAULT_DIR)/wide.def
	$(call floorplan_check,$(FLOORPLAN_FAULT_DIR)/wide.def,$(FLOORPLAN_FAULT_DIR),outline differs from the frozen)

# layout picture
PICTURE_RESOLUTION ?= 0.25

picture: $(PNR_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$(PNR_DIR)/$(DESIGN_NAME).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  PICTURE_AREA="$(PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
electrical: $(PNR_DIR)/electrical.odb
repair: $(PNR_DIR)/repair.odb
gds: $(PNR_DIR)/final.gds

# the route stage again from the clock-tree database with another router seed, in a folder of its own
ROUTE_TRIAL_SEED ?= 1
ROUTE_TRIAL_DIR = build/route_seed$(ROUTE_TRIAL_SEED)

route-trial: $(PNR_DIR)/cts.odb
	@rm -rf $(ROUTE_TRIAL_DIR) && mkdir -p $(ROUTE_TRIAL_DIR) && cp $< $(ROUTE_TRIAL_DIR)/cts.odb
	@status=0; $(MAKE) --no-print-directory route-trial-run || status=1; \
	echo "seed $(ROUTE_TRIAL_SEED): $$(grep -c '^violation type' $(ROUTE_TRIAL_DIR)/route_drc.rpt) router markers"; \
	grep -A1 '^violation type' $(ROUTE_TRIAL_DIR)/route_drc.rpt | paste - - | sed -E 's/ *bbox.*//' | sort | uniq -c; \
	exit $$status

route-trial-run:
	$(call run_layout,route,route,PNR_DIR=$(ROUTE_TRIAL_DIR) ROUTE_SEED=$(ROUTE_TRIAL_SEED),$(ROUTE_TRIAL_DIR))

# the electrical stage on a copy of the routed database with no round of repair allowed: where a pin is
# over a limit, as at the low-power part before the stage, it must stop
ELECTRICAL_FAULT_DIR = $(CHECKS_DIR)/electrical_fault

electrical-fault: $(PNR_DIR)/route.odb
	@rm -rf $(ELECTRICAL_FAULT_DIR) && mkdir -p $(ELECTRICAL_FAULT_DIR) && cp $< $(ELECTRICAL_FAULT_DIR)/route.odb
	@$(MAKE) --no-print-directory electrical-fault-run > /dev/null 2>&1; \
	log=$(ELECTRICAL_FAULT_DIR)/electrical.log; \
	grep -E "^limits: .*pins over a limit" $$log; \
	if grep -q "pins still over a limit after 0 rounds" $$log; then echo "electrical: FAIL ($$log)"; exit 1; \
	elif test -f $(ELECTRICAL_FAULT_DIR)/electrical.odb; then echo "electrical: PASS"; \
	else echo "electrical: stopped without a verdict ($$log)"; exit 2; fi

electrical-fault-run:
	$(call run_layout,electrical,electrical,PNR_DIR=$(ELECTRICAL_FAULT_DIR) ELECTRICAL_ROUNDS=0,$(ELECTRICAL_FAULT_DIR))

.PHONY: electrical-fault electrical-fault-run

# simulation
BENCH_PLUSARGS = $(TEST_DIR)/plusargs.txt

test:
	@mkdir -p $(TEST_DIR)
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" > $(BENCH_PLUSARGS)
	$(call simulate,$(TEST_DIR))

# directed tops of the bench for what the sign-off bench cannot hold, on the level's RTL: a lane count
# below four, and the core reset reaching the lanes at different times, as a reset tree spreads it
DIRECTED_DIR = $(TEST_DIR)/directed
DIRECTED_RUNS = slots2:niter_pfx_slots_tb:SLOTS=2 slots3:niter_pfx_slots_tb:SLOTS=3 reset_skew:niter_pfx_reset_skew_tb:

test-directed:
	@mkdir -p $(DIRECTED_DIR)
	@status=0; \
	for run in $(DIRECTED_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; top=$${rest%%:*}; parameters=$${rest#*:}; log=$(DIRECTED_DIR)/$$name.log; \
	  $(call simulate_top,$$log,$$top,$$parameters,$(RTL_FILES) $(filter-out %/niter_pfx_tb.sv,$(BENCH_FILES)) tb/$$top.sv); \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  $$name"; else echo "FAIL  $$name ($$log)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: test-directed

# the macro gate assertion of the lanes, in the register test on a copy of the RTL in GATE_RTL_DIR:
# FAIL when the assertion fires, PASS when the test passes without it
GATE_LOG = $(CHECKS_DIR)/gate/registers.log

gate-assertion:
	@mkdir -p $(dir $(GATE_LOG))
	@$(call simulate_run,$(GATE_LOG),$(addprefix $(GATE_RTL_DIR)/rtl/,$(notdir $(RTL_FILES))),+test=registers); \
	fired=$$(grep -c "$(ASSERTION_FAILED)" $(GATE_LOG)); \
	grep -m4 -A1 "$(ASSERTION_FAILED)" $(GATE_LOG); tail -1 $(GATE_LOG); \
	if [ $$fired -gt 0 ] && grep -A1 "$(ASSERTION_FAILED)" $(GATE_LOG) | grep -q "u_lane"; then \
	  echo "gate-assertion: FAIL ($$fired failures in the lanes, $(GATE_LOG))"; exit 1; \
	elif [ $$fired -eq 0 ] && [ "$$(tail -1 $(GATE_LOG))" = "BENCH PASS" ]; then echo "gate-assertion: PASS"; \
	else echo "gate-assertion: stopped without a verdict ($(GATE_LOG))"; exit 2; fi

# project checks
CHECKS_DIR = build/checks
CHECK_THREADS = 4
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS = $(wildcard tb/macros/*.sv)

# the kit models the regular threshold only, so the low and super-low cells get renamed copies
LVT_MODELS = $(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS_DIR)/cells_L/%,$(KIT_CELL_MODELS))
SLVT_MODELS = $(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS_DIR)/cells_SL/%,$(KIT_CELL_MODELS))
NETLIST_MODELS = $(KIT_CELL_MODELS) $(LVT_MODELS) $(SLVT_MODELS)

$(CHECKS_DIR)/cells_L/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells_SL/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1): log, $(2): first words of its passing last line
log_passed = case "$$(tail -1 $(1))" in "$(2)"*) true ;; *) false ;; esac

# scan shift: chain lengths and polarities traced from the netlist, then shifted through in the simulator
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CHAIN_COUNT := $(shell python3 -c "print(sum(int(count) for count in '$(SCAN_CHAINS)'.split()))")

# a level's own options of the trace, such as the list of the spare cells that a metal-only revision used
SCAN_TRACE_FLAGS =

# $(1): netlist, $(2): plusargs written, $(3): chain report written
trace_chains = python3 scripts/scan_trace.py $(1) --top $(DESIGN_NAME) --models $(NETLIST_MODELS) $(MACRO_MODELS) \
  --chains $(SCAN_CHAIN_COUNT) --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) --plusargs $(2) --report $(3) $(SCAN_TRACE_FLAGS)

# $(1): netlist, $(2): folder, $(3): plusargs of the expected lengths, traced from the netlist when empty,
# $(4): a line of the trace that the verdict of failure needs, for a bad input
define scan_check
@mkdir -p $(2)
@status=0; \
$(call trace_chains,$(1),$(2)/traced.txt,$(2)/chains.txt) > $(2)/trace.log || status=1; \
cat $(2)/trace.log; \
$(call simulate_check,$(2)/shift.log,scan_shift_tb,$(NETLIST_MODELS),$(MACRO_MODELS) $(1) scripts/scan_shift_tb.sv -f $(or $(3),$(2)/traced.txt)); \
grep -E "^chain [0-9]+: (FAIL|cycle)" $(2)/shift.log | head -40; \
tail -1 $(2)/shift.log; \
$(call log_passed,$(2)/shift.log,SCAN SHIFT PASS) || status=1; \
if [ $$status -eq 0 ]; then echo "check-scan: PASS"; \
elif [ -z "$(4)" ] || grep -q "$(4)" $(2)/trace.log; then echo "check-scan: FAIL ($(1), logs in $(2))"; exit 1; \
else echo "check-scan: failed, but not with '$(4)'"; exit 1; fi
endef

check-scan: $(SCAN_NETLIST) $(LVT_MODELS) $(SLVT_MODELS)
	$(call scan_check,$(SCAN_NETLIST),$(SCAN_DIR),)

# a copy of the netlist with one chain cut, shifted against the lengths of the intact netlist: must fail
SCAN_FAULT_DIR = $(CHECKS_DIR)/scan_fault
SCAN_FAULT_CHAIN = 7

check-scan-fault: $(SCAN_NETLIST) $(LVT_MODELS) $(SLVT_MODELS)
	@mkdir -p $(SCAN_FAULT_DIR)
	@$(call trace_chains,$<,$(SCAN_FAULT_DIR)/intact.txt,$(SCAN_FAULT_DIR)/intact_chains.txt) > $(SCAN_FAULT_DIR)/intact.log
	@python3 tests/cases/cut_scan_chain.py $< $(SCAN_FAULT_DIR)/intact_chains.txt $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_DIR)/cut.v
	$(call scan_check,$(SCAN_FAULT_DIR)/cut.v,$(SCAN_FAULT_DIR),$(SCAN_FAULT_DIR)/intact.txt)

# a copy of a netlist with spare flip-flops, in which one has its scan enable on scan_en: must fail
SCAN_SPARE_FAULT_DIR = $(CHECKS_DIR)/scan_spare_fault

check-scan-spare-fault: $(SCAN_NETLIST) $(LVT_MODELS) $(SLVT_MODELS)
	@mkdir -p $(SCAN_SPARE_FAULT_DIR)
	@python3 tests/cases/spare_on_scan_enable.py $< $(SCAN_SPARE_FAULT_DIR)/spare.v
	$(call scan_check,$(SCAN_SPARE_FAULT_DIR)/spare.v,$(SCAN_SPARE_FAULT_DIR),)

# reset from an unknown state: the RTL and the synthesized netlist
RESET_DIR = $(CHECKS_DIR)/reset_x
RESET_NETLISTS ?= $(NETLIST)

# $(1): folder, $(2): RTL files, $(3): netlists
define reset_check
@mkdir -p $(1)
@status=0; \
for design in rtl $(3); do \
  if [ $$design = rtl ]; then sources="$(2)"; log=$(1)/rtl.log; \
  else sources=$$design; log=$(1)/$$(basename $$design .v).log; fi; \
  $(call simulate_check,$$log,reset_x_tb,$(NETLIST_MODELS),$(MACRO_MODELS) $$sources scripts/reset_x_tb.sv); \
  grep -E " ns .*: .* is " $$log | head -20; \
  echo "$$design: $$(tail -1 $$log)"; \
  $(call log_passed,$$log,RESET X PASS) || status=1; \
done; \
if [ $$status -eq 0 ]; then echo "check-reset-x: PASS"; else echo "check-reset-x: FAIL (logs in $(1))"; exit 1; fi
endef

check-reset-x: $(RTL_FILES) $(RESET_NETLISTS) $(LVT_MODELS) $(SLVT_MODELS)
	$(call reset_check,$(RESET_DIR),$(RTL_FILES),$(RESET_NETLISTS))

# a copy of the RTL in which the tx_valid register has lost its reset: must fail
RESET_FAULT_DIR = $(CHECKS_DIR)/reset_x_fault
RESET_FAULT_PATCH = tests/cases/tx_valid_without_reset.patch

check-reset-x-fault: $(RTL_FILES) $(RESET_FAULT_PATCH) $(LVT_MODELS) $(SLVT_MODELS)
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)/rtl
	@cp $(RTL_FILES) $(RESET_FAULT_DIR)/rtl/
	@patch -s -d $(RESET_FAULT_DIR) -p1 < $(RESET_FAULT_PATCH) || { echo "$(RESET_FAULT_PATCH) no longer applies to rtl/"; exit 2; }
	$(call reset_check,$(RESET_FAULT_DIR),$(addprefix $(RESET_FAULT_DIR)/,$(RTL_FILES)),)

# utilization, threshold mix and the clock arrival at the port registers
TARGETS_DIR = $(CHECKS_DIR)/targets
TARGET_START_UTILIZATION = 56
START_UTILIZATION_TOLERANCE = 1
TARGET_SLVT_PERCENT = 28
PORT_SKEW_PERCENT = 5
PORT_SKEW_PS = 30
DECISION_MARGIN_PS = 71

# $(1): DEF, $(2): 1 to time the clocks, $(3): log
run_targets = TARGETS_DEF=$(1) TARGETS_CLOCKS=$(2) TARGETS_SPEF=$(basename $(3)).spef \
  TARGETS_NETLIST=$(NETLIST) TARGETS_THREADS=$(CHECK_THREADS) PORT_CLOCK=clk PORT_PATTERNS="$(WEST_PORTS) $(EAST_PORTS)" \
  TARGET_START_UTILIZATION=$(TARGET_START_UTILIZATION) START_UTILIZATION_TOLERANCE=$(START_UTILIZATION_TOLERANCE) \
  TARGET_SLVT_PERCENT=$(TARGET_SLVT_PERCENT) PORT_SKEW_PERCENT=$(PORT_SKEW_PERCENT) PORT_SKEW_PS=$(PORT_SKEW_PS) \
  DECISION_MARGIN_PS=$(DECISION_MARGIN_PS) \
  openroad -no_init -no_splash -exit scripts/targets.tcl > $(3) 2>&1; \
  grep -E "^(pass|FAIL|core|utilization|slow|fast|targets)" $(3); \
  $(call log_passed,$(3),targets PASS) || status=1

# $(1): folder, $(2): placed DEF, $(3): final DEF, either may be empty
define targets_check
@mkdir -p $(1)
@status=0; \
$(if $(2),echo "placed: $(2)"; $(call run_targets,$(2),0,$(1)/placed.log);) \
$(if $(3),echo "final: $(3)"; $(call run_targets,$(3),1,$(1)/final.log);) \
if [ $$status -eq 0 ]; then echo "check-targets: PASS"; else echo "check-targets: FAIL (logs in $(1))"; exit 1; fi
endef

check-targets: $(PNR_DIR)/place.def $(PNR_DIR)/final.def $(NETLIST)
	$(call targets_check,$(TARGETS_DIR),$(PNR_DIR)/place.def,$(PNR_DIR)/final.def)

# a copy of the placed DEF with half of the regular-threshold cells swapped to super-low: must fail
TARGETS_FAULT_DIR = $(CHECKS_DIR)/targets_fault

check-targets-fault: $(PNR_DIR)/place.def $(NETLIST)
	@mkdir -p $(TARGETS_FAULT_DIR)
	@SWAP_DEF=$< SWAP_COPY=$(TARGETS_FAULT_DIR)/slvt_heavy.def openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl \
	  > $(TARGETS_FAULT_DIR)/swap.log 2>&1 || { tail -5 $(TARGETS_FAULT_DIR)/swap.log; exit 2; }
	@grep swapped $(TARGETS_FAULT_DIR)/swap.log
	$(call targets_check,$(TARGETS_FAULT_DIR),$(TARGETS_FAULT_DIR)/slvt_heavy.def,)

checks: check-scan check-reset-x check-targets check-floorplan

# each check, given its bad input, must reach its own verdict of failure; a crash before it does not count
CHECK_FAULTS = check-scan-fault:check-scan check-reset-x-fault:check-reset-x check-targets-fault:check-targets check-floorplan-fault:check-floorplan \
  eco-check-wires-fault:eco-check-wires check-layouts-fault:check-layouts check-layouts-grade-fault:check-layouts check-layouts-lp-fault:check-layouts \
  grade-check-scan-spare-fault:check-scan lp-check-scan-spare-fault:check-scan lp-check-gate-fault:gate-assertion \
  lp-check-electrical-fault:electrical

check-faults:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for pair in $(CHECK_FAULTS); do \
	  target=$${pair%%:*}; check=$${pair#*:}; log=$(CHECKS_DIR)/$$target.log; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then echo "$$target: $$check passed on its bad input"; status=1; \
	  elif grep -q "^$$check: FAIL" $$log; then echo "$$target: $$check failed, as it must"; \
	  else echo "$$target: stopped before $$check reached a verdict ($$log)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: check-scan-spare-fault check-layouts check-layouts-fault check-layouts-grade-fault check-layouts-lp-fault check-floorplan-fault check-scan check-scan-fault check-reset-x check-reset-x-fault check-targets check-targets-fault checks check-faults

# power of a signed-off level: its split by sign-off's instance table and activity, and an estimate of
# the peak at line rate with the static drop at that power, all resting on the fakeram Liberty
POWER_LEVEL ?= frozen
POWER_DIR = build/power/$(POWER_LEVEL)
POWER_SIGNOFF ?= $(SIGNOFF_DIR)/$(DESIGN_NAME)
POWER_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
POWER_NETLIST ?= $(PNR_DIR)/final.v

# the workload's phase of minimum-size TLPs, from its first output beat to its last input beat
PEAK_START_NS = 20740.9
PEAK_STOP_NS = 21016.7

# four-DW requests with a PASID prefix and TPH, four to a beat, enable half the macros in a cycle
PEAK_CLOCKED_SHARE = 0.5

# those requests themselves, back to back, from a directed run that dumps its own window from the first
# output beat to the last input beat, with the macros as simulated
PEAK_REQUESTS_TOP = pasid_tph_peak_tb
PEAK_REQUESTS_FILES = $(filter-out %/niter_pfx_tb.sv,$(BENCH_FILES)) tests/cases/pasid_tph_peak_tb.sv
PEAK_REQUESTS_BEATS = 400

# the cells at TT, and the macro views of sign-off's power run, whose read data follow the clock
PEAK_LIBS = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(call corner_libs,TT)) \
  $(sort $(wildcard $(POWER_SIGNOFF)/power/macro*.lib))
IR_LAYER_RC = M8 8.44656e-3 M9 8.89465e-3
IR_VOLTS = 0.7

power-split:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_split.py $(POWER_SIGNOFF) --limits $(POWER_LIMITS) --tsv $(POWER_DIR)/macros.tsv \
	  --instance-power $(POWER_DIR)/workload_instances.tsv > $(POWER_DIR)/split.txt \
	  || { cat $(POWER_DIR)/split.txt; exit 1; }
	@sed -n '1,/difference/p' $(POWER_DIR)/split.txt; tail -2 $(POWER_DIR)/split.txt

# $(1): window dump, $(2): its scope, $(3): share of the macros clocked, or window, $(4): stem of the log and tables
define peak_power
@PEAK_LIBS="$(PEAK_LIBS)" PEAK_ODB=$(POWER_SIGNOFF)/layout/final.odb PEAK_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
  PEAK_SDC=$(FUNC_SDC) PEAK_VCD=$(1) PEAK_SCOPE=$(2) PEAK_LIMITS=$(POWER_LIMITS) \
  PEAK_CLOCKED_SHARE=$(3) PEAK_TSV=$(4)_macros.tsv PEAK_INSTANCES=$(4)_instances.tsv \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/peak_power.tcl > $(4)_power.log 2>&1 \
  || { tail -5 $(4)_power.log; exit 1; }
@grep -E "^(window|estimate)" $(4)_power.log
endef

# $(1): instance powers, $(2): stem of the logs and voltage files
define power_grid
@for net in VDD VSS; do \
  IR_ODB=$(POWER_SIGNOFF)/layout/final.odb IR_POWER=$(1) IR_NET=$$net IR_VOLTS=$(IR_VOLTS) IR_RC=$(RC_TCL) \
  IR_LAYER_RC="$(IR_LAYER_RC)" IR_VOLTAGE_FILE=$(2)_$$net.csv \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/peak_ir.tcl > $(2)_$$net.log 2>&1 \
    || { tail -5 $(2)_$$net.log; exit 1; }; \
  grep -E "^ir " $(2)_$$net.log; \
done
endef

power-peak: $(LVT_MODELS) $(SLVT_MODELS)
	@for file in $(POWER_NETLIST) $(POWER_SIGNOFF)/layout/final.odb $(POWER_SIGNOFF)/parasitics/TT.spef $(POWER_SIGNOFF)/report.json; do \
	  test -f $$file || { echo "no $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@$(call simulate_window,$(POWER_DIR)/window.log,$(POWER_NETLIST),+test=workload +dump_file=$(POWER_DIR)/window.vcd \
	  +dump_start_ns=$(PEAK_START_NS) +dump_stop_ns=$(PEAK_STOP_NS))
	@grep -E "^(ERROR|BENCH FAIL|DUMP WINDOW)" $(POWER_DIR)/window.log
	@if grep -q -E "^(ERROR|BENCH FAIL|DUMP WINDOW FAIL)" $(POWER_DIR)/window.log || ! grep -q "^DUMP WINDOW to" $(POWER_DIR)/window.log; then \
	  echo "power-peak: the window run failed ($(POWER_DIR)/window.log)"; exit 1; fi
	@echo "phase of minimum-size TLPs, with the macros at the share clocked in every cycle:"
	$(call peak_power,$(POWER_DIR)/window.vcd,$(BENCH_TOP)/dut,$(PEAK_CLOCKED_SHARE),$(POWER_DIR)/peak)
	@$(call simulate_directed,$(POWER_DIR)/requests_window.log,$(POWER_NETLIST),$(PEAK_REQUESTS_TOP),$(PEAK_REQUESTS_FILES) \
	  +beats=$(PEAK_REQUESTS_BEATS) +dump_file=$(POWER_DIR)/requests_window.vcd)
	@grep -E "^(ERROR|STIMULUS|DUMP WINDOW|window)" $(POWER_DIR)/requests_window.log
	@grep -q "^STIMULUS PASS" $(POWER_DIR)/requests_window.log \
	  || { echo "power-peak: the requests run failed ($(POWER_DIR)/requests_window.log)"; exit 1; }
	@echo "phase of four-DW requests with a PASID prefix and TPH, with the macros as simulated:"
	$(call peak_power,$(POWER_DIR)/requests_window.vcd,$(PEAK_REQUESTS_TOP)/dut,window,$(POWER_DIR)/requests)
	@python3 scripts/power_split.py $(POWER_SIGNOFF) --limits $(POWER_LIMITS) \
	  --instance-power $(POWER_DIR)/workload_instances.tsv > /dev/null
	@echo "drop at the workload's power, against sign-off's $$(python3 -c "import json; print(round(json.load(open('$(POWER_SIGNOFF)/report.json'))['figures']['ir_drop_pct'], 3))") %:"
	$(call power_grid,$(POWER_DIR)/workload_instances.tsv,$(POWER_DIR)/ir_workload)
	@echo "drop in the phase of minimum-size TLPs:"
	$(call power_grid,$(POWER_DIR)/peak_instances.tsv,$(POWER_DIR)/ir_peak)
	@echo "drop in the phase of requests with a PASID prefix and TPH:"
	$(call power_grid,$(POWER_DIR)/requests_instances.tsv,$(POWER_DIR)/ir_requests)
	@for stem in peak requests; do \
	  sed -n "s/^estimate peak total *\([0-9.]*\) mW$$/\1 $$stem/p" $(POWER_DIR)/$${stem}_power.log; \
	done | sort -g | tail -1 | while read total stem; do \
	  echo "peak estimate, the higher of the two phases: $$total mW, in the phase of $$(test $$stem = peak && echo minimum-size TLPs || echo requests)"; \
	  grep -h "^ir " $(POWER_DIR)/ir_$${stem}_VDD.log $(POWER_DIR)/ir_$${stem}_VSS.log; \
	done

.PHONY: power-split power-peak

# the ECO level
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
include eco/eco.mk

# the 1.5 GHz speed grade
include grade/grade.mk

# the low-power part
include lp/lp.mk

# every level rebuilds byte for byte: its routed DEF file against that of its last whole sign-off run
LAYOUT_SUMS = signoff/layouts.md5

# $(1): frozen DEF, $(2): ECO DEF, $(3): speed grade DEF, $(4): low-power DEF
define layouts_check
@status=0; \
for pair in $(DESIGN_NAME):$(1) $(DESIGN_NAME)_eco:$(2) $(DESIGN_NAME)_1500:$(3) $(DESIGN_NAME)_lp:$(4); do \
  level=$${pair%%:*}; def=$${pair#*:}; \
  want=$$(awk -v level=$$level '$$2 == level {print $$1}' $(LAYOUT_SUMS)); \
  got=$$(md5sum < $$def | cut -d' ' -f1); \
  if [ -n "$$want" ] && [ "$$got" = "$$want" ]; then echo "$$level: $$def $$got, as signed off"; \
  else echo "$$level: $$def $$got, signed off $${want:-unknown}"; status=1; fi; \
done; \
if [ $$status -eq 0 ]; then echo "check-layouts: PASS"; else echo "check-layouts: FAIL"; exit 1; fi
endef

check-layouts: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def grade lp
	$(call layouts_check,$(PNR_DIR)/final.def,$(ECO_PNR_DIR)/final.def,$(GRADE_PNR_DIR)/final.def,$(LP_PNR_DIR)/final.def)

# a copy of the frozen DEF, one of the speed grade's and one of the low-power part's, each with one cell moved
# a site to the east: each must fail
LAYOUTS_FAULT_DIR = $(CHECKS_DIR)/layouts_fault

check-layouts-fault: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def grade lp
	@mkdir -p $(LAYOUTS_FAULT_DIR)
	@python3 tests/cases/move_cell.py $(PNR_DIR)/final.def $(LAYOUTS_FAULT_DIR)/moved.def 54
	$(call layouts_check,$(LAYOUTS_FAULT_DIR)/moved.def,$(ECO_PNR_DIR)/final.def,$(GRADE_PNR_DIR)/final.def,$(LP_PNR_DIR)/final.def)

check-layouts-grade-fault: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def grade lp
	@mkdir -p $(LAYOUTS_FAULT_DIR)
	@python3 tests/cases/move_cell.py $(GRADE_PNR_DIR)/final.def $(LAYOUTS_FAULT_DIR)/moved_1500.def 54
	$(call layouts_check,$(PNR_DIR)/final.def,$(ECO_PNR_DIR)/final.def,$(LAYOUTS_FAULT_DIR)/moved_1500.def,$(LP_PNR_DIR)/final.def)

check-layouts-lp-fault: $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def grade lp
	@mkdir -p $(LAYOUTS_FAULT_DIR)
	@python3 tests/cases/move_cell.py $(LP_PNR_DIR)/final.def $(LAYOUTS_FAULT_DIR)/moved_lp.def 54
	$(call layouts_check,$(PNR_DIR)/final.def,$(ECO_PNR_DIR)/final.def,$(GRADE_PNR_DIR)/final.def,$(LAYOUTS_FAULT_DIR)/moved_lp.def)

# hand-off views, one session a corner
# their stamp, logs and run-time files stay beside them, so that the layout folder is only read
VIEWS_RUN = $(VIEWS_DIR)/run
$(shell mkdir -p $(VIEWS_RUN))
# the hand-off is the ECO database; VIEWS_LAYOUT=$(PNR_DIR) VIEWS_NAME=$(DESIGN_NAME) gives the frozen one's views
# every part keeps the cell name, so that it drops into the same place, and its files and
# libraries carry the level's name, so that a top holding two parts can tell which it loaded
VIEWS_LAYOUT ?= $(ECO_PNR_DIR)
VIEWS_NAME ?= $(DESIGN_NAME)_eco
VIEW_SETTINGS = VIEWS_DIR=$(VIEWS_DIR) VIEWS_RUN=$(VIEWS_RUN) VIEWS_DATABASE=$(VIEWS_LAYOUT)/final.odb VIEWS_NAME=$(VIEWS_NAME)

$(eval $(call stamp,views,$(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/final.gds flow/views.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) $(VIEW_SETTINGS),$(VIEWS_RUN)))

$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_RUN)/views.sum
	cp $(VIEWS_LAYOUT)/final.gds $(VIEWS_DIR)/$(VIEWS_NAME).gds
	$(call run_layout,views,func_slow,$(VIEW_SETTINGS) VIEW_MODE=func VIEW_CORNER=slow,$(VIEWS_RUN))
	$(call run_layout,views,func_fast,$(VIEW_SETTINGS) VIEW_MODE=func VIEW_CORNER=fast,$(VIEWS_RUN))
	$(call run_layout,views,shift_slow,$(VIEW_SETTINGS) VIEW_MODE=shift VIEW_CORNER=slow,$(VIEWS_RUN))
	$(call run_layout,views,shift_fast,$(VIEW_SETTINGS) VIEW_MODE=shift VIEW_CORNER=fast,$(VIEWS_RUN))

views: $(VIEWS_DIR)/$(VIEWS_NAME).lef

# sign-off
# each level in turn, the frozen one first: the whole sign-off and the project's checks, then the
# hand-off views of the ECO database, the comparison of the routed DEF files with those signed off,
# the speed grade's and the low-power part's sign-off, checks and views, the directed tops of the
# bench, and last each check on its bad input; fails at the end if any part failed.
# SIGNOFF_FLAGS passes flags to every run, such as --record, which writes runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(NETLIST)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN_NAME) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(DESIGN_NAME)_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-layouts || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	$(MAKE) test-directed || status=1; \
	$(MAKE) check-faults || status=1; \
	exit $$status

early: $(PNR_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_DIR)/early

eco-early: $(ECO_PNR_DIR)/final.def
	signoff run $(ECO_SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_DIR)/eco_early

# equivalence of the last netlist of the flow with the rtl
EQUIV_NETLIST ?= $(PNR_DIR)/final.v

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call prove_equal,$(EQUIV_NETLIST))

# continuous integration
tools-check:
	$(check_tools)

# the function checks on the sources of each level, and the flow to gds with the layout checks on its
# result, the ECO stage after the frozen layout; a miss fails unless signoff/pending lists it. the
# early runs judge the constraints (sdc, constrained, exceptions), so the layout runs leave them out
# the target check holds the frozen layout's R6 margin and port-register window on every rebuild
CI_SOURCE_CHECKS = lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS = placement,macros,grid,routing,slack
CI_ECO_SOURCE_CHECKS = lock,design,bench
CI_ECO_LAYOUT_CHECKS = frozen,placement,macros,grid,routing,slack
CI_JOBS = 4

ci: tools-check
	$(MAKE) --output-sync=target -j $(CI_JOBS) ci-source ci-layout ci-eco-source ci-eco-layout ci-grade-source ci-grade-layout \
    ci-lp-source ci-lp-layout ci-directed

ci-directed: test-directed

ci-source:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SOURCE_CHECKS) --out $(SIGNOFF_DIR)/ci_source

ci-layout: early check-floorplan check-targets equiv
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT_CHECKS) --out $(SIGNOFF_DIR)/ci_layout

ci-eco-source: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_SOURCE_CHECKS) --out $(SIGNOFF_DIR)/ci_eco_source

# the two layout runs each check routing in tiles side by side, and together they can run out of
# memory, so the ECO's waits for the frozen one's
ci-eco-layout: ci-layout eco-except-check eco-early eco-check-floorplan eco-equiv
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_ECO_LAYOUT_CHECKS) --out $(SIGNOFF_DIR)/ci_eco_layout

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(VIEWS_DIR) $(EQUIV_DIR) $(TEST_DIR) $(SIGNOFF_DIR) $(STAMPS) $(ECO_DIR)

FORCE:

.PHONY: synth floorplan place cts route electrical route-trial route-trial-run repair gds views signoff early eco-early check-floorplan picture equiv test
.PHONY: tools-check ci ci-directed ci-source ci-layout ci-eco-source ci-eco-layout clean FORCE
