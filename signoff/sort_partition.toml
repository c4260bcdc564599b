include = "signoff/sort_partition.limits.toml"
design = "designs/sort_partition.json"

[files]
synth = "build/sort_partition/1_synth.v"
def = "build/sort_partition/final.def"
gds = "build/sort_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sort_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sort_partition_shift.sdc"]

# port budgets, as the partition's constraints derive them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5625]
output_ns = [0.0, 0.5625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.63]
output_ns = [0.0, 0.63]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the top's interval SRAM, for the testbench around the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# the testbench again with assertions bound to inner signals, which the
# main bench may not hold
[[extra_bench]]
top = "voxel_sorter_tb"
files = [
  "rtl/ahb_slave.sv",
  "rtl/bit_synchronizer.sv",
  "rtl/channel_pipeline.sv",
  "rtl/config_broadcast.sv",
  "rtl/copy_unit.sv",
  "rtl/crossbar.sv",
  "rtl/dispatcher.sv",
  "rtl/frame_controller.sv",
  "rtl/interval_ram.sv",
  "rtl/interval_read_port.sv",
  "rtl/interval_table.sv",
  "rtl/partition_channel.sv",
  "rtl/prefix_unit.sv",
  "rtl/register_file.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/scatter_pipeline.sv",
  "rtl/staging_register.sv",
  "rtl/voxel_sorter.sv",
  "tb/ahb_master.sv",
  "tb/design_assertions.sv",
  "tb/interval_reader.sv",
  "tb/scatter_sink.sv",
  "tb/voxel_sorter_tb.sv"
]
plusargs = ["+test=core_reset +seed=7", "+test=both_resets +seed=3", "+test=ahb_reset +seed=4", "+test=ahb_errors +seed=5",
  "+test=user_access +seed=6"]
