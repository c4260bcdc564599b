source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

read_liberty $partition_liberty
load_stage 5_gpl
set_layers

# Repair leaves port nets alone, so a buffer behind each test control lets
# it build their trees.
foreach port {scan_enable test_mode} {
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name ${port}_root -net_name ${port}_tree
}

global_placement -timing_driven -skip_initial_place -density $place_density \
  -keep_resize_below_overflow $place_keep_repairs

estimate_parasitics -placement
source $repo/flow/common/presize.tcl
size_weak_drivers $presize_slew $presize_loads
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_setup
detailed_placement

if {[info exists port_regions] && $port_register_reach > 0} {
  source [level_file port_reach.tcl]
}

check_placement
global_connect

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
