#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_arcs.py  Two Liberty views of one block, arc by arc
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\f]|\\\r?\n)+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)

# Every group that a view may hold. Those not compared still have to be
# known, so that a new kind of data in a view is never passed over.
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
KNOWN_GROUPS = {"library", "lu_table_template", "cell", "pin", "bus", "type", "pg_pin",
                "timing"} | set(TABLES)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "string", "punct"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    if value.startswith('"'):
        return value[1:-1]
    return value


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def where(self):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        return f"{self.path}:{line}"

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise LibertyError(f"{self.where()}: file ends inside a group")
        if expected is not None and token[1] != expected:
            raise LibertyError(f"{self.where()}: '{expected}' expected, '{token[1]}' found")
        self.index += 1
        return token

    def arguments(self):
        self.take("(")
        args = []
        current = ""
        while True:
            kind, value, _ = self.take()
            if kind == "punct" and value == ")":
                break
            if kind == "punct" and value == ",":
                args.append(current)
                current = ""
            elif kind == "punct" and value in "{};":
                raise LibertyError(f"{self.where()}: '{value}' inside parentheses")
            else:
                current += unquote(value)
        if current or args:
            args.append(current)
        return [arg.strip() for arg in args]

    def statement(self, parent):
        kind, name, line = self.take()
        if kind != "word":
            raise LibertyError(f"{self.path}:{line}: statement expected, '{name}' found")
        following = self.peek()
        if following[1] == ":":
            self.take(":")
            words = []
            while self.peek()[0] is not None and self.peek()[1] not in (";", "}") \
                    and self.peek()[2] == line:
                words.append(unquote(self.take()[1]))
            if self.peek()[1] == ";":
                self.take(";")
            if not words:
                raise LibertyError(f"{self.path}:{line}: attribute {name} has no value")
            parent.attributes[name] = " ".join(words)
        elif following[1] == "(":
            args = self.arguments()
            if self.peek()[1] == "{":
                if name not in KNOWN_GROUPS:
                    raise LibertyError(f"{self.path}:{line}: unknown group {name}")
                group = Group(name, args, line)
                self.take("{")
                while self.peek()[1] != "}":
                    if self.peek()[0] is None:
                        raise LibertyError(f"{self.where()}: group {name} of line {line} is not closed")
                    self.statement(group)
                self.take("}")
                parent.groups.append(group)
            else:
                if self.peek()[1] == ";":
                    self.take(";")
                parent.complex.setdefault(name, []).append(args)
        else:
            raise LibertyError(f"{self.path}:{line}: ':' or '(' expected after {name}")


def read_liberty(path):
    try:
        with open(path, "rb") as file:
            data = file.read()
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
        text = data.decode("utf-8")
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        raise LibertyError(f"{path}: cannot be read ({error})")
    parser = Parser(tokenize(text, path), path)
    root = Group("file", [], 0)
    while parser.peek()[0] is not None:
        parser.statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise LibertyError(f"{path}: one library group expected at the top")
    return libraries[0]


# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}

AXIS_NAMES = {"input_net_transition": "slew", "related_pin_transition": "related slew",
              "constrained_pin_transition": "pin slew", "total_output_net_capacitance": "load"}

CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
CAP_RANGES = ("rise_capacitance_range", "fall_capacitance_range")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"{where}: '{text}' is not a number")


def numbers(texts, where):
    return [number(value, where) for text in texts for value in text.split(",") if value.strip()]


