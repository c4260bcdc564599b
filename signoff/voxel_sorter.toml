include = ["signoff/voxel_sorter.limits.toml", "signoff/voxel_sorter_bumps.toml"]
design = "design.json"

# the routed partition's hand-off views; an early run may name the placed ones
[vars]
partition_views = "build/sort_partition/views"

[files]
synth = "build/voxel_sorter/1_synth.v"
def = "build/voxel_sorter/final.def"
gds = "build/voxel_sorter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voxel_sorter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voxel_sorter_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "sort_partition"
lef = "$partition_views/sort_partition.lef"
gds = "build/sort_partition/final.gds"
lib = { slow = "$partition_views/sort_partition_slow.lib", fast = "$partition_views/sort_partition_fast.lib", typical = "$partition_views/sort_partition_typical.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes a 4 KB window, and the fabric's ahb_hsel stands for the upper address bits"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "bursts are ignored, and of the protection bits only ahb_hprot[1] (privileged) is read, because data or opcode, bufferable and cacheable change nothing in a register access. Only ahb_htrans[1] tells a transfer from IDLE or BUSY."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 24 bits"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously by the two flops of the reset synchronizer and released by them on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index", "u_ahb_slave.request_write", "u_ahb_slave.request_data", "u_register_file.read_data", "u_register_file.error"]
reason = "capture registers held steady from before the request until after the synchronized acknowledge, and taken only under the synchronized request or acknowledge, with each of rst_n and hresetn held low for at least its minimum length in cycles of both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_file.acknowledge", "u_reset_synchronizer.reset_register_n"]
reason = "register handshake request and acknowledge, and the core's reset state, each through a bit_synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_register_file.u_ahb_reset_synchronizer.metastable"]
reason = "the AHB reset state enters the core through a bit_synchronizer; hresetn is otherwise synchronous to hclk"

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
  "tb/ahb_master.sv",
  "tb/design_assertions.sv",
  "tb/interval_reader.sv",
  "tb/scatter_sink.sv",
  "tb/voxel_sorter_tb.sv"
]
plusargs = ["+test=core_reset +seed=7", "+test=both_resets +seed=3", "+test=ahb_reset +seed=4", "+test=ahb_errors +seed=5",
  "+test=user_access +seed=6"]
