source $::env(REPO)/flow/common/platform.tcl

set top $::env(TOP)
set out $::env(BUILD)
set reports $out/reports
file mkdir $reports

set_thread_count $::env(THREADS)

read_liberty -dont_use $dont_use_cells {*}[corner_libraries slow]
read_liberty {*}$macro_libraries
if {$::env(BLOCK_LIBS) ne ""} {
  read_liberty {*}$::env(BLOCK_LIBS)
}
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

foreach block $::env(BLOCKS) {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$::env(RTL_FILES)

# registers as written, so that sign-off's register pairing holds
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff -read_dir $::env(REPO)/constraints $::env(SDC)

# Enables of eight bits and more become clock gates, with the test enable that
# the scan stage joins to scan_enable. The configuration words that change
# once a frame then no longer clock every cycle, and their hold multiplexers go.
# The scatter output stage's registers keep their multiplexers: a gate's enable
# wants 70 ps of setup at SS, and scatterN_ready drives those enables from the
# pin within the cycle.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 \
  -except {*u_scatter?.scatter_data* *u_scatter?.skid_data*}

if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
  source $::env(SYNTH_SETTINGS)
}

synthesize -stages $out/synth_stages

# hints for the equivalence proof, which pairs registers behind the inferred
# clock gates through them
file delete -force $out/synth_hints
write_hints $out/synth_hints

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 -fields {fanout cap slew} > $reports/synth_paths.rpt
report_wns > $reports/synth_wns.rpt
write_netlist $out/1_synth.v
