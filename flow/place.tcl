source flow/open.tcl
read_db $::env(PNR_DIR)/floorplan.odb
read_constraints
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
run_hook place_start
source flow/regions.tcl

# first placement, for the chains
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -incremental
source flow/spare_cells.tcl
if {[info exists ::env(SPARE_GROUP)]} {
  source flow/spare_grid.tcl
}

# port buffers, the scan enable tree, slews and setup with ideal clocks
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# legalizing pulls new buffers out of the macro channels, far from their loads, so repair once more
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage
run_hook place_end
save_stage place
save_picture place
