set repo [file normalize [file dirname [info script]]/../..]
source $repo/flow/common/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set corner slow
set_thread_count $::env(THREADS)
set settings $repo/flow/$level/settings.tcl
if {[file exists $settings]} {
  source $settings
}

# routed layout from its DEF, the partition's abstract at the top
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
if {[info exists partition_lef]} {
  lappend lefs $partition_lef
}
foreach path [concat $lefs [list $build/final.def $extraction_rules $rc_script]] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $build/final.def

# via resistances
# The technology LEF gives the cuts no resistance. The platform's RC settings
# give them in kilohms a cut, and the database takes ohms.
set channel [open $rc_script]
set via_count 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "no cut layer $name in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "via %s %.1f ohm" $name [$layer getResistance]]
    incr via_count
  }
}
close $channel
if {$via_count == 0} {
  error "no via resistance in $rc_script"
}

# ASAP7 has one set of extraction rules, so every corner gets the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
file mkdir $build/views
foreach name {slow typical fast} {
  write_spef $build/views/${level}_$name.spef.tmp
  file rename -force $build/views/${level}_$name.spef.tmp $build/views/${level}_$name.spef
}
