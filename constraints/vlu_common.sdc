# Bukoba-VLU constraints shared by both modes

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the macros because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads, clock ports included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold scan_en at its mode value. Shift mode times the chains alone, and functional mode
# leaves the scan muxes and clock gate test pins out of the data paths.
set_case_analysis $scan_shift [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Dispatch
set dispatch_in [get_ports {dsp_valid dsp_base* dsp_stride* dsp_ew64 dsp_gather dsp_mask* dsp_vd* dsp_index*}]
set_input_delay {*}$core -max $budget(dispatch) $dispatch_in
set_input_delay {*}$core -min 0 $dispatch_in
set_output_delay {*}$core -max $budget(dispatch) [get_ports dsp_ready]
set_output_delay {*}$core -min 0 [get_ports dsp_ready]

# Register-file write
set vrf_out [get_ports {vrf_wr_valid vrf_wr_vd* vrf_wr_data* vrf_wr_be*}]
set_output_delay {*}$core -max $budget(vrf) $vrf_out
set_output_delay {*}$core -min 0 $vrf_out
set_input_delay {*}$core -max $budget(vrf) [get_ports vrf_wr_ready]
set_input_delay {*}$core -min 0 [get_ports vrf_wr_ready]

# Cache request and response
set l1_out [get_ports {l1_req_valid l1_req_line*}]
set l1_in [get_ports {l1_req_ready l1_rsp_valid l1_rsp_hit l1_rsp_mshr* l1_rsp_data*}]
set_output_delay {*}$core -max $budget(l1) $l1_out
set_output_delay {*}$core -min 0 $l1_out
set_input_delay {*}$core -max $budget(l1) $l1_in
set_input_delay {*}$core -min 0 $l1_in

# Fill notice
set fill_in [get_ports {l1_fill_valid l1_fill_mshr*}]
set_input_delay {*}$core -max $budget(fill) $fill_in
set_input_delay {*}$core -min 0 $fill_in

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $budget(apb) $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $budget(apb) $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan, chains 0 to 15 on clk and chain 16 on pclk
set scan_core_in [get_ports scan_en]
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_core_in [get_ports "scan_in\[$chain\]"]
    lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget(scan_clk) $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $budget(scan_clk) $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max $budget(scan_pclk) [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max $budget(scan_pclk) [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Resets
set_input_delay {*}$core -max $budget(reset_clk) [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max $budget(reset_pclk) [get_ports preset_n]
set_input_delay {*}$apb -min 0 [get_ports preset_n]

# Bound rst_n to its synchronizer within one core cycle, because the pin is asynchronous
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check on rst_n, whose synchronizer accepts an arrival at any time
set_false_path -hold -from [get_ports rst_n]
# Bound preset_n to its synchronizer within one APB cycle, because the pin is asynchronous
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports preset_n]
# Drop the hold check on preset_n, whose synchronizer accepts an arrival at any time
set_false_path -hold -from [get_ports preset_n]

# Clock-domain crossings
# Bound the configuration crossing to one core cycle. The data is held behind a toggle
# handshake, so only the spread between its bits must stay inside the synchronizer latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, which are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound the status crossing to one core cycle. The snapshot is held until its handshake
# returns, so only the spread between its bits must stay inside the synchronizer latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
