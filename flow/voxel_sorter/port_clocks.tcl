# Port clock groups
# The input registers and the output registers of each interface are clocked
# as two groups, each by leaf buffers of its own, one for each cluster of
# sinks. The leaves are fed from the tree net whose arrival brings the
# group's mean nearest its target, an offset
# from the mean arrival of all registers of its clock at SS (Port boundary
# (release 1.6) in the specification, design review DR-17).

source [level_file port_cones.tcl]

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# the pin that a register's clock is taken at: that of a clock gate above it
# behind at most three of the tree's buffers, or its own
proc clock_sink {inst} {
  set sink [$inst findITerm CLK]
  set iterm $sink
  set buffers 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [clock_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$driver findITerm CLK]
      set sink $iterm
    } elseif {[regexp {^(BUF|INV)} $master] && [incr buffers] <= 3} {
      set iterm [$driver findITerm A]
    } else {
      break
    }
  }
  return $sink
}

proc centre {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {round($xs / [llength $iterms])}] [expr {round($ys / [llength $iterms])}]
}

proc mean_arrival {registers property} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] $property]}]
  }
  expr {$sum / [llength $registers]}
}

proc new_clock_buffer {master name x y group} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  list $inst $net
}

# tree nets of a clock with their drivers' places
proc feed_candidates {clock} {
  set found {}
  foreach net [clock_nets $clock] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lappend found [list $net $driver]
  }
  return $found
}

set port_clock_groups_built {}
dict for {interface rule} [dict merge $port_regions $port_clock_extra] {
  lassign [interface_cones $rule] cells inputs outputs
  set region_group [$block findGroup port_$interface]
  foreach side {in out} registers [list [dict values $inputs] [dict values $outputs]] {
    if {[llength $registers] == 0} {
      continue
    }
    set name ${interface}_$side
    set sinks {}
    foreach inst $registers {
      set sink [clock_sink $inst]
      dict set sinks [$sink getName /] $sink
    }
    # sinks already taken by an earlier group stay there
    foreach key [dict keys $sinks] {
      if {[dict exists $port_clock_groups_built taken $key]} {
        dict unset sinks $key
      }
    }
    if {[dict size $sinks] == 0} {
      continue
    }
    set clock [clock_root [lindex [dict values $sinks] 0]]
    dict for {key sink} $sinks {
      if {[clock_root $sink] ne $clock} {
        error "group $name mixes clocks: $key on [clock_root $sink] against $clock"
      }
    }
    set sink_list [dict values $sinks]
    foreach key [dict keys $sinks] {
      dict set port_clock_groups_built taken $key 1
    }

    # clusters along the group's longer side
    set xs [lmap iterm $sink_list {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sink_list {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $sink_list]
    set fanout [expr {[dict exists $rule fanout] ? [dict get $rule fanout] : $port_clock_fanout}]
    set count [expr {int(ceil([llength $sorted] / double($fanout)))}]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]

    lassign [centre $sink_list] root_x root_y
    set leaves {}
    for {set index 0} {$index < $count} {incr index} {
      set cluster [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      lassign [centre $cluster] x y
      lassign [new_clock_buffer $port_clock_leaf_cell portclk_${name}_leaf$index $x $y $region_group] leaf leaf_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      lappend leaves $leaf
    }
    # the registers that the group's leaves clock
    set clocked {}
    foreach leaf $leaves {
      set clocked [concat $clocked [clocked_registers [[$leaf findITerm Y] getNet]]]
    }
    dict set port_clock_groups_built $name [list clock $clock leaves $leaves registers $clocked \
      x $root_x y $root_y]
  }
}

# feeds
# The leaves are first fed from the nearest tree net of their clock, which
# gives the delay below the feed; they then take the net whose arrival is
# nearest the target less that delay, among those within the reach.
set clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {scan_enable test_mode}]
estimate_parasitics -placement
foreach clock {clk hclk} {
  set all {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] && [clock_root $iterm] eq $clock} {
      lappend all $inst
    }
  }
  dict set clock_registers $clock $all
}
# the base's arrivals, where this product matches them
if {[info exists port_clock_match_cts]} {
  if {![file exists $port_clock_match_cts]} {
    error "no port clock arrivals at $port_clock_match_cts"
  }
  set port_clock_targets {}
  set channel [open $port_clock_match_cts]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> name slow fast]} {
      dict set port_clock_targets $name $slow
    } elseif {$line ne "" && ![string match "#*" $line]} {
      error "unread line in $port_clock_match_cts: $line"
    }
  }
  close $channel
}
set reach [expr {round($port_clock_reach * $dbu)}]
dict for {name group} $port_clock_groups_built {
  if {$name eq "taken"} {
    continue
  }
  set clock [dict get $group clock]
  set leaves [dict get $group leaves]
  set registers [dict get $group registers]
  set side [lindex [split $name _] end]
  if {[info exists port_clock_targets] && [dict exists $port_clock_targets $name]} {
    set target [dict get $port_clock_targets $name]
  } else {
    set target [expr {[mean_arrival [dict get $clock_registers $clock] arrival_max_rise] + [dict get $port_clock_offsets $side]}]
  }
  set candidates {}
  foreach entry [feed_candidates $clock] {
    lassign $entry net driver
    if {[regexp {^(portclk_|clkbuf_sram)} [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - [dict get $group x]) + abs($y - [dict get $group y])}]
    lappend candidates [list $net $driver $distance]
  }
  set candidates [lsort -integer -index 2 $candidates]
  set near [lindex $candidates 0]
  foreach leaf $leaves {
    [$leaf findITerm A] connect [lindex $near 0]
  }
  estimate_parasitics -placement
  set below [expr {[mean_arrival $registers arrival_max_rise] - \
    [get_property [get_pins [[lindex $near 1] getName /]] arrival_max_rise]}]
  for {set pass 0} {$pass < $port_clock_passes} {incr pass} {
    set best ""
    foreach entry $candidates {
      lassign $entry net driver distance
      if {$distance > $reach && $best ne ""} {
        break
      }
      set error [expr {abs([get_property [get_pins [$driver getName /]] arrival_max_rise] + $below - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $entry
        set best_error $error
      }
    }
    foreach leaf $leaves {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [lindex $best 0]
    }
    estimate_parasitics -placement
    set below [expr {[mean_arrival $registers arrival_max_rise] - \
      [get_property [get_pins [[lindex $best 1] getName /]] arrival_max_rise]}]
  }
  estimate_parasitics -placement
  set arrival [mean_arrival $registers arrival_max_rise]
  puts [format "port clock group %s: %d registers, %d leaves, fed from %s %.1f um away, %.1f ps at SS against %.1f" \
    $name [llength $registers] [llength [dict get $group leaves]] [[lindex $best 0] getName] \
    [expr {[lindex $best 2] / double($dbu)}] $arrival $target]
}

# the groups' arrivals, which a product that matches this one reads
set channel [open $build/reports/7_cts_port_clocks.txt w]
puts $channel "# port clock groups at the clock tree stage: group, mean arrival at SS and FF (ps), placement estimate"
dict for {name group} $port_clock_groups_built {
  if {$name ne "taken"} {
    set registers [dict get $group registers]
    puts $channel [format "%s %.2f %.2f" $name [mean_arrival $registers arrival_max_rise] [mean_arrival $registers arrival_min_rise]]
  }
}
close $channel
unset_case_analysis [get_ports {scan_enable test_mode}]
