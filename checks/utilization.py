#!/usr/bin/env python3
import argparse
import sys

import lefdef


def measure(design, library):
    core = design.core()
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "slvt": 0, "lvt": 0}
    unknown = set()
    for name, (master_name, placed) in design.components.items():
        master = library.macros.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        size = master.width * master.height
        if master.kind.startswith("BLOCK"):
            area["macros"] += size
        elif master.kind == "CORE WELLTAP":
            area["taps"] += size
        elif master.kind.startswith("CORE SPACER") or master.kind.startswith("ENDCAP"):
            continue
        else:
            area["cells"] += size
            counts["cells"] += 1
            if master_name.endswith("_SL"):
                counts["slvt"] += 1
            elif master_name.endswith("_L"):
                counts["lvt"] += 1
    if unknown:
        raise lefdef.ParseError(f"masters in no LEF: {', '.join(sorted(unknown)[:5])}")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    return core_area, area, counts


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--utilization", type=float, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share of the cells, in percent")
    options = parser.parse_args()

    try:
        library = lefdef.read_lef(options.lef)
        design = lefdef.read_def(options.def_file, library, wires=False)
        core_area, area, counts = measure(design, library)
    except (OSError, lefdef.ParseError, ValueError, IndexError) as error:
        print(f"utilization {options.level}: cannot read the layout: {error}")
        print(f"FAIL utilization {options.level}")
        return 1
    if counts["cells"] == 0 or core_area <= 0:
        print(f"utilization {options.level}: no cells or no core in {options.def_file}")
        print(f"FAIL utilization {options.level}")
        return 1

    failed = False
    used = area["cells"] + area["taps"] + area["macros"]
    share = 100.0 * used / core_area
    line = (f"utilization {options.level}: {share:.2f}% of a {core_area:.1f} um2 core "
            f"(cells {area['cells']:.1f}, taps {area['taps']:.1f}, macros {area['macros']:.1f} um2)")
    if options.utilization is not None:
        missed = abs(share - options.utilization) > options.tolerance
        failed |= missed
        line += f", target {options.utilization:g} +- {options.tolerance:g}: {'FAIL' if missed else 'ok'}"
    print(line)

    slvt = 100.0 * counts["slvt"] / counts["cells"]
    missed = slvt > options.slvt_limit
    failed |= missed
    print(f"slvt {options.level}: {counts['slvt']} of {counts['cells']} cells, {slvt:.2f}% "
          f"(at most {options.slvt_limit:g}): {'FAIL' if missed else 'ok'}")
    print(f"lvt {options.level}: {counts['lvt']} of {counts['cells']} cells, "
          f"{100.0 * counts['lvt'] / counts['cells']:.2f}%")
    print(f"{'FAIL' if failed else 'PASS'} utilization {options.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
