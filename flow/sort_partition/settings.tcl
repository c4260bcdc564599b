# floorplan
set core_utilization 0.52
set core_aspect 0.40
# Cell area grows by 16% from the scan netlist to placement (measured on a
# layout of the gated netlist); release 1.0 grew by 32%.
set placement_growth 0.16
set tap_distance 25
set core_margin_x 0.864
set core_margin_y 1.08

set sram_master fakeram_256x64
set sram_channel 15.12
set sram_halo 1.08

# pins
set pin_corner_gap 1.0
set pin_spacing_tracks 2
set north_pin_groups {clk egress_* ingress_* scatter_*}
set east_pin_groups {table_* cfg_* pixel_* status_* reset test_mode scan_enable scan_in* scan_out*}

# power grid
set rail_width 0.018
set strap_layers {M5 M6}
set supply_pin_layer M6
set sram_power 0.003

# routing
set signal_layers M2-M6
set clock_layers M5-M6

# scan
set scan_chain_count 8
set scan_chain_limit 1000
set scan_excluded_cells {}
set scan_no_chain_end {*metastable*}

# spare cells
# The group count comes from the area share, on the placed cells grown by
# what the tree and the later repairs added to them in release 1.1.
set spare_area_share 0.02
set spare_growth 0.01
set spare_reach 30.0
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
# Timing-driven placement keeps none of its own trial repairs. Kept, they
# added 30% of cell area, 19,909 buffers, most on nets that met every limit.
set place_density 0.65
set place_keep_repairs 0
set presize_slew 57
set presize_loads 12

# clock tree and repair
# Hold inside the partition reads a few ps worse in flat timing than alone,
# so the partition keeps a margin.
set clock_max_skew 30
set hold_margin 10
set setup_repair_failing_only 1
# Hold repair may use the delay cells, which the weak-cell pattern bars. Each
# input port needs 20 to 30 ps, which took two plain buffers apiece.
set hold_delay_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

# fill, in each threshold flavor that the rows hold
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# targets held by check_floorplan
set utilization_tolerance 0.02
set pin_corner_share 0.6
