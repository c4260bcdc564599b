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
# A port buffer on a failing path may take its SLVT twin, which keeps it a
# buffer at the port.
set eco_swap_port_buffers 1

# Mean clk arrival at the registers of release 1.4's routed top, as the ECO
# stage reads it (sign-off read 410.0 ps at SS and 247.2 ps at FF).
set clock_arrival_target {slow 397.8 fast 251.6}

# placement
# The trial that holds the port cells at the base's places is off
# (settings_port_places.tcl turns it on).
set port_places_def {}
