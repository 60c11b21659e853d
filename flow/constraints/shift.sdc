set_units -time ps -capacitance fF

# CLOCKS
# In test mode the divider's clock gate is held open, so every register runs on clk.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# MODE
# Scan shift: scan multiplexers take the chain and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the divider gate stays open and the reset ports bypass their synchronisers.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

source /opt/signoff/sdc.tcl

# ALL PORTS ON CLK
set port_budget [expr {0.30 * $clk_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -max $port_budget $inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival clk] -max $port_budget [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
