#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py  Power of a sign-off run by group and unit
# ----------------------------------------------------------------------
"""Usage: power_breakdown.py SIGNOFF_DIR [--tiles TILE_SIGNOFF_DIR --sram-mw MW --own-max MW]

Reads the per-instance power table and the register and clock lists that
sign-off leaves in SIGNOFF_DIR/power, and prints the power by group
(clock tree, clock gates, registers, combinational, macros) and by unit,
with leakage apart.

With --tiles, it also computes the top's own share: the total less the
tile copies, each at the power of the tile's own sign-off run, and less
the SRAM's fixed share. It exits 1 when that share is above --own-max.
"""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path


GROUPS = ["clock tree", "clock gates", "registers", "combinational", "macros"]


def fail(message):
    print(f"power_breakdown: {message}")
    sys.exit(1)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{path} has no power figures")
    return report, figures


def read_groups(folder):
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        fail(f"no {path}")
    groups = {}
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, kind, name = line.split(maxsplit=2)
            groups[name] = kind
    if not groups:
        fail(f"{path} lists no registers or clock cells")
    return groups


# Flow cells at the level's own top take the unit of the net they drive
# where their name gives it (clkbuf_leaf_3_u_accum__00576_), and repair,
# port and hold buffers form units of their own.
def unit_of(instance, macros):
    if instance in macros:
        return "macros"
    if "." in instance:
        return instance.split(".")[0]
    found = re.match(r"clkbuf_(?:leaf_)?\d+_(u_[a-z0-9]+(?:_(?!u_|g_)[a-z0-9]+)*)", instance)
    if found:
        return found.group(1)
    if instance.startswith("clkbuf_") or instance.startswith("clknet"):
        return "clock root"
    for prefix, unit in (("rebuffer", "setup repair"), ("split", "setup repair"), ("wire", "setup repair"),
                         ("hold", "hold repair"), ("load_slew", "slew repair"), ("max_", "slew repair"),
                         ("input", "port buffers"), ("output", "port buffers"), ("remap", "synthesis remap"),
                         ("scan_", "scan"), ("eco_", "ECO cells"), ("u_tile", "tile clock")):
        if instance.startswith(prefix):
            return unit
    return "level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--tiles", type=Path)
    parser.add_argument("--tile-count", type=int, default=8)
    parser.add_argument("--tile-cell", default="quagga_tile")
    parser.add_argument("--sram-mw", type=float, default=1.5)
    parser.add_argument("--own-max", type=float)
    args = parser.parse_args()

    report, figures = read_report(args.folder)
    groups = read_groups(args.folder)
    table = args.folder / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"no {table}")

    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_leakage = collections.defaultdict(float)
    macros = set()
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            try:
                internal = float(row["internal_w"]) * 1e3
                switching = float(row["switching_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except (KeyError, ValueError):
                fail(f"{table}:{rows + 1}: unreadable row")
            name, cell = row["instance"], row["cell"]
            kind = groups.get(name)
            standard = re.search(r"_ASAP7_75t_(L|R|SL)$", cell) or cell.startswith(("TAP", "FILL", "DECAP"))
            if not standard:
                group = "macros"
                macros.add(name)
            elif kind == "clock":
                group = "clock gates" if cell.startswith("ICG") else "clock tree"
            elif kind == "sequential":
                group = "registers"
            else:
                group = "combinational"
            entry = by_group[group]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += 1
            unit = unit_of(name, macros)
            by_unit[unit][group] += internal + switching
            unit_leakage[unit] += leakage
    if rows == 0:
        fail(f"{table} is empty")

    # Sign-off adds each macro's stated power on top of its Liberty power.
    liberty_macro = sum(by_group["macros"][:3])
    stated_macro = figures["macro_power_mw"] - liberty_macro
    total = figures["power_mw"]
    counted = sum(sum(entry[:3]) for entry in by_group.values()) + stated_macro
    if abs(counted - total) > 0.01 * total:
        fail(f"the table adds up to {counted:.3f} mW, sign-off gives {total:.3f} mW")

    print(f"Power of {report.get('name')} on the workload at TT: {total:.3f} mW "
          f"(macros' stated power {stated_macro:.3f} mW, outside the table)")
    print()
    print(f"{'group':<16}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>8}")
    for group in GROUPS:
        internal, switching, leakage, count = by_group[group]
        print(f"{group:<16}{count:>8}{internal:>10.3f}{switching:>11.3f}{leakage:>9.4f}"
              f"{internal + switching + leakage:>9.3f}{100 * (internal + switching + leakage) / total:>7.1f}%")
    print()
    print(f"{'unit':<18}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'leakage':>10}{'total':>9}")
    order = sorted(by_unit, key=lambda unit: -(sum(by_unit[unit].values()) + unit_leakage[unit]))
    for unit in order:
        dynamic = by_unit[unit]
        line = f"{unit:<18}" + "".join(f"{dynamic[group]:>15.3f}" for group in GROUPS)
        print(line + f"{unit_leakage[unit]:>10.4f}{sum(dynamic.values()) + unit_leakage[unit]:>9.3f}")

    if args.tiles:
        _, tile_figures = read_report(args.tiles)
        tile_mw = tile_figures["power_mw"]
        own = total - args.tile_count * tile_mw - args.sram_mw
        print()
        print(f"tile sign-off power {tile_mw:.3f} mW x {args.tile_count}, SRAM {args.sram_mw:.3f} mW")
        print(f"top's own share {own:.3f} mW" + (f" (at most {args.own_max:.3f})" if args.own_max else ""))
        if args.own_max is not None and own > args.own_max:
            print("power_breakdown: FAIL top's own share over its goal")
            sys.exit(1)


if __name__ == "__main__":
    main()
