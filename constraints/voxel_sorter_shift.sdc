create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# shift mode: scan flops take scan_in, clock gates stay open and the reset
# synchronizer is bypassed
set_case_analysis 1 [get_ports {scan_enable test_mode}]

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# core ports
set core_inputs [get_ports {frame_start frame_release scatter*_ready interval_valid interval_address* scan_in[38:0] scan_enable test_mode}]
set core_outputs [get_ports {frame_busy frame_done frame_parity scatter*_valid scatter*_data* interval_ready interval_data* scan_out[38:0]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AHB ports
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn scan_in[39]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[39]}]
set_input_delay {*}$ahb_outside -max 3000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 3000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# clock crossings
# hclk and clk come from separate tester pins and are taken as asynchronous.
# Each crossing is bounded by one shift period instead of being cut.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# core reset
# rst_n stays asynchronous in this mode. It clears the synchronizer flops,
# which are off the chains, and is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports rst_n]
