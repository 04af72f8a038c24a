#!/usr/bin/env python3
# ============================================================================
# spare_plan.py -- spare module places on the globally placed design
# ============================================================================

import argparse
import bisect
import collections
import importlib.util
import math
import os
import re
import sys

# The module mix, the tie rule and the units of release 1.4
RELEASE_PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "spares", "plan.py")
sys.dont_write_bytecode = True
spec = importlib.util.spec_from_file_location("release_plan", RELEASE_PLAN)
release = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release)
MIX, INPUTS, TIED_HIGH, FLAVOUR = release.MIX, release.INPUTS, release.TIED_HIGH, release.FLAVOUR
unit_of, kmeans, distance = release.unit_of, release.kmeans, release.distance

# ---- module counts ----
# Release 1.4's split by region, and how many of them stand by the region's
# own rule. The others spread over the region's cells.
MODULES = {
    "basis":        (2, 2),
    "clean_egress": (3, 2),
    "core":         (8, 2),
    "crossbar":     (3, 0),
    "error":        (6, 3),
    "ingress":      (8, 8),
    "lane0":        (9, 2),
    "lane1":        (7, 2),
    "lane2":        (5, 2),
    "lane3":        (7, 2),
    "lane4":        (7, 2),
    "lane5":        (7, 2),
    "pin_channel":  (4, 4),
    "readback":     (2, 2),
    "rx_align":     (3, 2),
    "sequencer":    (4, 4),
}

# Packet and configuration registers of the ingress, whose data drivers the
# ingress modules stand beside. The sample copies and buffer entries are
# left out.
INGRESS_CONTROL = re.compile(r"^u_ref_ingress/(beat_|in_packet|header_|beats_seen|taps|step|power_floor|gain|"
                             r"adapt|hold|load_|rb_|pending_)")
LANE_UPDATE = re.compile(r"/update")

# Root gate of the idle-gated branch of each region with a gate of its own.
# The sequencer's gate also clocks the crossbar and the bank registers.
OWN_GATE = {
    "basis": "u_gate_basis/u_icg",
    "sequencer": "u_gate_seq/u_icg",
    "crossbar": "u_gate_seq/u_icg",
    "pin_channel": "u_gate_seq/u_icg",
    "error": "u_gate_err/u_icg",
}
GATE_RADII_UM = (15, 25, 40, 80)

HALO_UM = 2.0
PORT_MARGIN_UM = 2.0
SPREAD_MARGIN_UM = 1.5
HOME_RADIUS_UM = 10.0
HOME_SHARE = 0.25
CANDIDATE_STEP_UM = 2.0


