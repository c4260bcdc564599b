name,figure,value
sort_partition,bench_points_per_cycle,3.77
sort_partition,cell_area_um2,5997.24
sort_partition,core_area_um2,16591.1
sort_partition,die_area_um2,17175.2
sort_partition,excepted_endpoints,0
sort_partition,exceptions,3
sort_partition,hold_slack_ns,0.009906
sort_partition,period_ns,1
sort_partition,power_mw,27.6018
sort_partition,setup_slack_ns,0.026984
sort_partition,synth_cells,26345
sort_partition,timed_endpoints,25878
sort_partition,wire_length_um,174603
voxel_sorter,bench_points_per_cycle,3.77
voxel_sorter,cell_area_um2,5456.04
voxel_sorter,core_area_um2,126760
voxel_sorter,die_area_um2,128334
voxel_sorter,excepted_endpoints,14806
voxel_sorter,exceptions,15
voxel_sorter,hold_slack_ns,0.007963
voxel_sorter,max_delays_ns,13.5
voxel_sorter,period_ns,1
voxel_sorter,power_mw,182.674
voxel_sorter,setup_slack_ns,0.039217
voxel_sorter,synth_cells,16260
voxel_sorter,timed_endpoints,29640
voxel_sorter,wire_length_um,346232
