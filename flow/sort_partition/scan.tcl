source [file dirname [info script]]/../common/setup.tcl

load_stage 3_pdn
source $repo/flow/scan/swap.tcl
save_stage 4_scan
