set corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/common/reports.tcl

foreach name $corners {
  read_liberty -corner $name $partition_views/${partition_master}_$name.lib
}
load_stage 9_route

# The arrivals of the product that this one matches: its mean clk arrival is
# the latency target, and its port clock groups the groups' targets.
if {[info exists port_clock_match]} {
  if {![file exists $port_clock_match]} {
    error "no port clock arrivals at $port_clock_match"
  }
  set targets {}
  set channel [open $port_clock_match]
  foreach line [split [read $channel] \n] {
    if {[regexp {^group (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> name slow fast]} {
      dict set targets $name [list $slow $fast]
    } elseif {[regexp {^mean clk ([-0-9.]+) ([-0-9.]+)$} $line -> slow fast]} {
      set clock_arrival_target [list slow $slow fast $fast]
      set clock_root_target $slow
    } elseif {$line ne "" && ![string match "#*" $line] && ![string match "mean *" $line]} {
      error "unread line in $port_clock_match: $line"
    }
  }
  close $channel
  if {![info exists clock_arrival_target]} {
    error "$port_clock_match gives no mean clk arrival"
  }
}

# The slews are read with the test controls free. Held at 0, as for the
# functional timing, the scan_enable and test_mode trees carry no transition
# and are never read, while sign-off judges their slews: in run 54 three pins
# of the derivative's scan_enable tree read 61.3 ps at SS there (61.0 ps in
# this extraction), and none here.
proc free_test_controls_slews {} {
  unset_case_analysis [get_ports {scan_enable test_mode}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
  return $text
}

# the same into a report of its own
proc write_slews {name} {
  set channel [open $::build/reports/$name.rpt w]
  puts $channel [free_test_controls_slews]
  close $channel
}


# timed as sign-off's functional mode
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
write_slews 10_eco_before_slews
report_to 10_eco_before {
  report_worst_slack -max
  report_worst_slack -min
}

# Transition misses on the routed wires
# The data limit is tightened by a margin that covers the step from the
# flow's extraction to sign-off's and to flat timing, the clock limit is the
# constraints' own, and every pin over them is mended at its driver or its
# wire, in rounds, until none is left. The long trunk wires read up to 7.3 ps
# more in flat timing than in the flow, so the loads of trunk nets that span
# eco_long_trunk or more keep a wider margin.
# Applied to every trunk net, it changed 96 cells of the gated branches, and
# setup and hold missed by 10 and 17 ps.
source $repo/flow/common/trunk_nets.tcl
set_max_transition [expr {60 - $eco_data_slew_margin}] [current_design]

proc pins_near_limit {} {
  set text [free_test_controls_slews]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }

  # loads of long trunk wires against the wider margin
  foreach net_name [trunk_nets clk] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    if {$span < $::eco_long_trunk} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [$iterm getName /]
      set pin [get_pins -quiet $pin_name]
      if {$pin ne "" && [get_property $pin slew_max] > 40 - $::eco_trunk_slew_margin} {
        lappend pins $pin_name
      }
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

proc instance_of {pin} {
  return [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
}

proc over_macro {x y} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# a place next to a pin, out of the block that it belongs to
proc beside_pin {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set outline [$inst getBBox]
  set step [expr {2 * $::dbu}]
  set sides [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $step}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $step}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $step}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $step}]]]
  lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2
}

