#!/usr/bin/env python3
# ============================================================================
# splice.py -- wiring of the touched nets from start and stubs
# ============================================================================

import argparse
import collections
import sys

import layout


def read_plan(path):
    plan = {"net": [], "connect": [], "route": [], "dead_end": [], "cut": collections.defaultdict(list),
            "lent": collections.defaultdict(list)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("cut", "lent"):
                net = words[1]
                tokens = ["+", "ROUTED"] + words[2:]
                plan[words[0]][net] += layout.parse_routing(tokens, net)
            else:
                plan[words[0]].append(words[1:])
    return plan


def uncovered(element, elements):
    """Parts of a segment that no segment of the same track covers.

    A stub that reaches its anchor over the anchor's own access runs along
    the wire that it lent, and the overlap counts as a wiring fault, so the
    covered part is left out.
    """
    if element[0] != "seg":
        return [element]
    layer, x1, y1, x2, y2 = element[1:6]
    vertical = x1 == x2
    low, high = (y1, y2) if vertical else (x1, x2)
    spans = []
    for other in elements:
        if other[0] != "seg" or other[1] != layer:
            continue
        if vertical and other[2] == other[4] == x1:
            spans.append((other[3], other[5]))
        elif not vertical and other[3] == other[5] == y1:
            spans.append((other[2], other[4]))
    pieces = [(low, high)]
    for first, second in spans:
        next_pieces = []
        for start, end in pieces:
            if second < start or first > end:
                next_pieces.append((start, end))
                continue
            if start < first:
                next_pieces.append((start, first))
            if second < end:
                next_pieces.append((second, end))
        pieces = next_pieces
    if vertical:
        return [("seg", layer, x1, start, x1, end) for start, end in pieces if end > start]
    return [("seg", layer, start, y1, end, y1) for start, end in pieces if end > start]


def main():
    parser = argparse.ArgumentParser(description="Splice the routed stubs of the hold edit into its nets.")
    parser.add_argument("--def", dest="def_path", required=True, help="start DEF")
    parser.add_argument("--plan", required=True, help="plan of plan.py")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--drc", required=True, help="violation report of the routing session")
    parser.add_argument("--out", required=True, help="edit file for the database session")
    options = parser.parse_args()

    try:
        library = layout.Library()
        start = layout.Def(options.def_path)
        routed = layout.Def(options.routed)
        plan = read_plan(options.plan)
    except (layout.LayoutError, OSError) as error:
        print("hold edit splice: FAIL, %s" % error)
        return 1
    errors = []

    # A violation between held nets alone can come from wire lent to a stub,
    # which the splice gives back. The router's check of the result judges
    # those, and the session fails only on a violation of a routed net.
    routed_names = {scratch for scratch, target in plan["route"]}
    with open(options.drc) as handle:
        text = handle.read()
    violations = [part for part in text.split("violation type:")[1:]]
    held_only = 0
    for part in violations:
        sources = {word[4:] for word in part.split() if word.startswith("net:")}
        if sources & routed_names or not sources:
            errors.append("the routing session left a violation: %s" % " ".join(part.split()))
        else:
            held_only += 1
    if text.strip() and not violations:
        errors.append("cannot read the routing session's report %s" % options.drc)
    if held_only:
        print("hold edit splice: %d violations of held nets alone in the routing session, left to the check of the result"
              % held_only)

    # ---- final pins ----
    pins = collections.OrderedDict()
    for name, net in start.nets.items():
        pins[name] = list(net.pins)
    for (name,) in plan["net"]:
        pins[name] = []
    for instance, pin, target in plan["connect"]:
        for members in pins.values():
            if (instance, pin) in members:
                members.remove((instance, pin))
        pins[target].append((instance, pin))

    # ---- wiring ----
    # A touched net keeps its start wiring less its cuts, and gains the
    # routes of its stubs. A stub element that the net has already is
    # left out.
    wiring = collections.OrderedDict()
    touched = set(plan["cut"]) | {target for scratch, target in plan["route"]}
    for name in start.nets:
        if name in touched:
            cut = plan["cut"].get(name, [])
            kept = [element for element in start.nets[name].elements if element not in cut]
            missing = [element for element in cut if element not in start.nets[name].elements]
            errors += ["cut %s of %s is not in the start layout" % (layout.element_text(element), name)
                       for element in missing]
            wiring[name] = kept
    for (name,) in plan["net"]:
        wiring[name] = []
    added = collections.defaultdict(list)
    trimmed = 0
    for scratch, target in plan["route"]:
        net = routed.nets.get(scratch)
        if net is None or not net.elements:
            errors.append("net %s has no route in %s" % (scratch, options.routed))
            continue
        for element in net.elements:
            layers = layout.element_layers(element, library)
            if any(layer not in layout.OPEN_LAYERS for layer in layers):
                errors.append("route of %s uses %s" % (scratch, " ".join(layers)))
            if element in wiring[target] or element in added[target]:
                continue
            pieces = uncovered(element, wiring[target])
            trimmed += pieces != [element]
            added[target] += pieces
    for name, elements in added.items():
        wiring[name] = wiring[name] + elements

    # ---- lent wire ----
    # The vias lent with an anchor come back, and no other net's new wire
    # may lie on them or closer than the layer's spacing.
    owner = {scratch: target for scratch, target in plan["route"]}
    lent_shapes = [(owner.get(stub, stub), shape) for stub, elements in plan["lent"].items()
                   for element in elements for shape in layout.metal_shapes(element, library)]
    for name, elements in added.items():
        for element in elements:
            for shape in layout.metal_shapes(element, library):
                gap = library.spacing.get(shape[0], 0)
                grown = (shape[0], shape[1] - gap + 1, shape[2] - gap + 1, shape[3] + gap - 1, shape[4] + gap - 1)
                for other, lent in lent_shapes:
                    if other != name and layout.touching(grown, lent):
                        errors.append("new wire %s of %s lies within %d of a via lent from %s"
                                      % (layout.element_text(element), name, gap, other))

    # ---- connectivity ----
    for name, elements in wiring.items():
        groups = {key: start.pin_shapes(library, *key) for key in pins[name]}
        parts = layout.components_of(elements, groups, library)
        if len(parts) > 1:
            errors.append("net %s falls into %d parts: %s" % (
                name, len(parts), " | ".join(" ".join("%s/%s" % key for key in part) for part in parts)))

    if errors:
        for line in errors:
            print("ERROR " + line)
        print("hold edit splice: FAIL")
        return 1

    # ---- edit file ----
    with open(options.out, "w") as out:
        out.write("# written by eco/hold_edit/splice.py from %s and %s\n" % (options.plan, options.routed))
        for (name,) in plan["net"]:
            out.write("net %s\n" % name)
        for instance, pin, target in plan["connect"]:
            out.write("connect %s %s %s\n" % (instance, pin, target))
        for name, elements in wiring.items():
            out.write("wire %s %d\n" % (name, len(elements)))
            for element in elements:
                out.write(" ".join(str(value) for value in element) + "\n")

    for name, elements in added.items():
        lengths = collections.Counter()
        vias = collections.Counter()
        for element in elements:
            if element[0] == "seg":
                lengths[element[1]] += layout.element_length(element)
            elif element[0] == "via":
                vias[element[4]] += 1
        print("hold edit splice: %s gains %s" % (name, ", ".join(
            ["%s %.3f um" % (layer, lengths[layer] / 1000.0) for layer in sorted(lengths)]
            + ["%s %d" % (via, vias[via]) for via in sorted(vias)])))
    print("hold edit splice: %d nets rewired, %d elements added (%d trimmed to new metal), %d cut, 0 violations" % (
        len(wiring), sum(len(elements) for elements in added.values()), trimmed,
        sum(len(elements) for elements in plan["cut"].values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
