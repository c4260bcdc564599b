set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 9_route

# timed as sign-off's functional mode
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_to 10_eco_before {
  report_check_types -max_slew -violators
  report_worst_slack -max
  report_worst_slack -min
}

# Transition misses on the routed wires
# A pin whose slew on the extracted wires comes within the margin of its
# limit gets an SLVT driver of the same size. The twin has the same footprint
# and pins, so no wire moves and the routed database stays clean. The margin
# covers the step from the flow's extraction to sign-off's and to flat timing.
proc pins_near_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return $pin
  }
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

set_max_transition [expr {60 - $eco_data_slew_margin}] [current_design]
set_max_transition -clock_path [expr {40 - $eco_clock_slew_margin}] [all_clocks]
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set pins [pins_near_limit]
  puts "eco round $round: [llength $pins] pins within the margin"
  if {[llength $pins] == 0} {
    break
  }
  set changes 0
  foreach pin_name $pins {
    set driver [driver_of $pin_name]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    lappend swapped "[$inst getName] $master -> ${stem}SL for $pin_name"
    incr changes
  }
  if {$changes == 0} {
    break
  }
}
foreach line $swapped {
  puts "swapped $line"
}

# Buffers that are already SLVT and still near the limit drive too much wire
# or load for their size, so they go one size up. Only they may move in the
# legalization, and only their nets are routed again.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set resized {}
foreach pin_name [pins_near_limit] {
  set driver [driver_of $pin_name]
  if {$driver eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || [lsearch -exact $resized $inst] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+)_ASAP7_75t_SL$} $master -> size]} {
    continue
  }
  set step [lsearch -exact $sizes $size]
  if {$step < 0 || $step == [llength $sizes] - 1} {
    continue
  }
  lappend resized $inst
  lappend swapped "[$inst getName] $master -> [lindex $sizes [expr {$step + 1}]]_ASAP7_75t_SL for $pin_name"
}
if {[llength $resized] > 0} {
  remove_fillers
  global_route -start_incremental
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[lsearch -exact $resized $inst] < 0 && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $resized {
    regexp {^(BUFx\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size
    set bigger [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]_ASAP7_75t_SL
    $inst swapMaster [$db findMaster $bigger]
  }
  detailed_placement
  dict for {inst status} $statuses {
    if {[lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus $status
    }
  }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  check_placement
  global_connect
  detailed_route -output_drc $build/reports/10_eco_drc.rpt -top_routing_layer $top_routing_layer
  extract_parasitics -for_timing
}
set unmended [pins_near_limit]
foreach pin $unmended {
  puts "still within the margin: $pin"
}
puts "eco: [llength $swapped] drivers swapped, [llength $resized] of them resized, [llength $unmended] pins still within the margin"

# the limits of the constraints again for the reports
read_constraints
report_to 10_eco {
  puts "drivers swapped: [llength $swapped]"
  foreach line $swapped {
    puts $line
  }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}
save_stage 10_eco
