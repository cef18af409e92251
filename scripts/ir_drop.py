#!/usr/bin/env python3
"""IR drop at the tile instances and maps of both rails"""

import argparse
import datetime
import pathlib
import re
import struct
import sys
import zlib

import numpy as np
import pandas as pd

NOMINAL = 0.7
LIMIT_PERCENT = 2.4
RAILS = ("VDD", "VSS")
TILES = [f"u_tile{index}" for index in range(8)]
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M:%S")


def supply(folder):
    log = folder / "VDD.log"
    if log.exists():
        found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text(errors="replace"))
        if found:
            return float(found.group(1))
    return NOMINAL


def read_drop(folder, rail):
    """Drop in volts of every instance terminal on one rail, with the file's date."""
    path = folder / f"{rail}.voltage.csv"
    if not path.exists():
        raise CheckError(f"missing {path}")
    frame = pd.read_csv(path, dtype={"Instance": str})
    if list(frame.columns) != COLUMNS:
        raise CheckError(f"{path} has columns {list(frame.columns)}, not {COLUMNS}")
    for column in ("X location", "Y location", "Voltage"):
        frame[column] = pd.to_numeric(frame[column], errors="coerce")
    broken = frame[COLUMNS[2:]].isna().any(axis=1)
    if broken.any():
        raise CheckError(f"{path}: {broken.sum()} rows do not parse, first at line {broken.idxmax() + 2}")
    if frame.empty:
        raise CheckError(f"{path} has no rows")
    frame["Instance"] = frame["Instance"].str.replace("\\", "", regex=False)
    if rail == "VDD":
        volts = supply(folder)
        frame["drop"] = volts - frame["Voltage"]
        print(f"ir: read {len(frame)} rows of {path} ({stamp(path)}), supply {volts} V")
    else:
        frame["drop"] = frame["Voltage"]
        print(f"ir: read {len(frame)} rows of {path} ({stamp(path)})")
    return frame, path


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def summed(top_folder, tile_folder, output):
    limit = NOMINAL * LIMIT_PERCENT / 100
    rows = []
    sources = []
    failed = []
    for rail in RAILS:
        tile, tile_path = read_drop(tile_folder, rail)
        top, top_path = read_drop(top_folder, rail)
        sources += [f"{top_path} ({stamp(top_path)})", f"{tile_path} ({stamp(tile_path)})"]
        tile_drop = tile["drop"].max()
        for name in TILES:
            at_tile = top[(top["Instance"] == name) & (top["Terminal"] == rail)]
            if at_tile.empty:
                raise CheckError(f"{top_path} has no {rail} row for {name}")
            total = at_tile["drop"].max() + tile_drop
            verdict = "pass" if total <= limit else "FAIL"
            if verdict == "FAIL":
                failed.append(f"{name} {rail}")
            rows.append([name, rail, f"{at_tile['drop'].max() * 1e3:.2f}", f"{tile_drop * 1e3:.2f}",
                         f"{total * 1e3:.2f}", f"{total / NOMINAL * 100:.2f}", verdict])

    title = "Static IR drop at the tile instances"
    text = "\n".join([
        title, "=" * len(title), "",
        "Each row adds the top's worst drop at the tile instance to the tile's own worst drop, "
        f"both at the workload's power. The limit is {LIMIT_PERCENT}% of the {NOMINAL} V nominal "
        f"({limit * 1e3:.1f} mV) on each rail.", "",
        rst_table(["Instance", "Rail", "Top (mV)", "Tile (mV)", "Sum (mV)", "Sum (%)", "Result"], rows), "",
        "Inputs:", ""] + [f"- {source}" for source in sources] + [""])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    print(text)
    print(f"ir: wrote {output}")
    if failed:
        raise CheckError(f"over the {limit * 1e3:.1f} mV limit at {', '.join(failed)}")


# Glyphs of 3 by 5 pixels, read row by row
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100110001110", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000111111101101", "V": "101101101101010", "D": "110101101101110", "S": "011100010001110",
    "T": "111010010010010", "I": "111010010010111", "L": "100100100100111", "E": "111100110100111",
    "O": "111101101101111", "P": "111101111100100", "R": "110101110101101", "U": "101101101101111",
    "_": "000000000000111",
}
COLOURS = np.array([[30, 60, 150], [40, 150, 220], [120, 200, 90], [250, 190, 40], [200, 30, 30]])


def colour(fraction):
    anchors = np.linspace(0, 1, len(COLOURS))
    return np.stack([np.interp(fraction, anchors, COLOURS[:, channel]) for channel in range(3)], -1)


