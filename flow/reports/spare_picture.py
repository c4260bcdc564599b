#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import lefdef  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")

# layer, fill colour, frame colour, dither pattern
STYLES = {
    "die": (1, 0xffffff, 0x404040, 1),
    "macro": (2, 0xc8c8c8, 0x808080, 0),
    "register": (3, 0x6a8fd0, 0x6a8fd0, 0),
    "spare": (4, 0xe03020, 0xa01000, 0),
}


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare groups among the registers of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--prefix", default="spare_")
    options = parser.parse_args()

    library = lefdef.read_lef(options.lef)
    design = lefdef.read_def(options.def_file, library, wires=False)
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell(design.name or "design")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}
    top.shapes(layers["die"]).insert(db.Box(*design.die))

    spares = registers = 0
    for name, (master_name, placed) in design.components.items():
        master = library.macros.get(master_name)
        if master is None or placed is None:
            continue
        x, y, orient = placed
        width, height = master.width * design.units, master.height * design.units
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, int(x + width), int(y + height))
        if master.kind.startswith("BLOCK"):
            top.shapes(layers["macro"]).insert(box)
        elif name.startswith(options.prefix):
            # a group is small at this scale, so each cell is drawn larger
            top.shapes(layers["spare"]).insert(box.enlarged(int(0.6 * design.units)))
            spares += 1
        elif FLOP.match(master_name):
            top.shapes(layers["register"]).insert(box)
            registers += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, (number, fill, frame, dither) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = fill if name != "die" else frame
        properties.dither_pattern = dither if name != "die" else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    height = max(100, int(options.width * die_height / die_width))
    view.save_image(options.output, options.width, height)
    print(f"{options.output}: {spares} spare cells and {registers} registers drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
