source [file dirname [info script]]/../common/setup.tcl

read_liberty $partition_liberty
load_stage 4_scan
set_layers
source [level_file port_cones.tcl]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_port {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return $port
}

# the output port leaves its tie, whose cells go once they drive nothing
proc free_output {port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

if {$port_places_def ne ""} {
  source [level_file port_places.tcl]
}

if {[info exists port_regions] && $port_regions_placed} {
  source [level_file port_regions.tcl]
}
global_placement -density $place_density

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on $clock, which has no chains"
  }
}

# chain ends at their scan pins
# The flop of a top chain nearest each of its scan pins ends the chain, and
# one farther than the reach goes into a small region of its own in the north
# band under the pin (Port boundary (release 1.6) in the specification).
proc pin_centre_of {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nearest flop within reach, or past it the nearest outside the port
# regions whose paths keep the slack to go farther
proc flop_slack {inst} {
  set worst 1e9
  foreach pin {D QN} {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc nearest_flop {order x y excluded} {
  set ranked {}
  foreach inst $order {
    if {$inst in $excluded || [matches_any [$inst getName] $::scan_no_chain_end]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y) / double($::dbu)}]
    # a flop of a port region stays in it, so it serves only within reach
    if {[$inst getGroup] ne "NULL" && $distance > $::chain_end_reach} {
      continue
    }
    lappend ranked [list $inst $distance]
  }
  set ranked [lsort -real -index 1 $ranked]
  lassign [lindex $ranked 0] best best_distance
  if {$best_distance <= $::chain_end_reach} {
    return [list $best $best_distance]
  }
  set best_slack -1e9
  foreach entry [lrange $ranked 0 [expr {$::chain_end_candidates - 1}]] {
    lassign $entry inst distance
    set slack [flop_slack $inst]
    if {$slack >= $::chain_end_slack} {
      return [list $inst $distance]
    }
    if {$slack > $best_slack} {
      set best $inst
      set best_distance $distance
      set best_slack $slack
    }
  }
  list $best $best_distance
}

proc hold_near_pin {inst name x y} {
  set core [$::block getCoreArea]
  set half [expr {round($::chain_end_box / 2 * $::dbu)}]
  set box [list [expr {max($x - $half, [$core xMin])}] [expr {[$core yMax] - round($::chain_end_band * $::dbu)}] \
    [expr {min($x + $half, [$core xMax])}] [$core yMax]]
  foreach region [$::block getRegions] {
    foreach other [$region getBoundaries] {
      if {[lindex $box 0] < [$other xMax] && [$other xMin] < [lindex $box 2] && [lindex $box 1] < [$other yMax] \
          && [$other yMin] < [lindex $box 3]} {
        if {[string match chain_end_* [$region getName]]} {
          # the other end of a chain whose pins stand together
          [$::block findGroup [$region getName]] addInst $inst
          $inst setLocation [expr {([$other xMin] + [$other xMax]) / 2}] [expr {([$other yMin] + [$other yMax]) / 2}]
          return
        }
        puts "chain end [$inst getName] for $name: its box meets region [$region getName], left in place"
        return
      }
    }
  }
  set region [odb::dbRegion_create $::block chain_end_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  [odb::dbGroup_create $region chain_end_$name] addInst $inst
  $inst setLocation [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}

proc chain_ends_at_pins {bit order} {
  set in_name scan_in\[$bit\]
  set out_name scan_out\[$bit\]
  lassign [pin_centre_of [find_port $in_name]] in_x in_y
  lassign [pin_centre_of [find_port $out_name]] out_x out_y
  lassign [nearest_flop $order $in_x $in_y {}] first first_distance
  lassign [nearest_flop $order $out_x $out_y [list $first]] last last_distance
  set kept [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $first] $last]
  foreach inst [list $first $last] distance [list $first_distance $last_distance] name [list in_$bit out_$bit] \
      x [list $in_x $out_x] y [list $in_y $out_y] {
    if {$distance > $::chain_end_reach} {
      hold_near_pin $inst $name $x $y
    }
    puts [format "chain %d end %s: %s %.1f um from its pin after global placement" $bit $name [$inst getName] $distance]
  }
  concat [list $first] $kept [list $last]
}

estimate_parasitics -placement

# Each clock's flops are cut into vertical slices, west to east, one a chain,
# and a slice is walked in 4 um bands that turn at its ends.
set band [expr {int(4.0 * $dbu)}]
dict for {clock bits} $scan_chains {
  set flops [dict get $domains $clock]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $bits])))}]
  if {$per_chain > $scan_chain_limit} {
    error "$per_chain flops a chain on $clock is over the limit of $scan_chain_limit"
  }
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
  foreach bit $bits {
    set slice [lrange $by_x 0 [expr {$per_chain - 1}]]
    set by_x [lrange $by_x $per_chain end]
    set keyed {}
    foreach entry $slice {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # no chain ends on a synchronizer's first stage
    set turns [llength $order]
    while {[incr turns -1] > 0 && [matches_any [[lindex $order end] getName] $scan_no_chain_end]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {$port_places_def ne ""} {
      set order [chain_with_ends $bit $order]
    } elseif {[info exists chain_end_bits] && $bit in $chain_end_bits} {
      set order [chain_ends_at_pins $bit $order]
    }

    set input [find_port scan_in\[$bit\]]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$bit]
      $input connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [find_port scan_out\[$bit\]]
    free_output $output
    $output connect $previous
    puts "chain $bit: [llength $order] flops on $clock, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
if {$port_places_def ne ""} {
  place_port_buffers
}
global_connect

save_stage 5_gpl
