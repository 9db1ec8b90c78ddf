#!/usr/bin/env python3
"""Scan chains of a routed netlist against a shift simulation's trace, and the
SRAMs' activity in the same run."""

import argparse
import re
import sys

CHAINS = 8
BALANCE = 0.01
MIN_OVERLAP = 256

# how each cell on a chain passes the scan bit
FLOPS = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
LATCHES = re.compile(r"^D([HL])Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFERS = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTERS = re.compile(r"^(INVx\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATES = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}

# one line per SRAM instance from the models' activity watch (+macro_watch)
MACRO_LINE = re.compile(r"^MACRO (\S+) (\w+) edges (\d+) enabled (\d+) written (\d+) changed (\d+) words (\d+)$")
SRAM_WORDS = {"fakeram_256x128": 256, "fakeram7_256x32": 256, "fakeram7_128x64": 128, "fakeregfile_64x64": 64}

TOKENS = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]|\S")


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def bit_names(name, high, low):
    return ["%s[%d]" % (name, index) for index in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]


class Module:
    """One module of a flat netlist: its ports, the driver of each net, the
    aliases made by assign statements and the connections of its blocks."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.widths = {}
        self.drivers = {}
        self.aliases = {}
        self.cells = {}
        self.blocks = {}


def parse_connections(text, statement):
    """Pin connections of one instance, each as a list of net bits, most
    significant first, or a plain net name for a whole bus."""
    tokens = TOKENS.findall(text) + [""]
    pins = {}
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise Failure("cannot read: %s" % statement[:120])
        position += 1

    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        expect(".")
        pin = tokens[position]
        position += 1
        expect("(")
        nets = []
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if not tokens[position]:
                    raise Failure("cannot read: %s" % statement[:120])
                if tokens[position] != ",":
                    nets.append(net_name(tokens[position]))
                position += 1
            position += 1
        elif tokens[position] != ")":
            nets.append(net_name(tokens[position]))
            position += 1
        expect(")")
        pins[pin] = nets
    return pins


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = 0
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
            found += 1
            module = Module(match.group(1))
            if module.name in modules:
                raise Failure("module %s is defined twice" % module.name)
            modules[module.name] = module
            statements = [" ".join(statement.split()) for statement in match.group(2).split(";")]
            module.statements = [statement for statement in statements if statement]
        if found == 0:
            raise Failure("no module in %s" % path)

    for module in modules.values():
        for statement in module.statements:
            word = statement.split(" ", 1)[0]
            if word in ("input", "output", "inout", "wire"):
                declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    bits = [name]
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = bit_names(name, high, low)
                        module.widths[name] = bits
                    if word != "wire":
                        module.ports[name] = word
                        for bit in bits:
                            module.port_bits[bit] = word
                continue
            if word == "assign":
                assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
                if not assignment:
                    raise Failure("cannot read: %s" % statement[:120])
                module.aliases[net_name(assignment.group(1))] = net_name(assignment.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
            if not instance:
                raise Failure("cannot read: %s" % statement[:120])
            master, name = instance.group(1), net_name(instance.group(2))
            pins = parse_connections(instance.group(3), statement)
            if master in modules:
                module.blocks[name] = (master, pins)
            else:
                module.cells[name] = master
                # Macros' buses are left out, as no chain passes them.
                scalar = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
                for pin, net in scalar.items():
                    if pin in OUTPUT_PINS and net:
                        module.drivers[net] = (name, master, pin, scalar)
        del module.statements
        if not module.cells and not module.blocks:
            raise Failure("no instances in %s" % module.name)

    # block outputs drive nets bit by bit
    for module in modules.values():
        for name, (master, pins) in module.blocks.items():
            inner = modules[master]
            expanded = {}
            for pin, nets in pins.items():
                if pin not in inner.ports:
                    raise Failure("%s has no port %s" % (master, pin))
                inner_bits = inner.widths.get(pin, [pin])
                if len(nets) == 1 and len(inner_bits) > 1:
                    nets = module.widths.get(nets[0], nets)
                if nets and len(nets) != len(inner_bits):
                    raise Failure("%s.%s connects %d bits to a port of %d" % (name, pin, len(nets), len(inner_bits)))
                for inner_bit, net in zip(inner_bits, nets):
                    expanded[inner_bit] = net
                    if inner.ports[pin] == "output" and net:
                        module.drivers[net] = (name, master, inner_bit, None)
            module.blocks[name] = (master, expanded)
    return modules


class Chains:
    """Walks chains and clock nets down through the blocks of a top module."""

    def __init__(self, modules, top):
        if top not in modules:
            raise Failure("no module %s" % top)
        self.modules = modules
        self.top = top
        self.clock_cache = {}

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.blocks[name][0]]
        return module

    def up(self, path, port_bit):
        """The net outside a block that meets its port bit."""
        outer = self.module_at(path[:-1])
        net = outer.blocks[path[-1]][1].get(port_bit, "")
        if not net:
            raise Failure("%s pin %s is open" % ("/".join(path), port_bit))
        return path[:-1], net

    def clock(self, path, net):
        """Clock port behind a clock pin, with the count of inversions on the way."""
        key = (path, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        start = key
        inversions = 0
        for _ in range(256):
            module = self.module_at(path)
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if module.port_bits.get(net) == "input":
                if not path:
                    self.clock_cache[start] = (net, inversions % 2)
                    return net, inversions % 2
                path, net = self.up(path, net)
                continue
            if net not in module.drivers:
                raise Failure("clock net %s in %s has no driver" % (net, "/".join(path) or self.top))
            name, master, pin, pins = module.drivers[net]
            if pins is None:
                raise Failure("clock net %s comes out of block %s" % (net, name))
            if BUFFERS.match(master):
                net = pins.get("A", "")
            elif INVERTERS.match(master):
                inversions += 1
                net = pins.get("A", "")
            elif CLOCK_GATES.match(master):
                net = pins.get("CLK", "")
            else:
                raise Failure("clock net %s passes %s (%s)" % (net, name, master))
        raise Failure("clock net %s does not reach a port" % net)

    def trace(self, chain):
        """Walks back from scan_out[chain] to a scan input. Returns the input
        port and the sequential elements from input to output, each as
        (kind, block path, instance, domain), and the inversion count."""
        path = ()
        net = "scan_out[%d]" % chain
        if self.modules[self.top].port_bits.get(net) != "output":
            raise Failure("no output port %s" % net)
        elements = []
        inversions = 0
        seen = set()
        while True:
            if (path, net) in seen:
                raise Failure("chain %d loops at net %s" % (chain, net))
            seen.add((path, net))
            module = self.module_at(path)
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if module.port_bits.get(net) == "input":
                if not path:
                    elements.reverse()
                    return net, elements, inversions
                path, net = self.up(path, net)
                continue
            if net not in module.drivers:
                raise Failure("chain %d: net %s in %s has no driver" % (chain, net, "/".join(path) or self.top))
            name, master, pin, pins = module.drivers[net]
            if pins is None:
                path = path + (name,)
                net = pin
                continue
            flop = FLOPS.match(master)
            latch = LATCHES.match(master)
            if flop:
                clock, clock_inversions = self.clock(path, pins.get("CLK", ""))
                edge = "rise" if (clock_inversions == 0) == (flop.group(1) == "H") else "fall"
                elements.append(("flop", path, name, "%s %s" % (clock, edge)))
                if pin == "QN":
                    inversions += 1
                net = pins.get("SI", "")
            elif latch:
                clock, clock_inversions = self.clock(path, pins.get("CLK", ""))
                phase = "high" if (clock_inversions == 0) == (latch.group(1) == "H") else "low"
                elements.append(("latch", path, name, "%s %s" % (clock, phase)))
                net = pins.get("D", "")
            elif BUFFERS.match(master):
                net = pins.get("A", "")
            elif INVERTERS.match(master):
                inversions += 1
                net = pins.get("A", "")
            else:
                raise Failure("chain %d passes %s (%s), which is not a scan element" % (chain, name, master))

    def scan_flops(self, path=()):
        """Every scan flop below the top, as (block path, instance)."""
        module = self.module_at(path)
        flops = {(path, name) for name, master in module.cells.items() if FLOPS.match(master)}
        for name in module.blocks:
            flops |= self.scan_flops(path + (name,))
        return flops


def lockup_problems(elements, last_flop, top):
    """A latch must stand between two flops of different blocks or clock
    domains, and with last_flop the chain must end on a flop."""
    problems = []
    previous = None
    latched = False
    for kind, path, name, domain in elements:
        if kind == "latch":
            latched = True
            continue
        if previous is not None and (previous[1], previous[3]) != (path, domain) and not latched:
            problems.append("no lockup latch from %s (%s, %s) to %s (%s, %s)" % (
                previous[2], "/".join(previous[1]) or top, previous[3], name, "/".join(path) or top, domain))
        previous = (kind, path, name, domain)
        latched = False
    if last_flop and elements and elements[-1][0] != "flop":
        problems.append("ends on %s %s, not on a flop" % (elements[-1][0], elements[-1][2]))
    return problems


def segments(elements, top):
    """Flop counts of the chain's runs through each block, in shift order."""
    runs = []
    for kind, path, name, domain in elements:
        if kind != "flop":
            continue
        label = "%s %s" % ("/".join(path) or top, domain.split()[0])
        if runs and runs[-1][0] == label:
            runs[-1][1] += 1
        else:
            runs.append([label, 1])
    return ", ".join("%s %d" % (label, count) for label, count in runs)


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

    # Each stream is packed into an integer, cycle 0 in bit 0, so a delay is
    # a shift.
    found = {}
    for chain in range(CHAINS):
        sent = sum(((value >> chain) & 1) << cycle for cycle, value in enumerate(inputs))
        seen = sum(((value >> chain) & 1) << cycle for cycle, value in enumerate(outputs))
        for delay in range(1, total - MIN_OVERLAP):
            mask = (1 << (total - delay)) - 1
            later = seen >> delay
            if later == sent & mask:
                found[chain] = (delay, False)
                break
            if later == ~sent & mask:
                found[chain] = (delay, True)
                break
    return found, total


