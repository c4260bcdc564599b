set corners {slow typical fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

load_stage 9_route

# the database and DEF before extraction, which drops the router's patches
save_stage final

write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty_cells $build/final.gds

set views $build/views
file mkdir $views
write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/$level.v

# parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same wires.
set_extraction_rules_file $extraction_rules
extract_parasitics
foreach name $corners {
  write_spef $views/${level}_$name.spef
}
read_spef $views/${level}_slow.spef

# constraints again, so that the mean arrival follows the extracted tree
read_constraints
report_stage final
report_clock_tree final_clock
report_to final_clock_wire {
  report_clock_wire
  report_clock_slew
}
report_to final_checks {
  check_placement
  puts "wiring faults [check_wiring]"
  check_antennas
  detailed_route -check_only
}
