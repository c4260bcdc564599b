foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_verilog $::env(REPO)/tests/cases/grade/sram.v
link_design sram_top
if {[catch {read_sdc $::env(REPO)/tests/cases/grade/sram.sdc} message]} {
  puts "stopped: $message"
  exit 1
}
puts "typical-only: $typical_only_libraries"
