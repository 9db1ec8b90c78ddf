#!/usr/bin/env python3
"""Write a copy of the top's sign-off configuration with the bump array moved."""

import argparse
import re
import sys
import tomllib

BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
MESH_WIDTH = 1.6
FEED_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def read_def(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            if net not in straps or " M9 " not in line or "STRIPE" not in line:
                continue
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
            if not match:
                raise SystemExit(f"bump_phase: unread M9 stripe: {line.strip()}")
            width, x1, y1, x2, y2 = match.groups()
            if x2 != "*" and x2 != x1:
                raise SystemExit(f"bump_phase: M9 stripe is not vertical: {line.strip()}")
            straps[net].append((int(x1) / units, int(y1) / units, int(y2) / units, int(width) / units))
    if units is None or die is None:
        raise SystemExit(f"bump_phase: no units or die area in {path}")
    for name, found in straps.items():
        if not found:
            raise SystemExit(f"bump_phase: no M9 stripes of {name} in {path}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, straps


def read_stripes(path, layer, net_name):
    """Centre lines of one net's stripes on one layer: (x1, y1, x2, y2, width) in um."""
    found = []
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            if net != net_name:
                continue
            match = re.search(rf"(?:NEW|ROUTED) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
            if not match or match.group(1) == "0":
                continue
            width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.append(tuple(int(value) / 1000 for value in (x1, y1, x2, y2, width)))
    return found


def probe_points(path, layer, net, box, step=1.0):
    """Points on every stripe of the net and layer inside the box, about a step apart."""
    left, bottom, right, top = box
    points = []
    for x1, y1, x2, y2, width in read_stripes(path, layer, net):
        if x1 == x2 and left <= x1 <= right:
            low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
            count = int((high - low) // step)
            points += [(x1, low + index * step) for index in range(count + 1)] if high >= low else []
        elif y1 == y2 and bottom <= y1 <= top:
            low, high = max(min(x1, x2), left), min(max(x1, x2), right)
            count = int((high - low) // step)
            points += [(low + index * step, y1) for index in range(count + 1)] if high >= low else []
    return points


def feed_points(width, height, straps, shift_x, shift_y):
    """Bumps of the square array whose centres lie on the die; VDD at the first column and row."""
    first_x = BUMP_PITCH / 4 + shift_x
    rows = max(1, int(height // BUMP_PITCH))
    first_y = (height - (rows - 1) * BUMP_PITCH) / 2 + shift_y
    half = BUMP_SIZE / 2
    sources = {"VDD": [], "VSS": []}
    columns = range(int((-half - first_x) // BUMP_PITCH), int((width + half - first_x) // BUMP_PITCH) + 2)
    lines = range(int((-half - first_y) // BUMP_PITCH), int((height + half - first_y) // BUMP_PITCH) + 2)
    bumps = 0
    for column in columns:
        x = first_x + column * BUMP_PITCH
        if not 0 <= x <= width:
            continue
        for row in lines:
            y = first_y + row * BUMP_PITCH
            if not 0 <= y <= height:
                continue
            net = "VSS" if (column + row) % 2 else "VDD"
            points = []
            for strap_x, bottom, top, strap_width in sorted(straps[net]):
                if abs(strap_x - x) > (BUMP_SIZE - strap_width) / 2:
                    continue
                for offset in FEED_OFFSETS:
                    if bottom <= y + offset <= top:
                        points.append(f'["M9", {strap_x:.3f}, {y + offset:.3f}]')
            if points:
                bumps += 1
                sources[net].extend(points)
    return sources, bumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="default: the configuration's [files] def")
    parser.add_argument("--config", required=True)
    parser.add_argument("--shift-x", type=float, default=0.0)
    parser.add_argument("--shift-y", type=float, default=0.0)
    parser.add_argument("--probe", help="NET:LAYER:LEFT,BOTTOM,RIGHT,TOP, extra feed points that make one "
                        "layer of one net ideal over a box, to split a drop by layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.def_path is None:
        with open(args.config, "rb") as handle:
            args.def_path = tomllib.load(handle).get("files", {}).get("def")
        if not args.def_path:
            raise SystemExit(f"bump_phase: {args.config} names no [files] def")
    width, height, straps = read_def(args.def_path)
    sources, bumps = feed_points(width, height, straps, args.shift_x, args.shift_y)
    for net in ("VDD", "VSS"):
        if not sources[net]:
            raise SystemExit(f"bump_phase: no feed point of {net}")
    probe_note = ""
    if args.probe:
        net, layer, box = args.probe.split(":")
        points = probe_points(args.def_path, layer, net, [float(value) for value in box.split(",")])
        if not points:
            raise SystemExit(f"bump_phase: no {net} stripe on {layer} in {box}")
        sources[net] += [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points]
        probe_note = f", probe of {len(points)} points on {net} {layer} over {box}"

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"^sources\.(VDD|VSS) = \[.*?^\]\n", re.S | re.M)
    found = pattern.findall(text)
    if sorted(found) != ["VDD", "VSS"]:
        raise SystemExit(f"bump_phase: {args.config} has no sources.VDD and sources.VSS lists")
    header = (f"# Written by scripts/bump_phase.py: bump array moved by {args.shift_x:g} um east and "
              f"{args.shift_y:g} um north, {bumps} bumps{probe_note}\n")

    def replace(match):
        net = match.group(1)
        return f"sources.{net} = [\n    " + ",\n    ".join(sources[net]) + "\n]\n"

    with open(args.out, "w") as handle:
        handle.write(header + pattern.sub(replace, text))
    print(f"{args.out}: {bumps} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    sys.exit(main())
