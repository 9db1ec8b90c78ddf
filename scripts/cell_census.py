#!/usr/bin/env python3
"""Placed cells of routed levels by class, from the final DEF and netlists."""

import argparse
import csv
import re
import sys
from collections import Counter, OrderedDict


class CensusError(Exception):
    pass


# Classes in report order, each with its rows
CLASSES = OrderedDict([
    ("logic", ["synthesized", "copies of synthesized cells", "remapped by setup repair", "tie cells",
               "ECO gates (eco1)"]),
    ("scan flops", ["scan flops"]),
    ("other flops and latches", ["flops", "lockup latches", "other latches"]),
    ("repeaters", ["setup repair (rebuffer)", "design repair (max_length, load_slew, wire)",
                   "slew repair on the routed design (slew)",
                   "input port buffers", "output port buffers", "scan out buffers"]),
    ("hold buffers", ["hold repair (hold)"]),
    ("clock tree", ["tree buffers (clkbuf)", "SRAM leaf buffers (clkbuf_sram)", "hclk delay chain (hclk_delay)",
                    "port leaf delay buffers (port_delay)", "clock gates",
                    "copies of synthesized clock inverters"]),
    ("macros", ["SRAMs", "slices"]),
    ("tap cells", ["tap cells"]),
    ("edge cells", ["edge cells"]),
    ("fill cells", ["fillers", "decaps"]),
])

# Names that the flow gives the cells it inserts
FLOW_NAMES = [
    (r"hold\d+", "hold buffers", "hold repair (hold)"),
    (r"rebuffer\d+", "repeaters", "setup repair (rebuffer)"),
    (r"(max_length|load_slew|wire)\d+", "repeaters", "design repair (max_length, load_slew, wire)"),
    (r"(eco\d+_)?slew_\d+", "repeaters", "slew repair on the routed design (slew)"),
    (r"input\d+", "repeaters", "input port buffers"),
    (r"port_buffer_\d+", "repeaters", "input port buffers"),
    (r"output\d+", "repeaters", "output port buffers"),
    (r"scan_out_\d+_buffer", "repeaters", "scan out buffers"),
    (r"clkbuf_sram_\d+", "clock tree", "SRAM leaf buffers (clkbuf_sram)"),
    (r"clkbuf_\S+", "clock tree", "tree buffers (clkbuf)"),
    (r"hclk_delay\d+", "clock tree", "hclk delay chain (hclk_delay)"),
    (r"port_delay\d+", "clock tree", "port leaf delay buffers (port_delay)"),
    (r"remap\d+", "logic", "remapped by setup repair"),
]
FLOW_PATTERNS = [(re.compile(pattern + "$"), group, row) for pattern, group, row in FLOW_NAMES]

# Gates that a functional ECO adds next to a macro, named after its unit
ECO_GATE = re.compile(r"(\S+\.)?eco\d+_(scan_en_inverter|hold_\w+|tie_\w+)$")

REPEATER_MASTER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_")


def read_lefs(paths):
    """Class and output pins of every macro."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CensusError(f"cannot read LEF {path}: {error}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "outputs": set(), "pins": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[macro]["class"] is None:
                    masters[macro]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    if not masters:
        raise CensusError("no macros in the LEF files")
    return masters


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def def_statements(path, section):
    """Statements of one DEF section, with the count that its header gives."""
    try:
        handle = open(path)
    except OSError as error:
        raise CensusError(f"cannot read DEF {path}: {error}")
    declared = None
    with handle:
        for line in handle:
            if line.startswith(section + " "):
                match = re.match(section + r" (\d+) ;\s*$", line)
                if not match:
                    raise CensusError(f"{path}: unparsed section header: {line.strip()}")
                declared = int(match.group(1))
                break
        if declared is None:
            raise CensusError(f"{path}: no {section} section")
        statements = []
        pending = []
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped == "END " + section:
                if pending:
                    raise CensusError(f"{path}: {section} ends inside a statement: {' '.join(pending)[:200]}")
                return declared, statements
            pending.append(stripped)
            if stripped.endswith(";"):
                statements.append(" ".join(pending))
                pending = []
    raise CensusError(f"{path}: {section} has no end")


COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \w+| \+ SOURCE \w+| \+ WEIGHT \d+)*) ;$")


def read_components(path):
    declared, statements = def_statements(path, "COMPONENTS")
    components = OrderedDict()
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise CensusError(f"{path}: unparsed component: {statement[:200]}")
        name = def_name(match.group(1))
        if name in components:
            raise CensusError(f"{path}: component {name} appears twice")
        if "PLACED" not in match.group(3) and "FIXED" not in match.group(3) and "COVER" not in match.group(3):
            raise CensusError(f"{path}: component {name} is not placed")
        components[name] = match.group(2)
    if len(components) != declared:
        raise CensusError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


NET_HEAD = re.compile(r"- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)(.*);$")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def clock_drivers(path, components, masters):
    """Components that drive a net marked USE CLOCK."""
    declared, statements = def_statements(path, "NETS")
    if len(statements) != declared:
        raise CensusError(f"{path}: NETS declares {declared} and lists {len(statements)}")
    drivers = set()
    for statement in statements:
        match = NET_HEAD.match(statement)
        if not match:
            raise CensusError(f"{path}: unparsed net: {statement[:200]}")
        if not re.search(r"\+ USE CLOCK\b", match.group(3)):
            continue
        for instance, pin in CONNECTION.findall(match.group(2)):
            if instance == "PIN":
                continue
            instance = def_name(instance)
            if instance not in components:
                raise CensusError(f"{path}: net {match.group(1)} names unknown component {instance}")
            master = components[instance]
            if master not in masters:
                raise CensusError(f"{path}: no LEF for {master}")
            if pin in masters[master]["outputs"]:
                drivers.add(instance)
    return drivers


def verilog_instances(path):
    """Instance name and cell of every instance in a flat Verilog netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CensusError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S)")
    instances = OrderedDict()
    modules = 0
    position = 0
    statement = []
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise CensusError(f"{path}: unparsed text near: {text[position:position + 80]!r}")
            break
        position = match.end()
        word = match.group(1)
        if word == "endmodule" and not statement:
            continue
        statement.append(word)
        if word != ";":
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
            pass
        elif len(statement) >= 4 and re.match(r"(\\\S+|[A-Za-z_][\w$]*)$", head) and statement[2] == "(" \
                and statement[-2] == ")":
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            if name in instances:
                raise CensusError(f"{path}: instance {name} appears twice")
            instances[name] = head
        else:
            raise CensusError(f"{path}: unparsed statement: {' '.join(statement)[:200]}")
        statement = []
    if statement:
        raise CensusError(f"{path}: netlist ends inside a statement: {' '.join(statement)[:200]}")
    if modules != 1:
        raise CensusError(f"{path}: expected one flat module, found {modules}")
    return instances


