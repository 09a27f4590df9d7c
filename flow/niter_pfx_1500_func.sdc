set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 666 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# port groups
set west_inputs [get_ports -filter "direction == input" rx_*]
set west_outputs [get_ports -filter "direction == output" rx_*]
set east_inputs [get_ports -filter "direction == input" tx_*]
set east_outputs [get_ports -filter "direction == output" tx_*]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 $west_outputs
set_load 10 $east_outputs
set_load 5 $apb_outputs
set_load 5 [get_ports scan_out*]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros get 10% because their Liberty is a typical view only
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# west: transaction layer
set_input_delay {*}$core_edge -max 280 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 280 $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# east: crossbar port
set_input_delay {*}$core_edge -max 355 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 355 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# south: apb
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chain ends
# chain 15 runs on pclk, chains 0 to 14 on clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 4000 [get_ports "scan_in\[15\]"]
set_input_delay {*}$apb_edge -min 0 [get_ports "scan_in\[15\]"]
set_output_delay {*}$apb_edge -max 4000 [get_ports "scan_out\[15\]"]
set_output_delay {*}$apb_edge -min 0 [get_ports "scan_out\[15\]"]

# the chain ends carry data only while scan_en is high. their setup is timed in the shift mode
# alone, at the shift clock, and their hold in both modes.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# resets
# rst_n and presetn assert asynchronously and reach only the reset synchronizers.
# each is bounded to one period of its own clock instead of being timed against it.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# the clocks are asynchronous. request, acknowledge and resets pass two-flop synchronizers,
# and the held words are read only after them. each crossing is bounded to one core period,
# which keeps a held word ahead of its synchronized qualifier, and has no hold check.
set_max_delay 666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
