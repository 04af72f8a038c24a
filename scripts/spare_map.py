#!/usr/bin/env python3
# ============================================================================
# spare_map.py -- spare map and reach of the spare layout
# ============================================================================

import argparse
import collections
import itertools
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Library and layout facts
# ----------------------------------------------------------------------------
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
BANK = "fakeram_256x64"
COEF = "fakeregfile_64x64"
MACRO_LEFS = [BANK + ".lef", COEF + ".lef"]

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_(SL|L|R)$")
SPARE_NAME = re.compile(r"^spare_\d+_")
FLOP = "SDFH"
TIE_PIN = {"TIEHI": "H", "TIELO": "L"}
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
PLAN_COLUMNS = ("instance", "master", "vt", "x_um", "y_um", "orient", "region", "module",
                "tie", "clock_leaf", "chain", "ahead_of")
MAP_COLUMNS = ("instance", "master", "vt", "x_um", "y_um", "orient", "region", "module",
               "tie_net", "clock_net", "clock_kind", "chain", "ahead_of")
FIX_COLUMNS = ("use", "fix_nets")

# DEF sections that hold nothing that the map needs
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
                    "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES",
                    "BEGINEXT"}

SHOWN_ERRORS = 40


class CheckError(Exception):
    pass


def tie_pin(master):
    for prefix, pin in TIE_PIN.items():
        if master.startswith(prefix):
            return pin
    return None


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error.strerror))
        macro = site = pin = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                try:
                    if key == "MACRO":
                        macro = words[1]
                        masters[macro] = {"size": None, "inputs": [], "outputs": []}
                    elif key == "SITE" and macro is None and len(words) == 2:
                        site = words[1]
                    elif key == "SIZE" and (macro or site):
                        size = (float(words[1]), float(words[3]))
                        if macro:
                            masters[macro]["size"] = size
                        else:
                            sites[site] = size
                    elif key == "PIN" and macro:
                        pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                    elif key == "DIRECTION" and pin:
                        pin["direction"] = words[1]
                    elif key == "USE" and pin:
                        pin["use"] = words[1]
                    elif key == "END" and len(words) > 1:
                        if pin and words[1] == pin["name"]:
                            if pin["use"] not in ("POWER", "GROUND"):
                                if pin["direction"] == "INPUT":
                                    masters[macro]["inputs"].append(pin["name"])
                                elif pin["direction"] == "OUTPUT":
                                    masters[macro]["outputs"].append(pin["name"])
                            pin = None
                        elif words[1] == macro:
                            macro = None
                        elif words[1] == site:
                            site = None
                except (IndexError, ValueError):
                    raise CheckError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
    return masters, sites


