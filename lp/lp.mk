# folders
LP_DIR = build/lp
LP_SOURCE = $(LP_DIR)/src
LP_STAMPS = $(LP_DIR)/stamps
LP_PNR_DIR = $(LP_DIR)/pnr
LP_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_lp.toml
LP_SIGNOFF_OUT = $(SIGNOFF_DIR)/$(DESIGN_NAME)_lp
$(shell mkdir -p $(LP_STAMPS))

# the ECO's sources, then the macro clock gates
LP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard lp/*.patch))

# each target of the level runs in a make of its own, with the level's design, settings and
# folders in place of the frozen level's; the constraints are the ECO level's
LP_MAKE = $(MAKE) --no-print-directory LEVEL_CONFIG=lp/config.mk DESIGN_JSON=lp/design.json \
  STAMPS=$(LP_STAMPS) SYNTH_DIR=$(LP_DIR)/synth PNR_DIR=$(LP_PNR_DIR) CHECKS_DIR=$(LP_DIR)/checks \
  TEST_DIR=$(LP_DIR)/test EQUIV_DIR=$(LP_DIR)/equiv VIEWS_DIR=$(LP_DIR)/views VIEWS_LAYOUT=$(LP_PNR_DIR) \
  VIEWS_NAME=$(DESIGN_NAME)_lp SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) SIGNOFF_DIR=$(SIGNOFF_DIR)/lp \
  MACRO_MODELS="$(addprefix $(LP_SOURCE)/,$(MACRO_MODELS))" \
  RESET_NETLISTS="$(LP_DIR)/synth/$(DESIGN_NAME).v $(LP_PNR_DIR)/final.v" DECISION_MARGIN_PS=0

# patched copy of the sources
$(eval $(call stamp,lp_source,$(ECO_SOURCE_FILES) $(LP_PATCHES),$(LP_PATCHES),$(LP_STAMPS)))

$(LP_DIR)/source.sha: $(LP_STAMPS)/lp_source.sum
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	@cp -r rtl model tb $(LP_SOURCE)/
	@for patch in $(LP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(LP_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)

$(LP_SOURCE)/%: $(LP_DIR)/source.sha ;

lp-source: $(LP_DIR)/source.sha

# synthesis and layout at 709 ps
lp-synth: lp-source
	$(LP_MAKE) synth

lp-place: lp-source
	$(LP_MAKE) place

lp-cts: lp-source
	$(LP_MAKE) cts

lp-route: lp-source
	$(LP_MAKE) route

lp: lp-source
	$(LP_MAKE) gds $(LP_PNR_DIR)/final.def $(LP_PNR_DIR)/final.v

lp-picture: lp-source
	$(LP_MAKE) picture

# the bench at RTL in the simulator, every run of the level, with the gate assertion of each lane
lp-test: lp-source
	$(LP_MAKE) test test-directed

# a copy of the level's RTL in which the function banks' gate register has lost its input: the
# gate assertion must fire in the register test
LP_GATE_FAULT_DIR = $(LP_DIR)/checks/gate_fault
LP_GATE_FAULT_PATCH = tests/cases/gate_enable_cut.patch

lp-check-gate-fault: lp-source
	@rm -rf $(LP_GATE_FAULT_DIR) && mkdir -p $(LP_GATE_FAULT_DIR)
	@cp -r $(LP_SOURCE)/rtl $(LP_GATE_FAULT_DIR)/
	@patch -s -d $(LP_GATE_FAULT_DIR) -p1 < $(LP_GATE_FAULT_PATCH) || { echo "$(LP_GATE_FAULT_PATCH) no longer applies"; exit 2; }
	@$(LP_MAKE) gate-assertion GATE_RTL_DIR=$(LP_GATE_FAULT_DIR) GATE_LOG=$(LP_GATE_FAULT_DIR)/registers.log

# the project's checks, equivalence and the hand-off views of the level
lp-checks: lp-source
	$(LP_MAKE) checks

lp-check-scan-spare-fault: lp-source
	$(LP_MAKE) check-scan-spare-fault

# the electrical stage on a copy of the level's routed database with no repair allowed: must stop on the
# pins over a limit
lp-check-electrical-fault: lp-source
	$(LP_MAKE) electrical-fault

lp-equiv: lp-source
	$(LP_MAKE) equiv

lp-views: lp-source
	$(LP_MAKE) views

lp-early: lp-source
	$(LP_MAKE) early

lp-signoff: lp
	@status=0; \
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) || status=1; \
	$(MAKE) lp-test || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) lp-equiv || status=1; \
	$(MAKE) lp-views || status=1; \
	exit $$status

# timing figures of the signed-off layout at each corner, with the gate-enable registers
LP_FIGURES_DIR = $(LP_DIR)/figures

lp-figures:
	@mkdir -p $(LP_FIGURES_DIR)
	@for corner in SS TT FF; do \
	  script=$(LP_SIGNOFF_OUT)/timing/func/$$corner/sta.tcl; \
	  test -f $$script || { echo "no sign-off timing run at $$corner ($$script)"; exit 1; }; \
	  FIGURES_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$script | tr -d '"')" \
	  FIGURES_ODB=$(LP_SIGNOFF_OUT)/layout/final.odb FIGURES_SPEF=$(LP_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  FIGURES_SDC=$(PNR_SDC) FIGURES_CORNER=$$corner FIGURES_PATHS=100 FIGURES_THREADS=$(CHECK_THREADS) \
	  FIGURES_DECISION='g_lane*.u_lane.decision6*' FIGURES_LOOKUP='g_lane*.u_lane.*' \
	  FIGURES_GATES='g_lane*.u_lane.*_gate*' FIGURES_GATE_ENABLES='g_lane*.u_sram.u_gate.u_icg/ENA' FIGURES_TSV=$(LP_FIGURES_DIR)/spread_$$corner.tsv \
	  openroad -no_init -exit scripts/timing_figures.tcl > $(LP_FIGURES_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(LP_FIGURES_DIR)/$$corner.log; exit 1; }; \
	  grep -E "^(corner|insertion|decision|sram|gate|worst|spread)" $(LP_FIGURES_DIR)/$$corner.log; \
	done

# power split of the signed-off layout, and the estimate of the peak at line rate with its static drop
lp-power-split lp-power-peak: lp-%: lp-source
	$(LP_MAKE) POWER_LEVEL=lp POWER_SIGNOFF=$(LP_SIGNOFF_OUT) POWER_LIMITS=signoff/$(DESIGN_NAME)_lp.limits.toml \
	  POWER_NETLIST=$(LP_PNR_DIR)/final.v $*

.PHONY: lp-power-split lp-power-peak

# continuous integration: the function checks on the level's sources, the gate assertion's bad
# input, and its flow to gds with the layout checks, after the speed grade's layout runs
CI_LP_LAYOUT_CHECKS = frozen,placement,macros,grid,routing,slack

ci-lp-source: lp-source
	signoff run $(LP_SIGNOFF_CONFIG) --only $(CI_ECO_SOURCE_CHECKS) --out $(SIGNOFF_DIR)/ci_lp_source

ci-lp-layout: ci-grade-layout lp
	$(LP_MAKE) CI_LAYOUT_CHECKS=$(CI_LP_LAYOUT_CHECKS) ci-layout

.PHONY: lp-source lp-synth lp-place lp-cts lp-route lp lp-picture lp-test lp-check-gate-fault lp-checks lp-check-scan-spare-fault lp-check-electrical-fault
.PHONY: lp-equiv lp-views lp-early lp-signoff lp-figures ci-lp-source ci-lp-layout
