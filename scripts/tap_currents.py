#!/usr/bin/env python3
"""Supply tap currents"""

import argparse
import csv
import re
import sys
from pathlib import Path

NAME = "TAP_CURRENTS"
RAILS = ("VDD", "VSS")
TAP_LAYER = "TopMetal1"
SCALE = 1.25
TOLERANCE = 0.02


def fail(text):
    print(f"{NAME}: FAIL {text}")
    sys.exit(1)


# Read the tap landings that the solver fed, in database units
def read_sources(script):
    match = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.MULTILINE)
    if not match:
        fail("no source list in the solver's script")
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1))
    if not boxes:
        fail("an empty source list in the solver's script")
    return [(layer, *map(int, box)) for layer, *box in boxes]


# Read the rail's total power from the solver's report, and the supply voltage from its script
# The ground rail's report gives 0 V as its supply, so its current is the power over the supply's voltage too.
def read_report(log, script):
    power = re.search(r"^Total power\s*:\s*(\S+) W", log, re.MULTILINE)
    volts = re.search(r'^set ::so::volts "([^"]+)"', script, re.MULTILINE)
    if not power or not volts or float(volts.group(1)) <= 0:
        fail("no total power in the solver's report, or no supply voltage in its script")
    return float(power.group(1)), float(volts.group(1))


# Sum the current of every grid segment that leaves each landing
def tap_currents(path, sources, unit):
    inside = []
    for layer, x0, y0, x1, y1 in sources:
        inside.append((layer, x0 / unit, y0 / unit, x1 / unit, y1 / unit))

    def landing(layer, x, y):
        for index, (tap_layer, x0, y0, x1, y1) in enumerate(inside):
            if layer == tap_layer and x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    totals = [0.0] * len(sources)
    segments = [0] * len(sources)
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1].strip() != "Current":
            fail(f"{path} does not start with the solver's header")
        for row in reader:
            if len(row) != 7:
                fail(f"{path} line {reader.line_num} has {len(row)} fields")
            try:
                first = landing(row[0], float(row[1]), float(row[2]))
                second = landing(row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                fail(f"{path} line {reader.line_num} is not a segment: {','.join(row)}")
            rows += 1
            if (first is None) == (second is None):
                continue
            index = first if first is not None else second
            totals[index] += current
            segments[index] += 1
    if rows == 0:
        fail(f"{path} has no segment")
    return totals, segments


def main():
    parser = argparse.ArgumentParser(description="Current through each supply tap, from signoff's IR analysis")
    parser.add_argument("run", help="a signoff run folder with ir/VDD.* and ir/VSS.*")
    parser.add_argument("--out", help="folder for tap_currents.txt")
    parser.add_argument("--unit", type=int, default=1000, help="database units per micron")
    args = parser.parse_args()

    lines = []
    failed = False
    for rail in RAILS:
        ir = Path(args.run) / "ir"
        files = [ir / f"{rail}.tcl", ir / f"{rail}.log", ir / f"{rail}.current.csv"]
        for file in files:
            if not file.is_file():
                fail(f"no {file}")
        print(f"{NAME}: reading {files[2]}")
        script = files[0].read_text()
        sources = read_sources(script)
        power, volts = read_report(files[1].read_text(), script)
        totals, segments = tap_currents(files[2], sources, args.unit)
        rail_current = power / volts
        summed = sum(totals)
        for (layer, x0, y0, x1, y1), current, count in zip(sources, totals, segments):
            if count == 0:
                failed = True
            x = (x0 + x1) / 2 / args.unit
            y = (y0 + y1) / 2 / args.unit
            lines.append(f"{rail} tap at ({x:.2f}, {y:.2f}) um on {layer}: {current * 1e3:.2f} mA at the virus power, "
                         f"{current * SCALE * 1e3:.2f} mA at {SCALE} times, {count} segments")
        share = summed / rail_current if rail_current > 0 else 0.0
        status = "ok" if abs(share - 1.0) <= TOLERANCE else "off"
        if status != "ok":
            failed = True
        lines.append(f"{rail} taps sum to {summed * 1e3:.2f} mA against {rail_current * 1e3:.2f} mA "
                     f"({power * 1e3:.1f} mW at {volts:.2f} V), {share * 100:.1f}%, {status}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        (Path(args.out) / "tap_currents.txt").write_text(text)
    if failed:
        fail(f"a tap without segments, or taps that do not sum to the rail's current within {TOLERANCE * 100:.0f}%")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
