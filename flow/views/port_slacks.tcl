source [file dirname [info script]]/../common/setup.tcl

# routed level at this corner
if {[info exists partition_liberty]} {
  read_liberty $partition_liberty
}
read_db $build/final.odb
read_spef $build/views/${level}_$corner.spef

# The hand-off constraints are read in a session that has sourced nothing of
# the sign-off installation, and may source no file themselves.
if {[info exists ::env(HANDOFF_SDC)]} {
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
  strict_queries {
    read_sdc $::env(SDC)
  }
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
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set setup [worst_slack_of max -from [all_clocks] -through $port]
    set hold [worst_slack_of min -from [all_clocks] -through $port]
    puts $channel "port crpr=$crpr $name setup $setup hold $hold"
    if {[get_property $port direction] eq "input" && $setup eq "none" && $hold eq "none"} {
      set registers [worst_slack_of max -from $port -to [all_registers]]
      set outputs [worst_slack_of max -from $port -to [all_outputs]]
      puts $channel "unclocked crpr=$crpr $name registers $registers outputs $outputs"
    }
  }
}
close $channel
