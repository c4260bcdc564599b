# Port cones and their placement regions
# Each interface's cones (the logic between its pins and the first or last
# registers, with those registers) are put in one exclusive region at its
# pins, the same boxes in both products (Port boundary (release 1.6) in the
# specification).

source [level_file port_cones.tcl]

proc region_box {box} {
  lmap value $box {expr {round($value * $::dbu)}}
}

set port_region_cells {}
dict for {interface rule} $port_regions {
  lassign [interface_cones $rule] cells inputs outputs
  set registers [dict merge $inputs $outputs]
  set members [dict merge $cells $registers]
  set region [odb::dbRegion_create $block port_$interface]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box [dict get $rule boxes] {
    odb::dbBox_create $region {*}[region_box $box]
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region port_$interface]
  set cell_area 0.0
  dict for {name inst} $members {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set port_region_cells $interface [dict keys $members]
  puts [format "port region %s: %d cells (%d registers), %.1f um2 of cells in %.1f um2 (%.0f%%)" $interface \
    [dict size $members] [dict size $registers] $cell_area $area [expr {100.0 * $cell_area / $area}]]
}

# registers that stand alone in a box of their own
if {[info exists port_register_boxes]} {
  foreach {pattern box} $port_register_boxes {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
      set region [odb::dbRegion_create $block port_register_$name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region {*}[region_box $box]
      [odb::dbGroup_create $region port_register_$name] addInst $inst
      incr found
    }
    if {$found != 1} {
      error "$found registers match $pattern, where one should"
    }
  }
}
