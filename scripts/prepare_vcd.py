#!/usr/bin/env python3
"""Activity file for a power run: the wire and reg variables under one scope."""

import argparse
import sys

# variable kinds that the power run's reader annotates
KEPT_KINDS = {"wire", "reg"}

KEYWORDS = {b"$dumpvars", b"$dumpall", b"$dumpon", b"$dumpoff", b"$end"}
SCALAR_VALUES = set(b"01xXzZuU")


class Failure(Exception):
    pass


def read_header(source, output, scope):
    """Copy the declarations, keeping only wire and reg variables under scope."""
    path = []
    kept = set()
    dropped = []
    found_scope = False
    outside = 0
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == b"$scope":
            if len(words) != 4:
                raise Failure(f"line {number}: unparsed scope: {line.decode().strip()}")
            path.append(words[2].decode())
            if "/".join(path) == scope:
                found_scope = True
            output.write(line)
        elif keyword == b"$upscope":
            if not path:
                raise Failure(f"line {number}: $upscope outside any scope")
            path.pop()
            output.write(line)
        elif keyword == b"$var":
            if len(words) not in (6, 7) or words[-1] != b"$end":
                raise Failure(f"line {number}: unparsed variable: {line.decode().strip()}")
            kind, width, ident, name = (word.decode() for word in words[1:5])
            where = "/".join(path)
            if where != scope and not where.startswith(scope + "/"):
                outside += 1
            elif kind in KEPT_KINDS:
                kept.add(ident.encode())
                output.write(line)
            else:
                dropped.append((ident, f"{where}/{name}", kind, width))
        elif keyword == b"$enddefinitions":
            output.write(line)
            if path:
                raise Failure(f"line {number}: {len(path)} scopes left open")
            if not found_scope:
                raise Failure(f"no scope {scope}")
            return kept, dropped, outside, number
        else:
            output.write(line)
    raise Failure("no $enddefinitions")


def copy_values(source, output, kept, first_line):
    """Copy the value changes of kept identifiers; returns counts."""
    times = 0
    written = 0
    skipped = 0
    for number, line in enumerate(source, first_line + 1):
        head = line[0] if line else 0
        if head == 0x23:  # '#'
            if not line[1:].strip().isdigit():
                raise Failure(f"line {number}: bad time {line.decode().strip()}")
            times += 1
            if times == 2:
                output.write(b"$end\n")
            output.write(line)

            # The reader loses the first token after the first time unless the
            # initial values stand in a $dumpvars block, so we wrap them in one.
            if times == 1:
                output.write(b"$dumpvars\n")
            continue
        if head in SCALAR_VALUES:
            ident = line[1:].strip()
            logic = True
            if not ident or b" " in ident:
                raise Failure(f"line {number}: unparsed value: {line.decode(errors='replace').strip()}")
        elif head in b"bBrRsS":
            words = line.split()
            if len(words) != 2:
                raise Failure(f"line {number}: unparsed value: {line.decode().strip()}")
            ident = words[1]
            logic = head in b"bB"
        elif not line.strip():
            continue
        elif line.split()[0] in KEYWORDS:
            # the source's own initial block, if any, merges into ours
            if times > 1:
                output.write(line)
            continue
        else:
            raise Failure(f"line {number}: unparsed value: {line.decode(errors='replace').strip()}")
        if times == 0:
            raise Failure(f"line {number}: value change before the first time")
        if ident in kept:
            if not logic:
                raise Failure(f"line {number}: kept variable {ident.decode()} has a non-logic value")
            output.write(line)
            written += 1
        else:
            skipped += 1
    if times == 0:
        raise Failure("no time in the value changes")
    if times == 1:
        output.write(b"$end\n")
    return times, written, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="scope with / between levels")
    parser.add_argument("--dropped", required=True, help="list of the dropped variables under scope")
    args = parser.parse_args()

    try:
        with open(args.source, "rb") as source, open(args.output, "wb") as output:
            kept, dropped, outside, header_lines = read_header(source, output, args.scope)
            if not kept:
                raise Failure(f"no wire or reg variable under {args.scope}")
            dropped_idents = {ident.encode() for ident, *_ in dropped}
            shared = dropped_idents & kept
            if shared:
                raise Failure(f"identifier {sorted(shared)[0].decode()} is both kept and dropped")
            times, written, skipped = copy_values(source, output, kept, header_lines)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"prepare_vcd: {error}", file=sys.stderr)
        return 1

    with open(args.dropped, "w") as listing:
        for ident, name, kind, width in dropped:
            listing.write(f"{name} {kind} {width}\n")

    kinds = {}
    for _, _, kind, _ in dropped:
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
    print(f"VCD {args.scope}: {len(kept)} identifiers kept, dropped under the scope: {summary}; "
          f"{outside} variables outside it")
    print(f"VCD values: {times} times, {written} changes kept, {skipped} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
