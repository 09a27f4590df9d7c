# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= R L SL
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(NLDM_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeram7_256x32.lib
export SLOW_LIBS = $(call corner_libs,SS)
export FAST_LIBS = $(call corner_libs,FF)
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# design
export DESIGN_NAME ?= niter_pfx
export PNR_NETLIST ?= build/synth/niter_pfx.v
export PNR_SDC ?= flow/niter_pfx_func.sdc
export PNR_SHIFT_SDC ?= flow/niter_pfx_shift.sdc
export PNR_DIR ?= build/pnr
export PNR_THREADS ?= 8
export PICTURE_RESOLUTION = 0.25

# floorplan: outline
export CORE_UTILIZATION = 56
export DIE_ASPECT = 1.4
export CORE_MARGIN = 2.16
# frozen at RTL freeze, sized from 56% starting utilization at an aspect of 1.4 (plan, Floorplan)
export DIE_SIZE = 278.586 198.990

# floorplan: macros
export MACRO_HALO = 1.08
export MACRO_GAP = 0.216
export SOUTH_PIN_GAP = 12
export PASID_MACRO_MATCH = pasid
export STEERING_MACRO = fakeram7_256x32
export TABLE_MACRO = fakeram_256x64

# floorplan: pins
export WEST_PORTS = rx_*
export EAST_PORTS = tx_*
export SIDE_PIN_LAYERS = M4 M6
export SOUTH_PIN_LAYERS = M5 M7
export SOUTH_PIN_ORDER = scan_in scan_en apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot pclk presetn clk rst_n apb_prdata apb_pready apb_pslverr scan_out
export BEAT_DWS = 16
export PIN_BAND_MARGIN = 2

# floorplan: power grid
export TAP_DISTANCE = 25
export RAIL_WIDTH = 0.018
export RAIL_PITCH = 0.54
export M9_STRAP_WIDTH = 0.6
export M9_STRAP_PITCH = 6.48
export M8_STRAP_WIDTH = 1.0
export M8_STRAP_PITCH = 10.8
export STACK_COLUMNS = 2
export STACK_CUT_PITCH = 0.08 0.08
export TOP_CUT_PITCH = 0.114

# scan
export SCAN_CLOCKS = clk pclk
export SCAN_CHAINS = 15 1
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SYNC_REGISTERS = stage1 stage2
export SCAN_TAIL_BUFFER = BUFx2_ASAP7_75t_R

# place
export PLACE_DENSITY = 0.62
export ACCESS_REGISTERS = engine* u_engine_gate.*
export ACCESS_REGION_WIDTH = 24
export ACCESS_REGION_DEPTH = 8
export EAST_PORT_REGISTERS = u_edit.u_egress.tx_* u_edit.u_egress.credit_in* u_edit.u_egress.u_data_gate.*
export EAST_REGION_WIDTH = 15
export SPARE_CELLS = NAND2x1_ASAP7_75t_R:4 NOR2x1_ASAP7_75t_R:4 AO22x1_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:2
export SETUP_MARGIN = 0.0
# R6: 21 ps of uncertainty and 71 ps kept for the block term of the eco
export DECISION_REGISTERS = g_lane*.u_lane.decision6*
export DECISION_UNCERTAINTY = 92
export HOLD_MARGIN = 0.005

# cts
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_CHANNEL = 8
export CTS_WIRE_LAYER = M5
export CTS_SINK_CLUSTER = 20
export CTS_MAX_SKEW = 20
export CTS_MAX_SINK_SLEW = 50

# route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M4
export TOP_POWER_LAYER = M9
export ROUTE_ADJUSTMENT = 0.25
# slew, capacitance and fanout on the extracted wires, the scan enable timed as a signal: rounds of
# repair and routing at most, and the percent of each limit kept in hand by the repair
export ELECTRICAL_ROUNDS = 3
export ELECTRICAL_MARGIN = 5
# seeds 0 and 1 left markers on M2 while detailed routing still started on M1; since it starts on M2,
# seeds 0 to 3 route the released clock-tree database without a marker, and 2 is kept as released
export ROUTE_SEED ?= 2
