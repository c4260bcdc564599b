# Port cones
# An input's cone runs from its pin through combinational cells to the first
# registers it reaches, an output's back from its pin to the last registers
# that drive it. Clock gates and macros end a cone like registers.

# clock port behind a flop, through buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [$driver getName]
    }
  }
  return none
}

proc is_register {master} {
  if {[$master isBlock]} {
    return 1
  }
  regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}}
}

# cells of a port's cone and the registers that end it
proc port_cone {bterm} {
  set cone {}
  set ends {}
  set seen {}
  set pending [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {![signal_net $net] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        dict set ends [$inst getName] $inst
        continue
      }
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      if {[dict size $cone] > $::port_cone_limit} {
        error "the cone of [$bterm getName] holds over $::port_cone_limit cells"
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  list $cone $ends
}


# ports of an interface by its patterns
proc interface_ports {rule} {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern [dict get $rule ports] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# cone cells, input registers and output registers of an interface; a
# register that ends an input cone counts as an input register only
proc interface_cones {rule} {
  set cells {}
  set inputs {}
  set outputs {}
  foreach bterm [interface_ports $rule] {
    lassign [port_cone $bterm] cone ends
    set cells [dict merge $cells $cone]
    dict for {name inst} $ends {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        dict set inputs $name $inst
      } else {
        dict set outputs $name $inst
      }
    }
  }
  foreach name [dict keys $inputs] {
    dict unset outputs $name
  }
  list $cells $inputs $outputs
}

# registers clocked through a clock net, below its buffers and clock gates
proc clocked_registers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}
