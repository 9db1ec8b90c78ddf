#!/usr/bin/env python3
"""Power of the top by the census's cell classes, from a sign-off run's power table."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import OrderedDict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_census as census  # noqa: E402
from cell_census import CensusError  # noqa: E402

TOLERANCE_MW = 0.01
FIELDS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CensusError(f"cannot read {path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise CensusError(f"{path} has no figures.power_mw")
    return report, float(power)


def read_instances(path):
    rows = OrderedDict()
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + FIELDS:
            raise CensusError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise CensusError(f"{path}:{number}: unparsed line: {line.strip()[:200]}")
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                raise CensusError(f"{path}:{number}: unparsed number: {line.strip()[:200]}")
            if not all(math.isfinite(value) for value in values):
                raise CensusError(f"{path}:{number}: power is not a number")
            if words[0] in rows:
                raise CensusError(f"{path}: {words[0]} appears twice")
            rows[words[0]] = (words[1], values)
    if not rows:
        raise CensusError(f"{path} lists no instances")
    return rows


def macro_allowances(path):
    """Power that the sign-off adds for each SRAM on top of its Liberty power (mW)."""
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle).get("power", {}).get("macro_mw")
    except (OSError, ValueError) as error:
        raise CensusError(f"cannot read the limits {path}: {error}")
    if not isinstance(table, dict) or not table:
        raise CensusError(f"the limits {path} have no [power.macro_mw]")
    for master, value in table.items():
        if not isinstance(value, (int, float)):
            raise CensusError(f"the limits {path} give {master} as {value!r}")
    return {master: float(value) for master, value in table.items()}


def slice_report(report, signoff_dir):
    """The slice's own sign-off report, which the top's report names as a level."""
    items = report.get("checks", {}).get("levels", {}).get("items", [])
    # OPEN: every check of the slice passed but those on its pending list,
    # whose figures (power among them) the report still holds
    paths = [re.match(r"(\S+/report\.json) says (?:PASS|OPEN)", item.get("text", "")) for item in items
             if item.get("name") == "csched_slice"]
    if len(paths) != 1 or paths[0] is None:
        raise CensusError("the top's report names no csched_slice level that passed or is open")
    relative = paths[0].group(1)
    if not relative.startswith("build/"):
        raise CensusError(f"the slice's report {relative} is not under build/")

    # The report names it from the project, and a copied build keeps it
    # beside the top's run.
    build = os.path.dirname(os.path.dirname(os.path.abspath(signoff_dir)))
    return os.path.join(build, relative[len("build/"):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that was signed off")
    parser.add_argument("--synth", required=True, help="synthesized netlist that the layout was made from")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", required=True, help="limits with the SRAMs' [power.macro_mw]")
    parser.add_argument("--name", required=True, help="name of the run, for the table's title")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        report, power_mw = read_report(os.path.join(arguments.signoff, "report.json"))
        instances = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
        allowances = macro_allowances(arguments.limits)
        slice_path = slice_report(report, arguments.signoff)
        slice_power = read_report(slice_path)[1]

        masters = census.read_lefs(arguments.lef)
        components = census.read_components(arguments.def_path)
        synthesized = census.verilog_instances(arguments.synth)
        drivers = census.clock_drivers(arguments.def_path, components, masters)

        missing = sorted(set(components) - set(instances))
        extra = sorted(set(instances) - set(components))
        if missing or extra:
            raise CensusError(f"DEF and power table differ: {len(missing)} cells only in the DEF "
                              f"(first {missing[:3]}), {len(extra)} only in the table (first {extra[:3]})")

        rows = OrderedDict(((group, row), [0, 0.0, 0.0, 0.0, 0.0])
                           for group, group_rows in census.CLASSES.items() for row in group_rows)
        extras = OrderedDict()
        for name, (cell, values) in instances.items():
            if components[name] != cell:
                raise CensusError(f"{name} is a {components[name]} in the DEF and a {cell} in the power table")
            key = census.classify(name, cell, masters, synthesized, drivers)
            if key not in rows:
                raise CensusError(f"{name}: row {key} has no place in the table")
            rows[key][0] += 1
            for index, value in enumerate(values):
                rows[key][index + 1] += value * 1e3

            # SRAMs at their allowance, slices at their own run
            if key == ("macros", "SRAMs"):
                if cell not in allowances:
                    raise CensusError(f"no [power.macro_mw] for {cell} ({name})")
                extras.setdefault("SRAM allowance ([power.macro_mw])", [0, 0.0])
                extras["SRAM allowance ([power.macro_mw])"][0] += 1
                extras["SRAM allowance ([power.macro_mw])"][1] += allowances[cell]
            elif key == ("macros", "slices"):
                if values[3] != 0.0:
                    raise CensusError(f"{name} has power of its own in the table, so the slices would count twice")
                extras.setdefault("slices (own sign-off run)", [0, 0.0])
                extras["slices (own sign-off run)"][0] += 1
                extras["slices (own sign-off run)"][1] += slice_power
    except CensusError as error:
        print(f"power_classes: FAIL: {error}", file=sys.stderr)
        return 1

    table_mw = sum(values[4] for values in rows.values())
    total_mw = table_mw + sum(value for count, value in extras.values())
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        print(f"power_classes: FAIL: classes add up to {total_mw:.4f} mW, the sign-off reports {power_mw:.4f} mW",
              file=sys.stderr)
        return 1

    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# generated by scripts/power_classes.py\n")
        writer = csv.writer(handle)
        writer.writerow(["run", "class", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for (group, row), (count, internal, switching, leakage, total) in rows.items():
            writer.writerow([arguments.name, group, row, count, f"{internal:.4f}", f"{switching:.4f}",
                             f"{leakage:.4f}", f"{total:.4f}"])
        for row, (count, total) in extras.items():
            writer.writerow([arguments.name, "macros", row, count, "", "", "", f"{total:.4f}"])
        writer.writerow([arguments.name, "total", "", len(instances), "", "", "", f"{total_mw:.4f}"])
        writer.writerow([arguments.name, "sign-off", "power_mw", "", "", "", "", f"{power_mw:.4f}"])

    classes = OrderedDict()
    for (group, row), values in rows.items():
        if group in ("scan flops", "other flops and latches"):
            group = "sequential"
        if group == "macros" and row == "SRAMs":
            group = "SRAMs (Liberty)"
        if group == "macros" and row == "slices":
            group = "slices (table rows)"
        sums = classes.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate(values):
            sums[index] += value

    with open(arguments.table, "w") as handle:
        handle.write(f"Power of the top of run {arguments.name} by cell class (generated by scripts/power_classes.py)\n")
        handle.write(f"From {arguments.signoff}/power/instances.tsv, with the SRAMs' allowance from "
                     f"{os.path.basename(arguments.limits)}\nand each slice at the {slice_power:.3f} mW of "
                     f"{slice_path}. In mW.\n\n")
        handle.write(f"{'class':<36}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>11}{'share':>8}\n")
        for group, (count, internal, switching, leakage, total) in classes.items():
            handle.write(f"{group:<36}{count:>8}{internal:>11.3f}{switching:>11.3f}{leakage:>10.3f}"
                         f"{total:>11.3f}{100 * total / total_mw:>7.1f}%\n")
        for row, (count, total) in extras.items():
            handle.write(f"{row:<36}{count:>8}{'':>11}{'':>11}{'':>10}{total:>11.3f}{100 * total / total_mw:>7.1f}%\n")
        handle.write(f"{'total':<36}{len(instances):>8}{'':>32}{total_mw:>11.3f}\n")
        handle.write(f"{'sign-off power_mw':<36}{'':>8}{'':>32}{power_mw:>11.3f}\n\n")
        handle.write("Rows of the repeater and clock tree classes\n")
        for (group, row), (count, internal, switching, leakage, total) in rows.items():
            if group in ("repeaters", "clock tree", "hold buffers") and count:
                handle.write(f"{group + ': ' + row:<62}{count:>8}{total:>11.3f}\n")
    print(open(arguments.table).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
