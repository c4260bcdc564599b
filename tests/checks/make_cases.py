#!/usr/bin/env python3
import hashlib
import json
import os
import struct
import sys

FOLDER = sys.argv[1]
GRADE = os.path.abspath("constraints/grade.tcl")


def write(name, text):
    path = os.path.join(FOLDER, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


# timing: a block used twice under a small top, with a clock buffer at each level

def block(chain=0, name="small_block"):
    lines = [
        f"module {name} (clk, d, q);",
        "  input clk;",
        "  input d;",
        "  output q;",
        "  wire clk_leaf;",
        "  wire n1;",
        "  wire n2;",
        "  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));",
        "  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_leaf), .D(d), .QN(n1));",
    ]
    source = "n1"
    for index in range(chain):
        lines.append(f"  wire p{index};")
        lines.append(f"  INVx1_ASAP7_75t_R slow{index} (.A({source}), .Y(p{index}));")
        source = f"p{index}"
    lines += [
        f"  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_leaf), .D({source}), .QN(n2));",
        "  DFFHQNx1_ASAP7_75t_SL r3 (.CLK(clk_leaf), .D(n2), .QN(q));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def top(delay=0, prefix=""):
    block0, block1 = (f"\\{prefix}u_block{index} " if prefix else f"u_block{index}" for index in range(2))
    lines = [
        "module small_top (clk, d, q);",
        "  input clk;",
        "  input d;",
        "  output q;",
        "  wire clk_root;",
        "  wire m;",
        "  wire m_late;",
        "  wire m_later;",
        "  wire n;",
        "  BUFx12f_ASAP7_75t_R root (.A(clk), .Y(clk_root));",
        f"  small_block {block0} (.clk(clk_root), .d(d), .q(m));",
        "  HB1xp67_ASAP7_75t_R hold0 (.A(m), .Y(m_late));",
        "  HB1xp67_ASAP7_75t_R hold1 (.A(m_late), .Y(m_later));",
        f"  small_block {block1} (.clk(clk_root), .d(m_later), .q(n));",
    ]
    clock = "clk_root"
    for index in range(delay):
        lines.append(f"  wire late{index};")
        lines.append(f"  BUFx2_ASAP7_75t_R delay{index} (.A({clock}), .Y(late{index}));")
        clock = f"late{index}"
    lines += [
        f"  DFFHQNx1_ASAP7_75t_R r_top (.CLK({clock}), .D(n), .QN(q));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def spef(design, nets):
    lines = [
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"',
        '*VERSION "0"', '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
    ]
    for net, driver, loads, cap in nets:
        lines += [f"*D_NET {net} {cap}", "*CONN"]
        for pin, way in [(driver, "O")] + [(load, "I") for load in loads]:
            lines.append(f"*P {pin} {way}" if ":" not in pin else f"*I {pin} {way}")
        lines += ["*CAP", f"1 {net}:1 {cap}", "*RES", f"1 {driver} {net}:1 2"]
        lines += [f"{index + 2} {net}:1 {load} 2" for index, load in enumerate(loads)]
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def block_spef(leaf_cap):
    return spef("small_block", [
        ("clk_leaf", "clock_buffer:Y", ["r1:CLK", "r2:CLK", "r3:CLK"], leaf_cap),
        ("n2", "r2:QN", ["r3:D"], 0.5),
    ])


def sdc(period):
    return "\n".join([
        f"create_clock -name clk -period {period} [get_ports clk]",
        f"source {GRADE}",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]",
        "set_load 10 [all_outputs]",
        "set_input_delay -clock clk -max 100 [get_ports d]",
        "set_input_delay -clock clk -min 150 [get_ports d]",
        "set_output_delay -clock clk -max 100 [get_ports q]",
        "set_output_delay -clock clk -min 0 [get_ports q]",
    ]) + "\n"


write("timing/block.v", block())
write("timing/block_slow_path.v", block(chain=120))
write("timing/top.v", top())
write("timing/top_late_register.v", top(delay=60))
write("timing/block.spef", block_spef(1.5))
write("timing/block_heavy_leaf.spef", block_spef(200))
write("timing/top.spef", spef("small_top", [("clk_root", "root:Y", ["u_block0:clk", "u_block1:clk"], 2.0)]))

# the same top wrapped as the derivative is, so that the blocks' names carry a prefix
write("timing/top_wrapped.v", top(prefix="u_wrap."))
write("timing/top_wrapped_late_register.v", top(delay=60, prefix="u_wrap."))
write("timing/top_wrapped.spef", spef("small_top", [("clk_root", "root:Y", ["u_wrap\\.u_block0:clk",
                                                                           "u_wrap\\.u_block1:clk"], 2.0)]))
write("timing/func.sdc", sdc(1000))
write("timing/shift.sdc", sdc(10000))


# scan: two chains in a block, one of its own in the top

def spare_flops(number):
    prefix = f"spare_{number:03d}"
    lines = [f"  wire {prefix}_tie_low;", f"  TIELOx1_ASAP7_75t_R {prefix}_04_TIELOx1 (.L({prefix}_tie_low));"]
    for index in range(2):
        lines.append(f"  SDFHx1_ASAP7_75t_R {prefix}_{index:02d}_SDFHx1 (.CLK(clk), .D({prefix}_tie_low), "
                     f".SE({prefix}_tie_low), .SI({prefix}_tie_low), .QN());")
    return lines


def scan_block(cross=False, stuck=False, spares=False):
    return "\n".join([
        "module scan_block (clk, scan_enable, test_mode, d, scan_in, scan_out);",
        "  input clk;",
        "  input scan_enable;",
        "  input test_mode;",
        "  input d;",
        "  input [1:0] scan_in;",
        "  output [1:0] scan_out;",
        "  wire a0, a1, a2, a3, a4, b0, b1, b2;",
        "  SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_in[0]), .QN(a0));",
        "  BUFx2_ASAP7_75t_L buffer0 (.A(a0), .Y(a1));",
        f"  SDFHx1_ASAP7_75t_SL f01 (.CLK(clk), .D(d), .SE({'1' + chr(39) + 'b0' if stuck else 'scan_enable'}), .SI(a1), .QN(a2));",
        "  SDFHx2_ASAP7_75t_L f02 (.CLK(clk), .D(a0), .SE(scan_enable), .SI(a2), .QN(a3));",
        "  INVx1_ASAP7_75t_R invert0 (.A(a3), .Y(a4));",
        "  assign scan_out[0] = a4;",
        "  SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_in[1]), .QN(b0));",
        f"  SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(b0), .SE(scan_enable), .SI({'a2' if cross else 'b0'}), .QN(b1));",
        "  SDFHx1_ASAP7_75t_R f12 (.CLK(clk), .D(b1), .SE(scan_enable), .SI(b1), .QN(b2));",
        "  assign scan_out[1] = b2;",
        "  TAPCELL_ASAP7_75t_R tap0 ();",
        *(spare_flops(0) if spares else []),
        "endmodule",
    ]) + "\n"


def scan_top(spares=False, prefix=""):
    part = f"\\{prefix}u_part " if prefix else "u_part"
    return "\n".join([
        "module scan_top (clk, scan_enable, test_mode, d, scan_in, scan_out);",
        "  input clk;",
        "  input scan_enable;",
        "  input test_mode;",
        "  input d;",
        "  input [2:0] scan_in;",
        "  output [2:0] scan_out;",
        "  wire t0;",
        f"  scan_block {part} (.clk(clk), .scan_enable(scan_enable), .test_mode(test_mode), .d(d),",
        "    .scan_in(scan_in[1:0]), .scan_out({scan_out[1], scan_out[0]}));",
        "  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_in[2]), .QN(t0));",
        "  BUFx2_ASAP7_75t_R buffer_out (.A(t0), .Y(scan_out[2]));",
        *(spare_flops(1) if spares else []),
        "endmodule",
    ]) + "\n"


write("scan/block.v", scan_block())
write("scan/block_crossed.v", scan_block(cross=True))
write("scan/block_stuck.v", scan_block(stuck=True))
write("scan/top.v", scan_top())
write("scan/block_spares.v", scan_block(spares=True))
write("scan/top_spares.v", scan_top(spares=True))
write("scan/top_wrapped.v", scan_top(prefix="u_wrap."))


# resets: a register with and without its reset, in RTL and in cells

write("reset/demo.sv", "\n".join([
    "module reset_demo (input logic clk, input logic rst_n, output logic ready);",
    "  always_ff @(posedge clk)",
    "    if (!rst_n)",
    "      ready <= 1'b0;",
    "    else",
    "      ready <= 1'b1;",
    "endmodule",
]) + "\n")
write("reset/demo_no_reset.sv", "\n".join([
    "module reset_demo (input logic clk, input logic rst_n, output logic ready);",
    "  always_ff @(posedge clk)",
    "    ready <= ready;",
    "endmodule",
]) + "\n")
write("reset/demo_cells.v", "\n".join([
    "module reset_demo (clk, rst_n, ready);",
    "  input clk;",
    "  input rst_n;",
    "  output ready;",
    "  wire stored;",
    "  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(rst_n), .QN(stored));",
    "  INVx1_ASAP7_75t_SL invert (.A(stored), .Y(ready));",
    "endmodule",
]) + "\n")
write("reset/demo_cells_no_reset.v", "\n".join([
    "module reset_demo (clk, rst_n, ready);",
    "  input clk;",
    "  input rst_n;",
    "  output ready;",
    "  wire stored;",
    "  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(ready), .QN(stored));",
    "  INVx1_ASAP7_75t_SL invert (.A(stored), .Y(ready));",
    "endmodule",
]) + "\n")
write("reset/demo_w.sv", "\n".join([
    "module reset_demo_w (input logic clk, input logic rst_n, output logic ready);",
    "  reset_demo u_reset_demo (.clk(clk), .rst_n(rst_n), .ready(ready));",
    "endmodule",
]) + "\n")
write("reset/demo_tb.sv", "\n".join([
    "`timescale 1ns/1ps",
    "module reset_demo_tb;",
    "  logic clk = 1'b0;",
    "  logic rst_n = 1'b0;",
    "  wire ready;",
    "`ifdef RESET_DEMO_W",
    "  reset_demo_w dut (.clk(clk), .rst_n(rst_n), .ready(ready));",
    "`else",
    "  reset_demo dut (.clk(clk), .rst_n(rst_n), .ready(ready));",
    "`endif",
    "  always #5 clk = ~clk;",
    "  initial begin",
    "    repeat (4) @(posedge clk);",
    "    rst_n = 1'b1;",
    "    repeat (4) @(posedge clk);",
    "    #1;",
    "    $display(\"cycles 8, frames started 0, done 0\");",
    "    if ($isunknown(ready)) begin",
    "      $display(\"%0t ERROR ready unknown after reset\", $realtime);",
    "      $display(\"BENCH FAIL\");",
    "    end else begin",
    "      $display(\"BENCH PASS\");",
    "    end",
    "    $finish;",
    "  end",
    "endmodule",
]) + "\n")


# layout: rows, cells and a routed clock tree in DEF

def def_text(design, components, nets, rows=20, sites=200, ports=("clk",)):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {sites * 54 + 2000} {rows * 270 + 2000} ) ;"]
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1000 {1000 + row * 270} {'N' if row % 2 else 'FS'} "
                     f"DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (name, master, *place) in enumerate(components):
        x, y = place[0] if place else (1000 + (index % 100) * 108, 1000 + (index // 100) * 270)
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(ports)} ;")
    for port in ports:
        lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE CLOCK ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins, wires in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE CLOCK")
        for number, (layer, points) in enumerate(wires):
            path = " ".join(f"( {x} {y} )" for x, y in points)
            lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} {path}")
        lines.append("      ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def utilization_def(count, slvt_count):
    components = [(f"tap{index}", "TAPCELL_ASAP7_75t_R") for index in range(20)]
    for index in range(count):
        master = "DFFHQNx1_ASAP7_75t_SL" if index < slvt_count else "DFFHQNx1_ASAP7_75t_R"
        components.append((f"flop{index}", master))
    components += [(f"fill{index}", "FILLERxp5_ASAP7_75t_R") for index in range(30)]
    return def_text("small_layout", components, [])


# The core is 200 sites by 20 rows, 58.32 um2. A DFFHQNx1 is 1.08 x 0.27 um and a
# tap 0.108 x 0.27 um, so 100 flops and 20 taps fill 51.0% of it and 118 flops 60.0%.
write("layout/utilization.def", utilization_def(100, 20))
write("layout/utilization_dense.def", utilization_def(118, 20))
write("layout/utilization_slvt.def", utilization_def(100, 30))


def trunk_def(trunk_layers, routed=True):
    components = [("root", "BUFx12f_ASAP7_75t_R"), ("cluster0", "BUFx4_ASAP7_75t_R"),
                  ("cluster1", "BUFx4_ASAP7_75t_R"), ("gate0", "ICGx1_ASAP7_75t_R")]
    components += [(f"flop{index}", "DFFHQNx1_ASAP7_75t_R") for index in range(6)]
    low, high = trunk_layers

    def wires(*segments):
        return list(segments) if routed else []

    nets = [
        ("clk", [("PIN", "clk"), ("root", "A")], wires(("M7", [(1000, 1000), (1000, 3000)]))),
        ("clock_trunk", [("root", "Y"), ("cluster0", "A"), ("cluster1", "A"), ("gate0", "CLK")],
         wires((high, [(1000, 3000), (9000, 3000)]), (low, [(9000, 3000), (9000, 4000)]),
               (low, [(5000, 3000), (5000, 6000)]), ("M2", [(5000, 6000), (5200, 6000)]))),
        ("clock_leaf0", [("cluster0", "Y"), ("flop0", "CLK"), ("flop1", "CLK")],
         wires(("M2", [(9000, 4000), (7000, 4000)]), ("M3", [(7000, 4000), (7000, 5000)]))),
        ("clock_leaf1", [("cluster1", "Y"), ("flop2", "CLK"), ("flop3", "CLK")],
         wires(("M2", [(5000, 6000), (2000, 6000)]))),
        ("clock_gated", [("gate0", "GCLK"), ("flop4", "CLK"), ("flop5", "CLK")],
         wires(("M1", [(5200, 6000), (5200, 6500)]))),
    ]
    return def_text("small_tree", components, nets)


write("layout/trunk.def", trunk_def(("M6", "M7")))
write("layout/trunk_low.def", trunk_def(("M3", "M4")))
write("layout/trunk_unrouted.def", trunk_def(("M6", "M7"), routed=False))


# spare groups: registers and gates beside an SRAM, with the groups among them

SITES = {"SDFHx1": 25, "BUFx4": 7, "TIEHIx1": 3, "TIELOx1": 3, "INVx2": 4, "NAND2x1": 6, "NOR2x1": 6,
         "AOI21x1": 8, "OAI21x1": 8, "AOI22x1": 10, "OAI22x1": 10, "XOR2x1": 12, "BUFx12f": 18, "DECAPx10": 22}
SPARE_ROWS = (("SDFHx1", "SDFHx1", "BUFx4", "TIEHIx1", "TIELOx1"),
              ("INVx2", "INVx2", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1",
               "OAI22x1", "XOR2x1"))


def site_place(site, row):
    return (1000 + site * 54, 1000 + row * 270)


def spare_group(number, site, row):
    components = []
    for offset, cells in enumerate(SPARE_ROWS):
        cursor = site
        for cell in cells:
            name = f"spare_{number:03d}_{len(components):02d}_{cell}"
            components.append((name, f"{cell}_ASAP7_75t_R", site_place(cursor, row + offset)))
            cursor += SITES[cell]
    return components


def pack(cells, rows, first_site, last_site):
    rows = iter(rows)
    row = next(rows)
    cursor = first_site
    placed = []
    for name, cell in cells:
        if cursor + SITES[cell] > last_site:
            row = next(rows)
            cursor = first_site
        placed.append((name, f"{cell}_ASAP7_75t_R", site_place(cursor, row)))
        cursor += SITES[cell]
    return placed


def spare_def(groups, far=None):
    rows = 180
    register_rows = range(10, rows, 22)
    registers = [(row, 370 + 90 * column) for row in register_rows for column in range(5)]

    # The last register moves onto the row of the last group, far um east of
    # its centre. A group is 80 sites wide and a register 25.
    if far is not None:
        group_site, group_row = groups[-1]
        registers[-1] = (group_row, round(group_site + 40 + far / 0.054 - 12.5))

    components = [("u_bank0", "fakeram_256x64", (1000, 1000))]
    components += [(f"tap{row}", "TAPCELL_ASAP7_75t_R", site_place(320, row)) for row in range(rows)]
    components += [(f"count_reg_{index}", "SDFHx1_ASAP7_75t_R", site_place(site, row))
                   for index, (row, site) in enumerate(registers)]
    for number, (site, row) in enumerate(groups):
        components += spare_group(number, site, row)

    taken = set(register_rows) | {row + offset for _, row in groups for offset in (0, 1)}
    free_rows = [row for row in range(rows) if row not in taken]
    logic = []
    for index in range(255):
        logic += [(f"logic{index}_{cell}", cell) for cell in ("NAND2x1", "AOI22x1", "XOR2x1", "BUFx12f")]
    logic += [(f"decap{index}", "DECAPx10") for index in range(300)]
    components += pack(logic, free_rows, 330, 830)
    components += [(f"input_buffer{index}", "BUFx4_ASAP7_75t_R", site_place(0, 170 + 2 * index)) for index in range(5)]

    sites = max(840, max(site for _, site in registers) + 40)
    return def_text("spare_layout", components, [], rows=rows, sites=sites)


# A group is 2.085 um2. The cells that count are 40 SDFHx1 (14.58 um2) and
# 1,025 gates (171.53 um2), so two groups make 2.19% of the standard-cell area,
# one 1.11% and four 4.29%. The SRAM (702 um2), the decaps (96 um2) and the
# taps are left out of that area. Had the decaps been counted, two groups
# would make 1.46%. In the good layout no register is more than 17 um from a
# group, but the input buffers in the northwest corner are 36 um from the
# nearest one, so a check that took every cell for a register would fail.
two_groups = [(480, 50), (600, 130)]
write("layout/spares.def", spare_def(two_groups))
write("layout/spares_far.def", spare_def(two_groups, far=34))
write("layout/spares_farther.def", spare_def(two_groups, far=46))
write("layout/spares_one_group.def", spare_def([(500, 90)]))
write("layout/spares_four_groups.def", spare_def(two_groups + [(400, 100), (700, 20)]))
write("layout/spares_none.def", spare_def([]))

# The second group moves to the rows above the SRAM, west of the taps, where
# the nearest register is 13 um from its centre. Every register stays within
# 33 um of the first group, so only the count of registers near a group fails
# at the top's reach.
write("layout/spares_lonely.def", spare_def([(480, 50), (100, 160)]))


# static drop reports of two levels

def report(drops):
    items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5), {value * 7:.3g} mV at x (1, 2)"}
             for net, value in drops.items()]
    return json.dumps({"verdict": "PASS", "checks": {"ir": {"status": "pass", "items": items, "figures": {}}}})


