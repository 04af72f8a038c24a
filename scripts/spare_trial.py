#!/usr/bin/env python3
# ============================================================================
# spare_trial.py -- hold register fix mapped onto the spare cells
# ============================================================================

import argparse
import collections
import glob
import gzip
import os
import re
import statistics
import sys
import traceback

TIE_HIGH = "1'b1"
TIE_LOW = "1'b0"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SCAN_PINS = {"SI", "SE"}


class TrialError(Exception):
    pass


# ---- spare types ----
# Fix type of each spare master stem
SPARE_TYPE = {
    "SDFH": "FLOP", "NAND2": "NAND2", "NOR2": "NOR2", "AND2": "AND2", "OR2": "OR2",
    "AO22": "AO22", "AOI22": "AOI22", "XOR2": "XOR2", "INV": "INV", "BUF": "BUF",
}
TYPE_ORDER = ["FLOP", "NAND2", "NOR2", "AND2", "OR2", "AO22", "AOI22", "XOR2", "INV", "BUF"]
TYPE_PINS = {
    "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"], "OR2": ["A", "B"],
    "XOR2": ["A", "B"], "AO22": ["A1", "A2", "B1", "B2"], "AOI22": ["A1", "A2", "B1", "B2"],
    "INV": ["A"], "BUF": ["A"],
}

# AND and OR input pairs by position
AND_PAIRS = {"AND2": [(0, 1)], "NAND2": [(0, 1)], "AO22": [(0, 1), (2, 3)], "AOI22": [(0, 1), (2, 3)]}
OR_PAIRS = {"OR2": [(0, 1)], "NOR2": [(0, 1)]}

# ---- decompositions ----
# Each master stem of the library as a tree of spare types over its own
# pins. A tie input (1 or 0) narrows an AO22 or AOI22 to one AND pair and
# an input, and takes the module's tie cell.
DECOMPOSE = {
    "NAND2": "NAND2(A,B)",
    "NOR2": "NOR2(A,B)",
    "AND2": "AND2(A,B)",
    "OR2": "OR2(A,B)",
    "XOR2": "XOR2(A,B)",
    "XNOR2": "INV(XOR2(A,B))",
    "AO22": "AO22(A1,A2,B1,B2)",
    "AOI22": "AOI22(A1,A2,B1,B2)",
    "INV": "INV(A)",
    "CKINVDC": "INV(A)",
    "BUF": "BUF(A)",
    "HB1": "BUF(A)",
    "HB2": "BUF(A)",
    "HB3": "BUF(A)",
    "HB4": "BUF(A)",
    "AND3": "AND2(AND2(A,B),C)",
    "AND4": "AND2(AND2(A,B),AND2(C,D))",
    "AND5": "AND2(AND2(AND2(A,B),AND2(C,D)),E)",
    "NAND3": "NAND2(AND2(A,B),C)",
    "NAND4": "NAND2(AND2(A,B),AND2(C,D))",
    "NAND5": "NAND2(AND2(AND2(A,B),AND2(C,D)),E)",
    "OR3": "OR2(OR2(A,B),C)",
    "OR4": "OR2(OR2(A,B),OR2(C,D))",
    "OR5": "OR2(OR2(OR2(A,B),OR2(C,D)),E)",
    "NOR3": "NOR2(OR2(A,B),C)",
    "NOR4": "NOR2(OR2(A,B),OR2(C,D))",
    "NOR5": "NOR2(OR2(OR2(A,B),OR2(C,D)),E)",
    "AO21": "AO22(A1,A2,B,1)",
    "AOI21": "AOI22(A1,A2,B,1)",
    "AO211": "AO22(A1,A2,OR2(B,C),1)",
    "AOI211": "AOI22(A1,A2,OR2(B,C),1)",
    "AO221": "OR2(AO22(A1,A2,B1,B2),C)",
    "AOI221": "NOR2(AO22(A1,A2,B1,B2),C)",
    "AO222": "AO22(C1,C2,AO22(A1,A2,B1,B2),1)",
    "AOI222": "AOI22(C1,C2,AO22(A1,A2,B1,B2),1)",
    "AO31": "AO22(AND2(A1,A2),A3,B,1)",
    "AOI31": "AOI22(AND2(A1,A2),A3,B,1)",
    "AO32": "AO22(AND2(A1,A2),A3,B1,B2)",
    "AOI32": "AOI22(AND2(A1,A2),A3,B1,B2)",
    "AO33": "AO22(AND2(A1,A2),A3,AND2(B1,B2),B3)",
    "AOI33": "AOI22(AND2(A1,A2),A3,AND2(B1,B2),B3)",
    "OA21": "AND2(OR2(A1,A2),B)",
    "OAI21": "NAND2(OR2(A1,A2),B)",
    "OA211": "AND2(OR2(A1,A2),AND2(B,C))",
    "OAI211": "NAND2(OR2(A1,A2),AND2(B,C))",
    "OA22": "AND2(OR2(A1,A2),OR2(B1,B2))",
    "OAI22": "NAND2(OR2(A1,A2),OR2(B1,B2))",
    "OA221": "AND2(AND2(OR2(A1,A2),OR2(B1,B2)),C)",
    "OAI221": "NAND2(AND2(OR2(A1,A2),OR2(B1,B2)),C)",
    "OA31": "AND2(OR2(OR2(A1,A2),A3),B1)",
    "OAI31": "NAND2(OR2(OR2(A1,A2),A3),B)",
    "OAI32": "NAND2(OR2(OR2(A1,A2),A3),OR2(B1,B2))",
    "OA33": "AND2(OR2(OR2(A1,A2),A3),OR2(OR2(B1,B2),B3))",
    "OAI33": "NAND2(OR2(OR2(A1,A2),A3),OR2(OR2(B1,B2),B3))",
    "MAJ": "AO22(A,B,C,OR2(A,B))",
    "MAJI": "AOI22(A,B,C,OR2(A,B))",
}


def stem_of(master):
    match = re.match(r"^([A-Z0-9]+?)x(p\d+|\d+)", master)
    return match.group(1) if match else master.split("_")[0]


def short(master):
    return re.sub(r"_ASAP7_75t_", "_", master)


