#!/usr/bin/env python3
"""Table of the top's static drop over bump phases, from sign-off IR reports."""

import argparse
import glob
import json
import os
import re
import sys


def read_run(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise SystemExit(f"phase_table: no report in {folder}")
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    if "ir" not in checks or not checks["ir"].get("items"):
        raise SystemExit(f"phase_table: {folder} has no IR check")
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(VDD|VSS)$", item["name"])
        text = re.match(r"([\d.]+) % \(at most [\d.]+\), [\d.]+ mV at (\S+)", item["text"])
        if not match or not text:
            raise SystemExit(f"phase_table: unread IR item in {folder}: {item['name']}: {item['text']}")
        drops[match.group(1)] = (float(text.group(1)), text.group(2))
    if set(drops) != {"VDD", "VSS"}:
        raise SystemExit(f"phase_table: {folder} lacks a rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pattern", help="glob of run folders named ..._x<east>_y<north>")
    args = parser.parse_args()

    rows = []
    for folder in sorted(glob.glob(args.pattern)):
        match = re.search(r"_x(-?[\d.]+)_y(-?[\d.]+)$", folder)
        if not match:
            raise SystemExit(f"phase_table: {folder} does not name its shift")
        rows.append((float(match.group(1)), float(match.group(2)), read_run(folder)))
    if not rows:
        raise SystemExit(f"phase_table: nothing matches {args.pattern}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - East (um)")
    print("     - North (um)")
    print("     - VDD")
    print("     - VSS")
    print("     - Worst at")
    for east, north, drops in sorted(rows):
        worst = max(drops.values())
        print(f"   * - {east:g}")
        print(f"     - {north:g}")
        print(f"     - {drops['VDD'][0]:.2f}%")
        print(f"     - {drops['VSS'][0]:.2f}%")
        print(f"     - ``{worst[1]}``")
    east, north, drops = max(rows, key=lambda row: max(value[0] for value in row[2].values()))
    worst = max(drops.values())
    print(f"\nworst {worst[0]:.2f}% at {worst[1]}, array moved {east:g} um east and {north:g} um north",
          file=sys.stderr)


if __name__ == "__main__":
    sys.exit(main())