write("ir/partition.json", report({"VDD": 0.8, "VSS": 0.7}))
write("ir/top.json", report({"VDD": 1.9, "VSS": 1.6}))
write("ir/top_high.json", report({"VDD": 2.3, "VSS": 1.6}))
write("ir/top_over_share.json", report({"VDD": 2.1, "VSS": 1.6}))
write("ir/partition_over_share.json", report({"VDD": 1.1, "VSS": 0.7}))
write("ir/top_no_ir.json", json.dumps({"verdict": "PARTIAL", "checks": {}}))


# metal-only ECO: a small top whose spare NOR gate is reconnected

NETLIST = """module eco_top (clk, a, b, y, bus_in, bus_out);
  input clk;
  input a;
  input b;
  output y;
  input [1:0] bus_in;
  output [1:0] bus_out;
  wire n1;
  wire n2;
  wire \\u_core.sum[0] ;
  wire [1:0] lane;
  wire tie_low;
  wire {spare_net};
  NAND2xp33_ASAP7_75t_R \\u_core.gate$1  (.A(a),
    .B({gate_b}),
    .Y(n1));
  {inverter} u_inverter (.A({inverter_a}),
    .Y(\\u_core.sum[0] ));
  DFFHQNx1_ASAP7_75t_R \\u_core.flop[0]$_DFF_P_  (.CLK(clk),
    .D(\\u_core.sum[0] ),
    .QN(n2));
  TIELOx1_ASAP7_75t_R tie0 (.L(tie_low));
  NOR2xp33_ASAP7_75t_R spare_nor0 (.A({spare_a}),
    .B({spare_b}),
    .Y({spare_net}));
  eco_block u_block (.d({{lane[1],
    {block_d0}}}),
    .q(bus_out),
    .c(bus_in[1:0]));
  BUFx2_ASAP7_75t_R u_lane (.A({lane_a}),
    .Y(lane[1]));
  BUFx2_ASAP7_75t_R u_spare_buffer (.A(tie_low),
    .Y());
{extra}  assign y = {output_net};
endmodule
"""
BASE_NETLIST = dict(spare_net="spare_out", gate_b="b", inverter="INVx1_ASAP7_75t_R", inverter_a="n1",
                    spare_a="tie_low", spare_b="tie_low", block_d0="n2", lane_a="n2", output_net="lane[1]",
                    extra="")
