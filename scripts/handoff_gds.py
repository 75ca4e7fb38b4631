#!/usr/bin/env python3
# Streamed layout against the layout record

import sys

import klayout.db as db


def report(ok, text):
    print(("ok    " if ok else "error ") + text)


def same(box, rect):
    return all(abs(value - wanted) < 5e-4 for value, wanted in zip((box.left, box.bottom, box.right, box.top), rect))


def read_map(path):
    layers = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#"):
                continue
            name, kinds, number, datatype = fields
            if name == "NAME":
                layers.setdefault(kinds.split("/")[0], {})["label"] = (int(number), int(datatype))
            elif kinds == "PIN,LEFPIN":
                layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
            elif kinds == "VIA":
                layers.setdefault(name, {})["cut"] = (int(number), int(datatype))
    return layers


def main():
    gds_path, layout_path, map_path = sys.argv[1:4]
    record = {"pins": {}, "cells": {}, "cuts": {}}
    with open(layout_path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "outline":
                outline = [float(value) for value in fields[1:5]]
            elif fields[0] == "pin":
                record["pins"].setdefault(fields[1], []).append(
                    (fields[2], tuple(round(float(value), 3) for value in fields[3:7])))
            elif fields[0] == "cell":
                record["cells"][fields[1]] = int(fields[2])
            elif fields[0] == "cuts":
                record["cuts"][fields[1]] = int(fields[2])
    layers = read_map(map_path)

    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        report(False, f"layout has the top cells {[cell.name for cell in tops]}, where {design} alone is expected")
        return
    top = tops[0]
    box = top.dbbox()
    spans = [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)]
    if spans != [round(value, 3) for value in outline]:
        report(False, f"{design} spans {spans}, not the outline {outline}")
    else:
        report(True, f"{design} is the one top cell and spans the outline {outline}")

    # Find every pin shape and its label
    def index(name, kind):
        if kind not in layers.get(name, {}):
            return None
        return layout.find_layer(*layers[name][kind])
    missing = []
    unlabelled = []
    expected = 0
    for port, shapes in record["pins"].items():
        labelled = False
        for layer_name, rect in shapes:
            expected += 1
            pin_layer = index(layer_name, "pin")
            wanted = db.DBox(*rect)
            found = pin_layer is not None and any(
                same(shape.dbbox(), rect) for shape in top.shapes(pin_layer).each_overlapping(wanted) if not shape.is_text())
            if not found:
                missing.append(f"{port} on {layer_name}")
            label_layer = index(layer_name, "label")
            if label_layer is not None:
                for shape in top.shapes(label_layer).each_overlapping(wanted.enlarged(0.001)):
                    if shape.is_text() and shape.text_string == port:
                        labelled = True
        if not labelled:
            unlabelled.append(port)
    pin_shapes = sum(1 for name in layers for shape in
                     (top.shapes(index(name, "pin")).each() if index(name, "pin") is not None else [])
                     if not shape.is_text())
    if missing or pin_shapes != expected:
        report(False, f"{len(missing)} of {expected} pin shapes lost in the stream, for example {missing[:3]}, "
                      f"and {pin_shapes} pin shapes found")
    else:
        report(True, f"all {expected} pin shapes of {len(record['pins'])} ports streamed on their pin layers")
    if unlabelled:
        report(False, f"{len(unlabelled)} ports have no label on a pin shape, for example {unlabelled[:3]}")
    else:
        report(True, f"every port is labelled on one of its pin shapes")

    # Count instances of the kit's cells and the cuts of the routing vias
    cells = {}
    cuts = {}
    via_cuts = {}
    cut_layers = {name: index(name, "cut") for name in layers if index(name, "cut") is not None}
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name in record["cells"]:
            cells[child.name] = cells.get(child.name, 0) + instance.size()
            continue
        if child.cell_index() not in via_cuts:
            via_cuts[child.cell_index()] = {
                name: sum(1 for _ in child.begin_shapes_rec(layer)) for name, layer in cut_layers.items()}
        for name, count in via_cuts[child.cell_index()].items():
            if count:
                cuts[name] = cuts.get(name, 0) + count * instance.size()
    for name, layer in cut_layers.items():
        own = top.shapes(layer).size()
        if own:
            cuts[name] = cuts.get(name, 0) + own
    if cells != record["cells"]:
        differ = sorted(set(cells.items()) ^ set(record["cells"].items()))
        report(False, f"instances by cell differ from the layout's: {differ[:4]}")
    else:
        report(True, f"all {sum(cells.values())} instances of {len(cells)} cells streamed")
    if cuts != record["cuts"]:
        report(False, "routing cuts by layer differ: stream " + ", ".join(f"{name} {count}" for name, count in sorted(cuts.items()))
               + " against layout " + ", ".join(f"{name} {count}" for name, count in sorted(record["cuts"].items())))
    else:
        report(True, "every routing cut streamed: " + ", ".join(f"{name} {count}" for name, count in sorted(cuts.items())))
    empty = sorted(layout.cell(index_).name for index_ in via_cuts
                   if not any(via_cuts[index_].values()) and layout.cell(index_).is_empty())
    if empty:
        report(False, f"{len(empty)} empty cells in the stream, for example {empty[:3]}")


main()