class PlanError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def inside(point, box, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def own_gate(region):
    if region.startswith("lane"):
        return "g_lane_gate[%s].u_gate_lane/u_icg" % region[4:]
    return OWN_GATE.get(region)


# ---- survey ----
class Survey:
    def __init__(self, folder):
        self.where = None
        try:
            self.read(folder)
        except (ValueError, IndexError):
            raise PlanError("cannot read line %d of %s" % (self.where[1], self.where[0]))
        if not (self.rows and self.cells and self.registers and self.leaves and hasattr(self, "dbu")
                and hasattr(self, "core")):
            raise PlanError("the survey in %s lacks the unit, core, rows, cells, registers or clock nets" % folder)
        self.site = self.rows[0]["site"]
        self.row_height = self.rows[0]["height"]
        origin_x = min(row["x0"] for row in self.rows)
        origin_y = min(row["y"] for row in self.rows)
        for row in self.rows:
            if (row["site"], row["height"]) != (self.site, self.row_height) or \
                    (row["x0"] - origin_x) % self.site or (row["y"] - origin_y) % self.row_height:
                raise PlanError("row at y %d is off the common site grid" % row["y"])

    def read(self, folder):
        self.rows = []
        self.regions = []
        self.macros = []
        self.fixed = []
        self.masters = {}
        self.cells = {}
        self.registers = {}
        self.port_registers = set()
        self.leaves = {}
        for words in self.lines(folder, "layout.txt"):
            key = words[0]
            if key == "dbu":
                self.dbu = int(words[1])
            elif key == "core":
                self.core = tuple(int(value) for value in words[1:5])
            elif key == "row":
                x, y, site, height, count = (int(value) for value in words[2:7])
                self.rows.append({"x0": x, "x1": x + site * count, "y": y, "site": site, "height": height,
                                  "orient": words[7]})
            elif key == "region":
                self.regions.append((words[1], tuple(int(value) for value in words[2:6])))
            elif key == "macro":
                self.macros.append((words[1], words[2], tuple(int(value) for value in words[3:7])))
            elif key == "fixed":
                self.fixed.append(tuple(int(value) for value in words[3:7]))
            elif key == "master":
                self.masters[words[1]] = (int(words[2]), int(words[3]))
        for words in self.lines(folder, "cells.txt"):
            if words[0] == "cell":
                self.cells[words[1]] = (words[2], tuple(int(value) for value in words[3:7]))
            elif words[0] == "register":
                self.registers[words[1]] = {"root": words[2], "enable": words[3], "driver": words[4]}
        for words in self.lines(folder, "ports.txt"):
            self.port_registers.add(words[2])
        for words in self.lines(folder, "clock.txt"):
            if words[0] == "leaf":
                self.leaves[words[1]] = {"kind": words[2], "gate": words[3]}

    def lines(self, folder, name):
        path = os.path.join(folder, name)
        try:
            handle = open(path)
        except OSError as error:
            raise PlanError("cannot read %s: %s" % (path, error.strerror))
        with handle:
            for number, line in enumerate(handle, 1):
                self.where = (path, number)
                words = line.split()
                if words and not words[0].startswith("#"):
                    yield words


# ---- keep-outs ----
# Macros with their halo, the crossbar output strips, the junction of the
# centre gap and the row gap, and the port registers with a margin.
def keep_outs(survey):
    dbu = survey.dbu
    halo = round(HALO_UM * dbu)
    boxes = [("macro halo", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
             for name, master, box in survey.macros]
    boxes += [("crossbar strip", box) for name, box in survey.regions if name.startswith("crossbar")]
    banks = [box for name, master, box in survey.macros if master.startswith("fakeram")]
    columns = sorted({box[0] for box in banks})
    bank_rows = sorted({box[1] for box in banks})
    if len(banks) != 8 or len(columns) != 4 or len(bank_rows) != 2:
        raise PlanError("%d banks in %d columns and %d rows, not the bank block of two rows of four"
                        % (len(banks), len(columns), len(bank_rows)))
    gaps = [(max(box[2] for box in banks if box[0] == columns[index]),
             min(box[0] for box in banks if box[0] == columns[index + 1])) for index in range(3)]
    row_gap = (max(box[3] for box in banks if box[1] == bank_rows[0]),
               min(box[1] for box in banks if box[1] == bank_rows[1]))
    bank_span = (min(box[1] for box in banks), max(box[3] for box in banks))
    junction = (gaps[1][0], row_gap[0], gaps[1][1], row_gap[1])
    boxes.append(("gap junction", junction))
    margin = round(PORT_MARGIN_UM * dbu)
    for name in survey.port_registers:
        if name in survey.cells:
            box = survey.cells[name][1]
            boxes.append(("port register", (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
    channels = [gaps[0], gaps[2]]
    return boxes, junction, channels, row_gap, bank_span


# ---- sample points ----
# Points on every fourth row level, a micron apart, outside the junction.
# A set of points is a bit mask over their indices.
class Samples:
    def __init__(self, survey, junction):
        self.dbu = survey.dbu
        levels = collections.defaultdict(list)
        for row in survey.rows:
            levels[row["y"]].append((row["x0"], row["x1"]))
        self.levels = []
        self.count = 0
        step = survey.dbu
        for y in sorted(levels)[::4]:
            centre_y = y + survey.row_height // 2
            xs = []
            for x0, x1 in sorted(levels[y]):
                xs += [x for x in range(x0 - x0 % step + step, x1, step) if not inside((x, centre_y), junction)]
            self.levels.append((centre_y, xs, self.count))
            self.count += len(xs)
        self.level_ys = [level[0] for level in self.levels]
        self.all = (1 << self.count) - 1

    def covered(self, point, reach):
        mask = 0
        low = bisect.bisect_left(self.level_ys, point[1] - reach)
        high = bisect.bisect_right(self.level_ys, point[1] + reach)
        for centre_y, xs, first in self.levels[low:high]:
            left = reach - abs(centre_y - point[1])
            start = bisect.bisect_left(xs, point[0] - left)
            stop = bisect.bisect_right(xs, point[0] + left)
            if stop > start:
                mask |= ((1 << (stop - start)) - 1) << (first + start)
        return mask

    def point(self, index):
        for centre_y, xs, first in self.levels:
            if first <= index < first + len(xs):
                return (xs[index - first], centre_y)
        return None


# ---- region shares ----
# The share of each unit among the cells within 10 um of a point, taken
# per 2 um bin. A region's home is where its share is at least a quarter,
# which leaves out its cells that global placement left among other units.
class UnitGrid:
    def __init__(self, survey, radius, bin_um=2.0):
        self.bin = round(bin_um * survey.dbu)
        self.radius = radius
        self.counts = collections.defaultdict(collections.Counter)
        self.cache = {}
        for name, (master, box) in survey.cells.items():
            unit = unit_of(name)
            if unit:
                x, y = centre(box)
                self.counts[(x // self.bin, y // self.bin)][unit] += 1

    def shares(self, point):
        key = (point[0] // self.bin, point[1] // self.bin)
        if key not in self.cache:
            found = collections.Counter()
            span = self.radius // self.bin + 1
            for i in range(key[0] - span, key[0] + span + 1):
                for j in range(key[1] - span, key[1] + span + 1):
                    if abs((i - key[0]) * self.bin) + abs((j - key[1]) * self.bin) <= self.radius:
                        found.update(self.counts.get((i, j), {}))
            total = sum(found.values())
            self.cache[key] = {unit: count / total for unit, count in found.items()} if total else {}
        return self.cache[key]

    def home(self, point, region):
        return self.shares(point).get(region, 0.0) >= HOME_SHARE


# ---- free sites ----
# Taps, other fixed cells and placed spares are hard edges in a row. Beside
# a hard edge a cell either abuts it or leaves two sites or more, because a
# gap of one site could take no cell. Keep-outs only bar the cell's body.
class Sites:
    def __init__(self, survey, blocked, channels):
        self.survey = survey
        self.site = survey.site
        self.height = survey.row_height
        self.segments = collections.defaultdict(list)
        for row in survey.rows:
            self.segments[row["y"]].append(row)
        self.ys = sorted(self.segments)
        self.hard = collections.defaultdict(list)
        for box in survey.fixed:
            self.add_hard(box)
        self.bars = collections.defaultdict(list)
        for name, box in blocked + [("pin channel", box) for box in channels]:
            for y in self.levels(box):
                self.bars[y].append((box[0], box[2], name == "pin channel"))

    def levels(self, box):
        low = bisect.bisect_right(self.ys, box[1] - self.height)
        high = bisect.bisect_left(self.ys, box[3])
        return [y for y in self.ys[low:high] if box[1] < y + self.height and box[3] > y]

    def add_hard(self, box):
        for y in self.levels(box):
            bisect.insort(self.hard[y], (box[0], box[2]))

    def options(self, row, width, in_channel):
        """Ranges of legal x for a cell of the width in a row segment."""
        site = self.site
        edges = [(row["x0"], row["x0"])] + [edge for edge in self.hard[row["y"]]
                                            if edge[1] > row["x0"] and edge[0] < row["x1"]] + [(row["x1"], row["x1"])]
        ranges = []
        for (_, left), (right, _) in zip(edges, edges[1:]):
            a, b = max(left, row["x0"]), min(right, row["x1"])
            if b - a == width or b - a - width >= 2 * site:
                ranges += [(a, a), (b - width, b - width)]
            if b - a - width >= 4 * site:
                ranges.append((a + 2 * site, b - width - 2 * site))
        for low, high, channel in self.bars[row["y"]]:
            if channel and in_channel:
                continue
            cut = []
            for a, b in ranges:
                # the body [x, x + width) must miss [low, high)
                if b <= low - width or a >= high:
                    cut.append((a, b))
                    continue
                if a <= low - width:
                    cut.append((a, low - width))
                if b >= high:
                    cut.append((high, b))
            ranges = cut
        grid = row["x0"]
        aligned = []
        for a, b in ranges:
            a = grid + -(-(a - grid) // site) * site
            b = grid + ((b - grid) // site) * site
            if a <= b:
                aligned.append((a, b))
        return aligned

    def take(self, target, width, reach, in_channel=False):
        best = None
        low = bisect.bisect_left(self.ys, target[1] - reach - self.height)
        high = bisect.bisect_right(self.ys, target[1] + reach)
        order = sorted(self.ys[low:high], key=lambda y: abs(y + self.height // 2 - target[1]))
        for y in order:
            dy = abs(y + self.height // 2 - target[1])
            if best and dy >= best[0]:
                break
            for row in self.segments[y]:
                for a, b in self.options(row, width, in_channel):
                    x = row["x0"] + round((target[0] - width // 2 - row["x0"]) / self.site) * self.site
                    x = min(max(x, a), b)
                    cost = dy + abs(x + width // 2 - target[0])
                    if best is None or cost < best[0]:
                        best = (cost, x, row)
        if best is None or best[0] > reach:
            return None
        cost, x, row = best
        self.add_hard((x, row["y"], x + width, row["y"] + self.height))
        return (x, row["y"], row["orient"])


# ---- exact reach ----
def sweep(values, step):
    forward = []
    last = math.inf
    for value in values:
        last = min(value, last + step)
        forward.append(last)
    last = math.inf
    for index in range(len(forward) - 1, -1, -1):
        last = min(forward[index], last + step)
        forward[index] = last
    return forward


def measure_reach(survey, centres, junction):
    """Largest Manhattan distance from a site centre outside the junction to
    the nearest spare cell centre, and that site."""
    site, pitch = survey.site, survey.row_height
    origin_x = min(row["x0"] for row in survey.rows)
    origin_y = min(row["y"] for row in survey.rows)
    columns = max((row["x1"] - origin_x) // site for row in survey.rows)
    levels = max(row["y"] - origin_y for row in survey.rows) // pitch + 1
    first_x = origin_x + site / 2
    first_y = origin_y + pitch / 2
    grid = [[math.inf] * columns for _ in range(levels)]
    for x, y in centres:
        i0 = math.floor((x - first_x) / site)
        j0 = math.floor((y - first_y) / pitch)
        for j in {min(max(j0, 0), levels - 1), min(max(j0 + 1, 0), levels - 1)}:
            for i in {min(max(i0, 0), columns - 1), min(max(i0 + 1, 0), columns - 1)}:
                offset = abs(x - first_x - i * site) + abs(y - first_y - j * pitch)
                grid[j][i] = min(grid[j][i], offset)
    grid = [sweep(row, site) for row in grid]
    grid = [sweep(list(column), pitch) for column in zip(*grid)]
    worst = (-1.0, None)
    for row in survey.rows:
        j = (row["y"] - origin_y) // pitch
        y = first_y + j * pitch
        for i in range((row["x0"] - origin_x) // site, (row["x1"] - origin_x) // site):
            value = grid[i][j]
            if value > worst[0]:
                x = first_x + i * site
                if not inside((x, y), junction):
                    worst = (value, (x, y))
    return worst


# ---- planner ----
class Planner:
    def __init__(self, survey, reach_um):
        self.survey = survey
        self.dbu = survey.dbu
        self.reach = reach_um * survey.dbu
        self.blocked, self.junction, self.channels, self.row_gap, self.bank_span = keep_outs(survey)
        self.channel_boxes = [(x0, self.bank_span[0], x1, self.bank_span[1]) for x0, x1 in self.channels]
        self.samples = Samples(survey, self.junction)
        self.units = UnitGrid(survey, round(HOME_RADIUS_UM * survey.dbu))
        self.unit_points = collections.defaultdict(list)
        for name, (master, box) in survey.cells.items():
            unit = unit_of(name)
            if unit:
                self.unit_points[unit].append(centre(box))

    # The pin channels are kept sparse for the bank pins' wires, so only the
    # pin channel modules stand in them.
    def free(self, point, margin=0, in_channel=False):
        if not in_channel and any(inside(point, box, margin) for box in self.channel_boxes):
            return False
        return not any(inside(point, box, margin) for name, box in self.blocked)

    # Rule places: k-means centres of each region's own cells
    def rule_anchors(self):
        survey = self.survey
        modules = []
        for region, (count, by_rule) in sorted(MODULES.items()):
            if region == "pin_channel" or by_rule == 0:
                continue
            if region == "ingress":
                points = []
                for name, register in survey.registers.items():
                    if INGRESS_CONTROL.match(plain(name)):
                        driver = register["driver"]
                        box = survey.cells.get(driver, survey.cells.get(name))[1]
                        points.append(centre(box))
            elif region.startswith("lane"):
                points = [centre(survey.cells[name][1]) for name in survey.registers
                          if unit_of(name) == region and LANE_UPDATE.search(plain(name))]
            else:
                points = self.unit_points[region]
            points = [point for point in points if self.free(point)]
            if len(points) < by_rule:
                raise PlanError("region %s has %d free anchor points for %d modules" % (region, len(points), by_rule))
            # A centre can fall in a keep-out, so each goes to the nearest
            # free point of the region.
            for anchor in kmeans(points, by_rule):
                anchor = min(points, key=lambda point: (distance(point, anchor), point))
                modules.append({"region": region, "anchor": anchor, "why": "rule"})

        # One module in each half of each bank pin channel, midway between
        # the junction row and the bank block's end
        for x0, x1 in self.channels:
            for y0, y1 in ((self.bank_span[0], self.row_gap[0]), (self.row_gap[1], self.bank_span[1])):
                modules.append({"region": "pin_channel", "anchor": ((x0 + x1) // 2, (y0 + y1) // 2), "why": "rule"})
        return modules

    # One cell of the region per 2 um bin of its home, so that modules
    # spread over the home's area rather than its cell density
    def home_points(self, region):
        points = {}
        for point in sorted(self.unit_points[region]):
            key = (point[0] // self.units.bin, point[1] // self.units.bin)
            if key not in points and self.free(point) and self.units.home(point, region):
                points[key] = point
        return sorted(points.values())

    # Further modules of a region: farthest-point seeds over the region's
    # home cells, then k-means rounds with its rule modules held in place
    def spread(self, region, held, count):
        points = self.home_points(region)
        if not points:
            raise PlanError("region %s has no free home cell for its modules" % region)
        middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        anchors = [] if held else [min(points, key=lambda p: (distance(p, middle), p))]
        while len(anchors) < count:
            anchors.append(max(points, key=lambda p: (min(distance(p, a) for a in held + anchors), p)))
        for _ in range(10):
            groups = [[] for _ in anchors]
            for point in points:
                nearest = min(range(len(anchors)), key=lambda index: distance(point, anchors[index]))
                if not held or distance(point, anchors[nearest]) < min(distance(point, h) for h in held):
                    groups[nearest].append(point)
            for index, group in enumerate(groups):
                if group:
                    middle = (sum(p[0] for p in group) // len(group), sum(p[1] for p in group) // len(group))
                    anchors[index] = min(group, key=lambda point: (distance(point, middle), point))
        return anchors

    def place_anchors(self, plan_reach):
        samples = self.samples
        modules = self.rule_anchors()
        for region, (count, by_rule) in sorted(MODULES.items()):
            if count > by_rule:
                held = [module["anchor"] for module in modules if module["region"] == region]
                for anchor in self.spread(region, held, count - by_rule):
                    modules.append({"region": region, "anchor": anchor, "why": "spread"})
        for module in modules:
            module["mask"] = samples.covered(module["anchor"], plan_reach)

        step = round(CANDIDATE_STEP_UM * self.dbu)
        candidates = {}
        for x in range(self.survey.core[0] + step // 2, self.survey.core[2], step):
            for y in range(self.survey.core[1] + step // 2, self.survey.core[3], step):
                if self.free((x, y), self.dbu):
                    candidates[(x, y)] = samples.covered((x, y), plan_reach)

        def unreached_by(chosen):
            mask = samples.all
            for module in chosen:
                mask &= ~module["mask"]
            return mask

        # Moves: while points stay out of reach, the spread module and the
        # place within its region's home that reach the most of the points
        # that the other modules leave are taken, if that place reaches more
        # of them than the module's own.
        movable = [module for module in modules if module["why"] != "rule"]
        moves = 0
        unreached = unreached_by(modules)
        while unreached and moves < 2 * len(modules):
            best = None
            for module in movable:
                open_points = unreached_by([other for other in modules if other is not module])
                own = (module["mask"] & open_points).bit_count()
                for point, mask in candidates.items():
                    gain = (mask & open_points).bit_count() - own
                    if gain > 0 and (best is None or gain > best[0]) and self.units.home(point, module["region"]):
                        best = (gain, module, point, mask)
            if best is None:
                break
            gain, module, point, mask = best
            module.update({"anchor": point, "why": "moved", "mask": mask})
            moves += 1
            unreached = unreached_by(modules)

        # Tidy: each moved module goes to the place within its home that still
        # reaches every point that it alone reaches and stands farthest from
        # the other modules, so that moves leave no module packed beside
        # another.
        for module in modules:
            if module["why"] != "moved":
                continue
            others = [other for other in modules if other is not module]
            open_points = unreached_by(others) & ~unreached
            best = None
            for point, mask in candidates.items():
                if mask & open_points != open_points or not self.units.home(point, module["region"]):
                    continue
                gap = min(distance(point, other["anchor"]) for other in others)
                if best is None or (gap, point) > best[:2]:
                    best = (gap, point, mask)
            if best:
                module.update({"anchor": best[1], "mask": best[2]})

        if unreached:
            point = samples.point((unreached & -unreached).bit_length() - 1)
            raise PlanError("%d sample points out of reach, the first at (%.1f, %.1f) um, and no module can move "
                            "to reach them" % (unreached.bit_count(), point[0] / self.dbu, point[1] / self.dbu))
        return modules, moves

    def place_cells(self, modules):
        survey = self.survey
        sites = Sites(survey, self.blocked, self.channel_boxes)
        cells = []
        modules.sort(key=lambda module: (module["region"], module["anchor"][1], module["anchor"][0]))
        order = sorted(MIX, key=lambda item: -survey.masters.get("%s_ASAP7_75t_R" % item[1], (0, 0))[0])
        for number, module in enumerate(modules):
            module["name"] = "spare_%02d" % number
            for role, stem, flavour in order:
                master = "%s_ASAP7_75t_%s" % (stem, "L" if flavour == "fast" else "R")
                if master not in survey.masters:
                    raise PlanError("the library has no %s" % master)
                width = survey.masters[master][0]
                in_channel = module["region"] == "pin_channel"
                place = sites.take(module["anchor"], width, 15 * self.dbu, in_channel) or \
                    sites.take(module["anchor"], width, 60 * self.dbu, in_channel)
                if place is None:
                    raise PlanError("no free site for %s_%s near (%.1f, %.1f) um" % (
                        module["name"], role, module["anchor"][0] / self.dbu, module["anchor"][1] / self.dbu))
                x, y, orient = place
                cells.append({"name": "%s_%s" % (module["name"], role), "role": role, "stem": stem,
                              "master": master, "x": x, "y": y, "orient": orient, "module": module,
                              "centre": (x + width / 2, y + survey.row_height / 2)})
        order = {role: index for index, (role, stem, flavour) in enumerate(MIX)}
        cells.sort(key=lambda cell: (cell["module"]["name"], order[cell["role"]]))
        return cells

    def plan(self):
        for margin in (SPREAD_MARGIN_UM, SPREAD_MARGIN_UM + 1.0, SPREAD_MARGIN_UM + 2.0):
            modules, moves = self.place_anchors(self.reach - margin * self.dbu)
            cells = self.place_cells(modules)
            worst, site = measure_reach(self.survey, [cell["centre"] for cell in cells], self.junction)
            if worst <= self.reach:
                return modules, cells, moves, worst, site, margin
            print("spares: reach %.2f um at (%.2f, %.2f) um with %.1f um kept for the cells' spread, planned again"
                  % (worst / self.dbu, site[0] / self.dbu, site[1] / self.dbu, margin))
        raise PlanError("a site at (%.2f, %.2f) um lies %.2f um from the nearest spare, over the %.1f um reach"
                        % (site[0] / self.dbu, site[1] / self.dbu, worst / self.dbu, self.reach / self.dbu))


# ---- clocks ----
# The second flop of a module in a region without a root gate of its own
# takes the root gate with the most registers within 15 um of the module,
# counting registers below that gate's enable gates, then within 25, 40 or
# 80 um when none lies so near.
def choose_gates(survey, modules):
    gate_net = {plain(leaf["gate"]): net for net, leaf in survey.leaves.items() if leaf["kind"] == "idle"}
    gate_name = {plain(leaf["gate"]): leaf["gate"] for leaf in survey.leaves.values() if leaf["kind"] == "idle"}
    free_nets = [net for net, leaf in survey.leaves.items() if leaf["kind"] == "free"]
    if len(free_nets) != 1:
        raise PlanError("%d free-running clock nets in the survey, one expected" % len(free_nets))
    gated = collections.defaultdict(list)
    for name, register in survey.registers.items():
        if plain(register["root"]) in gate_net:
            gated[plain(register["root"])].append(centre(survey.cells[name][1]))
    for module in modules:
        gate = own_gate(module["region"])
        module["gate_radius"] = None
        if gate is None:
            for radius in GATE_RADII_UM:
                counts = {name: sum(1 for point in points if distance(point, module["anchor"]) <= radius * survey.dbu)
                          for name, points in gated.items()}
                name, count = max(sorted(counts.items()), key=lambda item: item[1])
                if count:
                    gate = name
                    module["gate_radius"] = radius
                    break
        if gate not in gate_net:
            raise PlanError("no root clock gate %s for module %s" % (gate, module["name"]))
        module["free_net"] = free_nets[0]
        module["gate"] = gate_name[gate]
        module["gate_net"] = gate_net[gate]


# The scan enable of a spare flop is that of the nearest register, a net of
# the buffer tree on scan_en.
def choose_enables(survey, cells):
    bin_size = 5 * survey.dbu
    buckets = collections.defaultdict(list)
    for name, register in survey.registers.items():
        if register["enable"] != "-":
            point = centre(survey.cells[name][1])
            buckets[(point[0] // bin_size, point[1] // bin_size)].append((point, register["enable"]))
    for cell in cells:
        if cell["stem"] != "SDFHx1":
            continue
        here = (int(cell["centre"][0]), int(cell["centre"][1]))
        found = None
        for span in range(1, 40):
            near = [entry for i in range(-span, span + 1) for j in range(-span, span + 1)
                    for entry in buckets.get((here[0] // bin_size + i, here[1] // bin_size + j), [])]
            if near:
                found = min(near, key=lambda entry: (distance(entry[0], here), entry[1]))
                break
        if found is None:
            raise PlanError("no register with a scan enable near %s" % cell["name"])
        cell["enable"] = found[1]


# ---- outputs ----
def write_outputs(args, survey, modules, cells):
    dbu = survey.dbu
    lines = []
    for cell in cells:
        module = cell["module"]
        tie = "-"
        if not cell["stem"].startswith("TIE"):
            tie = "%s_%s" % (module["name"], "tiehi" if cell["role"] in TIED_HIGH else "tielo")
        clock = enable = "-"
        if cell["stem"] == "SDFHx1":
            clock = module["free_net"] if cell["role"] == "flop_a" else module["gate_net"]
            enable = cell["enable"]
        cell.update({"tie": tie, "clock": clock})
        lines.append("  {%s %s %d %d %s %s {%s} {%s} {%s}}" % (
            cell["name"], cell["master"], cell["x"], cell["y"], cell["orient"], tie,
            " ".join(INPUTS.get(cell["stem"], [])), clock, enable))
    with open(args.out, "w") as out:
        out.write("# Spare plan of the globally placed design, written by flow/spare_plan.py\n")
        out.write("# {name master x y orient tie tied_pins clock_net scan_enable_net}\n")
        out.write("set spare_cells {\n%s\n}\n" % "\n".join(lines))

    # Chains and leaves are made later, so the map leaves them open and names
    # the clock net ahead of the tree.
    with open(args.map, "w") as out:
        out.write("# instance master vt x_um y_um orient region module tie clock_leaf chain ahead_of\n")
        for cell in cells:
            vt = FLAVOUR[cell["master"].rsplit("_", 1)[1]]
            out.write("%s %s %s %.3f %.3f %s %s %s %s %s - -\n" % (
                cell["name"], cell["master"], vt, cell["x"] / dbu, cell["y"] / dbu, cell["orient"],
                cell["module"]["region"], cell["module"]["name"], cell["tie"], cell["clock"]))


def main():
    parser = argparse.ArgumentParser(description="Plan the spare modules of the globally placed design.")
    parser.add_argument("--survey", required=True, help="folder of the survey files")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance from a site to a spare (um)")
    parser.add_argument("--out", required=True, help="Tcl file of the plan")
    parser.add_argument("--map", required=True, help="planned spare map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        survey = Survey(args.survey)
        planner = Planner(survey, args.reach)
        modules, cells, moves, worst, site, margin = planner.plan()
        choose_gates(survey, modules)
        choose_enables(survey, cells)
        write_outputs(args, survey, modules, cells)
    except PlanError as error:
        with open(args.report, "w") as out:
            out.write("FAIL %s\n" % error)
        print("spares: FAIL, %s" % error)
        return 1

    dbu = survey.dbu
    by_region = collections.Counter(module["region"] for module in modules)
    by_why = collections.Counter(module["why"] for module in modules)
    for region, (count, by_rule) in MODULES.items():
        if by_region[region] != count:
            print("spares: FAIL, region %s has %d modules, %d planned" % (region, by_region[region], count))
            return 1
    by_gate = collections.Counter(plain(module["gate"]) for module in modules)
    with open(args.report, "w") as out:
        out.write("modules %d\ncells %d\n" % (len(modules), len(cells)))
        out.write("reach_um %.3f at %.3f %.3f\n" % (worst / dbu, site[0] / dbu, site[1] / dbu))
        out.write("spread_margin_um %.1f\nmoves %d\n" % (margin, moves))
        for module in modules:
            out.write("module %s %-12s %-6s at (%.1f, %.1f) gate %s%s\n" % (
                module["name"], module["region"], module["why"], module["anchor"][0] / dbu,
                module["anchor"][1] / dbu, plain(module["gate"]),
                " within %d um" % module["gate_radius"] if module["gate_radius"] else ""))
    print("spares: modules %d, %s" % (len(modules), ", ".join("%s %d" % item for item in sorted(by_region.items()))))
    print("spares: modules by the region rule %d, spread over their region %d, moved for reach %d" % (
        by_why["rule"], by_why["spread"], by_why["moved"]))
    print("spares: reach %.2f um (limit %.1f um), farthest site outside the gap junction at (%.2f, %.2f) um"
          % (worst / dbu, args.reach, site[0] / dbu, site[1] / dbu))
    print("spares: second flops by root gate, %s" % ", ".join("%s %d" % item for item in sorted(by_gate.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
