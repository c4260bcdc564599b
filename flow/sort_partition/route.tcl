set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

load_stage 8_grt
set_layers

# detailed route on the partition's layers
# M1 is left to the cells, because a router wire along a cell's M1 pin breaks
# the deck's rule that a V0 must be exactly as wide as the M1 over it
# (V0.M1.AUX.3). The time limit stops a route that does not converge, with
# its violations left in the report.
set violations $build/reports/9_route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_time_limit 2400 -verbose 1

# fill every gap in the rows, taps stay
filler_placement $fill_cells
check_placement
global_connect

# timing on extracted wires at both corners
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage 9_route
report_clock_tree 9_route_clock
report_to 9_route_checks {
  puts "wiring faults [check_wiring]"
  check_antennas
  detailed_route -check_only
}
save_stage 9_route
