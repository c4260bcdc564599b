source [file dirname [info script]]/../common/setup.tcl

# every cell, fill, decap and tap included, with the supply connections
read_db $build/final.odb
write_verilog -include_pwr_gnd $::env(NETLIST)
