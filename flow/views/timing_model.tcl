source [file dirname [info script]]/../common/setup.tcl

# The model is written without driving cells, since it would count the clock
# port's driver into every arc.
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
set constraints $build/timing_model_$corner.sdc
set channel [open $constraints w]
puts $channel [join $lines \n]
close $channel
set ::env(SIGNOFF_ROLE) $corner

# routed level at this corner
if {[info exists partition_liberty]} {
  read_liberty $partition_liberty
}
read_db $build/final.odb
read_spef $build/views/${level}_$corner.spef
set clock_tree_built 1
strict_queries {
  read_sdc $constraints
}

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(LIBERTY)
