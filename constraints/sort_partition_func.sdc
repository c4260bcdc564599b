# The core clock runs at one-eighth of the memory's pin rate of 8533 MT/s.
set core_period 937.5
create_clock -name clk -period $core_period [get_ports clk]

# test controls
# functional mode: clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_enable low in this mode. The flow leaves it free, so
# that placement and hold repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan flops take their functional data
  set_case_analysis 0 [get_ports scan_enable]
}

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
# Every port is registered next to its pin. Three fifths of the period lie
# outside: 562.5 ps at 937.5 ps, so that each side of a hop between
# partitions keeps 345 ps after uncertainty, and the top keeps 217.5 ps for
# the channel wire and the skew between partition clock pins.
set partition_outside [expr {0.6 * $core_period}]
set partition_inputs [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay {*}$outside -max $partition_outside $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max $partition_outside $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# scan ports
# The chains meet the top's ports and not another partition. Outside lie the
# top's port budget of 500 ps, about 80 ps of channel wire and buffers, and
# the 50 ps by which the top's registers are clocked after the partition's.
set scan_outside 630
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]

# scan enable in the flow
# The flow leaves scan_enable free, but it switches in shift mode alone,
# where its budget is 5000 ps of a 10 ns period. Under the core clock it gets
# the whole period, so that repair builds its 6,000-pin tree for transition
# and load and not for a 370 ps budget that no mode has.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_enable]
}
