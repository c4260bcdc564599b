source [file dirname [info script]]/../common/setup.tcl

read_liberty $partition_liberty
load_stage 3_pdn
source $repo/flow/scan/swap.tcl
save_stage 4_scan