ECO_NETLIST = dict(BASE_NETLIST, spare_net="eco_net1", gate_b="bus_in[1]", inverter_a="eco_net1", spare_a="n1",
                   spare_b="a", block_d0="lane[0]", output_net="eco_net1")
EDITS = """# instance pin old_net new_net
spare_nor0 A tie_low n1
spare_nor0 B tie_low a
spare_nor0 Y spare_out eco_net1
u_inverter A n1 eco_net1
u_core.gate$1 B b bus_in[1]
u_block d[0] n2 lane[0]
assign y lane[1] eco_net1
"""

write("eco/base.v", NETLIST.format(**BASE_NETLIST))
write("eco/eco.v", NETLIST.format(**ECO_NETLIST))
write("eco/eco_unlisted.v", NETLIST.format(**dict(ECO_NETLIST, lane_a="n1")))
write("eco/eco_resized.v", NETLIST.format(**dict(ECO_NETLIST, inverter="INVx2_ASAP7_75t_R")))
write("eco/eco_attribute.v", NETLIST.format(**dict(ECO_NETLIST, extra="  (* keep *)\n")))
write("eco/eco_escaped_bit.v", NETLIST.format(**dict(ECO_NETLIST, extra="  wire \\lane[0] ;\n")))
write("eco/eco.edits", EDITS)
write("eco/none.edits", "# no edits\n")
write("eco/eco_short_line.edits", EDITS + "u_lane A n2\n")


