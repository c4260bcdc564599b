set repo [file normalize [file dirname [info script]]/../..]
source $repo/flow/common/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# a part of a stage script, the level's own or else its base level's
proc level_file {name} {
  foreach folder [list $::level {*}[expr {[info exists ::base_level] ? $::base_level : ""}]] {
    set path $::repo/flow/$folder/$name
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $name for $::level"
}

set settings $repo/flow/$level/settings.tcl
if {[file exists $settings]} {
  source $settings
}
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

# libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# A script that sets corners before this file times them all in one session.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat [corner_libraries $name] $macro_libraries] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat [corner_libraries $corner] $macro_libraries] {
    read_liberty $lib
  }
}
set_dont_use $layout_dont_use_cells
source $repo/tools/repair_scope.tcl

# hold repair, with the level's delay cells freed for it alone
# Ends that already meet the margin get no padding. Padded as well, the
# partition's scan inputs took three delay cells each and 42 ps of hold slack
# at the fast corner, which cost 200 ps of setup at the slow one.
proc repair_hold {margin} {
  if {[llength $::hold_delay_cells] > 0} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  repair_timing -hold -hold_margin $margin -hold_missed_only
  if {[llength $::hold_delay_cells] > 0} {
    set_dont_use [get_lib_cells $::hold_delay_cells]
  }
}

# constraints and wire values
proc read_constraints {} {
  strict_queries {
    read_sdc $::env(SDC)
  }
  source $::rc_script
}

proc load_stage {name} {
  read_db $::build/$name.odb
  set ::db [ord::get_db]
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc report_to {name body} {
  file mkdir $::build/reports
  sta::redirect_file_begin $::build/reports/$name.rpt
  set status [catch {uplevel 1 $body} message options]
  sta::redirect_file_end
  return -options $options $message
}

# a constraint query that finds nothing stops the stage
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

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "the constraints leave endpoints untimed"
  }
}

proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
