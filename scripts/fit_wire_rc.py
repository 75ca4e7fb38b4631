#!/usr/bin/env python3
# Wire resistance and capacitance fit

import os
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Sign-off's resistance for each cut (ohm), as in the routed ECO's extraction
CUT_OHMS = {"Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
# Sign-off's capacitance unit at each corner, against the rules' value
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}


def log(text):
    print("fit_wire_rc: " + text, flush=True)


def plain(name):
    return name.replace("\\", "")


# Routed length on each layer and cut count, from the database
def write_lengths(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    count = 0
    with open(out_path, "w") as out:
        out.write("net\tclock\t" + "\t".join(METALS + CUTS) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            length = dict.fromkeys(METALS, 0)
            cuts = dict.fromkeys(CUTS, 0)
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                x, y = path.point.getX(), path.point.getY()
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        via = shape.shape.getTechVia() or shape.shape.getVia()
                        for box in via.getBoxes():
                            layer = box.getTechLayer()
                            if layer is not None and layer.getType() == "CUT":
                                cuts[layer.getName()] += 1
                    else:
                        length[shape.layer.getName()] += abs(shape.point.getX() - x) + abs(shape.point.getY() - y)
                    x, y = shape.point.getX(), shape.point.getY()
            row = [plain(net.getName()), "1" if net.getSigType() == "CLOCK" else "0"]
            row += ["%.3f" % (length[m] / unit) for m in METALS]
            row += [str(cuts[c]) for c in CUTS]
            out.write("\t".join(row) + "\n")
            count += 1
    log("%d routed nets written to %s" % (count, out_path))


# Total capacitance (pF) and summed resistance (ohm) of each net in a SPEF file
def read_spef(path):
    names = {}
    nets = {}
    farads = None
    ohms = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                if line.split()[2] != "PF":
                    raise SystemExit("fit_wire_rc: %s: capacitance unit %s" % (path, line.split()[2]))
                farads = float(line.split()[1])
            elif line.startswith("*R_UNIT"):
                unit = {"OHM": 1.0, "KOHM": 1000.0}.get(line.split()[2])
                if unit is None:
                    raise SystemExit("fit_wire_rc: %s: resistance unit %s" % (path, line.split()[2]))
                ohms = float(line.split()[1]) * unit
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                if farads is None or ohms is None:
                    raise SystemExit("fit_wire_rc: %s has no *C_UNIT or *R_UNIT line" % path)
                _, key, total = line.split()
                current = plain(names.get(key, key))
                nets[current] = [float(total) * farads, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CAP", "*CONN")):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    section = None
                    continue
                names[fields[0]] = fields[1]
            elif section == "res" and line.strip():
                nets[current][1] += float(line.split()[3]) * ohms
    if not nets:
        raise SystemExit("fit_wire_rc: no net read from %s" % path)
    log("%d nets read from %s" % (len(nets), path))
    return nets


def read_lengths(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = {key: float(value) for key, value in zip(header[1:], fields[1:])}
    log("%d nets read from %s" % (len(rows), path))
    return rows


# Least squares through the origin with no coefficient below zero, dropping the most negative in turn
def nonnegative_fit(columns, target):
    import numpy

    active = list(range(columns.shape[1]))
    while True:
        solution = numpy.linalg.lstsq(columns[:, active], target, rcond=None)[0]
        if (solution >= 0).all():
            break
        del active[int(numpy.argmin(solution))]
    result = numpy.zeros(columns.shape[1])
    result[active] = solution
    return result


# Compare an estimate with extraction over the whole sum, and by the 10th and 90th percentile of the ratio on the
# longest tenth
def agreement(estimate, extracted, length):
    import numpy

    long = length >= numpy.percentile(length, 90)
    ratio = estimate[long] / extracted[long]
    return "sum %.3f, longest tenth %.3f (10%%..90%% %.2f..%.2f)" % (
        estimate.sum() / extracted.sum(), estimate[long].sum() / extracted[long].sum(),
        numpy.percentile(ratio, 10), numpy.percentile(ratio, 90))


def fit(env):
    import numpy

    extracted = read_spef(env["FIT_SPEF"])
    routed = read_lengths(env["FIT_LENGTHS"])
    names = sorted(set(extracted) & set(routed))
    capacitance = numpy.array([extracted[n][0] for n in names])
    resistance = numpy.array([extracted[n][1] for n in names])
    clock = numpy.array([routed[n]["clock"] > 0 for n in names])

    # Fit each layer's values to the routed wires, for the record
    wire_length = numpy.array([[routed[n][m] for m in METALS] for n in names])
    cut_count = numpy.array([[routed[n][c] for c in CUTS] for n in names])
    cut_ohms = numpy.array([CUT_OHMS[c] for c in CUTS])
    routed_c = nonnegative_fit(wire_length, capacitance)
    routed_r = nonnegative_fit(wire_length, resistance - cut_count @ cut_ohms)
    total = wire_length.sum(axis=1)
    log("routed wires: %d nets, %d clock" % (len(names), clock.sum()))
    for index, metal in enumerate(METALS):
        log("  %-9s %7.0f mm  %.4f fF/um  %.4f ohm/um" % (
            metal, wire_length[:, index].sum() / 1000, routed_c[index] * 1000, routed_r[index]))
    log("  capacitance %s" % agreement(wire_length @ routed_c, capacitance, total))
    log("  resistance %s" % agreement(wire_length @ routed_r + cut_count @ cut_ohms, resistance, total))

    # Fit each layer's values to the lengths that the global route's estimate builds
    unit = {m: read_spef(os.path.join(env["FIT_UNIT_DIR"], "unit_%s.spef" % m)) for m in METALS}
    cuts = read_spef(os.path.join(env["FIT_UNIT_DIR"], "unit_cuts.spef"))
    # Read each length from the capacitance in pF times 1000, since the layer has one fF and one ohm a micron
    route_length = numpy.array([[unit[m].get(n, (0.0, 0.0))[0] * 1000 for m in METALS] for n in names])
    route_cuts = numpy.array([cuts.get(n, (0.0, 0.0))[1] for n in names])
    used = route_length.sum(axis=0) > 1000.0
    layer_c = nonnegative_fit(route_length, capacitance)
    # The estimate places more cuts than the router does, so the cut resistance is fitted with the layers
    layer_r = nonnegative_fit(numpy.hstack([route_length, route_cuts[:, None]]), resistance)
    cut_fit = layer_r[-1]
    layer_r = layer_r[:-1]
    total = route_length.sum(axis=1)
    log("global route estimate: %d cuts against %d routed, %.2f ohm a cut" % (
        route_cuts.sum(), cut_count.sum(), cut_fit))
    for index, metal in enumerate(METALS):
        log("  %-9s %7.0f mm  %.4f fF/um  %.4f ohm/um" % (
            metal, route_length[:, index].sum() / 1000, layer_c[index] * 1000, layer_r[index]))
    log("  capacitance %s" % agreement(route_length @ layer_c, capacitance, total))
    log("  resistance %s" % agreement(route_length @ layer_r + route_cuts * cut_fit, resistance, total))
    # A layer that the estimate never uses takes the routed fit, or Metal2's where nothing is routed on it either
    for index, metal in enumerate(METALS):
        if not used[index]:
            source = index if routed_c[index] > 0 else METALS.index("Metal2")
            layer_c[index] = routed_c[source] if routed_c[index] > 0 else layer_c[source]
            layer_r[index] = routed_r[source] if routed_r[index] > 0 else layer_r[source]
            log("  %s unused by the estimate: takes %s's values" % (metal, METALS[source]))
    cut_r = {cut: CUT_OHMS[cut] * cut_fit / CUT_OHMS["Via2"] for cut in CUTS}

    # Fit one signal and one clock value to the placement estimate's Steiner lengths
    placed = read_spef(env["FIT_PLACED_SPEF"])
    placed_c = {False: float(env["FIT_PLACED_SIGNAL_C"]), True: float(env["FIT_PLACED_CLOCK_C"])}
    wire = {}
    for kind, is_clock in (("signal", False), ("clock", True)):
        rows = numpy.array([i for i, n in enumerate(names) if clock[i] == is_clock and placed.get(n, (0, 0))[0] > 0])
        steiner = numpy.array([placed[names[i]][0] / placed_c[is_clock] for i in rows])
        wire[kind] = (nonnegative_fit(steiner[:, None], resistance[rows])[0],
                      nonnegative_fit(steiner[:, None], capacitance[rows])[0])
        log("placement estimate, %s: %d nets, Steiner %.0f mm, routed %.0f mm: %.4f fF/um, %.4f ohm/um" % (
            kind, len(rows), steiner.sum() / 1000, wire_length[rows].sum() / 1000, wire[kind][1] * 1000,
            wire[kind][0]))
        log("  capacitance %s" % agreement(steiner * wire[kind][1], capacitance[rows], steiner))
        log("  resistance %s" % agreement(steiner * wire[kind][0], resistance[rows], steiner))

    # Write the Tcl file in the Liberty units (kohm, pF)
    out = ["# Wire resistance and capacitance", "",
           "# Generated by scripts/fit_wire_rc.py (run record \"Wire model fitted to the routed extraction\"). Rerun it rather than edit.",
           "# Values are fitted to the extraction of %s with sign-off's rules and cut resistances." % env["FIT_NAME"],
           "# Layer and cut values come from each net's extracted totals regressed on the lengths and cuts that the",
           "# global route's estimate builds on each layer. The estimate places more cuts than the router, so each",
           "# carries less than sign-off's 20 ohm. Placement values come from the same totals regressed on each net's",
           "# Steiner length. Regressions run through the origin, so long nets weigh most, and a short net's",
           "# resistance, mostly cuts, is underestimated at no cost in delay. Metal1 carries no routed wire.",
           "# Capacitance is scaled by sign-off's unit at each corner. Resistance is the same at every corner.",
           "set capacitance_scale [dict create %s]" % " ".join("%s %.2f" % item for item in CORNER_SCALE.items()),
           "foreach corner $::corners {",
           "  set scale [dict get $capacitance_scale $corner]",
           "",
           "  # Set each routing layer and cut"]
    for index, metal in enumerate(METALS):
        out.append("  set_layer_rc -corner $corner -layer %s -resistance %.4e -capacitance [expr {%.4e * $scale}]" % (
            metal, layer_r[index] / 1000, layer_c[index]))
    for cut in CUTS[1:]:
        out.append("  set_layer_rc -corner $corner -via %s -resistance %.4e" % (cut, cut_r[cut] / 1000))
    out += ["", "  # Set placement wires"]
    for kind in ("signal", "clock"):
        out.append("  set_wire_rc -corner $corner -%s -resistance %.4e -capacitance [expr {%.4e * $scale}]" % (
            kind, wire[kind][0] / 1000, wire[kind][1]))
    out.append("}")
    with open(env["FIT_OUT"], "w") as tcl:
        tcl.write("\n".join(out) + "\n")
    log("wrote %s" % env["FIT_OUT"])


# Each estimate's net totals against extraction, signal and clock nets apart
def compare(env):
    import numpy

    extracted = read_spef(env["FIT_SPEF"])
    routed = read_lengths(env["FIT_LENGTHS"])
    for path in env["FIT_ESTIMATES"].split():
        estimate = read_spef(path)
        for kind, is_clock in (("signal", 0), ("clock", 1)):
            names = [n for n in extracted if n in estimate and n in routed and routed[n]["clock"] == is_clock]
            length = numpy.array([sum(routed[n][m] for m in METALS) for n in names])
            log("%s, %s nets (%d): capacitance %s" % (os.path.basename(path), kind, len(names), agreement(
                numpy.array([estimate[n][0] for n in names]), numpy.array([extracted[n][0] for n in names]),
                length)))
            log("%s, %s nets (%d): resistance %s" % (os.path.basename(path), kind, len(names), agreement(
                numpy.array([estimate[n][1] for n in names]), numpy.array([extracted[n][1] for n in names]),
                length)))


if __name__ == "__main__":
    step = os.environ.get("FIT_STEP")
    if step == "lengths":
        write_lengths(os.environ["FIT_ODB"], os.environ["FIT_LENGTHS"])
    elif step == "fit":
        fit(os.environ)
    elif step == "compare":
        compare(os.environ)
    else:
        sys.exit("fit_wire_rc: set FIT_STEP to lengths, fit or compare")