def read_macros(log_path):
    """Activity of each SRAM over the run, from the MACRO lines of the log."""
    macros = {}
    with open(log_path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("MACRO"):
                continue
            match = MACRO_LINE.match(line)
            if not match or SRAM_WORDS.get(match.group(2)) != int(match.group(7)):
                raise Failure("cannot read: %s" % line[:120])
            name = match.group(1)
            if name in macros:
                raise Failure("two MACRO lines for %s" % name)
            edges, enabled, written, changed, words = (int(match.group(index)) for index in range(3, 8))
            macros[name] = (match.group(2), edges, enabled, written, changed, words)
    if not macros:
        raise Failure("no MACRO line in %s" % log_path)
    return macros


def active(cell, edges, enabled, written, changed, words):
    """The register files' port clocks are gated, so an edge counts as activity."""
    return bool(enabled or written or changed or (cell.startswith("fakeregfile") and edges))


def idle_problems(macros, expected, chain_length):
    """Every SRAM must stay idle in shift, and every fakeram must have counted
    at least one full chain length of clock edges."""
    problems = []
    if len(macros) != expected:
        problems.append("%d SRAM instances reported, expected %d" % (len(macros), expected))
    for name, (cell, edges, enabled, written, changed, words) in sorted(macros.items()):
        if cell.startswith("fakeregfile") and edges:
            problems.append("%s: %d port clock edges in shift" % (name, edges))
        elif not cell.startswith("fakeregfile") and edges < chain_length:
            problems.append("%s: counted %d clock edges, fewer than the %d of the longest chain" % (
                name, edges, chain_length))
        if enabled or written:
            problems.append("%s: enabled in %d cycles and written in %d in shift" % (name, enabled, written))
        if changed:
            problems.append("%s: %d of %d words changed in shift" % (name, changed, words))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append",
                        help="netlist file, once for each level")
    parser.add_argument("--top", default="csched_slice")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--last-flop", action="store_true",
                        help="every chain must end on a flop")
    parser.add_argument("--macros", metavar="LOG",
                        help="simulation log with the SRAM models' MACRO lines")
    parser.add_argument("--macros-idle", type=int, metavar="N",
                        help="N SRAMs must report, none of them active in shift")
    arguments = parser.parse_args()
    if arguments.macros_idle is not None and not arguments.macros:
        parser.error("--macros-idle needs --macros")

    failures = []
    try:
        chains = Chains(read_modules(arguments.netlist), arguments.top)
        measured, cycles = measure(arguments.trace)
        all_flops = chains.scan_flops()
        macros = read_macros(arguments.macros) if arguments.macros else {}
    except (OSError, ValueError, Failure) as error:
        print("SCAN FAIL %s" % error)
        return 1

    print("netlists %s, top %s, trace of %d cycles" % (" ".join(arguments.netlist), arguments.top, cycles))
    print("chain  input        flops  inversions  latches  measured  polarity  result")
    lengths = []
    details = []
    on_chains = set()
    for chain in range(CHAINS):
        try:
            start, elements, inversions = chains.trace(chain)
        except Failure as error:
            failures.append(str(error))
            print("%5d  %s" % (chain, error))
            continue
        flop_names = [(path, name) for kind, path, name, domain in elements if kind == "flop"]
        flops = len(flop_names)
        latches = len(elements) - flops
        twice = on_chains & set(flop_names)
        on_chains |= set(flop_names)
        expected_inverted = inversions % 2 == 1
        problems = lockup_problems(elements, arguments.last_flop, arguments.top)
        if twice:
            problems.append("shares %d flops with another chain" % len(twice))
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
        domains = sorted({domain for kind, path, name, domain in elements})
        details.append("chain %d: %s; clocks %s; last element %s %s" % (
            chain, segments(elements, arguments.top), ", ".join(domains), elements[-1][0] if elements else "-",
            elements[-1][2] if elements else "-"))

    for line in details:
        print(line)
    off_chains = len(all_flops - on_chains)
    print("scan flops: %d in the netlist, %d on the chains" % (len(all_flops), len(on_chains & all_flops)))
    if off_chains:
        failures.append("%d scan flops are on no chain" % off_chains)

    if len(lengths) == CHAINS and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print("lengths %s" % " ".join(str(length) for length in lengths))
        print("lengths %d to %d, spread %.2f%%" % (min(lengths), max(lengths), 100 * spread))
        if spread > BALANCE:
            failures.append("chain lengths differ by %.2f%%, more than %.0f%%" % (100 * spread, 100 * BALANCE))
    else:
        failures.append("only %d of %d chain lengths measured" % (len(lengths), CHAINS))

    if macros:
        print("sram                       cell               edges  enabled  written  changed  words")
        for name, (cell, edges, enabled, written, changed, words) in sorted(macros.items()):
            print("%-25s  %-17s  %5d  %7d  %7d  %7d  %5d" % (name, cell, edges, enabled, written, changed, words))
        busy = [name for name, figures in macros.items() if active(*figures)]
        print("srams: %d reported, %d of them clocked, enabled or changed in shift" % (len(macros), len(busy)))
    if arguments.macros_idle is not None:
        failures.extend(idle_problems(macros, arguments.macros_idle, max(lengths, default=0)))

    for failure in failures:
        print("FAIL %s" % failure)
    print("SCAN PASS" if not failures else "SCAN FAIL %d problems" % len(failures))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
