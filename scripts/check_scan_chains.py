#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist and shift a pattern through each in the simulator."""
import argparse
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_sim import CheckError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
MACRO_MODELS = ROOT / "tb" / "macros"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[\[\]{}():,.=#]")


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # names in order
        self.direction = {}
        self.ranges = {}                 # name: (msb, lsb)
        self.instances = []              # (master, name, {pin: [bits]})
        self.assigns = []                # ([bits], [bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    width, base, digits = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token).groups()
    width = int(width) if width else 32
    base = base.lower()
    digits = digits.replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(d * 4 if d in "xz?" else f"{int(d, 16):04b}" for d in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def expression_bits(module, tokens, position):
    """Bits of the expression at tokens[position], most significant first; returns (bits, next position)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression_bits(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    if token.startswith("\\"):
        return [token], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            position += 5
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(pathlib.Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            body = match.group(2)
            header, _, body = body.partition(";")
            module.ports = [name for name in TOKEN.findall(header) if name not in "(),"]
            statements = [statement.strip() for statement in body.split(";")]
            # Declarations first, so that every bus is known before it is used.
            for statement in statements:
                tokens = TOKEN.findall(statement)
                if tokens and tokens[0] in ("input", "output", "inout", "wire"):
                    declare(module, tokens)
            for statement in statements:
                tokens = TOKEN.findall(statement)
                if not tokens or tokens[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
                    continue
                if tokens[0] == "assign":
                    left, position = expression_bits(module, tokens, 1)
                    right, _ = expression_bits(module, tokens, position + 1)
                    module.assigns.append((left, right))
                else:
                    module.instances.append(instance(module, tokens))
            modules[module.name] = module
    return modules


def declare(module, tokens):
    kind = tokens[0]
    position = 1
    span = None
    if position < len(tokens) and tokens[position] == "[":
        span = (int(tokens[position + 1]), int(tokens[position + 3]))
        position += 5
    for name in tokens[position:]:
        if name == ",":
            continue
        if span:
            module.ranges[name] = span
        if kind != "wire":
            module.direction[name] = kind


def instance(module, tokens):
    master = tokens[0]
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            if depth == 0:
                break
        position += 1
    name = tokens[position]
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == ")":
            pins[pin] = []
            position += 1
        else:
            pins[pin], position = expression_bits(module, tokens, position)
            position += 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return master, name, pins


# CHAIN TRACING
class Tracer:
    def __init__(self, modules, in_port, out_port):
        self.modules = modules
        self.in_port = in_port
        self.out_port = out_port
        self.graphs = {}
        self.port_chains = {}

    def graph(self, name):
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                parent[find(a)] = find(b)

        sinks = defaultdict(list)
        outputs = {}
        for master, inst, pins in module.instances:
            if master in self.modules:
                sub = self.modules[master]
                for port, bits in pins.items():
                    port_bits = sub.bits(port)
                    if len(port_bits) != len(bits):
                        raise CheckError(f"{name}: {inst}.{port} has {len(bits)} bits, the port {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        if sub.direction.get(port) == "input" and port == self.in_port:
                            sinks[find(bit)].append(("sub", inst, master, port_bit))
                        elif sub.direction.get(port) == "output":
                            outputs[(inst, port_bit)] = find(bit)
            elif "SI" in pins:
                out_pin = "QN" if "QN" in pins else "Q"
                if len(pins["SI"]) == 1 and pins.get(out_pin):
                    sinks[find(pins["SI"][0])].append(("flop", inst, out_pin == "QN", find(pins[out_pin][0])))
            elif BUFFER.match(master) or INVERTER.match(master):
                if pins.get("A") and pins.get("Y"):
                    sinks[find(pins["A"][0])].append(("gate", inst, bool(INVERTER.match(master)), find(pins["Y"][0])))
        if module.direction.get(self.out_port) == "output":
            for bit in module.bits(self.out_port):
                sinks[find(bit)].append(("out", bit))
        self.graphs[name] = (find, sinks, outputs)
        return self.graphs[name]

    def termini(self, name, net):
        """Chain elements reached from a net through buffers and inverters, each with its inversion."""
        _, sinks, _ = self.graph(name)
        found = []
        seen = {net}
        queue = [(net, False)]
        while queue:
            current, inverted = queue.pop()
            for sink in sinks.get(current, []):
                if sink[0] == "gate":
                    _, _, inverts, output = sink
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ inverts))
                else:
                    found.append((sink, inverted))
        return found

    def trace(self, name, start_bit):
        """Follows a chain from a bit of the module; returns (flops, inverted, scan output bit)."""
        find, _, outputs = self.graph(name)
        net = find(start_bit)
        flops = 0
        inverted = False
        visited = set()
        while True:
            reached = self.termini(name, net)
            if not reached:
                raise CheckError(f"{name}: chain from {start_bit} stops at net {net} after {flops} flops")
            if len(reached) > 1:
                where = ", ".join(str(sink[1]) for sink, _ in reached)
                raise CheckError(f"{name}: chain from {start_bit} forks at net {net} into {where}")
            sink, parity = reached[0]
            inverted ^= parity
            if sink[0] == "out":
                return flops, inverted, sink[1]
            if sink[0] == "flop":
                _, inst, inverts, output = sink
                if inst in visited:
                    raise CheckError(f"{name}: chain from {start_bit} loops at {inst}")
                visited.add(inst)
                flops += 1
                inverted ^= inverts
                net = output
            else:
                _, inst, master, port_bit = sink
                if (inst, port_bit) in visited:
                    raise CheckError(f"{name}: chain from {start_bit} loops through {inst}")
                visited.add((inst, port_bit))
                key = (master, port_bit)
                if key not in self.port_chains:
                    self.port_chains[key] = self.trace(master, port_bit)
                inner_flops, inner_inverted, exit_bit = self.port_chains[key]
                flops += inner_flops
                inverted ^= inner_inverted
                if (inst, exit_bit) not in outputs:
                    raise CheckError(f"{name}: {inst} pin {exit_bit} is not connected")
                net = outputs[(inst, exit_bit)]


SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+")
SPARE_TIE = re.compile(r"spare_\d+_tie_\d+_lo")


def is_spare_flop(instance, pins):
    """A spare cell island's flop: named so, with its data, scan and clock pins on a tie net of
    its island. The spare cell rules keep it off every chain."""
    return bool(SPARE_FLOP.fullmatch(instance)) and all(
        pins.get(pin) and all(SPARE_TIE.fullmatch(str(bit).strip()) for bit in pins[pin])
        for pin in ("D", "SI", "SE", "CLK"))


def scan_flops(modules, name, counted=None, spares=False):
    """Scan flops in a module and every instance below it, the spare flops left out; with
    spares, the spare flops alone."""
    counted = {} if counted is None else counted
    if name not in counted:
        total = 0
        for master, instance, pins in modules[name].instances:
            if master in modules:
                total += scan_flops(modules, master, counted, spares)
            elif "SI" in pins and is_spare_flop(instance, pins) == spares:
                total += 1
        counted[name] = total
    return counted[name]


# HARNESS
def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_harness(work, top, module, chains, outputs, clocks, ties):
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int OUTPUTS = {outputs};",
             f"localparam int LONGEST = {max(length for length, _, _ in chains)};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _, _ in chains) + "};",
             "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(inverted)) for _, inverted, _ in chains) + "};",
             "localparam int EXIT [CHAINS] = '{" + ", ".join(str(exit) for _, _, exit in chains) + "};"]
    (work / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in clocks:
            value = "shift_clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ties:
            value = ties[port]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    (work / "scan_dut.svh").write_text(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


# The printed lines also go to WORK/chains.txt, which the integration notes' scan table reads.
REPORT = []
REPORT_FILE = None


def say(line):
    REPORT.append(line)
    print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's stitched netlist, then those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="scratch folder for the harness and the run")
    parser.add_argument("--clock", action="append", default=[], help="clock port, shifted at 100 MHz")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    work = pathlib.Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    global REPORT_FILE
    REPORT_FILE = work / "chains.txt"
    REPORT_FILE.unlink(missing_ok=True)
    for path in options.netlists:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"netlist missing: {path}")

    # TRACE
    modules = read_netlists(options.netlists)
    if options.top not in modules:
        raise CheckError(f"module {options.top} not found in the netlists")
    top = modules[options.top]
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if top.direction.get(port) != direction:
            raise CheckError(f"{options.top} has no {direction} port {port}")
    for clock in options.clock:
        if top.direction.get(clock) != "input":
            raise CheckError(f"{options.top} has no clock input {clock}")
    tracer = Tracer(modules, "scan_in", "scan_out")
    chains = []
    problems = []
    for bit in sorted(top.bits("scan_in"), key=bit_index):
        try:
            flops, inverted, exit_bit = tracer.trace(options.top, bit)
        except CheckError as error:
            problems.append(str(error))
            continue
        chains.append((flops, inverted, bit_index(exit_bit)))
        say(f"{bit:14s} -> {exit_bit:14s} {flops:6d} flops  {'inverting' if inverted else 'true'}")
        if flops == 0:
            problems.append(f"{bit} reaches {exit_bit} through no flop")
    exits = [exit for _, _, exit in chains]
    for bit in top.bits("scan_out"):
        if exits.count(bit_index(bit)) != 1 and not problems:
            problems.append(f"{bit} ends {exits.count(bit_index(bit))} chains")
    # A flop that no chain from scan_in reaches would go untested, so every one must be traced.
    traced = sum(length for length, _, _ in chains)
    present = scan_flops(modules, options.top)
    spare = scan_flops(modules, options.top, spares=True)
    if not problems and traced != present:
        problems.append(f"the chains hold {traced} flops, but the netlists hold {present} scan flops")
    if problems:
        raise CheckError("\n".join(problems))
    say(f"traced {len(chains)} chains, {traced} of {present} scan flops")
    if spare:
        say(f"{spare} spare flops, tied off, are on no chain, as the spare cell rules require")

    # SIMULATE
    ties = dict(tie.split("=", 1) for tie in options.tie)
    write_harness(work, options.top, top, chains, len(top.bits("scan_out")), options.clock, ties)
    used = gate_sim.cell_models(options.netlists, work / "cells.v")
    files = [str(pathlib.Path(path).resolve()) for path in options.netlists] + [str(work / "cells.v")]
    defined = set(modules) | set(used)
    for model in sorted(MACRO_MODELS.glob("*.v")):
        if model.stem not in defined:
            files.append(str(model))
    files.append(str(HARNESS))
    (work / "files.f").write_text("+incdir+" + str(work) + "\n" + "\n".join(files) + "\n")
    status, output, log = gate_sim.run(["-f", "files.f", "--top", "scan_shift_tb"], work, "scan_shift.log", options.timeout)
    summary = re.search(r"^SCAN SHIFT chains (\d+) checked (\d+) wrong (\d+) unknown (\d+)", output, re.M)
    if not summary:
        print(output[-3000:])
        raise CheckError(f"the simulation printed no result, see {log}")
    say(summary.group(0))
    simulated, checked, wrong, unknown = map(int, summary.groups())
    for line in re.findall(r"^chain \d+ .*wrong [1-9].*$|^chain \d+ .*unknown [1-9].*$", output, re.M)[:20]:
        print(line)
    if status != 0 or wrong or unknown or simulated != len(chains) or checked == 0:
        raise CheckError(f"scan shift failed (exit {status}), see {log}")
    say("PASS: every chain returns its pattern")
    REPORT_FILE.write_text("\n".join(REPORT) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL: {error}")
        if REPORT_FILE is not None:
            REPORT_FILE.write_text("\n".join(REPORT) + "\n")
        sys.exit(1)