def write_text(image, text, left, top, scale=3, backed=False):
    if backed:
        image[max(top - scale, 0):top + 6 * scale, max(left - scale, 0):left + 4 * scale * len(text)] = 255
    for index, letter in enumerate(text):
        glyph = np.array([int(bit) for bit in GLYPHS[letter]]).reshape(5, 3)
        block = np.kron(glyph, np.ones((scale, scale), dtype=int)).astype(bool)
        x = left + index * 4 * scale
        image[top:top + 5 * scale, x:x + 3 * scale][block] = 0


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data)))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    origin = b"Software\x00scripts/ir_drop.py maps"
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", origin)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(frame, title, path, pixels=150, floor=0.0):
    """Picture of one rail's drop in mV from floor up, with its worst point marked and given."""
    x, y, drop = frame["X location"], frame["Y location"], frame["drop"] * 1e3
    step = max(x.max() - x.min(), y.max() - y.min()) / pixels
    columns = int((x.max() - x.min()) / step) + 1
    rows = int((y.max() - y.min()) / step) + 1
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (((y.max() - y) / step).astype(int), ((x - x.min()) / step).astype(int)), drop)
    top = max(drop.max(), 1e-3)

    # Draw the die, empty pixels grey
    scale = 4
    span = max(top - floor, 1e-3)
    die = np.where(np.isinf(worst)[..., None], 210, colour(np.clip(worst - floor, 0, None) / span))
    die = np.kron(die, np.ones((scale, scale, 1)))
    margin, bar = 40, 24
    image = np.full((die.shape[0] + 2 * margin, die.shape[1] + 3 * margin + bar + 80, 3), 255, dtype=np.uint8)
    image[margin:margin + die.shape[0], margin:margin + die.shape[1]] = die
    write_text(image, title, margin, 10)

    # Mark the worst point with a cross and its figure
    peak = drop.idxmax()
    row = margin + int((y.max() - y[peak]) / step) * scale + scale // 2
    column = margin + int((x[peak] - x.min()) / step) * scale + scale // 2
    for offset in range(-12, 13):
        for thickness in (-1, 0, 1):
            image[np.clip(row + offset, 0, image.shape[0] - 1), column + thickness] = 0
            image[row + thickness, np.clip(column + offset, 0, image.shape[1] - 1)] = 0
    label = f"{drop[peak]:.2f} mV"
    width = 4 * 3 * len(label)
    left = column + 16 if column + 16 + width < margin + die.shape[1] else column - 16 - width
    write_text(image, label, max(left, 0), min(max(row - 7, 0), image.shape[0] - 20), backed=True)

    # Draw the scale in mV
    left = 2 * margin + die.shape[1]
    height = die.shape[0]
    ramp = colour(np.linspace(1, 0, height))[:, None, :]
    image[margin:margin + height, left:left + bar] = np.repeat(ramp, bar, axis=1)
    for fraction in (0, 0.25, 0.5, 0.75, 1):
        row = margin + int((1 - fraction) * (height - 1))
        image[row, left + bar:left + bar + 6] = 0
        write_text(image, f"{floor + fraction * span:.2f}", left + bar + 10, max(row - 7, 0))
    write_text(image, "mV", left, margin + height + 8)
    write_png(path, image)
    print(f"ir: wrote {path}, worst {drop[peak]:.2f} mV at ({x[peak]:.2f}, {y[peak]:.2f}) um")
    return drop[peak], x[peak], y[peak]


def region_table(frame, rail, level, regions=4):
    x, y, drop = frame["X location"], frame["Y location"], frame["drop"] * 1e3
    x_edges = np.linspace(x.min(), x.max(), regions + 1)
    y_edges = np.linspace(y.max(), y.min(), regions + 1)
    column = np.clip(np.searchsorted(x_edges, x, side="right") - 1, 0, regions - 1)
    row = np.clip(np.searchsorted(-y_edges, -y, side="right") - 1, 0, regions - 1)
    worst = pd.Series(drop.values).groupby([row, column]).max()
    header = ["y (um)"] + [f"x {x_edges[index]:.0f}-{x_edges[index + 1]:.0f}" for index in range(regions)]
    rows = [[f"{y_edges[index + 1]:.0f}-{y_edges[index]:.0f}"]
            + [f"{worst.get((index, other), float('nan')):.2f}" for other in range(regions)]
            for index in range(regions)]
    caption = f"Worst {rail} drop of the {level} by region in mV, north at the top"
    return "\n".join([caption, "", rst_table(header, rows), ""])