# Only the touched cells move in the legalization, and only their nets are
# routed again.
proc place_and_route_touched {touched resized moved} {
  remove_fillers
  global_route -start_incremental
  set statuses {}
  foreach inst [$::block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[lsearch -exact $touched $inst] < 0 && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  dict for {inst master} $resized {
    $inst swapMaster [$::db findMaster $master]
  }
  dict for {inst corner} $moved {
    $inst setLocation {*}$corner
  }
  detailed_placement
  dict for {inst status} $statuses {
    if {[lsearch -exact $touched $inst] < 0} {
      $inst setPlacementStatus $status
    }
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement $::fill_cells
  check_placement
  global_connect
  detailed_route -output_drc $::build/reports/10_eco_drc.rpt -top_routing_layer $::top_routing_layer
  extract_parasitics -for_timing
}

set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set changes {}
for {set round 1} {$round <= 8} {incr round} {
  set pins [pins_near_limit]
  puts "eco round $round: [llength $pins] pins within the margin"
  if {[llength $pins] == 0} {
    break
  }

  # A driver that is not SLVT takes its SLVT twin, which has the same
  # footprint and pins, so no wire moves.
  set swaps 0
  foreach pin_name $pins {
    set driver [driver_of $pin_name]
    if {$driver eq ""} {
      continue
    }
    set inst [instance_of $driver]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && [$db findMaster ${stem}SL] ne "NULL"} {
      $inst swapMaster [$db findMaster ${stem}SL]
      lappend changes "[$inst getName] $master -> ${stem}SL for $pin_name"
      incr swaps
    }
  }
  if {$swaps > 0} {
    continue
  }

  # An SLVT buffer drives too much wire or load for its size, so it goes one
  # size up. A clock buffer behind the largest driver sits at the end of a
  # long wire. Where the wire turns, mostly after crossing a partition, the
  # buffer moves to the corner, and the wire before it is only the straight
  # run.
  set resized {}
  set moved {}
  set repeaters {}
  set buffered {}
  foreach pin_name $pins {
    set driver [driver_of $pin_name]
    if {$driver eq ""} {
      continue
    }
    set inst [instance_of $driver]
    set master [[$inst getMaster] getName]

    # A partition's output or a logic cell can't go a size up here, so its
    # net gets a strong buffer at the driver. In a derivative trial, nets of
    # partition outputs detoured by routing kept 90 to 150 ps to the end.
    if {![regexp {^BUF} $master]} {
      set net [$block findNet [get_full_name [get_nets -of_objects $driver]]]
      if {$net eq "NULL" || [dict exists $buffered [$net getName]]} {
        continue
      }
      set driver_iterm ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_iterm $iterm
        }
      }
      if {$driver_iterm eq "" || [llength [$net getITerms]] < 2} {
        continue
      }
      dict set buffered [$net getName] 1
      lappend repeaters [list driver [$net getName] {*}[beside_pin $driver_iterm]]
      lappend changes "buffer at the driver [get_full_name $driver] for $pin_name"
      continue
    }
    if {![regexp {^(BUFx\w+)_ASAP7_75t_SL$} $master -> size] || [dict exists $resized $inst]} {
      continue
    }
    set step [lsearch -exact $sizes $size]
    if {$step >= 0 && $step < [llength $sizes] - 1} {
      set bigger [lindex $sizes [expr {$step + 1}]]_ASAP7_75t_SL
      dict set resized $inst $bigger
      lappend changes "[$inst getName] $master -> $bigger for $pin_name"
      continue
    }
    set load [get_pins -quiet $pin_name]
    if {[get_property $load direction] ne "input"} {
      continue
    }
    set load_inst [instance_of $load]
    if {![regexp {^BUF} [[$load_inst getMaster] getName]] || [dict exists $moved $load_inst]} {
      continue
    }
    set net [[$load_inst findITerm A] getNet]
    lassign [$inst getLocation] driver_x driver_y
    lassign [$load_inst getLocation] load_x load_y
    set width [[$load_inst getMaster] getWidth]
    set turn [expr {min(abs($driver_x - $load_x), abs($driver_y - $load_y)) > $eco_turn * $dbu && [llength [$net getITerms]] == 2}]
    if {$turn} {
      foreach corner [list [list $driver_x $load_y] [list $load_x $driver_y]] {
        lassign $corner x y
        if {![over_macro $x $y] && ![over_macro [expr {$x + $width}] $y]} {
          dict set moved $load_inst $corner
          lappend changes [format "%s moved from (%.2f, %.2f) to (%.2f, %.2f) for %s" [$load_inst getName] \
            [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin_name]
          break
        }
      }
      continue
    }

    # A straight wire, or one of several loads, gets a repeater halfway, where
    # rows allow one. A wire that crosses a partition gets it at a corner of
    # its route instead, which lies in a channel or the strip.
    set places [list \
      [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]] \
      [list $driver_x $load_y] [list $load_x $driver_y]]
    foreach place $places {
      lassign $place x y
      if {![over_macro $x $y] && ![over_macro [expr {$x + $width}] $y]} {
        lappend repeaters [list $pin_name $x $y]
        lappend changes [format "repeater at (%.2f, %.2f) for %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin_name]
        break
      }
    }
  }
  set touched [concat [dict keys $resized] [dict keys $moved]]
  foreach repeater $repeaters {
    if {[lindex $repeater 0] eq "driver"} {
      lassign $repeater kind net_name x y
      set added [insert_buffer -net $net_name -buffer_cell $eco_repeater \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_driver_buffer -net_name eco_driver_net]
    } else {
      lassign $repeater pin_name x y
      set added [insert_buffer -buffer_cell $eco_repeater -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_repeater -net_name eco_repeater_net]
    }
    lappend touched [$block findInst [get_full_name $added]]
  }
  if {[llength $touched] == 0} {
    break
  }

  place_and_route_touched $touched $resized $moved
}

