# folders
A1_DIR = build/a1
A1_SOURCE = $(A1_DIR)/src
A1_STAMPS = $(A1_DIR)/stamps
A1_PNR_DIR = $(A1_DIR)/pnr
A1_SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1500_a1.toml
A1_SIGNOFF_OUT = $(SIGNOFF_DIR)/$(DESIGN_NAME)_1500_a1
$(shell mkdir -p $(A1_STAMPS))

# the speed grade's sources, then the revision's own patches, kept apart so that no released level takes them
A1_PATCHES = $(GRADE_PATCHES) $(sort $(wildcard a1/*.patch))

# each target of the level runs in a make of its own with the speed grade's settings and constraints; the
# revision has no layout flow of its own, so the flow's folder is one that nothing reads, and the checks,
# equivalence and views name the stage's results
A1_MAKE = $(MAKE) --no-print-directory LEVEL_CONFIG=grade/config.mk DESIGN_JSON=a1/design.json \
  STAMPS=$(A1_STAMPS) SYNTH_DIR=$(A1_DIR)/synth PNR_DIR=$(A1_DIR)/no_flow CHECKS_DIR=$(A1_DIR)/checks \
  EQUIV_NETLIST=$(A1_PNR_DIR)/final.v SCAN_NETLIST=$(A1_PNR_DIR)/final.v \
  TEST_DIR=$(A1_DIR)/test EQUIV_DIR=$(A1_DIR)/equiv VIEWS_DIR=$(A1_DIR)/views VIEWS_LAYOUT=$(A1_PNR_DIR) \
  VIEWS_NAME=$(DESIGN_NAME)_1500_a1 SIGNOFF_CONFIG=$(A1_SIGNOFF_CONFIG) SIGNOFF_DIR=$(SIGNOFF_DIR)/a1 \
  MACRO_MODELS="$(addprefix $(A1_SOURCE)/,$(MACRO_MODELS))" \
  RESET_NETLISTS="$(A1_DIR)/synth/$(DESIGN_NAME).v $(A1_PNR_DIR)/final.v" DECISION_MARGIN_PS=0

# patched copy of the sources
$(eval $(call stamp,a1_source,$(ECO_SOURCE_FILES) $(A1_PATCHES),$(A1_PATCHES),$(A1_STAMPS)))

$(A1_DIR)/source.sha: $(A1_STAMPS)/a1_source.sum
	@rm -rf $(A1_SOURCE) && mkdir -p $(A1_SOURCE)
	@cp -r rtl model tb $(A1_SOURCE)/
	@for patch in $(A1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(A1_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(A1_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)

$(A1_SOURCE)/%: $(A1_DIR)/source.sha ;

a1-source: $(A1_DIR)/source.sha

# synthesis of the revision's RTL with the speed grade's settings: the reference for equivalence, never laid out
a1-synth: a1-source
	$(A1_MAKE) synth

.PHONY: a1-source a1-synth

# the metal-only stage on the released speed grade's routed database (revision A0), which make rebuilds
# byte for byte: the connection plan, the cut of kept nets, the route of the changed and new nets on M2 to
# M5 with every other wire held, and the splice of their wires into A0's DEF
A0_DIR = $(GRADE_PNR_DIR)
A1_PLAN = $(A1_PNR_DIR)/revision.tcl
A1_SPARES = $(A1_PNR_DIR)/spares_used.tsv
A1_LIBERTY = $(filter %_RVT_TT_nldm_211120.lib.gz %_RVT_TT_nldm_220122.lib.gz %_RVT_TT_nldm_220123.lib,$(call corner_libs,TT))
A1_ROUTE_SETTINGS = REVISION_BOTTOM_LAYER=M2 REVISION_TOP_LAYER=M5
$(shell mkdir -p $(A1_PNR_DIR)/stamps)

# A0's routed files come from the speed grade's make; a make that builds the speed grade itself has its own rules
ifneq ($(PNR_DIR),$(GRADE_PNR_DIR))
$(A0_DIR)/final.v $(A0_DIR)/final.def $(A0_DIR)/final.gds: grade ;
endif

# A0's setup slack at the slow corner from each register that the revision may tap and into each read data
# register, which the plan weighs against the load of a tap's wire and the round trip of a read join
A1_TAP_SLACK = $(A1_PNR_DIR)/tap_slack.tsv
A1_TAP_REGISTERS = u_regs.g_count*.g_counter.increment* u_regs.access_wdata*
A1_READ_REGISTERS = u_regs.rdata*

$(A1_TAP_SLACK): $(A0_DIR)/final.def flow/revision_taps.tcl
	$(call run_layout,revision_taps,tap_slack,REVISION_START_DEF=$< REVISION_SDC=$(PNR_SDC_1500) \
	  REVISION_TAP_REGISTERS='$(A1_TAP_REGISTERS)' \
	  REVISION_READ_REGISTERS='$(A1_READ_REGISTERS)' REVISION_TAP_SLACK=$@,$(A1_PNR_DIR))
	@tail -1 $(A1_PNR_DIR)/tap_slack.log

$(eval $(call stamp,a1_plan,$(A0_DIR)/final.v $(A0_DIR)/final.def $(A1_TAP_SLACK) scripts/revision_plan.py,$(A1_LIBERTY),$(A1_PNR_DIR)/stamps))

$(A1_PLAN): $(A1_PNR_DIR)/stamps/a1_plan.sum
	python3 scripts/revision_plan.py $(A0_DIR)/final.v $(A0_DIR)/final.def --liberty $(A1_LIBERTY) --tap-slack $(A1_TAP_SLACK) \
	  --tcl $@ --spares $(A1_SPARES) --report $(A1_PNR_DIR)/revision_plan.txt > $(A1_PNR_DIR)/revision_plan.log \
	  || { tail -5 $(A1_PNR_DIR)/revision_plan.log; exit 1; }
	@grep -E "^(tap|grid groups|lane group|spares used)" $(A1_PNR_DIR)/revision_plan.txt

$(A1_SPARES): $(A1_PLAN) ;

$(A1_PNR_DIR)/cut.def: $(A1_PLAN) scripts/revision_def.py
	python3 scripts/revision_def.py cut $(A0_DIR)/final.def --plan $(A1_PLAN) --output $@

$(eval $(call stamp,a1_edit,$(A1_PNR_DIR)/cut.def $(A1_PLAN) flow/revision.tcl,$(LAYOUT_TOOL),$(A1_PNR_DIR)/stamps))

A1_REVISION_SETTINGS = REVISION_START_DEF=$(A1_PNR_DIR)/cut.def REVISION_PLAN=$(A1_PLAN) REVISION_EDITED_DEF=$(A1_PNR_DIR)/edited.def

$(A1_PNR_DIR)/edited.def: $(A1_PNR_DIR)/stamps/a1_edit.sum
	$(call run_layout,revision,revision_edit,$(A1_REVISION_SETTINGS),$(A1_PNR_DIR))
	@grep -E "^plan applied" $(A1_PNR_DIR)/revision_edit.log

# shift hold at the fast corner on every spliced scan input, from the placement, before the route
$(A1_PNR_DIR)/shift_hold.log: $(A1_PNR_DIR)/edited.def flow/revision_hold.tcl
	$(call run_layout,revision_hold,shift_hold_run,REVISION_EDITED_DEF=$< REVISION_NET_PATTERN='a1_blocked*' \
	  PNR_SHIFT_SDC=flow/$(DESIGN_NAME)_1500_shift.sdc,$(A1_PNR_DIR))
	@grep -E "^(worst shift hold|shift hold)" $(A1_PNR_DIR)/shift_hold_run.log
	@if [ "$$(tail -1 $(A1_PNR_DIR)/shift_hold_run.log)" = "shift hold: pass" ]; then cp $(A1_PNR_DIR)/shift_hold_run.log $@; \
	else echo "shift hold misses at a splice ($(A1_PNR_DIR)/shift_hold_run.log)"; exit 1; fi

# the router's rule check of A0 over the same area, against which each pass's markers are counted
$(A1_PNR_DIR)/a0_check.rpt: $(A1_PLAN) $(A0_DIR)/final.def flow/revision_check.tcl
	$(call run_layout,revision_check,a0_check,REVISION_CHECK_DEF=$(A0_DIR)/final.def REVISION_CHECK_REPORT=$@ REVISION_PLAN=$(A1_PLAN),$(A1_PNR_DIR))

# the route, then the router's check of the spliced DEF; a marker on a new or changed net becomes a blockage
# of the next pass, at most A1_ROUTE_PASSES passes, and the stage fails if one is left
A1_ROUTE_PASSES = 4

$(eval $(call stamp,a1_route,$(A1_PNR_DIR)/edited.def $(A1_PNR_DIR)/shift_hold.log $(A1_PNR_DIR)/a0_check.rpt flow/revision.tcl flow/revision_check.tcl scripts/revision_def.py,$(LAYOUT_TOOL) $(PNR_THREADS) $(A1_ROUTE_SETTINGS) $(A1_ROUTE_PASSES),$(A1_PNR_DIR)/stamps))

$(A1_PNR_DIR)/final.def: $(A1_PNR_DIR)/stamps/a1_route.sum
	@rm -f $(A1_PNR_DIR)/blockages_*.txt $(A1_PNR_DIR)/route_pass.log && touch $(A1_PNR_DIR)/blockages_0.txt
	@for pass in $$(seq 1 $(A1_ROUTE_PASSES)); do \
	  previous=$(A1_PNR_DIR)/blockages_$$((pass - 1)).txt; \
	  $(A1_ROUTE_SETTINGS) $(A1_REVISION_SETTINGS) REVISION_BLOCKAGES=$$previous REVISION_ROUTED_DEF=$(A1_PNR_DIR)/routed.def \
	    REVISION_DRC_REPORT=$(A1_PNR_DIR)/revision_drc.rpt $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS) \
	    -log $(A1_PNR_DIR)/revision_route_$$pass.log flow/revision.tcl > /dev/null \
	    || { tail -5 $(A1_PNR_DIR)/revision_route_$$pass.log; exit 1; }; \
	  python3 scripts/revision_def.py splice $(A1_PNR_DIR)/cut.def --plan $(A1_PLAN) --edited $(A1_PNR_DIR)/edited.def \
	    --routed $(A1_PNR_DIR)/routed.def --output $@.pass --start $(A0_DIR)/final.def \
	    --lengths $(A1_PNR_DIR)/revision_wires.tsv || exit 1; \
	  REVISION_CHECK_DEF=$@.pass REVISION_CHECK_REPORT=$(A1_PNR_DIR)/check_$$pass.rpt REVISION_PLAN=$(A1_PLAN) \
	    $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(A1_PNR_DIR)/check_$$pass.log \
	    flow/revision_check.tcl > /dev/null || { tail -5 $(A1_PNR_DIR)/check_$$pass.log; exit 1; }; \
	  python3 scripts/revision_def.py blockages $(A1_PNR_DIR)/check_$$pass.rpt --start-report $(A1_PNR_DIR)/a0_check.rpt \
	    --plan $(A1_PLAN) --previous $$previous --output $(A1_PNR_DIR)/blockages_$$pass.txt \
	    > $(A1_PNR_DIR)/markers_$$pass.txt || exit 1; \
	  echo "pass $$pass: $$(cat $(A1_PNR_DIR)/markers_$$pass.txt)" | tee -a $(A1_PNR_DIR)/route_pass.log; \
	  if grep -q ", 0 of them" $(A1_PNR_DIR)/markers_$$pass.txt; then mv $@.pass $@; exit 0; fi; \
	done; \
	echo "the router's markers on new wires remain after $(A1_ROUTE_PASSES) passes ($(A1_PNR_DIR)/route_pass.log)"; exit 1

$(A1_PNR_DIR)/final.odb: $(A1_PNR_DIR)/final.def flow/revision_finish.tcl
	$(call run_layout,revision_finish,revision_finish,REVISION_FINAL_DEF=$< REVISION_FINAL_ODB=$@ REVISION_FINAL_NETLIST=$(A1_PNR_DIR)/final.v,$(A1_PNR_DIR))

$(A1_PNR_DIR)/final.v: $(A1_PNR_DIR)/final.odb ;

$(A1_PNR_DIR)/final.gds: $(A1_PNR_DIR)/final.def scripts/merge_gds.py
	MERGE_DEF=$< MERGE_GDS=$@ $(PYTHON_EXE) scripts/merge_gds.py

a1: grade a1-synth $(A1_PNR_DIR)/final.gds $(A1_PNR_DIR)/final.v

.PHONY: a1

# the masks: merged and flat, the held ones must equal A0's drawn masks
A1_HELD_MASKS = M1 V5 M6 V6 M7 V7 M8 V8 M9
A1_MASK_DIR = $(A1_DIR)/checks/masks

# $(1): final GDS, $(2): log
define mask_check
@mkdir -p $(A1_MASK_DIR)
@MASK_START=$(A0_DIR)/final.gds MASK_FINAL=$(1) MASK_HELD="$(A1_HELD_MASKS)" MASK_THREADS=$(CHECK_THREADS) \
  $(PYTHON_EXE) scripts/mask_compare.py > $(2) 2>&1; \
grep -E "^mask" $(2); \
case "$$(tail -1 $(2))" in \
  "mask check: pass") echo "a1-check-masks: PASS" ;; \
  "mask check: "*" held masks changed") echo "a1-check-masks: FAIL ($(2))"; exit 1 ;; \
  *) echo "a1-check-masks: stopped without a verdict ($(2))"; exit 2 ;; \
esac
endef

a1-check-masks: $(A1_PNR_DIR)/final.gds
	$(call mask_check,$<,$(A1_MASK_DIR)/masks.log)

# a copy of the revision's GDS with one rectangle more on M1: must fail
a1-check-masks-fault: $(A1_PNR_DIR)/final.gds
	@mkdir -p $(A1_MASK_DIR)
	@$(PYTHON_EXE) tests/cases/add_m1_shape.py $< $(A1_MASK_DIR)/m1_shape.gds
	$(call mask_check,$(A1_MASK_DIR)/m1_shape.gds,$(A1_MASK_DIR)/masks_fault.log)

# the project's checks at the level: scan through the chains with the used spares on them, reset from
# an unknown state, the targets of the routed layout and the floorplan, each reading the list of used spares
A1_CHECKS_DIR = $(A1_DIR)/checks
A1_MACRO_MODELS := $(addprefix $(A1_SOURCE)/,$(MACRO_MODELS))

# the used spare flip-flops join chains of their own clock leaves, so chains may grow by up to their number
A1_CHAIN_SPREAD = $(shell awk -F'\t' 'NR > 1 && $$3 ~ /^SDFH/ {count++} END {print count + 1}' $(A1_SPARES))

# the scan and floorplan checks run in this make, as at the ECO level: a make with PNR_DIR on the revision's
# folder takes the layout stages' rules for its final database and would lay out the revision's synthesis
a1-check-scan: private MACRO_MODELS = $(A1_MACRO_MODELS)
a1-check-scan: private SCAN_TRACE_FLAGS = --spares-used $(A1_SPARES)
a1-check-scan: a1 $(LVT_MODELS) $(SLVT_MODELS)
	$(call scan_check,$(A1_PNR_DIR)/final.v,$(A1_CHECKS_DIR)/scan,)

a1-check-reset-x: a1
	$(A1_MAKE) check-reset-x

# the starting utilization is the speed grade's synthesis, which the revision lays out
a1-check-targets: a1
	$(A1_MAKE) NETLIST=$(GRADE_DIR)/synth/$(DESIGN_NAME).v a1-targets-run

a1-targets-run:
	$(call targets_check,$(TARGETS_DIR),,$(A1_PNR_DIR)/final.def)

# the synthesized area of the utilization line is the speed grade's, which the revision keeps
a1-check-floorplan: private export SPARES_USED = $(A1_SPARES)
a1-check-floorplan: private export PNR_NETLIST = $(GRADE_DIR)/synth/$(DESIGN_NAME).v
a1-check-floorplan: private CHAIN_SPREAD = $(A1_CHAIN_SPREAD)
a1-check-floorplan: a1
	$(call floorplan_check,$(A1_PNR_DIR)/final.def,$(A1_CHECKS_DIR)/floorplan,)

# copies of the revision in which a chain goes around the first used spare flip-flop, the list leaves it
# out, or its scan enable is back on its group's tie: each check must fail on each with its own line
A1_SPARE_FAULT_DIR = $(A1_CHECKS_DIR)/spare_fault
A1_SCAN_SPARE_FAULTS = $(foreach fault,bypass unlisted tied,a1-check-scan-spare-$(fault)-fault)
A1_FLOORPLAN_SPARE_FAULTS = $(foreach fault,bypass unlisted tied,a1-check-floorplan-spare-$(fault)-fault)

$(A1_SCAN_SPARE_FAULTS): private MACRO_MODELS = $(A1_MACRO_MODELS)
$(A1_SCAN_SPARE_FAULTS): private SCAN_TRACE_FLAGS = --spares-used $(A1_SPARES)
a1-check-scan-spare-unlisted-fault: private SCAN_TRACE_FLAGS = --spares-used $(A1_SPARE_FAULT_DIR)/scan_unlisted/spares_used.tsv
$(A1_FLOORPLAN_SPARE_FAULTS): private export SPARES_USED = $(A1_SPARES)
a1-check-floorplan-spare-unlisted-fault: private export SPARES_USED = $(A1_SPARE_FAULT_DIR)/floorplan_unlisted/spares_used.tsv
$(A1_FLOORPLAN_SPARE_FAULTS): private export PNR_NETLIST = $(GRADE_DIR)/synth/$(DESIGN_NAME).v
$(A1_FLOORPLAN_SPARE_FAULTS): private CHAIN_SPREAD = $(A1_CHAIN_SPREAD)

a1-check-scan-spare-bypass-fault: a1 $(LVT_MODELS) $(SLVT_MODELS)
	@mkdir -p $(A1_SPARE_FAULT_DIR)/scan_bypass
	@python3 tests/cases/spare_fault.py bypass $(A1_SPARES) $(A1_PNR_DIR)/final.v $(A1_SPARE_FAULT_DIR)/scan_bypass/bypassed.v
	$(call scan_check,$(A1_SPARE_FAULT_DIR)/scan_bypass/bypassed.v,$(A1_SPARE_FAULT_DIR)/scan_bypass,,used spare on no chain)

a1-check-scan-spare-unlisted-fault: a1 $(LVT_MODELS) $(SLVT_MODELS)
	@mkdir -p $(A1_SPARE_FAULT_DIR)/scan_unlisted
	@python3 tests/cases/spare_fault.py unlist $(A1_SPARES) $(A1_SPARE_FAULT_DIR)/scan_unlisted/spares_used.tsv
	$(call scan_check,$(A1_PNR_DIR)/final.v,$(A1_SPARE_FAULT_DIR)/scan_unlisted,,unused spare on chain)

a1-check-scan-spare-tied-fault: a1 $(LVT_MODELS) $(SLVT_MODELS)
	@mkdir -p $(A1_SPARE_FAULT_DIR)/scan_tied
	@python3 tests/cases/spare_fault.py tie $(A1_SPARES) $(A1_PNR_DIR)/final.v $(A1_SPARE_FAULT_DIR)/scan_tied/tied.v
	$(call scan_check,$(A1_SPARE_FAULT_DIR)/scan_tied/tied.v,$(A1_SPARE_FAULT_DIR)/scan_tied,,used spare with its scan enable tied low)

a1-check-floorplan-spare-bypass-fault: a1
	@mkdir -p $(A1_SPARE_FAULT_DIR)/floorplan_bypass
	@python3 tests/cases/spare_fault.py bypass $(A1_SPARES) $(A1_PNR_DIR)/final.def $(A1_SPARE_FAULT_DIR)/floorplan_bypass/bypassed.def
	$(call floorplan_check,$(A1_SPARE_FAULT_DIR)/floorplan_bypass/bypassed.def,$(A1_SPARE_FAULT_DIR)/floorplan_bypass,used spare .* is in no chain)

a1-check-floorplan-spare-unlisted-fault: a1
	@mkdir -p $(A1_SPARE_FAULT_DIR)/floorplan_unlisted
	@python3 tests/cases/spare_fault.py unlist $(A1_SPARES) $(A1_SPARE_FAULT_DIR)/floorplan_unlisted/spares_used.tsv
	$(call floorplan_check,$(A1_PNR_DIR)/final.def,$(A1_SPARE_FAULT_DIR)/floorplan_unlisted,chain .* passes the unused spare)

a1-check-floorplan-spare-tied-fault: a1
	@mkdir -p $(A1_SPARE_FAULT_DIR)/floorplan_tied
	@python3 tests/cases/spare_fault.py tie $(A1_SPARES) $(A1_PNR_DIR)/final.def $(A1_SPARE_FAULT_DIR)/floorplan_tied/tied.def
	$(call floorplan_check,$(A1_SPARE_FAULT_DIR)/floorplan_tied/tied.def,$(A1_SPARE_FAULT_DIR)/floorplan_tied,scan enable of the used spare .* is tied low)

a1-checks: a1-check-scan a1-check-reset-x a1-check-targets a1-check-floorplan a1-check-masks

# the equivalence checker's search is guided by the stages of the revision's synthesis, in which each BLOCKED
# register names the spare flip-flop that holds it
A1_EQUIV_HINTS = $(A1_DIR)/equiv_hints

$(A1_EQUIV_HINTS)/ladder.txt: $(A1_SPARES) $(A1_PNR_DIR)/final.v tools/spare_ladder.py | a1-synth
	python3 tools/spare_ladder.py $(A1_SPARES) $(A1_PNR_DIR)/final.v $(A1_DIR)/synth/stages $(A1_EQUIV_HINTS)

a1-equiv: a1 $(A1_EQUIV_HINTS)/ladder.txt
	$(A1_MAKE) EQUIV_HINTS=$(A1_EQUIV_HINTS) equiv

# a copy of the routed netlist in which two BLOCKED registers trade their data inputs: must not prove equal
A1_EQUIV_FAULT_DIR = $(A1_DIR)/equiv_fault

a1-equiv-fault: a1 $(A1_EQUIV_HINTS)/ladder.txt
	@mkdir -p $(A1_EQUIV_FAULT_DIR)
	@first=$$(awk -F'\t' '$$4 ~ /^BLOCKED [0-9]+ register/ {print $$2}' $(A1_SPARES) | sed -n 1p); \
	second=$$(awk -F'\t' '$$4 ~ /^BLOCKED [0-9]+ register/ {print $$2}' $(A1_SPARES) | sed -n 2p); \
	python3 tests/cases/swap_spare_inputs.py $(A1_PNR_DIR)/final.v $(A1_EQUIV_FAULT_DIR)/swapped.v $$first $$second; \
	if $(A1_MAKE) EQUIV_HINTS=$(A1_EQUIV_HINTS) EQUIV_DIR=$(A1_DIR)/equiv_swapped EQUIV_NETLIST=$(A1_EQUIV_FAULT_DIR)/swapped.v \
	  EQUIV_WALL_S=$(A1_EQUIV_FAULT_WALL_S) equiv > $(A1_EQUIV_FAULT_DIR)/equiv.log 2>&1; then \
	  echo "a1-equiv-fault: FAIL, $$first and $$second with swapped data inputs were proved equal"; exit 1; \
	else echo "a1-equiv-fault: pass, $$first and $$second with swapped data inputs are not proved equal"; fi

a1-views: a1
	$(A1_MAKE) views

# the layout with the wires of the changed and new nets alone
a1-picture: a1
	python3 scripts/revision_def.py picture $(A1_PNR_DIR)/final.def --plan $(A1_PLAN) --output $(A1_PNR_DIR)/changed_wires.def
	PICTURE_DEF=$(A1_PNR_DIR)/changed_wires.def PICTURE_PNG=$(A1_PNR_DIR)/$(DESIGN_NAME)_1500_a1.png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

a1-signoff: a1
	@status=0; \
	signoff run $(A1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(A1_SIGNOFF_OUT) || status=1; \
	$(MAKE) a1-checks || status=1; \
	$(MAKE) a1-equiv || status=1; \
	$(MAKE) a1-views || status=1; \
	exit $$status

A1_EQUIV_FAULT_WALL_S = 1500

.PHONY: $(A1_SCAN_SPARE_FAULTS) $(A1_FLOORPLAN_SPARE_FAULTS) a1-equiv-fault
.PHONY: a1-check-masks a1-check-masks-fault a1-check-scan a1-check-reset-x a1-check-targets a1-targets-run a1-check-floorplan a1-checks a1-equiv a1-views a1-picture a1-signoff

# timing figures of the signed-off revision at each corner, its new paths and the counters' adder among them
A1_FIGURES_DIR = $(A1_DIR)/figures

a1-figures:
	@mkdir -p $(A1_FIGURES_DIR)
	@for corner in SS TT FF; do \
	  script=$(A1_SIGNOFF_OUT)/timing/func/$$corner/sta.tcl; \
	  test -f $$script || { echo "no sign-off timing run at $$corner ($$script)"; exit 1; }; \
	  FIGURES_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$script | tr -d '"')" \
	  FIGURES_ODB=$(A1_SIGNOFF_OUT)/layout/final.odb FIGURES_SPEF=$(A1_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  FIGURES_SDC=$(PNR_SDC_1500) FIGURES_CORNER=$$corner FIGURES_PATHS=100 FIGURES_THREADS=$(CHECK_THREADS) \
	  FIGURES_DECISION='g_lane*.u_lane.decision6*' FIGURES_LOOKUP='g_lane*.u_lane.*' \
	  FIGURES_REVISION='a1_blocked*' FIGURES_REVISION_STROBE='a1_status_clear*' \
	  FIGURES_REVISION_SELECT='a1_status_select*' FIGURES_REVISION_ADDER='u_regs.g_count*.g_counter.value*' \
	  FIGURES_TSV=$(A1_FIGURES_DIR)/spread_$$corner.tsv \
	  openroad -no_init -exit scripts/timing_figures.tcl > $(A1_FIGURES_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(A1_FIGURES_DIR)/$$corner.log; exit 1; }; \
	  grep -E "^(corner|insertion|decision|sram|revision|worst)" $(A1_FIGURES_DIR)/$$corner.log; \
	done

.PHONY: a1-figures

# continuous integration: the function checks on the revision's sources, and the stage on the speed grade's
# rebuilt layout with the layout checks, the frozen base layers, pins and held masks among them; the layout
# run waits for the low-power part's, since two routing checks side by side can run out of memory
CI_A1_LAYOUT_CHECKS = frozen,placement,macros,grid,routing,slack

ci-a1-source: a1-source
	signoff run $(A1_SIGNOFF_CONFIG) --only $(CI_ECO_SOURCE_CHECKS) --out $(SIGNOFF_DIR)/ci_a1_source

ci-a1-layout: ci-lp-layout a1
	$(MAKE) a1-check-floorplan a1-check-masks
	$(MAKE) a1-equiv
	signoff run $(A1_SIGNOFF_CONFIG) --early $(A1_PNR_DIR)/final.def --out $(SIGNOFF_DIR)/a1_early
	signoff run $(A1_SIGNOFF_CONFIG) --only $(CI_A1_LAYOUT_CHECKS) --out $(SIGNOFF_DIR)/ci_a1_layout

.PHONY: ci-a1-source ci-a1-layout
