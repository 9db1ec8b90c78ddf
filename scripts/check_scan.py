#!/usr/bin/env python3
"""Scan chains of a routed netlist against a shift simulation's trace."""

import argparse
import re
import sys

CHAINS = 8
BALANCE = 0.01
MIN_OVERLAP = 256

# how each cell on a chain passes the scan bit
FLOPS = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LATCHES = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFERS = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTERS = re.compile(r"^INVx\d+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    """Returns the driver of each net as (instance, master, pins), the
    aliases made by assign statements and the top's port names."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise Failure("no module %s in %s" % (top, path))
    body = match.group(1)

    ports = set()
    drivers = {}
    aliases = {}
    instances = 0
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split(" ", 1)[0]
        if word in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports.add("%s[%d]" % (name, index))
                else:
                    ports.add(name)
            continue
        if word == "wire" or statement.startswith("("):
            continue
        if word == "assign":
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if not assignment:
                raise Failure("cannot read: %s" % statement[:120])
            aliases[net_name(assignment.group(1))] = net_name(assignment.group(2))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise Failure("cannot read: %s" % statement[:120])
        master, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", connections):
            pins[pin.group(1)] = net_name(pin.group(2))
        instances += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, master, pins)
    if instances == 0:
        raise Failure("no instances in %s" % top)
    return drivers, aliases, ports


def trace_chain(chain, drivers, aliases, ports):
    """Walks back from scan_out[chain] to a scan input. Returns the input
    port, the flop count, the inversion count and the latch count."""
    net = "scan_out[%d]" % chain
    if net not in ports:
        raise Failure("no port %s" % net)
    flops = inversions = latches = 0
    seen = set()
    while True:
        if net in seen:
            raise Failure("chain %d loops at net %s" % (chain, net))
        seen.add(net)
        if net.startswith("scan_in[") and net in ports:
            return net, flops, inversions, latches
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise Failure("chain %d: net %s has no driver on the chain" % (chain, net))
        name, master, pins = drivers[net]
        if FLOPS.match(master):
            flops += 1
            inversions += 1
            net = pins.get("SI", "")
        elif LATCHES.match(master):
            latches += 1
            net = pins.get("D", "")
        elif BUFFERS.match(master):
            net = pins.get("A", "")
        elif INVERTERS.match(master):
            inversions += 1
            net = pins.get("A", "")
        else:
            raise Failure("chain %d passes %s (%s), which is not a scan element" % (chain, name, master))


def measure(trace_path):
    """Finds, for each chain, the delay and polarity at which the input
    stream reappears at the output."""
    inputs, outputs = [], []
    with open(trace_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise Failure("cannot read trace line: %s" % line.strip())
            inputs.append(int(fields[1], 16))
            outputs.append(int(fields[2], 16))
    total = len(inputs)
    if total < 2 * MIN_OVERLAP:
        raise Failure("trace has %d cycles, too few" % total)
    found = {}
    for chain in range(CHAINS):
        sent = [(value >> chain) & 1 for value in inputs]
        seen = [(value >> chain) & 1 for value in outputs]
        for delay in range(1, total - MIN_OVERLAP):
            matches = [seen[cycle] == sent[cycle - delay] for cycle in range(delay, total)]
            if all(matches):
                found[chain] = (delay, False)
                break
            if not any(matches):
                found[chain] = (delay, True)
                break
    return found, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="csched_slice")
    parser.add_argument("--trace", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        drivers, aliases, ports = read_netlist(arguments.netlist, arguments.top)
        measured, cycles = measure(arguments.trace)
    except (OSError, ValueError, Failure) as error:
        print("SCAN FAIL %s" % error)
        return 1

    print("netlist %s, trace of %d cycles" % (arguments.netlist, cycles))
    print("chain  input        flops  inversions  latches  measured  polarity  result")
    lengths = []
    for chain in range(CHAINS):
        try:
            start, flops, inversions, latches = trace_chain(chain, drivers, aliases, ports)
        except Failure as error:
            failures.append(str(error))
            print("%5d  %s" % (chain, error))
            continue
        expected_inverted = inversions % 2 == 1
        problems = []
        if start != "scan_in[%d]" % chain:
            problems.append("starts at %s" % start)
        if chain not in measured:
            problems.append("pattern never emerges")
            delay, inverted = None, None
        else:
            delay, inverted = measured[chain]
            if delay != flops:
                problems.append("measured %d cycles for %d flops" % (delay, flops))
            if inverted != expected_inverted:
                problems.append("polarity differs from the netlist's %d inversions" % inversions)
        if delay is not None:
            lengths.append(delay)
        result = "ok" if not problems else "; ".join(problems)
        failures.extend("chain %d %s" % (chain, problem) for problem in problems)
        print("%5d  %-11s  %5d  %10d  %7d  %8s  %8s  %s" % (
            chain, start, flops, inversions, latches,
            "-" if delay is None else delay,
            "-" if inverted is None else ("inverted" if inverted else "true"), result))

    if len(lengths) == CHAINS and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print("lengths %d to %d, spread %.2f%%" % (min(lengths), max(lengths), 100 * spread))
        if spread > BALANCE:
            failures.append("chain lengths differ by %.2f%%, more than %.0f%%" % (100 * spread, 100 * BALANCE))
    else:
        failures.append("only %d of %d chain lengths measured" % (len(lengths), CHAINS))

    for failure in failures:
        print("FAIL %s" % failure)
    print("SCAN PASS" if not failures else "SCAN FAIL %d problems" % len(failures))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
