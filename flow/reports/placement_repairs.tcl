source [file dirname [info script]]/../common/setup.tcl

# The top's timing-driven placement from the placed scan netlist, with or
# without its own repairs kept (KEEP=1 or 0). HOLD_TEST_CONTROLS=1 holds the
# test controls by case analysis during placement, as release 1.3 did.
read_liberty $partition_liberty
load_stage 5_gpl
set_layers

foreach port {scan_enable test_mode} {
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name ${port}_root -net_name ${port}_tree
}
if {$::env(HOLD_TEST_CONTROLS)} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_placement -timing_driven -skip_initial_place -density $place_density \
  -keep_resize_below_overflow $::env(KEEP)

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

if {$::env(HOLD_TEST_CONTROLS)} {
  unset_case_analysis [get_ports {scan_enable test_mode}]
}
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set functional [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "placement repairs kept %s: %d cells added, %d removed, %d resized; worst setup %.1f ps, %.1f ps with the test controls at 0" \
  $::env(KEEP) $added $removed $resized $worst $functional]
