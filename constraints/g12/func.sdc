# clocks
create_clock -name clk -period 833 [get_ports clk]

# cfg_clk is divided from clk outside the block with aligned rising edges, so
# the two are timed together as synchronous clocks and have no clock groups
create_clock -name cfg_clk -period 1666 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional operation, so the resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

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

# clk: tile stream
set tile_in [get_ports {s_tile_tvalid s_tile_tdata[*] s_tile_tlast}]
set_input_delay {*}$core_edge -max 550 $tile_in
set_input_delay {*}$core_edge -min 0 $tile_in
set_output_delay {*}$core_edge -max 550 [get_ports s_tile_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_tile_tready]

# clk: vector stream
set mv_in [get_ports {s_mv_tvalid s_mv_tdata[*] s_mv_tlast}]
set_input_delay {*}$core_edge -max 500 $mv_in
set_input_delay {*}$core_edge -min 0 $mv_in
set_output_delay {*}$core_edge -max 500 [get_ports s_mv_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_mv_tready]

# clk: pixel stream
set pix_out [get_ports {m_pix_tvalid m_pix_tdata[*] m_pix_tlast}]
set_output_delay {*}$core_edge -max 450 $pix_out
set_output_delay {*}$core_edge -min 0 $pix_out
set_input_delay {*}$core_edge -max 450 [get_ports m_pix_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_pix_tready]

# clk: pass-through
set_input_delay {*}$core_edge -max 400 [get_ports {pass_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {pass_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pass_out[*]}]

# cfg_clk: AXI4-Lite
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$cfg_edge -max 1000 $axil_in
set_input_delay {*}$cfg_edge -min 0 $axil_in
set_output_delay {*}$cfg_edge -max 1000 $axil_out
set_output_delay {*}$cfg_edge -min 0 $axil_out

# resets
# rst_n is asynchronous and only enters the two-stage synchronizer of clk.
# It is bounded to one core period so that an edge reaches the first stage
# within a cycle, and has no hold check because the second stage resolves it.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check: the synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and only enters the synchronizer of cfg_clk, so it
# is bounded to one cfg_clk period for the same reason
set_max_delay 1666 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no hold check: the synchronizer takes it at any time
set_false_path -hold -from [get_ports cfg_rst_n]

# scan
# scan_out follows the last flop of its chain and scan_in reaches only scan
# inputs, which scan_en at 0 ignores; both keep half a period
set_input_delay {*}$core_edge -max 416 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 416 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
