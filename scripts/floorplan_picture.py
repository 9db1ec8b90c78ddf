#!/usr/bin/env python3
"""Floorplan picture of the top from a DEF: slices, SRAMs, channels and the west region, named."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Fill, frame, dither pattern (0 solid, 1 hollow) and line width, bottom to top
STYLES = {
    "channel": (0xfff3c4, 0xe0a020, 0, 1),
    "cell": (0xc9d6e3, 0xc9d6e3, 0, 0),
    "sram": (0x8f99a3, 0x3c4650, 0, 1),
    "slice": (0xeef2f7, 0x1f3f73, 0, 2),
    "west": (0x2e7d32, 0x2e7d32, 1, 2),
    "die": (0x000000, 0x000000, 1, 1),
    "text": (0x000000, 0x000000, 0, 0),
}
# Physical-only cells, which fill the rows and would hide the placement
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Size and class of every macro, in um."""
    masters = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not masters:
        fail("no macros in the LEF files")
    return masters


def read_def(path, masters):
    """Die box, right end of the rows and placed components, in um."""
    die = None
    rows_right = 0
    scale = None
    components = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    entry = ""
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with file:
        for line in file:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    match = pattern.search(entry)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x) / scale, int(y) / scale, orient))
                    elif "UNPLACED" not in entry:
                        fail(f"cannot read the component entry: {entry.strip()[:120]}")
                    entry = ""
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                if scale is None or len(fields) < 13 or fields[6] != "DO":
                    fail(f"cannot read the row: {line.strip()}")
                rows_right = max(rows_right, (int(fields[3]) + int(fields[7]) * int(fields[11])) / scale)
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or scale is None:
                    fail(f"cannot read the die area: {line.strip()}")
                die = [value / scale for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
    if die is None or not components or not rows_right:
        fail(f"{path} has no die area, rows or placed components")
    unknown = sorted({master for _, master, *_ in components if master not in masters})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")
    return die, rows_right, components


def footprint(masters, master, x, y, orient):
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="PNG")
    parser.add_argument("--width", type=int, default=2400, help="pixels")
    parser.add_argument("--max-bytes", type=int, default=150000)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    die, rows_right, components = read_def(args.def_file, masters)
    design = re.search(r"^DESIGN\s+(\S+)", open(args.def_file).read(4096), re.M)
    design = design.group(1) if design else "design"

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("floorplan")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}

    def box(kind, x1, y1, x2, y2):
        cell.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

    def text(label, x, y, size, rotate=False):
        shape = db.DText(label, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        shape.size = size
        cell.shapes(layers["text"]).insert(shape)

    def centred(label, x1, y1, x2, y2, size, rotate=False):
        # The font's characters are about 0.8 of its size wide
        length = 0.8 * size * len(label)
        if rotate:
            text(label, (x1 + x2) / 2 + size / 2, (y1 + y2 - length) / 2, size, True)
        else:
            text(label, (x1 + x2 - length) / 2, (y1 + y2 - size) / 2, size)

    # Cells and macros
    slices = []
    srams = []
    cells = 0
    for name, master, x, y, orient in components:
        kind = masters[master][2]
        place = footprint(masters, master, x, y, orient)
        if kind.startswith("BLOCK"):
            if master.startswith("csched_slice"):
                slices.append((place, name))
            else:
                srams.append((place, name))
        elif kind not in SKIPPED_CLASSES:
            box("cell", *place)
            cells += 1
    if len(slices) != 4:
        fail(f"expected 4 slices, found {len(slices)}")
    slices.sort()
    srams.sort()

    die_x1, die_y1, die_x2, die_y2 = die
    box("die", *die)
    for place, name in slices:
        box("slice", *place)
        x1, y1, x2, y2 = place
        centred(name, x1, (y1 + y2) / 2 + 3, x2, (y1 + y2) / 2 + 3, 9.0)
        centred(f"{x2 - x1:.2f} x {y2 - y1:.2f} um", x1, (y1 + y2) / 2 - 9, x2, (y1 + y2) / 2 - 9, 4.5)
    for place, name in srams:
        box("sram", *place)
        x1, y1, x2, y2 = place
        label = name.replace(".u_ram", "")
        if y2 - y1 > x2 - x1:
            centred(label, x1, y1, x2, y2, 3.0, rotate=True)
        else:
            centred(label, x1, y1, x2, y2, 3.0)

    # Channels around and between the slices
    first, last = slices[0][0], slices[-1][0]
    bottom, top = first[1], first[3]
    channels = [
        ((first[0], die_y1, last[2], bottom), "south channel", False),
        ((first[0], top, last[2], die_y2), "north channel", False),
    ]
    for (west, _), (east, _) in zip(slices, slices[1:]):
        channels.append(((west[2], bottom, east[0], top), "channel", True))
    for (x1, y1, x2, y2), name, vertical in channels:
        box("channel", x1, y1, x2, y2)
        across = (x2 - x1) if vertical else (y2 - y1)
        centred(f"{name} {across:.2f} um", x1, y1, x2, y2, 4.5, rotate=vertical)

    # The east strip is given to the end of the rows, as the floorplan sets it
    box("channel", last[2], die_y1, die_x2, die_y2)
    centred(f"east strip {rows_right - last[2]:.2f} um", last[2], die_y1, die_x2, die_y2, 4.5, rotate=True)

    # West region, with its name in the strip above the SRAM stacks
    west = (die_x1, die_y1, first[0], die_y2)
    box("west", *west)
    stack_top = max(place[3] for place, _ in srams) if srams else die_y2 - 10
    centred("west region", die_x1, stack_top, first[0], die_y2, 4.5)

    text(f"{design} floorplan, {die_x2 - die_x1:.1f} x {die_y2 - die_y1:.1f} um, "
         f"{cells} standard cells without fill, decap and tap cells", die_x1, die_y2 + 3, 5.0)

    render(layout, layers, db.DBox(die_x1 - 3, die_y1 - 3, die_x2 + 3, die_y2 + 11), args.output, args.width)
    size = os.path.getsize(args.output)
    if size > args.max_bytes:
        fail(f"{args.output} has {size} bytes, over the limit of {args.max_bytes}")
    print(f"floorplan_picture: wrote {args.output}, {size} bytes, {len(slices)} slices, "
          f"{len(srams)} SRAMs, {cells} standard cells")


def render(layout, layers, area, output, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame, dither, line) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(width * area.height() / area.width())
    view.save_image_with_options(output, width, height, 0, 1, 0, area, False)


if __name__ == "__main__":
    main()
