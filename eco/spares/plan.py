#!/usr/bin/env python3
# ============================================================================
# plan.py -- spare module places, leaves and chain links
# ============================================================================

import argparse
import collections
import fnmatch
import math
import re
import sys

# ---- module mix ----
# Role, master stem and flavour class of the 15 cells of a module. The fast
# class takes LVT, or SLVT in a region whose paths use SLVT.
MIX = [
    ("flop_a", "SDFHx1", "base"),
    ("flop_b", "SDFHx1", "base"),
    ("nand", "NAND2xp5", "fast"),
    ("nor", "NOR2xp33", "base"),
    ("and", "AND2x2", "base"),
    ("or", "OR2x2", "base"),
    ("ao", "AO22x1", "base"),
    ("aoi", "AOI22xp5", "base"),
    ("xor", "XOR2xp5", "base"),
    ("inv_fast", "INVx1", "fast"),
    ("inv", "INVx2", "base"),
    ("buf2", "BUFx2", "base"),
    ("buf4", "BUFx4", "base"),
    ("tiehi", "TIEHIx1", "base"),
    ("tielo", "TIELOx1", "base"),
]
FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Inputs of each gate and the tie cell that holds them. The tie-high cell
# holds the NOR and OR, the tie-low cell every other input.
INPUTS = {
    "SDFHx1": ["D"], "NAND2xp5": ["A", "B"], "NOR2xp33": ["A", "B"], "AND2x2": ["A", "B"],
    "OR2x2": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"], "AOI22xp5": ["A1", "A2", "B1", "B2"],
    "XOR2xp5": ["A", "B"], "INVx1": ["A"], "INVx2": ["A"], "BUFx2": ["A"], "BUFx4": ["A"],
}
TIED_HIGH = {"nor", "or"}

# ---- regions ----
# The unit of a cell, from its instance path, in the order of the match.
UNITS = [
    ("lane", re.compile(r"^u_canceller_core/g_lane\[(\d+)\]\.u_lane/")),
    ("sequencer", re.compile(r"^u_canceller_core/u_sequencer/")),
    ("error", re.compile(r"^u_canceller_core/u_error/")),
    ("crossbar", re.compile(r"^u_canceller_core/u_(crossbar|delay_line)/")),
    ("readback", re.compile(r"^u_canceller_core/rb_")),
    ("core", re.compile(r"^(u_canceller_core/|u_frame_control/|u_activity_control/)")),
    ("ingress", re.compile(r"^u_ref_ingress/")),
    ("basis", re.compile(r"^u_basis_generator/")),
    ("rx_align", re.compile(r"^u_rx_align/")),
    ("clean_egress", re.compile(r"^u_clean_egress/")),
]

# Modules that each region needs at least, and the cells that they stand
# beside: every cell of the unit, or its registers whose names match.
MINIMUM = [
    ("ingress", 8, None),
    ("sequencer", 4, None),
    ("basis", 2, None),
    ("core", 2, None),
    ("crossbar", 0, None),
    ("error", 3, None),
    ("rx_align", 2, None),
    ("clean_egress", 2, None),
    ("readback", 2, None),
] + [("lane%d" % lane, 2, re.compile(r"update")) for lane in range(6)]

# Root clock gate of each region's idle-gated branch
ROOT_GATE = {
    "basis": "u_gate_basis/u_icg",
    "sequencer": "u_gate_seq/u_icg",
    "crossbar": "u_gate_seq/u_icg",
    "pin_channel": "u_gate_seq/u_icg",
    "error": "u_gate_err/u_icg",
}


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, pattern in UNITS:
        match = pattern.match(plain)
        if match:
            return "lane" + match.group(1) if unit == "lane" else unit
    return None


def root_gate(region):
    if region.startswith("lane"):
        return "g_lane_gate\\[%s\\].u_gate_lane/u_icg" % region[4:]
    return ROOT_GATE.get(region)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, box, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


