set base_level voxel_sorter
source $repo/flow/$base_level/settings.tcl

# interval SRAMs
set sram_master fakeram7_256x256
set sram_count 4

# The base top is one level down, so its instance names carry a prefix.
set instance_prefix u_voxel_sorter.
set scan_excluded_cells [lmap name $scan_excluded_cells {string cat $instance_prefix $name}]

# pins
# Every pin keeps the layer, shape and place of the base top's routed abstract.
set base_pin_lef $repo/build/$base_level/views/$base_level.lef
if {[info exists ::env(BASE_PIN_LEF)]} {
  set base_pin_lef $::env(BASE_PIN_LEF)
}

# routed ECO
# The swaps count the port budgets from the mean arrival of the tree that the
# transition rounds leave.
set eco_rebudget 1
