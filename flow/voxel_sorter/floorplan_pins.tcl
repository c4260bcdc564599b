# Every pin keeps the layer, shape and place of release 1.5's LEF where the
# settings name it (Port boundary (release 1.6) in the specification).
if {$pin_reference_lef ne ""} {
  source [file join [file dirname [info script]] floorplan_pins_lef.tcl]
  return
}

# ports by prefix
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc scan_ports {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

# The clock enters at the southwest corner on M6, where its trunk starts.
set clock_y [expr {$edge_margin / 2}]
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] -force_to_die_boundary

# The partitions' scan, reset and test pins sit at the crossing, so their top
# ports are on the south edge under the vertical channel.
set array_middle [expr {$south + $partition_height + $partition_channel / 2}]
set_io_pin_constraint -pin_names [concat [ports_matching {rst_n scan_enable test_mode}] [scan_ports 0 31]] \
  -region bottom:[expr {$head - 30}]-[expr {$head + 30}]
set_io_pin_constraint -pin_names [ports_matching {ahb_* hclk hresetn}] \
  -region left:[expr {$strip_bottom + 4}]-[expr {$height - $pin_corner_gap}]
set_io_pin_constraint -pin_names [concat [ports_matching frame_*] [scan_ports 39 39]] \
  -region left:[expr {$strip_bottom - 36}]-$strip_bottom
set_io_pin_constraint -pin_names [ports_matching interval_*] \
  -region top:[expr {$width * 0.15}]-[expr {$width * 0.85}]
set_io_pin_constraint -pin_names [ports_matching scatter*] \
  -region right:[expr {$array_middle - 50}]-[expr {$array_middle + 50}]

# the top's own chains are cut west to east, so their ports follow in order
set segment [expr {($width - 2 * $edge_margin) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
  set begin [expr {$edge_margin + $chain * $segment}]
  set_io_pin_constraint -pin_names [scan_ports [expr {32 + $chain}] [expr {32 + $chain}]] \
    -region top:$begin-[expr {$begin + $segment}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $pin_corner_gap
