#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_patch.py  Functional patch between two synthesized netlists
# ----------------------------------------------------------------------
"""Compare the released top's synthesized netlist with the one of the
changed RTL, and write the cells that the layout must gain as a Tcl file
for the ECO script.

Every register, clock gate and port keeps its name from one synthesis to
the next, gate names and the structure of unchanged logic do not. A
register whose reset or enable changed keeps its RTL name but gets
another suffix of the flop's kind; it is taken as the released register
and renamed in the layout. Both
netlists are therefore simulated on the same random values of their named
leaves (registers, clock gates, ports, macro outputs), 2^16 patterns at
once, and each net is known by its value vector. A data input (register
D, clock-gate enable, macro input, output port) whose vector differs, or
that is new, gets the cone of the new netlist. Inside that cone, a net
whose vector a released net also has is taken from the released gate that
drives it, if the layout still holds that gate, so that only logic that
is really new is inserted. A vector match is only likely, not proved: the
equivalence check of the final netlist against the new one decides.
"""

import argparse
import hashlib
import re
import sys

# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\((.*?)\)\s*(?:,|$)", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def function_of(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """Output functions of the kit's cells as Python expressions"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            pin = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    cell = function_of(found.group(1))
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    functions.setdefault("smt:" + cell, {})[pin] = found.group(1)
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    text = re.sub(r"\b0\b", "0", text)
                    functions.setdefault(cell, {})[pin] = text
    return functions


def evaluate(text, values):
    return eval(text, {"MASK": MASK}, values) & MASK


