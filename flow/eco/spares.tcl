# queries and edits of a metal-only change
# Every edit goes through connect_pin, which records it for the connection
# check, so the list of edits is exactly what the netlist difference shows.

set ::eco_edits {}
set ::eco_used {}

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

# the one register whose name starts with the given RTL name
proc find_register {rtl_name} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$rtl_name\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc expect_master {inst masters} {
  if {[master_of $inst] ni $masters} {
    error "[$inst getName] is [master_of $inst], not one of $masters"
  }
}

# the net ahead of repair buffers, which layout adds anywhere
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [master_of $driver]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# the net that feeds the logic behind an input port, past a port buffer
proc port_logic_net {port} {
  set net [find_net $port]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [master_of $inst]] && [string match port_buffer* [$inst getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      $touched setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  lappend ::eco_edits [list [$inst getName] [[$iterm getMTerm] getName] [net_name $old] [net_name $net]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# A spare is free while every input is on its group's tie net and every
# output is open.
proc spare_free {inst} {
  if {[lsearch -exact $::eco_used $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# nearest free spare of a function to a point in database units
proc take_spare {function x y} {
  set best ""
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [master_of $inst] ne $function || ![spare_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $function: the change needs an all-layer release"
  }
  lappend ::eco_used $best
  puts [format "eco: %s %s at %.1f um" $function [$best getName] [expr {$best_distance / $::dbu}]]
  return $best
}

# centre of the cells on some nets, to pick the nearest spare
proc centre_of {nets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells or pins on [lmap net $nets {$net getName}]"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# a spare gate of a function on given input nets, driving a new net
proc spare_gate {function inputs output_name} {
  set nets [dict values $inputs]
  set spare [take_spare $function {*}[centre_of $nets]]
  dict for {pin net} $inputs {
    connect_pin [$spare findITerm $pin] $net
  }
  set output [new_net $output_name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      connect_pin $iterm $output
    }
  }
  return $output
}

proc write_edits {path} {
  set stream [open $path w]
  foreach edit $::eco_edits {
    puts $stream [join $edit " "]
  }
  close $stream
}
