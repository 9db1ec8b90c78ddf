#!/usr/bin/env python3
"""Congestion map of a global route from the tables of scripts/grt_margin.tcl."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Usage as a share of capacity: upper bound, legend, fill colour
BINS = [
    (0.5, "up to 50%", 0xe8eef6),
    (0.7, "50 to 70%", 0xb9d3e8),
    (0.8, "70 to 80%", 0x8cc084),
    (0.9, "80 to 90%", 0xf2d45c),
    (1.0, "90 to 100%", 0xf08c3c),
    (None, "over 100%", 0xc0142c),
]
BLOCKED_COLOUR = 0xb4b4b4
OUTLINE_COLOUR = 0x202020
CUT_COLOUR = 0x1060ff
TEXT_COLOUR = 0x000000

BLOCKED = len(BINS)
OUTLINE = BLOCKED + 1
CUT = BLOCKED + 2
TEXT = BLOCKED + 3


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as file:
            lines = [line for line in file if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = list(csv.DictReader(lines))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def router_overflow(log_path):
    """Per-layer and total overflow from the router's last final congestion report."""
    try:
        with open(log_path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {log_path}: {error}")
    start = text.rfind("GRT-0096")
    if start < 0:
        fail(f"{log_path} has no final congestion report (GRT-0096)")
    overflow = {}
    row = re.compile(r"^(\w+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
    for line in text[start:].splitlines()[1:]:
        match = row.match(line)
        if match:
            overflow[match.group(1)] = int(match.group(2))
            if match.group(1) == "Total":
                return overflow
        elif overflow and not line.startswith("-"):
            break
    fail(f"the congestion report in {log_path} has no Total row")


def check_against_log(layers, log_path):
    expected = router_overflow(log_path)
    total = 0
    mismatches = []
    for layer in layers:
        name = layer["layer"]
        value = int(layer["overflow"])
        total += value
        if name not in expected:
            mismatches.append(f"{name} is missing from the router's report")
        elif expected[name] != value:
            mismatches.append(f"{name} {value} against the router's {expected[name]}")
    if expected["Total"] != total:
        mismatches.append(f"total {total} against the router's {expected['Total']}")
    if mismatches:
        fail("gcell table and router report differ: " + "; ".join(mismatches))
    print(f"congestion_map: overflow matches the router's report ({total})")


def bin_of(capacity, usage, blocked):
    if blocked or capacity <= 0:
        return BLOCKED
    share = usage / capacity
    for index, (bound, _, _) in enumerate(BINS):
        if bound is None or share <= bound:
            return index
    return len(BINS) - 1


def um(value):
    return int(round(float(value) * 1000))


def add_text(cell, layer, text, x, y, size, rotate=False):
    shape = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, um(x), um(y)))
    shape.size = um(size)
    cell.shapes(layer).insert(shape)


