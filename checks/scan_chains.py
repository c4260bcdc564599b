#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

import netlist

VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


class TraceError(Exception):
    pass


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.by_name = {}
        self.macros = {}

    def cell(self, name):
        """The model of a kit cell, any threshold voltage taking the RVT model's pins."""
        if name in self.cells:
            return self.cells[name]
        found = VT_SUFFIX.match(name)
        if found and found.group(1) + "R" in self.cells:
            return self.cells[found.group(1) + "R"]
        return None

    def driver_map(self, module_name):
        """For each bit of a module, what drives it."""
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in netlist.bits_of(module, port):
                    drivers[bit] = ("port", port, bit)
        for cell_name, instance, pins in module.instances:
            if cell_name in self.modules:
                child = self.modules[cell_name]
                for pin, tokens in pins.items():
                    if child.directions.get(pin) != "output":
                        continue
                    outer = netlist.expression_bits(module, tokens)
                    inner = netlist.bits_of(child, pin)
                    if len(outer) != len(inner):
                        raise TraceError(f"{module_name}/{instance}.{pin}: {len(outer)} bits for {len(inner)}")
                    for outside, inside in zip(outer, inner):
                        drivers[outside] = ("child", instance, inside)
                continue
            model = self.cell(cell_name)
            if model is None:
                continue
            for pin, tokens in pins.items():
                if model.directions.get(pin) == "output":
                    for bit in netlist.expression_bits(module, tokens):
                        drivers[bit] = ("cell", instance, pin)
        for left, right in module.assigns:
            left_bits = netlist.expression_bits(module, left)
            right_bits = netlist.expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise TraceError(f"{module_name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                drivers[target] = ("assign", source)
        self.drivers[module_name] = drivers
        return drivers

    def instance(self, module_name, name):
        if module_name not in self.by_name:
            self.by_name[module_name] = {instance: (cell_name, pins)
                                         for cell_name, instance, pins in self.modules[module_name].instances}
        if name not in self.by_name[module_name]:
            raise TraceError(f"no instance {name} in {module_name}")
        return self.by_name[module_name][name]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def trace(design, top, port, index):
    """The flops of the chain that ends at the output port bit, from scan_in onward, and the inversion."""
    stack = [(top, "")]
    bit = (port, index)
    inverted = 0
    flops = []
    for _ in range(1000000):
        module_name, path = stack[-1]
        module = design.modules[module_name]
        found = design.driver_map(module_name).get(bit)
        if found is None:
            raise TraceError(f"{path or top}: {bit_name(bit)} has no driver")
        kind = found[0]
        if kind == "port":
            if len(stack) == 1:
                flops.reverse()
                return found[2], flops, inverted
            stack.pop()
            parent_name, _ = stack[-1]
            instance = path.rsplit("/", 1)[-1]
            _, pins = design.instance(parent_name, instance)
            port_name = found[1]
            outer = netlist.expression_bits(design.modules[parent_name], pins.get(port_name, []))
            inner = netlist.bits_of(module, port_name)
            if len(outer) != len(inner):
                raise TraceError(f"{path}.{port_name} is not fully connected")
            bit = outer[inner.index(found[2])]
        elif kind == "child":
            _, instance, inner = found
            cell_name, _ = design.instance(module_name, instance)
            stack.append((cell_name, f"{path}/{instance}" if path else instance))
            bit = inner
        elif kind == "assign":
            bit = found[1]
            if bit[0].startswith("1'b"):
                raise TraceError(f"{path or top}: the chain is tied to {bit[0]}")
        else:
            _, instance, pin = found
            cell_name, pins = design.instance(module_name, instance)
            model = design.cell(cell_name)
            name = f"{path}/{instance}" if path else instance
            if model.primitive and model.primitive[0] in ("buf", "not") and model.primitive[1] == pin \
                    and model.directions.get(model.primitive[2]) == "input":
                inverted ^= model.primitive[0] == "not"
                source = model.primitive[2]
            elif "SI" in model.directions and "SE" in model.directions:
                flops.append(name)
                inverted ^= pin.startswith("QN")
                source = "SI"
            else:
                raise TraceError(f"the chain passes through {cell_name} {name}")
            bits = netlist.expression_bits(module, pins.get(source, []))
            if len(bits) != 1:
                raise TraceError(f"{name}.{source} is not connected")
            bit = bits[0]
            if bit[0].startswith("1'b"):
                raise TraceError(f"{name}.{source} is tied to {bit[0]}")
    raise TraceError("the chain does not end")


def scan_flops(design, module_name, path=""):
    found = []
    for cell_name, instance, pins in design.modules[module_name].instances:
        name = f"{path}/{instance}" if path else instance
        if cell_name in design.modules:
            found += scan_flops(design, cell_name, name)
            continue
        model = design.cell(cell_name)
        if model is not None and "SI" in model.directions and "SE" in model.directions:
            found.append(name)
    return found


def wrappers(design, used):
    """Modules for the LVT and SLVT cells, each built on the RVT model of the same cell, and for pinless cells."""
    lines = ["`timescale 1ns/1ps"]
    for name in sorted(used):
        if name in design.cells or name in design.modules or name in design.macros:
            continue
        found = VT_SUFFIX.match(name)
        model = design.cells.get(found.group(1) + "R") if found else None
        if model is None:
            connected = [instance for module in design.modules.values()
                         for cell_name, instance, pins in module.instances if cell_name == name and pins]
            if connected:
                raise TraceError(f"no model for {name} ({connected[0]})")
            lines.append(f"module {name};")
            lines.append("endmodule")
            continue
        ports = ", ".join(model.ports)
        lines.append(f"module {name} ({ports});")
        for port in model.ports:
            lines.append(f"  {model.directions[port]} {port};")
        lines.append(f"  {model.name} base ({', '.join(f'.{port}({port})' for port in model.ports)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def used_cells(design):
    return {cell_name for module in design.modules.values() for cell_name, _, _ in module.instances}


def bench(top, module, chains, clocks, controls, cycles, seed):
    """A testbench that shifts random bits through every chain and compares what comes out."""
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    signals = []
    for port in module.ports:
        size = netlist.width(module, port)
        declared = f"[{size - 1}:0] " if port in module.ranges else ""
        if module.directions[port] == "input":
            lines.append(f"  logic {declared}{port} = '0;")
        else:
            lines.append(f"  wire {declared}{port};")
        signals.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(signals)});")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inversions = ", ".join(str(chain["inverted"]) for chain in chains)
    ins = ", ".join(str(chain["in"]) for chain in chains)
    outs = ", ".join(str(chain["out"]) for chain in chains)
    lines += [
        f"  int length [CHAINS] = '{{{lengths}}};",
        f"  bit inverted [CHAINS] = '{{{inversions}}};",
        f"  int in_bit [CHAINS] = '{{{ins}}};",
        f"  int out_bit [CHAINS] = '{{{outs}}};",
        "  bit pattern [CHAINS][CYCLES + 1];",
        "  int matched [CHAINS];",
        "  int wrong [CHAINS];",
        "  int early [CHAINS];",
        "  int errors;",
        "  logic seen;",
        "",
        "  initial begin",
        f"    int seed = {seed};",
    ]
    for control in controls:
        lines.append(f"    {control} = '1;")
    lines += [
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      matched[k] = 0;",
        "      wrong[k] = 0;",
        "      early[k] = 0;",
        "    end",
        "    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        pattern[k][edge_count] = $urandom(seed) & 1;",
        "        seed = seed * 1103515245 + 12345;",
        "        scan_in[in_bit[k]] = pattern[k][edge_count];",
        "      end",
        "      #2;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [
        "      #3;",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        seen = scan_out[out_bit[k]];",
        "        if (edge_count < length[k]) begin",
        "          if (!$isunknown(seen))",
        "            early[k]++;",
        "        end else if (seen === (pattern[k][edge_count - length[k] + 1] ^ inverted[k])) begin",
        "          matched[k]++;",
        "        end else begin",
        "          wrong[k]++;",
        "        end",
        "      end",
        "      #3;",
    ]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "      #2;",
        "    end",
        "    errors = 0;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      $display(\"CHAIN %0d in %0d out %0d length %0d matched %0d wrong %0d early %0d\", k, in_bit[k], out_bit[k],",
        "               length[k], matched[k], wrong[k], early[k]);",
        "      if (wrong[k] != 0 || early[k] != 0 || matched[k] == 0)",
        "        errors++;",
        "    end",
        "    if (errors != 0)",
        "      $error(\"%0d chains did not shift\", errors);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(options):
    cells = netlist.read_verilog(options.models)
    modules = netlist.read_verilog(options.netlist)
    if options.top not in modules:
        raise TraceError(f"no module {options.top} in {' '.join(options.netlist)}")
    design = Design(modules, cells)
    design.macros = netlist.read_verilog(options.extra_files) if options.extra_files else {}
    top = modules[options.top]
    for port in ("scan_in", "scan_out"):
        if top.directions.get(port) is None:
            raise TraceError(f"{options.top} has no port {port}")

    chains = []
    failed = False
    for _, index in sorted(netlist.bits_of(top, "scan_out"), key=lambda bit: bit[1] or 0):
        try:
            start, flops, inverted = trace(design, options.top, "scan_out", index)
        except TraceError as error:
            print(f"chain {index}: cannot be traced: {error}")
            failed = True
            continue
        chain = {"out": index if index is not None else 0, "flops": flops, "inverted": inverted,
                 "in": start[1] if start[0] == "scan_in" and start[1] is not None else 0}
        problems = []
        if start[0] != "scan_in" or start[1] != index:
            problems.append(f"starts at {bit_name(start)}")
        if not flops:
            problems.append("holds no flop")
        if len(flops) > options.limit:
            problems.append(f"is longer than {options.limit}")
        print(f"chain {index}: length {len(flops)} from {bit_name(start)}, "
              f"{'inverting' if inverted else 'not inverting'}{': ' + ', '.join(problems) if problems else ''}")
        failed |= bool(problems)
        chains.append(chain)

    on_chains = [flop for chain in chains for flop in chain["flops"]]
    every = scan_flops(design, options.top)
    twice = len(on_chains) - len(set(on_chains))
    missing = sorted(set(every) - set(on_chains))
    spares = [flop for flop in missing if any(fnmatch.fnmatchcase(flop.split("/")[-1], pattern) for pattern in options.spares)]
    missing = [flop for flop in missing if flop not in spares]
    print(f"chains {options.top}: {len(chains)} chains, {len(on_chains)} of {len(every)} scan flops on them"
          f"{f', {twice} on two chains' if twice else ''}")
    if spares:
        print(f"chains {options.top}: {len(spares)} unused spare scan flops on no chain, such as {spares[0]}")
    if missing:
        print(f"chains {options.top}: {len(missing)} scan flops on no chain, such as {missing[0]}")
    failed |= bool(missing) or bool(twice) or not chains

    os.makedirs(options.work, exist_ok=True)
    with open(os.path.join(options.work, "chains.json"), "w") as stream:
        json.dump(chains, stream)
    cycles = max((len(chain["flops"]) for chain in chains), default=0) + options.extra
    with open(os.path.join(options.work, "scan_shift_tb.sv"), "w") as stream:
        stream.write(bench(options.top, top, chains, options.clock, options.control, cycles, options.seed))
    with open(os.path.join(options.work, "cells.v"), "w") as stream:
        stream.write(wrappers(design, used_cells(design)))
    with open(os.path.join(options.work, "files.f"), "w") as stream:
        for path in options.models + options.extra_files + [os.path.join(options.work, "cells.v")] + \
                options.netlist + [os.path.join(options.work, "scan_shift_tb.sv")]:
            stream.write(os.path.abspath(path) + "\n")
    return failed


def judge(options):
    with open(os.path.join(options.work, "chains.json")) as stream:
        chains = json.load(stream)
    with open(options.log, errors="replace") as stream:
        text = stream.read()
    results = {int(found.group(1)): found for found in re.finditer(
        r"^CHAIN (\d+) in (\d+) out (\d+) length (\d+) matched (\d+) wrong (\d+) early (\d+)", text, re.M)}
    failed = "SHIFT DONE" not in text or options.status != 0
    for chain in range(len(chains)):
        found = results.get(chain)
        if found is None:
            print(f"shift chain {chains[chain]['out']}: no result in the simulation")
            failed = True
            continue
        length, matched, wrong, early = (int(found.group(index)) for index in (4, 5, 6, 7))
        bad = wrong or early or not matched
        failed |= bool(bad)
        print(f"shift chain {chains[chain]['out']}: length {length}, {matched} bits out as shifted in, "
              f"{wrong} wrong, {early} known before the chain was full: {'FAIL' if bad else 'ok'}")
    if "SHIFT DONE" not in text:
        print("shift: the simulation did not finish")
    elif options.status != 0:
        print(f"shift: the simulator ended with status {options.status}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan chains traced from a netlist, and a shift simulation of them.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", nargs="+", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
    first.add_argument("--extra-files", nargs="*", default=[], help="macro models")
    first.add_argument("--clock", nargs="+", default=["clk"])
    first.add_argument("--control", nargs="+", default=["scan_enable", "test_mode"])
    first.add_argument("--limit", type=int, default=1000)
    first.add_argument("--spares", nargs="*", default=[], help="instance names of spare flops, which may stay off the chains")
    first.add_argument("--extra", type=int, default=100, help="cycles after the longest chain is full")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--work", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--work", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    for command in (first, second):
        command.add_argument("--level", required=True)
    options = parser.parse_args()

    try:
        failed = prepare(options) if options.command == "prepare" else judge(options)
    except (OSError, ValueError, KeyError, netlist.ParseError, TraceError) as error:
        print(f"chains {options.level}: {error}")
        failed = True
    step = "traced" if options.command == "prepare" else "shift"
    print(f"{'FAIL' if failed else 'PASS'} scan {step} {options.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
