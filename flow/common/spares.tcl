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
set registers {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -edge_triggered -cells -clock $clock_name] {
    set inst [$block findInst [get_full_name $cell]]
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

# anchors: register centroids in a grid of bins sized for the group count
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

# Bins without registers get no group, so the grid is refined until the
# groups reach the planned count.
proc register_bins {count} {
  set columns [expr {max(1, int(round(sqrt($count * $::core_w / $::core_h))))}]
  set bin_rows [expr {max(1, int(round(double($count) / $columns)))}]
  set bins [dict create]
  dict for {name place} $::registers {
    lassign $place x y
    set column [expr {min($columns - 1, int(($x - $::core_x0) / $::core_w * $columns))}]
    set bin_row [expr {min($bin_rows - 1, int(($y - $::core_y0) / $::core_h * $bin_rows))}]
    dict lappend bins [list $column $bin_row] $name
  }
  return $bins
}
set count $group_target
while {1} {
  set bins [register_bins $count]
  if {[dict size $bins] >= $group_target || $count > 20 * $group_target} {
    break
  }
  set count [expr {$count + max(1, $group_target / 10)}]
}
set anchors {}
foreach key [lsort [dict keys $bins]] {
  set names [dict get $bins $key]
  if {[llength $names] < $spare_bin_minimum} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [dict get $registers $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend anchors [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# a register out of reach gets a group of its own
proc nearest_anchor {x y} {
  set best 1e9
  foreach anchor $::anchors {
    lassign $anchor ax ay
    set distance [expr {hypot($x - $ax, $y - $ay)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
set reach_target [expr {$spare_reach * $spare_reach_share}]
foreach name [lsort [dict keys $registers]] {
  lassign [dict get $registers $name] x y
  if {[nearest_anchor $x $y] > $reach_target} {
    lappend anchors [list $x $y]
  }
}
puts [format "spare groups: %d planned from %.1f um2 of cells, %d from %d bins and reach" \
  $group_target $cell_area [llength $anchors] [dict size $bins]]

# row lines, cut rows joined, and what already holds them: taps, macros,
# partitions and blockages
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
  set spot [find_spot $x $y]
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
    puts [format "anchor %.2f %.2f" {*}$anchor]
  }
}
save_stage 6_spares
