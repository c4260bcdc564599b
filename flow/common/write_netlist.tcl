source [file dirname [info script]]/setup.tcl

load_stage $::env(STAGE)

# ports that the reference leaves out
foreach pattern [split $::env(REMOVE_PORTS)] {
  foreach bterm [$block getBTerms] {
    if {[string match "$pattern*" [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
