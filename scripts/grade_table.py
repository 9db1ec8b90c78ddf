#!/usr/bin/env python3
"""Groups the failing paths that scripts/grade_paths.tcl wrote, one session
a file, by the units their ends sit in, and says where the worst path of each
group starts and ends in the layout.

usage: grade_table.py RESULT_DIR TOP_DEF SLICE_DEF OUT

A group is the pair (unit of the start, unit of the end). A unit is a port's
name or the first two levels of a cell's name, with bit and copy indices
folded (u_slice2/u_table.g_entry[27].over_reg -> slice/u_table.g_entry).
Fails on an unparsed line, a session without its END line, a missing
instance or a missing session file.
"""

import glob
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow", "fast"]
LEVELS = ["slice", "top"]


def fail(message):
    sys.exit("grade_table.py: " + message)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances with origin and orientation, pins with location, and the
    die's units, of a DEF."""
    units = None
    instances = {}
    pins = {}
    section = None
    pending = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "components":
                if words[0] == "-":
                    pending = [unescape(words[1]), words[2]]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and pending:
                    instances[pending[0]] = (pending[1], int(match.group(1)), int(match.group(2)),
                                             match.group(3))
                    pending = None
            elif section == "pins":
                if words[0] == "-":
                    pending = [unescape(words[1])]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pending:
                    pins[pending[0]] = (int(match.group(1)), int(match.group(2)))
                    pending = None
    if units is None or not instances:
        fail("no units or no components in " + path)
    return units, instances, pins


def read_die(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) for value in match.groups()]
    fail("no DIEAREA in " + path)


class Layout:
    def __init__(self, top_def, slice_def):
        self.top_units, self.top_cells, self.top_pins = read_def(top_def)
        self.slice_units, self.slice_cells, self.slice_pins = read_def(slice_def)
        x0, y0, x1, y1 = read_die(slice_def)
        self.slice_size = ((x1 - x0) / self.slice_units, (y1 - y0) / self.slice_units)

    def slice_local(self, name):
        """Location of a slice cell or pin inside the slice, in um."""
        if name in self.slice_cells:
            _, x, y, _ = self.slice_cells[name]
        elif name in self.slice_pins:
            x, y = self.slice_pins[name]
        else:
            return None
        return x / self.slice_units, y / self.slice_units

    def where(self, level, pin):
        """(label, x, y) of the cell or port behind a timing pin."""
        name = pin.rsplit("/", 1)[0] if "/" in pin else pin
        port = name.split("[")[0] if "/" not in pin else None
        if level == "slice":
            local = self.slice_local(name if "/" in pin else pin)
            if local is None:
                fail("no cell or pin " + pin + " in the slice's DEF")
            return ("pin" if "/" not in pin else "slice", local[0], local[1])
        match = re.match(r"(u_slice\d)/(.*)$", pin)
        if match:
            instance, inner = match.groups()
            inner_name = inner.rsplit("/", 1)[0] if "/" in inner else inner
            local = self.slice_local(inner_name)
            if local is None:
                fail("no cell or pin " + inner + " in the slice's DEF")
            _, ox, oy, orient = self.top_cells[instance]
            ox /= self.top_units
            oy /= self.top_units
            width, height = self.slice_size
            lx, ly = local
            if orient in ("FN", "MY"):
                lx = width - lx
            elif orient in ("FS", "MX"):
                ly = height - ly
            elif orient == "S":
                lx, ly = width - lx, height - ly
            elif orient != "N":
                fail("slice orientation " + orient + " not handled")
            return (instance, ox + lx, oy + ly)
        if "/" not in pin:
            if pin not in self.top_pins:
                fail("no pin " + pin + " in the top's DEF")
            x, y = self.top_pins[pin]
            return ("pin", x / self.top_units, y / self.top_units)
        if name not in self.top_cells:
            fail("no cell " + name + " in the top's DEF")
        _, x, y, _ = self.top_cells[name]
        return ("top", x / self.top_units, y / self.top_units)


def unit(name):
    """The unit of a start or end pin."""
    prefix = ""
    match = re.match(r"u_slice\d/(.*)$", name)
    if match:
        prefix = "slice/"
        name = match.group(1)
    if "/" not in name:
        base = re.sub(r"\[\d+\]$", "", name)
        base = re.sub(r"^susp\d_", "suspK_", base)
        return prefix + base
    cell = name.rsplit("/", 1)[0]
    parts = re.split(r"\.", cell)
    parts = [re.sub(r"\[\d+\]", "", part) for part in parts]
    parts = [re.sub(r"\$.*", "", part) for part in parts]
    parts = [re.sub(r"^u_port\d$", "u_portK", part) for part in parts]
    parts = [re.sub(r"^u_lq_g\d_\d$", "u_lq_gG_B", part) for part in parts]
    if len(parts) == 1:
        return prefix + parts[0]
    return prefix + ".".join(parts[:2])