def key(name):
    return name.replace("\\", "")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def open_text(path):
    if not os.path.isfile(path):
        raise TrialError("missing file %s" % path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---- change ----
def tcl_words(text, where):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 1
            end = index + 1
            while depth:
                if end >= len(text):
                    raise TrialError("%s: unbalanced braces" % where)
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_change(path):
    with open_text(path) as handle:
        text = handle.read()
    lists = {}
    for match in re.finditer(r"^set (\w+) \{\n(.*?)^\}", text, re.M | re.S):
        lists[match.group(1)] = [tcl_words(item, "%s %s" % (path, match.group(1)))
                                 for item in tcl_words(match.group(2), path)]
    for name in ("hold_registers", "hold_gates"):
        if name not in lists:
            raise TrialError("%s: no list %s" % (path, name))

    registers = []
    for item in lists["hold_registers"]:
        if len(item) != 5:
            raise TrialError("%s: register entry of %d fields: %s" % (path, len(item), " ".join(item)[:80]))
        registers.append({"name": item[0], "master": item[1], "d": item[2], "qn": item[3]})
    gates = []
    for item in lists["hold_gates"]:
        if len(item) != 3:
            raise TrialError("%s: gate entry of %d fields: %s" % (path, len(item), " ".join(item)[:80]))
        pins = tcl_words(item[2], path)
        if len(pins) % 2:
            raise TrialError("%s: odd pin list of %s" % (path, item[0]))
        connections = dict(zip(pins[0::2], pins[1::2]))
        outputs = [pin for pin in connections if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            raise TrialError("%s: %s has %d outputs" % (path, item[0], len(outputs)))
        output = outputs[0]
        inputs = {pin: net for pin, net in connections.items() if pin != output}
        gates.append({"name": item[0], "master": item[1], "inputs": inputs, "output": connections[output]})

    # Cells of the layout that the fix takes out, where the change was
    # restated on a layout that has its own logic for the fix registers
    superseded = [item[0] for item in lists.get("hold_superseded", [])]
    return registers, gates, superseded


def fix_cone(registers, gates, pattern):
    """Fix registers and the change's gates in their fan-in cone."""
    fix_registers = [register for register in registers if re.search(pattern, register["name"])]
    if not fix_registers:
        raise TrialError("no register of the change matches %s" % pattern)
    driver = {}
    for register in registers:
        driver[register["qn"]] = ("register", register)
    for gate in gates:
        driver[gate["output"]] = ("gate", gate)

    cone = {}
    boundary = set()
    stack = [register["d"] for register in fix_registers]
    while stack:
        net = stack.pop()
        kind, cell = driver.get(net, (None, None))
        if kind is None:
            boundary.add(net)
        elif kind == "register":
            if cell not in fix_registers:
                boundary.add(net)
        elif cell["name"] not in cone:
            cone[cell["name"]] = cell
            stack.extend(cell["inputs"].values())
    ordered = [gate for gate in gates if gate["name"] in cone]
    return fix_registers, ordered, boundary


# ---- decomposition ----
def expand(gate):
    """Spare cells of one gate; raises KeyError with the reason when none."""
    stem = stem_of(gate["master"])
    formula = DECOMPOSE.get(stem)
    if formula is None:
        raise KeyError("no decomposition for %s" % stem)
    tokens = re.findall(r"[A-Za-z0-9]+|[(),]", formula)
    units = []
    used = set()

    def build(index, output):
        word = tokens[index]
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            inputs = []
            index += 2
            while True:
                net, index = build(index, None)
                inputs.append(net)
                index += 1
                if tokens[index - 1] == ")":
                    break
            if len(inputs) != len(TYPE_PINS.get(word, [])):
                raise KeyError("the %s table entry gives %s %d inputs" % (stem, word, len(inputs)))
            unit = {"type": word, "inputs": inputs, "origin": gate["name"], "master": gate["master"]}
            units.append(unit)
            unit["output"] = output if output else "%s:n%d" % (gate["name"], len(units))
            return unit["output"], index
        if word == "1":
            return TIE_HIGH, index + 1
        if word == "0":
            return TIE_LOW, index + 1
        if word not in gate["inputs"]:
            raise KeyError("pin %s of the %s table entry is not on %s" % (word, stem, gate["master"]))
        used.add(word)
        return gate["inputs"][word], index + 1

    build(0, gate["output"])
    if used != set(gate["inputs"]):
        raise KeyError("pins %s of %s are not in the %s table entry"
                       % (",".join(sorted(set(gate["inputs"]) - used)), gate["master"], stem))
    return formula, units


def redundant(units, registers):
    """A narrowing gate that shared input nets make a wire, and the net that
    replaces its output, or None."""
    loads = collections.Counter()
    for unit in units:
        loads.update(unit["inputs"])
    loads.update(register["d"] for register in registers)
    driver = {unit["output"]: unit for unit in units}
    for unit in units:
        if unit["type"] in ("AND2", "OR2") and unit["inputs"][0] == unit["inputs"][1]:
            return unit, unit["inputs"][0]

        # x.y paired with y is x.y, so the inner AND2 gives way to x
        for pairs, kind in ((AND_PAIRS, "AND2"), (OR_PAIRS, "OR2")):
            for first, second in pairs.get(unit["type"], []):
                for inner, other in ((first, second), (second, first)):
                    source = driver.get(unit["inputs"][inner])
                    if (source and source["type"] == kind and loads[source["output"]] == 1
                            and unit["inputs"][other] in source["inputs"]):
                        rest = [net for net in source["inputs"] if net != unit["inputs"][other]]
                        return source, rest[0] if rest else unit["inputs"][other]
    return None


def simplify(units, registers):
    dropped = 0
    while True:
        found = redundant(units, registers)
        if found is None:
            return dropped
        victim, replacement = found
        units.remove(victim)
        for unit in units:
            unit["inputs"] = [replacement if net == victim["output"] else net for net in unit["inputs"]]
        for register in registers:
            if register["d"] == victim["output"]:
                register["d"] = replacement
        dropped += 1


# ---- spare map and clock leaves ----
def read_spare_map(path):
    spares = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            field = line.split()
            if len(field) != 12:
                raise TrialError("%s:%d: %d columns, 12 expected" % (path, number, len(field)))
            try:
                x, y = float(field[3]), float(field[4])
            except ValueError:
                raise TrialError("%s:%d: place %s %s is not a number" % (path, number, field[3], field[4]))
            instance, master, module = field[0], field[1], field[7]
            if not instance.startswith(module + "_"):
                raise TrialError("%s:%d: %s is not in module %s" % (path, number, instance, module))
            spares.append({
                "instance": instance, "master": master, "vt": field[2], "point": (x, y), "region": field[6],
                "module": module, "tie": field[8], "leaf": field[9], "role": instance[len(module) + 1:],
                "type": SPARE_TYPE.get(stem_of(master)),
            })
    if not spares:
        raise TrialError("%s: no spare" % path)
    return spares


def read_clock(path):
    kinds = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            field = line.split()
            if not field or field[0].startswith("#") or field[0] in ("reg", "gate"):
                continue
            if field[0] != "leaf" or len(field) < 4 or field[2] not in ("free", "idle", "enable"):
                raise TrialError("%s:%d: cannot read %s" % (path, number, line.strip()[:80]))
            kinds[field[1]] = field[2]
    if not kinds:
        raise TrialError("%s: no clock leaf" % path)
    return kinds


def read_slack(path, columns):
    values = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            field = line.split()
            if len(field) != columns:
                raise TrialError("%s:%d: %d columns, %d expected" % (path, number, len(field), columns))
            try:
                numbers = [float(value) for value in field[1:]]
            except ValueError:
                raise TrialError("%s:%d: not a number in %s" % (path, number, line.strip()[:80]))
            values[key(field[0])] = numbers if columns > 2 else numbers[0]
    if not values:
        raise TrialError("%s: empty" % path)
    return values


# ---- layout ----
class Layout:
    """Cell origins, port places and net connections of the DEF."""

    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.dbu = None
        section = None
        statement = ""
        net = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = float(text.split()[3])
                    elif text.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = text.split()[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                if section == "NETS":
                    if text.startswith("- "):
                        field = text.split()
                        net = key(field[1])
                        self.nets[net] = []
                        statement = text[2 + len(field[1]) + 1:]
                    elif net is None:
                        continue
                    else:
                        statement = text
                    body = statement.split("+")[0].split(";")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                        connection = (key(instance), pin)
                        self.nets[net].append(connection)
                        self.pin_net[connection] = net
                    if "+" in statement or ";" in statement:
                        net = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                field = statement.split()
                statement = ""
                if len(field) < 3 or field[0] != "-":
                    continue
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(field))
                if section == "COMPONENTS":
                    point = (int(place.group(1)), int(place.group(2))) if place else None
                    self.cells[key(field[1])] = (field[2], point)
                elif section == "PINS" and place:
                    self.ports[key(field[1])] = (int(place.group(1)), int(place.group(2)))
        if self.dbu is None or not self.cells or not self.nets:
            raise TrialError("%s: no units, components or nets" % path)

    def point(self, instance):
        master, place = self.cells.get(instance, (None, None))
        if place is None:
            return None
        return (place[0] / self.dbu, place[1] / self.dbu)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                port = self.ports.get(key(pin))
                return ("port " + pin, port and (port[0] / self.dbu, port[1] / self.dbu))
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                return (instance, self.point(instance))
        return None


# ---- liberty ----
class Liberty:
    """Tables of the wanted cells, from every SS library of their flavours."""

    FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

    def __init__(self, folder, masters):
        self.cells = {}
        self.templates = {}
        self.files = []
        self.outside = set()
        wanted = set(masters)
        flavours = set()
        for master in wanted:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not match:
                raise TrialError("no flavour in master %s" % master)
            flavours.add(self.FLAVOUR[match.group(1)])
        paths = sorted(path for flavour in flavours
                       for path in glob.glob(os.path.join(folder, "*_%s_SS_*.lib*" % flavour)))
        if not paths:
            raise TrialError("no SS Liberty file in %s" % folder)
        for path in paths:
            if wanted <= set(self.cells):
                break
            self.read(path, wanted)
        missing = sorted(wanted - set(self.cells))
        if missing:
            raise TrialError("Liberty lacks %s" % ", ".join(missing))

    def read(self, path, wanted):
        self.files.append(os.path.basename(path))
        group = None
        depth = 0
        lines = []
        with open_text(path) as handle:
            for line in handle:
                if group is None:
                    if not line.lstrip().startswith(("cell", "lu_table_template")):
                        continue
                    match = re.match(r"\s*(cell|lu_table_template)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
                    if not match or (match.group(1) == "cell" and match.group(2) not in wanted):
                        continue
                    group = match.groups()
                    depth = 0
                    lines = []
                lines.append(line)
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    tree = parse_group("".join(lines))
                    if group[0] == "cell":
                        self.cells[group[1]] = tree
                    else:
                        self.templates[group[1]] = tree
                    group = None

    def table_value(self, table, first, second):
        """Value of a 7x7 table, linear between and beyond its points."""
        template = self.templates.get(table["args"][0], {"attributes": {}})
        axes = {}
        for index in ("1", "2"):
            values = table["attributes"].get("index_" + index) or template["attributes"].get("index_" + index)
            variable = template["attributes"].get("variable_" + index, "")
            if values:
                axes[index] = ([float(value) for value in values[0].split(",")], variable)
        rows = [[float(value) for value in row.split(",")] for row in table["attributes"]["values"]]
        load_first = "capacitance" in axes.get("1", ([], ""))[1]
        along = (second, first) if load_first else (first, second)
        inside = all(axis[0] <= value <= axis[-1] for (axis, variable), value in zip(
            [axes[index] for index in sorted(axes)], along))
        if "2" not in axes:
            return interpolate(axes["1"][0], [row[0] for row in rows] if len(rows) > 1 else rows[0], along[0]), inside
        column = [interpolate(axes["2"][0], row, along[1]) for row in rows]
        return interpolate(axes["1"][0], column, along[0]), inside

    def arcs(self, master, output=None, related=None, kinds=("combinational",), tables=("cell_rise", "cell_fall"),
             first=20.0, second=1.0):
        cell = self.cells[master]
        values = []
        for pin in cell["groups"]:
            if pin["name"] != "pin" or (output and pin["args"][0] != output):
                continue
            for timing in pin["groups"]:
                if timing["name"] != "timing":
                    continue
                kind = timing["attributes"].get("timing_type", ["combinational"])[0]
                pin_from = timing["attributes"].get("related_pin", [""])[0]
                if kind not in kinds or (related and pin_from != related):
                    continue
                for table in timing["groups"]:
                    if table["name"] in tables:
                        value, inside = self.table_value(table, first, second)
                        values.append(value)
                        if not inside:
                            self.outside.add(master)
        if not values:
            raise TrialError("Liberty has no %s arc of %s" % ("/".join(kinds), master))
        return max(values)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def parse_group(text):
    """Tree of one Liberty group: name, arguments, attributes, subgroups."""
    text = re.sub(r"\\\s*\n", " ", text)
    # Some simple attributes end at the line without a semicolon, so one is
    # added before the tokens are read.
    text = re.sub(r"^(\s*\w+\s*:[^;\n{}]*?)\s*$", r"\1;", text, flags=re.M)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"name": tokens[position], "args": [], "attributes": {}, "groups": []}
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                node["args"].append(tokens[position].strip('"'))
            position += 1
        position += 2
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                value = []
                position += 2
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                node["attributes"][name] = [" ".join(value)]
                position += 1
                continue
            end = position + 2
            while tokens[end] != ")":
                end += 1
            if tokens[end + 1] == "{":
                node["groups"].append(group())
            else:
                node["attributes"][name] = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == ";":
                    position += 1
        position += 1
        return node

    return group()


# ---- graph ----
def topological(units, driver_of):
    names = {unit["name"]: unit for unit in units}
    waiting = {name: sum(1 for net in unit["inputs"] if driver_of.get(net) in names) for name, unit in names.items()}
    loads = collections.defaultdict(list)
    for name, unit in names.items():
        for net in unit["inputs"]:
            if driver_of.get(net) in names:
                loads[driver_of[net]].append(name)
    ready = [unit["name"] for unit in units if waiting[unit["name"]] == 0]
    order = []
    while ready:
        name = ready.pop(0)
        order.append(name)
        for load in loads[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(names):
        raise TrialError("the fix's gates form a loop")
    return order


def critical_path(origin, source):
    steps = []
    while origin is not None and len(steps) < 40:
        steps.append(origin.split("/")[-1])
        origin = source.get(origin)
    return " < ".join(steps)


# ---- assignment ----
class Assignment:
    def __init__(self, spares, kinds):
        self.free = collections.defaultdict(list)
        for spare in spares:
            if spare["type"] == "FLOP" and kinds.get(spare["leaf"]) != "free":
                continue
            if spare["type"]:
                self.free[spare["type"]].append(spare)
        self.taken = {}

    def take(self, name, kind, point):
        candidates = self.free.get(kind, [])
        if not candidates:
            return None
        best = min(candidates, key=lambda spare: (distance(spare["point"], point), spare["instance"]))
        candidates.remove(best)
        self.taken[name] = best
        return best

    def give_back(self, name):
        spare = self.taken.pop(name, None)
        if spare:
            self.free[spare["type"]].append(spare)


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# ---- report ----
class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text)
        sys.stdout.flush()
        self.lines.append(text)

    def write(self, path):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


class Trial:
    def __init__(self, args, report):
        self.args = args
        self.report = report
        self.not_carried = []
        self.position = {}
        none = (float("inf"), "nothing timed")
        self.untimed = none[1]
        self.worst = {"paths to the D pins": none, "register outputs": none, "own paths of fan-in nets": none}

    def note(self, group, value, where):
        if value < self.worst[group][0]:
            self.worst[group] = (value, where)

    # ---- fix cells ----
    def read_fix(self):
        report = self.report
        registers, gates, superseded = read_change(self.args.change)
        fix_registers, cone, boundary = fix_cone(registers, gates, self.args.register)
        report("fix: %d registers (%s to %s), %d gates of the change in their cone, %d fan-in nets"
               % (len(fix_registers), fix_registers[0]["name"], fix_registers[-1]["name"], len(cone), len(boundary)))
        counts = collections.Counter(register["master"] for register in fix_registers)
        counts.update(gate["master"] for gate in cone)
        report("  %-28s %5s" % ("master", "cells"))
        for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            report("  %-28s %5d" % (master, count))
        if superseded:
            report("  %d cells of the layout are taken out by the fix; their pins are no loads of it"
                   % len(superseded))
        report()
        self.fix_names = {key(register["name"]) for register in fix_registers} | {key(gate["name"]) for gate in cone}
        self.fix_names |= {key(name) for name in superseded}

        # Decomposition
        units = []
        formulas = {}
        for gate in cone:
            try:
                formula, parts = expand(gate)
            except KeyError as error:
                self.not_carried.append("%s %s: %s" % (gate["name"], gate["master"], error.args[0]))
                continue
            formulas[stem_of(gate["master"])] = formula
            units.extend(parts)
        flops = [{"name": register["name"], "master": register["master"], "d": register["d"], "qn": register["qn"]}
                 for register in fix_registers]
        before = len(units)
        dropped = simplify(units, flops)
        report("decomposition into spare types")
        for stem in sorted(formulas):
            report("  %-8s %s" % (stem, formulas[stem]))
        report("  %d spare gates, %d dropped where two inputs of one AND or OR share a net, %d left"
               % (before, dropped, len(units)))
        report()

        # Spare cell names
        parts = collections.Counter(unit["origin"] for unit in units)
        seen = collections.Counter()
        for unit in units:
            origin = unit["origin"]
            seen[origin] += 1
            unit["name"] = origin if parts[origin] == 1 else "%s:%d" % (origin, seen[origin])
        for flop in flops:
            flop.update({"type": "FLOP", "inputs": [flop["d"]], "output": flop["qn"], "origin": flop["name"]})

        # Connections
        self.units = units
        self.flops = flops
        self.cells = units + flops
        self.by_name = {cell["name"]: cell for cell in self.cells}
        if len(self.by_name) != len(self.cells):
            raise TrialError("two fix cells share a name")
        self.driver_of = {cell["output"]: cell["name"] for cell in self.cells}
        self.loads_of = collections.defaultdict(list)
        for cell in self.cells:
            for net in cell["inputs"]:
                if net in self.driver_of:
                    self.loads_of[net].append(cell["name"])
        self.fan_in_nets = sorted({net for cell in self.cells for net in cell["inputs"]
                                   if net not in self.driver_of and net not in (TIE_HIGH, TIE_LOW)})
        self.order = topological(units, self.driver_of) + [flop["name"] for flop in flops]

    # ---- spares and layout ----
    def read_layout(self):
        args = self.args
        self.spares = read_spare_map(args.spare_map)
        self.kinds = read_clock(args.clock)
        layout = self.layout = Layout(args.layout)
        absent = [spare["instance"] for spare in self.spares
                  if layout.cells.get(key(spare["instance"]), (None,))[0] != spare["master"]]
        if absent:
            raise TrialError("%d spares of the map are not in the layout as mapped, first %s"
                             % (len(absent), absent[0]))

        # A map written before the clock tree names the net at its root or
        # gate, so each spare flop takes the leaf that it hangs on in the
        # layout, which must be of the planned kind.
        checked = 0
        if args.built_leaves:
            for net, kind in list(self.kinds.items()):
                self.kinds.setdefault(key(net), kind)
            for spare in self.spares:
                if spare["type"] != "FLOP":
                    continue
                built = layout.pin_net.get((key(spare["instance"]), "CLK"))
                planned = self.kinds.get(spare["leaf"])
                if built is None or self.kinds.get(built) != planned:
                    raise TrialError("%s hangs on %s of kind %s, planned on %s of kind %s"
                                     % (spare["instance"], built, self.kinds.get(built), spare["leaf"], planned))
                spare["leaf"] = built
                checked += 1

        self.existing_driver = {}
        for net in self.fan_in_nets:
            found = layout.driver(key(net))
            if found is None or found[1] is None:
                raise TrialError("fan-in net %s has no placed driver in the layout" % net)
            self.existing_driver[net] = found

        # The scan input of the next flop is left out, because the spare
        # flops are stitched into their own chains already.
        self.existing_loads = {}
        self.current_point = {}
        self.current_leaf = {}
        for flop in self.flops:
            name = key(flop["name"])
            self.current_point[flop["name"]] = layout.point(name)
            self.current_leaf[flop["name"]] = layout.pin_net.get((name, "CLK"))
            if key(flop["qn"]) not in layout.nets:
                raise TrialError("output net %s of %s is not in the layout" % (flop["qn"], flop["name"]))
            self.existing_loads[flop["qn"]] = [
                (instance, pin, layout.point(instance)) for instance, pin in layout.nets[key(flop["qn"])]
                if instance not in self.fix_names and instance != "PIN" and pin not in SCAN_PINS]
        self.shared_nets = [cell["output"] for cell in self.units
                            if any(instance not in self.fix_names and pin not in OUTPUT_PINS
                                   for instance, pin in layout.nets.get(key(cell["output"]), []))]

        # Offer by type
        self.offer = {"ingress": collections.Counter(), "array": collections.Counter()}
        flop_total = collections.Counter()
        for spare in self.spares:
            if spare["type"] is None:
                continue
            usable = spare["type"] != "FLOP" or self.kinds.get(spare["leaf"]) == "free"
            for scope in ("ingress", "array"):
                if scope == "array" or spare["region"] == "ingress":
                    self.offer[scope][spare["type"]] += usable
                    flop_total[scope] += spare["type"] == "FLOP"
        modules = {spare["module"] for spare in self.spares}
        ingress = {spare["module"] for spare in self.spares if spare["region"] == "ingress"}
        self.report("spare array: %d modules, %d in the ingress region" % (len(modules), len(ingress)))
        self.report("  flops on a free-running leaf: %d of %d in the ingress modules, %d of %d in the array"
                    % (self.offer["ingress"]["FLOP"], flop_total["ingress"],
                       self.offer["array"]["FLOP"], flop_total["array"]))
        self.report("  the hold register keeps configuration through an idle gap, so only these can take it")
        if checked:
            self.report("  %d spare flops take the leaf that they hang on in the layout, each of its planned kind"
                        % checked)
        self.report()

    # ---- placement ----
    def neighbours(self, cell):
        points = []
        for net in cell["inputs"]:
            if net in (TIE_HIGH, TIE_LOW):
                continue
            if net in self.driver_of:
                if self.driver_of[net] in self.position:
                    points.append(self.position[self.driver_of[net]])
            else:
                points.append(self.existing_driver[net][1])
        for load in self.loads_of.get(cell["output"], []):
            if load in self.position:
                points.append(self.position[load])
        for instance, pin, point in self.existing_loads.get(cell["output"], []):
            if point:
                points.append(point)
        return points

    def place(self):
        assignment = Assignment(self.spares, self.kinds)
        self.spare_of = assignment.taken
        short_of = {}

        def take(name, points):
            cell = self.by_name[name]
            spare = assignment.take(name, cell["type"], centroid(points))
            if spare is None:
                short_of[name] = cell["type"]
                self.position.pop(name, None)
            else:
                short_of.pop(name, None)
                self.position[name] = spare["point"]

        # First pass from the inputs
        # A cell with no placed neighbour yet waits for the next round.
        fallback = centroid([self.existing_driver[net][1] for net in self.fan_in_nets])
        waiting = list(self.order)
        while waiting:
            later = []
            for name in waiting:
                points = self.neighbours(self.by_name[name])
                if points:
                    take(name, points)
                else:
                    later.append(name)
            if len(later) == len(waiting):
                for name in later:
                    take(name, [fallback])
                break
            waiting = later

        # Refine once with every neighbour placed
        for name in self.order:
            assignment.give_back(name)
            self.position.pop(name, None)
            take(name, self.neighbours(self.by_name[name]) or [fallback])

        for name in sorted(short_of):
            cell = self.by_name[name]
            wanted = "flop on a free-running leaf" if cell["type"] == "FLOP" else cell["type"]
            self.not_carried.append("%s %s: no spare %s left in the array" % (name, cell["master"], wanted))

    # ---- timing data ----
    def read_timing(self):
        args = self.args
        layout = self.layout
        self.slack = read_slack(args.slack, 3)
        self.pin_slack = read_slack(args.pin_slack, 2)
        for net in self.fan_in_nets:
            if key(net) not in self.slack:
                raise TrialError("fan-in net %s has no arrival in %s" % (net, args.slack))

        flop_masters = {spare["master"] for spare in self.spares if spare["type"] == "FLOP"}
        gate_masters = {spare["master"] for spare in self.spares if spare["type"] not in (None, "FLOP")}
        leaves = {spare["leaf"] for spare in self.spares
                  if spare["type"] == "FLOP" and self.kinds.get(spare["leaf"]) == "free"}
        leaves |= {leaf for leaf in self.current_leaf.values() if leaf}
        spare_names = {key(spare["instance"]) for spare in self.spares}
        leaf_registers = {}
        for leaf in leaves:
            leaf_registers[leaf] = [instance for instance, pin in layout.nets.get(leaf, [])
                                    if pin == "CLK" and (instance, "D") in layout.pin_net
                                    and instance not in spare_names]
        register_masters = {layout.cells[instance][0] for instances in leaf_registers.values()
                            for instance in instances}
        self.liberty = liberty = Liberty(args.liberty, flop_masters | gate_masters | register_masters)

        self.delay = {master: liberty.arcs(master, first=args.slew, second=args.load)
                      for master in sorted(gate_masters)}
        self.setup = {master: liberty.arcs(master, output="D", related="CLK", kinds=("setup_rising",),
                                           tables=("rise_constraint", "fall_constraint"),
                                           first=args.slew, second=args.slew)
                      for master in sorted(flop_masters | register_masters)}
        self.clock_to_output = {master: liberty.arcs(master, output="QN", related="CLK", kinds=("rising_edge",),
                                                     first=args.slew, second=args.load)
                                for master in sorted(flop_masters)}

        # Capture latency of a leaf, from the required time at its registers'
        # D pins. The D pin's arrival is taken at the driver, so the wire to
        # the pin is left out and the latency comes out a few ps low.
        self.latency = {}
        for leaf, instances in leaf_registers.items():
            values = []
            for instance in instances:
                net = layout.pin_net[(instance, "D")]
                if net not in self.slack or instance + "/D" not in self.pin_slack:
                    continue
                values.append(self.pin_slack[instance + "/D"] + self.slack[net][1] - args.period
                              + args.uncertainty + self.setup[layout.cells[instance][0]])
            if values:
                self.latency[leaf] = (statistics.median(values), min(values), max(values), len(values))

    def leaf_latency(self, leaf):
        if leaf in self.latency:
            return self.latency[leaf][0]
        return self.args.default_latency

    # ---- arrivals and required times ----
    def input_arrival(self, cell, net):
        wire = self.args.wire
        if net in (TIE_HIGH, TIE_LOW):
            return None
        here = self.position[cell["name"]]
        if net in self.driver_of:
            name = self.driver_of[net]
            if name not in self.position or name not in self.arrival:
                return None
            return self.arrival[name] + wire * distance(self.position[name], here), name
        return self.slack[key(net)][1] + wire * distance(self.existing_driver[net][1], here), net

    def time(self):
        args = self.args
        wire = args.wire
        spare_of = self.spare_of
        self.arrival = {}
        self.source = {}
        for flop in self.flops:
            name = flop["name"]
            if name in self.position:
                spare = spare_of[name]
                self.arrival[name] = self.leaf_latency(spare["leaf"]) + self.clock_to_output[spare["master"]]
                self.source[name] = None
        gates = [name for name in self.order if self.by_name[name]["type"] != "FLOP"]
        for name in gates:
            cell = self.by_name[name]
            if name not in self.position:
                continue
            found = [value for value in (self.input_arrival(cell, net) for net in cell["inputs"]) if value]
            if len(found) < len([net for net in cell["inputs"] if net not in (TIE_HIGH, TIE_LOW)]):
                continue
            latest = max(found, key=lambda value: value[0])
            self.arrival[name] = latest[0] + self.delay[spare_of[name]["master"]]
            self.source[name] = latest[1]

        # Required times from the D pins back
        self.required = {}
        self.endpoints = {}
        for flop in self.flops:
            name = flop["name"]
            if name not in self.position:
                continue
            spare = spare_of[name]
            limit = args.period + self.leaf_latency(spare["leaf"]) - args.uncertainty - self.setup[spare["master"]]
            found = self.input_arrival(flop, flop["d"])
            if found:
                self.endpoints[name] = (found[0], limit, found[1])
            driver = self.driver_of.get(flop["d"])
            if driver in self.position:
                value = limit - wire * distance(self.position[driver], self.position[name])
                self.required[driver] = min(self.required.get(driver, value), value)
        for name in reversed(gates):
            cell = self.by_name[name]
            if name not in self.required:
                continue
            for net in cell["inputs"]:
                driver = self.driver_of.get(net)
                if driver in self.position and self.by_name[driver]["type"] != "FLOP":
                    value = (self.required[name] - self.delay[spare_of[name]["master"]]
                             - wire * distance(self.position[driver], self.position[name]))
                    self.required[driver] = min(self.required.get(driver, value), value)

    # ---- mapping table ----
    def report_mapping(self):
        report = self.report
        report("mapping (distances in um, Manhattan between cell origins)")
        report("  %-40s %-13s %-5s %-17s %-9s %-12s %7s %7s %7s %8s"
               % ("cell", "master", "type", "spare", "module", "region", "fan-in", "fan-out", "wire", "slack"))
        self.largest = (0.0, "")
        self.total_wire = 0.0
        rank = {}
        for name in self.order:
            rank.setdefault(self.by_name[name]["origin"], len(rank))
        for name in sorted(self.order, key=lambda name: (rank[self.by_name[name]["origin"]], name)):
            cell = self.by_name[name]
            spare = self.spare_of.get(name)
            if spare is None:
                report("  %-40s %-13s %-5s %s" % (name, short(cell["master"]), cell["type"], "not carried"))
                continue
            here = self.position[name]
            fan_in = []
            for net in cell["inputs"]:
                if net in (TIE_HIGH, TIE_LOW):
                    continue
                if net in self.driver_of:
                    there = self.position.get(self.driver_of[net])
                else:
                    there = self.existing_driver[net][1]
                if there:
                    fan_in.append((distance(here, there), net))
            fan_out = [(distance(here, self.position[load]), load)
                       for load in self.loads_of.get(cell["output"], []) if load in self.position]
            fan_out += [(distance(here, point), instance)
                        for instance, pin, point in self.existing_loads.get(cell["output"], []) if point]
            owned = sum(value for value, _ in fan_in)
            owned += sum(value for value, other in fan_out if other not in self.by_name)
            self.total_wire += owned
            for value, other in fan_in + fan_out:
                if value > self.largest[0]:
                    self.largest = (value, "%s to %s" % (name, other))
            longest = max(fan_in + fan_out, default=(0.0, ""))
            if self.args.bound is not None and longest[0] > self.args.bound:
                self.not_carried.append("%s %s: %.1f um to %s, past the bound of %.1f um"
                                        % (name, cell["master"], longest[0], longest[1], self.args.bound))
            if cell["type"] == "FLOP":
                end = self.endpoints.get(name)
                figure = end[1] - end[0] if end else None
            elif name in self.required and name in self.arrival:
                figure = self.required[name] - self.arrival[name]
            else:
                figure = None
            report("  %-40s %-13s %-5s %-17s %-9s %-12s %7.1f %7.1f %7.1f %8s"
                   % (name, short(cell["master"]), cell["type"], spare["instance"], spare["module"], spare["region"],
                      max([value for value, _ in fan_in] or [0.0]), max([value for value, _ in fan_out] or [0.0]),
                      owned, "%.1f" % figure if figure is not None else "-"))
        report("  tie inputs take their module's tie cell and are not counted as wire")
        if self.shared_nets:
            report("  %d nets of the fix also feed other lane hold cells in the layout; those loads are not counted"
                   % len(self.shared_nets))
        report()

    # ---- timing ----
    def report_timing(self):
        args = self.args
        report = self.report
        wire = args.wire
        report("timing at SS in mode func (estimates)")
        report("  gate delay: the larger of cell_rise and cell_fall over every arc at %.0f ps input slew and %.1f fF"
               % (args.slew, args.load))
        report("  load, linear between the Liberty table points; setup at %.0f ps on D and CLK; wire %.2f ps per um"
               % (args.slew, wire))
        report("  Liberty: %d SS files read from %s" % (len(self.liberty.files), args.liberty))
        for master in sorted(self.delay):
            outside = master in self.liberty.outside
            report("    %-26s %6.1f ps%s"
                   % (master, self.delay[master], ", extrapolated past the table" if outside else ""))
        for master in sorted(self.clock_to_output):
            report("    %-26s %6.1f ps CLK to QN, %.1f ps setup"
                   % (master, self.clock_to_output[master], self.setup[master]))
        used = {self.spare_of[flop["name"]]["leaf"] for flop in self.flops if flop["name"] in self.spare_of}
        now = {leaf for leaf in self.current_leaf.values() if leaf}
        report("  capture latency = D-pin slack + D-net arrival - period + uncertainty + setup, median over the leaf")
        for leaf in sorted(used | now):
            if leaf in self.latency:
                middle, low, high, count = self.latency[leaf]
                report("    %-26s %6.1f ps from %d registers (%.1f to %.1f)%s"
                       % (leaf, middle, count, low, high, ", the hold register's leaf now" if leaf in now else ""))
            else:
                report("    %-26s %6.1f ps assumed, no timed register on the leaf" % (leaf, args.default_latency))
        report("  required at a spare flop's D = %.2f + latency - %.0f - setup" % (args.period, args.uncertainty))
        report()

        # Paths to the D pins
        report("  %-40s %-17s %9s %9s %8s  from" % ("endpoint", "spare", "arrival", "required", "slack"))
        for name in sorted(self.endpoints):
            value, limit, origin = self.endpoints[name]
            report("  %-40s %-17s %9.1f %9.1f %8.1f  %s" % (name, self.spare_of[name]["instance"], value, limit,
                                                            limit - value, critical_path(origin, self.source)))
            self.note("paths to the D pins", limit - value, "%s D" % name)
        report()

        # A branch on a fan-in net loads its driver and slows the net's own
        # paths. The lane hold's cells of the fix already hang on these nets
        # in the layout, so only the growth of the branch is charged, at the
        # wire rate per um.
        report("  %-28s %-36s %8s %8s %7s %7s %8s"
               % ("fan-in net", "driver", "arrival", "slack", "now", "branch", "own"))
        for net in self.fan_in_nets:
            start = self.existing_driver[net][1]
            arrival = self.slack[key(net)][1]
            loads = [cell for cell in self.cells if net in cell["inputs"] and cell["name"] in self.position]
            branch = sum(distance(start, self.position[cell["name"]]) for cell in loads)
            now = sum(distance(start, self.layout.point(instance)) for instance, pin in self.layout.nets[key(net)]
                      if instance in self.fix_names and pin not in OUTPUT_PINS and self.layout.point(instance))
            own = self.slack[key(net)][0] - wire * (branch - now)
            self.note("own paths of fan-in nets", own, net)
            through = []
            for cell in loads:
                reach = wire * distance(start, self.position[cell["name"]])
                if cell["type"] == "FLOP" and cell["name"] in self.endpoints:
                    through.append(self.endpoints[cell["name"]][1] - arrival - reach)
                elif cell["name"] in self.required:
                    delay = self.delay[self.spare_of[cell["name"]]["master"]]
                    through.append(self.required[cell["name"]] - delay - arrival - reach)
            report("  %-28s %-36s %8.1f %8s %7.1f %7.1f %8.1f"
                   % (net, self.existing_driver[net][0][:36], arrival,
                      "%.1f" % min(through) if through else "-", now, branch, own))
        report("  (slack: through the fix to a D pin; now and branch: um from the driver to the fix's loads in the")
        report("  layout and on the spares; own: the net's own paths, less the growth of the branch)")
        report()

        # The register's loads outside the fix keep their paths, and the
        # flop's new place and leaf move their launch.
        report("  %-40s %8s %9s %9s %8s" % ("register output", "now", "wire", "latency", "slack"))
        for flop in self.flops:
            name = flop["name"]
            if name not in self.position:
                continue
            now = self.slack.get(key(flop["qn"]))
            if now is None:
                raise TrialError("output net %s has no slack in %s" % (flop["qn"], args.slack))
            extra = 0.0
            for instance, pin, point in self.existing_loads[flop["qn"]]:
                if point and self.current_point[name]:
                    extra = max(extra, distance(self.position[name], point) - distance(self.current_point[name], point))
            shift = 0.0
            if self.current_leaf[name]:
                shift = self.leaf_latency(self.spare_of[name]["leaf"]) - self.leaf_latency(self.current_leaf[name])
            value = now[0] - wire * extra - shift
            report("  %-40s %8.1f %9.1f %9.1f %8.1f" % (flop["qn"], now[0], extra, shift, value))
            self.note("register outputs", value, "%s QN" % name)
        report("  (now: slack of the net today; wire: farthest extra um to a load; latency: launch moved by the leaf)")
        report()

    # ---- summary ----
    def report_summary(self):
        report = self.report
        needed = collections.Counter(cell["type"] for cell in self.cells)
        offer = self.offer
        report("summary")
        report("  %-6s %7s %8s %6s" % ("type", "needed", "ingress", "array"))
        for kind in TYPE_ORDER:
            report("  %-6s %7d %8d %6d" % (kind if kind != "FLOP" else "FLOP*", needed[kind],
                                           offer["ingress"][kind], offer["array"][kind]))
        report("  * flops on a free-running leaf only")
        lacking = ["%s (%d more)" % (kind, needed[kind] - offer["ingress"][kind])
                 for kind in TYPE_ORDER if needed[kind] > offer["ingress"][kind]]
        report("  the ingress modules alone are short of: %s" % (", ".join(lacking) or "nothing"))
        regions = collections.Counter(spare["region"] for spare in self.spare_of.values())
        report("  spares taken by region: %s" % ", ".join("%s %d" % item for item in sorted(regions.items())))
        report("  modules used: %d" % len({spare["module"] for spare in self.spare_of.values()}))
        report("  largest distance: %.1f um (%s)" % self.largest)
        report("  total extra wire: %.1f um" % self.total_wire)
        for group, (value, where) in self.worst.items():
            report("  worst estimated slack, %s: %s"
                   % (group, where if where == self.untimed else "%.1f ps at %s" % (value, where)))
        report()

        report("not carried by the array")
        for line in self.not_carried:
            report("  " + line)
        if not self.not_carried:
            report("  none")
        report()

    def verdict(self):
        if self.not_carried:
            return "FAIL: %d cells not carried by the array" % len(self.not_carried)
        group, (value, where) = min(self.worst.items(), key=lambda item: item[1][0])
        if where == self.untimed:
            return "FAIL: %s not timed" % group
        if value < 0:
            return "FAIL: worst estimated slack %.1f ps, %s, at %s" % (value, group, where)
        return "PASS"


def run(args, report):
    report("spare trial of the hold register fix on the spare layout")
    report("every distance, delay and slack below is an estimate")
    report("  change %s" % args.change)
    report("  spare map %s, clock leaves %s" % (args.spare_map, args.clock))
    report("  layout %s" % args.layout)
    report("  slack %s, pin slack %s" % (args.slack, args.pin_slack))
    if args.bound is not None:
        report("  every connection of a fix cell held to %.1f um" % args.bound)
    report()
    trial = Trial(args, report)
    trial.read_fix()
    trial.read_layout()
    trial.place()
    trial.read_timing()
    trial.time()
    trial.report_mapping()
    trial.report_timing()
    trial.report_summary()
    return trial.verdict()


def main():
    parser = argparse.ArgumentParser(description="Map the hold register fix onto the spare layout.")
    parser.add_argument("--change", default="build/hold/derive/change.tcl", help="netlist change of the lane hold")
    parser.add_argument("--spare-map", default="build/spares/plan/spare_map.txt")
    parser.add_argument("--clock", default="build/spares/plan/clock.txt", help="clock leaves and their kinds")
    parser.add_argument("--layout", default="build/spares/6_final.def", help="spare layout DEF")
    parser.add_argument("--slack", required=True, help="net slack and arrival of the spare layout")
    parser.add_argument("--pin-slack", required=True, help="input pin slack of the spare layout")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM", help="Liberty folder")
    parser.add_argument("--register", default=r"^u_ref_ingress/hold\\\[\d+\\\]\$", help="fix registers (regex)")
    parser.add_argument("--period", type=float, default=1017.25, help="ps")
    parser.add_argument("--uncertainty", type=float, default=30.0, help="setup uncertainty (ps)")
    parser.add_argument("--wire", type=float, default=0.25, help="wire delay (ps per um)")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew of the table point (ps)")
    parser.add_argument("--load", type=float, default=1.0, help="load of the table point (fF)")
    parser.add_argument("--default-latency", type=float, default=0.0,
                        help="capture latency of a leaf with no timed register (ps)")
    parser.add_argument("--built-leaves", action="store_true",
                        help="spare flops take the clock leaf that they hang on in the layout")
    parser.add_argument("--bound", type=float, help="longest connection of a fix cell (um)")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    report = Report()
    try:
        verdict = run(args, report)
    except (TrialError, OSError) as error:
        verdict = "FAIL: %s" % error
    except Exception as error:
        # A file that parses into something unexpected lands here; the trace
        # goes to stderr and the verdict still closes the report.
        traceback.print_exc()
        verdict = "FAIL: %s: %s" % (type(error).__name__, error)
    report(verdict)
    try:
        report.write(args.out)
    except OSError as error:
        print("FAIL: cannot write %s: %s" % (args.out, error))
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
