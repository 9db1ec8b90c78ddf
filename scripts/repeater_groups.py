#!/usr/bin/env python3
"""Repeaters of the top by the group of nets they serve, from the final DEF."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, OrderedDict, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_census as census  # noqa: E402
from cell_census import CensusError  # noqa: E402

GROUPS = ["suspend buses", "launch buses", "control", "scan", "clock", "other"]

CAUSES = OrderedDict([
    ("setup repair", ["setup repair (rebuffer)"]),
    ("design repair", ["design repair (max_length, load_slew, wire)", "slew repair on the routed design (slew)"]),
    ("port buffers", ["input port buffers", "output port buffers", "scan out buffers"]),
])
CAUSE_OF = {row: cause for cause, rows in CAUSES.items() for row in rows}

ROUTE_MINIMUM = 40

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")

# Units of the west region and the channels by group
UNIT_GROUPS = [
    (re.compile(r"u_port\d+$"), "suspend buses"),
    (re.compile(r"u_(bus\d+_stage\d+|writer|reader|lq_g\d+_\d+)$"), "launch buses"),
    (re.compile(r"u_(control|desc|reset_sync)$"), "control"),
]


def unit_of(name):
    match = re.match(r"(u_[^./]+)[./]", name)
    return match.group(1) if match else None


def read_pins(path):
    """Direction of every port."""
    declared, statements = census.def_statements(path, "PINS")
    if len(statements) != declared:
        raise CensusError(f"{path}: PINS declares {declared} and lists {len(statements)}")
    directions = {}
    for statement in statements:
        match = re.match(r"- (\S+) .*\+ DIRECTION (INPUT|OUTPUT|INOUT)\b", statement)
        if not match:
            raise CensusError(f"{path}: unparsed pin: {statement[:200]}")
        directions[census.def_name(match.group(1))] = match.group(2)
    return directions


def read_vias(path, lef_paths):
    names = set()
    for lef in lef_paths:
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*VIA (\S+)", line)
                if match:
                    names.add(match.group(1))
    declared, statements = census.def_statements(path, "VIAS")
    for statement in statements:
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise CensusError(f"{path}: unparsed via: {statement[:200]}")
        names.add(match.group(1))
    return names


SKIP_ONE = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET"}


def wire_length(net, text, vias):
    """Routed length of one net in DEF units, from its wiring statements."""
    tokens = text.split()
    length = 0
    position = 0
    wiring = False
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring = True
                last = None
                position += 3
            elif keyword in SKIP_ONE:
                wiring = False
                position += 3
            else:
                raise CensusError(f"net {net}: unknown keyword + {keyword}")
            continue
        if not wiring:
            raise CensusError(f"net {net}: unparsed text {token}")
        if token == "NEW":
            last = None
            position += 2
        elif token in ("TAPER",):
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise CensusError(f"net {net}: unparsed RECT")
            position += 7
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            if virtual:
                position += 1
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                raise CensusError(f"net {net}: unparsed point {values}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not virtual:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            position = end + 1
        elif token in vias:
            position += 1
        else:
            raise CensusError(f"net {net}: unparsed wiring token {token}")
    return length


def read_nets(path, components, masters, ports, vias):
    declared, statements = census.def_statements(path, "NETS")
    if len(statements) != declared:
        raise CensusError(f"{path}: NETS declares {declared} and lists {len(statements)}")
    nets = {}
    for statement in statements:
        match = census.NET_HEAD.match(statement)
        if not match:
            raise CensusError(f"{path}: unparsed net: {statement[:200]}")
        name = census.def_name(match.group(1))
        drivers, loads = [], []
        for instance, pin in census.CONNECTION.findall(match.group(2)):
            if instance == "PIN":
                pin = census.def_name(pin)
                if pin not in ports:
                    raise CensusError(f"{path}: net {name} names unknown port {pin}")
                (drivers if ports[pin] == "INPUT" else loads).append(("PIN", pin))
                continue
            instance = census.def_name(instance)
            pin = census.def_name(pin)
            if instance not in components:
                raise CensusError(f"{path}: net {name} names unknown component {instance}")
            master = components[instance]
            if master not in masters:
                raise CensusError(f"{path}: no LEF for {master}")
            if pin not in masters[master]["pins"]:
                raise CensusError(f"{path}: {master} has no pin {pin} ({name})")
            (drivers if pin in masters[master]["outputs"] else loads).append((instance, pin))
        rest = match.group(3)
        nets[name] = {
            "drivers": drivers,
            "loads": loads,
            "clock": bool(re.search(r"\+ USE CLOCK\b", rest)),
            "length": wire_length(name, rest, vias),
        }
    return nets


def family(name):
    return re.sub(r"\[\d+\]$", "", name)


class Tracer:
    def __init__(self, components, masters, classes, nets):
        self.components = components
        self.masters = masters
        self.classes = classes
        self.nets = nets
        self.net_of = {}
        for name, net in nets.items():
            for end in net["drivers"] + net["loads"]:
                self.net_of[end] = name
        self.cone_labels = {}

    def transparent(self, instance):
        """Buffers and inverters that a trace passes through."""
        if instance == "PIN":
            return False
        group, row = self.classes[instance]
        return group in ("repeaters", "hold buffers", "logic") \
            and bool(census.REPEATER_MASTER.match(self.components[instance]))

    def pins(self, instance, outputs):
        master = self.masters[self.components[instance]]
        return [(instance, pin) for pin in sorted(master["pins"])
                if (pin in master["outputs"]) == outputs and (instance, pin) in self.net_of]

    def root(self, instance):
        """The first driver upstream that is not a buffer or inverter."""
        seen = set()
        while True:
            inputs = self.pins(instance, outputs=False)
            if len(inputs) != 1:
                raise CensusError(f"{instance} ({self.components[instance]}) has {len(inputs)} connected inputs")
            net = self.net_of[inputs[0]]
            drivers = self.nets[net]["drivers"]
            if len(drivers) != 1:
                raise CensusError(f"net {net} above {instance} has {len(drivers)} drivers")
            driver = drivers[0]
            if not self.transparent(driver[0]):
                return net, driver
            if driver[0] in seen:
                raise CensusError(f"buffer loop at {driver[0]}")
            seen.add(driver[0])
            instance = driver[0]

    def tree(self, net):
        """Nets, buffers and final loads below a root net."""
        nets, cells, loads = [], [], []
        todo = [net]
        while todo:
            name = todo.pop()
            nets.append(name)
            for load in self.nets[name]["loads"]:
                if self.transparent(load[0]):
                    cells.append(load[0])
                    todo.extend(self.net_of[pin] for pin in self.pins(load[0], outputs=True))
                else:
                    loads.append(load)
        return nets, cells, loads

    def kind(self, end):
        instance, pin = end
        if instance == "PIN":
            return "port"
        master = self.components[instance]
        if self.masters[master]["class"] == "BLOCK":
            return "slice" if master == "csched_slice" else "sram"
        if master.startswith(SEQUENTIAL):
            return "register"
        return "logic"

    def labels(self, end, upstream):
        """Units that a logic cell without a hierarchical name connects to."""
        instance = end[0]
        if self.kind(end) != "logic" or unit_of(instance):
            unit = unit_of(instance) if instance != "PIN" else None
            return {unit} if unit else set()
        key = (instance, upstream)
        if key in self.cone_labels:
            return self.cone_labels[key]
        self.cone_labels[key] = set()
        found = set()
        if upstream:
            for pin in self.pins(instance, outputs=False):
                for driver in self.nets[self.net_of[pin]]["drivers"]:
                    found |= self.labels(driver, True)
        else:
            for pin in self.pins(instance, outputs=True):
                for load in self.nets[self.net_of[pin]]["loads"]:
                    found |= self.labels(load, False)
        self.cone_labels[key] = found
        return found


def end_label(tracer, end):
    instance, pin = end
    kind = tracer.kind(end)
    if kind == "port":
        return "port " + re.sub(r"\d+", "*", family(pin))
    if kind == "slice":
        return "slice " + family(pin)
    unit = re.sub(r"\d+", "*", unit_of(instance) or "top")
    if kind == "sram":
        return "SRAM in " + unit
    if kind == "register" and pin in ("SI", "SE"):
        return f"{pin} pin in {unit}"
    return f"{kind} in {unit}"


def route_of(tracer, driver, loads):
    """A tree's path as the kind of its driver and of its loads."""
    targets = Counter(end_label(tracer, load) for load in loads)
    functional = Counter({name: count for name, count in targets.items() if not name.startswith(("SI ", "SE "))})
    targets = functional or targets
    if not targets:
        return end_label(tracer, driver) + " to nothing"
    text = targets.most_common(1)[0][0] + (" and others" if len(targets) > 1 else "")
    return f"{end_label(tracer, driver)} to {text}"