# clock root delay
# Both products bring the mean clk arrival at SS to one target: buffers go in
# after the clock port, one at a time, while the mean lies more than half a
# stage below it. The base's target is its settings', the derivative's the
# base's mean of the same build, and the threshold voltages below then trim
# what is left.
if {[info exists clock_root_target]} {
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[$block findBTerm clk] getBBox]
  set inserted {}
  set before [mean_clock_arrival clk slow]
  while {[llength $inserted] < $clock_root_stages} {
    set mean [mean_clock_arrival clk slow]
    if {$mean >= $clock_root_target - $clock_root_stage / 2} {
      break
    }
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $clock_root_cell \
      -location [list $clock_root_x [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
      -buffer_name clock_root_delay -net_name clock_root_net]
    lappend inserted [$block findInst [get_full_name $buffer]]
    set port_net [[$block findBTerm clk] getNet]
  }
  foreach inst $inserted {
    lappend changes "[$inst getName] inserted for the clock root target"
  }
  if {[llength $inserted] > 0} {
    place_and_route_touched $inserted {} {}
  }
  puts [format "clock root: %d buffers, mean clk arrival %.1f ps at SS against %.1f (%.1f before)" [llength $inserted] \
    [mean_clock_arrival clk slow] $clock_root_target $before]
}

# clock latency target
# A drop-in keeps the clock edge that its port timing counts from. Where the
# settings give the mean clk arrival of the layout that it replaces, the
# cells that every register's clock passes take the threshold voltages that
# bring the mean at each loaded corner nearest that target. A twin keeps the
# footprint and pins, so no wire moves.
proc arrival_error {} {
  set worst 0.0
  dict for {name target} $::clock_arrival_target {
    set worst [expr {max($worst, abs([mean_clock_arrival clk $name] - $target))}]
  }
  return $worst
}

# the loads of the shared cells within the trunk's transition margin
proc trunk_slews_met {shared} {
  foreach entry $shared {
    foreach iterm [[[[lindex $entry 0] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName /]] slew_max] > 40 - $::eco_trunk_slew_margin} {
        return 0
      }
    }
  }
  return 1
}

