#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_band_picture.py  Cells of an ECO's band before and after
# ----------------------------------------------------------------------
"""Draw the placed cells of two DEFs of one block over the area that an
ECO changed: the start with the cells that the ECO removed in blue, and
the result with added cells in red, resized ones in orange and moved
ones in magenta. Filler, tap and decap cells are left out, since the
ECO places them again. The pictures are drawn as PPM and converted to
PNG by ImageMagick."""

import argparse
import re
import subprocess
import sys

COLOURS = {
    "kept": "#b8b8b8",
    "removed": "#1f4fd0",
    "added": "#e0202a",
    "resized": "#f08c00",
    "moved": "#c020c0",
}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp|TAPCELL|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for entry in section.split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not found or not place:
            continue
        cells[found.group(1)] = (found.group(2), int(place.group(1)) / units,
                                 int(place.group(2)) / units, place.group(3))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes")
    parser.add_argument("--before", required=True, help="picture of the start")
    parser.add_argument("--after", required=True, help="picture of the result")
    parser.add_argument("--report", required=True, help="counts and area")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the changed cells")
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start = read_cells(arguments.start)
    final = read_cells(arguments.final)

    def logic(cells):
        return {name: cell for name, cell in cells.items()
                if not PHYSICAL.match(cell[0]) and cell[0] in sizes and sizes[cell[0]][1] < 2.0}

    start = logic(start)
    final = logic(final)
    state = {}
    for name, cell in final.items():
        if name not in start:
            state[name] = "added"
        elif start[name][0] != cell[0]:
            state[name] = "resized"
        elif start[name][1:3] != cell[1:3]:
            state[name] = "moved"
        else:
            state[name] = "kept"
    removed = [name for name in start if name not in final]

    changed = [final[name] for name, kind in state.items() if kind != "kept"] + [start[name] for name in removed]
    if not changed:
        print("eco_band_picture: the two layouts hold the same cells")
        return 1
    x0 = min(cell[1] for cell in changed) - arguments.margin
    y0 = max(0.0, min(cell[2] for cell in changed) - arguments.margin)
    x1 = max(cell[1] + sizes[cell[0]][0] for cell in changed) + arguments.margin
    y1 = max(cell[2] + sizes[cell[0]][1] for cell in changed) + arguments.margin
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1

    def draw(cells, kinds, path):
        pixels = bytearray(b"\xff" * (arguments.width * height * 3))
        order = sorted(cells, key=lambda name: kinds[name] != "kept")
        for name in order:
            master, x, y, _ = cells[name]
            width, tall = sizes[master]
            if x + width < x0 or x > x1 or y + tall < y0 or y > y1:
                continue
            colour = bytes.fromhex(COLOURS[kinds[name]][1:])
            left = max(0, int((x - x0) * scale))
            right = min(arguments.width, max(left + 1, int((x + width - x0) * scale) - 1))
            top = max(0, int((y1 - y - tall) * scale))
            bottom = min(height, max(top + 1, int((y1 - y) * scale) - 1))
            for row in range(top, bottom):
                start_byte = (row * arguments.width + left) * 3
                pixels[start_byte:start_byte + (right - left) * 3] = colour * (right - left)
        raw = path + ".ppm"
        with open(raw, "wb") as out:
            out.write(b"P6 %d %d 255\n" % (arguments.width, height))
            out.write(pixels)
        subprocess.run(["convert", raw, path], check=True)

    draw(start, {name: ("removed" if name not in final else "kept") for name in start}, arguments.before)
    draw(final, state, arguments.after)

    counts = {kind: sum(1 for value in state.values() if value == kind) for kind in ("added", "resized", "moved")}
    with open(arguments.report, "w") as report:
        report.write("area        x %.1f to %.1f um, y %.1f to %.1f um\n" % (x0, x1, y0, y1))
        report.write("added       %d (red)\n" % counts["added"])
        report.write("removed     %d (blue, in the start)\n" % len(removed))
        report.write("resized     %d (orange)\n" % counts["resized"])
        report.write("moved       %d (magenta)\n" % counts["moved"])
        report.write("filler, tap and decap cells are not counted\n")
    print(open(arguments.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
