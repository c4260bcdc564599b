set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl

source [file dirname [info script]]/path_class_rules.tcl

# the level at its stage, at the slow corner with sign-off's functional mode
if {[info exists partition_liberty]} {
  read_liberty $partition_liberty
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
load_stage $::env(STAGE)
if {$::env(STAGE) in {7_cts 8_grt}} {
  set_layers
  source $repo/flow/common/trunk_nets.tcl
  source $repo/tools/route_layers.tcl
  hold_to_layers [trunk_nets clk] $clock_layers
  global_route
  estimate_parasitics -global_routing
} elseif {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set worst [report_path_classes "$level at $::env(STAGE), slow corner, functional mode" \
  $build/reports/path_classes_$::env(STAGE).rpt $::env(PATHS)]

# the worst path of each class in full
report_to path_classes_$::env(STAGE)_paths {
  foreach class $class_names {
    if {![dict exists $worst $class]} {
      continue
    }
    lassign [dict get $worst $class] slack depth wire total skew crpr start end
    puts "class $class"
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}
