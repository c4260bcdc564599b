source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

load_stage 5_gpl
set_layers
check_constraints

global_placement -timing_driven -skip_initial_place -density $place_density \
  -keep_resize_below_overflow $place_keep_repairs
estimate_parasitics -placement
source $repo/flow/common/presize.tcl
size_weak_drivers $presize_slew $presize_loads
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_setup -skip_pin_swap
detailed_placement
check_placement
global_connect

set congestion $build/reports/6_place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
estimate_parasitics -placement
report_stage 6_place
report_to 6_place_routes {
  report_congestion $congestion
}

# static drop, with the grid fed from above along its M6 straps
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
report_to 6_place_drop {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
  }
}
save_stage 6_place