if {[info exists clock_arrival_target]} {
  set shared {}
  set net [[$block findBTerm clk] getNet]
  while {[llength $shared] < 4} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUFx\w+_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem]} {
      break
    }
    lappend shared [list $inst $stem]
    set net [[$inst findITerm Y] getNet]
  }
  set choices [list {}]
  foreach entry $shared {
    set next {}
    foreach choice $choices {
      foreach flavor {L R SL} {
        lappend next [concat $choice [list [lindex $entry 1]$flavor]]
      }
    }
    set choices $next
  }
  set best [lmap entry $shared {[[lindex $entry 0] getMaster] getName}]
  set before [arrival_error]
  set best_error $before
  foreach choice $choices {
    foreach entry $shared master $choice {
      [lindex $entry 0] swapMaster [$db findMaster $master]
    }
    set error [arrival_error]
    if {$error < $best_error - 0.05 && [trunk_slews_met $shared]} {
      set best $choice
      set best_error $error
    }
  }
  foreach entry $shared master $best {
    set inst [lindex $entry 0]
    $inst swapMaster [$db findMaster $master]
    lappend changes "[$inst getName] -> $master for the clock latency target"
  }
  set means [lmap name [dict keys $clock_arrival_target] {format "%s %.1f" $name [mean_clock_arrival clk $name]}]
  puts [format "clock latency: mean arrival %s against %s, %.1f ps off (%.1f before)" [join $means ", "] \
    $clock_arrival_target $best_error $before]
}

source [level_file port_cones.tcl]

# port clock groups
# Each leaf of a group is fed again from the tree net whose arrival brings
# the mean of its registers nearest the group's target at SS, among those
# within reach, and then takes the size and threshold voltage that bring it
# nearest its targets. The base's target is the mean arrival of the group's
# clock at SS plus the offset of its side, the derivative's the base's
# arrivals at SS and FF of the same build.
source [level_file port_cones.tcl]

proc port_clock_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^portclk_(.+)_leaf\d+$} [$inst getName] -> name]} {
      dict lappend groups $name $inst
    }
  }
  return $groups
}

proc leaf_registers {leaves} {
  set registers {}
  foreach leaf $leaves {
    set registers [concat $registers [clocked_registers [[$leaf findITerm Y] getNet]]]
  }
  return $registers
}

proc group_arrival {registers property} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] $property]}]
  }
  expr {$sum / [llength $registers]}
}

# off a target at SS, and at FF where one is given
proc group_error {registers target} {
  set error [expr {abs([group_arrival $registers arrival_max_rise] - [lindex $target 0])}]
  if {[llength $target] > 1} {
    set error [expr {max($error, abs([group_arrival $registers arrival_min_rise] - [lindex $target 1]))}]
  }
  return $error
}

proc leaf_masters {} {
  set masters {}
  foreach size $::port_clock_leaf_sizes {
    foreach flavor {L R SL} {
      lappend masters BUFx${size}_ASAP7_75t_$flavor
    }
  }
  return $masters
}

# tree nets of a clock that may feed a leaf, with their drivers
proc leaf_feeds {clock} {
  set found {}
  set pending [list [[$::block findBTerm $clock] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![regexp {^(portclk_|clkbuf_sram|clock_root_delay)} [$driver getName]]} {
      lappend found [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && [regexp {^BUF} [$master getName]] \
          && ![string match portclk_* [[$iterm getInst] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc feed_of {leaf} {
  return [[$leaf findITerm A] getNet]
}

proc driver_arrival {net property} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$iterm getName /]] $property]
    }
  }
  foreach bterm [$net getBTerms] {
    return 0.0
  }
  error "no driver on [$net getName]"
}