class View:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        unit = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise LibertyError(f"{path}: time unit {unit} not handled")
        self.time_scale = TIME_UNITS[unit]
        load = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        if len(load) != 2 or load[1].lower() not in CAP_UNITS:
            raise LibertyError(f"{path}: capacitive load unit {load} not handled")
        self.cap_scale = number(load[0], path) * CAP_UNITS[load[1].lower()]

        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.args[0]] = template

        self.cells = {}
        for cell in library.children("cell"):
            self.cells[cell.args[0]] = self.read_cell(cell)

    def scale(self, variable):
        if variable.endswith("transition"):
            return self.time_scale
        if variable.endswith("capacitance"):
            return self.cap_scale
        raise LibertyError(f"{self.path}: table axis {variable} not handled")

    def read_table(self, group):
        where = f"{self.path}:{group.line}"
        template_name = group.args[0] if group.args else "scalar"
        variables = []
        axes = []
        template = self.templates.get(template_name)
        if template_name != "scalar" and template is None:
            raise LibertyError(f"{where}: no template {template_name}")
        for position in (1, 2, 3):
            variable = template.attributes.get(f"variable_{position}") if template else None
            if variable is None:
                break
            source = group if f"index_{position}" in group.complex else template
            if f"index_{position}" not in source.complex:
                raise LibertyError(f"{where}: no index_{position} for {template_name}")
            scale = self.scale(variable)
            variables.append(variable)
            axes.append([value * scale for value in numbers(source.complex[f"index_{position}"][0], where)])
        if "values" not in group.complex:
            raise LibertyError(f"{where}: {group.kind} has no values")
        rows = [numbers([text], where) for text in group.complex["values"][0]]
        if len(axes) < 2:
            rows = [numbers(group.complex["values"][0], where)]
        values = [value * self.time_scale for row in rows for value in row]
        row_count = 1
        for axis in axes[:-1]:
            row_count *= len(axis)
        expected = row_count * (len(axes[-1]) if axes else 1)
        if len(values) != expected or len(rows) != row_count or len(set(map(len, rows))) != 1:
            raise LibertyError(f"{where}: {group.kind} holds {len(values)} values in {len(rows)} rows, "
                               f"its axes {expected} in {row_count}")
        return {"variables": variables, "axes": axes, "values": values}

    def read_arcs(self, pin):
        arcs = {}
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "").split() or [""]
            condition = timing.attributes.get("sdf_cond", timing.attributes.get("when", ""))
            tables = {}
            for group in timing.groups:
                if group.kind not in TABLES or group.kind in tables:
                    raise LibertyError(f"{self.path}:{group.line}: group {group.kind} not expected here")
                tables[group.kind] = self.read_table(group)
            for related_pin in related:
                key = (related_pin, timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("timing_sense", ""), condition)
                occurrence = 1
                while key + (occurrence,) in arcs:
                    occurrence += 1
                arcs[key + (occurrence,)] = tables
        return arcs

    def read_pin(self, group, inherited):
        where = f"{self.path}:{group.line}"
        attributes = dict(inherited)
        attributes.update(group.attributes)
        pin = {"direction": attributes.get("direction", ""), "values": {}}
        for attribute in CAPACITANCES:
            if attribute in group.attributes:
                pin["values"][attribute] = number(group.attributes[attribute], where) * self.cap_scale
        for attribute in CAP_RANGES:
            if attribute in group.complex:
                low, high = numbers(group.complex[attribute][0], where)
                pin["values"][attribute + " low"] = low * self.cap_scale
                pin["values"][attribute + " high"] = high * self.cap_scale
        if "max_transition" in group.attributes:
            pin["values"]["max_transition"] = number(group.attributes["max_transition"], where) * self.time_scale
        if "max_capacitance" in group.attributes:
            pin["values"]["max_capacitance"] = number(group.attributes["max_capacitance"], where) * self.cap_scale
        pin["arcs"] = self.read_arcs(group)
        return pin

    def read_cell(self, cell):
        pins = {}
        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    pins[name] = self.read_pin(group, {})
            elif group.kind == "bus":
                inherited = {"direction": group.attributes.get("direction", "")}
                pins[group.args[0]] = self.read_pin(group, {})
                for member in group.children("pin"):
                    for name in member.args:
                        pins[name] = self.read_pin(member, inherited)
                for other in group.groups:
                    if other.kind not in ("pin", "timing"):
                        raise LibertyError(f"{self.path}:{other.line}: group {other.kind} inside bus")
            elif group.kind not in ("pg_pin",):
                raise LibertyError(f"{self.path}:{group.line}: group {group.kind} inside cell")
        return pins


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def segment(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    span = axis[low + 1] - axis[low]
    return low, low + 1, (x - axis[low]) / span if span else 0.0


# Linear on each axis, beyond the ends too, as the timer reads a table
def lookup(table, point):
    axes = table["axes"]
    if not axes:
        return table["values"][0]
    strides = [1] * len(axes)
    for position in range(len(axes) - 2, -1, -1):
        strides[position] = strides[position + 1] * len(axes[position + 1])
    corners = [(0, 1.0)]
    for position, axis in enumerate(axes):
        low, high, fraction = segment(axis, point[position])
        step = []
        for offset, weight in corners:
            step.append((offset + low * strides[position], weight * (1.0 - fraction)))
            if high != low:
                step.append((offset + high * strides[position], weight * fraction))
        corners = step
    return sum(table["values"][offset] * weight for offset, weight in corners)


def grid(axes):
    points = [()]
    for axis in axes:
        points = [point + (value,) for point in points for value in axis]
    return points


def compare_tables(before, after):
    """Largest rise and fall of after less before, with their points.
    Tables on other index points are compared on the points of both."""
    if sorted(before["variables"]) != sorted(after["variables"]):
        raise LibertyError(f"table axes {before['variables']} against {after['variables']}")
    order = [after["variables"].index(variable) for variable in before["variables"]]
    after_axes = [after["axes"][position] for position in order]
    index_moved = after_axes != before["axes"]

    if index_moved:
        changes = []
        for point in grid([sorted(set(old) | set(new)) for old, new in zip(before["axes"], after_axes)]):
            after_point = [0.0] * len(point)
            for position, source in enumerate(order):
                after_point[source] = point[position]
            changes.append((lookup(after, after_point) - lookup(before, point), point))
    else:
        changes = [(new - old, point) for point, old, new
                   in zip(grid(before["axes"]), before["values"], after["values"])]

    # Rounded, so that an even shift of a table is placed at its first point
    changes = [(round(change, 6), point) for change, point in changes]

    rise = max(changes, key=lambda change: change[0])
    fall = min(changes, key=lambda change: change[0])
    return (max(rise[0], 0.0), rise[1]), (min(fall[0], 0.0), fall[1]), index_moved


def describe_point(variables, point):
    if not point:
        return "scalar"
    return ", ".join(f"{AXIS_NAMES.get(variable, variable)} {value:g}"
                     for variable, value in zip(variables, point))


# ----------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "three_state_enable", "three_state_disable"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling",
               "min_pulse_width", "minimum_period"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}

