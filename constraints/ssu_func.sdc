# SSU functional mode
# Units are ps and fF, as in the kit's Liberty.
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros have a typical view only, so they take 10% each way
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ingest stream
set core [at_mean_arrival clk]
set ingest_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 445 $ingest_in
set_input_delay {*}$core -min 0 $ingest_in
set_output_delay {*}$core -max 445 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Substring output stream
set output_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 355 $output_out
set_output_delay {*}$core -min 0 $output_out
set_input_delay {*}$core -max 355 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Queries, results and descriptors
set host_in [get_ports {qry_data[*] qry_valid res_ready dsc_ready}]
set host_out [get_ports {qry_ready res_data[*] res_valid dsc_data[*] dsc_valid}]
set_input_delay {*}$core -max 400 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 400 $host_out
set_output_delay {*}$core -min 0 $host_out

# Pass-through bus
set fabric [at_mean_arrival fab_clk]
set_input_delay {*}$fabric -max 550 [get_ports {pt_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$fabric -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {pt_out[*]}]

# APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports at 40% of each chain's clock
# Chains 0 to 13 run on clk, chain 14 on fab_clk and chain 15 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 356 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max 356 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 356 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[14]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[14]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Scan enable is held low in functional use, so its paths to scan flops and clock gates
# are timed in shift mode only. The flow leaves it free from the clock tree on
# (FLOW_SCAN_FREE), so that hold repair also covers the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable is static in both modes, so the flow checks only its hold. Its setup budget is
  # the shift mode's 4 ns, which the functional clock cannot time, while its hold budget is the
  # same in both modes (pr-10's shift mode missed hold at scan enable pins by 35.8 ps).
  set_false_path -setup -from [get_ports scan_en]
}

# Resets, asynchronous to every clock
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# Resets reach only the first stage of a reset synchroniser in each domain, so their
# arrival needs a bound of one core period and no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n presetn}]
# Reset inputs are asynchronous, so hold at the synchroniser means nothing.
set_false_path -hold -from [get_ports {rst_n fab_rst_n presetn}]

# APB and core registers exchange data only through the request and acknowledge toggles,
# each behind a two-flop synchroniser, and the data they qualify is held stable until the
# toggle has crossed. Bound every crossing to one core period so the synchronisers see a
# settled value.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The crossing above is bounded by its maximum delay, and hold between asynchronous clocks is meaningless.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core status and acknowledge toggles into the APB domain, bounded as above.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The crossing above is bounded by its maximum delay, and hold between asynchronous clocks is meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