set port_clock_groups [port_clock_groups]
if {[dict size $port_clock_groups] > 0} {
  set group_targets {}
  dict for {name leaves} $port_clock_groups {
    if {[info exists port_clock_match]} {
      if {![dict exists $targets $name]} {
        error "no arrival of port clock group $name in $port_clock_match"
      }
      dict set group_targets $name [dict get $targets $name]
    } else {
      set clock [clock_root [[lindex $leaves 0] findITerm A]]
      set side [lindex [split $name _] end]
      set offset [dict get $port_clock_offsets $side]
      dict set group_targets $name [list [expr {[mean_clock_arrival $clock slow] + $offset}]]
    }
  }

  # feeds
  set reach [expr {round($port_clock_reach * $dbu)}]
  set fed {}
  dict for {name leaves} $port_clock_groups {
    set target [dict get $group_targets $name]
    set feeds [leaf_feeds [clock_root [[lindex $leaves 0] findITerm A]]]
    foreach leaf $leaves {
      set registers [leaf_registers [list $leaf]]
      set feed [feed_of $leaf]
      set below [expr {[group_arrival $registers arrival_max_rise] - [driver_arrival $feed arrival_max_rise]}]
      lassign [$leaf getLocation] x y
      set best $feed
      set best_error [expr {abs([group_arrival $registers arrival_max_rise] - [lindex $target 0])}]
      foreach entry $feeds {
        lassign $entry net driver
        lassign [$driver getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $reach} {
          continue
        }
        set error [expr {abs([driver_arrival $net arrival_max_rise] + $below - [lindex $target 0])}]
        if {$error < $best_error - 1.0} {
          set best $net
          set best_error $error
        }
      }
      if {$best ne $feed} {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $best
        lappend fed $leaf
        lappend changes "[$leaf getName] fed from [$best getName] for port clock group $name"
      }
    }
  }
  if {[llength $fed] > 0} {
    place_and_route_touched $fed {} {}
  }

  # sizes and threshold voltages, leaf by leaf, each kept at its best
  set resized_leaves {}
  dict for {name leaves} $port_clock_groups {
    set target [dict get $group_targets $name]
    set before [group_error [leaf_registers $leaves] $target]
    foreach leaf $leaves {
      set registers [leaf_registers [list $leaf]]
      set placed [[$leaf getMaster] getName]
      set kept $placed
      set best_error [group_error $registers $target]
      foreach master [leaf_masters] {
        $leaf swapMaster [$db findMaster $master]
        set error [group_error $registers $target]
        if {$error < $best_error - 0.05} {
          set kept $master
          set best_error $error
        }
      }
      $leaf swapMaster [$db findMaster $kept]
      if {$kept ne $placed} {
        dict set resized_leaves $leaf $kept
        lappend changes "[$leaf getName] $placed -> $kept for port clock group $name"
      }
    }
    puts [format "port clock group %s: %.1f ps off its targets %s at SS and FF (%.1f before the trim)" $name \
      [group_error [leaf_registers $leaves] $target] $target $before]
  }
  if {[dict size $resized_leaves] > 0} {
    place_and_route_touched [dict keys $resized_leaves] $resized_leaves {}
  }
  dict for {name leaves} $port_clock_groups {
    set registers [leaf_registers $leaves]
    puts [format "port clock group %s routed: %.1f / %.1f ps at SS / FF against %s" $name \
      [group_arrival $registers arrival_max_rise] [group_arrival $registers arrival_min_rise] \
      [dict get $group_targets $name]]
  }
}

# The transition rounds change the clock tree, and with it the mean arrival
# that the port budgets count from. Where the settings ask for it, the
# constraints are read again, so that the swaps below judge the ports as
# sign-off will.
if {$eco_rebudget} {
  read_constraints
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
  set_max_transition [expr {60 - $eco_data_slew_margin}] [current_design]
}

# setup on the extracted wires
# Every cell of a path that ends within the margin takes its SLVT twin, in
# rounds, until no such path has a cell left to swap. A twin keeps the
# footprint and pins, so no cell moves and no wire changes.
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
  set swaps 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 2000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [instance_of $pin]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] && !($eco_swap_port_buffers && [regexp {^BUF} $master])} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] && [$db findMaster ${stem}SL] ne "NULL"} {
        set protected [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ${stem}SL]
        $inst setDoNotTouch $protected
        lappend changes "[$inst getName] $master -> ${stem}SL for setup"
        incr swaps
      }
    }
  }
  puts "eco setup round $round: $swaps threshold swaps"
  incr swapped $swaps
  if {$swaps == 0} {
    break
  }
}
puts "eco: $swapped threshold swaps for setup"

