name,figure,value
sort_partition,bench_points_per_cycle,3.77
sort_partition,cell_area_um2,4771.76
sort_partition,core_area_um2,14674.7
sort_partition,die_area_um2,15224.3
sort_partition,excepted_endpoints,0
sort_partition,exceptions,3
sort_partition,hold_slack_ns,0.011069
sort_partition,period_ns,1
sort_partition,power_mw,22.0478
sort_partition,setup_slack_ns,0.026186
sort_partition,synth_cells,20729
sort_partition,timed_endpoints,27130
sort_partition,wire_length_um,150532
voxel_sorter,bench_points_per_cycle,3.77
voxel_sorter,cell_area_um2,5598.2
voxel_sorter,core_area_um2,113055
voxel_sorter,die_area_um2,114542
voxel_sorter,excepted_endpoints,14806
voxel_sorter,exceptions,15
voxel_sorter,hold_slack_ns,0.009709
voxel_sorter,max_delays_ns,13.5
voxel_sorter,period_ns,1
voxel_sorter,power_mw,158.684
voxel_sorter,setup_slack_ns,0.031871
voxel_sorter,synth_cells,14355
voxel_sorter,timed_endpoints,30106
voxel_sorter,wire_length_um,342056