def read_plan(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    plan = collections.OrderedDict()
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != len(PLAN_COLUMNS):
                raise CheckError("%s line %d: %d columns, %d expected" % (path, number, len(words), len(PLAN_COLUMNS)))
            entry = dict(zip(PLAN_COLUMNS, words))
            try:
                entry["x_um"] = float(entry["x_um"])
                entry["y_um"] = float(entry["y_um"])
            except ValueError:
                raise CheckError("%s line %d: place is not a number" % (path, number))
            if entry["instance"] in plan:
                raise CheckError("%s line %d: %s listed twice" % (path, number, entry["instance"]))
            plan[entry["instance"]] = entry
    if not plan:
        raise CheckError("%s lists no spare" % path)
    return plan


def read_clock(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    leaves = {}
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "leaf":
                continue
            if len(words) != 7 or words[2] not in ("free", "idle", "enable"):
                raise CheckError("%s line %d: cannot read leaf '%s'" % (path, number, line.strip()))
            leaves[words[1]] = {"kind": words[2], "gate": words[3]}
    if not leaves:
        raise CheckError("%s lists no clock leaf" % path)
    return leaves


class Layout:
    """What the map needs from the final DEF, read in one pass.

    Components are kept for the spares and the macros, nets only where a
    spare has a pin.
    """

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.doubled_pins = []
        self.sections = set()
        self.number = 0
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error.strerror))
        with handle:
            self.read(handle)
        for needed in ("COMPONENTS", "NETS", "DESIGN"):
            if needed not in self.sections:
                raise CheckError("%s has no complete %s section" % (path, needed))
        if self.units is None or self.die is None or not self.rows:
            raise CheckError("%s lacks UNITS, DIEAREA or ROW statements" % path)

    def fault(self, what):
        raise CheckError("%s line %d: %s" % (self.path, self.number, what))

    def read(self, handle):
        section = "top"
        skipped = None
        statement = []
        net = None
        routing = False
        for self.number, line in enumerate(handle, 1):

            # Route lines make up most of the file, so they are passed over
            # without splitting.
            if routing:
                if ";" in line:
                    routing = False
                    self.add_net(net)
                    net = None
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section == "nets":
                if words[0] == "END":
                    if words[1:2] != ["NETS"] or net is not None:
                        self.fault("unexpected end of the NETS section")
                    self.sections.add("NETS")
                    section = "top"
                    continue
                if words[0] == "-":
                    if net is not None or len(words) < 2:
                        self.fault("cannot read net statement")
                    net = {"name": words[1], "pins": []}
                    words = words[2:]
                elif net is None:
                    self.fault("net connection outside a net statement")
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        close = words.index(")", index) if ")" in words[index:] else -1
                        if close < index + 3:
                            self.fault("cannot read net connection")
                        net["pins"].append((words[index + 1], words[index + 2]))
                        index = close + 1
                    elif word == "+":
                        routing = words[-1] != ";"
                        if not routing:
                            self.add_net(net)
                            net = None
                        break
                    elif word == ";":
                        self.add_net(net)
                        net = None
                        break
                    else:
                        self.fault("cannot read net connection '%s'" % word)
                continue

            if skipped:
                if words[0] == "END" and words[1:2] == [skipped]:
                    skipped = None
                continue

            # END lines carry no semicolon
            if not statement and words[0] == "END":
                if section == "components" and words[1:2] == ["COMPONENTS"]:
                    self.sections.add("COMPONENTS")
                    section = "top"
                elif section == "top" and words[1:2] == ["DESIGN"]:
                    self.sections.add("DESIGN")
                else:
                    self.fault("unexpected '%s'" % line.strip())
                continue

            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            key = words[0]

            if section == "components":
                if key == "-":
                    self.add_component(words)
                else:
                    self.fault("cannot read component statement")
                continue

            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif key == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = points[0::2], points[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    self.add_row(words)
                elif key == "COMPONENTS":
                    section = "components"
                elif key == "NETS":
                    section = "nets"
                elif key in SKIPPED_SECTIONS:
                    skipped = key
            except (IndexError, ValueError):
                self.fault("cannot read %s statement" % key)
        if section != "top" or net is not None or routing:
            raise CheckError("%s ends inside a section" % self.path)

    def add_row(self, words):
        site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = int(words[at + 1]), int(words[at + 2])
        for index in range(count_y):
            self.rows.append({"site": site, "x": x, "y": y + index * step_y, "count": count_x,
                              "step": step_x, "orient": orient})

    def add_component(self, words):
        name, master = words[1], words[2]
        if not (SPARE_NAME.match(name) or master in (BANK, COEF)):
            return
        entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        place = next((index for index, word in enumerate(words) if word in PLACEMENTS), None)
        if place is not None:
            try:
                entry["status"] = words[place]
                entry["x"] = int(words[place + 2])
                entry["y"] = int(words[place + 3])
                entry["orient"] = words[place + 5]
            except (IndexError, ValueError):
                self.fault("cannot read the place of %s" % name)
        self.components[name] = entry

    def add_net(self, net):
        if not any(instance.startswith("spare_") for instance, pin in net["pins"]):
            return
        self.nets[net["name"]] = net["pins"]
        for instance, pin in net["pins"]:
            if instance.startswith("spare_"):
                if (instance, pin) in self.pin_net:
                    self.doubled_pins.append((instance, pin, self.pin_net[(instance, pin)], net["name"]))
                self.pin_net[(instance, pin)] = net["name"]


# ----------------------------------------------------------------------------
# Spare checks
# ----------------------------------------------------------------------------
def check_spares(plan, layout, masters, leaves, errors, fix=False):
    """One map line per planned spare found in the layout.

    With fix set, the layout carries a metal fix: a spare input off its tie
    net, an output that drives a net or a scan output with more loads than
    its SI marks the spare as used, with those pins and nets.
    """
    dbu = layout.units
    rows = []

    # Missing cells, by whole module where a module is gone
    planned = collections.defaultdict(list)
    for name, entry in plan.items():
        planned[entry["module"]].append(name)
    for module, names in planned.items():
        missing = [name for name in names if name not in layout.components]
        if missing and len(missing) == len(names):
            errors.append("module %s: none of its %d cells is in the layout" % (module, len(names)))
        else:
            errors += ["%s is in the plan but not in the layout" % name for name in missing]

    for name, entry in plan.items():
        component = layout.components.get(name)
        if component is None:
            continue
        master = component["master"]
        if master != entry["master"]:
            errors.append("%s is %s in the layout, %s in the plan" % (name, master, entry["master"]))
        if master not in masters or masters[master]["size"] is None:
            errors.append("%s: master %s is in none of the LEFs" % (name, master))
            continue
        if component["status"] not in PLACEMENTS:
            errors.append("%s is not placed" % name)
            continue
        suffix = VT_SUFFIX.search(master)
        vt = VT_OF_SUFFIX[suffix.group(1)] if suffix else "-"
        if vt != entry["vt"]:
            errors.append("%s: Vt %s from its master, %s in the plan" % (name, vt, entry["vt"]))
        module = entry["module"]
        if not name.startswith(module + "_"):
            errors.append("%s is not named after its module %s" % (name, module))

        pins = masters[master]
        is_flop = master.startswith(FLOP)
        own_tie = tie_pin(master)
        fix_pins = []

        # Tie net
        tie_net = "-"
        if own_tie:
            tie_net = layout.pin_net.get((name, own_tie), "-")
            if tie_net == "-":
                errors.append("%s: tie output %s drives no net" % (name, own_tie))
        else:
            tie_cell = entry["tie"]
            tie_master = layout.components.get(tie_cell, {}).get("master", "")
            if not (tie_cell.startswith(module + "_") and tie_pin(tie_master)):
                errors.append("%s: %s is not a tie cell of module %s" % (name, tie_cell, module))
            else:
                tie_net = layout.pin_net.get((tie_cell, tie_pin(tie_master)), "-")
                if tie_net == "-":
                    errors.append("%s: its tie cell %s drives no net" % (name, tie_cell))
            tied = ["D"] if is_flop else pins["inputs"]
            for pin in tied:
                found = layout.pin_net.get((name, pin), "-")
                if fix and found not in ("-", tie_net) and tie_net != "-":
                    fix_pins.append((pin, found))
                elif found != tie_net or tie_net == "-":
                    errors.append("%s/%s is on %s, not on its module's tie net %s" % (name, pin, found, tie_net))

        # Open outputs
        driving = {own_tie} if own_tie else ({"QN"} if is_flop else set())
        for pin in pins["outputs"]:
            if pin not in driving and (name, pin) in layout.pin_net:
                if fix:
                    fix_pins.append((pin, layout.pin_net[(name, pin)]))
                else:
                    errors.append("%s/%s drives net %s, it must stay open" % (name, pin, layout.pin_net[(name, pin)]))

        # Clock, scan enable and chain
        clock_net = clock_kind = chain = ahead_of = "-"
        if is_flop:
            clock_net = layout.pin_net.get((name, "CLK"), "-")
            leaf = leaves.get(clock_net)
            # A plan made ahead of the clock tree names a net above the tree
            # and leaves the chain open, so the flop's leaf must be of the
            # planned net's kind, and its scan output may also reach the next
            # register through a buffer that repair put on the link.
            ahead_of_tree = entry["chain"] == "-"
            planned = leaves.get(entry["clock_leaf"])
            if ahead_of_tree:
                if planned is None:
                    errors.append("%s: planned clock net %s is no net of the clock survey" % (name, entry["clock_leaf"]))
                elif leaf is not None and (leaf["kind"], leaf["gate"]) != (planned["kind"], planned["gate"]):
                    errors.append("%s: CLK on a %s leaf of %s, the plan has %s of %s" % (
                        name, leaf["kind"], leaf["gate"], planned["kind"], planned["gate"]))
            elif clock_net != entry["clock_leaf"]:
                errors.append("%s: CLK on %s, the plan has %s" % (name, clock_net, entry["clock_leaf"]))
            if leaf is None:
                errors.append("%s: CLK net %s is no leaf of the clock survey" % (name, clock_net))
            elif leaf["kind"] == "enable":
                errors.append("%s: CLK net %s hangs below enable gate %s" % (name, clock_net, leaf["gate"]))
            else:
                clock_kind = "free" if leaf["kind"] == "free" else "idle:" + leaf["gate"]
            enable_net = layout.pin_net.get((name, "SE"))
            if enable_net is None:
                errors.append("%s: SE is on no net" % name)
            if (name, "SI") not in layout.pin_net:
                errors.append("%s: SI is on no net" % name)

            chain, ahead_of = entry["chain"], entry["ahead_of"]
            scan_net = layout.pin_net.get((name, "QN"))
            loads = [pin for pin in layout.nets.get(scan_net, []) if pin != (name, "QN")]
            if ahead_of_tree and len(loads) == 1:
                ahead_of = loads[0][0]
            if fix and scan_net is not None and (ahead_of, "SI") in loads and len(loads) > 1:
                fix_pins.append(("QN", scan_net))
                loads = [(ahead_of, "SI")]
            if scan_net is None:
                errors.append("%s: QN drives no net" % name)
            elif [pin for instance, pin in loads] != ["SI"] and not (ahead_of_tree and len(loads) == 1):
                errors.append("%s: QN net %s has loads %s, one SI expected" % (
                    name, scan_net, " ".join("%s/%s" % load for load in loads) or "none"))
            elif loads[0][0] != ahead_of:
                errors.append("%s: QN drives the SI of %s, the plan has %s" % (name, loads[0][0], ahead_of))
            if not ahead_of_tree and (ahead_of, "CLK") not in layout.nets.get(clock_net, []):
                errors.append("%s: %s is not on its leaf %s" % (name, ahead_of, clock_net))
            if not ahead_of_tree and enable_net and (ahead_of, "SE") not in layout.nets.get(enable_net, []):
                errors.append("%s: %s does not share its scan enable %s" % (name, ahead_of, enable_net))
        elif entry["clock_leaf"] != "-" or entry["chain"] != "-" or entry["ahead_of"] != "-":
            errors.append("%s is no flop but has a clock or chain in the plan" % name)

        width, height = (round(value * dbu) for value in pins["size"])
        if component["orient"] in SWAPPED_ORIENTS:
            width, height = height, width
        rows.append({
            "instance": name, "master": master, "vt": vt,
            "x_um": "%.3f" % (component["x"] / dbu), "y_um": "%.3f" % (component["y"] / dbu),
            "orient": component["orient"], "region": entry["region"], "module": module,
            "tie_net": tie_net, "clock_net": clock_net, "clock_kind": clock_kind, "chain": chain,
            "ahead_of": ahead_of,
            "use": "used" if fix_pins else "free",
            "fix_nets": ",".join("%s=%s" % item for item in fix_pins) or "-",
            "centre": (component["x"] + width / 2, component["y"] + height / 2),
            "moved": abs(component["x"] / dbu - entry["x_um"]) + abs(component["y"] / dbu - entry["y_um"]),
        })

    for name in sorted(layout.components):
        if SPARE_NAME.match(name) and name not in plan:
            errors.append("%s is in the layout but not in the plan" % name)
    for instance, pin, first, second in layout.doubled_pins:
        errors.append("%s/%s is on two nets, %s and %s" % (instance, pin, first, second))
    return rows


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def gap_junction(layout, masters):
    """Box between the two middle bank columns and the two bank rows."""
    if BANK not in masters or masters[BANK]["size"] is None:
        raise CheckError("no size for %s in its LEF" % BANK)
    dbu = layout.units
    width, height = (round(value * dbu) for value in masters[BANK]["size"])
    boxes = []
    for name, component in layout.components.items():
        if component["master"] == BANK and component["status"] in PLACEMENTS:
            across, up = (height, width) if component["orient"] in SWAPPED_ORIENTS else (width, height)
            boxes.append((component["x"], component["y"], component["x"] + across, component["y"] + up))
    columns = sorted({box[0] for box in boxes})
    bank_rows = sorted({box[1] for box in boxes})
    if len(columns) < 2 or len(columns) % 2 or len(bank_rows) != 2:
        raise CheckError("%d placed banks in %d columns and %d rows, cannot find the gap junction"
                         % (len(boxes), len(columns), len(bank_rows)))
    left = columns[len(columns) // 2 - 1]
    right = columns[len(columns) // 2]
    x0 = max(box[2] for box in boxes if box[0] == left)
    x1 = min(box[0] for box in boxes if box[0] == right)
    y0 = max(box[3] for box in boxes if box[1] == bank_rows[0])
    y1 = min(box[1] for box in boxes if box[1] == bank_rows[1])
    if x1 <= x0 or y1 <= y0:
        raise CheckError("the banks leave no gap junction")
    return (x0, y0, x1, y1)


def sweep(values, ramp):
    """Exact 1-D distance: min over k of values[k] + |ramp[i] - ramp[k]|."""
    forward = itertools.accumulate(map(float.__sub__, values, ramp), min)
    forward = list(map(float.__add__, forward, ramp))
    backward = list(itertools.accumulate(map(float.__add__, reversed(values), reversed(ramp)), min))
    backward.reverse()
    backward = map(float.__sub__, backward, ramp)
    return list(map(min, forward, backward))


def reach(layout, sites, centres, junction):
    """Largest Manhattan distance from a site centre to the nearest spare,
    outside the junction and over all sites.

    The grid has one point per site centre. A spare centre between grid
    points seeds its neighbours with its offset to them, which keeps the
    transform exact on the grid.
    """
    if not centres:
        raise CheckError("no spare cell to measure the reach from")
    site_names = {row["site"] for row in layout.rows}
    for site in site_names:
        if site not in sites:
            raise CheckError("no size for site %s in the LEFs" % site)
    site_width = round(sites[next(iter(site_names))][0] * layout.units)
    pitch = round(sites[next(iter(site_names))][1] * layout.units)
    origin_x = min(row["x"] for row in layout.rows)
    origin_y = min(row["y"] for row in layout.rows)
    for row in layout.rows:
        step = row["step"] or site_width
        if (step != site_width or (row["x"] - origin_x) % site_width or (row["y"] - origin_y) % pitch
                or round(sites[row["site"]][0] * layout.units) != site_width):
            raise CheckError("row at y %d is off the common site grid" % row["y"])
        if (row["x"] < layout.die[0] or row["y"] < layout.die[1] or row["y"] + pitch > layout.die[3]
                or row["x"] + row["count"] * site_width > layout.die[2]):
            raise CheckError("row at y %d leaves the die area" % row["y"])
    columns = max((row["x"] - origin_x) // site_width + row["count"] for row in layout.rows)
    levels = max(row["y"] - origin_y for row in layout.rows) // pitch + 1
    centre_x = origin_x + site_width / 2
    centre_y = origin_y + pitch / 2

    # Seeds
    grid = [None] * levels
    for x, y in centres:
        left = math.floor((x - centre_x) / site_width)
        below = math.floor((y - centre_y) / pitch)
        near_x = {min(max(left + k, 0), columns - 1) for k in (0, 1)}
        near_y = {min(max(below + k, 0), levels - 1) for k in (0, 1)}
        for j in near_y:
            if grid[j] is None:
                grid[j] = [math.inf] * columns
            for i in near_x:
                offset = abs(x - centre_x - i * site_width) + abs(y - centre_y - j * pitch)
                grid[j][i] = min(grid[j][i], offset)

    # Distance transform, along the rows then across them
    ramp_x = [float(i * site_width) for i in range(columns)]
    ramp_y = [float(j * pitch) for j in range(levels)]
    empty = [math.inf] * columns
    grid = [sweep(row, ramp_x) if row else empty for row in grid]
    grid = [sweep(list(column), ramp_y) for column in zip(*grid)]
    grid = list(zip(*grid))

    # Worst site, outside the junction and overall
    worst = [-1.0, None]
    worst_all = [-1.0, None]

    def keep(record, values, j, first):
        if not values:
            return
        value = max(values)
        if value > record[0]:
            record[0] = value
            record[1] = (first + values.index(value), j)

    for row in layout.rows:
        j = (row["y"] - origin_y) // pitch
        first = (row["x"] - origin_x) // site_width
        last = first + row["count"]
        values = list(grid[j][first:last])
        keep(worst_all, values, j, first)
        y = centre_y + j * pitch
        if junction[1] <= y <= junction[3]:
            inner_first = max(first, math.ceil((junction[0] - centre_x) / site_width))
            inner_last = min(last, math.floor((junction[2] - centre_x) / site_width) + 1)
            if inner_first < inner_last:
                keep(worst, values[:inner_first - first], j, first)
                keep(worst, values[inner_last - first:], j, inner_last)
                continue
        keep(worst, values, j, first)

    if worst[1] is None:
        raise CheckError("every site lies in the gap junction")
    results = []
    for value, (i, j) in (worst, worst_all):
        point = (centre_x + i * site_width, centre_y + j * pitch)
        distances = [abs(point[0] - x) + abs(point[1] - y) for x, y in centres]
        nearest = min(range(len(centres)), key=distances.__getitem__)
        # The grid must agree with a direct measure at the worst site.
        if abs(distances[nearest] - value) > 0.5:
            raise CheckError("distance transform reads %.1f at (%d, %d), direct measure %.1f"
                             % (value, point[0], point[1], distances[nearest]))
        results.append((value / layout.units, (point[0] / layout.units, point[1] / layout.units), nearest))
    return results


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_map(path, rows, fix=False):
    columns = MAP_COLUMNS + FIX_COLUMNS if fix else MAP_COLUMNS
    widths = [max([len(column)] + [len(row[column]) for row in rows]) for column in columns]
    try:
        with open(path, "w") as out:
            out.write("# written by scripts/spare_map.py from the %s layout's DEF\n" % ("fixed" if fix else "spare"))
            out.write(" ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip() + "\n")
            for row in rows:
                out.write(" ".join(row[column].ljust(width)
                                   for column, width in zip(columns, widths)).rstrip() + "\n")
            if fix:
                out.write("# free spares by region and master\n")
                for line in free_table(rows):
                    out.write("# " + line + "\n")
    except OSError as error:
        raise CheckError("cannot write %s: %s" % (path, error.strerror))


def free_table(rows):
    """Free spares by region, one column per master family, tie cells left out."""
    def family(master):
        return master.split("_ASAP7")[0]

    rows = [row for row in rows if not tie_pin(row["master"])]
    families = sorted({family(row["master"]) for row in rows})
    regions = sorted({row["region"] for row in rows})
    counts = collections.Counter((row["region"], family(row["master"])) for row in rows if row["use"] == "free")
    width = max(len(region) for region in regions + ["region"])
    lines = ["%-*s %s %6s" % (width, "region", " ".join("%10s" % name for name in families), "free")]
    for region in regions:
        total = sum(counts[(region, name)] for name in families)
        lines.append("%-*s %s %6d" % (width, region, " ".join("%10d" % counts[(region, name)] for name in families),
                                      total))
    return lines


def show_errors(errors):
    for line in errors[:SHOWN_ERRORS]:
        print("ERROR " + line)
    if len(errors) > SHOWN_ERRORS:
        print("ERROR and %d more" % (len(errors) - SHOWN_ERRORS))


def print_counts(title, counter, extra=None):
    print(title)
    width = max(len(key) for key in counter)
    for key in sorted(counter):
        print("  %-*s %5d%s" % (width, key, counter[key], extra(key) if extra else ""))


def main():
    parser = argparse.ArgumentParser(description="Write the spare map of the spare layout and measure its reach.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the spare layout")
    parser.add_argument("--plan", required=True, help="planned spare map")
    parser.add_argument("--clock", required=True, help="clock survey of the start layout")
    parser.add_argument("--out", required=True, help="spare map to write")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance to a spare (um)")
    parser.add_argument("--fix", action="store_true", help="the layout carries a metal fix on the spares")
    options = parser.parse_args()

    errors = []
    try:
        masters, sites = read_lefs([os.path.join(LEF_DIR, name) for name in CELL_LEFS + MACRO_LEFS])
        plan = read_plan(options.plan)
        leaves = read_clock(options.clock)
        layout = Layout(options.def_path)
        rows = check_spares(plan, layout, masters, leaves, errors, options.fix)
        write_map(options.out, rows, options.fix)
        junction = gap_junction(layout, masters)
        figures = reach(layout, sites, [row["centre"] for row in rows], junction)
    except CheckError as error:
        show_errors(errors)
        print("spare_map: cannot run: %s" % error)
        print("FAIL")
        return 1
    show_errors(errors)

    # Counts
    modules = {row["module"] for row in rows}
    region_modules = collections.defaultdict(set)
    for row in rows:
        region_modules[row["region"]].add(row["module"])
    print_counts("spare cells by region", collections.Counter(row["region"] for row in rows),
                 lambda region: " in %2d modules" % len(region_modules[region]))
    print_counts("spare cells by master", collections.Counter(row["master"] for row in rows))
    print_counts("spare cells by Vt", collections.Counter(row["vt"] for row in rows))
    flops = [row for row in rows if row["clock_net"] != "-"]
    free = sum(1 for row in flops if row["clock_kind"] == "free")
    idle = sum(1 for row in flops if row["clock_kind"].startswith("idle:"))
    free_modules = {row["module"] for row in flops if row["clock_kind"] == "free"}
    print("spare flops on free-running leaves  %4d" % free)
    print("spare flops on idle-gated leaves    %4d" % idle)
    print("modules without a free-running flop %4d" % len(modules - free_modules))
    moved = [row["moved"] for row in rows if row["moved"] > 0.0005]
    print("cells off their planned site        %4d, largest move %.3f um" % (len(moved), max(moved, default=0.0)))

    # Reach
    (distance, point, nearest), (distance_all, point_all, nearest_all) = figures
    print("junction box (%.3f, %.3f) to (%.3f, %.3f) um" % tuple(value / layout.units for value in junction))
    print("farthest site outside the junction at (%.3f, %.3f) um, %.3f um from %s"
          % (point[0], point[1], distance, rows[nearest]["instance"]))
    print("farthest site overall at (%.3f, %.3f) um, %.3f um from %s"
          % (point_all[0], point_all[1], distance_all, rows[nearest_all]["instance"]))
    if distance > options.reach:
        print("ERROR reach %.3f um over the %.3f um limit" % (distance, options.reach))

    if options.fix:
        used = [row for row in rows if row["use"] == "used"]
        print("used spares and the fix's nets")
        for row in used:
            print("  %-18s %-22s %-12s %s" % (row["instance"], row["master"], row["region"], row["fix_nets"]))
        print("free spares by region and master")
        for line in free_table(rows):
            print("  " + line)
        free = [row for row in rows if row["use"] == "free" and not tie_pin(row["master"])]
        print("FIGURE spare_used_cells %d" % len(used))
        print("FIGURE spare_free_cells %d" % len(free))
    print("FIGURE spare_cells %d" % len(rows))
    print("FIGURE spare_modules %d" % len(modules))
    print("FIGURE spare_reach_um %.3f" % distance)
    print("FIGURE spare_reach_with_junction_um %.3f" % distance_all)
    failed = bool(errors) or distance > options.reach
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