# GDS: one cell placed four times, with wires and vias over it

def real8(value):
    if value == 0:
        return bytes(8)
    sign = 0x80 if value < 0 else 0
    value = abs(value)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([sign | exponent]) + round(value * 2 ** 56).to_bytes(7, "big")


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def text_record(kind, text):
    data = text.encode()
    return record(kind, data + b"\0" * (len(data) % 2))


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def box_element(layer, x0, y0, x1, y1):
    points = [x0, y0, x1, y0, x1, y1, x0, y1, x0, y0]
    return (record(0x0800) + record(0x0D02, shorts(layer)) + record(0x0E02, shorts(0))
            + record(0x1003, struct.pack(">10i", *points)) + record(0x1100))


def structure(name, elements, date):
    return record(0x0502, shorts(*date, *date)) + text_record(0x0606, name) + b"".join(elements) + record(0x0700)


def gds(top_elements, date=(2026, 1, 1, 0, 0, 0)):
    cell = [box_element(1, 0, 0, 864, 1080), box_element(2, 0, 100, 864, 124), box_element(7, 200, 0, 224, 1080),
            box_element(11, 100, 200, 764, 880), box_element(19, 300, 400, 336, 700)]
    return (record(0x0002, shorts(600)) + record(0x0102, shorts(*date, *date)) + text_record(0x0206, "LIB")
            + record(0x0305, real8(0.00025) + real8(2.5e-10)) + structure("cell", cell, date)
            + structure("top", top_elements, date) + record(0x0400))


