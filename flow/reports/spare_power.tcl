set clock_tree_built 1
source [file dirname [info script]]/../common/setup.tcl

if {[info exists partition_views]} {
  read_liberty $partition_views/${partition_master}_$corner.lib
}
load_stage final

# the spares' share of the level's power, by the timer's default activity
proc power_columns {text} {
  set sums {0.0 0.0 0.0 0.0}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+spare_} $line -> internal switching leakage total]} {
      set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
    }
  }
  return $sums
}
sta::redirect_string_begin
report_power -instances [get_cells spare_*]
set spare_text [sta::redirect_string_end]
report_to spare_power {
  report_power
  lassign [power_columns $spare_text] internal switching leakage total
  puts [format "spare cells %d: internal %.3e W, switching %.3e W, leakage %.3e W, total %.3e W" \
    [llength [get_cells spare_*]] $internal $switching $leakage $total]
}
