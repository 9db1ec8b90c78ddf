#!/usr/bin/env python3
"""Share of SLVT cells per level and over the whole block."""

import argparse
import re
import sys

LIMIT = 0.32

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Physical cells carry no logic, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


def count_cells(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules != 1:
        raise Failure("%s holds %d modules, and only a flat netlist is counted" % (path, modules))
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise Failure("no module %s in %s" % (top, path))

    standard = slvt = physical = other = 0
    statements = match.group(1).split(";")[1:]
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        master = statement.split(" ", 1)[0]
        if master in KEYWORDS:
            continue
        if not re.match(r"^[A-Za-z_]\w*\s+(\\\S+|\S+)\s*\(", statement):
            raise Failure("cannot read in %s: %s" % (path, statement[:120]))
        if PHYSICAL.match(master):
            physical += 1
        elif STANDARD_CELL.match(master):
            standard += 1
            if master.endswith("_SL"):
                slvt += 1
        else:
            other += 1
    if standard == 0:
        raise Failure("no standard cells in %s" % path)
    return standard, slvt, physical, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        metavar="NAME:COPIES:NETLIST",
                        help="a level, how many copies the block holds, and its netlist")
    arguments = parser.parse_args()

    rows = []
    try:
        for level in arguments.level:
            fields = level.split(":", 2)
            if len(fields) != 3:
                raise Failure("cannot read --level %s" % level)
            name, copies, path = fields[0], int(fields[1]), fields[2]
            rows.append((name, copies, path) + count_cells(path, name))
    except (OSError, ValueError, Failure) as error:
        print("SLVT FAIL %s" % error)
        return 1

    failures = []
    print("level         copies  cells    SLVT   share   physical  macros and blocks  netlist")
    total_cells = total_slvt = 0
    for name, copies, path, standard, slvt, physical, other in rows:
        share = slvt / standard
        total_cells += copies * standard
        total_slvt += copies * slvt
        print("%-12s  %6d  %6d  %6d  %5.1f%%  %8d  %17d  %s" % (
            name, copies, standard, slvt, 100 * share, physical, other, path))
        if share > LIMIT:
            failures.append("%s has %.1f%% SLVT cells, above %.0f%%" % (name, 100 * share, 100 * LIMIT))
    total_share = total_slvt / total_cells
    print("%-12s  %6s  %6d  %6d  %5.1f%%" % ("block", "", total_cells, total_slvt, 100 * total_share))
    if total_share > LIMIT:
        failures.append("the block has %.1f%% SLVT cells, above %.0f%%" % (100 * total_share, 100 * LIMIT))

    for failure in failures:
        print("FAIL %s" % failure)
    print("SLVT PASS" if not failures else "SLVT FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
