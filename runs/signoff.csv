name,figure,value
sort_partition,bench_points_per_cycle,3.77
sort_partition,cell_area_um2,4704.94
sort_partition,core_area_um2,14674.7
sort_partition,die_area_um2,15224.3
sort_partition,excepted_endpoints,0
sort_partition,exceptions,3
sort_partition,hold_slack_ns,0.009641
sort_partition,period_ns,0.9375
sort_partition,power_mw,22.7438
sort_partition,setup_slack_ns,0.017927
sort_partition,synth_cells,20706
sort_partition,timed_endpoints,27130
sort_partition,wire_length_um,146411
voxel_sorter,bench_points_per_cycle,3.77
voxel_sorter,cell_area_um2,5619.47
voxel_sorter,core_area_um2,113055
voxel_sorter,die_area_um2,114542
voxel_sorter,excepted_endpoints,14814
voxel_sorter,exceptions,15
voxel_sorter,hold_slack_ns,0.007257
voxel_sorter,max_delays_ns,13.4375
voxel_sorter,period_ns,0.9375
voxel_sorter,power_mw,163.841
voxel_sorter,setup_slack_ns,0.00262
voxel_sorter,synth_cells,15002
voxel_sorter,timed_endpoints,30658
voxel_sorter,wire_length_um,364703
voxel_sorter_w,bench_points_per_cycle,3.77
voxel_sorter_w,cell_area_um2,5585.55
voxel_sorter_w,core_area_um2,113055
voxel_sorter_w,die_area_um2,114542
voxel_sorter_w,excepted_endpoints,14814
voxel_sorter_w,exceptions,15
voxel_sorter_w,hold_slack_ns,0.006165
voxel_sorter_w,max_delays_ns,13.4375
voxel_sorter_w,period_ns,0.9375
voxel_sorter_w,power_mw,151.607
voxel_sorter_w,setup_slack_ns,0.017224
voxel_sorter_w,synth_cells,14965
voxel_sorter_w,timed_endpoints,30578
voxel_sorter_w,wire_length_um,345300
