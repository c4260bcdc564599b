# Interval SRAMs in the north strip, in pairs of consecutive instances (0-1,
# 2-3 and so on) with the pins of each pair facing its channel. The copy unit
# writes one pair a cycle. Half the pairs stand on each side of the gap above
# the vertical channel, where the table and configuration buses enter the
# strip.
set pair_width [expr {2 * $sram_width + $sram_pair_channel}]
set side_pairs [expr {[llength $srams] / 4}]
set pair_x {}
for {set pair $side_pairs} {$pair > 0} {incr pair -1} {
  lappend pair_x [expr {$head - $sram_head_gap / 2 - $pair * $pair_width - ($pair - 1) * $sram_back_gap}]
}
for {set pair 0} {$pair < $side_pairs} {incr pair} {
  lappend pair_x [expr {$head + $sram_head_gap / 2 + $pair * ($pair_width + $sram_back_gap)}]
}
foreach {even odd} $srams x $pair_x {
  set x [snap_down $x 0.054]
  place_macro -macro_name $even -location [list $x $sram_y] -orientation MY
  place_macro -macro_name $odd -location [list [expr {$x + $sram_width + $sram_pair_channel}] $sram_y] -orientation R0
}
