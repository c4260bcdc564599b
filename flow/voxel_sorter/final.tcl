set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 10_eco

# The port regions served placement alone. Each member that ended outside
# its region is listed, and the regions leave the final database: the port
# distance check judges the places that they were for.
set outside 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] \
          && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      puts "outside its region [$region getName]: [$inst getName]"
      incr outside
    }
  }
}
set regions [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "port regions: $regions dropped from the final database, $outside members outside their region"

# The database and DEF are written before extraction, which drops the
# router's patches.
check_placement
save_stage final

# netlist and parasitics
# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
set views $build/views
file mkdir $views
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $views/$level.v
set_extraction_rules_file $extraction_rules
extract_parasitics
foreach name {slow typical fast} {
  write_spef $views/${level}_$name.spef
}

# timing on the extracted wires, each corner with its own parasitics
foreach name $corners {
  read_spef -corner $name $views/${level}_$name.spef
}
report_to final_limits {
  report_check_types -max_slew -max_capacitance -violators
}

# reports in the functional mode of sign-off
set_case_analysis 0 [get_ports {scan_enable test_mode}]
report_stage final
report_clock_tree final_clock
report_to final_clock_wire {
  report_clock_wire
  report_clock_slew
}
report_to final_checks {
  check_placement
  check_antennas
  detailed_route -check_only
}

# static drop from the bump sites
# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
report_to final_drop {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc
  }
}

# GDS with the layouts of the kit's cells and the partitions
foreach path [concat $cell_gds [list $partition_gds]] {
  if {![file exists $path]} {
    error "no layout $path"
  }
}
exec klayout -zz -r $repo/flow/voxel_sorter/stream_gds.py \
  -rd tech=$layer_map \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs [list $partition_lef]]] \
  -rd cells=[join $cell_gds] -rd blocks=$partition_gds -rd empty=$empty_cells \
  -rd def=$build/final.def -rd out=$build/final.gds >& $build/logs/final_stream.log