def copied_from(name, synthesized):
    """The synthesized cell that a flow's copy is named after, if any."""
    match = re.match(r"(.+)_\d+$", name)
    if match and match.group(1) in synthesized:
        return match.group(1)
    return None


def classify(name, master, masters, synthesized, clock_drivers):
    lef_class = masters[master]["class"] if master in masters else None
    if lef_class is None:
        raise CensusError(f"no LEF for {master} ({name})")
    if lef_class == "BLOCK":
        return "macros", "slices" if master == "csched_slice" else "SRAMs"
    if master.startswith("TAPCELL"):
        if name.startswith("TAP_"):
            return "tap cells", "tap cells"
        if name.startswith("PHY_EDGE_"):
            return "edge cells", "edge cells"
        raise CensusError(f"tap cell with an unknown name: {name}")
    if master.startswith("FILLER"):
        return "fill cells", "fillers"
    if master.startswith("DECAP"):
        return "fill cells", "decaps"
    if master.startswith("SDF"):
        return "scan flops", "scan flops"
    if master.startswith("DFF"):
        return "other flops and latches", "flops"
    if master.startswith(("DLL", "DHL")):
        if name.startswith("scan_lockup_"):
            return "other flops and latches", "lockup latches"
        return "other flops and latches", "other latches"
    if master.startswith("ICG"):
        return "clock tree", "clock gates"
    if ECO_GATE.match(name):
        if name in synthesized:
            raise CensusError(f"{name} has an ECO's name but is in the synthesized netlist")
        return "logic", "ECO gates (eco1)"
    if master.startswith("TIE"):
        return "logic", "tie cells"
    for pattern, group, row in FLOW_PATTERNS:
        if pattern.match(name):
            if name in synthesized:
                raise CensusError(f"{name} has a name of the flow's but is in the synthesized netlist")
            if group in ("hold buffers", "repeaters", "clock tree") and not REPEATER_MASTER.match(master):
                raise CensusError(f"{name} is named as a buffer but is a {master}")
            return group, row
    if name in synthesized:
        return "logic", "synthesized"
    if copied_from(name, synthesized):
        if name in clock_drivers:
            return "clock tree", "copies of synthesized clock inverters"
        return "logic", "copies of synthesized cells"
    raise CensusError(f"unclassified component {name} ({master})")


