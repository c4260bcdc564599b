#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

import lefdef

FLOP = re.compile(r"^(DFF|SDF)")
SKIPPED_KINDS = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def group_of(name, prefix):
    found = re.match(rf"^{re.escape(prefix)}(\d+)_", name)
    return int(found.group(1)) if found else None


def measure(design, library, prefix):
    counts = collections.Counter()
    spare_area = 0.0
    cell_area = 0.0
    boxes = collections.defaultdict(list)
    registers = []
    unplaced = []
    for name, (master_name, placed) in design.components.items():
        master = library.macros.get(master_name)
        if master is None:
            raise lefdef.ParseError(f"{name}: master {master_name} is in no LEF")
        if master.kind.startswith("BLOCK") or master.kind.startswith(SKIPPED_KINDS) \
                or master_name.startswith(("FILLER", "DECAP")):
            continue
        size = master.width * master.height
        cell_area += size
        group = group_of(name, prefix)
        if group is not None:
            if placed is None:
                unplaced.append(name)
                continue
            counts[master_name] += 1
            spare_area += size
            x, y = placed[0] / design.units, placed[1] / design.units
            boxes[group].append((x, y, x + master.width, y + master.height))
        elif FLOP.match(master_name):
            if placed is None:
                unplaced.append(name)
                continue
            x, y = placed[0] / design.units, placed[1] / design.units
            registers.append((name, x + master.width / 2, y + master.height / 2))
    if unplaced:
        raise lefdef.ParseError(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    centres = {}
    for group, parts in boxes.items():
        x0 = min(part[0] for part in parts)
        y0 = min(part[1] for part in parts)
        x1 = max(part[2] for part in parts)
        y1 = max(part[3] for part in parts)
        centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return counts, spare_area, cell_area, centres, registers


def main():
    parser = argparse.ArgumentParser(
        description="Spare cells of a placed or routed DEF: count, area share, reach and registers near each group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--prefix", default="spare_", help="instance names of a group: PREFIX, a number, an underscore")
    parser.add_argument("--reach", type=float, required=True, help="longest distance from a register to a group, in um")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LEAST", "MOST"),
                        help="spare area over the level's standard-cell area, in percent")
    parser.add_argument("--near", type=float, nargs=2, required=True, metavar=("DISTANCE", "LEAST"),
                        help="registers that every group must have within DISTANCE um of its centre")
    options = parser.parse_args()

    try:
        library = lefdef.read_lef(options.lef)
        design = lefdef.read_def(options.def_file, library, wires=False)
        counts, spare_area, cell_area, centres, registers = measure(design, library, options.prefix)
    except (OSError, lefdef.ParseError, ValueError, IndexError) as error:
        print(f"spares {options.level}: cannot read the layout: {error}")
        print(f"FAIL spares {options.level}")
        return 1

    failed = False
    if not centres or not registers or cell_area <= 0:
        print(f"spares {options.level}: {len(centres)} spare groups and {len(registers)} registers in {options.def_file}")
        print(f"FAIL spares {options.level}")
        return 1

    print(f"spares {options.level}: {len(centres)} groups, {sum(counts.values())} cells")
    for master_name, count in sorted(counts.items()):
        print(f"  {master_name:24s} {count:6d}")
    share = 100.0 * spare_area / cell_area
    print(f"spares {options.level}: {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, {share:.2f}% "
          f"(allowed {options.share[0]:g} to {options.share[1]:g}%)")
    if not options.share[0] <= share <= options.share[1]:
        print(f"spares {options.level}: the area share is outside its range")
        failed = True

    farthest = (0.0, None)
    for name, x, y in registers:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distance > farthest[0]:
            farthest = (distance, name)
    print(f"spares {options.level}: every one of {len(registers)} registers within {farthest[0]:.1f} um of a group "
          f"(limit {options.reach:g} um), farthest {farthest[1]}")
    if farthest[0] > options.reach:
        print(f"spares {options.level}: {farthest[1]} is {farthest[0]:.1f} um from the nearest group")
        failed = True

    distance, least = options.near[0], int(options.near[1])
    nearby = {}
    for group, (cx, cy) in centres.items():
        nearby[group] = sum(1 for _, x, y in registers if math.hypot(x - cx, y - cy) <= distance)
    fewest = min(nearby, key=lambda group: (nearby[group], group))
    print(f"spares {options.level}: every group has at least {nearby[fewest]} registers within {distance:g} um "
          f"(least allowed {least}), fewest at group {fewest} ({centres[fewest][0]:.1f}, {centres[fewest][1]:.1f})")
    for group in sorted(nearby):
        if nearby[group] < least:
            print(f"spares {options.level}: group {group} at ({centres[group][0]:.1f}, {centres[group][1]:.1f}) has "
                  f"{nearby[group]} registers within {distance:g} um")
            failed = True

    print(f"{'FAIL' if failed else 'PASS'} spares {options.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
