# partition views
set partition_master sort_partition
set partition_views $repo/build/sort_partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef $partition_views/$partition_master.lef
set partition_liberty $partition_views/${partition_master}_$corner.lib
set partition_gds $repo/build/sort_partition/final.gds

# floorplan
# The outline is frozen, and the floorplan stage stops if the partitions'
# size would give another.
set die_outline {414.288 276.48}
set core_space 1.08
set die_aspect 1.5
set edge_margin 8.0
set partition_channel 12.0
set partition_halo 1.08
set tap_distance 25

set sram_master fakeram_256x128
set sram_count 8
set sram_pair_channel 20.0
set sram_back_gap 4.32
set sram_head_gap 36.0
set sram_strip_gap 2.16
set sram_north_band 8.0
set sram_halo 1.08

# pins
# Both products keep release 1.5's pins, read from its committed LEF.
set pin_reference_lef $repo/release/1.5/voxel_sorter.lef
set pin_spacing_tracks 2
set pin_corner_gap 2.0

# power grid
set rail_width 0.018
set strap_width 0.288
set strap_pitch 4.32
set m8_width 1.6
set m8_pitch 6.25
set m9_width 1.8
set m9_pitch 6.25
set bump_pitch 50.0
set bump_edge 8.0
set bump_pad 16.0
set bump_feed_offsets {-6.0 0.0 6.0}
set bump_sites $repo/signoff/voxel_sorter_bumps.toml

# routing
set signal_layers M2-M7
set clock_layers M6-M7
set top_routing_layer M7

# scan
set scan_chains {clk {32 33 34 35 36 37 38} hclk {39}}
set scan_chain_limit 1000
set scan_excluded_cells {u_reset_synchronizer.u_first u_reset_synchronizer.u_second}
set scan_no_chain_end {*metastable*}

# spare cells
# The group count comes from the area share, on the placed cells grown by
# what the tree and the later repairs added to them in release 1.1.
set spare_area_share 0.02
set spare_growth 0.05
set spare_reach 40.0
set spare_reach_share 0.8
# Groups stand at the register nearest the centroid of each cluster that
# k-means makes of the registers in at most 40 passes, and a cluster of fewer
# than 20 registers gets no group. A group added for reach stands at the
# register with the most others within 10 um.
set spare_cluster_passes 40
set spare_cluster_minimum 20
set spare_density_radius 10.0
# A group stands on the free rows within 3 um of its anchor where it covers
# the fewest placed cells.
set spare_spot_window 3.0
set spare_macro_gap 1.08

# placement
# The top keeps the timing-driven placement's repairs. Without them the
# scatter buffers were placed up to 170 um from their pins and missed by
# 270 ps after global routing.
set place_density 0.60
set place_keep_repairs 1
set presize_slew 57
set presize_loads 12
# A final DEF whose port cells the placement keeps, or none.
set port_places_def {}

# port regions
# Each interface's port cones stand in an exclusive region at its pins, the
# same boxes in both products (x0 y0 x1 y1 in um). Scatter: the east edge
# margin beside its pins and the east end of the horizontal channel.
# Interval: the north band over the SRAMs at its pins, but for a gap that
# takes chain 36's ends under their pins. AHB and frame: the
# strip's west end, the frame cones in its lowest rows. A register in the
# cones of two interfaces goes to the later one, whose distance is only
# reported for the frame's. interval_ready's register ends no frame cone
# since the frame controller decodes the clear's end on its own (design
# review B-7), so it stands in the interval region.
set port_cone_limit 3000
set port_regions_placed 1
set port_regions {
  scatter {ports {scatter*} boxes {{392.0 87.92 413.2 97.71} {407.23 74.0 413.2 87.92} {407.23 97.71 413.2 110.0}}}
  interval {ports {interval_*} boxes {{204.0 264.89 231.0 275.4} {240.5 264.89 258.0 275.4}}}
  frame {ports {frame_*} boxes {{1.08 178.7 20.0 183.5}}}
  ahb {ports {ahb_*} boxes {{1.08 183.5 15.0 200.0}}}
}
# A cone's register past the reach, but within the pull, changes places after
# placement with a register of the same cell that is within the reach there
# (port_reach.tcl); 2 um of the 25 um are left for the later stages'
# legalisations. A reach of 0 turns it off.
set port_register_reach 23.0
set port_register_pull 30.0
# A register shared by an interface's outputs at both ends of its pins
# stands alone between them: the interval copy of the registered reset
# forces interval_ready at x = 202.8 um and interval_data up to x = 247.7 um.
# Instance names hold the escaped brackets.
set port_register_boxes {
  {*u_reset_synchronizer.port_register_n?\[1?\]*} {223.0 270.5 226.5 275.4}
}

