set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 8_grt
set_layers

# Rows are filled before the wires are laid, because decap cells placed after
# routing can break the spacing to them.
filler_placement $fill_cells
check_placement
global_connect

# detailed route up to the specification's top layer
detailed_route -output_drc $build/reports/9_route_drc.rpt -top_routing_layer $top_routing_layer

# The database is saved before extraction, which drops the router's patches.
save_stage 9_route

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_to 9_route_limits {
  report_check_types -max_slew -max_capacitance -violators
}

# reports in the functional mode of sign-off
set_case_analysis 0 [get_ports {scan_enable test_mode}]
report_stage 9_route
report_clock_tree 9_route_clock
report_to 9_route_checks {
  check_antennas
  detailed_route -check_only
}
