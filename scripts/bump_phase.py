#!/usr/bin/env python3
"""Write a copy of the top's sign-off configuration with the bump array moved."""

import argparse
import re
import sys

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
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--shift-x", type=float, default=0.0)
    parser.add_argument("--shift-y", type=float, default=0.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, straps = read_def(args.def_path)
    sources, bumps = feed_points(width, height, straps, args.shift_x, args.shift_y)
    for net in ("VDD", "VSS"):
        if not sources[net]:
            raise SystemExit(f"bump_phase: no feed point of {net}")

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"^sources\.(VDD|VSS) = \[.*?^\]\n", re.S | re.M)
    found = pattern.findall(text)
    if sorted(found) != ["VDD", "VSS"]:
        raise SystemExit(f"bump_phase: {args.config} has no sources.VDD and sources.VSS lists")
    header = (f"# Written by scripts/bump_phase.py: bump array moved by {args.shift_x:g} um east and "
              f"{args.shift_y:g} um north, {bumps} bumps\n")

    def replace(match):
        net = match.group(1)
        return f"sources.{net} = [\n    " + ",\n    ".join(sources[net]) + "\n]\n"

    with open(args.out, "w") as handle:
        handle.write(header + pattern.sub(replace, text))
    print(f"{args.out}: {bumps} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    sys.exit(main())
