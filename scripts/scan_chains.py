#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys
import time

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\S",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
CHAINS = 8


class NetlistError(Exception):
    pass


def progress(message):
    print(f"scan_chains: {message}", flush=True)


def output_pins(model_files):
    pins = {}
    module = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
    output = re.compile(r"^\s*(?:output|inout)\s*(?:\[[^\]]*\])?\s*([\w\s,]+);", re.M)
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in module.finditer(text):
            names = set()
            for declaration in output.finditer(match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            pins[match.group(1)] = names
    return pins


class Tokens:
    def __init__(self, text):
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' near token {self.position}")
        self.position += 1
        return token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    count = int(width) if width else len(bits)
    bits = bits.rjust(count, "0")[-count:]
    return [f"'{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_range(tokens):
    tokens.take("[")
    high = int(tokens.take())
    tokens.take(":")
    low = int(tokens.take())
    tokens.take("]")
    return high, low


def parse_expression(tokens, module):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            if tokens.take() == "}":
                return bits
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(token)
    name = name_of(token)
    if tokens.peek() == "[":
        tokens.take("[")
        high = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            low = int(tokens.take())
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def parse_netlist(path):
    with open(path) as handle:
        tokens = Tokens(handle.read())
    modules = {}
    while tokens.peek() is not None:
        token = tokens.take()
        if token != "module":
            continue
        module = Module(name_of(tokens.take()))
        modules[module.name] = module
        while tokens.take() != ";":
            pass
        while True:
            token = tokens.take()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                if tokens.peek() in ("wire", "reg", "logic"):
                    tokens.take()
                span = parse_range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = name_of(tokens.take())
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if tokens.take() == ";":
                        break
            elif token == "assign":
                left = parse_expression(tokens, module)
                tokens.take("=")
                right = parse_expression(tokens, module)
                tokens.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns += zip(left, right)
            else:
                cell = name_of(token)
                if tokens.peek() == "#":
                    raise NetlistError(f"parameterized instance of {cell} is not expected in a flat netlist")
                instance = name_of(tokens.take())
                tokens.take("(")
                pins = {}
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take()
                    tokens.take("(")
                    pins[pin] = [] if tokens.peek() == ")" else parse_expression(tokens, module)
                    tokens.take(")")
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances.append((cell, instance, pins))
    return modules


class Design:
    def __init__(self, module, pins):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.cells = []
        self.names = []
        self.pins = []
        self.loads = {}
        self.drivers = {}
        unknown = set()
        for cell, name, connections in module.instances:
            index = len(self.cells)
            self.cells.append(cell)
            self.names.append(name)
            single = {}
            if cell not in pins:
                unknown.add(cell)
            outputs = pins.get(cell, set())
            for pin, bits in connections.items():
                nets = [self.find(bit) for bit in bits]
                if len(nets) == 1:
                    single[pin] = nets[0]
                for net in nets:
                    if pin in outputs:
                        self.drivers.setdefault(net, []).append((index, pin))
                    else:
                        self.loads.setdefault(net, []).append((index, pin))
            self.pins.append(single)
        if unknown:
            raise NetlistError("no kit model for cells " + ", ".join(sorted(unknown)))
        self.port_of = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Keep a constant as the root, so that a tied net reads as tied
            if left.startswith("'"):
                left, right = right, left
            self.alias[left] = right

    def names_of(self, net):
        return [name for name in self.alias if self.find(name) == net] + [net]

    def input_port(self, net):
        for bit, direction in self.port_of.get(net, []):
            if direction == "input":
                return bit
        return None

    def output_ports(self, net):
        return [bit for bit, direction in self.port_of.get(net, []) if direction == "output"]


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_sequential(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


def buffer_kind(cell):
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return 0
    if cell.startswith("sg13g2_inv_"):
        return 1
    return None


def buffer_output(design, index):
    pins = design.pins[index]
    return pins.get("X", pins.get("Y"))


def scan_loads(design, start, parity):
    found = []
    shorted = []
    stack = [(start, parity)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(design.drivers.get(net, [])) > 1:
            shorted.append(net)
        for bit in design.output_ports(net):
            if bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
        for index, pin in design.loads.get(net, []):
            cell = design.cells[index]
            if pin == "SCD" and is_scan_flop(cell):
                found.append(("flop", index, inverted))
            elif pin == "A" and buffer_kind(cell) is not None:
                following = buffer_output(design, index)
                if following is not None:
                    stack.append((following, inverted ^ buffer_kind(cell)))
    return found, shorted


def trace_back(design, net, through_gates, memo):
    path = []
    result = None
    while result is None:
        if net is None:
            result = "an open pin"
            break
        if net in memo:
            result = memo[net]
            break
        path.append(net)
        port = design.input_port(net)
        if port is not None:
            result = port
            break
        if net.startswith("'"):
            result = "constant " + net[1:]
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            result = "no driver" if not drivers else "several drivers"
            break
        index, pin = drivers[0]
        cell = design.cells[index]
        if buffer_kind(cell) is not None:
            net = design.pins[index].get("A")
        elif through_gates and re.match(r"sg13g2_s?lgcp", cell) and pin == "GCLK":
            net = design.pins[index].get("CLK")
        else:
            result = f"{cell} {design.names[index]}"
            break
    for visited in path:
        memo[visited] = result
    return result


def trace(design):
    problems = []
    clock_memo = {}
    enable_memo = {}
    on_chain = {}
    chains = []
    for chain in range(CHAINS):
        start = design.find(f"scan_in[{chain}]")
        members = []
        inverted = 0
        end = None
        net = start
        while True:
            loads, shorted = scan_loads(design, net, inverted)
            for short in shorted:
                drivers = ", ".join(f"{design.names[index]}/{pin}" for index, pin in design.drivers[short])
                names = " = ".join(sorted(design.names_of(short)))
                problems.append(f"chain {chain}: net {names} after {len(members)} flops has several drivers ({drivers})")
            if len(loads) == 0:
                last = design.names[members[-1]] if members else f"scan_in[{chain}]"
                problems.append(f"chain {chain} stops after {len(members)} flops at {last}, which feeds no scan input")
                break
            if len(loads) > 1:
                problems.append(f"chain {chain} forks after {len(members)} flops into {len(loads)} scan inputs")
                break
            kind, target, inverted = loads[0]
            if kind == "port":
                end = target
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} from scan_in[{chain}] ends on {target}")
                if not members:
                    problems.append(f"chain {chain} holds no flops")
                break
            if target in on_chain:
                problems.append(f"chain {chain} runs into {design.names[target]}, already on chain {on_chain[target]}")
                break
            on_chain[target] = chain
            members.append(target)
            pins = design.pins[target]
            net = pins.get("Q")
            if net is None:
                problems.append(f"chain {chain} stops at {design.names[target]}, whose Q is open")
                break
        domains = {}
        enables = {}
        for index in members:
            clock = trace_back(design, design.pins[index].get("CLK"), True, clock_memo)
            domains.setdefault(clock, []).append(index)
            enable = trace_back(design, design.pins[index].get("SCE"), False, enable_memo)
            if enable != "scan_en":
                enables.setdefault(enable, []).append(index)
        for enable, flops in sorted(enables.items()):
            example = design.names[flops[0]]
            problems.append(f"chain {chain}: scan enable of {len(flops)} flops comes from {enable} (for example {example})")
        if len(domains) > 1:
            counts = ", ".join(f"{len(flops)} on {clock}" for clock, flops in sorted(domains.items()))
            problems.append(f"chain {chain} mixes clock domains: {counts}")
        for clock in domains:
            if clock not in ("core_clk", "net_clk", "vid_clk"):
                example = design.names[domains[clock][0]]
                problems.append(f"chain {chain}: {len(domains[clock])} flops clocked from {clock} (for example {example})")
        chains.append({
            "chain": chain,
            "flops": members,
            "inverted": inverted,
            "end": end,
            "domains": sorted(domains),
        })

    # Every flop must be a scan flop on exactly one chain
    sequential = [index for index, cell in enumerate(design.cells) if is_sequential(cell)]
    plain = [index for index in sequential if not is_scan_flop(design.cells[index])]
    missing = [index for index in sequential if is_scan_flop(design.cells[index]) and index not in on_chain]
    if plain:
        problems.append(f"{len(plain)} sequential cells are not scan flops (for example {design.names[plain[0]]})")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain (for example {design.names[missing[0]]})")
    return chains, len(sequential), problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fsync")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs to this file")
    parser.add_argument("--report", help="write every chain's flops in scan order to this file")
    arguments = parser.parse_args()

    try:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        models = [
            os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
            os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        ]
        pins = output_pins(models)

        started = time.time()
        progress(f"reading {arguments.netlist}")
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} not found")
        design = Design(modules[arguments.top], pins)
        progress(f"{len(design.cells)} cells read in {time.time() - started:.1f} s")
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in design.module.directions:
                raise NetlistError(f"port {port} not found")

        chains, sequential, problems = trace(design)
    except Exception as error:
        print(f"scan_chains: FAIL cannot trace: {type(error).__name__}: {error}")
        return 2

    # Report each chain and hand its length to the testbench
    for entry in chains:
        flops = entry["flops"]
        domains = "/".join(entry["domains"]) or "none"
        polarity = ", inverted" if entry["inverted"] else ""
        end = entry["end"] or "no scan output"
        progress(f"chain {entry['chain']}: {len(flops)} flops on {domains}, scan_in[{entry['chain']}] to {end}{polarity}")
    progress(f"{sum(len(entry['flops']) for entry in chains)} of {sequential} flops on chains")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for entry in chains:
                handle.write(f"+chain_length_{entry['chain']}={len(entry['flops'])}\n")
                handle.write(f"+chain_inverted_{entry['chain']}={entry['inverted']}\n")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for entry in chains:
                for position, index in enumerate(entry["flops"]):
                    handle.write(f"{entry['chain']} {position} {design.cells[index]} {design.names[index]}\n")

    for problem in problems:
        progress(problem)
    if problems:
        count = f"{len(problems)} problems" if len(problems) > 1 else "1 problem"
        print(f"scan_chains: FAIL {count}, first: {problems[0]}")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
