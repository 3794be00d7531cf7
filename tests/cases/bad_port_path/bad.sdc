# deliberate fault for the port-path self-test
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 500 [get_ports s_valid]
set_output_delay -clock clk 500 [get_ports s_ready]
