source flow/open.tcl
read_db $::env(PNR_DIR)/repair.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
run_hook finish_start

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the platform leaves the top straps without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

run_hook finish_end
save_stage final
write_verilog $::env(PNR_DIR)/final.v
save_picture final
