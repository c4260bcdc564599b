set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
read_db $build/final.odb
foreach name $corners {
  read_spef -corner $name $build/views/${level}_$name.spef
}
read_constraints

# paths through the nets of the metal-only change, in the mode of the SDC
set nets [get_nets change_*]
report_to change_paths_$::env(MODE) {
  puts "mode $::env(MODE), [llength $nets] nets of the change"
  report_checks -through $nets -path_delay max -corner slow -group_path_count 3 -format end
  report_checks -through $nets -path_delay min -corner fast -group_path_count 3 -format end
  report_checks -through $nets -path_delay max -corner slow
  report_checks -through $nets -path_delay min -corner fast
}
