#!/usr/bin/env python3
"""Static IR drop maps"""

import argparse
import os
import struct
import subprocess
import sys
import zlib
from pathlib import Path

NAME = "IR_MAP"

try:
    import klayout.db as kdb
    import numpy as np
    import pandas as pd
except ImportError as error:
    print(f"{NAME}: FAIL {error}; run with $PYTHON_EXE")
    sys.exit(1)

# Viridis anchors, low drop to high drop
RAMP = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
MACRO = (255, 255, 255)
TAP = (230, 30, 30)

LAYOUT_TCL = r"""
read_db $::env(IR_MAP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "layout die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "layout macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts "layout supply [$net getName] [$net getSigType]"
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "layout tap [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
"""


class Failure(Exception):
    pass


def log(text):
    print(text, flush=True)


def read_layout(odb, work):
    """Die, macros, supply nets and their block pins from the database, in um."""
    if not Path(odb).is_file():
        raise Failure(f"no database {odb}")
    script = work / "layout.tcl"
    script.write_text(LAYOUT_TCL)
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                            env=os.environ | {"IR_MAP_ODB": str(odb)}, capture_output=True, text=True, timeout=600)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("layout ")]
    dies = [fields for fields in lines if fields[0] == "die"]
    if result.returncode != 0 or len(dies) != 1:
        raise Failure(f"openroad could not read {odb}: {(result.stderr or result.stdout).strip()[-300:]}")
    unit = float(dies[0][1])
    layout = {"die": [int(value) / unit for value in dies[0][2:6]], "macros": [], "supplies": {}, "taps": {}}
    for fields in lines:
        if fields[0] == "macro":
            layout["macros"].append([int(value) / unit for value in fields[1:5]])
        elif fields[0] == "supply":
            layout["supplies"][fields[1]] = fields[2]
            layout["taps"].setdefault(fields[1], [])
        elif fields[0] == "tap":
            layout["taps"][fields[1]].append([int(value) / unit for value in fields[2:6]])
    return layout


def read_voltages(path):
    """Points and voltages of one rail, as the solver wrote them."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    if path.stat().st_size == 0:
        raise Failure(f"{path} is empty")
    try:
        table = pd.read_csv(path, skipinitialspace=True)
    except Exception as error:
        raise Failure(f"cannot parse {path}: {error}")
    table.columns = [str(column).strip() for column in table.columns]
    needed = ["X location", "Y location", "Voltage"]
    if missing := [column for column in needed if column not in table.columns]:
        raise Failure(f"{path} has no column {', '.join(missing)} (columns: {', '.join(table.columns)})")
    if table.empty:
        raise Failure(f"{path} has a header and no rows")
    values = table[needed].apply(pd.to_numeric, errors="coerce")
    if bad := int(values.isna().any(axis=1).sum()):
        raise Failure(f"{path} has a value that is not a number in {bad} of its {len(table)} rows")
    names = table["Instance"].astype(str).str.replace("\\", "", regex=False) if "Instance" in table.columns \
        else pd.Series([""] * len(table))
    return values["X location"].to_numpy(), values["Y location"].to_numpy(), values["Voltage"].to_numpy(), names


def colours(fraction):
    """Ramp colours for values between 0 and 1."""
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).round().astype(np.uint8)


def text_mask(text, height):
    """Pixels of a line of text from KLayout's standard font, which has capitals only."""
    region = kdb.TextGenerator.default_generator().text(text.upper(), 0.001, float(height))
    box = region.bbox()
    width = box.width() // 1000 + 2
    rows = box.height() // 1000 + 2
    area = np.array(region.rasterize(kdb.Point(box.left - 1000, box.bottom - 1000), kdb.Vector(1000, 1000), width, rows))
    return (area / 1e6 > 0.4)[::-1]


def put_text(image, text, left, top, height=14):
    mask = text_mask(text, height)
    rows, width = mask.shape
    image[top:top + rows, left:left + width][mask] = INK


def frame(image, left, top, right, bottom, colour, thickness=1):
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw.tobytes(), 6))
                     + chunk(b"IEND", b""))


