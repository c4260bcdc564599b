set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
file mkdir $work

# the constraints pick the grade's derates and the mode's test controls by these
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# libraries
suppress_msg 1212
# OpenSTA drops the clock gate's rising arc when ENA or SE is held at 1, as in
# the shift mode, which would leave every register behind a gate unclocked. The
# gate's Liberty is read from a copy without the condition on that arc.
file mkdir $work/liberty
foreach library $::env(CHECK_LIBERTY_$corner) {
  need_file $library
  if {[string match *.gz $library]} {
    read_liberty $library
    continue
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $pattern $text {\1} text] == 0} {
    read_liberty $library
    continue
  }
  set copy $work/liberty/[file tail $library]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# netlists, with each partition linked under its instance
foreach netlist $::env(CHECK_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# parasitics of the level
proc read_parasitics {spef path} {
  need_file $spef
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}
foreach spef $::env(CHECK_SPEF_$corner) {
  read_parasitics $spef ""
}

# each hardened block's parasitics under every instance of it
# Instances are found by their master, so a top that wraps another keeps its
# prefixed names (u_voxel_sorter.u_partition0).
foreach {master spef} $::env(CHECK_BLOCK_SPEF_$corner) {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  if {[llength $instances] == 0} {
    error "no instance of $master in $::env(CHECK_TOP)"
  }
  puts "parasitics: $spef under [llength $instances] instances of $master: [join [lmap instance $instances {get_full_name $instance}] {, }]"
  foreach instance $instances {
    read_parasitics $spef [get_full_name $instance]
  }
}

# constraints, read as after the clock tree so that port budgets follow it
set ::clock_tree_built 1
if {[llength $::env(CHECK_SDC_$mode)] == 0} {
  error "no constraints for the mode $mode"
}
foreach sdc $::env(CHECK_SDC_$mode) {
  need_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
