source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

read_liberty $partition_liberty
load_stage 5_gpl
set_layers

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
global_connect

check_routability -report_file $build/reports/6_place_congestion.rpt
estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
