source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

read_liberty $partition_liberty
load_stage 5_gpl
set_layers

# Shift runs at 10 ns, so the scan enable and test mode trees are held in
# their functional state here. Timed against the core clock, their 6,000-pin
# trees miss by 100 ps wherever the pins stand, and repair spends its steps
# there instead of on functional paths. A buffer behind each port lets the
# later repair build the trees, because repair leaves port nets alone.
foreach port {scan_enable test_mode} {
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name ${port}_root -net_name ${port}_tree
}
set_case_analysis 0 [get_ports {scan_enable test_mode}]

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

# the held trees get their buffers for slew and load
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