# The top chains' first and last flops stand within reach of their scan pins
# on the north edge, in boxes of the north band under the pins.
set chain_end_bits {32 33 34 35 36 37 38}
set chain_end_reach 15.0
# A flop that must move to its pin comes from the 60 nearest, the nearest
# whose paths keep 400 ps of setup slack.
set chain_end_candidates 60
set chain_end_slack 400.0
set chain_end_box 8.0
set chain_end_band 9.5

# port clock groups
# Input and output registers of each interface are clocked apart, each group
# by leaf buffers of its own, fed where its mean arrival at SS comes
# nearest the mean of its clock plus the offset of its side.
set port_clock_groups 0
set port_clock_leaf_cell BUFx6f_ASAP7_75t_L
set port_clock_fanout 16
set port_clock_reach 120.0
set port_clock_passes 3
# The groups aim at the mean: hold at the input registers beside their pins
# is mended by hold buffers in the cones, which the regions hold.
set port_clock_offsets {in 0.0 out 0.0}
set port_clock_leaf_sizes {4 6f 8 10 12f 16f 24}
# The top chains' first and last flops are clocked as two groups more, a leaf
# each, since they stand apart along the north edge.
set scan_end_ports {}
foreach bit $chain_end_bits {
  lappend scan_end_ports "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
}
set port_clock_extra [list scan [list ports $scan_end_ports fanout 1]]
# A product that matches another's clocks brings its mean clk arrival at SS
# up to the other's with buffers after the clock port, to within half a
# stage, before the threshold voltages trim the rest.
set clock_root_stage 20.0
set clock_root_stages 4
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_root_x 3.0

# clock tree and repair
set clock_buffer_sizes {4 6f 8 10 12f 16f 24}
set clock_max_skew 40
set clock_max_slew 28
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_feed_buffer BUFx12f_ASAP7_75t_L
set setup_margin 10
set hold_margin 5
# Held to the cells of failing paths, setup repair left the top 765 ps
# short after global routing.
set setup_repair_failing_only 0
# No delay cells at the top: behind them its long channel wires broke the
# transition limit (105 ps at SS), and they cannot be sized.
set hold_delay_cells {}
set port_buffer BUFx2_ASAP7_75t_L
# the test controls' buffer trees kept from the setup and hold repairs
set plan_test_trees 1

# routed ECO
set eco_data_slew_margin 4
set eco_trunk_slew_margin 10
# Sign-off read the top's worst setup up to 25 ps below the flow's extraction.
set eco_setup_margin 25
# Release 1.4 swapped against the port budgets as read before its transition
# rounds, and keeps doing so to stay as released.
set eco_rebudget 0
# The port buffers are kept from repairs, and release 1.4 left their
# threshold voltage as placed.
set eco_swap_port_buffers 0
set eco_long_trunk 50.0
set eco_turn 5.0
set eco_repeater BUFx12f_ASAP7_75t_SL
# hold buffers that cost setup (ps), at most eco_hold_trim_limit of them
set eco_hold_trim_setup 10.0
set eco_hold_trim_guard 3.0
set eco_hold_trim_limit 40

# fill, largest first, in each threshold voltage
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