def placements(def_file):
    """Origin in um and orientation of each tile instance in the top's DEF."""
    found = {}
    units = 1000
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            placed = re.match(r"\s*- (u_tile\d+) router_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                found[placed.group(1)] = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
            if line.startswith("END COMPONENTS"):
                break
    missing = [name for name in TILES if name not in found]
    if missing:
        raise CheckError(f"{def_file} places no {', '.join(missing)}")
    return found


def placed_frame(tile, origin):
    """The tile's rows in the top's coordinates, for an instance at origin = (x, y, orientation)."""
    x, y, orientation = origin
    local_x, local_y = tile["X location"], tile["Y location"]
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orientation not in flips:
        raise CheckError(f"tile orientation {orientation} is not drawn")
    mirror_x, mirror_y = flips[orientation]
    placed = tile.copy()
    # Mirror about the middle of the rows' extent, the tile's margins being alike on opposite edges
    placed["X location"] = x + (local_x.min() + local_x.max() - local_x if mirror_x else local_x)
    placed["Y location"] = y + (local_y.min() + local_y.max() - local_y if mirror_y else local_y)
    return placed


def maps(top_folder, tile_folder, output, def_file=None):
    output.parent.mkdir(parents=True, exist_ok=True)
    title = "IR drop maps"
    sections = [f".. Generated by scripts/ir_drop.py maps from {top_folder} and {tile_folder}.", "",
                title, "=" * len(title), ""]
    missing = []
    frames = {}
    for level, folder in (("tile", tile_folder), ("top", top_folder)):
        for rail in RAILS:
            try:
                frame, path = read_drop(folder, rail)
            except CheckError as error:
                missing.append(str(error))
                continue
            frames[level, rail] = frame
            picture = output.parent / f"{level}_{rail}.png"
            peak, x, y = drop_map(frame, f"{level.upper()} {rail}", picture)
            sections += [f"{level} {rail}", "-" * len(f"{level} {rail}"), "",
                         f"From {path} ({stamp(path)}), worst drop {peak:.2f} mV at ({x:.2f}, {y:.2f}) um.", "",
                         f".. image:: {picture.name}", "", region_table(frame, rail, level)]

    # Add the top's drop at each tile instance to the tile's own map
    origins = placements(def_file) if def_file else {}
    rows = []
    pictures = []
    for rail in RAILS:
        if ("tile", rail) not in frames or ("top", rail) not in frames:
            continue
        tile, top = frames["tile", rail], frames["top", rail]
        for name in TILES:
            at_tile = top[(top["Instance"] == name) & (top["Terminal"] == rail)]
            if at_tile.empty:
                missing.append(f"the top's {rail} drop has no row for {name}")
                continue
            summed = placed_frame(tile, origins[name]) if origins else tile.copy()
            summed["drop"] = tile["drop"] + at_tile["drop"].max()
            picture = output.parent / f"{name}_{rail}.png"
            peak, x, y = drop_map(summed, f"{name.upper()} {rail}", picture, floor=summed["drop"].min() * 1e3)
            orientation = origins[name][2] if origins else "tile frame"
            rows.append([name, rail, orientation, f"{at_tile['drop'].max() * 1e3:.2f}",
                         f"{tile['drop'].max() * 1e3:.2f}", f"{peak:.2f}", f"({x:.1f}, {y:.1f})"])
            pictures += [f".. image:: {picture.name}", ""]
    if rows:
        heading = "Tile instances, both levels summed"
        where = "the top's coordinates" if origins else "the tile's own coordinates"
        sections += [heading, "-" * len(heading), "",
                     "Each map adds the top's worst drop at the instance to the tile's own drop at every point, "
                     f"drawn as the instance is placed, and its scale starts at the map's least drop. The worst point "
                     f"is given in {where}.", "",
                     rst_table(["Instance", "Rail", "Orient", "Top (mV)", "Tile (mV)", "Sum (mV)", "Worst at (um)"],
                               rows), ""] + pictures
    output.write_text("\n".join(sections))
    print(f"ir: wrote {output}")
    if missing:
        raise CheckError("; ".join(missing))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["sum", "maps"])
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's ir folder")
    parser.add_argument("--tile", type=pathlib.Path, required=True, help="the tile's ir folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="rst to write")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="the top's DEF, to draw each tile as placed")
    arguments = parser.parse_args()
    try:
        if arguments.command == "sum":
            summed(arguments.top, arguments.tile, arguments.out)
        else:
            maps(arguments.top, arguments.tile, arguments.out, arguments.def_file)
    except CheckError as error:
        print(f"ir: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"ir: FAIL, {type(error).__name__}: {error}")
        return 1
    print(f"ir: PASS, {arguments.command}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
