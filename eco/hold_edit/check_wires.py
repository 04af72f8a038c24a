#!/usr/bin/env python3
# ============================================================================
# check_wires.py -- held wiring of the hold edit against its start
# ============================================================================

import argparse
import collections
import sys

import layout
from splice import read_plan

SHOWN = 40


def by_layer(elements, library):
    """Wire length (um) by metal and via count by cut layer."""
    lengths = collections.Counter()
    vias = collections.Counter()
    for element in elements:
        if element[0] == "seg":
            lengths[element[1]] += layout.element_length(element)
        elif element[0] == "via":
            cut = [layer for layer in layout.element_layers(element, library) if library.kind.get(layer) == "CUT"]
            vias[cut[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description="Compare the hold edit's DEF with its start, net by net.")
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--result", required=True, help="result DEF")
    parser.add_argument("--plan", required=True, help="plan of the edit, with its new nets and cuts")
    options = parser.parse_args()

    try:
        library = layout.Library()
        start = layout.Def(options.start)
        result = layout.Def(options.result)
        plan = read_plan(options.plan)
    except (layout.LayoutError, OSError) as error:
        print("hold edit wires: cannot run: %s" % error)
        print("FAIL")
        return 1
    errors = []
    notes = []
    new_nets = [name for (name,) in plan["net"]]
    cuts = plan["cut"]
    gaining = {target for scratch, target in plan["route"]}

    # ---- sections other than the nets ----
    for title in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS"):
        if start.section_text(title) != result.section_text(title):
            errors.append("section %s differs" % title)
    if start.tail != result.tail:
        errors.append("the text after the nets differs")

    # ---- cut list ----
    for name, elements in cuts.items():
        for element in elements:
            if any(layer not in layout.OPEN_LAYERS for layer in layout.element_layers(element, library)):
                errors.append("cut %s of %s is on a held layer" % (layout.element_text(element), name))

    # ---- nets ----
    added = collections.OrderedDict()
    removed = collections.OrderedDict()
    changed = 0
    for name, net in start.nets.items():
        other = result.nets.get(name)
        if other is None:
            errors.append("net %s is missing" % name)
            continue
        if other.text == net.text:
            continue
        changed += 1
        before = collections.Counter(net.elements)
        after = collections.Counter(other.elements)
        missing = list((before - after).elements())
        extra = list((after - before).elements())
        listed = collections.Counter(cuts.get(name, []))
        for element in missing:
            if listed[element] > 0:
                listed[element] -= 1
            else:
                errors.append("net %s lost %s" % (name, layout.element_text(element)))
        kept_cuts = sum(count for count in listed.values() if count > 0)
        if kept_cuts:
            notes.append("net %s has %d of its listed cuts again, from its own stub" % (name, kept_cuts))
        if extra and name not in gaining:
            errors.append("net %s gains %d elements but gains no pin" % (name, len(extra)))
        removed[name] = missing
        added[name] = extra
    for name, net in result.nets.items():
        if name in start.nets:
            continue
        if name not in new_nets:
            errors.append("net %s is new but not in the plan" % name)
        added[name] = list(net.elements)
    for name in new_nets:
        if name not in result.nets:
            errors.append("new net %s is missing" % name)

    # ---- layers ----
    for name, elements in added.items():
        for element in elements:
            layers = layout.element_layers(element, library)
            if any(layer not in layout.OPEN_LAYERS for layer in layers):
                errors.append("net %s gains %s on %s" % (name, layout.element_text(element), " ".join(layers)))

    # ---- connections ----
    # Every pin of a net that the edit touched is reached by its metal.
    for name in added:
        net = result.nets[name]
        try:
            groups = {key: result.pin_shapes(library, *key) for key in net.pins}
        except layout.LayoutError as error:
            errors.append("net %s: %s" % (name, error))
            continue
        parts = layout.components_of(net.elements, groups, library)
        if len(parts) > 1:
            errors.append("net %s is open, in %d parts: %s" % (
                name, len(parts), " | ".join(" ".join("%s/%s" % key for key in part) for part in parts)))

    # ---- report ----
    print("nets compared %d, changed %d, new %d" % (len(start.nets), changed, len(result.nets) - len(start.nets)))
    print("routed nets by layer (um of wire, vias by cut layer)")
    total_added = total_cut = 0
    for name, elements in added.items():
        lengths, vias = by_layer(elements, library)
        parts = ["%s %.3f" % (layer, lengths[layer] / 1000.0) for layer in sorted(lengths, key=library.layers.index)]
        parts += ["%s %d" % (layer, vias[layer]) for layer in sorted(vias, key=library.layers.index)]
        kind = "new" if name not in start.nets else "old"
        print("  %-4s %s: %s" % (kind, name, ", ".join(parts) if parts else "no wire added"))
        total_added += len(elements)
    print("wires added")
    for name, elements in added.items():
        for element in elements:
            print("  + %s %s" % (name, layout.element_text(element)))
    print("wires cut")
    for name, elements in removed.items():
        for element in elements:
            print("  - %s %s" % (name, layout.element_text(element)))
            total_cut += 1
    for line in notes:
        print("note: " + line)
    for line in errors[:SHOWN]:
        print("ERROR " + line)
    if len(errors) > SHOWN:
        print("ERROR and %d more" % (len(errors) - SHOWN))
    print("FIGURE hold_edit_elements_added %d" % total_added)
    print("FIGURE hold_edit_elements_cut %d" % total_cut)
    print("FIGURE hold_edit_nets_changed %d" % (changed + len(result.nets) - len(start.nets)))
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
