# clock nets from a port down to those that reach a register or an SRAM,
# through buffers, inverters and clock gates
proc trunk_nets {port} {
  set found {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend found [$net getName]
    }
    lappend pending {*}$next
  }
  return $found
}