def placement(x, y):
    return record(0x0A00) + text_record(0x1206, "cell") + record(0x1003, struct.pack(">2i", x, y)) + record(0x1100)


PLACEMENTS = [(0, 0), (864, 0), (0, 1080), (864, 1080)]
WIRES = [box_element(20, 0, 500, 1728, 572), box_element(21, 300, 500, 336, 572)]
ECO_WIRES = [box_element(20, 0, 500, 1200, 572), box_element(20, 1164, 500, 1236, 1800),
             box_element(21, 1164, 1620, 1236, 1692)]


def top_elements(placements=PLACEMENTS, wires=WIRES, extra=()):
    return [placement(x, y) for x, y in placements] + wires + list(extra)


def write_binary(name, data):
    path = os.path.join(FOLDER, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(data)


base = gds(top_elements())
write_binary("gds/base.gds", base)
write_binary("gds/base_redated.gds", gds(top_elements(), date=(2027, 6, 30, 12, 34, 56)))
write_binary("gds/metal.gds", gds(top_elements(wires=ECO_WIRES)))
write_binary("gds/moved.gds", gds(top_elements(placements=PLACEMENTS[:3] + [(864 + 216, 1080)], wires=ECO_WIRES)))
write_binary("gds/active.gds", gds(top_elements(wires=ECO_WIRES, extra=[box_element(11, 1800, 1800, 1900, 1900)])))
write_binary("gds/truncated.gds", base[:len(base) // 2])
write("gds/base.digest", hashlib.sha256(gds(top_elements(), date=(0,) * 6)).hexdigest() + "\n")
write("gds/layers.txt", "# layer datatype name\n1 0 well\n2 0 fin\n7 0 Gate\n11 0 Active\n")
write("gds/layers_absent.txt", "1 0 well\n2 0 fin\n7 0 Gate\n8 0 Dummy\n11 0 Active\n")
