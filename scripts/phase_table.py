#!/usr/bin/env python3
"""Table of the top's static drop over bump phases, from sign-off IR reports."""

import argparse
import glob
import json
import os
import re
import sys


def read_run(folder):
    exit_file = folder + ".exit"
    if os.path.exists(exit_file):
        with open(exit_file) as handle:
            code = handle.read().strip()
        # 1 is the sign-off's own verdict on a drop over its bar
        if code not in ("0", "1"):
            raise SystemExit(f"phase_table: the run in {folder} failed (exit {code or 'unknown'})")
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise SystemExit(f"phase_table: no report in {folder}")
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    if "ir" not in checks or not checks["ir"].get("items"):
        raise SystemExit(f"phase_table: {folder} has no IR check")
    if checks["ir"].get("status") not in ("pass", "fail"):
        raise SystemExit(f"phase_table: the IR check in {folder} ended {checks['ir'].get('status')}")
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
    parser.add_argument("--expect", type=int, help="number of runs that must match")
    parser.add_argument("--limit", type=float, default=2.0, help="the top's share of the drop on each rail (%%)")
    parser.add_argument("--allow-miss", action="store_true", help="exit 0 even when a phase is over the limit")
    parser.add_argument("--out", help="table file, instead of standard output")
    args = parser.parse_args()

    rows = []
    for folder in sorted(path for path in glob.glob(args.pattern) if os.path.isdir(path)):
        match = re.search(r"_x(-?[\d.]+)_y(-?[\d.]+)$", folder)
        if not match:
            raise SystemExit(f"phase_table: {folder} does not name its shift")
        rows.append((float(match.group(1)), float(match.group(2)), read_run(folder)))
    if not rows:
        raise SystemExit(f"phase_table: nothing matches {args.pattern}")
    if args.expect is not None and len(rows) != args.expect:
        raise SystemExit(f"phase_table: {len(rows)} runs match {args.pattern}, not {args.expect}")

    lines = [f".. Written by scripts/phase_table.py from the sign-off IR reports in {args.pattern}", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - East (um)", "     - North (um)", "     - VDD", "     - VSS", "     - Worst at"]
    for east, north, drops in sorted(rows):
        worst = max(drops.values())
        lines.append(f"   * - {east:g}")
        lines.append(f"     - {north:g}")
        lines.append(f"     - {drops['VDD'][0]:.2f}%")
        lines.append(f"     - {drops['VSS'][0]:.2f}%")
        lines.append(f"     - ``{worst[1]}``")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))

    east, north, drops = max(rows, key=lambda row: max(value[0] for value in row[2].values()))
    rail = max(drops, key=lambda name: drops[name][0])
    within = sum(1 for _, _, each in rows if all(value[0] <= args.limit for value in each.values()))
    verdict = (f"worst phase {east:g} um east, {north:g} um north: {drops[rail][0]:.3f}% ({rail}) "
               f"at {drops[rail][1]}; {within} of {len(rows)} phases within {args.limit:.1f}%")
    if within == len(rows):
        print(f"PHASES PASS {verdict}")
        return 0
    if args.allow_miss:
        print(f"PHASES MISS {verdict}, allowed")
        return 0
    print(f"PHASES FAIL {verdict}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
