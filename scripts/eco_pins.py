#!/usr/bin/env python3
"""Table of slack at the SRAMs' enable pins before and after the ECO.

Reads the sessions that flow/common/eco_timing.tcl wrote, one per layout,
mode and check, and fails on a missing session, an unparsed line or pins
that differ between the two layouts.
"""

import sys
from pathlib import Path

LAYOUTS = ("before", "after")
MODES = ("func", "shift", "capture", "mbist")
CHECKS = ("setup", "hold")

folder = Path(sys.argv[1])
slack = {}
worst = {}
for layout in LAYOUTS:
    for mode in MODES:
        for check in CHECKS:
            path = folder / f"{layout}_{mode}_{check}.txt"
            if not path.is_file():
                sys.exit(f"eco_pins: no session {path.name}")
            lines = path.read_text().splitlines()
            if not lines:
                sys.exit(f"eco_pins: {path.name} is empty")
            for line in lines:
                words = line.split()
                if len(words) != 5 or words[1] != mode or words[3] != check:
                    sys.exit(f"eco_pins: {path.name}: cannot read '{line}'")
                try:
                    value = float(words[4])
                except ValueError:
                    sys.exit(f"eco_pins: {path.name}: no slack in '{line}'")
                if words[0] == "worst":
                    worst[layout, mode, check] = value
                else:
                    slack[layout, words[0], mode, check] = value
            if (layout, mode, check) not in worst:
                sys.exit(f"eco_pins: {path.name} has no worst slack")

pins = sorted({key[1] for key in slack})
for layout in LAYOUTS:
    for mode in MODES:
        for check in CHECKS:
            missing = [pin for pin in pins if (layout, pin, mode, check) not in slack]
            if missing:
                sys.exit(f"eco_pins: {layout} {mode} {check} lacks {missing[0]}")
if not pins:
    sys.exit("eco_pins: no enable pins")


def least(layout, pin, modes, check):
    return min(slack[layout, pin, mode, check] for mode in modes)


functional = ("func", "capture", "mbist")
print("Slack at the enable pins in ps: setup at SS in func, capture and mbist,")
print("hold at FF in every mode, and setup at SS in shift")
print()
print(f"{'pin':44} {'setup':>7} {'':>7} {'hold':>7} {'':>7} {'shift':>7} {'':>7}")
print(f"{'':44} {'1.0':>7} {'1.1':>7} {'1.0':>7} {'1.1':>7} {'1.0':>7} {'1.1':>7}")
for pin in pins:
    row = []
    for modes, check in ((functional, "setup"), (MODES, "hold"), (("shift",), "setup")):
        row += [least(layout, pin, modes, check) for layout in LAYOUTS]
    print(f"{pin:44} " + " ".join(f"{value:7.1f}" for value in row))
print()
print("Worst slack of the level in ps")
for mode in MODES:
    for check in CHECKS:
        print(f"  {mode:8} {check:6} {worst['before', mode, check]:8.1f} {worst['after', mode, check]:8.1f}")
least_after = min(value for key, value in slack.items() if key[0] == "after")
print()
print(f"PINS {len(pins)} least slack after {least_after:.1f} ps")
