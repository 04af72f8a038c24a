#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- placed layout against the floorplan and scan targets
# ============================================================================

import collections
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The specification's outline: 48% at the start, held within 45 to 51%, and
# a region limit of 60% at legalized placement. A derivative with an outline
# of its own states its band and limit in its flow settings as
# FLOORPLAN_UTILIZATION_BAND (two percentages) and FLOORPLAN_REGION_LIMIT.
UTILIZATION_BAND = (45.0, 51.0)
SCAN_CHAINS = 64
SCAN_CHAIN_MAX = 300
EDGE_CLEARANCE_MIN = 14.0
PIN_CHANNEL = (9.0, 14.0)
ROW_HEIGHT = 0.27
CLOCK_CENTRE_SHARE = 0.1
REGION_DENSITY_MAX = 0.60
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"
BANK = "fakeram_256x64"
COEF = "fakeregfile_64x64"
NOT_CELL_AREA = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")

failures = []
passes = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def ok(message):
    passes.append(message)
    print("ok    " + message)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path, values=None, depth=0):
    """Assignments of a flow settings file and of the files it includes.

    A later assignment wins, as in make, except that ?= keeps an earlier one.
    """
    values = {} if values is None else values
    folder = os.path.dirname(os.path.abspath(path))
    assignment = re.compile(r"^\s*(?:export\s+)?(?:override\s+)?([A-Z0-9_]+)\s*([:?+]?=)\s*(.*?)\s*$")
    include = re.compile(r"^\s*include\s+(.*?)\s*$")
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0]
        match = include.match(line)
        if match:
            # The derivative's file names the common one by its own folder.
            target = match.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + os.sep)
            if "$" in target or depth > 4 or not os.path.isfile(target):
                raise ValueError("%s: cannot follow include %s" % (path, match.group(1)))
            read_config(target, values, depth + 1)
            continue
        match = assignment.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = (values[name] + " " + value).strip()
        values[name] = value
    return values


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pin_x": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and words[0] == "RECT" and pin not in (None, "VDD", "VSS"):
                    masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(float(v) / scale for v in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    layout["rows"] = [(float(x) / scale, float(y) / scale, int(nx) * float(sx) / scale)
                      for x, y, nx, ny, sx, sy in rows]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components[words[1]] = {
            "master": words[2],
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(float(v) / scale for v in halo.groups()) if halo else None,
        }
    layout["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else None,
        }
    layout["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
    layout["nets"] = nets

    special_layers = collections.defaultdict(set)
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            special_layers[name].add(layer)
    layout["special_layers"] = special_layers
    layout["routed_layers"] = set()
    for statement in def_statements(text, "NETS"):
        layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return layout


def layer_number(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else -1


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def macro_index(name, word):
    match = re.search(word + r"[^0-9/]*?(\d+)", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_side(component, masters):
    """Edge of the placed macro that holds its signal pins."""
    master = masters[component["master"]]
    width = master["size"][0]
    if not master["pin_x"]:
        return None
    left = sum(master["pin_x"]) / len(master["pin_x"]) < width / 2
    orient = component["orient"]
    if orient in ("N", "FS"):
        return "west" if left else "east"
    if orient in ("FN", "S"):
        return "east" if left else "west"
    return "rotated"


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def area_in(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(width, 0.0) * max(height, 0.0)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def targets(config):
    """Utilization band and region limit of the outline, from the settings."""
    band = config.get("FLOORPLAN_UTILIZATION_BAND", "")
    limit = config.get("FLOORPLAN_REGION_LIMIT", "")
    band = tuple(float(v) for v in band.split()) if band else UTILIZATION_BAND
    limit = float(limit) / 100.0 if limit else REGION_DENSITY_MAX
    if len(band) != 2 or not band[0] < band[1] or not 0 < limit < 1:
        raise ValueError("FLOORPLAN_UTILIZATION_BAND or FLOORPLAN_REGION_LIMIT is malformed")
    return band, limit


def check_utilization(layout, masters, core, macros, band):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, component in layout["components"].items():
        if component["master"] in masters and not NOT_CELL_AREA.match(component["master"]):
            width, height = masters[component["master"]]["size"]
            cell_area += width * height
    percent = 100.0 * cell_area / core_area
    message = "utilization %.1f%% (cells and macros %.0f um2 over core %.0f um2), band %.0f-%.0f%%" % (
        percent, cell_area, core_area, *band)
    (ok if band[0] <= percent <= band[1] else fail)(message)


def check_outline(core, config):
    width, height = core[2] - core[0], core[3] - core[1]
    fixed = config.get("FIXED_CORE_UM", "").split()
    if len(fixed) != 2:
        fail("core %.3f x %.3f um, but FIXED_CORE_UM holds no outline" % (width, height))
        return
    good = abs(width - float(fixed[0])) < 1e-3 and abs(height - float(fixed[1])) < 1e-3
    (ok if good else fail)("core %.3f x %.3f um, FIXED_CORE_UM %s x %s um" % (width, height, *fixed))


def check_macros(layout, masters, core, macros):
    boxes = {name: box_of(layout["components"][name], masters) for name in macros}
    keep_outs = []
    short_edges = 0
    nearest = None

    for name in macros:
        component = layout["components"][name]
        box = boxes[name]
        if component["at"] is None:
            fail("macro %s is not placed" % name)
            continue
        if box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 or box[1] < core[1] - 1e-6 or box[3] > core[3] + 1e-6:
            fail("macro %s lies outside the core" % name)
        edges = {"west": box[0] - core[0], "east": core[2] - box[2],
                 "south": box[1] - core[1], "north": core[3] - box[3]}
        for side, edge in edges.items():
            if 1e-3 < edge < EDGE_CLEARANCE_MIN:
                fail("macro %s stands %.2f um from the %s core edge, neither flush nor %.0f um clear" % (
                    name, edge, side, EDGE_CLEARANCE_MIN))
                short_edges += 1
            elif edge > 1e-3 and (nearest is None or edge < nearest[0]):
                nearest = (edge, side, name)
        if component["halo"] is None or min(component["halo"]) <= 0:
            fail("macro %s has no halo" % name)
            continue
        left, bottom, right, top = component["halo"]
        keep_outs.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    if short_edges == 0 and nearest:
        ok("%d macros flush with each core edge or at least %.0f um from it, nearest %.2f um (%s edge, %s)" % (
            len(macros), EDGE_CLEARANCE_MIN, nearest[0], nearest[1], nearest[2]))
    elif short_edges == 0:
        fail("no macro found to hold against the core edges")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlap(boxes[first], boxes[second]):
                fail("macros %s and %s overlap" % (first, second))

    intruders = 0
    for name, component in layout["components"].items():
        if name in macros or component["at"] is None or component["master"] not in masters:
            continue
        if masters[component["master"]]["size"][1] > 1.0:
            continue
        box = box_of(component, masters)
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            intruders += 1
    message = "%d cells inside the halos of %d macros" % (intruders, len(keep_outs))
    (ok if intruders == 0 else fail)(message)
    return boxes


def check_orientations(layout, masters, core, macros, boxes, config):
    banks = {}
    coefs = {}
    for name in macros:
        master = layout["components"][name]["master"]
        if master == BANK:
            banks[macro_index(name, "bank")] = name
        elif master == COEF:
            coefs[macro_index(name, "lane")] = name
    if sorted(banks) != list(range(8)):
        fail("banks found with indices %s, expected 0 to 7" % sorted(banks))
        return
    if sorted(coefs) != list(range(len(coefs))) or len(coefs) < 2:
        fail("coefficient macros found with lane indices %s" % sorted(coefs))
        return

    # Facing pairs: the bank west of a pin channel has its pins east
    pairs = [(0, 1), (2, 3), (4, 5), (6, 7)]
    for west, east in pairs:
        west_box, east_box = boxes[banks[west]], boxes[banks[east]]
        west_side = pin_side(layout["components"][banks[west]], masters)
        east_side = pin_side(layout["components"][banks[east]], masters)
        channel = east_box[0] - west_box[2]
        good = (west_side == "east" and east_side == "west" and abs(west_box[1] - east_box[1]) < 0.5
                and PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1])
        message = "banks %d and %d face a %.2f um pin channel (pins %s and %s)" % (
            west, east, channel, west_side, east_side)
        (ok if good else fail)(message)
    for upper, lower in ((0, 2), (1, 3), (4, 6), (5, 7)):
        good = (abs(boxes[banks[upper]][0] - boxes[banks[lower]][0]) < 0.5
                and boxes[banks[upper]][1] > boxes[banks[lower]][3])
        message = "bank %d stands above bank %d in one column" % (upper, lower)
        (ok if good else fail)(message)

    # The upper bank row is snapped to the rows, so a gap may exceed its
    # setting by up to one row height.
    gaps = [
        ("centre gap", "BANK_CENTRE_GAP", boxes[banks[4]][0] - boxes[banks[1]][2]),
        ("row gap", "BANK_ROW_GAP", boxes[banks[0]][1] - boxes[banks[2]][3]),
    ]
    for label, setting, width in gaps:
        try:
            wanted = float(config.get(setting, ""))
        except ValueError:
            fail("%s of %.3f um, and no %s in the flow settings" % (label, width, setting))
            continue
        good = -1e-3 <= width - wanted < ROW_HEIGHT
        (ok if good else fail)("%s of the bank block %.3f um, %s %.3f um" % (label, width, setting, wanted))

    lanes = len(coefs)
    west_lanes = (lanes + 1) // 2
    for lane, name in sorted(coefs.items()):
        box = boxes[name]
        side = pin_side(layout["components"][name], masters)
        if lane < west_lanes:
            good = abs(box[0] - core[0]) < 1e-3 and side == "east"
            where = "west edge, pins east"
        else:
            good = abs(box[2] - core[2]) < 1e-3 and side == "west"
            where = "east edge, pins west"
        message = "lane %d coefficient macro at the %s (pins %s)" % (lane, where, side)
        (ok if good else fail)(message)


def check_pins(layout, core, boxes):
    die = layout["die"]
    beside = [b for b in boxes.values() if abs(b[0] - core[0]) < 1e-3 or abs(b[2] - core[2]) < 1e-3]
    third = core[1] + (core[3] - core[1]) / 3.0
    centre = (die[0] + die[2]) / 2.0
    span = CLOCK_CENTRE_SHARE * (die[2] - die[0])
    rules = [
        ("rx_", "west", lambda x, y: y <= third, "lower third"),
        ("clean_", "east", lambda x, y: y <= third, "lower third"),
        ("ref_", "north", lambda x, y: True, ""),
        ("clk", "north", lambda x, y: abs(x - centre) <= span, "centre"),
        ("rst_n", "north", lambda x, y: abs(x - centre) <= span, "centre"),
        ("scan_", "south", lambda x, y: True, ""),
    ]
    counts = collections.Counter()
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            fail("port %s is not placed" % name)
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge in ("west", "east") and any(b[1] <= y <= b[3] for b in beside
                                            if (b[0] - core[0] < 1e-3) == (edge == "west")):
            fail("port %s at (%.2f, %.2f) stands beside a macro at the %s edge" % (name, x, y, edge))
        for prefix, side, where, label in rules:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                if edge != side or not where(x, y):
                    fail("port %s on the %s edge at (%.2f, %.2f), expected %s %s" % (
                        name, edge, x, y, side, label))
                counts[prefix] += 1
                break
        else:
            fail("port %s has no side in the plan" % name)
    for prefix, side, where, label in rules:
        ok("%3d ports %-7s on the %s edge %s" % (counts[prefix], prefix + "*" if prefix.endswith("_") else prefix,
                                                 side, label))


def check_scan(layout, config):
    chains = int(config.get("SCAN_CHAINS", SCAN_CHAINS))
    if chains != SCAN_CHAINS:
        fail("SCAN_CHAINS is %d in the flow, the specification asks for %d" % (chains, SCAN_CHAINS))

    components = layout["components"]
    pin_net = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    def sinks(net, depth=0):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((owner, pin))
            elif depth < 20 and pin == "A" and PASS_THROUGH.match(components[owner]["master"]):
                found.extend(sinks(pin_net.get((owner, "Y")), depth + 1))
            elif depth < 20 and pin == "A" and INVERTING.match(components[owner]["master"]):
                found.extend(sinks(pin_net.get((owner, "Y")), depth + 1))
        return found

    def source_port(net, depth=0):
        for owner, pin in layout["nets"].get(net, []):
            if owner == "PIN":
                return pin
            if depth < 6 and pin == "Y" and PASS_THROUGH.match(components[owner]["master"]):
                return source_port(pin_net.get((owner, "A")), depth + 1)
        return None

    scan_flops = {name for name, component in components.items() if (name, "SI") in pin_net
                  or component["master"].startswith("SDF")}
    first_stages = {name for name in scan_flops if source_port(pin_net.get((name, "D"))) == "rst_n"}
    seen = set()
    lengths = []
    broken = []
    for chain in range(chains):
        start = "scan_in[%d]" % chain
        net = port_net.get(start)
        members = []
        end = None
        while net is not None:
            found = sinks(net)
            reached = [s for s in found if s[0] != "PIN" and s[0] not in seen]
            ports = [s[1] for s in found if s[0] == "PIN" and s[1].startswith("scan_out")]
            if len(reached) > 1:
                broken.append("chain %d branches after %d flops" % (chain, len(members)))
                break
            if reached:
                flop = reached[0][0]
                seen.add(flop)
                members.append(flop)
                net = pin_net.get((flop, "QN")) or pin_net.get((flop, "Q"))
                continue
            end = ports[0] if ports else None
            break
        if end is None or bus_index(end) != chain:
            broken.append("chain %d from %s does not reach scan_out[%d] (ends at %s after %d flops)" % (
                chain, start, chain, end, len(members)))
        if members and members[-1] in first_stages:
            broken.append("chain %d ends on the reset synchronizer's first stage %s" % (chain, members[-1]))
        lengths.append(len(members))
    for message in broken[:5]:
        fail(message)
    if len(broken) > 5:
        fail("%d more chain faults" % (len(broken) - 5))
    unchained = scan_flops - seen
    if unchained:
        fail("%d scan flops are on no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
    message = "%d chains of %d to %d flops, %d flops in all, limit %d" % (
        len(lengths), min(lengths, default=0), max(lengths, default=0), sum(lengths), SCAN_CHAIN_MAX)
    good = not broken and not unchained and len(lengths) == SCAN_CHAINS and max(lengths) <= SCAN_CHAIN_MAX
    (ok if good else fail)(message)


def check_layers(layout, config):
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    good = (layer_number(SIGNAL_LAYERS[0]) <= layer_number(low) <= layer_number(high)
            == layer_number(SIGNAL_LAYERS[1]))
    (ok if good else fail)("signal routing %s to %s in the flow, plan %s to %s" % (low, high, *SIGNAL_LAYERS))
    above = sorted(l for l in layout["routed_layers"] if layer_number(l) > layer_number(SIGNAL_LAYERS[1]))
    if above:
        fail("signal wires on %s" % ", ".join(above))

    for net in ("VDD", "VSS"):
        layers = layout["special_layers"].get(net, set())
        missing = [l for l in SUPPLY_LAYERS if l not in layers]
        (ok if not missing else fail)("%s grid on %s" % (net, ", ".join(sorted(layers, key=layer_number)) or "nothing"))
        pins = [p for p in layout["pins"].values() if p["net"] == net]
        pin_layers = {p["layer"] for p in pins}
        (ok if pins and pin_layers == {SUPPLY_PIN_LAYER} else fail)(
            "%s pins on %s" % (net, ", ".join(sorted(l or "?" for l in pin_layers)) or "nothing"))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def regions_of(layout, core, macros, boxes):
    """Regions of the floorplan around the bank block, or None without it."""
    banks = [boxes[n] for n in macros if layout["components"][n]["master"] == BANK]
    if len(banks) != 8:
        return None
    left = min(b[0] for b in banks)
    right = max(b[2] for b in banks)
    bottom = min(b[1] for b in banks)
    top = max(b[3] for b in banks)
    columns = sorted({round(b[0], 3) for b in banks})
    width = banks[0][2] - banks[0][0]
    edges = [c + width for c in columns]
    low_row_top = min(b[3] for b in banks)
    high_row_bottom = max(b[1] for b in banks)
    return [
        ("west lanes", (core[0], core[1], left, core[3])),
        ("east lanes", (right, core[1], core[2], core[3])),
        ("north band", (left, top, right, core[3])),
        ("south band", (left, core[1], right, bottom)),
        ("west pin channel", (edges[0], bottom, columns[1], top)),
        ("centre gap", (edges[1], bottom, columns[2], top)),
        ("east pin channel", (edges[2], bottom, columns[3], top)),
        ("row gap", (left, low_row_top, right, high_row_bottom)),
        ("gap junction", (edges[1], low_row_top, columns[2], high_row_bottom)),
    ]


def check_regions(layout, masters, core, macros, boxes, limit):
    banks = [boxes[n] for n in macros if layout["components"][n]["master"] == BANK]
    coefs = [boxes[n] for n in macros if layout["components"][n]["master"] == COEF]
    regions = regions_of(layout, core, macros, boxes)
    if regions is None:
        fail("regions not judged, %d banks found in place of 8" % len(banks))
        return
    print("      %-18s %10s %10s %8s %6s" % ("region", "free um2", "cells um2", "density", "limit"))
    for label, region in regions:
        free = (region[2] - region[0]) * (region[3] - region[1])
        free -= sum(area_in(b, region) for b in banks + coefs)
        used = 0.0
        for name, component in layout["components"].items():
            if name in macros or component["at"] is None or component["master"] not in masters:
                continue
            if NOT_CELL_AREA.match(component["master"]):
                continue
            used += area_in(box_of(component, masters), region)
        if free <= 0:
            fail("%-18s has no free area" % label)
            continue
        density = used / free
        (ok if density <= limit else fail)("%-18s %10.0f %10.0f %7.1f%% %5.0f%%" % (
            label, free, used, 100 * density, 100 * limit))
        print("FIGURE density_%s_pct %.1f" % (label.replace(" ", "_"), 100 * density))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv):
    if len(argv) < 3:
        print("usage: check_floorplan.py PLACED.def CONFIG.mk [LEF ...]")
        return 1
    def_path, config_path = argv[1], argv[2]
    lefs = argv[3:]
    if not lefs:
        root = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(root, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(root, BANK + ".lef"), os.path.join(root, COEF + ".lef")]
    for path in [def_path, config_path] + lefs:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1

    try:
        config = read_config(config_path)
        band, limit = targets(config)
    except (OSError, ValueError) as error:
        print("FAIL  flow settings unread: %s" % error)
        return 1
    masters = read_lefs(lefs)
    layout = read_def(def_path)
    unknown = {c["master"] for c in layout["components"].values()} - set(masters)
    if unknown:
        fail("masters without a LEF: %s" % ", ".join(sorted(unknown)))
    if not layout["rows"]:
        fail("the DEF has no rows")
        return 1

    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + ROW_HEIGHT)
    macros = {name for name, c in layout["components"].items() if c["master"] in (BANK, COEF)}

    check_outline(core, config)
    check_utilization(layout, masters, core, macros, band)
    boxes = check_macros(layout, masters, core, macros)
    check_orientations(layout, masters, core, macros, boxes, config)
    check_pins(layout, core, boxes)
    check_scan(layout, config)
    check_layers(layout, config)
    check_regions(layout, masters, core, macros, boxes, limit)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
