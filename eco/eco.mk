# folders
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_MACRO_MODELS := $(addprefix $(ECO_SOURCE)/,$(MACRO_MODELS))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_STAMPS = $(ECO_DIR)/stamps
$(shell mkdir -p $(ECO_STAMPS))

# the frozen design the change starts from
ECO_START ?= $(PNR_DIR)/final.odb
ECO_FROZEN_NETLIST ?= $(NETLIST)

# registers whose next state the patch changes; new registers are found by name
ECO_REGISTERS = g_lane*.u_lane.decision6* u_regs.rdata*
ECO_SPARE_DISTANCE = 15
ECO_THREADS = 4

# the decision registers kept 71 ps for the block term that the change adds, so they are
# repaired and checked against the specification's uncertainty alone
ECO_DECISION_UNCERTAINTY = 21
ECO_DECISION_MARGIN_PS = 0

# patched copy of the sources
ECO_SOURCE_FILES = $(shell find rtl model tb -type f 2>/dev/null | sort)

$(eval $(call stamp,eco_source,$(ECO_SOURCE_FILES) $(ECO_PATCHES),$(ECO_PATCHES),$(ECO_STAMPS)))

$(ECO_DIR)/source.sha: $(ECO_STAMPS)/eco_source.sum
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SOURCE) && find rtl model tb -type f | sort | xargs sha256sum > $(abspath $@)

$(ECO_RTL_FILES) $(ECO_MACRO_MODELS): $(ECO_DIR)/source.sha ;

eco-source: $(ECO_DIR)/source.sha

# synthesis of the patched RTL
$(eval $(call stamp,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(strip $(SYNTH_SETTINGS)),$(ECO_STAMPS)))

$(ECO_NETLIST): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMPS)/eco_synth.sum
	$(synthesize)

eco-synth: $(ECO_NETLIST)

# cones of the changed and new registers, as a patch of the database
ECO_PATCH = $(ECO_DIR)/cones.txt
ECO_CONE_SETTINGS = $(ECO_REGISTERS) $(CELL_LEFS) $(MACRO_LEFS)

$(eval $(call stamp,eco_cones,$(ECO_FROZEN_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_CONE_SETTINGS),$(ECO_STAMPS)))

$(ECO_PATCH): $(ECO_STAMPS)/eco_cones.sum
	$(PYTHON_EXE) scripts/eco_cones.py --frozen $(ECO_FROZEN_NETLIST) --eco $(ECO_NETLIST) --top $(DESIGN_NAME) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --registers $(foreach pattern,$(ECO_REGISTERS),'$(pattern)') \
	  --patch $@ --report $(ECO_DIR)/cones.rpt

eco-cones: $(ECO_PATCH)

# the stage on the frozen routed database
ECO_SETTINGS = ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) ECO_SPARE_DISTANCE=$(ECO_SPARE_DISTANCE) \
  DECISION_UNCERTAINTY=$(ECO_DECISION_UNCERTAINTY) PNR_DIR=$(ECO_PNR_DIR)

$(eval $(call stamp,eco,$(ECO_START) $(ECO_PATCH) flow/eco.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) $(ECO_SETTINGS) $(ECO_THREADS),$(ECO_STAMPS)))

$(ECO_PNR_DIR)/final.odb: private PNR_THREADS = $(ECO_THREADS)
$(ECO_PNR_DIR)/final.odb: $(ECO_STAMPS)/eco.sum
	$(call run_layout,eco,eco,$(ECO_SETTINGS),$(ECO_PNR_DIR))

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb
	@test -f $@ || { echo "no $@ beside $<"; exit 1; }

$(eval $(call stamp,eco_gds,$(ECO_PNR_DIR)/final.def scripts/merge_gds.py flow/config.mk,$(PYTHON_EXE) $(LAYOUT_VALUES),$(ECO_STAMPS)))

$(ECO_PNR_DIR)/final.gds: $(ECO_STAMPS)/eco_gds.sum
	MERGE_DEF=$(ECO_PNR_DIR)/final.def MERGE_GDS=$@ $(PYTHON_EXE) scripts/merge_gds.py

eco: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v

# equivalence of the routed ECO netlist with the patched RTL
eco-equiv: private EQUIV_DIR = $(ECO_DIR)/equiv
eco-equiv: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equiv: private RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: private EQUIV_THREADS = $(ECO_THREADS)
eco-equiv: $(ECO_PNR_DIR)/final.v $(ECO_NETLIST)
	$(call prove_equal,$(ECO_PNR_DIR)/final.v)

# the project's checks on the ECO layout
eco-check-scan: $(ECO_PNR_DIR)/final.v $(LVT_MODELS) $(SLVT_MODELS) $(ECO_MACRO_MODELS)
eco-check-scan: private MACRO_MODELS = $(ECO_MACRO_MODELS)
eco-check-scan:
	$(call scan_check,$(ECO_PNR_DIR)/final.v,$(ECO_CHECKS_DIR)/scan,)

eco-check-reset-x: $(ECO_PNR_DIR)/final.v $(ECO_NETLIST) $(LVT_MODELS) $(SLVT_MODELS) $(ECO_MACRO_MODELS)
eco-check-reset-x: private MACRO_MODELS = $(ECO_MACRO_MODELS)
eco-check-reset-x:
	$(call reset_check,$(ECO_CHECKS_DIR)/reset_x,$(ECO_RTL_FILES),$(ECO_NETLIST) $(ECO_PNR_DIR)/final.v)

