source [file dirname [info script]]/setup.tcl

# the views take no driving cell, which a timing model would count into every arc
set source $::env(SDC)
set channel [open $source]
set text [read $channel]
close $channel
set lines {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend lines [string map [list {[file dirname [info script]]} [file dirname $source]] $line]
  }
}
set ::env(SDC) $build/abstract.sdc
set channel [open $::env(SDC) w]
puts $channel [join $lines \n]
close $channel
set ::env(SIGNOFF_ROLE) $corner

# The routed views are timed on the extracted wires with the built tree. The
# SPEF goes in ahead of the constraints, which place the port budgets at the
# mean clock arrival.
if {[info exists ::env(SPEF)]} {
  set clock_tree_built 1
  read_db $build/$::env(STAGE).odb
  read_spef $::env(SPEF)
  read_constraints
} else {
  load_stage 6_spares
  estimate_parasitics -placement
}

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $build}]
if {$::env(VIEWS) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
} else {
  write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
}
