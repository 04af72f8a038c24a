#!/usr/bin/env python3
# ============================================================================
# region_forecast.py -- region densities of one layout's cells in another
# ============================================================================
# usage: region_forecast.py CELLS.def OUTLINE.def
#
# The cells of each floorplan region of the first layout over the free area
# of the same region in the second, whose macros give the regions. The
# second can be a floorplan or a placement.

import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as plan  # noqa: E402


def regions(layout, masters):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + plan.ROW_HEIGHT)
    macros = {n for n, c in layout["components"].items() if c["master"] in (plan.BANK, plan.COEF)}
    boxes = {n: plan.box_of(layout["components"][n], masters) for n in macros}
    found = plan.regions_of(layout, core, macros, boxes)
    if found is None:
        raise ValueError("no bank block found")
    return found, macros, list(boxes.values())


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[0])
        return 1
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(root, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(root, plan.BANK + ".lef"), os.path.join(root, plan.COEF + ".lef")]
    for path in argv[1:] + lefs:
        if not os.path.isfile(path):
            print("FAIL  missing input %s" % path)
            return 1
    masters = plan.read_lefs(lefs)
    source = plan.read_def(argv[1])
    target = plan.read_def(argv[2])
    try:
        source_regions, source_macros, _ = regions(source, masters)
        target_regions, _, target_blocks = regions(target, masters)
    except ValueError as error:
        print("FAIL  %s" % error)
        return 1

    print("%-18s %10s %10s %10s %10s" % ("region", "cells um2", "free um2", "forecast", "was"))
    for (label, old_box), (_, new_box) in zip(source_regions, target_regions):
        cells = 0.0
        for name, component in source["components"].items():
            if name in source_macros or component["at"] is None or component["master"] not in masters:
                continue
            if plan.NOT_CELL_AREA.match(component["master"]):
                continue
            cells += plan.area_in(plan.box_of(component, masters), old_box)
        old_free = (old_box[2] - old_box[0]) * (old_box[3] - old_box[1])
        old_free -= sum(plan.area_in(plan.box_of(source["components"][n], masters), old_box) for n in source_macros)
        free = (new_box[2] - new_box[0]) * (new_box[3] - new_box[1])
        free -= sum(plan.area_in(block, new_box) for block in target_blocks)
        print("%-18s %10.0f %10.0f %9.1f%% %9.1f%%" % (label, cells, free, 100 * cells / free, 100 * cells / old_free))
        print("FIGURE forecast_%s_pct %.1f" % (label.replace(" ", "_"), 100 * cells / free))

    # The whole core, where the regions overlap at the gaps
    cells = sum((lambda box: (box[2] - box[0]) * (box[3] - box[1]))(plan.box_of(c, masters))
                for n, c in source["components"].items()
                if n not in source_macros and c["at"] and c["master"] in masters
                and not plan.NOT_CELL_AREA.match(c["master"]))
    rows = target["rows"]
    core = (max(r[0] + r[2] for r in rows) - min(r[0] for r in rows)) * (
        max(r[1] for r in rows) + plan.ROW_HEIGHT - min(r[1] for r in rows))
    free = core - sum((b[2] - b[0]) * (b[3] - b[1]) for b in target_blocks)
    print("%-18s %10.0f %10.0f %9.1f%%" % ("core", cells, free, 100 * cells / free))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
