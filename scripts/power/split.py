#!/usr/bin/env python3
"""Power split by unit and clock branch"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

from default_groups import read_debug

NAME = "power_split"

# Units by instance prefix, as flow/floorplan.tcl counts them
UNITS = {
    "u_ingress": "fsync_ingress",
    "u_parser": "fsync_parser",
    "u_config": "fsync_config",
    "u_aligner": "fsync_aligner",
    "u_scheduler": "fsync_scheduler",
    "u_frame_pointers": "fsync_frame_pointers",
    "u_dpll": "fsync_dpll",
    "u_unpacker": "fsync_unpacker",
    "u_video_out": "fsync_video_out",
    "u_mbist": "fsync_mbist",
}
TOP = "fsync top and wrappers"
FILL = "filler and decap"
COLLAR = re.compile(r"^u_(ingress|staging|readahead)_ram\[\d\]\.u_collar\.")
PREFIX = re.compile(r"^(u_[a-z_]+)\.")

# Cells that the flow adds after synthesis
FLOW_CELL = re.compile(
    r"^(clkbuf_|clkload|delaybuf_|place\d|fanout\d|hold\d|wire\d|input\d|output\d|rebuffer\d|split\d|"
    r"eco_drive_|load_slew\d|max_length\d|ANTENNA_|fsync_\d|FILLER_|TAP_|PHY_)")
CLOCKS = ("core_clk", "net_clk", "vid_clk")
BRANCHES = ("clock tree, ungated", "clock tree, behind gates", "flip-flops, ungated clock",
            "flip-flops, gated clock", "other logic", "filler and decap")


def fail(reason):
    print(f"{NAME}: FAIL {reason}")
    sys.exit(1)


def read_liberty(path):
    """Pin directions, clock pins and the kind of every cell"""
    cells = {}
    depth = 0
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if depth == 1 and (match := re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)):
                cell = cells.setdefault(match[1], {"outputs": set(), "inputs": set(), "clocks": set(),
                                                    "kind": "logic"})
            elif cell and depth == 2 and (match := re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)):
                pin = match[1]
            elif cell and depth == 2 and re.match(r"(ff|latch)\s*\(", text):
                cell["kind"] = "sequential"
            elif cell and depth == 2 and text.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "clock_gate"
            elif cell and pin and depth == 3 and (match := re.match(r'direction\s*:\s*"?(\w+)"?', text)):
                if match[1] == "output":
                    cell["outputs"].add(pin)
                elif match[1] == "input":
                    cell["inputs"].add(pin)
            elif cell and pin and depth == 3 and re.match(r'clock\s*:\s*"?true"?', text):
                cell["clocks"].add(pin)
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_netlist(path):
    """Instances with their pin connections, and the net aliases of the assigns"""
    text = open(path).read()
    name = r"(\\\S+\s|[\w$\[\].]+)"
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = match[1], match[2].strip().lstrip("\\"), match[3]
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*" + name + r"?\s*\)", body):
            if pin[2]:
                pins[pin[1]] = pin[2].strip().lstrip("\\")
        instances[instance] = (cell, pins)
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+" + name + r"\s*=\s*" + name + r"\s*;", text, re.M):
        aliases[match[1].strip().lstrip("\\")] = match[2].strip().lstrip("\\")
    if not instances:
        fail(f"no instances in {path}")
    return instances, aliases


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = sum(float(value) for value in fields[2:5])
            except (ValueError, IndexError):
                fail(f"{path}:{number} does not parse: {line.strip()}")
    if not power:
        fail(f"no instances in {path}")
    return power


def rtl_unit(instance):
    if COLLAR.match(instance):
        return "fsync_mbist"
    match = PREFIX.match(instance)
    if match and match[1] in UNITS:
        return UNITS[match[1]]
    return TOP


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("idle")
    parser.add_argument("workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle-debug", help="power debug log of the idle run")
    parser.add_argument("--workload-debug", help="power debug log of the workload run")
    args = parser.parse_args()

    print(f"{NAME}: reading {args.liberty}, {args.netlist} and the instance power tables")
    library = read_liberty(args.liberty)
    instances, aliases = read_netlist(args.netlist)
    idle = read_power(args.idle)
    workload = read_power(args.workload)

    # Connect the nets
    def net_of(net):
        while net in aliases:
            net = aliases[net]
        return net

    loads = defaultdict(list)
    driver = {}
    kinds = {}
    for instance, (cell, pins) in instances.items():
        if cell.startswith("RM_IHPSG13_"):
            kinds[instance] = "sram"
            for pin, net in pins.items():
                if "DOUT" in pin:
                    driver[net_of(net)] = instance
                else:
                    loads[net_of(net)].append((instance, pin))
            continue
        if cell not in library:
            fail(f"{instance} is a {cell}, which the Liberty does not hold")
        model = library[cell]
        kinds[instance] = model["kind"]
        for pin, net in pins.items():
            if pin in model["outputs"]:
                driver[net_of(net)] = instance
            elif pin in model["inputs"]:
                loads[net_of(net)].append((instance, pin))
    missing = set(idle) ^ set(instance for instance, kind in kinds.items() if kind != "sram")
    if missing:
        fail(f"{len(missing)} instances differ between the netlist and the power tables, such as "
             f"{sorted(missing)[0]}")

    # Trace each clock from its port through buffers, inverters and gates to the clock pins
    domain = {}
    gated = {}
    branch_cells = set()
    for clock in CLOCKS:
        if not loads.get(clock):
            fail(f"the port {clock} drives nothing")
        queue = deque([(clock, False)])
        seen = {clock}
        while queue:
            net, behind_gate = queue.popleft()
            for instance, pin in loads.get(net, ()):
                kind = kinds[instance]
                if kind == "sram":
                    continue
                model = library[instances[instance][0]]
                if kind == "sequential" or (kind == "clock_gate" and pin not in model["clocks"]):
                    if pin in model["clocks"]:
                        domain.setdefault(instance, set()).add(clock)
                        gated[instance] = gated.get(instance, False) or behind_gate
                    continue
                branch_cells.add(instance)
                domain.setdefault(instance, set()).add(clock)
                gated[instance] = gated.get(instance, False) or behind_gate
                for out in model["outputs"]:
                    out_net = instances[instance][1].get(out)
                    if out_net and net_of(out_net) not in seen:
                        seen.add(net_of(out_net))
                        queue.append((net_of(out_net), behind_gate or kind == "clock_gate"))

    # Give each flow cell the unit of its logic
    # A tree cell shares out over the flip-flops below it. Any other cell takes its driver's unit, or its first
    # load's when a port drives it.
    def upstream(instance, depth=0):
        cell, pins = instances[instance]
        if not FLOW_CELL.match(instance):
            return rtl_unit(instance)
        if depth > 50:
            return TOP
        for pin in sorted(library[cell]["inputs"]):
            source = driver.get(net_of(pins.get(pin, "")))
            if source:
                return upstream(source, depth + 1)
        for out in sorted(library[cell]["outputs"]):
            for load, _ in loads.get(net_of(pins.get(out, "")), ()):
                if not FLOW_CELL.match(load):
                    return rtl_unit(load)
        return TOP

    sinks_below = {}

    def sinks(instance):
        if instance in sinks_below:
            return sinks_below[instance]
        sinks_below[instance] = Counter()
        count = Counter()
        cell, pins = instances[instance]
        for out in library[cell]["outputs"]:
            for load, pin in loads.get(net_of(pins.get(out, "")), ()):
                if load in branch_cells:
                    count.update(sinks(load))
                elif kinds[load] in ("sequential", "clock_gate") and pin in library[instances[load][0]]["clocks"]:
                    count[rtl_unit(load) if not FLOW_CELL.match(load) else upstream(load)] += 1
        sinks_below[instance] = count
        return count

    sys.setrecursionlimit(100000)
    shares = {}
    for instance, kind in kinds.items():
        if kind == "sram":
            continue
        cell = instances[instance][0]
        if instance in branch_cells and FLOW_CELL.match(instance):
            count = sinks(instance)
            total = sum(count.values())
            shares[instance] = {unit: number / total for unit, number in count.items()} if total else {TOP: 1.0}
        elif cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            shares[instance] = {FILL: 1.0}
        else:
            shares[instance] = {upstream(instance): 1.0}

    # Sum by unit and by clock branch
    def branch(instance):
        if shares[instance] == {FILL: 1.0}:
            return BRANCHES[5]
        if instance in branch_cells:
            return BRANCHES[1] if gated[instance] else BRANCHES[0]
        if kinds[instance] in ("sequential", "clock_gate") and instance in domain:
            return BRANCHES[3] if gated[instance] else BRANCHES[2]
        return BRANCHES[4]

    by_unit = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    ungated_flops = Counter()
    by_branch = defaultdict(lambda: [0.0, 0.0, 0])
    for instance, kind in kinds.items():
        if kind == "sram":
            continue
        name = branch(instance)
        column = 0 if name.startswith("clock tree") else 1 if name.startswith("flip-flops") else 2
        for unit, share in shares[instance].items():
            by_unit[unit][column] += share * idle[instance]
            by_unit[unit][3] += share * workload[instance]
        if name == BRANCHES[2]:
            ungated_flops[next(iter(shares[instance]))] += 1
        clocks = "+".join(sorted(domain[instance])) if instance in domain and name in BRANCHES[:4] else "-"
        row = by_branch[(clocks, name)]
        row[0] += idle[instance]
        row[1] += workload[instance]
        row[2] += 1

    idle_total = sum(idle.values())
    workload_total = sum(workload.values())
    lines = [f"Standard-cell power in mW, SRAMs left out; idle {1e3 * idle_total:.3f}, workload "
             f"{1e3 * workload_total:.3f}, idle {100 * idle_total / workload_total:.1f}% of the workload", "",
             "By unit (flow cells by their driver's unit, clock tree cells shared over the flip-flops they clock)",
             f"{'unit':<24} {'ungated ff':>10} {'idle tree':>10} {'idle flops':>10} {'idle other':>10} {'idle':>9}"
             f" {'workload':>9} {'idle/wkld':>9}"]
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit][:3])):
        tree, flops, other, work = (1e3 * value for value in by_unit[unit])
        ratio = f"{100 * (tree + flops + other) / work:.1f}%" if work > 0 else "-"
        lines.append(f"{unit:<24} {ungated_flops[unit]:>10} {tree:>10.3f} {flops:>10.3f} {other:>10.3f}"
                     f" {tree + flops + other:>9.3f} {work:>9.3f} {ratio:>9}")
    sums = [sum(row[column] for row in by_unit.values()) * 1e3 for column in range(4)]
    lines.append(f"{'total':<24} {sum(ungated_flops.values()):>10} {sums[0]:>10.3f} {sums[1]:>10.3f} {sums[2]:>10.3f}"
                 f" {sum(sums[:3]):>9.3f} {sums[3]:>9.3f} {100 * sum(sums[:3]) / sums[3]:>8.1f}%")
    lines += ["", "By clock branch (the clock that reaches the cell's clock pin, through gates or not)",
              f"{'clock':<18} {'branch':<28} {'cells':>7} {'idle':>9} {'workload':>9} {'idle/wkld':>9}"]
    for clocks, name in sorted(by_branch, key=lambda key: (key[0] == "-", key[0], BRANCHES.index(key[1]))):
        idle_power, work, count = by_branch[(clocks, name)]
        ratio = f"{100 * idle_power / work:.1f}%" if work > 0 else "-"
        lines.append(f"{clocks:<18} {name:<28} {count:>7} {1e3 * idle_power:>9.3f} {1e3 * work:>9.3f} {ratio:>9}")
    branch_sums = [sum(row[column] for row in by_branch.values()) for column in range(3)]
    lines.append(f"{'total':<18} {'':<28} {branch_sums[2]:>7} {1e3 * branch_sums[0]:>9.3f}"
                 f" {1e3 * branch_sums[1]:>9.3f} {100 * branch_sums[0] / branch_sums[1]:>8.1f}%")

    # Check that both tables add up to the instance sums
    for figure, reference in ((sum(sums[:3]) / 1e3, idle_total), (sums[3] / 1e3, workload_total),
                              (branch_sums[0], idle_total), (branch_sums[1], workload_total)):
        if abs(figure - reference) > 1e-6 * reference:
            fail(f"a table sums to {1e3 * figure:.6f} mW against {1e3 * reference:.6f} mW")
    for clock in CLOCKS:
        if not any(clocks == clock for clocks, _ in by_branch):
            fail(f"no cell found on {clock}")

    # Show what OpenSTA counts twice
    # An input pin's unconditioned internal power group, which in the kit's cells stands for the states that no
    # when group names, is added at full weight beside the when group that holds.
    if args.idle_debug and args.workload_debug:
        idle_extra, _, _ = read_debug(args.idle_debug)
        workload_extra, _, _ = read_debug(args.workload_debug)
        for extra in (idle_extra, workload_extra):
            unknown = set(extra) - set(idle)
            if unknown:
                fail(f"{len(unknown)} instances of a debug log are not in the tables, such as {sorted(unknown)[0]}")
        twice = defaultdict(lambda: [0.0, 0.0])
        for instance in idle:
            name = branch(instance)
            clocks = "+".join(sorted(domain[instance])) if instance in domain and name in BRANCHES[:4] else "-"
            twice[(clocks, name)][0] += idle_extra.get(instance, 0.0)
            twice[(clocks, name)][1] += workload_extra.get(instance, 0.0)
        lines += ["", "Counted twice by OpenSTA: unconditioned input pin groups in states that a when group covers",
                  f"{'clock':<18} {'branch':<28} {'idle':>9} {'workload':>9}"]
        for key in sorted(twice, key=lambda key: (key[0] == "-", key[0], BRANCHES.index(key[1]))):
            if twice[key][0] + twice[key][1] >= 5e-7:
                lines.append(f"{key[0]:<18} {key[1]:<28} {1e3 * twice[key][0]:>9.3f} {1e3 * twice[key][1]:>9.3f}")
        idle_twice = sum(idle_extra.values())
        workload_twice = sum(workload_extra.values())
        lines.append(f"{'total':<18} {'':<28} {1e3 * idle_twice:>9.3f} {1e3 * workload_twice:>9.3f}")
        lines.append(f"Counted once: idle {1e3 * (idle_total - idle_twice):.3f}, workload "
                     f"{1e3 * (workload_total - workload_twice):.3f}, idle "
                     f"{100 * (idle_total - idle_twice) / (workload_total - workload_twice):.1f}% of the workload")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{NAME}: written to {args.out}")


if __name__ == "__main__":
    main()
