#!/usr/bin/env python3
"""Copy of a block's timing view whose longest clock path is its registers' mean latency."""

# The tree builder aims the registers around a block at the block's longest
# clock path in its view. Most of the block's registers sit well below it, so
# the copy that the top's layout flow reads moves that figure to their mean.
# Timing reads no clock path figure, so nothing else changes.

import re
import sys


def main():
    view, latency_file, out = sys.argv[1:4]
    with open(latency_file) as handle:
        fields = handle.read().split()
    if len(fields) != 2 or fields[0] != "mean_ps":
        raise SystemExit(f"aim_lib: {latency_file} does not read 'mean_ps VALUE'")
    mean = float(fields[1])

    with open(view) as handle:
        text = handle.read()
    pattern = re.compile(r"(timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\")([^\"]+)(\"\);\s*\}\s*"
                         r"cell_fall\(\w+\) \{\s*values\(\")([^\"]+)(\"\);)")
    tables = pattern.findall(text)
    if len(tables) != 1:
        raise SystemExit(f"aim_lib: {view} has {len(tables)} max_clock_tree_path arcs, expected one")
    rise = [float(value) for value in tables[0][1].split(",")]
    fall = [float(value) for value in tables[0][3].split(",")]
    shift = mean - (rise[0] + fall[0]) / 2

    def moved(values):
        return ",".join(f"{value + shift:.2f}" for value in values)

    text = pattern.sub(lambda match: match.group(1) + moved(rise) + match.group(3) + moved(fall) + match.group(5), text)
    with open(out, "w") as handle:
        handle.write(f"/* Written by flow/common/aim_lib.py from {view}: max_clock_tree_path moved by {shift:.1f} ps */\n")
        handle.write(text)
    print(f"aim_lib: longest clock path {(rise[0] + fall[0]) / 2:.1f} ps, register mean {mean:.1f} ps, moved {shift:.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
