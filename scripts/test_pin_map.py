#!/usr/bin/env python3
"""Test pin map of a routed level: pins, scan chains, TAP codes and SRAM numbers."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan  # noqa: E402
from check_scan import Failure  # noqa: E402

CHAINS = check_scan.CHAINS

SCAN_PINS = (
    [("scan_in[%d]" % chain, "scan data into chain %d" % chain) for chain in range(CHAINS)]
    + [("scan_out[%d]" % chain, "scan data out of chain %d" % chain) for chain in range(CHAINS)]
    + [("scan_en", "shift enable, 1 to shift"),
       ("test_mode", "1 in shift and capture, 0 in mission mode and memory BIST")]
)
TAP_PINS = [
    ("tck", "TAP clock"),
    ("trst_n", "TAP reset, asynchronous, active low"),
    ("tap_tdi", "TAP data in, least significant bit first"),
    ("tap_tms", "TAP mode select"),
    ("tap_tdo", "TAP data out, changes on the falling edge of tck"),
]

# Names of the TAP instructions in the interface specification
INSTRUCTION_NAMES = {"IDCODE": "IDCODE", "SELECT": "MBIST_SELECT", "START": "MBIST_START", "STATUS": "MBIST_STATUS"}

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))


# DEF

def read_def(path):
    """Die area, units and every pin of the PINS section, each with its
    direction and its shapes in database units."""
    units = None
    die = None
    pins = {}
    section = None
    pin = None
    placed = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        where = "%s line %d" % (path, number)
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) != 2:
                    raise Failure("cannot read %s: %s" % (where, line[:120]))
                (x1, y1), (x2, y2) = corners
                die = (int(x1), int(y1), int(x2), int(y2))
            elif re.match(r"PINS \d+ ;$", line):
                section = "pins"
            continue
        if line == "END PINS":
            break
        start = re.match(r"- (\S+) \+ NET (\S+)((?: \+ \w+(?: \w+)?)*)(?: ;)?$", line)
        if start:
            pin = {"name": start.group(1), "net": start.group(2), "shapes": [], "direction": None}
            fields = dict(re.findall(r"\+ (\w+) ?(\w*)", start.group(3)))
            pin["direction"] = fields.get("DIRECTION")
            pin["use"] = fields.get("USE")
            pins[pin["name"]] = pin
            placed = []
            continue
        if pin is None:
            raise Failure("cannot read %s: %s" % (where, line[:120]))
        if line == "+ PORT":
            continue
        layer = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line)
        if layer:
            placed.append((layer.group(1), tuple(int(value) for value in layer.groups()[1:])))
            continue
        fixed = re.match(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)( ;)?$", line)
        if fixed and fixed.group(4) in ORIENTATIONS:
            turn = ORIENTATIONS[fixed.group(4)]
            x, y = int(fixed.group(2)), int(fixed.group(3))
            for name, (x1, y1, x2, y2) in placed:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((name, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            placed = []
            continue
        raise Failure("cannot read %s: %s" % (where, line[:120]))
    if units is None or die is None:
        raise Failure("%s has no UNITS or DIEAREA" % path)
    if section is None:
        raise Failure("%s has no PINS section" % path)
    return units, die, pins


def pin_place(pin, units, die):
    """Edge, layers and the centre of a pin's shapes, in um."""
    if not pin["shapes"]:
        raise Failure("pin %s has no placed shape" % pin["name"])
    x1 = min(box[0] for layer, box in pin["shapes"])
    y1 = min(box[1] for layer, box in pin["shapes"])
    x2 = max(box[2] for layer, box in pin["shapes"])
    y2 = max(box[3] for layer, box in pin["shapes"])
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    if len(edges) != 1:
        raise Failure("pin %s is not on exactly one edge (%s)" % (pin["name"], ", ".join(edges) or "inside"))
    layers = sorted({layer for layer, box in pin["shapes"]})
    return edges[0], ", ".join(layers), ((x1 + x2) / 2 / units, (y1 + y2) / 2 / units)


# SDC, as written for the hand-off

