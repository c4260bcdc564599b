name,figure,value
sort_partition,bench_points_per_cycle,3.77
sort_partition,cell_area_um2,4656.82
sort_partition,core_area_um2,14472.7
sort_partition,die_area_um2,15018.6
sort_partition,excepted_endpoints,0
sort_partition,exceptions,3
sort_partition,hold_slack_ns,0.010325
sort_partition,period_ns,1
sort_partition,power_mw,21.5841
sort_partition,setup_slack_ns,0.021896
sort_partition,synth_cells,20729
sort_partition,timed_endpoints,27130
sort_partition,wire_length_um,146628
voxel_sorter,bench_points_per_cycle,3.77
voxel_sorter,cell_area_um2,5435.63
voxel_sorter,core_area_um2,111680
voxel_sorter,die_area_um2,113159
voxel_sorter,excepted_endpoints,14806
voxel_sorter,exceptions,15
voxel_sorter,hold_slack_ns,0.007657
voxel_sorter,max_delays_ns,13.5
voxel_sorter,period_ns,1
voxel_sorter,power_mw,156.475
voxel_sorter,setup_slack_ns,0.031409
voxel_sorter,synth_cells,14255
voxel_sorter,timed_endpoints,30106
voxel_sorter,wire_length_um,354188
