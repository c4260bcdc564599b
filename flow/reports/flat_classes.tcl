# the block flat, as the own flat timing check reads it
source [file dirname [info script]]/../../checks/flat_design.tcl
source [file dirname [info script]]/path_class_rules.tcl

report_path_classes "flat block, $corner corner, $mode mode" $::env(REPORT) $::env(PATHS)
