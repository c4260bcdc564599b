# Port registers within reach
# Global placement leaves a few registers of a port cone just past the
# distance that the plan allows (Port boundary (release 1.6) in the
# specification): in run 54, nine of the derivative's scatter3_ready
# registers stood 26.1 to 26.4 um from the pin. Moved towards the pin and
# legalised, they came back to 25.5 um, since the sites near the pin are
# taken. So a register that ends a cone and stands farther from one of its
# pins than port_register_reach, but no farther than port_register_pull,
# changes places with a register of the same cell and region that is within
# the reach there, where the other one stays within the reach of its own pins
# too. Both sites are legal for both, so nothing else moves. Registers farther
# out are the listed exceptions and stay where timing put them. Distances are
# the port distance check's: pin centre to register origin.

source [level_file port_cones.tcl]

proc port_pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the pin centres of every register that ends a port cone
set register_pins {}
set register_insts {}
dict for {interface rule} $port_regions {
  foreach bterm [interface_ports $rule] {
    lassign [port_cone $bterm] cone ends
    set centre [port_pin_centre $bterm]
    dict for {name inst} $ends {
      if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
      }
      dict lappend register_pins $name $centre
      dict set register_insts $name $inst
    }
  }
}

# the farthest of a register's pins from a place, in um
proc farthest_pin {name x y} {
  set worst 0.0
  foreach centre [dict get $::register_pins $name] {
    lassign $centre px py
    set worst [expr {max($worst, hypot($x - $px, $y - $py) / double($::dbu))}]
  }
  return $worst
}

set swapped {}
set far {}
dict for {name inst} $register_insts {
  set distance [farthest_pin $name {*}[$inst getLocation]]
  if {$distance > $port_register_reach && $distance <= $port_register_pull} {
    lappend far [list $name $distance]
  }
}
puts "port reach: [llength $far] registers past $port_register_reach um"
foreach entry [lsort -real -decreasing -index 1 $far] {
  lassign $entry name distance
  set inst [dict get $register_insts $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_move 1e12
  dict for {other other_inst} $register_insts {
    if {$other eq $name || [dict exists $swapped $other] || [$other_inst getMaster] ne [$inst getMaster] \
        || [$other_inst getGroup] ne [$inst getGroup] || [$other_inst getPlacementStatus] ne [$inst getPlacementStatus]} {
      continue
    }
    lassign [$other_inst getLocation] ox oy
    if {[farthest_pin $name $ox $oy] > $port_register_reach || [farthest_pin $other $x $y] > $port_register_reach} {
      continue
    }
    set move [expr {hypot($ox - $x, $oy - $y)}]
    if {$move < $best_move} {
      set best $other
      set best_move $move
    }
  }
  if {$best eq ""} {
    puts [format "port reach: %s stays at %.1f um, no register to change places with" $name $distance]
    continue
  }
  set other_inst [dict get $register_insts $best]
  set place [$inst getLocation]
  set other_before [farthest_pin $best {*}[$other_inst getLocation]]
  set orient [$inst getOrient]
  set other_place [$other_inst getLocation]
  $inst setOrient [$other_inst getOrient]
  $inst setLocation {*}$other_place
  $other_inst setOrient $orient
  $other_inst setLocation {*}$place
  dict set swapped $name 1
  dict set swapped $best 1
  puts [format "port reach: %s from %.1f to %.1f um, %s from %.1f to %.1f um" $name $distance \
    [farthest_pin $name {*}[$inst getLocation]] $best $other_before [farthest_pin $best {*}$place]]
}