class Layout:
    def __init__(self, path):
        self.rows = []
        self.regions = []
        self.masters = {}
        self.cells = []
        self.fill = []
        self.macros = []
        for line in open(path):
            field = line.split()
            key = field[0]
            if key == "dbu":
                self.dbu = int(field[1])
            elif key == "core":
                self.core = [int(value) for value in field[1:5]]
            elif key == "row":
                x, y, site_width, height, count = (int(value) for value in field[2:7])
                self.rows.append((y, x, x + site_width * count, site_width, height, field[7]))
            elif key == "region":
                self.regions.append((field[1], [int(value) for value in field[2:6]]))
            elif key == "master":
                self.masters[field[1]] = (int(field[2]), int(field[3]))
            elif key == "inst":
                name, master, kind = field[1:4]
                x, y, width, height = (int(value) for value in field[4:8])
                box = (x, y, x + width, y + height)
                if kind == "fill":
                    self.fill.append((y, x, x + width))
                elif kind == "macro":
                    self.macros.append((name, master, box))
                else:
                    self.cells.append((name, master, box))
        self.rows.sort()
        self.site = self.rows[0][3]
        self.row_height = self.rows[0][4]


# ---- keep-outs ----
# Macros with their 2 um halo, the crossbar output strips, the junction of
# the centre gap and the row gap, and the places of the port registers.
def keep_outs(layout, port_boxes):
    halo = 2 * layout.dbu
    boxes = [("macro halo", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
             for name, master, box in layout.macros]
    boxes += [("crossbar strip", box) for name, box in layout.regions if name.startswith("crossbar")]
    banks = [box for name, master, box in layout.macros if master.startswith("fakeram")]
    columns = sorted({box[0] for box in banks})
    width = banks[0][2] - banks[0][0]
    gaps = [(columns[index] + width, columns[index + 1]) for index in range(len(columns) - 1)]
    centre = gaps[len(gaps) // 2]
    rows = sorted({box[1] for box in banks})
    height = banks[0][3] - banks[0][1]
    row_gap = (rows[0] + height, rows[1])
    junction = (centre[0], row_gap[0], centre[1], row_gap[1])
    boxes.append(("gap junction", junction))
    boxes += [("port register", box) for box in port_boxes]
    channels = [gap for index, gap in enumerate(gaps) if gap != centre]
    return boxes, junction, channels, row_gap, (rows[0], rows[1] + height)


# ---- free sites ----
class FreeSites:
    """Free spans of each row, from the fill cells of the routed layout."""

    def __init__(self, layout, blocked):
        self.layout = layout
        self.rows = {}
        for y, x0, x1, site, height, orient in layout.rows:
            self.rows[y] = {"orient": orient, "spans": []}
        spans = collections.defaultdict(list)
        for y, x0, x1 in layout.fill:
            spans[y].append([x0, x1])
        for y, row_spans in spans.items():
            row_spans.sort()
            merged = []
            for span in row_spans:
                if merged and merged[-1][1] == span[0]:
                    merged[-1][1] = span[1]
                else:
                    merged.append(list(span))
            self.rows[y]["spans"] = self.cut(y, merged, blocked)
        self.ys = sorted(self.rows)

    def cut(self, y, spans, blocked):
        top = y + self.layout.row_height
        for name, box in blocked:
            if box[1] >= top or box[3] <= y:
                continue
            cut = []
            for x0, x1 in spans:
                if box[2] <= x0 or box[0] >= x1:
                    cut.append([x0, x1])
                    continue
                if box[0] > x0:
                    cut.append([x0, box[0]])
                if box[2] < x1:
                    cut.append([box[2], x1])
            spans = cut
        return spans

    def take(self, point, width, reach):
        """Legal place nearest to point for a cell of the width, taken out of
        the free spans. None when nothing lies within reach."""
        site = self.layout.site
        best = None
        low = point[1] - reach
        high = point[1] + reach
        for y in self.ys:
            if y < low or y > high:
                continue
            centre_y = y + self.layout.row_height // 2
            dy = abs(centre_y - point[1])
            if best and dy >= best[0]:
                continue
            for index, (x0, x1) in enumerate(self.rows[y]["spans"]):
                if x1 - x0 < width:
                    continue
                # Sites lie on one grid from the core's left edge, while a
                # span cut by a keep-out can start off it.
                grid = self.layout.core[0]
                low_x = grid + -(-(x0 - grid) // site) * site
                high_x = grid + ((x1 - width - grid) // site) * site
                if high_x < low_x:
                    continue
                x = point[0] - width // 2
                x = grid + ((x - grid) // site) * site
                x = max(low_x, min(x, high_x))
                cost = dy + abs(x + width // 2 - point[0])
                if best is None or cost < best[0]:
                    best = (cost, y, index, x)
        if best is None or best[0] > reach:
            return None
        cost, y, index, x = best
        x0, x1 = self.rows[y]["spans"][index]
        pieces = [piece for piece in ([x0, x], [x + width, x1]) if piece[1] > piece[0]]
        self.rows[y]["spans"][index:index + 1] = pieces
        return (x, y, self.rows[y]["orient"])


def kmeans(points, count):
    """Deterministic k-means: farthest-point start, ten rounds."""
    if count <= 0 or not points:
        return []
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    seeds = [min(points, key=lambda p: (distance(p, centre), p))]
    while len(seeds) < count:
        seeds.append(max(points, key=lambda p: (min(distance(p, s) for s in seeds), p)))
    for _ in range(10):
        groups = [[] for _ in seeds]
        for point in points:
            groups[min(range(len(seeds)), key=lambda i: distance(point, seeds[i]))].append(point)
        seeds = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
                 if group else seed for group, seed in zip(groups, seeds)]
    return [(int(x), int(y)) for x, y in seeds]


def main():
    parser = argparse.ArgumentParser(description="Plan the spare modules of the routed layout.")
    parser.add_argument("--survey", required=True, help="folder of the survey files")
    parser.add_argument("--hold-register", action="append", default=[], help="lane hold register pattern")
    parser.add_argument("--reach", type=float, default=25.0, help="reach of a module (um)")
    parser.add_argument("--slew-cap", type=float, default=40.0, help="largest TT leaf slew for a spare flop (ps)")
    parser.add_argument("--launch-cost", type=float, default=2.0,
                        help="largest delay that two spare flops add to a leaf's launch (ps)")
    parser.add_argument("--chain-cap", type=int, default=300)
    parser.add_argument("--out", required=True, help="Tcl file of the plan")
    parser.add_argument("--report", required=True)
    parser.add_argument("--map", required=True, help="planned spare map")
    args = parser.parse_args()

    layout = Layout(args.survey + "/layout.txt")
    dbu = layout.dbu
    um = lambda value: value / dbu

    # ---- clock leaves ----
    registers = {}
    leaf_sinks = collections.defaultdict(list)
    gate_leaf = {}
    leaves = {}
    for line in open(args.survey + "/clock.txt"):
        field = line.split()
        if field[0] == "reg":
            name, master, leaf = field[1:4]
            point = (int(field[4]), int(field[5]))
            registers[name] = {"leaf": leaf, "point": point, "launch": float(field[6])}
            leaf_sinks[leaf].append((name, point))
        elif field[0] == "gate":
            gate_leaf[field[1]] = field[3]
            leaf_sinks[field[3]].append((field[1], (int(field[4]), int(field[5]))))
        elif field[0] == "leaf":
            leaves[field[1]] = {"kind": field[2], "gate": field[3], "driver": field[4], "master": field[5]}
    slew = {}
    for line in open(args.survey + "/slew.txt"):
        if not line.startswith("#"):
            leaf, value = line.split()
            slew[leaf] = float(value)

    # Launch slack of a leaf: of its registers and those below its clock gates
    launch = collections.defaultdict(lambda: math.inf)
    for name, register in registers.items():
        leaf = register["leaf"]
        launch[leaf] = min(launch[leaf], register["launch"])
        info = leaves.get(leaf)
        if info and info["kind"] == "enable" and info["gate"] in gate_leaf:
            upper = gate_leaf[info["gate"]]
            launch[upper] = min(launch[upper], register["launch"])

    # A spare flop on a leaf slows the clock gates on it a little, and with
    # them the leaves below those gates, so a leaf's slew margin is that of
    # the worst leaf that it feeds through a gate.
    below = collections.defaultdict(list)
    for leaf, info in leaves.items():
        if info["kind"] in ("enable", "idle"):
            below[info["gate"]].append(leaf)
    effective_slew = {}
    for leaf in leaves:
        worst = slew.get(leaf, math.inf)
        for name, point in leaf_sinks[leaf]:
            if name in gate_leaf:
                for lower in below[name]:
                    worst = max(worst, slew.get(lower, math.inf))
        effective_slew[leaf] = worst

    hold_leaves = set()
    for name, register in registers.items():
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.hold_register):
            hold_leaves.add(register["leaf"])

    # ---- chains ----
    chain_of = {}
    chain_length = collections.Counter()
    si_slack = {}
    si_net = {}
    chain = None
    for line in open(args.survey + "/chains.txt"):
        field = line.split()
        if field[0] == "chain":
            chain = field[1]
        elif field[0] == "link":
            chain_of[field[1]] = chain
            chain_length[chain] += 1
            si_net[field[1]] = field[2]
            si_slack[field[1]] = float(field[3])
    start_longest = max(chain_length.values())

    # ---- regions and keep-outs ----
    port_boxes = []
    for line in open(args.survey + "/ports.txt"):
        name = line.split()[2]
        if name in registers:
            x, y = registers[name]["point"]
            half = 2 * dbu
            port_boxes.append((x - half, y - half, x + half, y + half))
    blocked, junction, channels, row_gap, bank_rows = keep_outs(layout, port_boxes)
    free = FreeSites(layout, blocked)

    unit_points = collections.defaultdict(list)
    unit_registers = collections.defaultdict(list)
    flavours = collections.defaultdict(collections.Counter)
    for name, master, box in layout.cells:
        unit = unit_of(name)
        if unit is None:
            continue
        point = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        unit_points[unit].append(point)
        if name in registers:
            unit_registers[unit].append((name, point))
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            flavours[unit][match.group(1)] += 1

    # The leakage ECO left SLVT only where setup needs it, so a region whose
    # SLVT share is at least the block's own runs its tight paths in SLVT,
    # and its fast spares are SLVT too.
    slvt_share = {unit: counts["SL"] / max(1, sum(counts.values())) for unit, counts in flavours.items()}
    block_counts = collections.Counter()
    for counts in flavours.values():
        block_counts.update(counts)
    block_slvt = block_counts["SL"] / max(1, sum(block_counts.values()))

    # ---- module places ----
    modules = []

    def add_module(region, anchor, why):
        modules.append({"region": region, "anchor": anchor, "why": why})

    for region, count, selector in MINIMUM:
        if selector is None:
            points = unit_points[region]
        else:
            points = [point for name, point in unit_registers[region] if selector.search(name.replace("\\", ""))]
        points = [point for point in points if not any(inside(point, box) for _, box in blocked)]
        for anchor in kmeans(points, count):
            add_module(region, anchor, "region")

    # One module in each half of each bank pin channel, midway between the
    # junction row and the bank block's end.
    for x0, x1 in channels:
        for y0, y1 in ((bank_rows[0], row_gap[0]), (row_gap[1], bank_rows[1])):
            add_module("pin_channel", ((x0 + x1) // 2, (y0 + y1) // 2), "pin channel")

    # ---- reach ----
    # Sample points on every row, one site row in four and every micron,
    # outside the junction. Modules are added greedily where they reach the
    # most points that no module reaches yet, with 1.5 um kept for the spread
    # of a module's cells. A module so added is dropped again when the others
    # reach every point that it reaches.
    plan_reach = (args.reach - 1.5) * dbu
    sample_rows = []
    for y, x0, x1, site, height, orient in layout.rows[::4]:
        sample_rows.append((y + height // 2, x0, x1))
    sample_index = {}
    for row_y, x0, x1 in sample_rows:
        for x in range(x0 - x0 % dbu + dbu, x1, dbu):
            if not inside((x, row_y), junction):
                sample_index[(row_y, x)] = len(sample_index)

    def covered(centre):
        found = set()
        for row_y, x0, x1 in sample_rows:
            left = plan_reach - abs(row_y - centre[1])
            if left < 0:
                continue
            low = max(x0, centre[0] - left)
            high = min(x1, centre[0] + left)
            x = low - low % dbu
            while x <= high:
                index = sample_index.get((row_y, x))
                if index is not None and abs(x - centre[0]) <= left:
                    found.add(index)
                x += dbu
        return found

    unreached_set = set(sample_index.values())
    for module in modules:
        unreached_set -= covered(module["anchor"])
    candidates = {}
    step = 4 * dbu
    for x in range(layout.core[0] + step // 2, layout.core[2], step):
        for y in range(layout.core[1] + step // 2, layout.core[3], step):
            if not any(inside((x, y), box, dbu) for _, box in blocked):
                candidates[(x, y)] = covered((x, y))
    while unreached_set:
        best = max(candidates, key=lambda c: (len(candidates[c] & unreached_set), c))
        gained = candidates[best] & unreached_set
        if not gained:
            break
        unreached_set -= gained
        nearby = collections.Counter()
        for unit, points in unit_points.items():
            nearby[unit] = sum(1 for point in points if distance(point, best) <= 10 * dbu)
        region = nearby.most_common(1)[0][0] if nearby and nearby.most_common(1)[0][1] else "core"
        add_module(region, best, "reach")
    reach_count = collections.Counter()
    cover_of = []
    for module in modules:
        cover_of.append(candidates.get(module["anchor"]) or covered(module["anchor"]))
        reach_count.update(cover_of[-1])
    for index in range(len(modules) - 1, -1, -1):
        if modules[index]["why"] != "reach":
            continue
        if all(reach_count[point] > 1 for point in cover_of[index]):
            reach_count.subtract(cover_of[index])
            del modules[index]
            del cover_of[index]
    reached = [True] * (len(sample_index) - len(unreached_set)) + [False] * len(unreached_set)
    unreached = sum(1 for done in reached if not done)

    # ---- flops ----
    # A module's first flop goes on a free-running leaf with registers within
    # reach, and its second on its region's idle-gated branch. The free clock
    # has few such leaves, all in the centre column, so a module that finds
    # none takes a second idle-gated flop, on another leaf. Two spare flops
    # delayed a small leaf by up to 2 ps (--launch-cost), so a leaf whose
    # registers launch with less setup slack than the start layout's worst
    # launch plus that cost is skipped, and no spare flop makes a new worst
    # path. Within each search radius, the leaf with the most launch slack
    # is taken, then the nearer.
    spare_flops = collections.Counter()

    launch_floor = min(register["launch"] for register in registers.values()) + args.launch_cost

    def leaf_ok(leaf, kind, gate, exclude):
        info = leaves.get(leaf)
        if info is None or info["kind"] != kind or leaf in hold_leaves or spare_flops[leaf] >= 2:
            return False
        if not info["driver"].startswith("clkbuf") and info["kind"] != "idle":
            return False
        if gate and info["gate"] != gate:
            return False
        if effective_slew[leaf] > args.slew_cap or launch[leaf] < launch_floor or leaf in exclude:
            return False
        return any(name in registers and name in chain_of for name, point in leaf_sinks[leaf])

    def choose_leaf(anchor, kind, gate, radii, exclude=()):
        for radius in radii:
            found = []
            for leaf in leaves:
                if not leaf_ok(leaf, kind, gate, exclude):
                    continue
                gap = min(distance(point, anchor) for name, point in leaf_sinks[leaf])
                if gap <= radius * dbu:
                    found.append((-launch[leaf], gap, leaf))
            if found:
                return min(found)[2]
        return None

    # Regions on the free clock choose first, since their fixes are the
    # ones that must run through an idle gap.
    free_regions = ("ingress", "core", "readback", "rx_align", "clean_egress")
    for module in sorted(modules, key=lambda module: module["region"] not in free_regions):
        region = module["region"]
        anchor = module["anchor"]
        free_leaf = choose_leaf(anchor, "free", None, (15, 25))
        module["free_missing"] = free_leaf is None
        chosen = []
        if free_leaf:
            chosen.append(free_leaf)
            spare_flops[free_leaf] += 1
        gate = root_gate(region)
        for slot in range(2 - len(chosen)):
            leaf = choose_leaf(anchor, "idle", gate, (15, 25, 40), chosen) if gate else None
            if leaf is None:
                leaf = choose_leaf(anchor, "idle", None, (15, 25, 40, 80), chosen)
            if leaf is None:
                print("plan: FAIL, no leaf for a flop of the module at (%.1f, %.1f)" % (um(anchor[0]), um(anchor[1])))
                sys.exit(1)
            chosen.append(leaf)
            spare_flops[leaf] += 1
        module["leaves"] = chosen

    # ---- cells and places ----
    # Flops stand beside the sink of their leaf nearest the module, the
    # gates around the module's place.
    cell_reach = 15 * dbu
    lines = []
    spare_map = []
    links = []
    modules.sort(key=lambda module: (module["region"], module["anchor"][1], module["anchor"][0]))
    for number, module in enumerate(modules):
        region = module["region"]
        fast = "SL" if slvt_share.get(region if region != "pin_channel" else "crossbar", 0) >= block_slvt else "L"
        module["fast"] = fast
        prefix = "spare_%02d" % number
        module["name"] = prefix
        flops = list(module["leaves"])
        for role, stem, flavour in MIX:
            vt = fast if flavour == "fast" else "R"
            master = "%s_ASAP7_75t_%s" % (stem, vt)
            if master not in layout.masters:
                print("plan: FAIL, the library has no %s" % master)
                sys.exit(1)
            width = layout.masters[master][0]
            name = "%s_%s" % (prefix, role)
            target = module["anchor"]
            leaf = ""
            if stem == "SDFHx1":
                leaf = flops.pop(0)
                target = min((point for sink, point in leaf_sinks[leaf]), key=lambda p: distance(p, module["anchor"]))
            place = free.take(target, width, cell_reach)
            if place is None:
                place = free.take(target, width, 60 * dbu)
            if place is None:
                print("plan: FAIL, no free site for %s" % name)
                sys.exit(1)
            x, y, orient = place
            tie = "" if stem.startswith("TIE") else ("%s_tiehi" % prefix if role in TIED_HIGH else "%s_tielo" % prefix)
            spare_map.append({"name": name, "master": master, "vt": FLAVOUR[vt], "x": x, "y": y, "orient": orient,
                              "region": region, "tie": tie, "leaf": leaf, "module": prefix})
            lines.append("  {%s %s %d %d %s %s {%s} %s}" % (name, master, x, y, orient,
                                                            tie or "-", " ".join(INPUTS.get(stem, [])), leaf or "-"))

    # ---- chain links ----
    # Each spare flop goes in front of a register of its own leaf, in a
    # chain with room, preferring a link that carries no function and a
    # chain that stays short, then the nearest register.
    # The reset synchronizer's flops are left alone, so that no link enters
    # the synchronizer.
    added = collections.Counter()
    taken = set()
    for entry in spare_map:
        if not entry["leaf"]:
            continue
        here = (entry["x"], entry["y"])
        best = None
        for name, point in leaf_sinks[entry["leaf"]]:
            if name not in chain_of or name in taken or "reset_sync" in name:
                continue
            chain = chain_of[name]
            length = chain_length[chain] + added[chain] + 1
            if length > args.chain_cap:
                continue
            cost = (max(0, length - start_longest), 0 if math.isinf(si_slack[name]) else 1, distance(point, here))
            if best is None or cost < best[0]:
                best = (cost, name, chain)
        if best is None:
            print("plan: FAIL, no chain register on %s for %s" % (entry["leaf"], entry["name"]))
            sys.exit(1)
        cost, after, chain = best
        added[chain] += 1
        taken.add(after)
        entry["chain"] = chain
        entry["ahead_of"] = after
        links.append((entry["name"], after, chain))

    # ---- outputs ----
    with open(args.out, "w") as out:
        out.write("# Spare plan, written by eco/spares/plan.py from the survey of the start layout\n")
        out.write("# {name master x y orient tie tied_pins leaf}\n")
        out.write("set spare_cells {\n%s\n}\n" % "\n".join(lines))
        out.write("# {spare_flop register_behind_it chain}\n")
        out.write("set spare_links {\n%s\n}\n" % "\n".join("  {%s %s %s}" % link for link in links))

    with open(args.map, "w") as out:
        out.write("# instance master vt x_um y_um orient region module tie clock_leaf chain ahead_of\n")
        for entry in spare_map:
            out.write("%s %s %s %.3f %.3f %s %s %s %s %s %s %s\n" % (
                entry["name"], entry["master"], entry["vt"], um(entry["x"]), um(entry["y"]), entry["orient"],
                entry["region"], entry["module"], entry["tie"] or "-", entry["leaf"] or "-",
                entry.get("chain", "-"), entry.get("ahead_of", "-")))

    by_region = collections.Counter(module["region"] for module in modules)
    by_master = collections.Counter(entry["master"] for entry in spare_map)
    new_longest = max(chain_length[chain] + added[chain] for chain in chain_length)
    with open(args.report, "w") as out:
        out.write("modules %d\ncells %d\n" % (len(modules), len(spare_map)))
        out.write("unreached_samples %d\n" % unreached)
        out.write("longest_chain %d (start %d)\n" % (new_longest, start_longest))
        out.write("launch_floor %.1f ps\n" % launch_floor)
        out.write("block_slvt_share %.1f%%\n" % (100 * block_slvt))
        out.write("modules_without_free_flop %d\n" % sum(1 for module in modules if module["free_missing"]))
        out.write("leaves_used %d, most spare flops on one leaf %d\n" % (len(spare_flops), max(spare_flops.values())))
        for region, count in sorted(by_region.items()):
            out.write("region %-14s %3d modules, SLVT share %.1f%%\n" % (region, count, 100 * slvt_share.get(region, 0)))
        for master, count in sorted(by_master.items()):
            out.write("master %-24s %4d\n" % (master, count))
        for module in modules:
            out.write("module %s %-13s %-12s at (%.1f, %.1f) fast %s leaves %s\n" % (
                module["name"], module["region"], module["why"], um(module["anchor"][0]), um(module["anchor"][1]),
                module["fast"], " ".join(module["leaves"])))
    print("plan: %d modules, %d cells, longest chain %d, %d sample points unreached" % (
        len(modules), len(spare_map), new_longest, unreached))
    print("plan: PASS" if unreached == 0 else "plan: FAIL, sample points out of reach")
    return 0 if unreached == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