def interface_group(tracer, driver, loads, clock):
    """Group from ports, slice pins and scan pins at the ends of a tree."""
    if clock or (driver[0] == "PIN" and driver[1] in ("clk", "hclk", "tck")):
        return "clock"

    def is_scan(end, as_driver):
        instance, pin = end
        kind = tracer.kind(end)
        name = family(pin)
        if kind == "port":
            return name in ("scan_in", "scan_en") if as_driver else name == "scan_out"
        if kind == "slice":
            return name == "scan_out" if as_driver else name in ("scan_in", "scan_en")
        if instance.startswith("scan_lockup_"):
            return True
        return not as_driver and kind == "register" and pin in ("SI", "SE")

    # Scan only when every end is a scan end, as a flop's output feeds its
    # own logic and the next SI pin together.
    if is_scan(driver, True) or (loads and all(is_scan(load, False) for load in loads)):
        return "scan"

    ends = [(driver, True)] + [(load, False) for load in loads]
    for end, as_driver in ends:
        kind = tracer.kind(end)
        name = family(end[1])
        if kind == "port":
            if name.startswith("susp"):
                return "suspend buses"
            if name.startswith("launch_"):
                return "launch buses"
            if name.startswith(("ahb_", "tap_")) or name in ("rst_n", "hresetn", "trst_n", "test_mode"):
                return "control"
        elif kind == "slice":
            if name.startswith("push_"):
                return "suspend buses"
            if name.startswith("pop_"):
                return "launch buses"
    for end, as_driver in ends:
        if tracer.kind(end) == "slice" and not family(end[1]).startswith(("scan_", "clk")):
            return "control"
    return None


