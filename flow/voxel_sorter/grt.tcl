set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 7_cts
set_layers

# The router keeps only the tree's upper nets on the clock layers, so every
# net from the port down to the nets that reach a register or an SRAM is held
# there, the nets of the gated branches and into the partitions too.
source $repo/flow/common/trunk_nets.tcl
source $repo/tools/route_layers.tcl
set trunk [trunk_nets clk]
hold_to_layers $trunk $clock_layers
puts "[llength $trunk] trunk nets held to $clock_layers"

# global route, which stops on overflow
set congestion $build/reports/8_grt_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -guide_file $build/8_grt.guide
report_to 8_grt_routes {
  report_congestion $congestion
}

# repair on the routes
# Slew and load are repaired with the test controls free, and setup and
# hold with test_mode held and the setup checks from scan_enable cut, as
# after the tree.
estimate_parasitics -global_routing
set_false_path -setup -from [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
report_stage 8_grt_before_repair
unset_case_analysis [get_ports test_mode]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_setup -setup_margin $setup_margin
repair_hold $hold_margin
unset_case_analysis [get_ports test_mode]
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion

repair_antennas
check_placement
global_connect

estimate_parasitics -global_routing
report_to 8_grt_limits {
  report_check_types -max_slew -max_capacitance -violators
}

# reports in the functional mode of sign-off
set_case_analysis 0 [get_ports {scan_enable test_mode}]
report_stage 8_grt
report_clock_tree 8_grt_clock
report_to 8_grt_antennas {
  check_antennas
}
save_stage 8_grt
