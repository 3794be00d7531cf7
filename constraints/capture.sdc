# clocks
# both clocks come from the tester at 200 MHz in phase during capture, as in shift
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is low in capture, so every scan flop and clock gate takes its
# functional input
set_case_analysis 0 [get_ports scan_en]
# scan_mode stays high from shift, so the reset ports drive the domains directly
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive in capture, as in shift. Through
# scan_mode they reach every domain and the ready outputs directly, so a
# pattern that pulsed one would race the capture edge from port to port.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# clk: scan chains
# scan_in reaches only scan inputs, which scan_en at 0 ignores, and scan_out
# shows the last flop of its chain; both keep the shift budget
set_input_delay {*}$core_edge -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# clk: functional ports
set core_in [get_ports {s_tile_tvalid s_tile_tdata[*] s_tile_tlast s_mv_tvalid s_mv_tdata[*] s_mv_tlast m_pix_tready pass_in[*]}]
set core_out [get_ports {s_tile_tready s_mv_tready m_pix_tvalid m_pix_tdata[*] m_pix_tlast pass_out[*]}]
set_input_delay {*}$core_edge -max 2500 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2500 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# cfg_clk: AXI4-Lite
set cfg_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set cfg_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$cfg_edge -max 2500 $cfg_in
set_input_delay {*}$cfg_edge -min 0 $cfg_in
set_output_delay {*}$cfg_edge -max 2500 $cfg_out
set_output_delay {*}$cfg_edge -min 0 $cfg_out
