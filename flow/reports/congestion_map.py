#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy as np

# the wires' share of the free tracks at the stops of the scale, and their colours
SCALE = [
    (0.0, (20, 30, 110)),
    (0.25, (30, 110, 200)),
    (0.5, (40, 180, 110)),
    (0.7, (230, 220, 40)),
    (0.85, (240, 130, 20)),
    (1.0, (200, 20, 20)),
]
OVER = (230, 0, 230)
BLOCKED = (70, 70, 70)
GRIDS = ("routed_capacity", "routed_usage", "blocked_capacity", "blocked_usage")
SRAM_LINE = (255, 255, 255)
PARTITION_LINE = (150, 150, 150)


def read_usage(path):
    design = {"srams": [], "partitions": [], "channels": [], "layers": {}}
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "die":
                design["die"] = [float(value) for value in words[1:5]]
            elif key in ("grid_x", "grid_y"):
                design[key] = np.array([float(value) for value in words[1:]])
            elif key in ("sram", "partition"):
                name = words[1].replace("\\", "")
                box = [float(value) for value in words[3:7]]
                design[key + "s"].append((name, box))
            elif key == "channel":
                design["channels"].append(([float(value) for value in words[1:5]], int(words[5])))
            elif key == "layer":
                layer = design["layers"].setdefault(words[1], {})
            elif key in GRIDS:
                if layer is None or int(words[1]) != len(layer.setdefault(key, [])):
                    sys.exit(f"unexpected line: {line.strip()}")
                layer[key].append([int(value) for value in words[2:]])
            else:
                sys.exit(f"unknown line: {line.strip()}")
    for name in ("die", "grid_x", "grid_y"):
        if name not in design:
            sys.exit(f"no {name} in {path}")
    shape = (len(design["grid_y"]), len(design["grid_x"]))
    routed = {}
    for name, layer in design["layers"].items():
        grids = {}
        for key in GRIDS:
            grids[key] = np.array(layer.get(key, []), dtype=float)
            if grids[key].shape != shape:
                sys.exit(f"layer {name}: {key} of {grids[key].shape} gcells, expected {shape}")
        if grids["routed_capacity"].sum() > 0:
            routed[name] = grids
    if not routed:
        sys.exit(f"no layer with routing capacity in {path}")
    design["routed"] = routed
    return design


def wire_share(grids):
    # wires over the tracks left free, NaN where none is free and none used
    blocked = grids["blocked_usage"]
    free = grids["routed_capacity"] - blocked
    wires = grids["routed_usage"] - blocked
    with np.errstate(divide="ignore", invalid="ignore"):
        share = np.where(free > 0, wires / np.where(free > 0, free, 1), np.nan)
    return np.where((free <= 0) & (wires > 0), np.inf, share)


def gcell_mask(design, box):
    x0, y0, x1, y1 = box
    right = np.append(design["grid_x"][1:], design["die"][2])
    top = np.append(design["grid_y"][1:], design["die"][3])
    columns = (right > x0) & (design["grid_x"] < x1)
    rows = (top > y0) & (design["grid_y"] < y1)
    return np.outer(rows, columns)


def worst(design, value, mask):
    masked = np.where(mask & ~np.isnan(value), value, -1.0)
    row, column = np.unravel_index(np.argmax(masked), masked.shape)
    return masked[row, column], design["grid_x"][column], design["grid_y"][row]


def colour(value):
    if value > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def draw_box(pixels, box, scale, height, line, thickness):
    x0, y0, x1, y1 = (round(value * scale) for value in box)
    x1, y1 = min(x1, pixels.shape[1] - 1), min(y1, height - 1)
    top, bottom = height - 1 - y1, height - 1 - y0
    pixels[top:top + thickness, x0:x1 + 1] = line
    pixels[bottom - thickness + 1:bottom + 1, x0:x1 + 1] = line
    pixels[top:bottom + 1, x0:x0 + thickness] = line
    pixels[top:bottom + 1, x1 - thickness + 1:x1 + 1] = line


