set_units -time ps -capacitance fF
create_clock -name clk -period 952 [get_ports clk]
create_generated_clock -name clk_axi -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins divider_gate/GCLK]
set_input_delay -clock clk 100 [get_ports {lsu0_req_valid clk_axi_phase test_mode}]
set_input_delay -clock clk_axi 100 [get_ports axi_awvalid]
set_output_delay -clock clk 100 [get_ports lsu0_rsp_valid]
set_output_delay -clock clk_axi 100 [get_ports axi_awready]