def nice_steps(value):
    """Round figures from a tenth of value upwards."""
    power = 10 ** np.floor(np.log10(value / 10))
    return [factor * power * scale for scale in (1, 10, 100) for factor in (1, 2, 2.5, 5)]


def nice_ceiling(value):
    """The next round figure at or above value, for the top of the colour bar."""
    if value <= 0:
        return 1.0
    power = 10 ** np.floor(np.log10(value))
    return next(factor * power for factor in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10) if factor * power >= value)


def draw(rail, x, y, drop_mv, worst, layout, scale_mv, bin_um, pixels_per_bin, path):
    """One rail's map: the worst drop in each bin, with the die, macros and taps on top."""
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    columns = int(np.ceil((die_x1 - die_x0) / bin_um))
    rows = int(np.ceil((die_y1 - die_y0) / bin_um))
    column = np.clip(((x - die_x0) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((y - die_y0) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), np.nan)
    order = np.argsort(drop_mv)
    grid[row[order], column[order]] = drop_mv[order]

    # Fill single empty bins among cells from their neighbours to avoid a speckled map
    padded = np.pad(grid, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    count = np.sum(~np.isnan(neighbours), axis=0)
    highest = np.where(np.isnan(neighbours), -np.inf, neighbours).max(axis=0)
    filled = np.where(np.isnan(grid) & (count >= 5), highest, grid)

    # Map pixels, north at the top
    tile = np.repeat(np.repeat(filled[::-1], pixels_per_bin, axis=0), pixels_per_bin, axis=1)
    body = np.where(np.isnan(tile)[..., None], np.array(EMPTY, dtype=np.uint8), colours(np.nan_to_num(tile) / scale_mv))
    map_height, map_width, _ = body.shape
    margin_left, margin_top, bar_gap, bar_width = 20, 64, 30, 24
    width = margin_left + map_width + bar_gap + bar_width + 90
    height = margin_top + map_height + 40
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    image[margin_top:margin_top + map_height, margin_left:margin_left + map_width] = body
    pixel = pixels_per_bin / bin_um

    def place(px, py):
        return margin_left + int(round((px - die_x0) * pixel)), margin_top + map_height - 1 - int(round((py - die_y0) * pixel))

    # Macros and die
    for x0, y0, x1, y1 in layout["macros"]:
        left, bottom = place(x0, y0)
        right, top = place(x1, y1)
        frame(image, left, top, right, bottom, MACRO, 2)
    frame(image, margin_left - 2, margin_top - 2, margin_left + map_width + 1, margin_top + map_height + 1, INK, 2)

    # Tap landings, drawn at least 12 pixels wide to stay visible
    for x0, y0, x1, y1 in layout["taps"].get(rail, []):
        centre_x, centre_y = place((x0 + x1) / 2, (y0 + y1) / 2)
        half = max(6, int((x1 - x0) * pixel / 2))
        top = min(max(centre_y - half, margin_top), margin_top + map_height - 2 * half)
        image[top:top + 2 * half, centre_x - half:centre_x + half] = TAP
        frame(image, centre_x - half, top, centre_x + half, top + 2 * half, INK, 1)

    # Worst point
    worst_x, worst_y = place(worst[1], worst[2])
    angle = np.linspace(0, 2 * np.pi, 200)
    for radius in range(9, 12):
        ring_x = np.clip((worst_x + radius * np.cos(angle)).astype(int), 0, width - 1)
        ring_y = np.clip((worst_y + radius * np.sin(angle)).astype(int), 0, height - 1)
        image[ring_y, ring_x] = INK

    # Titles
    put_text(image, f"{rail} static drop in millivolts, die {die_x1 - die_x0:.0f} x {die_y1 - die_y0:.0f} microns", margin_left, 10)
    put_text(image, f"worst {worst[0]:.2f} at x {worst[1]:.0f} y {worst[2]:.0f} (ring), taps in red, macros in white",
             margin_left, 34, 12)

    # Colour bar, ticks at round values
    bar_left = margin_left + map_width + bar_gap
    ramp = colours(np.linspace(1, 0, map_height))[:, None, :]
    image[margin_top:margin_top + map_height, bar_left:bar_left + bar_width] = ramp
    frame(image, bar_left - 1, margin_top - 1, bar_left + bar_width, margin_top + map_height, INK, 1)
    step = next(step for step in nice_steps(scale_mv) if scale_mv / step <= 6)
    for value in np.arange(0, scale_mv + step / 2, step):
        tick_y = margin_top + map_height - 1 - int(round(value / scale_mv * (map_height - 1)))
        image[tick_y, bar_left + bar_width:bar_left + bar_width + 6] = INK
        put_text(image, f"{value:g}", bar_left + bar_width + 10, min(max(tick_y - 6, 0), height - 16), 12)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="Draws the static IR drop of each rail over the die.")
    parser.add_argument("ir", type=Path, help="the ir folder of a signoff run, with NET.voltage.csv for each rail")
    parser.add_argument("odb", type=Path, help="the database that the run analysed, for the die, macros and taps")
    parser.add_argument("--out", type=Path, default=Path("build/irmap"), help="folder for NET.png (default build/irmap)")
    parser.add_argument("--supply", type=float, default=1.20, help="supply voltage of the analysed corner (default 1.20)")
    parser.add_argument("--bin", type=float, default=10.0, help="map bin in um (default 10)")
    arguments = parser.parse_args()

    # Take the run's own folder as well as its ir folder
    if (arguments.ir / "ir").is_dir():
        arguments.ir = arguments.ir / "ir"

    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        log(f"reading die, macros and taps from {arguments.odb}")
        layout = read_layout(arguments.odb, arguments.out)
        if not layout["supplies"]:
            raise Failure(f"{arguments.odb} has no supply net")
        log(f"die {layout['die'][2] - layout['die'][0]:.1f} x {layout['die'][3] - layout['die'][1]:.1f} um, "
            f"{len(layout['macros'])} macros, supplies " + ", ".join(
                f"{net} ({len(taps)} tap shapes)" for net, taps in layout["taps"].items()))

        rails = {}
        for net, kind in sorted(layout["supplies"].items()):
            path = arguments.ir / f"{net}.voltage.csv"
            log(f"reading {path}")
            x, y, volts, names = read_voltages(path)
            die_x0, die_y0, die_x1, die_y1 = layout["die"]
            if x.min() < die_x0 - 1 or x.max() > die_x1 + 1 or y.min() < die_y0 - 1 or y.max() > die_y1 + 1:
                raise Failure(f"{path} has points outside the die, from ({x.min():g}, {y.min():g}) "
                              f"to ({x.max():g}, {y.max():g}); the map expects um")
            if kind == "POWER":
                drop = arguments.supply - volts
            else:
                drop = volts
            if drop.min() < -1e-3:
                raise Failure(f"{path} holds {volts.max() if kind == 'POWER' else volts.min():.4f} V, "
                              f"beyond a {arguments.supply:.2f} V supply; give --supply")
            drop_mv = 1e3 * drop
            index = int(np.argmax(drop_mv))
            rails[net] = (x, y, drop_mv, (drop_mv[index], x[index], y[index], names.iloc[index]), len(volts))

        # One colour scale for every rail, so that the maps compare
        scale_mv = nice_ceiling(max(rail[3][0] for rail in rails.values()))
        pixels_per_bin = max(1, int(round(1200 / ((layout["die"][2] - layout["die"][0]) / arguments.bin))))
        for net, (x, y, drop_mv, worst, count) in rails.items():
            path = arguments.out / f"{net}.png"
            draw(net, x, y, drop_mv, worst, layout, scale_mv, arguments.bin, pixels_per_bin, path)
            log(f"{net}: worst drop {worst[0]:.2f} mV ({100 * worst[0] / 1e3 / arguments.supply:.2f}% of "
                f"{arguments.supply:.2f} V) at ({worst[1]:.1f}, {worst[2]:.1f}) um, {worst[3]}, "
                f"{count} points, map {path}")
    except Failure as failure:
        print(f"{NAME}: FAIL {failure}")
        return 1
    except Exception as error:
        print(f"{NAME}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{NAME}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