# hold after the slew rounds
# The rounds change cells and wires of the clock tree, which moved hold at
# the fast corner by up to 22 ps. Hold is repaired again as the grid-route
# stage does, and only the new cells are placed and routed.
set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] 1
}
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]
# A resized cell keeps its footprint, so the placed cells can stay locked.
remove_fillers
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -hold_missed_only
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    lappend added $inst
  }
}
lappend changes "[llength $added] hold cells"
if {[llength $added] > 0} {
  place_and_route_touched $added {} {}
} else {
  filler_placement $fill_cells
}

# hold buffers that cost setup
# Hold repair puts its buffers where the hold ends' paths meet, so they
# delay every other end of that segment too: in a base trial four of them on
# scatter1_ready's cone made the skid registers miss setup by 12.5 ps at
# sign-off. A hold buffer on a path within eco_hold_trim_setup of a miss goes
# where the hold slack through it, less its own delay at the fast corner,
# keeps the hold margin and eco_hold_trim_guard more. One goes at a time, as
# each moves the others' slacks.
proc hold_buffer_to_trim {kept} {
  set best ""
  set best_setup 1e9
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]] \
        || [dict exists $kept [$inst getName]]} {
      continue
    }
    set input [get_pins -quiet [$inst getName]/A]
    set output [get_pins -quiet [$inst getName]/Y]
    if {$input eq "" || $output eq ""} {
      continue
    }
    set setup [get_property $output slack_max]
    if {![string is double -strict $setup] || $setup >= $::eco_hold_trim_setup || $setup >= $best_setup} {
      continue
    }
    set hold [get_property $output slack_min]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[string is double -strict $hold] && $hold - $delay >= $::hold_margin + $::eco_hold_trim_guard} {
      set best $inst
      set best_setup $setup
    }
  }
  return $best
}

# The cells on the joined net are placed and routed again: its driver, or
# its loads where a port drives it.
set removed 0
set rerouted {}
set refused {}
while {$removed < $eco_hold_trim_limit} {
  set inst [hold_buffer_to_trim $refused]
  if {$inst eq ""} {
    break
  }
  set name [$inst getName]
  set ends {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ends [[$iterm getInst] getName]
    }
  }
  if {[llength $ends] == 0} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ends [[$iterm getInst] getName]
      }
    }
  }
  set setup [get_property [get_pins $name/Y] slack_max]
  remove_buffers [get_cells $name]
  if {[$block findInst $name] ne "NULL"} {
    dict set refused $name 1
    continue
  }
  lappend changes [format "%s removed, setup %.1f ps through it" $name $setup]
  incr removed
  lappend rerouted {*}$ends
}
set rerouted [lmap name [lsort -unique $rerouted] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]
if {[llength $rerouted] > 0} {
  place_and_route_touched $rerouted {} {}
}
puts "eco: $removed hold buffers removed for setup"
set_case_analysis 0 [get_ports scan_enable]

foreach line $changes {
  puts "changed $line"
}
set left [pins_near_limit]
foreach pin $left {
  puts "still within the margin: $pin"
}
puts "eco: [llength $changes] changes, [llength $left] pins still within the margin"
write_slews 10_eco_margin

# the limits of the constraints again for the reports
read_constraints
report_to 10_eco {
  puts "changes: [llength $changes]"
  foreach line $changes {
    puts $line
  }
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}
# the means and the port clock groups, which a product that matches this one reads
set channel [open $build/reports/10_eco_port_clocks.txt w]
puts $channel "# routed ECO: mean arrival of each clock and of each port clock group at SS and FF (ps)"
set_case_analysis 0 [get_ports {scan_enable test_mode}]
foreach clock {clk hclk} {
  puts $channel [format "mean %s %.2f %.2f" $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
dict for {name leaves} [port_clock_groups] {
  set registers [leaf_registers $leaves]
  puts $channel [format "group %s %.2f %.2f" $name [group_arrival $registers arrival_max_rise] \
    [group_arrival $registers arrival_min_rise]]
}
close $channel
save_stage 10_eco
