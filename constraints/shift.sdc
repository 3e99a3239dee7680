# times in ps, loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only, so they take twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram_256x128}]

# mode
# shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {m_color_tvalid m_color_tlast m_color_tdata[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# originals stream
set orig_in [get_ports {s_orig_tvalid s_orig_tlast s_orig_tdata[*]}]
set_input_delay {*}$core -max 380 $orig_in
set_input_delay {*}$core -min 0 $orig_in
set_output_delay {*}$core -max 380 [get_ports s_orig_tready]
set_output_delay {*}$core -min 0 [get_ports s_orig_tready]

# reconstructed stream
set recon_in [get_ports {s_recon_tvalid s_recon_tlast s_recon_tdata[*]}]
set_input_delay {*}$core -max 380 $recon_in
set_input_delay {*}$core -min 0 $recon_in
set_output_delay {*}$core -max 380 [get_ports s_recon_tready]
set_output_delay {*}$core -min 0 [get_ports s_recon_tready]

# color stream
set_input_delay {*}$core -max 420 [get_ports m_color_tready]
set_input_delay {*}$core -min 0 [get_ports m_color_tready]
set color_out [get_ports {m_color_tvalid m_color_tlast m_color_tdata[*]}]
set_output_delay {*}$core -max 420 $color_out
set_output_delay {*}$core -min 0 $color_out

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan chains
# chains 0 to 7 run on clk and chain 8 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# synchronizer first stages
set sync_first [get_cells -hierarchical {*.stage1*}]
set sync_first_d [get_pins -of_objects $sync_first -filter {direction == input && name == D}]

# asynchronous resets
# rst_n and presetn are asynchronous to both clocks and enter only through an rce_sync first
# stage, so one clk period bounds each port to those stages and hold is not checked there
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $sync_first_d
set_false_path -hold -from [get_ports {rst_n presetn}] -to $sync_first_d

# clk and pclk crossings
# the levels that cross (enable, req, ack and the reset views) enter only an rce_sync first
# stage; one clk period bounds their skew and the resolution time they take, and hold is not checked
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to $sync_first_d
set_false_path -hold -from [get_clocks pclk] -to $sync_first_d
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $sync_first_d
set_false_path -hold -from [get_clocks clk] -to $sync_first_d

# handshake payloads
# the request's write flag, address and data are loaded before req rises and held until the
# next access, and the core holds ack_rdata while ack is high; each is sampled only after its
# qualifier has passed an rce_sync, so one clk period bounds it and hold does not apply
set request_payload [get_cells {u_apb.req_write* u_apb.req_addr* u_apb.req_wdata*}]
set_max_delay 800 -ignore_clock_latency -from $request_payload -to [get_clocks clk]
set_false_path -hold -from $request_payload -to [get_clocks clk]
set read_payload [get_cells {u_core_regs.ack_rdata*}]
set_max_delay 800 -ignore_clock_latency -from $read_payload -to [get_clocks pclk]
set_false_path -hold -from $read_payload -to [get_clocks pclk]
