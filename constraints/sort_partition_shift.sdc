create_clock -name clk -period 10000 [get_ports clk]

# shift mode: scan flops take scan_in and the clock gates stay open
set_case_analysis 1 [get_ports {scan_enable test_mode}]

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
# A timing view would count the clock port's driver into every arc, so the
# views are written with WRITE_TIMING_VIEWS=1 and an undriven clock port.
if {[info exists ::env(WRITE_TIMING_VIEWS)] && $::env(WRITE_TIMING_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition ports
# A top scan port has 3000 ps outside. The partition counts 5000 ps, which
# leaves the top 2000 ps for its wire to the partition pins.
set partition_inputs [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max 5000 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs
