#!/usr/bin/env python3
import argparse
import re
import sys

import lefdef


def clock_nets(design, library, clock_ports, registers):
    """Nets of the clock tree, split into leaf nets (those that reach a register clock pin) and trunk nets."""
    outputs = {}
    for net in design.nets.values():
        for inst, *pin in net.pins:
            if inst == "PIN" or not pin:
                continue
            master = library.macros.get(design.components.get(inst, ("", None))[0])
            if master is not None and master.pins.get(pin[0]) == "OUTPUT":
                outputs.setdefault(inst, []).append(net.name)

    starts = [net.name for net in design.nets.values()
              if any(inst == "PIN" and pin[:1] and pin[0] in clock_ports for inst, *pin in net.pins)]
    seen, leaves, order = set(starts), set(), list(starts)
    while order:
        net = design.nets[order.pop()]
        for inst, *pin in net.pins:
            if inst == "PIN" or not pin:
                continue
            master_name = design.components.get(inst, ("", None))[0]
            master = library.macros.get(master_name)
            if master is None:
                raise lefdef.ParseError(f"instance {inst} of {master_name or 'an unknown master'} is in no LEF")
            if master.pins.get(pin[0]) != "INPUT":
                continue
            if registers.search(master_name):
                leaves.add(net.name)
            elif not master.kind.startswith("BLOCK"):
                for following in outputs.get(inst, []):
                    if following not in seen:
                        seen.add(following)
                        order.append(following)
    return starts, seen - leaves, leaves


def main():
    parser = argparse.ArgumentParser(description="Share of the clock trunk's wire length on the trunk layers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--layers", nargs="+", required=True, help="trunk layers")
    parser.add_argument("--share", type=float, default=95.0, help="least share on the trunk layers, in percent")
    parser.add_argument("--registers", default=r"^(DFF|SDF|DHL|DLL)|^fakeram",
                        help="masters whose clock pins end the tree")
    options = parser.parse_args()

    try:
        library = lefdef.read_lef(options.lef)
        design = lefdef.read_def(options.def_file, library)
        starts, trunk, leaves = clock_nets(design, library, set(options.clock), re.compile(options.registers))
    except (OSError, lefdef.ParseError, ValueError, IndexError) as error:
        print(f"trunk {options.level}: cannot read the layout: {error}")
        print(f"FAIL trunk layers {options.level}")
        return 1
    missing = set(options.clock) - {port for port in design.ports}
    if missing or not starts:
        print(f"trunk {options.level}: no net on the clock ports {' '.join(sorted(missing or options.clock))}")
        print(f"FAIL trunk layers {options.level}")
        return 1

    layers = {}
    unrouted = []
    for name in trunk:
        wire = design.nets[name].wire
        if not wire:
            unrouted.append(name)
        for layer, length in wire.items():
            layers[layer] = layers.get(layer, 0) + length
    total = sum(layers.values())
    print(f"trunk {options.level}: {len(trunk)} trunk nets and {len(leaves)} leaf nets from "
          f"{' '.join(options.clock)}")
    for layer in sorted(layers):
        role = "trunk layer" if layer in options.layers else "other layer"
        layer_share = 100.0 * layers[layer] / total if total else 0.0
        print(f"trunk {options.level} {layer}: {layers[layer] / design.units:.1f} um, {layer_share:.2f}% ({role})")
    if unrouted:
        print(f"trunk {options.level}: {len(unrouted)} trunk nets have no routed wire, such as {lefdef.rename(unrouted[0])}")
    if total == 0:
        print(f"trunk {options.level}: no routed trunk wire to measure")
        print(f"FAIL trunk layers {options.level}")
        return 1

    share = 100.0 * sum(layers.get(layer, 0) for layer in options.layers) / total
    failed = share < options.share or bool(unrouted)
    print(f"trunk {options.level}: {share:.2f}% of {total / design.units:.1f} um on {' and '.join(options.layers)} "
          f"(at least {options.share:g}%): {'FAIL' if share < options.share else 'ok'}")
    print(f"{'FAIL' if failed else 'PASS'} trunk layers {options.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
