#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class InputError(Exception):
    pass


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, column, row, tile, value, dbu, clip):
        self.total += value


def read_layer_list(path):
    layers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+)\s+(\d+)\s+(\S.*)", text)
            if match is None:
                raise InputError(f"{path}:{number}: expected 'layer datatype name', found {text!r}")
            key = (int(match.group(1)), int(match.group(2)))
            if key in layers:
                raise InputError(f"{path}:{number}: layer {key[0]}/{key[1]} is listed twice")
            layers[key] = match.group(3)
    if not layers:
        raise InputError(f"{path}: no layers listed")
    return layers


def read_layer_names(path):
    """Names of the kit's layer properties file, such as 'M1 drawing' for 19/0."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if match is None:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise InputError(f"{path}: no layers with a source and a name")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layers_with_shapes(layout, top):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser(description="Per-layer XOR of the flattened top cells of two GDS files.")
    parser.add_argument("--base", required=True, help="GDS file of the earlier release")
    parser.add_argument("--eco", required=True, help="GDS file after the ECO")
    parser.add_argument("--layers", required=True, help="list of the layers that must be equal")
    parser.add_argument("--layer-names", help="the kit's layer properties file, for the names of the other layers")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("--limit", type=int, default=10000, help="pieces of a tile kept for the merged count")
    parser.add_argument("--name", default="gds", help="name for the report lines")
    options = parser.parse_args()

    start = time.time()
    try:
        listed = read_layer_list(options.layers)
        names = read_layer_names(options.layer_names) if options.layer_names else {}
        base, base_top = read_layout(options.base, options.top)
        eco, eco_top = read_layout(options.eco, options.top)
    except (OSError, UnicodeDecodeError, ElementTree.ParseError, InputError) as error:
        print(f"xor {options.name}: cannot read the inputs: {error}")
        print(f"FAIL gds-xor {options.name}")
        return 1
    if abs(base.dbu - eco.dbu) > 1e-12:
        print(f"xor {options.name}: database units differ ({base.dbu:g} and {eco.dbu:g} um)")
        print(f"FAIL gds-xor {options.name}")
        return 1
    loaded = time.time() - start
    print(f"xor {options.name}: top cells {base_top.name} and {eco_top.name}, read in {loaded:.1f} s")

    failed = False
    base_layers = layers_with_shapes(base, base_top)
    eco_layers = layers_with_shapes(eco, eco_top)
    for key, name in sorted(listed.items()):
        if key not in base_layers and key not in eco_layers:
            failed = True
            print(f"xor {options.name} {key[0]}/{key[1]} {name}: no shapes in either file: FAIL")

    # one tiled pass over every layer of either file
    processor = db.TilingProcessor()
    processor.tile_size(options.tile, options.tile)
    processor.threads = options.threads
    processor.dbu = base.dbu
    differences = {}
    for number, key in enumerate(sorted(set(base_layers) | set(eco_layers))):
        for label, layout, top, present in (("a", base, base_top, base_layers), ("b", eco, eco_top, eco_layers)):
            index = present.get(key)
            if index is None:
                index = layout.layer(db.LayerInfo(*key))
            processor.input(f"{label}{number}", top.begin_shapes_rec(index))
        differences[key] = (db.Region(), Sum(), Sum(), Sum())
        for label, receiver in zip(("region", "kept", "area", "pieces"), differences[key]):
            processor.output(f"{label}{number}", receiver)
        # Only the numbers of a crowded tile are kept, because whole difference regions of far apart files
        # take many gigabytes. _tile is nil when the layout fits in a single tile.
        processor.queue(f"var d = a{number} ^ b{number}; var p = _tile ? d & _tile : d; var n = p.count; "
                        f"var keep = n <= {options.limit}; _output(area{number}, p.area); _output(pieces{number}, n); "
                        f"_output(kept{number}, keep ? n : 0); _output(region{number}, keep ? p : Region.new, false)")
    try:
        processor.execute(f"xor {options.name}")
    except RuntimeError as error:
        print(f"xor {options.name}: the XOR stopped: {error}")
        print(f"FAIL gds-xor {options.name}")
        return 1

    rows = []
    changed = []
    for key, (region, kept, area, pieces) in sorted(differences.items()):
        if kept.total < pieces.total:
            count = f"{int(pieces.total)} pieces in tiles, too many to merge"
        else:
            region.merge()
            count = f"{region.count()} differences"
        size = area.total * base.dbu * base.dbu
        if key in listed:
            failed |= pieces.total > 0
            rows.append(f"xor {options.name} {key[0]}/{key[1]} {listed[key]}: {count}, {size:.4f} um2: "
                        f"{'FAIL' if pieces.total else 'ok'}")
        else:
            rows.append(f"xor {options.name} {key[0]}/{key[1]} {names.get(key) or '(no name)'}: {count}, "
                        f"{size:.4f} um2: not checked")
            if pieces.total:
                changed.append(f"{key[0]}/{key[1]}")
    print("\n".join(rows))
    print(f"xor {options.name}: {len(listed)} layers checked, {len(differences) - len(set(listed) & set(differences))} "
          f"others compared, changed outside the list: {', '.join(changed) or 'none'}")
    print(f"xor {options.name}: {time.time() - start:.1f} s on {options.threads} threads with {options.tile:g} um tiles")
    print(f"{'FAIL' if failed else 'PASS'} gds-xor {options.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