def to_smt(text, operands):
    """Liberty function to an SMT-LIB term, operands mapping pins to terms"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|MASK|[01]|[!~&|^()*+]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token in ("!", "~"):
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token in ("1", "MASK"):
            return "true"
        if token == "0":
            return "false"
        return operands[token]

    def conjunction():
        term = primary()
        while peek() in ("*", "&"):
            take()
            term = f"(and {term} {primary()})"
        return term

    def exclusive():
        term = conjunction()
        while peek() == "^":
            take()
            term = f"(xor {term} {conjunction()})"
        return term

    def disjunction():
        term = exclusive()
        while peek() in ("+", "|"):
            take()
            term = f"(or {term} {exclusive()})"
        return term

    return disjunction()


def leaf_vector(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
    import random
    return random.Random(seed).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, macros, functions):
        self.functions = functions
        self.vectors = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        for kind, ranged, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for port in names.split(","):
                port = port.strip()
                bits = [port]
                if ranged:
                    high, low = map(int, ranged[1:-1].split(":"))
                    bits = [f"{port}[{index}]" for index in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            connections = {}
            for pin, value in PIN.findall(pins):
                value = value.strip()
                if value.startswith("{"):
                    parts = [clean(part) for part in value[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = part
                elif value:
                    connections[pin] = clean(value)
            is_macro = master in macros
            self.cells[name] = (master, connections, is_macro)
            for pin, net in connections.items():
                if not is_macro and pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # Macro outputs: a macro pin on a net that no cell or port drives
        for name, (master, connections, is_macro) in self.cells.items():
            if not is_macro:
                continue
            for pin, net in connections.items():
                if net not in self.driver and net not in self.inputs:
                    self.driver[net] = (name, pin)
        self.signatures = {}

    def rename(self, name, to):
        """Give a cell the name that it has in the other netlist"""
        self.cells[to] = self.cells.pop(name)
        for net, (driver, pin) in self.driver.items():
            if driver == name:
                self.driver[net] = (to, pin)
        for net, loads in self.loads.items():
            self.loads[net] = [(to if load == name else load, pin) for load, pin in loads]

    def kind(self, name):
        master = self.cells[name][0]
        if self.cells[name][2]:
            return "macro"
        function = function_of(master)
        if function.startswith("DFF") or function.startswith("SDF"):
            return "register"
        if function.startswith("ICG"):
            return "gate"
        return "logic"

    def leaf(self, net):
        """Reference of a net that the cone copy never enters"""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"netlist_patch: net {net} has no driver")
        name, pin = self.driver[net]
        if self.kind(name) != "logic":
            return ("pin", name, pin)
        return None

    def signature(self, net):
        """Value vector of a net, and its hash"""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.vectors:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.vectors[current] = leaf_vector("|".join(leaf))
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, connections, _ = self.cells[name]
            inputs = [(pin, value) for pin, value in connections.items() if pin not in OUTPUT_PINS]
            waiting = [value for _, value in inputs if value not in self.vectors]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get(function_of(master), {}).get(out_pin)
            if function is None:
                raise SystemExit(f"netlist_patch: no function for {master}/{out_pin}")
            self.vectors[current] = evaluate(function, {pin: self.vectors[value] for pin, value in inputs})
            stack.pop()
        vector = self.vectors[net]
        self.signatures[net] = hashlib.sha1(vector.to_bytes(PATTERNS // 8, "big")).hexdigest()
        return self.signatures[net]

    def smt(self, net, tag, lines, defined):
        """Define the cone of a net as SMT-LIB functions, leaves as shared constants"""
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = f"|{tag}:{current}|"
            if symbol in defined:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                variable = "|leaf:" + ":".join(leaf) + "|"
                if variable not in defined:
                    lines.append(f"(declare-const {variable} Bool)")
                    defined.add(variable)
                lines.append(f"(define-fun {symbol} () Bool {variable})")
                defined.add(symbol)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, connections, _ = self.cells[name]
            inputs = [(pin, value) for pin, value in connections.items() if pin not in OUTPUT_PINS]
            waiting = [value for _, value in inputs if f"|{tag}:{value}|" not in defined]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions["smt:" + function_of(master)][out_pin]
            term = to_smt(function, {pin: f"|{tag}:{value}|" for pin, value in inputs})
            lines.append(f"(define-fun {symbol} () Bool {term})")
            defined.add(symbol)
            stack.pop()
        return f"|{tag}:{net}|"

    def sinks(self):
        """Data inputs whose cones are compared, with their nets"""
        result = {}
        for name, (master, connections, is_macro) in self.cells.items():
            kind = self.kind(name)
            for pin, net in connections.items():
                if is_macro:
                    if self.driver.get(net) != (name, pin):
                        result[(name, pin)] = net
                elif kind == "register" and pin == "D":
                    result[(name, pin)] = net
                elif kind == "gate" and pin == "ENA":
                    result[(name, pin)] = net
        for port in self.outputs:
            result[("port", port)] = port
        return result


# ----------------------------------------------------------------------
# Proof of one pair of nets
# ----------------------------------------------------------------------

def proved_equal(old, old_net, new, new_net, seconds=60):
    """True where the solver shows that no leaf values tell the nets apart"""
    import subprocess
    lines = []
    defined = set()
    left = old.smt(old_net, "old", lines, defined)
    right = new.smt(new_net, "new", lines, defined)
    lines.append(f"(assert (not (= {left} {right})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", f"-T:{seconds}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"netlist_patch: the solver gave no answer on {new_net}: {result.stdout} {result.stderr}")
    return answer == "unsat"


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--macros", default="quagga_tile,fakeram_256x64,fakeram7_256x256")
    parser.add_argument("--prefix", default="window_eco")
    parser.add_argument("--layout-netlist", help="netlist of the layout, whose cells may be reused")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--units", required=True,
                        help="instance paths whose RTL changed; no other sink can change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    macros = set(arguments.macros.split(","))
    functions = read_functions(arguments.liberty)
    old = Netlist(arguments.released, macros, functions)
    new = Netlist(arguments.changed, macros, functions)
    layout_cells = None
    if arguments.layout_netlist:
        text = open(arguments.layout_netlist).read()
        layout_cells = set(clean(name) for _, name, _ in INSTANCE.findall(text[text.index(");") + 2:]))

    # Registers, clock gates and macros must keep their names and clocks.
    def named(netlist):
        return {name for name in netlist.cells if netlist.kind(name) != "logic"}

    # A register that is gone and one that is new with the same RTL name,
    # without the suffix of the flop's kind, are one register.
    def rtl_name(name):
        return name.rsplit("$", 1)[0] if "$" in name else name
    gone = {}
    for name in named(old) - named(new):
        if old.kind(name) == "register":
            gone.setdefault(rtl_name(name), []).append(name)
    renamed = []
    for name in sorted(named(new) - named(old)):
        candidates = gone.get(rtl_name(name), [])
        if new.kind(name) == "register" and len(candidates) == 1:
            renamed.append((candidates[0], name))
            new.rename(name, candidates[0])

    removed = named(old) - named(new)
    if removed:
        raise SystemExit(f"netlist_patch: cells gone from the changed netlist: {sorted(removed)[:10]}")
    added = sorted(named(new) - named(old))
    for name in named(old):
        for pin in ("CLK",):
            if pin in old.cells[name][1] and old.signature(old.cells[name][1][pin]) != new.signature(new.cells[name][1][pin]):
                raise SystemExit(f"netlist_patch: {name} changed its clock")

    # A sink outside the changed units keeps its function, since its RTL
    # and every input that its RTL reads from those units (all registered)
    # are unchanged. Inside them a sink changes where the vectors differ,
    # or where the solver finds leaf values that tell the two apart.
    units = tuple(unit + "." for unit in arguments.units.split(","))
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    changed = []
    proofs = 0
    for key, net in sorted(new_sinks.items()):
        if key[0] in added:
            changed.append(key)
        elif key not in old_sinks:
            raise SystemExit(f"netlist_patch: new sink {key} on a released cell")
        elif not key[0].startswith(units) and key[0] != "port":
            continue
        elif old.signature(old_sinks[key]) != new.signature(net):
            changed.append(key)
        else:
            proofs += 1
            if not proved_equal(old, old_sinks[key], new, net):
                changed.append(key)

    # Released nets by signature, driven by cells that the layout still holds
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if old.kind(name) != "logic" or function_of(old.cells[name][0]) in ("BUF", "TIEHI", "TIELO"):
            continue
        if layout_cells is not None and name not in layout_cells:
            continue
        if not name.startswith(units):
            continue
        reusable.setdefault(old.signature(net), (name, pin))

    references = {}
    new_cells = []
    counter = [0]

    def reference(net):
        if net in references:
            return references[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "pin" and leaf[1] in added:
                result = ["new", f"{leaf[1]}/{leaf[2]}"]
            else:
                result = list(leaf)
            references[net] = result
            return result
        signature = new.signature(net)
        if signature in reusable:
            name, pin = reusable[signature]
            old_net = old.cells[name][1][pin]
            if proved_equal(old, old_net, new, net):
                references[net] = ["pin", name, pin]
                return references[net]
        name, out_pin = new.driver[net]
        master, connections, _ = new.cells[name]
        if function_of(master) == "BUF":
            inputs = [value for pin, value in connections.items() if pin not in OUTPUT_PINS]
            references[net] = reference(inputs[0])
            return references[net]
        counter[0] += 1
        cell = f"{arguments.prefix}_{counter[0]}"
        references[net] = ["new", f"{cell}/{out_pin}"]
        pins = []
        for pin, value in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                if pin != out_pin:
                    references.setdefault(value, ["new", f"{cell}/{pin}"])
                continue
            pins.append((pin, value))
        entry = [cell, master, []]
        new_cells.append(entry)
        for pin, value in pins:
            entry[2].append((pin, reference(value)))
        return references[net]

    sink_lines = []
    for key in changed:
        sink_lines.append((key, reference(new_sinks[key])))

    added_lines = []
    for name in added:
        master, connections, _ = new.cells[name]
        pins = []
        for pin, value in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                continue
            if pin in ("CLK",):
                pins.append((pin, reference(value)))
        added_lines.append((name, master, pins))

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/netlist_patch.py from\n")
        out.write(f"#   {arguments.released}\n#   {arguments.changed}\n\n")
        out.write("set patch_named {\n")
        for name, master, pins in added_lines:
            words = " ".join(f"{pin} {{{' '.join(tcl_word(part) for part in ref)}}}" for pin, ref in pins)
            out.write(f"    {{{tcl_word(name)} {master} {{{words}}}}}\n")
        out.write("}\n\nset patch_cells {\n")
        for cell, master, pins in new_cells:
            words = " ".join(f"{pin} {{{' '.join(tcl_word(part) for part in ref)}}}" for pin, ref in pins)
            out.write(f"    {{{cell} {master} {{{words}}}}}\n")
        out.write("}\n\nset patch_sinks {\n")
        for key, ref in sink_lines:
            out.write(f"    {{{tcl_word(key[0])} {tcl_word(key[1])} {{{' '.join(tcl_word(part) for part in ref)}}}}}\n")
        out.write("}\n\nset patch_renamed {\n")
        for released, changed_name in renamed:
            out.write(f"    {{{tcl_word(released)} {tcl_word(changed_name)}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"released netlist  {arguments.released}\n")
        report.write(f"changed netlist   {arguments.changed}\n\n")
        report.write(f"named cells added {len(added)}\n")
        report.write(f"registers renamed {len(renamed)}\n")
        report.write(f"sinks proved      {proofs}\n")
        report.write(f"sinks changed     {len(changed)}\n")
        report.write(f"gates inserted    {len(new_cells)}\n")
        report.write("\nchanged sinks\n")
        for key in changed:
            report.write(f"  {key[0]} {key[1]}\n")
        report.write("\nregisters renamed\n")
        for released, changed_name in renamed:
            report.write(f"  {released} -> {changed_name}\n")
        report.write("\nnamed cells added\n")
        for name, master, _ in added_lines:
            report.write(f"  {master:24s} {name}\n")
        by_master = {}
        for _, master, _ in new_cells:
            by_master[master] = by_master.get(master, 0) + 1
        report.write("\ngates inserted by cell\n")
        for master, count in sorted(by_master.items()):
            report.write(f"  {master:24s} {count}\n")
    print(f"netlist_patch: {len(added)} named cells added, {len(renamed)} registers renamed, "
          f"{len(changed)} sinks changed, "
          f"{len(new_cells)} gates inserted")


if __name__ == "__main__":
    main()
