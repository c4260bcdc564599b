source [file dirname [info script]]/load_level.tcl

# The hand-off constraints are read in a session that has sourced nothing of
# the sign-off installation, and may source no file themselves.
if {[info exists ::env(HANDOFF_SDC)]} {
  need_file $::env(HANDOFF_SDC)
  rename ::source ::project_source
  proc ::source {args} {
    error "the hand-off constraints source [lindex $args end]"
  }
  set status [catch {strict_queries {read_sdc $::env(HANDOFF_SDC)}} message options]
  rename ::source {}
  rename ::project_source ::source
  if {$status} {
    return -options $options $message
  }
  foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$helper] ne ""} {
      error "$helper is defined in the hand-off session"
    }
  }
} else {
  set clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(MODE)
  set ::env(SIGNOFF_ROLE) $corner
  need_file $::env(SDC)
  strict_queries {
    read_sdc $::env(SDC)
  }
  set_propagated_clock [all_clocks]
}
# worst slack in ps over a set of paths, none where no path is timed
proc worst_slack_of {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

# Paths through a port are read at the port. OpenSTA finds no path through
# a port, and a search for each port took minutes per session, so an input
# gives the slack at its pin, which sees only the paths that start there, and
# the outputs come from one search that keeps the worst path to each.
proc input_slack {port side} {
  set pin [sta::get_port_pin_error port $port]
  if {[sta::pin_case_logic_value $pin] in {0 1}} {
    return none
  }
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || $slack > 1e29} {
    return none
  }
  return [format %.4f $slack]
}

proc output_slacks {side} {
  set found {}
  foreach end [find_timing_paths -from [all_clocks] -to [all_outputs] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return [dict map {name slack} $found {format %.4f $slack}]
}

# An input that only unclocked arrivals reach (rst_n)
proc is_clocked {port} {
  set pin [sta::get_port_pin_error port $port]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        if {[lindex [[$paths next] tag] 3] ne "unclocked"} {
          $paths finish
          return 1
        }
      }
      $paths finish
    }
  }
  return 0
}

# Every data port is timed on the paths that a clock launches. An input that
# no clock launches (rst_n) is timed to the registers and to the outputs
# apart, since only its paths to outputs read the port budgets.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $::env(SLACKS) w]
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  puts $channel "design crpr=$crpr setup [worst_slack_of max -from [all_clocks]] hold [worst_slack_of min -from [all_clocks]]"
  set output_setup [output_slacks max]
  set output_hold [output_slacks min]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {[get_property $port direction] ne "input"} {
      set setup [expr {[dict exists $output_setup $name] ? [dict get $output_setup $name] : "none"}]
      set hold [expr {[dict exists $output_hold $name] ? [dict get $output_hold $name] : "none"}]
      puts $channel "port crpr=$crpr $name setup $setup hold $hold"
    } elseif {[is_clocked $port]} {
      puts $channel "port crpr=$crpr $name setup [input_slack $port max] hold [input_slack $port min]"
    } else {
      puts $channel "port crpr=$crpr $name setup none hold none"
      set registers [worst_slack_of max -from $port -to [all_registers]]
      set outputs [worst_slack_of max -from $port -to [all_outputs]]
      puts $channel "unclocked crpr=$crpr $name registers $registers outputs $outputs"
    }
  }
}
close $channel
