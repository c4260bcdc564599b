source [file dirname [info script]]/../common/setup.tcl

load_stage 4_scan
set_layers

global_placement -density $place_density
source $repo/flow/scan/stitch.tcl
global_connect
check_constraints

save_stage 5_gpl