def read_sdc(path):
    """Clock, case value, port delays and bounds of each port."""
    clocks, cases, delays, bounds = {}, {}, {}, {}
    port_list = r"\[get_ports \{([^}]*)\}\]"
    # Long commands are written over several lines.
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split(" ", 1)[0]
        if command == "create_clock":
            match = re.match(r"create_clock -name (\S+) -period (\S+) .*" + port_list + "$", line)
            if not match:
                raise Failure("cannot read %s line %d: %s" % (path, number, line[:120]))
            for port in match.group(3).split():
                clocks[port] = (match.group(1), float(match.group(2)))
        elif command == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+) " + port_list + "$", line)
            if match:
                for port in match.group(2).split():
                    cases[port] = match.group(1)
            elif "[get_ports" in line:
                raise Failure("cannot read %s line %d: %s" % (path, number, line[:120]))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(?:in|out)put_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) " + port_list + "$", line)
            if not match:
                raise Failure("cannot read %s line %d: %s" % (path, number, line[:120]))
            options = match.group(3).split()
            for port in match.group(4).split():
                entry = delays.setdefault(port, {})
                if "-min" not in options:
                    entry[match.group(2)] = max(entry.get(match.group(2), float("-inf")), float(match.group(1)))
                else:
                    entry.setdefault(match.group(2), float("-inf"))
        elif command == "set_max_delay":
            match = re.search(r"-from " + port_list, line)
            if match:
                bare = line
                while "[" in bare:
                    shorter = re.sub(r"\[[^\[\]]*\]", "", bare)
                    if shorter == bare:
                        raise Failure("cannot read %s line %d: %s" % (path, number, line[:120]))
                    bare = shorter
                values = [float(word) for word in bare.split() if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(values) != 1:
                    raise Failure("cannot read %s line %d: %s" % (path, number, line[:120]))
                for port in match.group(1).split():
                    bounds[port] = values[0]
    return clocks, cases, delays, bounds


def timing_of(port, sdc):
    clocks, cases, delays, bounds = sdc
    if port in clocks:
        return "clock %s, %g ps" % clocks[port]
    if port in cases:
        return "held at %s" % cases[port]
    if port not in delays:
        return "untimed"
    parts = []
    for clock, delay in sorted(delays[port].items()):
        parts.append(clock if delay == float("-inf") else "%s, %g ps" % (clock, delay))
    text = "; ".join(parts)
    if port in bounds:
        text += ", at most %g ps" % bounds[port]
    return text


# Scan chains

def partition(path, top):
    return "/".join(path) or ("top" if top == "csched" else top)


def chain_summary(chains, chain, top):
    start, elements, inversions = chains.trace(chain)
    if start != "scan_in[%d]" % chain:
        raise Failure("chain %d from scan_out[%d] goes back to %s, not to scan_in[%d]" % (chain, chain, start, chain))
    if not elements:
        raise Failure("chain %d holds no scan element" % chain)
    problems = check_scan.lockup_problems(elements, False, top)
    if problems:
        raise Failure("chain %d: %s" % (chain, "; ".join(problems)))
    runs = []
    for kind, path, name, domain in elements:
        if kind != "flop":
            continue
        label = "%s %s" % (partition(path, top), domain.split()[0])
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    domains = []
    for kind, path, name, domain in elements:
        clock = domain.split()[0]
        if clock not in domains:
            domains.append(clock)
    order = []
    for kind, path, name, domain in elements:
        if partition(path, top) not in order:
            order.append(partition(path, top))
    latches = ["%s/%s (%s)" % (partition(path, top), name, domain)
               for kind, path, name, domain in elements if kind == "latch"]
    first, last = elements[0], elements[-1]
    return {
        "chain": chain,
        "flops": sum(1 for element in elements if element[0] == "flop"),
        "latches": latches,
        "order": order,
        "runs": ", ".join("%s %d" % (label, count) for label, count in runs),
        "domains": domains,
        "first": "%s/%s (%s, %s)" % (partition(first[1], top), first[2], first[0], first[3]),
        "last": "%s/%s (%s, %s)" % (partition(last[1], top), last[2], last[0], last[3]),
        "inversions": inversions,
    }


# RTL: TAP codes and memory BIST numbers

def tap_instructions(rtl):
    text = read_text(os.path.join(rtl, "csched_tap.v"))
    codes = re.findall(r"localparam\s+INSTR_(\w+)\s*=\s*(\d+)'b([01]+)\s*;", text)
    idcode = re.search(r"localparam\s+IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f]+)\s*;", text)
    capture = re.search(r"STATE_CAPTURE_IR\)\s*ir_shift\s*<=\s*\d+'b([01]+)\s*;", text)
    register = re.search(r"reg\s*\[(\d+):0\]\s*instruction\s*;", text)
    lengths = {}
    for name, high in re.findall(r"(INSTR_\w+|default)\s*:\s*dr_shift\s*<=\s*\{(?:\d+'d0,\s*)?tap_tdi(?:,\s*dr_shift\[(\d+):1\])?\}\s*;", text):
        lengths[name.replace("INSTR_", "")] = int(high) + 1 if high else 1
    if not codes or not idcode or not capture or not register or "default" not in lengths:
        raise Failure("cannot read the instructions of rtl/csched_tap.v")
    width = int(register.group(1)) + 1
    rows = []
    for name, bits, code in codes:
        if int(bits) != width or name not in INSTRUCTION_NAMES:
            raise Failure("cannot read instruction INSTR_%s of rtl/csched_tap.v" % name)
        length = lengths.get(name, lengths["default"])
        note = "0x%s" % idcode.group(1).upper() if name == "IDCODE" else ""
        rows.append(("0b" + code, INSTRUCTION_NAMES[name], length, note))
    rows.sort()
    rows.append(("every other code", "BYPASS", lengths["default"], ""))
    return width, capture.group(1), rows


def block_text(text, module, instance):
    match = re.search(r"^\s*%s\s+(?:#\s*\(.*?\)\s*)?%s\s*\((.*?)\);" % (module, instance), text, re.S | re.M)
    if not match:
        raise Failure("no instance %s of %s in the RTL" % (instance, module))
    return match.group(1)


def wrapper_macro(rtl, module):
    text = read_text(os.path.join(rtl, module + ".v"))
    found = re.findall(r"^\s*(fake\w+)\s+(\w+)\s*\(", text, re.M)
    if len(found) != 1:
        raise Failure("cannot find the SRAM of %s in the RTL" % module)
    return found[0]


def words_bits(master):
    match = re.search(r"_(\d+)x(\d+)$", master)
    if not match:
        raise Failure("cannot tell the size of SRAM %s" % master)
    return "%s x %s" % match.groups()


def mbist_numbers(rtl):
    """Every SRAM with its number, from the controller, the top and the slice."""
    controller = read_text(os.path.join(rtl, "csched_mbist_ctrl.v"))
    top = read_text(os.path.join(rtl, "csched.v"))
    inner = read_text(os.path.join(rtl, "csched_slice.v"))
    desc = re.search(r"desc_active_q\s*<=\s*\(requested\s*==\s*5'd(\d+)\)", controller)
    base = re.search(r"slice_number\s*=\s*requested\[3:0\]\s*-\s*4'd(\d+)\s*;", controller)
    queue = re.search(r"lq_active_q\s*<=\s*\(requested\s*<=\s*5'd(\d+)\)\s*\?\s*\(12'd1\s*<<\s*requested\)", controller)
    split = (re.search(r"slice_q\s*<=\s*slice_number\[3:2\]", controller)
             and re.search(r"part_q\s*<=\s*slice_number\[1:0\]", controller)
             and re.search(r"assign\s+mbist_slice_select\s*=\s*part_q\s*;", controller))
    if not (desc and base and queue and split):
        raise Failure("cannot read the macro numbers of rtl/csched_mbist_ctrl.v")

    srams = []
    for module, instance in re.findall(r"^\s*(csched_sram_lq)\s+(u_lq_g\d+_\d+)\s*\(", top, re.M):
        bit = re.search(r"\.bist_active\s*\(\s*mbist_lq_active\[(\d+)\]\s*\)", block_text(top, module, instance))
        if not bit or int(bit.group(1)) > int(queue.group(1)):
            raise Failure("cannot read the BIST select of %s" % instance)
        group, part = (int(value) for value in re.match(r"u_lq_g(\d+)_(\d+)", instance).groups())
        # The interface specification numbers lane group g, part p as 3g + p.
        if int(bit.group(1)) != 3 * group + part:
            raise Failure("%s has number %s, not 3g + p" % (instance, bit.group(1)))
        master, memory = wrapper_macro(rtl, module)
        srams.append((int(bit.group(1)), "launch queue, lane group %d, part %d" % (group, part), (), "%s.%s" % (instance, memory), master))
    for instance in re.findall(r"^\s*csched_sram_desc\s+(u_\w+)\s*\(", top, re.M):
        if not re.search(r"\.bist_active\s*\(\s*mbist_desc_active\s*\)", block_text(top, "csched_sram_desc", instance)):
            raise Failure("cannot read the BIST select of %s" % instance)
        master, memory = wrapper_macro(rtl, "csched_sram_desc")
        srams.append((int(desc.group(1)), "descriptor table", (), "%s.%s" % (instance, memory), master))

    parts = []
    for module, instance in re.findall(r"^\s*(csched_sram_(?:state|link))\s+(u_\w+)\s*\(", inner, re.M):
        select = re.search(r"\.bist_active\s*\(\s*march_busy\s*&\s*\(bist_select\s*==\s*2'd(\d)\)\s*\)", block_text(inner, module, instance))
        if not select:
            raise Failure("cannot read the BIST select of %s" % instance)
        master, memory = wrapper_macro(rtl, module)
        parts.append((int(select.group(1)), instance, "%s.%s" % (instance, memory), master))
    slices = []
    for instance in re.findall(r"^\s*csched_slice\s+(u_slice\d+)\s*\(", top, re.M):
        start = re.search(r"\.mbist_start\s*\(\s*mbist_slice_start\[(\d+)\]\s*\)", block_text(top, "csched_slice", instance))
        if not start:
            raise Failure("cannot read the BIST start of %s" % instance)
        slices.append((int(start.group(1)), instance))
    for index, instance in slices:
        for part, name, path, master in parts:
            number = int(base.group(1)) + 4 * index + part
            srams.append((number, "slice %d, %s" % (index, name[2:].replace("state", "state ").replace("link", "link ")),
                          (instance,), path, master))

    srams.sort()
    numbers = [sram[0] for sram in srams]
    if numbers != list(range(len(srams))) or len(srams) != 29:
        raise Failure("macro numbers %s are not 0 to 28, once each" % numbers)
    return srams, parts, int(base.group(1)), [instance for index, instance in sorted(slices)]


# Output

def table(header, rows):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def short(path):
    return "/".join(os.path.normpath(path).split(os.sep)[-2:])


def heading(text, mark):
    return "%s\n%s\n\n" % (text, mark * len(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=["csched", "csched_slice"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="the level's netlist, then the slice's")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the hand-off SDC of a mode")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = build(arguments)
    except Failure as error:
        print("TEST PINS FAIL %s" % error)
        return 1
    except (OSError, ValueError) as error:
        print("TEST PINS FAIL %s" % error)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("TEST PINS PASS %s" % arguments.out)
    return 0


def build(arguments):
    top = arguments.top
    units, die, pins = read_def(arguments.def_path)
    modules = check_scan.read_modules(arguments.netlist)
    if top not in modules:
        raise Failure("no module %s in %s" % (top, ", ".join(arguments.netlist)))
    ports = modules[top].port_bits
    sdcs = []
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        if not path:
            raise Failure("--sdc takes MODE=FILE, not %s" % entry)
        sdcs.append((mode, read_sdc(path)))
    if not sdcs:
        raise Failure("no SDC given, so the pins' clocks are unknown")

    # Pins
    wanted = SCAN_PINS + (TAP_PINS if top == "csched" else [])
    pin_rows, timing_rows = [], []
    for name, use in wanted:
        if name not in pins:
            raise Failure("pin %s is missing from %s" % (name, arguments.def_path))
        if name not in ports:
            raise Failure("port %s is missing from the netlist of %s" % (name, top))
        pin = pins[name]
        edge, layers, (x, y) = pin_place(pin, units, die)
        pin_rows.append((name, pin["direction"].lower(), edge, layers, "%.3f, %.3f" % (x, y), use))
        timing_rows.append([name] + [timing_of(name, sdc) for mode, sdc in sdcs])

    # Chains
    chains = check_scan.Chains(modules, top)
    summaries = [chain_summary(chains, chain, top) for chain in range(CHAINS)]

    # SRAMs
    srams, parts, base, slices = mbist_numbers(arguments.rtl)
    cells = {name: module.cells for name, module in modules.items()}
    sram_rows = []
    if top == "csched":
        if "csched_slice" not in cells:
            raise Failure("the slice's netlist is needed for the SRAMs inside the slices")
        for number, label, block, path, master in srams:
            module = "csched_slice" if block else "csched"
            if cells[module].get(path) != master:
                raise Failure("SRAM %d: no %s instance %s in the netlist of %s" % (number, master, path, module))
            sram_rows.append((number, label, words_bits(master), master, "/".join(block + (path,))))
    else:
        for part, instance, path, master in sorted(parts):
            if cells[top].get(path) != master:
                raise Failure("no %s instance %s in the netlist of %s" % (master, path, top))
            numbers = ", ".join(str(base + 4 * index + part) for index in range(len(slices)))
            sram_rows.append((part, instance[2:], words_bits(master), master, path, numbers))

    # Text
    out = []
    out.append(heading("Test pins of %s" % top, "="))
    out.append("Written by scripts/test_pin_map.py from %s, %s and the RTL in %s.\n" % (
        short(arguments.def_path), ", ".join(short(path) for path in arguments.netlist), short(arguments.rtl)))
    out.append("Locations are the centres of the pin shapes in um, from the lower left corner of\n"
               "the die (%.3f x %.3f um).\n\n" % ((die[2] - die[0]) / units, (die[3] - die[1]) / units))
    out.append(heading("Pins", "-"))
    out.append(table(("Pin", "Dir", "Edge", "Layer", "Location", "Use"), pin_rows))
    out.append("\n" + heading("Timing of the pins", "-"))
    out.append("Each mode's hand-off SDC gives the clock that a pin is timed against, with its\n"
               "largest delay outside the block, or the value that case analysis holds.\n\n")
    out.append(table(["Pin"] + [mode for mode, sdc in sdcs], timing_rows))
    out.append("\n" + heading("Scan chains", "-"))
    if top == "csched":
        out.append("Chain k runs from scan_in[k] to scan_out[k]. Partitions and their flop counts are\n"
                   "given in shift order, the partition first and then the clock of its flops.\n")
    else:
        out.append("Chain k runs from scan_in[k] to scan_out[k] through this slice alone.\n")
    out.append("Output is the polarity of the bit at scan_out against the bit shifted in, because\n"
               "the kit's scan flop has only an inverted output.\n\n")
    out.append(table(("Chain", "Flops", "Lockup latches", "Partitions", "Clocks", "Output"), [
        (summary["chain"], summary["flops"], len(summary["latches"]), ", ".join(summary["order"]),
         ", ".join(summary["domains"]), "inverted" if summary["inversions"] % 2 else "true")
        for summary in summaries]))
    out.append("\n")
    for summary in summaries:
        out.append("Chain %d\n" % summary["chain"])
        out.append("   Flops by partition: %s\n" % summary["runs"])
        out.append("   Lockup latches: %s\n" % (", ".join(summary["latches"]) or "none"))
        out.append("   First element: %s\n" % summary["first"])
        out.append("   Last element: %s\n\n" % summary["last"])
    if top == "csched":
        width, capture, instructions = tap_instructions(arguments.rtl)
        out.append(heading("TAP instructions", "-"))
        out.append("The instruction register has %d bits and loads 0b%s in Capture-IR. IDCODE is\n"
                   "selected in Test-Logic-Reset. Data registers shift in at tap_tdi.\n\n" % (width, capture))
        out.append(table(("Code", "Instruction", "Data register bits", "Value"), instructions))
        out.append("\n" + heading("Memory BIST numbers", "-"))
        out.append("MBIST_SELECT takes these numbers. Paths name the instance in the top's netlist,\n"
                   "or the slice instance and then the instance in the slice's netlist.\n\n")
        out.append(table(("Number", "Memory", "Words x bits", "Macro", "Instance"), sram_rows))
    else:
        out.append(heading("Memory BIST numbers", "-"))
        out.append("The slice's BIST engine takes the select value on mbist_select. In the top,\n"
                   "MBIST_SELECT names each SRAM by number, which is %d + 4s + select for\n"
                   "slice s (%s).\n\n" % (base, ", ".join(slices)))
        out.append(table(("Select", "Memory", "Words x bits", "Macro", "Instance", "Numbers in u_slice0 to 3"), sram_rows))
    return "".join(out)


if __name__ == "__main__":
    sys.exit(main())
