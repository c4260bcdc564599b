set base_level voxel_sorter
source $repo/flow/$base_level/settings.tcl

# interval SRAMs
set sram_master fakeram7_256x256
set sram_count 4

# The base top is one level down, so its instance names carry a prefix.
set instance_prefix u_voxel_sorter.
set scan_excluded_cells [lmap name $scan_excluded_cells {string cat $instance_prefix $name}]

# routed ECO
# The swaps count the port budgets from the mean arrival of the tree that the
# transition rounds leave.
set eco_rebudget 1
# A port buffer on a failing path may take its SLVT twin, which keeps it a
# buffer at the port.
set eco_swap_port_buffers 1

# Clocks as the base's of the same build
# The port clock groups are fed where their arrivals come nearest the base's
# at the clock tree stage, and the routed ECO brings the mean clk arrival and
# each group's arrival at SS and FF nearest the base's after its ECO.
set port_clock_match_cts [file join [file dirname $build] $base_level reports 7_cts_port_clocks.txt]
set port_clock_match [file join [file dirname $build] $base_level reports 10_eco_port_clocks.txt]

# placement
# The trial that holds the port cells at the base's places is off
# (settings_port_places.tcl turns it on).
set port_places_def {}
