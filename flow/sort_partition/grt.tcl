set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

load_stage 7_cts
set_layers

# The router keeps only the tree's upper nets on the clock layers. Behind the
# clock gates that synthesis inferred, the trunk nets went to M2 to M4, and
# 61% of the trunk stayed on M5 and M6, so every trunk net is held there.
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

# repair on the routes at both corners
estimate_parasitics -global_routing
report_stage 8_grt_before_repair
global_route -start_incremental
repair_design
repair_setup -skip_pin_swap
repair_hold $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage 8_grt
report_clock_tree 8_grt_clock
report_to 8_grt_antennas {
  check_antennas
}
save_stage 8_grt
