#!/usr/bin/env python3
"""Release 1.2's targets against the measurements of make signoff.

A count or power target that is missed must stand in signoff/pending under
its key; a timing floor must be met. Exits 1 otherwise, and 2 when an input
is missing or cannot be read.
"""

import argparse
import csv
import json
import os
import re
import sys


class Unreadable(Exception):
    pass


def rows(path):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def census(folder):
    counts = {}
    for row in rows(os.path.join(folder, "cell_census.csv")):
        if row["level"] == "csched":
            counts.setdefault(row["class"], 0)
            counts[row["class"]] += int(row["cells"])
    placed = sum(counts.get(name, 0) for name in
                 ("logic", "scan flops", "other flops and latches", "repeaters", "hold buffers", "clock tree"))
    if "repeaters" not in counts or "hold buffers" not in counts:
        raise Unreadable(f"{folder}/cell_census.csv has no repeater or hold buffer rows")
    suspend = [row for row in rows(os.path.join(folder, "hold_groups.csv"))
               if row["level"] == "csched" and row["mode"] == "func" and row["group"] == "suspend inputs"]
    if len(suspend) != 1:
        raise Unreadable(f"{folder}/hold_groups.csv has no single row for the suspend inputs")
    return {"hold": counts["hold buffers"], "hold_suspend": int(suspend[0]["buffers"]),
            "repeaters": counts["repeaters"], "placed": placed}


def power(path):
    for row in rows(path):
        if row.get("class") == "total":
            return float(row["total_mw"])
    raise Unreadable(f"{path} has no total row")


def margin(folder):
    layers = {}
    for row in rows(os.path.join(folder, "layers.csv")):
        layers[row["layer"]] = (int(row["overflow"]), int(row["over_90_percent"]))
    if sorted(layers) != ["M2", "M3", "M4", "M5", "M6", "M7"]:
        raise Unreadable(f"{folder}/layers.csv lacks a layer of M2 to M7")
    return layers


def phases(path):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"worst phase .*?: ([\d.]+)% \((VDD|VSS)\)", text)
    if not match:
        raise Unreadable(f"{path} names no worst phase")
    return float(match.group(1))


def flat(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    setup = hold = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 10 and words[1] in ("slow", "fast"):
                if words[9] != "PASS":
                    raise Unreadable(f"{path}: {words[0]} {words[1]} did not pass")
                setup = min(float(words[2]), setup if setup is not None else 1e9)
                hold = min(float(words[5]), hold if hold is not None else 1e9)
    if setup is None:
        raise Unreadable(f"{path} holds no session")
    return setup, hold


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    for name in ("pending", "signoff", "census", "power", "margin", "baseline-margin", "phases", "flat", "out"):
        parser.add_argument("--" + name, required=True)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.signoff):
            raise Unreadable(f"missing {args.signoff}")
        with open(args.signoff) as handle:
            figures = json.load(handle)["figures"]
        setup = figures["setup_slack_ns"] * 1000
        hold = figures["hold_slack_ns"] * 1000
        cells = census(args.census)
        total_power = power(args.power)
        layers = margin(args.margin)
        base = margin(args.baseline_margin)
        worst_phase = phases(args.phases)
        flat_setup, flat_hold = flat(args.flat)
        keys = pending_keys(args.pending)
    except (Unreadable, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"targets: cannot read: {error}")
        return 2

    overflow = sum(value[0] for value in layers.values())
    crowded = [layer for layer in sorted(layers) if layers[layer][1] > base[layer][1]]

    # (key, target, figure, met); a key of None is a floor
    checks = [
        ("v12_hold_buffers", "hold buffers of the top at most 2,500", f"{cells['hold']:,}", cells["hold"] <= 2500),
        ("v12_hold_buffers", "hold buffers of the suspend inputs at most 1,000", f"{cells['hold_suspend']:,}",
         cells["hold_suspend"] <= 1000),
        ("v12_repeaters", "repeaters of the top at most 11,000", f"{cells['repeaters']:,}", cells["repeaters"] <= 11000),
        ("v12_placed_cells", "placed cells of the top at most 27,500", f"{cells['placed']:,}", cells["placed"] <= 27500),
        ("v12_power", "power of the top with its slices at most 239.9 mW", f"{total_power:.2f} mW", total_power <= 239.9),
        ("v12_route_overflow", "global-route overflow at most 300 edges", f"{overflow:,}", overflow <= 300),
        ("v12_route_overflow", "no layer with more gcells over 90% than 1.1's top",
         ", ".join(f"{layer} {layers[layer][1]:,} ({base[layer][1]:,})" for layer in sorted(layers)), not crowded),
        ("bump_phase_drop", "worst of the 32 bump phases at most 2.0%", f"{worst_phase:.3f}%", worst_phase <= 2.0),
        (None, "top setup at least +30 ps", f"{setup:+.1f} ps", setup >= 30.0),
        (None, "top hold at least +10 ps", f"{hold:+.1f} ps", hold >= 10.0),
        (None, "flat setup at least +30 ps", f"{flat_setup:+.1f} ps", flat_setup >= 30.0),
        (None, "flat hold at least +10 ps", f"{flat_hold:+.1f} ps", flat_hold >= 10.0),
    ]

    failures = 0
    lines = ["Release 1.2's targets (generated by scripts/release_targets.py)", ""]
    for key, target, figure, met in checks:
        if met:
            verdict = "met"
        elif key is None:
            verdict = "MISSED, a floor"
            failures += 1
        elif key in keys:
            verdict = f"missed, pending as {key}"
        else:
            verdict = f"MISSED, and {key} is not pending"
            failures += 1
        lines.append(f"{target:55s} {figure:>24s}  {verdict}")
    lines.append("")
    lines.append("TARGETS PASS" if failures == 0 else f"TARGETS FAIL, {failures} not met and not pending")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