def unit_group(units):
    for pattern, group in UNIT_GROUPS:
        if any(unit and pattern.match(unit) for unit in units):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--layout", required=True, help="name of the layout, for the table's title")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        masters = census.read_lefs(arguments.lef)
        components = census.read_components(arguments.def_path)
        synthesized = census.verilog_instances(arguments.synth)
        ports = read_pins(arguments.def_path)
        vias = read_vias(arguments.def_path, arguments.lef)
        nets = read_nets(arguments.def_path, components, masters, ports, vias)
        drivers = {end[0] for net in nets.values() if net["clock"] for end in net["drivers"] if end[0] != "PIN"}
        classes = {name: census.classify(name, master, masters, synthesized, drivers)
                   for name, master in components.items()}
        tracer = Tracer(components, masters, classes, nets)

        repeaters = [name for name, (group, row) in classes.items() if group == "repeaters"]
        unknown = sorted({classes[name][1] for name in repeaters} - set(CAUSE_OF))
        if unknown:
            raise CensusError(f"repeater rows without a cause: {unknown}")

        # Trees by their root net
        roots = {}
        for name in repeaters:
            net, driver = tracer.root(name)
            roots.setdefault(net, driver)

        trees = []
        for net, driver in sorted(roots.items()):
            tree_nets, cells, loads = tracer.tree(net)
            clock = any(nets[name]["clock"] for name in tree_nets)
            group = interface_group(tracer, driver, loads, clock)
            if group is None:
                group = unit_group([unit_of(driver[0])] if driver[0] != "PIN" else [])
            if group is None:
                group = unit_group([unit_of(load[0]) for load in loads if load[0] != "PIN"])
            if group is None:
                units = set(tracer.labels(driver, True))
                for load in loads:
                    units |= tracer.labels(load, False)
                group = unit_group(sorted(units)) or "other"
            causes = Counter(CAUSE_OF[classes[cell][1]] for cell in cells if classes[cell][0] == "repeaters")
            trees.append({
                "net": net, "driver": driver, "group": group, "loads": len(loads),
                "route": route_of(tracer, driver, loads),
                "length": sum(nets[name]["length"] for name in tree_nets), "causes": causes,
                "buffers": len(cells),
            })
    except CensusError as error:
        print(f"repeater_groups: FAIL: {error}", file=sys.stderr)
        return 1

    counted = sum(sum(tree["causes"].values()) for tree in trees)
    if counted != len(repeaters):
        print(f"repeater_groups: FAIL: trees hold {counted} repeaters of {len(repeaters)}", file=sys.stderr)
        return 1

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(arguments.def_path).read(20000))
    if not units:
        print("repeater_groups: FAIL: no UNITS DISTANCE MICRONS in the DEF", file=sys.stderr)
        return 1
    scale = float(units.group(1))

    rows = []
    for group in GROUPS:
        members = [tree for tree in trees if tree["group"] == group]
        causes = Counter()
        for tree in members:
            causes.update(tree["causes"])
        count = sum(causes.values())
        bits = len(members)
        length = sum(tree["length"] for tree in members) / scale
        rows.append({
            "group": group, "causes": [causes[cause] for cause in CAUSES], "repeaters": count, "bits": bits,
            "length": length,
            "length_per_bit": length / bits if bits else None,
            "per_bit": count / bits if bits else None,
            "spacing": length / count if count else None,
        })
    all_length = sum(tree["length"] for tree in trees) / scale
    total_wire = sum(net["length"] for net in nets.values()) / scale

    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# generated by scripts/repeater_groups.py\n")
        writer = csv.writer(handle)
        writer.writerow(["layout", "group"] + [cause.replace(" ", "_") for cause in CAUSES]
                        + ["repeaters", "bits", "wire_um", "wire_um_per_bit", "repeaters_per_bit", "spacing_um"])
        for row in rows:
            writer.writerow([arguments.layout, row["group"]] + row["causes"] + [
                row["repeaters"], row["bits"], f"{row['length']:.1f}",
                "" if row["length_per_bit"] is None else f"{row['length_per_bit']:.1f}",
                "" if row["per_bit"] is None else f"{row['per_bit']:.2f}",
                "" if row["spacing"] is None else f"{row['spacing']:.1f}"])
    with open(os.path.splitext(arguments.csv)[0] + "_bits.csv", "w", newline="") as handle:
        handle.write("# generated by scripts/repeater_groups.py\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "route", "root_net", "driver", "driver_pin", "loads", "buffers"]
                        + [cause.replace(" ", "_") for cause in CAUSES] + ["wire_um"])
        for tree in sorted(trees, key=lambda tree: (GROUPS.index(tree["group"]), tree["net"])):
            writer.writerow([tree["group"], tree["route"], tree["net"], tree["driver"][0], tree["driver"][1], tree["loads"],
                             tree["buffers"]] + [tree["causes"][cause] for cause in CAUSES]
                            + [f"{tree['length'] / scale:.1f}"])

    def text(value, digits):
        return "-" if value is None else f"{value:.{digits}f}"

    with open(arguments.table, "w") as handle:
        handle.write(f"Repeaters of the top of layout {arguments.layout} by the nets they serve "
                     f"(generated by scripts/repeater_groups.py)\n")
        handle.write("A bit is the tree of nets from a driver that is not a buffer or inverter, through buffers\n")
        handle.write("and inverters, to its loads. Wire is the routed length of the whole tree, and the spacing\n")
        handle.write("is that wire over the repeaters on it. Hold buffers are traced through, not counted.\n\n")
        handle.write(f"{'group':<16}" + "".join(f"{cause:>15}" for cause in CAUSES)
                     + f"{'all':>8}{'bits':>7}{'wire/bit um':>13}{'rep/bit':>9}{'spacing um':>12}\n")
        for row in rows:
            handle.write(f"{row['group']:<16}" + "".join(f"{value:>15}" for value in row["causes"])
                         + f"{row['repeaters']:>8}{row['bits']:>7}{text(row['length_per_bit'], 1):>13}"
                         + f"{text(row['per_bit'], 2):>9}{text(row['spacing'], 1):>12}\n")
        totals = [sum(row["causes"][index] for row in rows) for index in range(len(CAUSES))]
        handle.write(f"{'total':<16}" + "".join(f"{value:>15}" for value in totals)
                     + f"{len(repeaters):>8}{len(trees):>7}{all_length / len(trees):>13.1f}"
                     + f"{len(repeaters) / len(trees):>9.2f}{all_length / len(repeaters):>12.1f}\n\n")
        handle.write(f"Routed wire of all signal and clock nets of the DEF: {total_wire:.0f} um\n\n")

        # Paths with the most repeaters
        routes = defaultdict(list)
        for tree in trees:
            routes[(tree["group"], tree["route"])].append(tree)
        ranked = sorted(routes.items(), key=lambda item: -sum(sum(tree["causes"].values()) for tree in item[1]))
        handle.write(f"Paths with at least {ROUTE_MINIMUM} repeaters, by the kind of driver and the most common load\n{'group':<16}{'path':<62}"
                     + "".join(f"{cause:>15}" for cause in CAUSES)
                     + f"{'bits':>7}{'wire/bit um':>13}{'rep/bit':>9}{'spacing um':>12}\n")
        for (group, route), members in ranked:
            causes = Counter()
            for tree in members:
                causes.update(tree["causes"])
            count = sum(causes.values())
            if count < ROUTE_MINIMUM:
                break
            length = sum(tree["length"] for tree in members) / scale
            handle.write(f"{group:<16}{route:<62}" + "".join(f"{causes[cause]:>15}" for cause in CAUSES)
                         + f"{len(members):>7}{length / len(members):>13.1f}{count / len(members):>9.2f}"
                         + f"{length / count:>12.1f}\n")
    print(open(arguments.table).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
