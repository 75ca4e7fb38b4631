#!/usr/bin/env python3
# Antenna check with diodes counted from the layer that joins them

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Run the kit's antenna deck with each diode and driver counted only "
                                 "from the metal layer that joins it to the gate, and judge its markers")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--out", required=True, help="work folder for the deck copy, the log and the report")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
args.out = os.path.abspath(args.out)
args.gds = os.path.abspath(args.gds)
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"antenna_strict: {message}")
    print("antenna_strict: FAIL")
    sys.exit(1)


# Make the strict copy of the deck outside the repository
# The kit's deck exempts a whole net once any diffusion of more than 0.16 um2 joins it on any layer. The copy
# drops that exemption and leaves out a layer's area only when a diffusion is already joined to the gate through
# that layer and the ones below, which is how the wafer sees it as each layer is etched.
if not os.path.isfile(args.gds):
    fail(f"no layout {args.gds}")
decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
source = os.path.join(decks, "antenna.drc")
if not os.path.isfile(source):
    fail(f"no deck {source}")
text = open(source).read()
edits = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]
for old, new in edits:
    if text.count(old) != 1:
        fail(f"the kit's deck has {text.count(old)} copies of \"{old}\", not one, so the strict copy cannot be made")
    text = text.replace(old, new)
text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{decks}'", text, flags=re.M)
if count != 1:
    fail(f"the kit's deck sets script_dir {count} times, not once")
deck = os.path.join(args.out, "antenna_strict.drc")
open(deck, "w").write(text)

# Run the deck
report = os.path.join(args.out, "antenna_strict.lyrdb")
log = os.path.join(args.out, "antenna_strict_klayout.log")
if os.path.exists(report):
    os.remove(report)
print(f"antenna_strict: running the strict deck on {args.gds} ({args.top}) at {args.threads} threads")
start = time.time()
with open(log, "w") as handle:
    status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                              "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                             stdout=handle, stderr=subprocess.STDOUT)
print(f"antenna_strict: deck ran in {time.time() - start:.0f} s, exit status {status}")
if status != 0:
    fail(f"klayout ended with status {status}, see {log}")
if not os.path.isfile(report):
    fail(f"klayout wrote no report, see {log}")
if "Executing rule Ant.i" not in open(log).read():
    fail(f"the deck stopped before its last rule, see {log}")

# Judge each gate by its worst cumulative ratio over the metal rules
# A gate over the limit is marked once for each layer from the first one over, so each is reported once, at
# its worst layer. Metal ratios up to 220 against the limit of 200 stand, as `signoff help closing` allows for
# this copy of the deck. Via markers and every other rule fail at any ratio.
metal_steps = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
metal_limit = 200.0
metal_standing = 220.0
root = ElementTree.parse(report).getroot()
markers = 0
categories = {}
gates = {}
others = []
for item in root.iter("item"):
    markers += 1
    category = item.findtext("category", "").strip("'")
    categories[category] = categories.get(category, 0) + 1
    values = {}
    polygon = ""
    for value in item.iter("value"):
        entry = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)", entry)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif entry.startswith("polygon:") or entry.startswith("box:"):
            polygon = entry
    points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
    where = "(%.2f, %.2f)" % (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)) \
        if points else "(no place)"
    layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
    if layer in metal_steps and metal_steps[layer] in values:
        ratio = values[metal_steps[layer]]
        if where not in gates or ratio > gates[where][0]:
            gates[where] = (ratio, layer)
    else:
        others.append(f"{category} at {where}: values {values}")

print(f"antenna_strict: {markers} markers: " + (", ".join(f"{k} {v}" for k, v in sorted(categories.items())) or "none"))
over = 0
for where, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    verdict = "stands" if ratio <= metal_standing else "over"
    over += verdict == "over"
    print(f"antenna_strict: {verdict}, gate at {where}: ratio {ratio:.1f} on {layer} against {metal_limit:.0f}")
for line in others:
    print(f"antenna_strict: over, {line}")
if over or others:
    fail(f"{over + len(others)} gates over the limit, {len(gates) - over} standing up to {metal_standing:.0f}")
print(f"antenna_strict: {len(gates)} gates standing up to {metal_standing:.0f}, none over")
print("antenna_strict: PASS")
