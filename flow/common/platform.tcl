set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_256x256.lef]

# liberty by corner
proc corner_libraries {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set release [expr {$group eq "INVBUF" ? 220122 : 211120}]
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# the SRAM views are typical only and in ns, so they go last
set macro_libraries [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]

# layouts for the GDS merge; the SRAM abstracts have none
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap flavor {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds}]
set empty_cells [join [lmap lef $macro_lefs {file rootname [file tail $lef]}] |]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules

# flops only where a scan twin exists (DFFHQNx1..3), no latches, no stock scan cells
# The full adder comes in one weak size only. Mapped by synthesis, 1,641 of
# its 2,282 output nets broke the 60 ps transition limit at placement in a
# partition and each took a buffer, so adders are built from gates that
# repair can size.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* FAx1_*
}

# Layout may size the swapped scan flops (SDFHx1 to SDFHx4): a flop's output
# with four loads broke the transition limit from SDFHx1 and took a buffer.
set layout_dont_use_cells [lreplace $dont_use_cells [lsearch $dont_use_cells SDF*] [lsearch $dont_use_cells SDF*] SDFL*]

# liberty list for other tools: tclsh platform.tcl CORNER [quoted]
if {[info exists ::argv0] && [file tail $::argv0] eq "platform.tcl"} {
  set files [concat [corner_libraries [lindex $::argv 0]] $macro_libraries]
  if {[lindex $::argv 1] eq "quoted"} {
    puts [join [lmap file $files {string cat ' $file '}] ", "]
  } else {
    puts [join $files " "]
  }
}
