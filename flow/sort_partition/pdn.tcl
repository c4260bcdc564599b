source [file dirname [info script]]/../common/setup.tcl

load_stage 2_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAM supply stripes on M4 meet the M5 straps above them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no supply on [[$iterm getMTerm] getName]"
    }
  }
}

# signal pins between the straps, facing the corner where the channels cross
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

set die [$block getDieArea]
set corner_x [expr {[$die xMax] / double($dbu) - $pin_corner_gap}]
set corner_y [expr {[$die yMax] / double($dbu) - $pin_corner_gap}]
set north_pins [ports_matching [lrange $north_pin_groups 1 end]]
set east_pins [ports_matching $east_pin_groups]
set north_length [expr {1.25 * [llength $north_pins] * $pin_spacing_tracks * 0.048}]
set east_length [expr {1.25 * [llength $east_pins] * $pin_spacing_tracks * 0.064}]
set_io_pin_constraint -pin_names [ports_matching [lindex $north_pin_groups 0]] \
  -region top:[expr {$corner_x - 2}]-$corner_x
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$corner_x - 2.5 - $north_length}]-[expr {$corner_x - 2.5}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$corner_y - $east_length}]-$corner_y
place_pins -hor_layers M6 -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -corner_avoidance $pin_corner_gap

save_stage 3_pdn
