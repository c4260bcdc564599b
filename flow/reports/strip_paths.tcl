# Placed stages time ideal clocks, later ones the tree.
if {$::env(STAGE) ni {5_gpl 6_place 6_spares}} {
  set clock_tree_built 1
}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/path_class_rules.tcl

# the level at its stage, at the slow corner with sign-off's functional mode
if {[info exists partition_liberty]} {
  read_liberty $partition_liberty
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
load_stage $::env(STAGE)
set_layers
if {$::env(STAGE) in {7_cts 8_grt}} {
  source $repo/flow/common/trunk_nets.tcl
  source $repo/tools/route_layers.tcl
  hold_to_layers [trunk_nets clk] $clock_layers
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The strip's paths by their ends: the interval port, the SRAMs' read
# outputs into the read multiplexer, and the copy unit's writes into them.
set srams [get_cells -hierarchical -filter "is_memory==1" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set groups [list \
  "interval inputs" [list -from [get_ports {interval_valid interval_address*}]] \
  "interval outputs" [list -to [get_ports {interval_ready interval_data*}]] \
  "SRAM reads" [list -through $sram_outputs] \
  "SRAM writes" [list -to $sram_inputs]]

set channel [open $build/reports/strip_paths_$::env(STAGE).rpt w]
puts $channel [format "%s at %s, slow corner, functional mode" $level $::env(STAGE)]
puts $channel [format "%-17s %9s %6s %6s %8s %s" group slack depth wire% ends "worst start -> end"]
set worst {}
foreach {name options} $groups {
  set path_ends [find_timing_paths -path_delay max {*}$options -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  set path_end [lindex $path_ends 0]
  lassign [path_figures $path_end] depth wire total
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $channel [format "%-17s %9.1f %6d %6.1f %8d %s -> %s" $name [get_property $path_end slack] $depth \
    [expr {100.0 * $wire / max($total, 1e-9)}] [llength $path_ends] $start $end]
  lappend worst $name $start $end
}
close $channel
puts [exec cat $build/reports/strip_paths_$::env(STAGE).rpt]

report_to strip_paths_$::env(STAGE)_full {
  foreach {name start end} $worst {
    puts "group $name"
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
