# vle functional mode, times in ps, loads in fF

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_* */fakeram7_*}]

# Scan enable is low in functional operation, and shift has its own mode. The flow leaves it free, so that
# repair also buffers its net and mends hold on the shift paths.
if {![info exists ::flow_scan_enable_free] || !$::flow_scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {vtx_in_ready col_out_valid col_out_data[*]}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[*]}]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Vertex link
set_input_delay {*}$core -max 450 [get_ports {vtx_in_valid vtx_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {vtx_in_valid vtx_in_data[*]}]
set_output_delay {*}$core -max 450 [get_ports vtx_in_ready]
set_output_delay {*}$core -min 0 [get_ports vtx_in_ready]

# Color link, col_out_ready through one mux level into the output register's load
set_input_delay {*}$core -max 500 [get_ports col_out_ready]
set_input_delay {*}$core -min 0 [get_ports col_out_ready]
set_output_delay {*}$core -max 500 [get_ports {col_out_valid col_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {col_out_valid col_out_data[*]}]

# AHB-Lite, address phase decoded into the HREADYOUT and HRESP flops
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1300 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1300 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, chain 7 on hclk
set_input_delay {*}$core -max 450 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric -max 450 [get_ports scan_in[7]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[7]]

set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric -max 500 [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[7]]

# In the flow scan_en is free only so that the shift paths get hold repair. Both modes hold it constant. Its own
# tree into the SE pins and clock gates must settle within one 100 MHz shift cycle, and has no hold check.
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# Resets
set_input_delay {*}$core -max 450 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric -max 450 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# The resets assert asynchronously and reach only the reset synchronizers' first flops, which release them
# on a clock edge. The assertion is bounded to one core period and carries no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# Crossings into the synchronizers. Requests, acknowledges and reset indications leave flops of one domain and
# enter the first stage of a two-flop synchronizer in the other. Each path is bounded to one core period and has
# no hold check.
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

# Parameter RAMs
set param_write_pins [get_pins {u_param_ram_*.u_macro/wen_in u_param_ram_*.u_macro/waddr_in[*] u_param_ram_*.u_macro/wdata_in[*] u_param_ram_*.u_macro/wmask_in[*]}]

# The array is written on hclk and read on core_clk. Its Liberty has no arc between the two clocks, so the timer
# sees no crossing, and the protocol keeps the two sides on different versions. The write is bounded to one core
# period so that a row is in the array before the SWAP written after it can reach the core.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to $param_write_pins
