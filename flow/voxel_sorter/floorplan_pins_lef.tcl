# pins at the places of a reference LEF
set channel [open $pin_reference_lef]
set shapes [dict create]
set pin ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set use SIGNAL
  } elseif {[regexp {^\s*USE\s+(\w+)} $line -> word] && $pin ne ""} {
    set use $word
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set layer $layer_name
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] && $pin ne "" && $use eq "SIGNAL"} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $channel

set tech [$db getTech]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "$name has no pin in $pin_reference_lef"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  $bpin setPlacementStatus PLACED
}
if {$signal_ports != [dict size $shapes]} {
  error "$signal_ports signal ports here against [dict size $shapes] pins in $pin_reference_lef"
}
puts "pins: $signal_ports placed as in $pin_reference_lef"
