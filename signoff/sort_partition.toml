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
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