# the starting utilization belongs to the frozen placement, so only the final layout is checked
eco-check-targets: private NETLIST = $(ECO_NETLIST)
eco-check-targets: private DECISION_MARGIN_PS = $(ECO_DECISION_MARGIN_PS)
eco-check-targets: $(ECO_PNR_DIR)/final.def $(ECO_NETLIST)
	$(call targets_check,$(ECO_CHECKS_DIR)/targets,,$(ECO_PNR_DIR)/final.def)

eco-checks: eco-check-scan eco-check-reset-x eco-check-targets eco-check-floorplan eco-except-check eco-check-wires

# the except list of the ECO level's frozen comparison, written from the stage's change record
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME)_eco.toml

eco-except: $(ECO_PNR_DIR)/final.odb
	python3 scripts/eco_except.py $(ECO_PNR_DIR)/eco_changes.txt $(ECO_SIGNOFF_CONFIG)

eco-except-check: $(ECO_PNR_DIR)/final.odb
	python3 scripts/eco_except.py --check $(ECO_PNR_DIR)/eco_changes.txt $(ECO_SIGNOFF_CONFIG)

# layout picture of the ECO database; make picture with PNR_DIR pointing here would build a frozen layout in its place
eco-picture: $(ECO_PNR_DIR)/final.def
	PICTURE_DEF=$< PICTURE_PNG=$(ECO_PNR_DIR)/$(DESIGN_NAME).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl

# no end of a touched net's wire reaches nothing, so the stage left no old wire behind
ECO_WIRES_DIR = $(ECO_CHECKS_DIR)/wires

# $(1): ECO DEF, $(2): folder
define wires_check
@mkdir -p $(2)
@TOUCHED_FROZEN_DEF=$(PNR_DIR)/final.def TOUCHED_ECO_DEF=$(1) TOUCHED_DIR=$(2) \
  openroad -no_init -no_splash -exit scripts/eco_touched.tcl > $(2)/touched.log 2>&1 \
  || { tail -5 $(2)/touched.log; echo "eco-check-wires: stopped before a verdict ($(2)/touched.log)"; exit 2; }
@WIRE_DEF=$(1) WIRE_NETS=$(2)/touched.txt openroad -no_init -no_splash -exit scripts/wire_ends.tcl > $(2)/ends.log 2>&1; \
grep -E "^(open|unread|pinless|unwired|split|wire ends)" $(2)/ends.log | head -20; \
case "$$(tail -1 $(2)/ends.log)" in \
  "wire ends: PASS") echo "eco-check-wires: PASS" ;; \
  "wire ends: FAIL") echo "eco-check-wires: FAIL ($(2)/ends.log)"; exit 1 ;; \
  *) echo "eco-check-wires: stopped without a verdict ($(2)/ends.log)"; exit 2 ;; \
esac
endef

eco-check-wires: $(ECO_PNR_DIR)/final.def $(PNR_DIR)/final.def
	$(call wires_check,$<,$(ECO_WIRES_DIR))

# a copy of the ECO layout in which a new net loses a load pin and another gets a stub, both chosen
# by name from the change's new nets: must fail
ECO_WIRES_FAULT_DIR = $(ECO_CHECKS_DIR)/wires_fault

eco-check-wires-fault: $(ECO_PNR_DIR)/final.def $(PNR_DIR)/final.def
	@mkdir -p $(ECO_WIRES_FAULT_DIR)
	@CUT_DEF=$< CUT_COPY=$(ECO_WIRES_FAULT_DIR)/cut.def CUT_PREFIX=eco__ \
	  openroad -no_init -no_splash -exit tests/cases/wire_cut.tcl > $(ECO_WIRES_FAULT_DIR)/cut.log 2>&1 \
	  || { tail -5 $(ECO_WIRES_FAULT_DIR)/cut.log; exit 2; }
	@grep -E "taken off|stub on" $(ECO_WIRES_FAULT_DIR)/cut.log
	$(call wires_check,$(ECO_WIRES_FAULT_DIR)/cut.def,$(ECO_WIRES_FAULT_DIR))

# the new flip-flops join the nearest chain of their clock, so chains may grow by up to their number
eco-check-floorplan: private CHAIN_SPREAD = $(shell echo $$((1 + $$(grep -c '^register' $(ECO_PNR_DIR)/eco_changes.txt 2>/dev/null || echo 0))))
eco-check-floorplan: $(ECO_PNR_DIR)/final.def
	$(call floorplan_check,$<,$(ECO_CHECKS_DIR)/floorplan,)

.PHONY: eco-check-wires eco-check-wires-fault eco-picture eco-source eco-except eco-except-check eco-check-floorplan eco-synth eco-cones eco eco-equiv eco-check-scan eco-check-reset-x eco-check-targets eco-checks

# power split and line-rate estimate of the ECO database
eco-power-split eco-power-peak: eco-%:
	$(MAKE) --no-print-directory DESIGN_JSON=eco/design.json POWER_LEVEL=eco POWER_SIGNOFF=$(SIGNOFF_DIR)/$(DESIGN_NAME)_eco \
	  POWER_LIMITS=signoff/$(DESIGN_NAME)_eco.limits.toml POWER_NETLIST=$(ECO_PNR_DIR)/final.v $*

.PHONY: eco-power-split eco-power-peak
