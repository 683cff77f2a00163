#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing_report.py  Datasheet of the flat-timing reports
# ----------------------------------------------------------------------
"""Write the flat-timing datasheet from the reports of both corners.

usage: flat_timing_report.py --run RUN --commit COMMIT
           [--slow REPORT] [--fast REPORT] [--output FILE]
"""

import argparse
import re
import sys
import textwrap

TILES = ["u_tile%d" % index for index in range(8)]
GROUPS = TILES + ["top", "all"]
CORNERS = {"slow": "SS", "fast": "FF"}

INSERTION_LIMIT = 595.0
SPREAD_LIMIT = 100.0

NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = [
    ("corner", re.compile(r"^corner (\S+)$")),
    ("tiles", re.compile(r"^tiles\s+(\d+)$")),
    ("setup", re.compile(r"^setup worst slack\s+%s ps, register to register$" % NUMBER)),
    ("hold", re.compile(r"^hold worst slack\s+%s ps, register to register$" % NUMBER)),
    ("path", re.compile(r"^(stall|bcast)\s+(u_tile\d+)\s+(max|min)\s+%s ps$" % NUMBER)),
    ("pins", re.compile(r"^clock pins (\d+)$")),
    ("insert", re.compile(r"^insert (\S+)\s+%s to\s+%s ps, spread\s+%s ps$" % (NUMBER, NUMBER, NUMBER))),
    ("pass", re.compile(r"^FLAT TIMING PASS$")),
    ("fail", re.compile(r"^FLAT TIMING FAIL \((\d+) items?\)$")),
    ("item", re.compile(r"^FAIL (.+)$")),
]


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def read_report(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError("%s: cannot be read (%s)" % (path, error.strerror))

    report = {"path": path, "paths": {}, "insert": {}, "failed": [], "verdict": None}
    last = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        where = "%s:%d" % (path, number)
        if report["verdict"] is not None:
            raise ReportError("%s: line after the verdict: %s" % (where, text))
        for kind, pattern in LINES:
            match = pattern.match(text)
            if match:
                break
        else:
            raise ReportError("%s: cannot parse: %s" % (where, text))
        values = match.groups()

        if kind in ("corner", "tiles", "setup", "hold", "pins"):
            if kind in report:
                raise ReportError("%s: second '%s' line" % (where, kind))
            report[kind] = values[0] if kind == "corner" else float(values[0])
        elif kind == "path":
            key = (values[0], values[1], values[2])
            if key in report["paths"]:
                raise ReportError("%s: second %s %s %s line" % ((where,) + key))
            report["paths"][key] = float(values[3])
        elif kind == "insert":
            group = values[0]
            if group not in GROUPS:
                raise ReportError("%s: unknown group %s" % (where, group))
            if group in report["insert"]:
                raise ReportError("%s: second insertion line of %s" % (where, group))
            earliest, latest, spread = (float(value) for value in values[1:])
            report["insert"][group] = (earliest, latest, spread)
        elif kind == "item":
            report["failed"].append(values[0])
        elif kind == "pass":
            report["verdict"] = "PASS"
        else:
            report["verdict"] = "FAIL"
            if int(values[0]) != len(report["failed"]):
                raise ReportError("%s: verdict counts %s items, the report lists %d"
                                  % (where, values[0], len(report["failed"])))
        last = text

    if last is None:
        raise ReportError("%s: is empty" % path)
    if report["verdict"] is None:
        raise ReportError("%s: does not end in FLAT TIMING PASS or FAIL (last line: %s)" % (path, last))
    check_report(report, corner)
    return report


def check_report(report, corner):
    path = report["path"]
    if report.get("corner") != corner:
        raise ReportError("%s: corner %s, %s expected" % (path, report.get("corner", "missing"), corner))
    for kind in ("tiles", "setup", "hold", "pins"):
        if kind not in report:
            raise ReportError("%s: no '%s' line" % (path, kind))
    if report["tiles"] != len(TILES):
        raise ReportError("%s: %d tiles, %d expected" % (path, report["tiles"], len(TILES)))

    for tile in TILES:
        missing = ["%s %s" % (kind, delay)
                   for kind in ("stall", "bcast") for delay in ("max", "min")
                   if (kind, tile, delay) not in report["paths"]]
        if tile not in report["insert"]:
            missing.append("insertion")
        if missing:
            raise ReportError("%s: tile %s is missing (%s)" % (path, tile, ", ".join(missing)))
    unknown = sorted(set(key[1] for key in report["paths"]) - set(TILES))
    if unknown:
        raise ReportError("%s: unknown tile %s" % (path, ", ".join(unknown)))
    for group in ("top", "all"):
        if group not in report["insert"]:
            raise ReportError("%s: no insertion line of %s" % (path, group))
    if report["verdict"] == "PASS" and report["failed"]:
        raise ReportError("%s: FLAT TIMING PASS after failed items" % path)


# ----------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------

def ps(value):
    return "%+.1f" % value


def table(caption, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [".. table:: %s" % caption, ""]
    out += ["   " + text for text in [rule, line(header), rule] + [line(row) for row in rows] + [rule]]
    return out + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 72, break_on_hyphens=False) + [""]


def worst(report, kind, delay):
    tile = min(TILES, key=lambda name: report["paths"][(kind, name, delay)])
    return tile, report["paths"][(kind, tile, delay)]


def path_rows(slow, fast, kind):
    rows = []
    for tile in TILES:
        rows.append([tile,
                     ps(slow["paths"][(kind, tile, "max")]), ps(slow["paths"][(kind, tile, "min")]),
                     ps(fast["paths"][(kind, tile, "max")]), ps(fast["paths"][(kind, tile, "min")])])
    return rows


def judged_sentence(slow, fast, kind, what):
    setup_tile, setup = worst(slow, kind, "max")
    hold = min((worst(report, kind, "min") + (CORNERS[report["corner"]],) for report in (slow, fast)),
               key=lambda entry: entry[1])
    return ("The worst judged %s slack is %s ps for setup at SS (%s) and %s ps for hold "
            "at %s (%s)." % (what, ps(setup), setup_tile, ps(hold[1]), hold[2], hold[0]))


def write_document(slow, fast, run, commit):
    out = [
        ".. " + "=" * 70,
        ".. flat_timing_report.rst  Flat timing of both levels by tile",
        ".. " + "=" * 70,
        "..",
        ".. Generated by scripts/flat_timing_report.py from the flat-timing",
        ".. reports. Do not edit by hand: run make flat-timing-report again.",
        "",
    ]
    title = "Quagga-ABW Flat Timing, %s" % run
    out += ["=" * len(title), title, "=" * len(title), ""]

    verdicts = {report["corner"]: report["verdict"] for report in (slow, fast)}
    if all(verdict == "PASS" for verdict in verdicts.values()):
        outcome = "Both corners pass."
    else:
        outcome = "The flat timing fails at %s." % " and ".join(
            CORNERS[corner] for corner in ("slow", "fast") if verdicts[corner] == "FAIL")
    out += paragraph(
        "The flat timing of run %s reads the top after its ECO together with "
        "the eight tiles, each as its own routed netlist with its extracted "
        "parasitics, in mode ``func`` at SS and at FF, one corner a session. "
        "This page was generated from the reports of that run at commit %s. %s"
        % (run, commit, outcome))

    # Selection and verdict
    out += heading("1 Paths and verdict", "=")
    out += paragraph(
        "Setup and hold are the worst paths from register to register of the "
        "whole design. Paths from and to the block's ports are left to sign-off, "
        "since their budgets count from the mean clock arrival that it measures.")
    out += paragraph(
        "A stall path runs through a tile's ``stall`` pin to a clock-gate enable "
        "(``ENA``) inside the same tile, and the worst over every gate of the "
        "tile is given. A broadcast path is the worst path through any of the "
        "tile's ``bc_valid``, ``bc_p`` and ``bc_ds`` pins.")
    out += paragraph(
        "Setup slack at FF is reported but not judged. A corner fails on "
        "negative setup slack at SS or negative hold slack at either corner, "
        "for the whole design and for every stall and broadcast path, and on "
        "the clock insertion limits of section 4.")
    out += paragraph(
        "The table below gives the verdict of each corner, its worst "
        "register-to-register slack in ps and the number of flops on ``clk`` "
        "whose clock arrival was read.")
    out += table("Verdict and register-to-register slack (%s)" % run,
                 ["Figure", "SS", "FF"],
                 [["setup, worst", ps(slow["setup"]), ps(fast["setup"])],
                  ["hold, worst", ps(slow["hold"]), ps(fast["hold"])],
                  ["flops on clk", "{:,}".format(int(slow["pins"])), "{:,}".format(int(fast["pins"]))],
                  ["verdict", slow["verdict"], fast["verdict"]]])
    for report in (slow, fast):
        if report["failed"]:
            out += paragraph("The report at %s lists these failed items:" % CORNERS[report["corner"]])
            out += ["- %s" % item for item in report["failed"]] + [""]

    # Stall
    out += heading("2 Stall to clock-gate enables", "=")
    out += paragraph(
        "The table below gives the worst slack from each tile's ``stall`` pin "
        "to its clock-gate enables, in ps. %s" % judged_sentence(slow, fast, "stall", "stall"))
    out += table("Stall slack by tile (%s)" % run,
                 ["Tile", "Setup SS", "Hold SS", "Setup FF", "Hold FF"],
                 path_rows(slow, fast, "stall"))

    # Broadcast
    out += heading("3 Broadcast of P and dS", "=")
    out += paragraph(
        "The table below gives the worst slack through each tile's broadcast "
        "pins, in ps. %s" % judged_sentence(slow, fast, "bcast", "broadcast"))
    out += table("Broadcast slack by tile (%s)" % run,
                 ["Tile", "Setup SS", "Hold SS", "Setup FF", "Hold FF"],
                 path_rows(slow, fast, "bcast"))

    # Insertion
    out += heading("4 Clock insertion", "=")
    out += paragraph(
        "Insertion is the arrival of the rising edge of ``clk`` at every register "
        "clock pin, counted from the clock port. Clock gates and SRAMs are left "
        "out. A corner fails when the latest flop of the block is clocked more "
        "than %.0f ps after the port, or when the spread over all flops exceeds "
        "%.0f ps." % (INSERTION_LIMIT, SPREAD_LIMIT))
    out += paragraph(
        "The table below gives the earliest and latest arrival and their spread "
        "for each tile, for the top's own flops and for the whole block, in ps.")
    rows = []
    for group in GROUPS:
        name = {"top": "top's own flops", "all": "whole block"}.get(group, group)
        cells = [name]
        for report in (slow, fast):
            earliest, latest, spread = report["insert"][group]
            cells += ["%.1f" % earliest, "%.1f" % latest, "%.1f" % spread]
        rows.append(cells)
    out += table("Clock insertion at the flops (%s)" % run,
                 ["Flops", "Earliest SS", "Latest SS", "Spread SS",
                  "Earliest FF", "Latest FF", "Spread FF"], rows)

    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the flat-timing datasheet.")
    parser.add_argument("--run", required=True, help="run name, such as R030")
    parser.add_argument("--commit", required=True, help="commit the page is generated at")
    parser.add_argument("--slow", default="build/flat/flat_slow.rpt", help="report at SS")
    parser.add_argument("--fast", default="build/flat/flat_fast.rpt", help="report at FF")
    parser.add_argument("--output", default="doc/flat_timing_report.rst", help="document to write")
    arguments = parser.parse_args()

    if not re.match(r"^R\d+$", arguments.run):
        sys.exit("flat timing report: run name %r is not of the form R027" % arguments.run)
    if not re.match(r"^[0-9a-f]{7,40}$", arguments.commit):
        sys.exit("flat timing report: commit %r is not a hexadecimal hash" % arguments.commit)

    try:
        slow = read_report(arguments.slow, "slow")
        fast = read_report(arguments.fast, "fast")
    except ReportError as error:
        sys.exit("flat timing report: %s" % error)

    text = write_document(slow, fast, arguments.run, arguments.commit)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("flat timing report: wrote %s for %s (SS %s, FF %s)"
          % (arguments.output, arguments.run, slow["verdict"], fast["verdict"]))


if __name__ == "__main__":
    main()
