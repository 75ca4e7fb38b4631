#!/usr/bin/env python3
# Hand-off view checks on text

import fnmatch
import hashlib
import math
import re
import sys


def report(ok, text):
    print(("ok    " if ok else "error ") + text)


def read_layout(path):
    layout = {"pins": {}, "cells": {}, "cuts": {}, "nets": set()}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "outline":
                layout["outline"] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "pin":
                layout["pins"].setdefault(fields[1], set()).add(
                    (fields[2],) + tuple(round(float(value), 4) for value in fields[3:7]))
            elif fields[0] == "net":
                layout["nets"].add(fields[1].replace("\\", ""))
    return layout


def read_ports(path):
    ports = {}
    with open(path) as source:
        for line in source:
            name, direction = line.split()
            ports[name] = direction
    return ports


def routing_layers(tech_lef, top):
    layers = []
    with open(tech_lef) as source:
        name = None
        for line in source:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                name = match.group(1)
            elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
                layers.append(name)
                if name == top:
                    break
    return layers


# Abstract against the layout record and the netlist
def check_lef(lef_path, layout_path, ports_path, tech_lef, interface_path, floorplan_path, netlist_path):
    layout = read_layout(layout_path)
    netlist = read_ports(ports_path)
    pins = {}
    obstructions = []
    size = None
    pin = None
    section = None
    layer = None
    with open(lef_path) as source:
        for line in source:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = {"name": fields[1], "shapes": set(), "ports": 0, "antenna": {}}
                pins[fields[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and section == "pin" and len(fields) > 1 and fields[1] == pin["name"]:
                section = None
            elif keyword == "END" and section == "obs" and len(fields) == 1:
                section = None
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT" and section == "pin":
                pin["shapes"].add((layer,) + tuple(round(float(value), 4) for value in fields[1:5]))
            elif keyword == "RECT" and section == "obs":
                obstructions.append((layer,) + tuple(float(value) for value in fields[1:5]))
            elif section == "pin" and keyword == "PORT":
                pin["ports"] += 1
            elif section == "pin" and keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = fields[1]
            elif section == "pin" and keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pin["antenna"][keyword] = pin["antenna"].get(keyword, 0.0) + float(fields[1])

    x0, y0, x1, y1 = layout["outline"]
    if size is None or abs(size[0] - (x1 - x0)) > 1e-3 or abs(size[1] - (y1 - y0)) > 1e-3:
        report(False, f"abstract size {size} is not the layout outline {x1 - x0:g} x {y1 - y0:g} um")
    else:
        report(True, f"abstract is {size[0]:g} x {size[1]:g} um like the layout")

    # Signal pin names, directions, shapes and edges
    signals = {name: pin for name, pin in pins.items() if pin.get("use") not in ("POWER", "GROUND")}
    lef_ports = {name: pin.get("direction", "").lower() for name, pin in signals.items()}
    missing = sorted(set(netlist) - set(lef_ports))
    extra = sorted(set(lef_ports) - set(netlist))
    turned = sorted(name for name in set(netlist) & set(lef_ports) if netlist[name] != lef_ports[name])
    if missing or extra or turned:
        report(False, f"abstract signal pins differ from the netlist: {len(missing)} missing {missing[:3]}, "
                      f"{len(extra)} extra {extra[:3]}, {len(turned)} of another direction {turned[:3]}")
    else:
        report(True, f"abstract has the netlist's {len(netlist)} signal pins with their directions")
    moved = sorted(name for name, pin in pins.items() if pin["shapes"] != layout["pins"].get(name, set()))
    unknown = sorted(set(layout["pins"]) - set(pins))
    if moved or unknown:
        report(False, f"{len(moved) + len(unknown)} abstract pins differ from the layout's shapes, "
                      f"for example {(moved + unknown)[:3]}")
    else:
        report(True, f"every abstract pin has exactly the layout's shapes and layers ({len(pins)} pins)")
    # Each signal pin on the edge that the interface specification gives its port, on a layer of that edge
    interface = list_tables(interface_path)
    wanted_edge = {}
    for edge in ("North", "West", "East", "South"):
        rows = interface.get(f"{edge} edge")
        if not rows:
            continue
        columns = [number for number, name in enumerate(rows[0]) if name in ("Port", "Signals")]
        for row in rows[1:]:
            for column in columns:
                for name in re.findall(r"``([^`]+)``", row[column]):
                    wanted_edge.setdefault(name.split("[")[0], set()).add(edge.lower())
    wanted_layers = {}
    for row in list_tables(floorplan_path).get("Pins", [[]])[1:]:
        wanted_layers.setdefault(row[0].lower(), set()).update(re.findall(r"Metal\d|TopMetal\d", row[3]))
    if not wanted_edge or not wanted_layers:
        report(False, f"no edge tables in {interface_path} or no Pins table in {floorplan_path}")
    counts = {}
    misplaced = []
    for name, pin in signals.items():
        for shape in pin["shapes"]:
            side = ("west" if shape[1] <= x0 + 1e-3 else "east" if shape[3] >= x1 - 1e-3 else
                    "south" if shape[2] <= y0 + 1e-3 else "north" if shape[4] >= y1 - 1e-3 else "inside")
            edges = wanted_edge.get(name.split("[")[0], set())
            if side not in edges or shape[0] not in wanted_layers.get(side, set()):
                misplaced.append(f"{name} {side} on {shape[0]}, listed {'/'.join(sorted(edges)) or 'nowhere'}")
            else:
                counts[side] = counts.get(side, 0) + 1
    if misplaced or not signals:
        report(False, f"{len(misplaced)} signal pin shapes off their edge or layer, for example {misplaced[:3]}")
    else:
        report(True, "every signal pin on its edge and layers: " +
               ", ".join(f"{side} {count} on {'/'.join(sorted(wanted_layers[side]))}" for side, count in sorted(counts.items())))

    # Supply pins, six landings of each rail on TopMetal1 and nothing else
    supplies = {name: pin for name, pin in pins.items() if pin.get("use") in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        if pin is None or pin.get("use") != use:
            report(False, f"abstract has no {name} pin of use {use}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["ports"] != 6 or len(pin["shapes"]) != 6 or layers != {"TopMetal1"}:
            report(False, f"{name} has {pin['ports']} ports of {len(pin['shapes'])} shapes on {sorted(layers)}, "
                          "where six landings on TopMetal1 are expected")
        else:
            report(True, f"{name} is a {use} pin on six landings on TopMetal1")
    if set(supplies) != {"VDD", "VSS"}:
        report(False, f"abstract has the supply pins {sorted(supplies)}, where VDD and VSS alone are expected")

    # Antenna areas on every signal pin, where a gate area of 0 is allowed only on an input that the netlist leaves open
    with open(netlist_path) as source:
        connected = {name.strip().replace("\\", "") for name in re.findall(r"\.\S+\s*\(([^()]*)\)", source.read())}
    bare = sorted(name for name, pin in signals.items()
                  if pin.get("direction") != "OUTPUT" and "ANTENNAGATEAREA" not in pin["antenna"])
    undriven = sorted(name for name, pin in signals.items()
                      if pin.get("direction") != "INPUT" and not pin["antenna"].get("ANTENNADIFFAREA", 0) > 0)
    open_inputs = sorted(name for name, pin in signals.items()
                         if pin["antenna"].get("ANTENNAGATEAREA") == 0 and not pin["antenna"].get("ANTENNADIFFAREA", 0) > 0)
    hidden = [name for name in open_inputs if name in connected]
    if bare or undriven or hidden:
        report(False, f"{len(bare)} inputs carry no gate area {bare[:3]}, {len(undriven)} outputs no diffusion area "
                      f"{undriven[:3]}, {len(hidden)} connected inputs a gate area of 0 {hidden[:3]}")
    else:
        report(True, f"every signal pin carries antenna areas, {len(open_inputs)} open inputs with a gate area of 0")

    # Obstructions on every routing layer up to TopMetal1, none above, and no pin buried
    # A layer may be open only within 2 um of its pins, where the chip's router lands.
    layers = routing_layers(tech_lef, "TopMetal1")
    area = (x1 - x0) * (y1 - y0)
    covered = {}
    for shape in obstructions:
        covered[shape[0]] = covered.get(shape[0], 0.0) + (shape[3] - shape[1]) * (shape[4] - shape[2])
    for layer in layers:
        landing = sum((shape[3] - shape[1] + 4) * (shape[4] - shape[2] + 4)
                      for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer)
        open_area = area - covered.get(layer, 0.0)
        report(layer in covered and open_area <= landing,
               f"{layer} blocked over {100 * covered.get(layer, 0.0) / area:.2f}% of the block, "
               f"open {open_area:.1f} um2 where its pins allow {landing:.1f}")
    above = sorted(set(covered) - set(layers))
    chip_layer = sorted(name for name, pin in pins.items() if any(shape[0] == "TopMetal2" for shape in pin["shapes"]))
    if above or chip_layer:
        report(False, f"abstract blocks {above} or has pins {chip_layer[:3]} above TopMetal1, on the chip's layers")
    else:
        report(True, "nothing in the abstract above TopMetal1")
    buried = []
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            for block in obstructions:
                if block[0] == shape[0] and min(shape[3], block[3]) > max(shape[1], block[1]) \
                        and min(shape[4], block[4]) > max(shape[2], block[2]):
                    buried.append(name)
                    break
    if buried:
        report(False, f"{len(buried)} pin shapes lie under an obstruction of their layer, for example {buried[:3]}")
    else:
        report(True, "no pin shape lies under an obstruction")


# Parasitics of the three corners against each other and the layout record
def check_spef(paths, layout_path, ports_path):
    layout = read_layout(layout_path)
    netlist = read_ports(ports_path)
    units = {}
    bodies = {}
    for corner, path in paths.items():
        names = {}
        nets = set()
        ports = {}
        section = None
        body = hashlib.sha256()
        with open(path) as source:
            for line in source:
                if line.startswith("*DATE"):
                    continue
                fields = line.split()
                if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                    units.setdefault(corner, {})[fields[0][1]] = (float(fields[1]), fields[2])
                    continue
                body.update(line.encode())
                if not fields:
                    continue
                if re.match(r"^\*[A-Z_]+$", fields[0]):
                    section = fields[0]
                if section == "*NAME_MAP" and len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2:
                    port = names.get(fields[0], fields[0]).replace("\\", "")
                    ports[port] = {"I": "input", "O": "output"}.get(fields[1], "inout")
                if fields[0] == "*D_NET":
                    nets.add(names.get(fields[1], fields[1]).replace("\\", ""))
        bodies[corner] = body.hexdigest()
        signal_ports = {name: direction for name, direction in ports.items() if name not in ("VDD", "VSS")}
        if signal_ports != netlist:
            report(False, f"{corner} parasitics have {len(signal_ports)} ports that differ from the netlist's {len(netlist)}")
        else:
            report(True, f"{corner} parasitics have the netlist's {len(netlist)} ports")
        missing = sorted(layout["nets"] - nets)
        if missing:
            report(False, f"{corner} parasitics lack {len(missing)} of the layout's {len(layout['nets'])} "
                          f"connected signal nets, for example {missing[:3]}")
        else:
            report(True, f"{corner} parasitics cover all {len(layout['nets'])} connected signal nets")
    if len(set(bodies.values())) != 1:
        report(False, "the corners' parasitics differ in more than their capacitance unit")
    else:
        report(True, "the corners' parasitics differ only in their capacitance unit")
    try:
        capacitance = {corner: units[corner]["C"] for corner in paths}
        resistance = {corner: units[corner]["R"] for corner in paths}
    except KeyError as missing:
        report(False, f"a parasitics file has no unit line ({missing})")
        return
    scaled = (capacitance["slow"][0] > 1.0 and capacitance["typ"][0] == 1.0 and capacitance["fast"][0] < 1.0
              and len({unit for value, unit in capacitance.values()}) == 1)
    report(scaled, "capacitance units " + ", ".join(f"{corner} {value:g} {unit}"
                                                    for corner, (value, unit) in capacitance.items())
           + ("" if scaled else ", where slow must be above typical's 1 and fast below it"))
    same = len(set(resistance.values())) == 1 and resistance["typ"] == (1.0, "OHM")
    report(same, "resistance unit " + ", ".join(f"{corner} {value:g} {unit}"
                                                for corner, (value, unit) in resistance.items())
           + ("" if same else ", where 1 OHM at every corner is expected"))


# Budgets and case analysis from the specification's tables
def list_tables(spec_path):
    tables = {}
    title = None
    rows = None
    previous = ""
    with open(spec_path) as source:
        for line in source:
            line = line.rstrip("\n")
            if re.match(r"^[~=^-]{3,}$", line) and previous.strip():
                title = previous.strip()
            elif line.startswith(".. list-table::"):
                rows = []
                tables.setdefault(title, rows)
            elif rows is not None and re.match(r"^   \* - ", line):
                rows.append([line[7:].strip()])
            elif rows is not None and re.match(r"^     - ", line):
                rows[-1].append(line[7:].strip())
            elif rows is not None and line and not line.startswith("   "):
                rows = None
            previous = line
    return tables


def port_names(cell, ports):
    names = []
    for pattern in re.findall(r"``([^`]+)``", cell):
        bits = re.match(r"^(\w+)\[(\d+)(?::(\d+))?\]$", pattern)
        if bits:
            high, low = int(bits.group(2)), int(bits.group(3) or bits.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{bits.group(1)}[{bit}]")
        else:
            names.extend(port for port in ports if fnmatch.fnmatchcase(port.split("[")[0], pattern))
    return names


def read_sdc(path):
    with open(path) as source:
        text = re.sub(r"\\\n\s*", " ", source.read())
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def objects(command, kind):
    found = []
    for braced, bare in re.findall(r"\[" + kind + r" (?:\{([^}]*)\}|([^\]\s]+))\]", command):
        found.extend((braced or bare).split())
    return found


def check_sdc(paths, spec_path, ports_path):
    netlist = read_ports(ports_path)
    tables = list_tables(spec_path)
    budgets = tables.get("Port budgets")
    cases = tables.get("Case analysis")
    if not budgets:
        report(False, f"no Port budgets table in {spec_path}")
        return
    header, rows = budgets[0], budgets[1:]
    expected = {}
    for row in rows:
        cells = dict(zip(header, row))
        clock = re.findall(r"``([^`]+)``", cells["Clock"])[0]
        for port in port_names(cells["Ports"], netlist):
            for kind, column in (("input", "Input delay"), ("output", "Output delay")):
                if netlist.get(port) == kind and cells[column] != "none":
                    expected[(port, kind)] = (clock, cells[column])
    for mode, path in paths.items():
        commands = read_sdc(path)
        inside = sorted({word for command in commands
                         for word in re.findall(r"get_pins|get_cells|get_nets|-reference_pin", command)})
        if inside:
            report(False, f"{mode} constraints name objects inside the block ({', '.join(inside)})")
        else:
            report(True, f"{mode} constraints name ports and clocks alone")
        periods = {}
        delays = {}
        case_values = {}
        for command in commands:
            words = command.split()
            if words[0] == "create_clock":
                periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            elif words[0] in ("set_input_delay", "set_output_delay"):
                kind = "input" if words[0] == "set_input_delay" else "output"
                value = float(words[1])
                clock = objects(command, "get_clocks")
                sides = [side for side in ("min", "max") if "-" + side in words] or ["min", "max"]
                for port in objects(command, "get_ports"):
                    for side in sides:
                        delays.setdefault((port, kind), {})[side] = (clock[0] if clock else None, value)
            elif words[0] == "set_case_analysis":
                for port in objects(command, "get_ports"):
                    case_values[port] = words[1]
        if not periods:
            report(False, f"{mode} constraints create no clock")
            continue
        wrong = []
        for key, (clock, budget) in expected.items():
            found = delays.get(key, {})
            share = re.match(r"([0-9.]+)% of the period", budget)
            value = float(share.group(1)) / 100 * periods.get(clock, math.nan) if share else float(budget.split()[0])
            if found.get("max") is None or found["max"][0] != clock or abs(found["max"][1] - value) > 1e-3:
                wrong.append(f"{key[0]} {key[1]} max {found.get('max')} for {clock} {value:g}")
            elif found.get("min") is None or found["min"][0] != clock or found["min"][1] != 0.0:
                wrong.append(f"{key[0]} {key[1]} min {found.get('min')} for {clock} 0")
        unbudgeted = sorted(f"{port} {kind}" for port, kind in delays if (port, kind) not in expected)
        if wrong or unbudgeted or not expected:
            report(False, f"{mode} budgets differ from the specification on {len(wrong)} ports "
                          f"({'; '.join(wrong[:2])}), {len(unbudgeted)} unbudgeted delays {unbudgeted[:3]}")
        else:
            report(True, f"{mode} budgets of all {len(expected)} port directions are the specification's, "
                         f"clocks " + ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items())))
        if not cases:
            report(False, f"no Case analysis table in {spec_path}")
        else:
            row = next((row for row in cases[1:] if row[0] == f"``{mode}``"), None)
            wanted = {re.sub(r"`", "", name): value for name, value in zip(cases[0][1:], row[1:])} if row else None
            if wanted != case_values:
                report(False, f"{mode} case analysis {case_values} differs from the specification's {wanted}")
            else:
                report(True, f"{mode} case analysis is the specification's ({len(wanted)} ports)")


# Model arcs against the block's own
def check_arcs(corner, block_path, model_path, tolerance):
    def read(path):
        arcs = {}
        with open(path) as source:
            for line in source:
                port, clock, direction, setup, hold = line.split()
                arcs[(port, clock)] = (direction, setup, hold)
        return arcs
    block = read(block_path)
    model = read(model_path)
    if set(block) != set(model) or not block:
        report(False, f"{corner} model times {len(model)} port and clock pairs, the block {len(block)}")
        return
    worst = {}
    unmatched = []
    counted = 0
    for key, (direction, *block_slacks) in block.items():
        model_slacks = model[key][1:]
        for check, block_slack, model_slack in zip(("setup", "hold"), block_slacks, model_slacks):
            if "INF" in (block_slack, model_slack):
                if block_slack != model_slack:
                    unmatched.append(f"{key[0]} {check} on {key[1]}")
                continue
            counted += 1
            difference = float(model_slack) - float(block_slack)
            name = f"{direction} {check}"
            if name not in worst or abs(difference) > abs(worst[name][0]):
                worst[name] = (difference, key[0], key[1])
    if unmatched:
        report(False, f"{corner} model and block disagree on whether {len(unmatched)} arcs exist, "
                      f"for example {unmatched[:3]}")
    figures = ", ".join(f"{name} {1000 * difference:+.1f} ps ({port})"
                        for name, (difference, port, clock) in sorted(worst.items()))
    within = all(abs(difference) <= tolerance for difference, port, clock in worst.values()) and counted > 0
    report(within, f"{corner} model against the block on {counted} arcs, worst model minus block slack: "
                   f"{figures or 'none'}; tolerance {1000 * tolerance:g} ps")


# Hold model against setup model, which must match but for shorter clock-to-output delays
def check_min(max_path, min_path, corner):
    with open(max_path) as source:
        late = source.read().splitlines()
    with open(min_path) as source:
        early = source.read().splitlines()
    if len(late) != len(early):
        report(False, f"{corner} hold model has {len(early)} lines, its setup model {len(late)}")
        return
    table = None
    edge = False
    shorter = 0
    strays = []
    for number, (line, other) in enumerate(zip(late, early), 1):
        words = line.split()
        if words[:2] == ["timing_type", ":"]:
            edge = words[2] in ("rising_edge;", "falling_edge;")
        match = re.match(r"\s*(\w+)\(", line)
        if match and match.group(1) not in ("values", "index_1", "index_2"):
            table = match.group(1)
        if line == other:
            continue
        if line.startswith("library (") and other == line.replace(")", "_min)", 1):
            continue
        if edge and table in ("cell_rise", "cell_fall") and line.strip().startswith("values("):
            values = [float(value) for value in re.findall(r"[-0-9.eE+]+", line.strip()[7:])]
            others = [float(value) for value in re.findall(r"[-0-9.eE+]+", other.strip()[7:])]
            if len(values) == len(others) and all(low <= high + 1e-5 for low, high in zip(others, values)):
                shorter += 1
                continue
        strays.append(number)
    if strays:
        report(False, f"{corner} hold model differs from its setup model beyond shorter clock-to-output delays "
                      f"at {len(strays)} lines, first line {strays[0]}")
    else:
        report(True, f"{corner} hold model is its setup model with {shorter} clock-to-output tables shortened")


def main():
    command = sys.argv[1]
    if command == "lef":
        check_lef(*sys.argv[2:9])
    elif command == "spef":
        check_spef(dict(zip(("slow", "typ", "fast"), sys.argv[2:5])), sys.argv[5], sys.argv[6])
    elif command == "sdc":
        check_sdc(dict(zip(("func", "shift", "bist"), sys.argv[2:5])), sys.argv[5], sys.argv[6])
    elif command == "min":
        check_min(sys.argv[2], sys.argv[3], sys.argv[4])
    elif command == "arcs":
        check_arcs(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    else:
        sys.exit(f"handoff_views: unknown check {command}")


main()