def main():
    if len(sys.argv) != 5:
        fail("usage: grade_table.py RESULT_DIR TOP_DEF SLICE_DEF OUT")
    result_dir, top_def, slice_def, out = sys.argv[1:]
    layout = Layout(top_def, slice_def)
    sessions = []
    groups = {}
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(result_dir, "%s_%s_%s.txt" % (level, mode, corner))
                if not os.path.exists(path):
                    fail("missing session " + path)
                worst = {}
                failing = {}
                ended = False
                with open(path) as handle:
                    for number, line in enumerate(handle, 1):
                        words = line.split()
                        if not words:
                            continue
                        kind = words[0]
                        if kind == "SESSION" and len(words) == 6:
                            period = float(words[5])
                        elif kind == "WORST" and len(words) == 3:
                            worst[words[1]] = float(words[2])
                        elif kind == "FAILING" and len(words) == 3:
                            failing[words[1]] = int(words[2])
                        elif kind == "UNREAD" and len(words) == 3:
                            if words[2] != "0":
                                fail("%s: %s paths unread" % (path, words[2]))
                        elif kind == "END" and len(words) == 1:
                            ended = True
                        elif kind == "PATH" and len(words) == 13:
                            (side, slack, start, end, _, _, depth, repeaters, logic_ps,
                             repeater_ps, wire_ps, arrival) = words[1:]
                            key = (level, side, unit(start), unit(end))
                            group = groups.setdefault(key, {"ends": {}, "worst": None, "where": set()})
                            slack = float(slack)
                            group["ends"].setdefault((mode, corner), set()).add(end)
                            group["where"].add("%s/%s" % (mode, corner))
                            if group["worst"] is None or slack < group["worst"][0]:
                                group["worst"] = (slack, start, end, int(depth), int(repeaters),
                                                  float(logic_ps), float(repeater_ps), float(wire_ps),
                                                  mode, corner)
                        else:
                            fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
                if not ended or set(worst) != {"setup", "hold"}:
                    fail("session %s is incomplete" % path)
                sessions.append((level, mode, corner, period, worst, failing))

    lines = []
    lines.append("Generated by scripts/grade_table.py (make grade-measure) from %d sessions" % len(sessions))
    lines.append("")
    lines.append("Sessions (slack in ps at the given clk period, failing endpoints)")
    lines.append("%-6s %-8s %-5s %7s %9s %7s %9s %7s" % ("level", "mode", "corner", "period", "setup", "failing",
                                                       "hold", "failing"))
    for level, mode, corner, period, worst, failing in sessions:
        lines.append("%-6s %-8s %-5s %7.0f %9.1f %7d %9.1f %7d" % (
            level, mode, corner, period, worst["setup"], failing["setup"], worst["hold"], failing["hold"]))
    lines.append("")
    lines.append("Failing groups, worst first. ends: failing endpoints in the worst mode and corner "
                 "(top: over all four slices). depth: logic cells on the worst path; rep: repeaters; "
                 "logic/rep/wire: their delay in ps; dist: Manhattan distance of its ends in um.")
    lines.append("")
    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"][0])
    for number, (key, group) in enumerate(ordered, 1):
        level, side, start_unit, end_unit = key
        (slack, start, end, depth, repeaters, logic_ps, repeater_ps, wire_ps, mode, corner) = group["worst"]
        ends = max(len(names) for names in group["ends"].values())
        start_where = layout.where(level, start)
        end_where = layout.where(level, end)
        distance = abs(start_where[1] - end_where[1]) + abs(start_where[2] - end_where[2])
        lines.append("G%d %s %s: %s -> %s" % (number, level, side, start_unit, end_unit))
        lines.append("   worst %.1f ps (%s/%s), ends %d, in %s" % (slack, mode, corner, ends,
                                                                  " ".join(sorted(group["where"]))))
        lines.append("   depth %d, rep %d, logic %.0f, rep %.0f, wire %.0f ps, dist %.0f um" % (
            depth, repeaters, logic_ps, repeater_ps, wire_ps, distance))
        lines.append("   from %s at %s (%.1f, %.1f)" % (start, start_where[0], start_where[1], start_where[2]))
        lines.append("   to   %s at %s (%.1f, %.1f)" % (end, end_where[0], end_where[1], end_where[2]))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    print("%d groups written to %s" % (len(groups), out))


if __name__ == "__main__":
    main()
