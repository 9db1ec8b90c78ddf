#!/usr/bin/env python3
"""Scan-shift power of the routed slice against its functional power."""

import argparse
import json
import re
import sys

# Power counted for each SRAM on top of its Liberty power, as the IR-drop
# target asks (mW)
MACRO_MW = {"fakeram_256x128": 6.0, "fakeram7_256x32": 2.0}

# share of summed pins that must carry the simulated activity
ANNOTATED_MIN = 0.95

# allowed error of a scan input's toggle rate against the bench's trace
RATE_TOLERANCE = 0.02


class Failure(Exception):
    pass


def functional_mw(report_path, corner):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure("cannot read the sign-off report %s: %s" % (report_path, error))
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure("the sign-off report %s has no figure %s" % (report_path, name))
    if figures["power_mw"] <= 0:
        raise Failure("the sign-off report gives %s mW of functional power" % figures["power_mw"])

    # The figure must come from the corner that this run uses.
    items = report.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = re.search(r"\bcorner (\w+)", texts[0]) if texts else None
    if not match:
        raise Failure("the sign-off report %s does not name the corner of its power" % report_path)
    if match.group(1) != corner:
        raise Failure("the sign-off power is at corner %s, and this run at %s" % (match.group(1), corner))
    return figures["power_mw"], figures["macro_power_mw"]


def read_log(path):
    origins = {}
    ports = {}
    macros = []
    finished = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "ORIGIN" and len(words) == 3:
                origins[words[1]] = int(words[2])
            elif words[0] == "PORT" and len(words) == 5:
                ports[words[1]] = (float(words[2]), float(words[3]), words[4])
            elif words[0] == "MACRO" and len(words) == 6:
                macros.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "POWER" and words[1:] == ["DONE"]:
                finished = True
            elif words[0].startswith("[ERROR") or words[0] == "Error:":
                raise Failure("the power run failed: %s" % line.strip())
    if not finished:
        raise Failure("the power run in %s did not finish" % path)
    if not origins or not ports or not macros:
        raise Failure("the power run in %s reports no pins, scan inputs or SRAMs" % path)
    return origins, ports, macros


def report_total_w(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%", line)
            if match:
                return [float(value) for value in match.groups()]
    raise Failure("no Total line in %s" % path)


def trace_rates(path, start, period_ns):
    """Toggles a second of each scan input from the bench's trace, over the
    cycles from start on."""
    values = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3:
                raise Failure("cannot read in %s: %s" % (path, line.strip()))
            if int(words[0]) >= start:
                values.append(int(words[1], 16))
    if len(values) < 2:
        raise Failure("the trace %s has no cycles from %d on" % (path, start))
    window_s = (len(values) - 1) * period_ns * 1e-9
    rates = []
    for chain in range(8):
        bits = [(value >> chain) & 1 for value in values]
        toggles = sum(1 for first, second in zip(bits, bits[1:]) if first != second)
        rates.append(toggles / window_s)
    return rates, len(values) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--log", required=True, help="log of the power run")
    parser.add_argument("--power", required=True, help="report_power of the power run")
    parser.add_argument("--trace", required=True, help="the shift bench's trace")
    parser.add_argument("--from-cycle", type=int, required=True, help="first cycle of the window")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--corner", required=True, help="corner of the libraries read")
    parser.add_argument("--functional-mw", type=float,
                        help="a functional figure to use instead of the report's")
    arguments = parser.parse_args()

    try:
        functional, functional_macros = functional_mw(arguments.report, arguments.corner)
        if arguments.functional_mw is not None:
            print("functional figure given as %.3f mW, not the report's %.3f mW"
                  % (arguments.functional_mw, functional))
            functional = arguments.functional_mw
        origins, ports, macros = read_log(arguments.log)

        # window length, from one scan input's rate in both tools
        rates, cycles = trace_rates(arguments.trace, arguments.from_cycle, arguments.period_ns)
        for chain, rate in enumerate(rates):
            name = "scan_in[%d]" % chain
            if name not in ports:
                raise Failure("the power run reports no activity for %s" % name)
            density, _, origin = ports[name]
            if origin != "vcd":
                raise Failure("%s took its activity from %s, not the simulation" % (name, origin))
            if abs(density - rate) > RATE_TOLERANCE * rate:
                raise Failure("%s toggles %.4g times a second in the power run and %.4g in the trace"
                              % (name, density, rate))
        print("window: %d cycles at %g ns, scan input rates agree with the trace"
              % (cycles, arguments.period_ns))

        pins = sum(origins.values())
        share = origins.get("vcd", 0) / pins
        print("pins: %d summed, %.1f%% annotated from the simulation" % (pins, 100.0 * share))
        if share < ANNOTATED_MIN:
            raise Failure("only %.1f%% of pins are annotated (at least %.0f%%)"
                          % (100.0 * share, 100.0 * ANNOTATED_MIN))

        internal, switching, leakage, total = report_total_w(arguments.power)
        counted = 0.0
        for instance, master, density, duty in macros:
            if master not in MACRO_MW:
                raise Failure("no power is counted for %s (%s)" % (instance, master))
            counted += MACRO_MW[master]
            print("%s (%s): ce_in high %.0f%% of the time, %.3g toggles a second"
                  % (instance, master, 100.0 * duty, density))
        shift = total * 1e3 + counted
        print("shift: %.3f mW of cells and SRAM Liberty power (internal %.3f, switching %.3f, "
              "leakage %.3f), and %.1f mW counted for %d SRAMs, %.3f mW in all"
              % (total * 1e3, internal * 1e3, switching * 1e3, leakage * 1e3,
                 counted, len(macros), shift))
        print("functional: %.3f mW in all, of which %.3f mW in the SRAMs"
              % (functional, functional_macros))
        print("ratio shift / functional: %.3f" % (shift / functional))
        if shift >= functional:
            print("SHIFT POWER FAIL: shift is heavier, so the IR-drop check must be repeated "
                  "on shift activity")
            return 1
        print("SHIFT POWER PASS: functional is heavier, so the IR-drop check on "
              "functional activity covers shift")
        return 0
    except (Failure, OSError, ValueError) as error:
        print("SHIFT POWER FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
