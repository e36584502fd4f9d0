# vle scan shift mode, times in ps, loads in fF

# Clocks, both ports at 100 MHz under their functional names
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# Shift holds scan enable high and both resets released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Core ports, chains 0 to 6 and the links
set core_inputs [get_ports {core_rst_n scan_en vtx_in_valid vtx_in_data[*] col_out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {vtx_in_ready col_out_valid col_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports, chain 7 and AHB-Lite
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# The synchronizer first stages stay plain flops in shift, so the functional crossings remain. Requests,
# acknowledges and reset indications leave flops of one domain and enter the first stage of a two-flop
# synchronizer in the other. Each path keeps the bound of one core period and has no hold check.
set core_first_stages [get_cells {u_core_ctl.*.first_stage*_reg}]
set fabric_first_stages [get_cells {u_ahb.*.first_stage*_reg}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $core_first_stages
set_false_path -hold -from [get_clocks hclk] -to $core_first_stages
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_first_stages

# Held command word, hclk to core_clk. The core loads it only after the request has passed its synchronizer, so
# it is stable for at least two core cycles. Bounded to one core period, no hold check.
set command_word [get_cells {u_ahb.command[*]_reg}]
set_max_delay 1111 -ignore_clock_latency -from $command_word -to [get_clocks core_clk]
set_false_path -hold -from $command_word -to [get_clocks core_clk]

# Held status snapshot, core_clk to hclk. The fabric loads it only after the request has passed its
# synchronizer. Bounded to one core period, no hold check.
set snapshot_word [get_cells {u_core_ctl.snapshot[*]_reg}]
set_max_delay 1111 -ignore_clock_latency -from $snapshot_word -to [get_clocks hclk]
set_false_path -hold -from $snapshot_word -to [get_clocks hclk]
