source [file dirname [info script]]/../common/setup.tcl

read_lef $partition_lef
read_liberty $partition_liberty
read_verilog $build/1_synth.v
link_design $level
read_constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [$::db findMaster $master_name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

set partitions [instances_of $partition_master]
set srams [instances_of $sram_master]
if {[llength $partitions] != 4 || [llength $srams] != $sram_count} {
  error "expected four $partition_master and $sram_count $sram_master instances"
}
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size $sram_master] sram_width sram_height

# The die is the larger of the width that the partition array needs and the
# width that the array plus the SRAM strip needs at the 1.5:1 aspect.
set array_width [expr {2 * $partition_width + $partition_channel}]
set strip_height [expr {$sram_strip_gap + $sram_height + $sram_north_band}]
set width [expr {$array_width + 2 * $edge_margin}]
set height [expr {$edge_margin + 2 * $partition_height + $partition_channel + $strip_height}]
set width [expr {max($width, $die_aspect * $height)}]
set width [snap_up $width 0.108]
set height [snap_up [expr {$width / $die_aspect}] 0.54]
puts [format "die %.3f x %.3f um for partitions of %.3f x %.3f um" $width $height $partition_width $partition_height]
if {abs($width - [lindex $die_outline 0]) > 0.001 || abs($height - [lindex $die_outline 1]) > 0.001} {
  error [format "die %.3f x %.3f um is not the frozen outline %s" $width $height $die_outline]
}

initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$core_space $core_space [expr {$width - $core_space}] [expr {$height - $core_space}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Partitions in a 2x2 array, each with its crossbar, table and clock corner at
# the crossing. place_macro puts pins on track and may move a partition by half
# a track, so the channels are planned one track narrower than the limit.
set west [snap_down [expr {($width - $array_width) / 2}] 0.054]
set east [expr {$west + $partition_width + $partition_channel - 0.048}]
set south $edge_margin
set north [expr {$south + $partition_height + $partition_channel - 0.064}]
foreach name $partitions x [list $west $east $west $east] y [list $south $south $north $north] \
    orientation {R0 MY MX R180} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set head [expr {$west + $partition_width + $partition_channel / 2}]
set strip_bottom [expr {$north + $partition_height}]
set sram_y [expr {$strip_bottom + $sram_strip_gap}]
source [level_file floorplan_strip.tcl]

# macro legality
set core [$block getCoreArea]
set south_west [[$block findInst [lindex $partitions 0]] getBBox]
set north_east [[$block findInst [lindex $partitions 3]] getBBox]
set vertical [expr {([$north_east xMin] - [$south_west xMax]) / double($dbu)}]
set horizontal [expr {([$north_east yMin] - [$south_west yMax]) / double($dbu)}]
puts [format "channels %.3f um and %.3f um" $vertical $horizontal]
if {$vertical > $partition_channel || $horizontal > $partition_channel} {
  error "a channel is wider than $partition_channel um"
}
set macros [concat $partitions $srams]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  foreach other $macros {
    set neighbour [[$block findInst $other] getBBox]
    if {$other ne $name && [$box xMin] < [$neighbour xMax] && [$neighbour xMin] < [$box xMax]
        && [$box yMin] < [$neighbour yMax] && [$neighbour yMin] < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
  [$block findInst $name] setPlacementStatus FIRM
}

source [level_file floorplan_pins.tcl]

# taps, with rows kept clear of the macro edges
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# The band between the west die edge and the partitions takes wires only, so
# its rows go. Logic that global placement had pulled into it left 1,865
# routing violations there, in a layout where the register file had drifted
# out of the strip.
set band_east [[[$block findInst [lindex $partitions 0]] getBBox] xMin]
set band_south [[[$block findInst [lindex $partitions 0]] getBBox] yMin]
set band_north [[[$block findInst [lindex $partitions 2]] getBBox] yMax]
set band_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $band_east && [$box yMin] >= $band_south && [$box yMax] <= $band_north} {
    odb::dbRow_destroy $row
    incr band_rows
  }
}
set band_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "BLOCK" && [$box xMax] <= $band_east && [$box yMin] >= $band_south && [$box yMax] <= $band_north} {
    odb::dbInst_destroy $inst
    incr band_cells
  }
}
puts "west band: $band_rows rows and $band_cells tap cells removed"

report_design_area
save_stage 2_floorplan
