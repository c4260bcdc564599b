source [file dirname [info script]]/setup.tcl

if {[info exists partition_liberty]} {
  read_liberty $partition_liberty
}
load_stage 6_place
set_layers

# one group, in the base layers for later metal-only changes
set spare_rows {
  {SDFHx1 SDFHx1 BUFx4 TIEHIx1 TIELOx1}
  {INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1}
}
set spare_group [concat {*}$spare_rows]
set spare_flavor R

proc spare_master {cell} {
  set master [$::db findMaster ${cell}_ASAP7_75t_$::spare_flavor]
  if {$master eq "NULL"} {
    error "no master for spare $cell"
  }
  return $master
}

proc to_um {value} {
  expr {double($value) / $::dbu}
}

# registers and their clocks
# The timer counts SRAMs and partitions among the registers. They are left
# out, because a group anchored at a macro's centre is moved to the free rows
# beside it, where there may be no flop.
set registers {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -edge_triggered -cells -clock $clock_name] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2}]
    set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2}]
    dict set registers [$inst getName] [list $x $y $clock_name]
  }
}
if {[dict size $registers] == 0} {
  error "no registers found"
}

# group count from the area share, against the cells as placed
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getName] ne $tap_cell} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set group_area 0.0
foreach cell $spare_group {
  set master [spare_master $cell]
  set group_area [expr {$group_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set group_target [expr {max(1, int(round($spare_area_share * $cell_area * (1 + $spare_growth) / $group_area)))}]

# anchors
# Groups follow the registers. The registers are split into one cluster for
# each planned group by k-means, every register weighing the same, and every
# group stands at the register nearest the centroid of its cluster, so no
# group stands where no register is and dense logic gets more groups.
set register_xs {}
set register_ys {}
foreach name [lsort [dict keys $registers]] {
  lassign [dict get $registers $name] x y
  lappend register_xs $x
  lappend register_ys $y
}
set register_count [llength $register_xs]

# index of the nearest centre of every register, and its squared distance
proc assign {centres} {
  set owners {}
  set distances {}
  foreach x $::register_xs y $::register_ys {
    set best 1e18
    set owner 0
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set owner $index
      }
      incr index
    }
    lappend owners $owner
    lappend distances $best
  }
  return [list $owners $distances]
}

# register indices of every cluster
proc members {owners count} {
  set clusters [lrepeat $count {}]
  set index 0
  foreach owner $owners {
    lset clusters $owner [concat [lindex $clusters $owner] $index]
    incr index
  }
  return $clusters
}

# Lloyd passes, each centre to the centroid of its registers
proc settle {centres} {
  for {set pass 0} {$pass < $::spare_cluster_passes} {incr pass} {
    set owners [lindex [assign $centres] 0]
    set moved {}
    foreach centre $centres cluster [members $owners [llength $centres]] {
      if {[llength $cluster] == 0} {
        lappend moved $centre
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach index $cluster {
        set sum_x [expr {$sum_x + [lindex $::register_xs $index]}]
        set sum_y [expr {$sum_y + [lindex $::register_ys $index]}]
      }
      lappend moved [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# seeds: the centroid of all registers, then the farthest register each time
set middle_x [expr {[tcl::mathop::+ {*}$register_xs] / $register_count}]
set middle_y [expr {[tcl::mathop::+ {*}$register_ys] / $register_count}]
set centres [list [list $middle_x $middle_y]]
while {[llength $centres] < $group_target} {
  set distances [lindex [assign $centres] 1]
  set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
  lappend centres [list [lindex $register_xs $farthest] [lindex $register_ys $farthest]]
}
set centres [settle $centres]

# A small cluster gives up its group to the largest cluster, which is split at
# its register farthest from the centre. What is still small after eight such
# rounds keeps no group.
proc spread {centres} {
  set owners [lindex [assign $centres] 0]
  set clusters [members $owners [llength $centres]]
  set sizes [lmap cluster $clusters {llength $cluster}]
  set kept {}
  foreach centre $centres size $sizes {
    if {$size >= $::spare_cluster_minimum} {
      lappend kept $centre
    }
  }
  return [list $kept $clusters $sizes]
}
for {set round 0} {$round < 8} {incr round} {
  lassign [spread $centres] kept clusters sizes
  if {[llength $kept] == [llength $centres]} {
    break
  }
  foreach index [lsort -integer -decreasing -indices $sizes] {
    if {[llength $kept] >= [llength $centres]} {
      break
    }
    lassign [lindex $centres $index] cx cy
    set best -1.0
    set seed {}
    foreach member [lindex $clusters $index] {
      set x [lindex $register_xs $member]
      set y [lindex $register_ys $member]
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$distance > $best} {
        set best $distance
        set seed [list $x $y]
      }
    }
    lappend kept $seed
  }
  set centres [settle $kept]
}
set centres [settle [lindex [spread $centres] 0]]

# the register nearest each centroid
proc anchors_of {centres} {
  set anchors {}
  set owners [lindex [assign $centres] 0]
  foreach centre $centres cluster [members $owners [llength $centres]] {
    lassign $centre cx cy
    set best 1e18
    set anchor {}
    foreach index $cluster {
      set x [lindex $::register_xs $index]
      set y [lindex $::register_ys $index]
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set anchor [list $x $y]
      }
    }
    if {$anchor ne ""} {
      lappend anchors $anchor
    }
  }
  return $anchors
}

# A register that is still out of reach gets one more group, at the register
# within the reach target of it that has the most registers within
# spare_density_radius, so the group also serves the logic around it.
proc neighbours {x y radius} {
  set count 0
  set limit [expr {$radius * $radius}]
  foreach rx $::register_xs ry $::register_ys {
    if {($rx - $x) * ($rx - $x) + ($ry - $y) * ($ry - $y) <= $limit} {
      incr count
    }
  }
  return $count
}
set reach_target [expr {$spare_reach * $spare_reach_share}]
set anchors [anchors_of $centres]
set added 0
while {1} {
  set distances [lindex [assign $anchors] 1]
  set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
  if {sqrt([lindex $distances $farthest]) <= $reach_target} {
    break
  }
  set fx [lindex $register_xs $farthest]
  set fy [lindex $register_ys $farthest]
  set best {}
  set best_count -1
  foreach x $register_xs y $register_ys {
    if {hypot($x - $fx, $y - $fy) <= $reach_target} {
      set count [neighbours $x $y $spare_density_radius]
      if {$count > $best_count} {
        set best_count $count
        set best [list $x $y]
      }
    }
  }
  lappend anchors $best
  incr added
}
puts [format "spare groups: %d planned from %.1f um2 of cells, %d placed, %d of them for reach" \
  $group_target $cell_area [llength $anchors] $added]

# row lines, cut rows joined, and what already holds them: taps, macros,
# partitions and blockages
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_x1 [to_um [$core xMax]]
set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend lines [$box yMin] [list [to_um [$box xMin]] [to_um [$box xMax]] [$row getOrient]]
}
set line_ys [lsort -integer [dict keys $lines]]
set row_count [llength $line_ys]
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set index 0} {$index < $::row_count} {incr index} {
    set y [to_um [lindex $::line_ys $index]]
    if {$y + $::row_height > $y0 + 1e-6 && $y < $y1 - 1e-6} {
      dict lappend ::taken $index [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? $spare_macro_gap : 0.0}]
    take [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
      [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

# placed cells of every row
set row_of [dict create]
for {set index 0} {$index < $row_count} {incr index} {
  dict set row_of [lindex $line_ys $index] $index
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_of [$box yMin]]} {
    continue
  }
  set first [dict get $row_of [$box yMin]]
  set height [expr {max(1, int(round(([to_um [$box yMax]] - [to_um [$box yMin]]) / $row_height)))}]
  for {set index $first} {$index < $first + $height} {incr index} {
    dict lappend row_cells $index [list [to_um [$box xMin]] [to_um [$box xMax]]]
  }
}

proc row_width {cells} {
  set width 0.0
  foreach cell $cells {
    set width [expr {$width + [to_um [[spare_master $cell] getWidth]]}]
  }
  return $width
}

proc free {index x0 x1} {
  if {$index < 0 || $index >= $::row_count} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::lines [lindex $::line_ys $index]] {
    lassign $segment s0 s1
    if {$x0 >= $s0 - 1e-6 && $x1 <= $s1 + 1e-6} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $index]} {
    foreach span [dict get $::taken $index] {
      lassign $span s0 s1
      if {$x0 < $s1 - 1e-6 && $s0 < $x1 - 1e-6} {
        return 0
      }
    }
  }
  return 1
}

# nearest free spot for both rows of a group, searched outward from the
# anchor, row pair by row pair, until a farther row cannot be nearer
proc find_spot {x y} {
  set widths [lmap cells $::spare_rows {row_width $cells}]
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set base_row [expr {int(($y - [to_um [lindex $::line_ys 0]]) / $::row_height)}]
  set base_x [expr {$::core_x0 + round(($x - $span / 2 - $::core_x0) / $::site_width) * $::site_width}]
  set best {}
  set best_distance 1e9
  set steps [expr {int(($::core_x1 - $::core_x0) / $::site_width)}]
  for {set shift 0} {$shift < $::row_count} {incr shift 2} {
    if {$shift * $::row_height > $best_distance} {
      break
    }
    foreach index [lsort -unique [list [expr {$base_row - $shift}] [expr {$base_row + $shift}]]] {
      for {set step 0} {$step <= $steps && $step * $::site_width < $best_distance} {incr step} {
        set found 0
        foreach direction {1 -1} {
          set x0 [expr {$base_x + $direction * $step * $::site_width}]
          if {[free $index $x0 [expr {$x0 + [lindex $widths 0]}]] && [free [expr {$index + 1}] $x0 [expr {$x0 + [lindex $widths 1]}]]} {
            set distance [expr {hypot($step * $::site_width, $shift * $::row_height)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $index $x0]
            }
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
  }
  return $best
}

# A group takes the free spot within spare_spot_window of its anchor that
# covers the least width of placed cells, nearest first among equals, so the
# legalizer moves as few cells of the logic around it as it can.
proc quiet_spot {x y} {
  set widths [lmap cells $::spare_rows {row_width $cells}]
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]
  set window $::spare_spot_window
  set base_row [expr {int(($y - [to_um [lindex $::line_ys 0]]) / $::row_height)}]
  set base_x [expr {$::core_x0 + round(($x - $span / 2 - $::core_x0) / $::site_width) * $::site_width}]
  set reach_rows [expr {int($window / $::row_height)}]
  set reach_sites [expr {int($window / $::site_width)}]
  set near [dict create]
  for {set index [expr {$base_row - $reach_rows}]} {$index <= $base_row + $reach_rows + 1} {incr index} {
    set nearby {}
    if {[dict exists $::row_cells $index]} {
      foreach cell [dict get $::row_cells $index] {
        lassign $cell c0 c1
        if {$c1 > $base_x - $window - 1e-6 && $c0 < $base_x + $span + $window + 1e-6} {
          lappend nearby $cell
        }
      }
    }
    dict set near $index $nearby
  }
  set best {}
  set best_covered 1e9
  set best_distance 1e9
  for {set index [expr {$base_row - $reach_rows}]} {$index <= $base_row + $reach_rows} {incr index} {
    for {set step [expr {-$reach_sites}]} {$step <= $reach_sites} {incr step} {
      set distance [expr {hypot($step * $::site_width, ($index - $base_row) * $::row_height)}]
      if {$distance > $window} {
        continue
      }
      set x0 [expr {$base_x + $step * $::site_width}]
      set covered 0.0
      foreach row_offset {0 1} width $widths {
        set row [expr {$index + $row_offset}]
        if {![free $row $x0 [expr {$x0 + $width}]]} {
          set covered -1
          break
        }
        foreach cell [dict get $near $row] {
          lassign $cell c0 c1
          set overlap [expr {min($c1, $x0 + $width) - max($c0, $x0)}]
          if {$overlap > 0} {
            set covered [expr {$covered + $overlap}]
          }
        }
      }
      if {$covered < 0} {
        continue
      }
      if {$covered < $best_covered - 1e-6 || ($covered < $best_covered + 1e-6 && $distance < $best_distance)} {
        set best [list $index $x0]
        set best_covered $covered
        set best_distance $distance
      }
    }
  }
  return $best
}

# clocks of the registers within reach of an anchor, most common first
proc anchor_clocks {x y} {
  set counts [dict create]
  dict for {name place} $::registers {
    lassign $place rx ry clock
    if {hypot($rx - $x, $ry - $y) <= $::spare_reach} {
      dict incr counts $clock
    }
  }
  set order [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return [dict keys $order]
}

# groups: fixed cells, inputs on the group's tie-low cell, outputs open
set group_index 0
foreach anchor $anchors {
  lassign $anchor x y
  set spot [quiet_spot $x $y]
  if {$spot eq ""} {
    set spot [find_spot $x $y]
  }
  if {$spot eq ""} {
    error [format "no room for a spare group near (%.2f, %.2f)" $x $y]
  }
  lassign $spot row_index x0
  set clocks [anchor_clocks $x $y]
  if {[llength $clocks] == 0} {
    set clocks [list [get_name [lindex [all_clocks] 0]]]
  }
  set prefix [format "spare_%03d" $group_index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  $tie_net setSigType SIGNAL
  set flop_index 0
  set cell_index 0
  set group_cells {}
  foreach cells $spare_rows row_offset {0 1} {
    set row_y [lindex $line_ys [expr {$row_index + $row_offset}]]
    set orient [lindex [dict get $lines $row_y] 0 2]
    set cursor $x0
    foreach cell $cells {
      set master [spare_master $cell]
      set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix $cell_index $cell]]
      incr cell_index
      $inst setOrient $orient
      $inst setLocation [expr {int(round($cursor * $dbu))}] $row_y
      $inst setPlacementStatus FIRM
      lappend group_cells $inst
      set width [to_um [$master getWidth]]
      dict lappend taken [expr {$row_index + $row_offset}] [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]
      if {$cell eq "TIELOx1"} {
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          # flops hang on the root of a clock that their neighbours use, so
          # the tree balances them and putting one to use moves no clock wire
          set clock [lindex $clocks [expr {min($flop_index, [llength $clocks] - 1)}]]
          incr flop_index
          $iterm connect [$block findNet [get_name [lindex [get_property [get_clocks $clock] sources] 0]]]
        } else {
          $iterm connect $tie_net
        }
      }
    }
  }
  foreach inst $group_cells {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr group_index
}
# cells that the groups now cover move to the nearest free sites
detailed_placement
check_placement
global_connect
check_constraints

report_to spares {
  puts [format "groups %d, cells %d, reach target %.1f um" $group_index [expr {$group_index * [llength $spare_group]}] $reach_target]
  foreach anchor $anchors {
    lassign $anchor x y
    puts [format "anchor %.2f %.2f, %d registers within %.1f um" $x $y \
      [neighbours $x $y $spare_density_radius] $spare_density_radius]
  }
}
save_stage 6_spares
