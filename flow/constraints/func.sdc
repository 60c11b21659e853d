set_units -time ps -capacitance fF

# CLOCKS
set clk_period 952
create_clock -name clk -period $clk_period [get_ports clk]

# The control clock is clk through the divider's clock gate, which passes every second rising edge.
set divider_gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L" u_clock_reset*]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate in u_clock_reset, found [llength $divider_gate]"
}
create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 29 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# MODE
# Functional mode: the divider gate follows its phase flop and the resets come through their synchronisers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan multiplexers take functional data and clock gates their own enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

source /opt/signoff/sdc.tcl

# LOOKUP PORTS
set lsu_budget 380
set lsu_inputs [get_ports -filter "direction == input" {lsu0_* lsu1_*}]
set lsu_outputs [get_ports -filter "direction == output" {lsu0_* lsu1_*}]
set_input_delay {*}[at_mean_arrival clk] -max $lsu_budget $lsu_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $lsu_inputs
set_output_delay {*}[at_mean_arrival clk] -max $lsu_budget $lsu_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $lsu_outputs

# L2 PORT
set l2_budget 430
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}[at_mean_arrival clk] -max $l2_budget $l2_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $l2_inputs
set_output_delay {*}[at_mean_arrival clk] -max $l2_budget $l2_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $l2_outputs

# CLOCK PHASE, RESETS AND TEST PORTS
set misc_budget [expr {0.40 * $clk_period}]
set misc_inputs [get_ports {clk_axi_phase rst_n scan_en test_mode scan_in*}]
set misc_outputs [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival clk] -max $misc_budget $misc_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $misc_inputs
set_output_delay {*}[at_mean_arrival clk] -max $misc_budget $misc_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $misc_outputs

# CONTROL PORT ON CLK_AXI
set axi_budget 950
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}[at_mean_arrival clk_axi] -max $axi_budget $axi_inputs
set_input_delay {*}[at_mean_arrival clk_axi] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_axi] -max $axi_budget $axi_outputs
set_output_delay {*}[at_mean_arrival clk_axi] -min 0 $axi_outputs

