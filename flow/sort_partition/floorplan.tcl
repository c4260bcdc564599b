source [file dirname [info script]]/../common/setup.tcl
source $repo/flow/scan/rules.tcl

read_verilog $build/1_synth.v
link_design $level
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# core from the utilization, taps and spare cells included
set tap_area [master_area [$db findMaster $tap_cell]]
set row_height 0.27
set width 100.0
for {set pass 0} {$pass < 4} {incr pass} {
  set height [expr {$core_aspect * $width}]
  set taps [expr {($height / $row_height) * ($width / $tap_distance + 2)}]
  set total [expr {$cell_area * (1 + $placement_growth) * (1 + $spare_area_share) + $taps * $tap_area + $macro_area}]
  set width [expr {sqrt($total / $core_utilization / $core_aspect)}]
}
set width [snap_up $width 0.432]
set height [snap_up [expr {$core_aspect * $width}] 0.54]
puts [format "core %.3f x %.3f um, cells %.1f um2 after scan, macros %.1f um2" $width $height $cell_area $macro_area]

set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin_x $core_margin_y [expr {$width + $core_margin_x}] [expr {$height + $core_margin_y}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# SRAMs along the south edge, in two mirrored pairs whose pins face the bank logic between them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set x3 [expr {$core_margin_x + floor(($width - $sram_width) / 0.054) * 0.054}]
set x2 [expr {$x3 - $sram_channel - $sram_width}]
set x1 [expr {$x2 - 2 * $sram_halo - $sram_width}]
set x0 [expr {$x1 - $sram_channel - $sram_width}]
set positions [list $x0 $x1 $x2 $x3]
foreach name $srams x $positions {
  if {$x < $core_margin_x} {
    error "$name is planned west of the core"
  }
  foreach other $srams other_x $positions {
    if {$other ne $name && $x < $other_x + $sram_width && $other_x < $x + $sram_width} {
      error "$name is planned over $other"
    }
  }
}
foreach name $srams x $positions orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $core_margin_y] -orientation $orientation -exact
}

# M4 tracks through the SRAM pins
# Flush with the core, the SRAMs' M4 pins fall halfway between the platform's
# tracks, where the router finds no access to them, so the M4 grid is laid
# through the pins instead.
set m4 [[$db getTech] findLayer M4]
set m4_pitch [expr {round(0.048 * $dbu)}]
set pin [[[$block findInst [lindex $srams 0]] findITerm addr_in\[0\]] getBBox]
set m4_offset [expr {(([$pin yMin] + [$pin yMax]) / 2) % $m4_pitch}]
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {double($m4_offset) / $dbu}] -y_pitch 0.048

# taps; rows beside the SRAMs under the tap distance are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# macro legality
set core [$block getCoreArea]
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  foreach other $srams {
    set neighbour [[$block findInst $other] getBBox]
    if {$other ne $name && [$box xMin] < [$neighbour xMax] && [$neighbour xMin] < [$box xMax]
        && [$box yMin] < [$neighbour yMax] && [$neighbour yMin] < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
  [$block findInst $name] setPlacementStatus FIRM
}

report_design_area
save_stage 2_floorplan