COST_ORDER = ["setup at the top", "hold at the top", "clock pulse or period", "input load"]


def arc_roles(arcs):
    """Early or late role of each delay arc. The timer writes a view's
    early times into a second group of the same arc that carries an
    sdf_cond, so such a pair is split; a lone group serves both."""
    roles = {}
    for key in arcs:
        condition = key[3]
        twin = [other for other in arcs if other[:3] == key[:3] and other != key]
        if not twin:
            roles[key] = "both"
        elif condition and any(not other[3] for other in twin):
            roles[key] = "early"
        elif not condition and any(other[3] for other in twin):
            roles[key] = "late"
        else:
            roles[key] = "both"
    return roles


# The top reads each table near one point: the slews that its drivers
# and clock tree give, and the load of the tile's port budget.
OPERATING = {"input_net_transition": 40.0, "related_pin_transition": 40.0,
             "constrained_pin_transition": 40.0, "total_output_net_capacitance": 5.0}


def change_at_operating_point(before, after):
    def value(table):
        return lookup(table, [OPERATING.get(variable, 0.0) for variable in table["variables"]])
    point = [OPERATING.get(variable, 0.0) for variable in before["variables"]]
    return round(value(after) - value(before), 6), tuple(point)


def costs(key, role, table_name, change, least):
    """A change at the operating point that the top pays for, if it is
    larger than the least change that counts"""
    timing_type = key[1]
    found = []
    if timing_type in DELAY_TYPES and table_name.startswith("cell_"):
        if role in ("late", "both") and change[0] > least:
            found.append(("setup at the top", change))
        if role in ("early", "both") and change[0] < -least:
            found.append(("hold at the top", change))
    elif timing_type in SETUP_TYPES and change[0] > least:
        found.append(("setup at the top" if timing_type.startswith(("setup", "recovery"))
                      else "clock pulse or period", change))
    elif timing_type in HOLD_TYPES and change[0] > least:
        found.append(("hold at the top", change))
    return found


