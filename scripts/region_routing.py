#!/usr/bin/env python3
# ============================================================================
# region_routing.py -- cell density and routing track use by floorplan region
# ============================================================================
# Reads a routed DEF and lists, for each region of the floorplan check, the
# cell density of its free area and the share of each signal layer's track
# supply that the routed wires take there, over the region as a whole and
# in its busiest tiles. The router's usable share of a layer is its supply
# less the capacity adjustment that the routing script keeps free for pin
# access. The density at which a region's busiest tiles would fill the
# usable share of their busiest layer, if the wiring grew in step with the
# cells, is the region's track-supply bound.
#
# usage: region_routing.py ROUTED.def [--tile UM] [--percentile P]

import argparse
import collections
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as plan  # noqa: E402

# Track pitch (um) and direction of each signal layer, from the kit's
# technology LEF, and the share that the routing script keeps free
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ADJUSTMENT = {"M2": 0.35, "M3": 0.30, "M4": 0.20, "M5": 0.20, "M6": 0.20, "M7": 0.20}


def wires(path, scale):
    """(layer, x0, y0, x1, y1) of every routed signal wire, in um."""
    in_nets = False
    layer = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            if layer not in PITCH or "RECT" in rest.split("(")[0]:
                continue
            points = []
            for x, y in point.findall(rest):
                if x == "*":
                    x = points[-1][0]
                if y == "*":
                    y = points[-1][1]
                points.append((float(x), float(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                yield layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale


def measure(def_path, tile=5.4, percentile=95.0, out=sys.stdout):
    """Print the table and return (label, density, (share, layer), bound) by region."""
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(root, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(root, plan.BANK + ".lef"), os.path.join(root, plan.COEF + ".lef")]
    masters = plan.read_lefs(lefs)
    layout = plan.read_def(def_path)
    with open(def_path) as handle:
        head = handle.read(4000)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + plan.ROW_HEIGHT)
    macros = {n for n, c in layout["components"].items() if c["master"] in (plan.BANK, plan.COEF)}
    boxes = {n: plan.box_of(layout["components"][n], masters) for n in macros}
    regions = plan.regions_of(layout, core, macros, boxes)
    if regions is None:
        raise ValueError("%s: the regions of the bank block are not found" % def_path)

    # Tiles over the core, each with its free area and wire length by layer
    columns = int(math.ceil((core[2] - core[0]) / tile))
    tile_rows = int(math.ceil((core[3] - core[1]) / tile))
    length = collections.defaultdict(float)
    for layer, x0, y0, x1, y1 in wires(def_path, scale):
        # Wires are straight; a wire is cut at the tile edges it crosses.
        if abs(y1 - y0) < 1e-9:
            lo, hi = sorted((x0, x1))
            c0 = int((lo - core[0]) // tile)
            c1 = int((hi - core[0]) // tile)
            r = int((y0 - core[1]) // tile)
            for c in range(c0, c1 + 1):
                left = max(lo, core[0] + c * tile)
                right = min(hi, core[0] + (c + 1) * tile)
                if right > left:
                    length[(layer, c, r)] += right - left
        else:
            lo, hi = sorted((y0, y1))
            r0 = int((lo - core[1]) // tile)
            r1 = int((hi - core[1]) // tile)
            c = int((x0 - core[0]) // tile)
            for r in range(r0, r1 + 1):
                low = max(lo, core[1] + r * tile)
                high = min(hi, core[1] + (r + 1) * tile)
                if high > low:
                    length[(layer, c, r)] += high - low

    blockers = list(boxes.values())
    cells = collections.defaultdict(float)
    for name, component in layout["components"].items():
        if name in macros or component["at"] is None or component["master"] not in masters:
            continue
        if plan.NOT_CELL_AREA.match(component["master"]):
            continue
        box = plan.box_of(component, masters)
        c = int(((box[0] + box[2]) / 2 - core[0]) // tile)
        r = int(((box[1] + box[3]) / 2 - core[1]) // tile)
        cells[(c, r)] += (box[2] - box[0]) * (box[3] - box[1])

    def tile_box(c, r):
        return (core[0] + c * tile, core[1] + r * tile,
                min(core[2], core[0] + (c + 1) * tile), min(core[3], core[1] + (r + 1) * tile))

    print("FIGURE tile_um %.2f" % tile, file=out)
    print("%-18s %8s %8s  %s" % ("region", "density", "tiles", "usable track share used, mean / p%g, by layer" %
                                 percentile), file=out)
    bounds = []
    for label, region in regions:
        members = []
        for c in range(columns):
            for r in range(tile_rows):
                box = tile_box(c, r)
                # A tile belongs to the region that holds its centre.
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                if not plan.inside(centre, region):
                    continue
                free = (box[2] - box[0]) * (box[3] - box[1]) - sum(plan.area_in(b, box) for b in blockers)
                if free < 0.5 * tile * tile:
                    continue
                members.append((c, r, box, free))
        if not members:
            continue
        free_area = sum(m[3] for m in members)
        cell_area = sum(cells[(m[0], m[1])] for m in members)
        density = cell_area / free_area
        shares = []
        worst = (0.0, None)
        for layer in PITCH:
            used = []
            for c, r, box, free in members:
                span = (box[3] - box[1]) if layer in HORIZONTAL else (box[2] - box[0])
                run = (box[2] - box[0]) if layer in HORIZONTAL else (box[3] - box[1])
                usable = span / PITCH[layer] * run * (1 - ADJUSTMENT[layer]) * free / ((box[2] - box[0]) * (box[3] - box[1]))
                used.append(length[(layer, c, r)] / usable)
            used.sort()
            mean = sum(used) / len(used)
            high = used[min(len(used) - 1, int(len(used) * percentile / 100.0))]
            shares.append("%s %4.1f/%4.1f" % (layer, 100 * mean, 100 * high))
            if high > worst[0]:
                worst = (high, layer)
        bound = density / worst[0] if worst[0] > 0 else math.inf
        bounds.append((label, density, worst, bound, len(members)))
        print("%-18s %7.1f%% %8d  %s" % (label, 100 * density, len(members), "  ".join(shares)), file=out)
    print(file=out)
    print("%-18s %8s %14s %10s" % ("region", "density", "busiest layer", "bound"), file=out)
    for label, density, worst, bound, tiles in bounds:
        print("%-18s %7.1f%% %6s %6.1f%% %9.1f%%" % (label, 100 * density, worst[1], 100 * worst[0], 100 * bound),
              file=out)
        print("FIGURE bound_%s_pct %.1f" % (label.replace(" ", "_"), 100 * bound), file=out)
    return bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--tile", type=float, default=5.4, help="tile edge (um), 20 rows")
    parser.add_argument("--percentile", type=float, default=95.0)
    args = parser.parse_args()
    try:
        measure(args.def_path, args.tile, args.percentile)
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
