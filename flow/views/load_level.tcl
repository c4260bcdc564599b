set repo [file normalize [file dirname [info script]]/../..]
source $repo/flow/common/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set settings $repo/flow/$level/settings.tcl
if {[file exists $settings]} {
  source $settings
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# physical libraries, the partition's abstract at the top
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
if {[info exists partition_lef]} {
  lappend lefs $partition_lef
}
foreach lef $lefs {
  need_file $lef
  read_lef $lef
}

# timing libraries of the corner
# OpenSTA drops the clock gate's rising arc when ENA or SE is held at 1, as in
# the shift mode, so the gate's Liberty is read from a copy without the
# condition on that arc, as in the flat timing check.
set work $build/handoff_check
file mkdir $work
set libraries [concat [corner_libraries $corner] $macro_libraries]
if {[info exists partition_liberty]} {
  lappend libraries $partition_liberty
}
foreach library $libraries {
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
  set copy $work/[file tail $library]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

# routed layout and its parasitics at this corner
set def $build/final.def
set spef $build/views/${level}_$corner.spef
need_file $def
need_file $spef
read_def $def
read_spef $spef

# a constraint query that finds nothing stops the session
proc strict_queries {body} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set options {}
      set patterns {}
      while {[llength $args] > 0} {
        set args [lassign $args word]
        if {$word in {-filter -of_objects}} {
          set args [lassign $args value]
          lappend options $word $value
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::loose_%1$s {*}$options $pattern]] == 0} {
            error "%1$s $pattern matches nothing"
          }
        }
      }
      if {[llength $patterns] > 0} {
        lappend options $patterns
      }
      return [::loose_%1$s {*}$options]
    } $query]
  }
  set status [catch {uplevel 1 $body} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  return -options $options $message
}