def arc_label(key, role):
    related, timing_type, sense, condition, occurrence = key
    words = [timing_type]
    if sense:
        words.append(sense)
    if role in ("early", "late"):
        words.append(role)
    elif condition:
        words.append(f"when {condition}")
    if occurrence > 1:
        words.append(f"#{occurrence}")
    return related or "-", " ".join(words)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(before, after, least):
    problems = []
    moved = []
    cost_rows = []
    counts = {"pins": 0, "arcs": 0, "tables": 0}

    for cell in sorted(set(before.cells) | set(after.cells)):
        if cell not in after.cells:
            problems.append(f"cell {cell} only in the first view")
            continue
        if cell not in before.cells:
            problems.append(f"cell {cell} only in the second view")
            continue
        old_pins = before.cells[cell]
        new_pins = after.cells[cell]
        for name in sorted(set(old_pins) | set(new_pins), key=natural):
            if name not in new_pins:
                problems.append(f"pin {name} only in the first view")
                continue
            if name not in old_pins:
                problems.append(f"pin {name} only in the second view")
                continue
            old = old_pins[name]
            new = new_pins[name]
            counts["pins"] += 1
            if old["direction"] != new["direction"]:
                problems.append(f"pin {name} is {old['direction']} in the first view, "
                                f"{new['direction']} in the second")

            # An input costs the top once, by its largest growth.
            load_growth = None
            for attribute in sorted(set(old["values"]) | set(new["values"])):
                if attribute not in old["values"] or attribute not in new["values"]:
                    problems.append(f"pin {name} has {attribute} in one view only")
                    continue
                change = round(new["values"][attribute] - old["values"][attribute], 6)
                if change == 0:
                    continue
                unit = "ps" if attribute == "max_transition" else "fF"
                row = (name, "-", "pin", attribute, change, unit, "", False)
                moved.append(row)
                if old["direction"] == "input" and attribute.split()[0] in CAPACITANCES + CAP_RANGES \
                        and change > 0 and (load_growth is None or change > load_growth[4]):
                    load_growth = row
            if load_growth is not None:
                cost_rows.append(load_growth + ("input load",))

            old_roles = arc_roles(old["arcs"])
            new_roles = arc_roles(new["arcs"])
            for key in sorted(set(old["arcs"]) | set(new["arcs"])):
                related, label = arc_label(key, old_roles.get(key, new_roles.get(key)))
                if key not in new["arcs"]:
                    problems.append(f"arc {name} from {related} {label} only in the first view")
                    continue
                if key not in old["arcs"]:
                    problems.append(f"arc {name} from {related} {label} only in the second view")
                    continue
                if old_roles[key] != new_roles[key]:
                    problems.append(f"arc {name} from {related} {label} is {old_roles[key]} in the "
                                    f"first view, {new_roles[key]} in the second")
                    continue
                counts["arcs"] += 1
                old_tables = old["arcs"][key]
                new_tables = new["arcs"][key]
                for table_name in TABLES:
                    if table_name not in old_tables and table_name not in new_tables:
                        continue
                    if table_name not in old_tables or table_name not in new_tables:
                        problems.append(f"arc {name} from {related} {label} has {table_name} "
                                        f"in one view only")
                        continue
                    counts["tables"] += 1
                    try:
                        rise, fall, index_moved = compare_tables(old_tables[table_name],
                                                                 new_tables[table_name])
                    except LibertyError as error:
                        problems.append(f"arc {name} from {related} {label} {table_name}: {error}")
                        continue
                    if rise[0] == 0 and fall[0] == 0 and not index_moved:
                        continue
                    variables = old_tables[table_name]["variables"]
                    largest = rise if rise[0] >= -fall[0] else fall
                    moved.append((name, related, label, table_name, largest[0], "ps",
                                  describe_point(variables, largest[1]), index_moved))
                    operating = change_at_operating_point(old_tables[table_name], new_tables[table_name])
                    for reason, change in costs(key, old_roles[key], table_name, operating, least):
                        cost_rows.append((name, related, label, table_name, change[0], "ps",
                                          describe_point(variables, change[1]), index_moved, reason))
    return problems, moved, cost_rows, counts


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def change_text(value, unit):
    return f"{value:+.4f} fF" if unit == "fF" else f"{value:+.2f} ps"


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty views of one block arc by arc.")
    parser.add_argument("before", help="view of the released block (may be gzipped)")
    parser.add_argument("after", help="view of the new block (may be gzipped)")
    parser.add_argument("--corner", default="", help="corner named in the report")
    parser.add_argument("--least", type=float, default=0.5,
                        help="least change in ps at the operating point that costs the top")
    options = parser.parse_args()

    print(f"before   {options.before}")
    print(f"after    {options.after}")
    if options.corner:
        print(f"corner   {options.corner}")
    try:
        before = View(options.before)
        after = View(options.after)
    except LibertyError as error:
        print(f"ARCS FAIL {error}")
        return 1

    problems, moved, cost_rows, counts = compare(before, after, options.least)
    print(f"compared {counts['pins']} pins, {counts['arcs']} arcs, {counts['tables']} tables")
    print("change   after less before, the largest at any index point of either table")
    print("cost     after less before at slews of 40 ps and a load of 5 fF, over "
          f"{options.least:g} ps")
    print()

    if problems:
        print(f"Not comparable ({len(problems)})")
        for problem in problems:
            print(f"  {problem}")
        print()

    heading = f"{'pin':<18} {'related':<8} {'arc':<34} {'table':<28} {'change':>12}  at"
    print(f"Moved values ({len(moved)})")
    if moved:
        print(heading)
        for name, related, label, table, change, unit, where, index_moved in moved:
            notes = [where] if where else []
            if index_moved:
                notes.append("index moved")
            print(f"{name:<18} {related:<8} {label:<34} {table:<28} {change_text(change, unit):>12}  "
                  f"{', '.join(notes)}")
    print()

    # Largest cost first within each kind
    cost_rows.sort(key=lambda row: (COST_ORDER.index(row[8]), -abs(row[4])))
    print(f"Changes that cost the top ({len(cost_rows)})")
    if cost_rows:
        print(heading.replace("  at", "  cost, at"))
        for name, related, label, table, change, unit, where, index_moved, reason in cost_rows:
            notes = [reason] + ([where] if where else [])
            print(f"{name:<18} {related:<8} {label:<34} {table:<28} {change_text(change, unit):>12}  "
                  f"{', '.join(notes)}")
    print()

    if problems:
        print(f"ARCS FAIL {len(problems)} not comparable, first: {problems[0]}")
        return 1
    if counts["pins"] == 0 or counts["arcs"] == 0:
        print("ARCS FAIL no pin or no arc compared")
        return 1
    if not moved:
        print("ARCS SAME")
        return 0
    print(f"ARCS CHANGED {len(moved)}, {len(cost_rows)} cost the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
