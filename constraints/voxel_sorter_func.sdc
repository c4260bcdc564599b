# The core clock runs at one-eighth of the memory's pin rate of 8533 MT/s.
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# test controls
# functional mode: the reset synchronizer is in use
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_enable low in this mode. The flow leaves it free, so
# that placement and hold repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_enable]
}

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# frame control
set frame_inputs [get_ports {frame_start frame_release}]
set frame_outputs [get_ports {frame_busy frame_done frame_parity}]
set_input_delay {*}$outside -max 400 $frame_inputs
set_input_delay {*}$outside -min 0 $frame_inputs
set_output_delay {*}$outside -max 400 $frame_outputs
set_output_delay {*}$outside -min 0 $frame_outputs

# scatter channels
set scatter_inputs [get_ports {scatter0_ready scatter1_ready scatter2_ready scatter3_ready}]
set scatter_outputs [get_ports {scatter*_valid scatter*_data*}]
set_input_delay {*}$outside -max 500 $scatter_inputs
set_input_delay {*}$outside -min 0 $scatter_inputs
set_output_delay {*}$outside -max 500 $scatter_outputs
set_output_delay {*}$outside -min 0 $scatter_outputs

# interval read port
set interval_inputs [get_ports {interval_valid interval_address*}]
set interval_outputs [get_ports {interval_ready interval_data_valid interval_data*}]
set_input_delay {*}$outside -max 400 $interval_inputs
set_input_delay {*}$outside -min 0 $interval_inputs
set_output_delay {*}$outside -max 400 $interval_outputs
set_output_delay {*}$outside -min 0 $interval_outputs

# core scan ports
set core_scan_inputs [get_ports {scan_in[38:0]}]
set core_scan_outputs [get_ports {scan_out[38:0]}]
set_input_delay {*}$outside -max 500 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# test controls
# The flow leaves scan_enable free, but it switches in shift mode alone, where
# the shift clock's 10 ns period leaves it far more than a core period. In the
# flow it gets the whole core period, as in the partition, so that placement
# and repair build its tree for transition and load and not for a 500 ps
# budget that no mode has. test_mode is held by case analysis here.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_input_max 500
} else {
  set test_input_max 0
}
set_input_delay {*}$outside -max $test_input_max [get_ports {scan_enable test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_enable test_mode}]
set_input_delay {*}$ahb_outside -max $test_input_max -add_delay [get_ports {scan_enable test_mode}]
set_input_delay {*}$ahb_outside -min 0 -add_delay [get_ports {scan_enable test_mode}]

# AHB
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb_outside -max 1100 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1100 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# AHB reset and scan chain
set_input_delay {*}$ahb_outside -max 500 [get_ports {hresetn scan_in[39]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {hresetn scan_in[39]}]
set_output_delay {*}$ahb_outside -max 500 [get_ports {scan_out[39]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[39]}]

# clock crossings
# hclk and clk are asynchronous. Each crossing is bounded by the capturing
# clock's period instead of being cut, so the captured address and data
# settle before the synchronized request that qualifies them is seen.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# read data and the acknowledge settle before the synchronized acknowledge
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# core reset
# rst_n is asynchronous and clears the reset synchronizer directly. Its delay
# is bounded by one clk period, so every first stage sees the same edge.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports rst_n]