def picture(design, value, path, width):
    die = design["die"]
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    centres_x = (np.arange(width) + 0.5) / scale
    centres_y = (np.arange(height) + 0.5) / scale
    columns = np.searchsorted(design["grid_x"], centres_x, side="right") - 1
    rows = np.searchsorted(design["grid_y"], centres_y, side="right") - 1
    steps = np.linspace(0.0, 1.0, 201)
    table = np.array([colour(step) for step in steps] + [OVER, BLOCKED], dtype=np.uint8)
    index = np.where(value > 1.0, len(steps), np.round(np.clip(np.nan_to_num(value), 0.0, 1.0) * 200))
    index = np.where(np.isnan(value), len(steps) + 1, index).astype(int)
    pixels = table[index[np.ix_(rows, columns)]][::-1].copy()
    for _, box in design["partitions"]:
        draw_box(pixels, box, scale, height, PARTITION_LINE, 1)
    for _, box in design["srams"]:
        draw_box(pixels, box, scale, height, SRAM_LINE, 2)
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description="Map of global-route usage over capacity by gcell.")
    parser.add_argument("--usage", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    design = read_usage(arguments.usage)
    if not design["srams"]:
        sys.exit("no SRAM in the layout")

    # The strip is the band north of the partitions, across the die.
    die = design["die"]
    strip_south = max(box[3] for _, box in design["partitions"]) if design["partitions"] else die[1]
    regions = [
        ("top", gcell_mask(design, die)),
        ("strip", gcell_mask(design, [die[0], strip_south, die[2], die[3]])),
    ]
    if design["channels"]:
        channels = np.zeros_like(regions[0][1])
        for box, _ in design["channels"]:
            channels |= gcell_mask(design, box)
        regions.append(("pin channels", channels))

    shares = {name: wire_share(grids) for name, grids in design["routed"].items()}
    with np.errstate(invalid="ignore"):
        hottest = np.fmax.reduce(list(shares.values()))
    over = np.logical_or.reduce([grids["routed_usage"] > grids["routed_capacity"] for grids in design["routed"].values()])
    lost = np.logical_or.reduce([grids["routed_usage"] < grids["blocked_usage"] for grids in design["routed"].values()])

    # worst gcell, gcells at 90% or more and the mean, by layer and region
    lines = [f"{arguments.title}global route: wires over the tracks left free, by gcell",
             f"gcells {len(design['grid_x'])} x {len(design['grid_y'])}, strip north of y = {strip_south:.3f} um",
             "columns: worst gcell (its lower left corner in um), gcells at 90% or more, mean of the region",
             "",
             f"{'layer':8}" + "".join(f"{name:>38}" for name, _ in regions)]
    for name, grids in design["routed"].items():
        value = shares[name]
        free = grids["routed_capacity"] - grids["blocked_usage"]
        wires = grids["routed_usage"] - grids["blocked_usage"]
        cells = []
        for _, mask in regions:
            share, x, y = worst(design, value, mask)
            high = int(np.count_nonzero(mask & (value >= 0.9)))
            room = free[mask & (free > 0)].sum()
            mean = wires[mask & (free > 0)].sum() / room if room > 0 else np.nan
            cells.append(f"{100 * share:6.1f}% ({x:5.1f},{y:5.1f}) {high:5d} {100 * mean:5.1f}%")
        lines.append(f"{name:8}" + "".join(f"{cell:>38}" for cell in cells))
    lines.append("")
    for region, mask in regions:
        counts = [int(np.count_nonzero(mask & (hottest >= limit))) for limit in (0.7, 0.9)]
        lines.append(f"{region}: {int(np.count_nonzero(mask))} gcells, {counts[0]} at 70% or more on some layer, "
                     f"{counts[1]} at 90% or more, {int(np.count_nonzero(mask & over))} over capacity as routed")

    # each pin channel, and its gcells at 90% or more by height
    for box, pins in design["channels"]:
        mask = gcell_mask(design, box)
        high = mask & (hottest >= 0.9)
        rows = np.nonzero(high.any(axis=1))[0]
        place = (f", from y = {design['grid_y'][rows[0]]:.1f} to {design['grid_y'][rows[-1]]:.1f} um "
                 f"in {len(rows)} gcell rows" if len(rows) else "")
        lines.append(f"channel x = {box[0]:.1f} to {box[2]:.1f} um: {pins} SRAM pins connected, "
                     f"{int(np.count_nonzero(high))} gcells at 90% or more{place}")
    lines.append(f"gcells with less use as routed than blocked: {int(np.count_nonzero(lost))}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    picture(design, hottest, arguments.output, arguments.width)


if __name__ == "__main__":
    main()