def draw(gcells, layers, macros, channels, title, output, width):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("congestion")
    index = {number: layout.layer(number, 0) for number in range(TEXT + 1)}

    die_width = max(float(row["x2_um"]) for row in gcells)
    die_height = max(float(row["y2_um"]) for row in gcells)
    pitch = die_height + 16.0
    names = [layer["layer"] for layer in layers]

    for panel, name in enumerate(names):
        offset = -panel * pitch

        # Gcells, merged along each row where they share a colour
        runs = {}
        for row in gcells:
            shade = bin_of(int(row[f"{name}_capacity"]), int(row[f"{name}_usage"]), row[f"{name}_blocked"] == "1")
            x1, x2 = float(row["x1_um"]), float(row["x2_um"])
            y1, y2 = float(row["y1_um"]), float(row["y2_um"])
            last = runs.get(int(row["y"]))
            if last and last[0] == shade and abs(last[2] - x1) < 1e-6:
                last[2] = x2
            else:
                if last:
                    cell.shapes(index[last[0]]).insert(db.Box(um(last[1]), um(last[3] + offset), um(last[2]), um(last[4] + offset)))
                runs[int(row["y"])] = [shade, x1, x2, y1, y2]
        for shade, x1, x2, y1, y2 in runs.values():
            cell.shapes(index[shade]).insert(db.Box(um(x1), um(y1 + offset), um(x2), um(y2 + offset)))

        # Die, macros and the tightest cut of each channel on this layer
        cell.shapes(index[OUTLINE]).insert(db.Box(0, um(offset), um(die_width), um(die_height + offset)))
        for macro in macros:
            cell.shapes(index[OUTLINE]).insert(db.Box(um(macro["x1_um"]), um(float(macro["y1_um"]) + offset),
                                                      um(macro["x2_um"]), um(float(macro["y2_um"]) + offset)))
            if macro["master"] == "csched_slice" and panel == 0:
                add_text(cell, index[TEXT], macro["name"], float(macro["x1_um"]) + 2.0,
                         float(macro["y2_um"]) - 8.0 + offset, 5.0)
        for channel in channels:
            if name not in channel["layers"].split():
                continue
            x1, y1, x2, y2 = (float(channel[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um"))
            cut = float(channel["cut"])
            if channel["wires"] == "east-west":
                box = db.Box(um(cut - 0.3), um(y1 + offset), um(cut + 0.3), um(y2 + offset))
            else:
                box = db.Box(um(x1), um(cut - 0.3 + offset), um(x2), um(cut + 0.3 + offset))
            cell.shapes(index[CUT]).insert(box)

        layer = layers[panel]
        label = (f"{name} ({layer['direction']}): overflow {layer['overflow']}, "
                 f"{100.0 * int(layer['over_90_percent']) / int(layer['open_gcells']):.1f}% of open gcells over 90%, "
                 f"{100.0 * int(layer['over_100_percent']) / int(layer['open_gcells']):.2f}% over 100%")
        add_text(cell, index[TEXT], label, 0.0, die_height + 4.0 + offset, 7.0)

    # Title and legend under the last panel
    bottom = -(len(names) - 1) * pitch - 14.0
    add_text(cell, index[TEXT], title, 0.0, die_height + 17.0, 8.0)
    x = 0.0
    for shade, (_, legend, _) in enumerate(BINS):
        cell.shapes(index[shade]).insert(db.Box(um(x), um(bottom), um(x + 8.0), um(bottom + 6.0)))
        add_text(cell, index[TEXT], legend, x + 10.0, bottom, 5.0)
        x += 58.0
    cell.shapes(index[BLOCKED]).insert(db.Box(um(x), um(bottom), um(x + 8.0), um(bottom + 6.0)))
    add_text(cell, index[TEXT], "blocked by a macro", x + 10.0, bottom, 5.0)
    x += 90.0
    cell.shapes(index[CUT]).insert(db.Box(um(x), um(bottom), um(x + 8.0), um(bottom + 6.0)))
    add_text(cell, index[TEXT], "tightest cut of a channel", x + 10.0, bottom, 5.0)

    area = db.DBox(-4.0, bottom - 4.0, die_width + 4.0, die_height + 30.0)
    render(layout, area, output, width)


def render(layout, area, output, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = [colour for _, _, colour in BINS] + [BLOCKED_COLOUR, OUTLINE_COLOUR, CUT_COLOUR, TEXT_COLOUR]
    for number, colour in enumerate(colours):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number == OUTLINE else 0
        properties.width = 2 if number in (OUTLINE, CUT) else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(width * area.height() / area.width())
    view.save_image_with_options(output, width, height, 0, 1, 0, area, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with the tables of grt_margin.tcl")
    parser.add_argument("--router-log", help="log of the route, whose congestion report must match the tables")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True, help="PNG")
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    layers = read_table(f"{args.dir}/layers.csv")
    if args.router_log:
        check_against_log(layers, args.router_log)
    gcells = read_table(f"{args.dir}/gcells.csv")
    missing = [f"{layer['layer']}_capacity" for layer in layers if f"{layer['layer']}_capacity" not in gcells[0]]
    if missing:
        fail(f"gcells.csv lacks {', '.join(missing)}")
    macros = read_table(f"{args.dir}/macros.csv")
    channels = read_table(f"{args.dir}/channels.csv")
    draw(gcells, layers, macros, channels, args.title, args.output, args.width)
    print(f"congestion_map: wrote {args.output}")


if __name__ == "__main__":
    main()