def census(level, def_path, netlist_path, synth_path, masters):
    components = read_components(def_path)
    synthesized = verilog_instances(synth_path)
    routed = verilog_instances(netlist_path)

    drivers = clock_drivers(def_path, components, masters)
    counts = Counter()
    classes = {}
    for name, master in components.items():
        group, row = classify(name, master, masters, synthesized, drivers)
        counts[(group, row)] += 1
        classes[name] = group

    # Cells the netlist must hold: all but tap, edge and fill
    physical = {"tap cells", "edge cells", "fill cells"}
    placed = {name for name, group in classes.items() if group not in physical}
    missing = sorted(placed - set(routed))
    extra = sorted(set(routed) - placed)
    if missing or extra:
        raise CensusError(f"{level}: DEF and netlist differ: {len(missing)} cells only in the DEF "
                          f"(first {missing[:3]}), {len(extra)} only in the netlist (first {extra[:3]})")
    for name in placed:
        if routed[name] != components[name]:
            raise CensusError(f"{level}: {name} is a {components[name]} in the DEF and a {routed[name]} in the netlist")

    off_tree = sorted(name for name in drivers if classes[name] != "clock tree")
    if off_tree:
        raise CensusError(f"{level}: {len(off_tree)} cells outside the clock tree class drive clock nets: {off_tree[:5]}")

    total = sum(counts.values())
    if total != len(components):
        raise CensusError(f"{level}: classes add up to {total}, the DEF has {len(components)}")

    kept = sum(1 for name in synthesized if name in components)
    synth_kinds = Counter()
    for name, cell in synthesized.items():
        if cell.startswith(("DFF", "SDF", "DLL", "DHL")):
            synth_kinds["flops and latches"] += 1
        elif cell.startswith("ICG"):
            synth_kinds["clock gates"] += 1
        elif not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L")):
            synth_kinds["macros"] += 1
        else:
            synth_kinds["logic"] += 1
    return {
        "counts": counts,
        "total": total,
        "clock_drivers": len(drivers),
        "synthesized": len(synthesized),
        "synth_kinds": synth_kinds,
        "kept": kept,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "SYNTH"),
                        help="a level's name, final DEF, final netlist and synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--layout", required=True, help="name of the layout, for the table's title")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        results = OrderedDict()
        for name, def_path, netlist_path, synth_path in arguments.level:
            results[name] = census(name, def_path, netlist_path, synth_path, masters)
    except CensusError as error:
        print(f"cell_census: FAIL: {error}", file=sys.stderr)
        return 1

    levels = list(results)
    rows = []
    for group, group_rows in CLASSES.items():
        for row in group_rows:
            rows.append((group, row, [results[level]["counts"][(group, row)] for level in levels]))
    for level in levels:
        unknown = set(results[level]["counts"]) - {(group, row) for group, row, _ in rows}
        if unknown:
            print(f"cell_census: FAIL: {level}: rows without a place in the table: {sorted(unknown)}", file=sys.stderr)
            return 1

    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# generated by scripts/cell_census.py\n")
        writer = csv.writer(handle)
        writer.writerow(["layout", "level", "class", "row", "cells"])
        for group, row, values in rows:
            for level, value in zip(levels, values):
                writer.writerow([arguments.layout, level, group, row, value])
        for level in levels:
            result = results[level]
            writer.writerow([arguments.layout, level, "total", "DEF components", result["total"]])
            for kind, value in sorted(result["synth_kinds"].items()):
                writer.writerow([arguments.layout, level, "synthesized netlist", kind, value])
            writer.writerow([arguments.layout, level, "synthesized netlist", "total", result["synthesized"]])
            writer.writerow([arguments.layout, level, "synthesized netlist", "placed under their own name", result["kept"]])

    width = 46
    with open(arguments.table, "w") as handle:
        handle.write(f"Placed cells of layout {arguments.layout} by class (generated by scripts/cell_census.py)\n\n")
        handle.write(f"{'class':<26}{'row':<{width}}" + "".join(f"{level:>14}" for level in levels) + "\n")
        for group in CLASSES:
            group_values = [0] * len(levels)
            for row_group, row, values in rows:
                if row_group != group:
                    continue
                handle.write(f"{group:<26}{row:<{width}}" + "".join(f"{value:>14}" for value in values) + "\n")
                group_values = [a + b for a, b in zip(group_values, values)]
            if len(CLASSES[group]) > 1:
                handle.write(f"{'':<26}{'all ' + group:<{width}}" + "".join(f"{value:>14}" for value in group_values) + "\n")
        handle.write(f"{'total':<26}{'DEF components':<{width}}"
                     + "".join(f"{results[level]['total']:>14}" for level in levels) + "\n\n")
        kinds = sorted({kind for level in levels for kind in results[level]["synth_kinds"]})
        for kind in kinds:
            handle.write(f"{'synthesized netlist':<26}{kind:<{width}}"
                         + "".join(f"{results[level]['synth_kinds'][kind]:>14}" for level in levels) + "\n")
        handle.write(f"{'synthesized netlist':<26}{'total':<{width}}"
                     + "".join(f"{results[level]['synthesized']:>14}" for level in levels) + "\n")
        handle.write(f"{'synthesized netlist':<26}{'placed under their own name':<{width}}"
                     + "".join(f"{results[level]['kept']:>14}" for level in levels) + "\n")
        handle.write(f"{'clock nets':<26}{'driving cells, all in the clock tree class':<{width}}"
                     + "".join(f"{results[level]['clock_drivers']:>14}" for level in levels) + "\n")
    print(open(arguments.table).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
