#!/usr/bin/env python3
# Antenna probe layout

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a small layout in which one inverter input carries a long Metal2 wire")
parser.add_argument("out", help="GDS file to write")
parser.add_argument("--diode", choices=["Metal2", "Metal3"], help="join an sg13g2_antennanp to the wire on this layer")
parser.add_argument("--length", type=float, default=400.0, help="wire length in um (default 400)")
args = parser.parse_args()

# Read the kit's cells at run time
cells_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(cells_gds)
top = layout.create_cell("antenna_probe")
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
metal3 = layout.layer(30, 0)
via2 = layout.layer(29, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


# Place an inverter and join its input pin (Metal1, 0.31 to 0.625 by 1.52 to 1.85) to the wire
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("antenna_probe: sg13g2_inv_1 not in " + cells_gds)
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))
top.shapes(via1).insert(box(0.3725, 1.59, 0.5625, 1.78))
top.shapes(metal2).insert(box(0.3, 1.585, 0.3 + args.length, 1.785))

# Join a diode's pin (Metal1, 0.38 to 0.98 by 2.08 to 2.68) to the wire on Metal2, or only through Metal3
if args.diode:
    diode = layout.cell("sg13g2_antennanp")
    if diode is None:
        sys.exit("antenna_probe: sg13g2_antennanp not in " + cells_gds)
    x = 10.08
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(x, 0.0)))
    top.shapes(via1).insert(box(x + 0.585, 2.285, x + 0.775, 2.475))
    if args.diode == "Metal2":
        top.shapes(metal2).insert(box(x + 0.38, 1.585, x + 0.98, 2.68))
    else:
        top.shapes(metal2).insert(box(x + 0.38, 2.08, x + 0.98, 2.68))
        top.shapes(metal3).insert(box(x + 0.38, 1.585, x + 0.98, 2.68))
        top.shapes(via2).insert(box(x + 0.585, 2.285, x + 0.775, 2.475))
        top.shapes(via2).insert(box(x + 0.585, 1.59, x + 0.775, 1.78))

# Keep only the probe and the cells it uses
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell_rec(cell.cell_index())
layout.write(args.out)
print(f"antenna_probe: wrote {args.out}, a {args.length:.0f} um Metal2 wire on an inverter input"
      + (f", a diode joined on {args.diode}" if args.diode else ", no diode"))
