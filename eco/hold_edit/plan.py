#!/usr/bin/env python3
# ============================================================================
# plan.py -- connections, cuts and stub nets of the hold edit
# ============================================================================

import argparse
import collections
import re
import sys

import layout


def centre(shapes):
    xs = [value for shape in shapes for value in (shape[1], shape[3])]
    ys = [value for shape in shapes for value in (shape[2], shape[4])]
    return (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2


# Inputs that a cell's function lets trade places, as pairs of pin groups.
# Every product of these trades keeps the function.
SYMMETRIC = {
    "NAND2": [[["A"], ["B"]]],
    "NOR2": [[["A"], ["B"]]],
    "AND2": [[["A"], ["B"]]],
    "OR2": [[["A"], ["B"]]],
    "XOR2": [[["A"], ["B"]]],
    "AO22": [[["A1"], ["A2"]], [["B1"], ["B2"]], [["A1", "A2"], ["B1", "B2"]]],
    "AOI22": [[["A1"], ["A2"]], [["B1"], ["B2"]], [["A1", "A2"], ["B1", "B2"]]],
}


def permutations(master):
    """Pin maps of a master's input swaps, the identity first."""
    family = next((name for name in SYMMETRIC if master.startswith(name + "x")), None)
    if family is None:
        return [{}]
    maps = [{}]
    for first, second in SYMMETRIC[family]:
        swap = dict(zip(first, second))
        swap.update(zip(second, first))
        maps += [{pin: swap.get(old.get(pin, pin), old.get(pin, pin)) for pin in set(old) | set(swap)}
                 for old in list(maps)]
    unique = []
    for item in maps:
        clean = {pin: other for pin, other in item.items() if pin != other}
        if clean not in unique:
            unique.append(clean)
    return unique


def swap_blocked(moves, blocked, pin_net, components, library, report):
    """Moves of the blocked pins put onto symmetric pins that the router reaches.

    Returns the blocked pins that no symmetric choice avoids.
    """
    left = []
    by_instance = collections.defaultdict(dict)
    for (instance, pin), target in moves.items():
        by_instance[instance][pin] = target
    for instance, targets in by_instance.items():
        if not any((instance, pin) in blocked for pin in targets):
            continue
        master = components[instance]["master"]
        inputs = [pin for pin in library.masters[master]["pins"] if pin not in ("VDD", "VSS", "Y")]
        wanted = {pin: targets.get(pin, pin_net.get((instance, pin))) for pin in inputs}
        choices = []
        for mapping in permutations(master):
            placed = {mapping.get(pin, pin): net for pin, net in wanted.items()}
            fix_pins = [pin for pin, net in placed.items() if net != pin_net.get((instance, pin))]
            if any((instance, pin) in blocked for pin in fix_pins):
                continue
            choices.append((len(fix_pins), len(mapping), sorted(mapping.items()), placed))
        if not choices:
            left += [(instance, pin) for pin in sorted(targets) if (instance, pin) in blocked]
            continue
        count, size, mapping, placed = min(choices)
        for pin in inputs:
            moves.pop((instance, pin), None)
        for pin, net in placed.items():
            if net != pin_net.get((instance, pin)):
                moves[(instance, pin)] = net
        report.append("swap %s: %s" % (instance, ", ".join("%s to %s" % item for item in mapping)))
    return left


TIE_NET = re.compile(r"^spare_\d+_tie(hi_one|lo_zero)$")


def layer_summary(net, library):
    """Wire length (um) and via count by layer of one net."""
    lengths = collections.Counter()
    vias = collections.Counter()
    for element in net.elements:
        if element[0] == "seg":
            lengths[element[1]] += layout.element_length(element)
        elif element[0] == "via":
            cut = [layer for layer in layout.element_layers(element, library) if library.kind.get(layer) == "CUT"]
            vias[cut[0]] += 1
    parts = ["%s %.3f" % (layer, lengths[layer] / 1000.0) for layer in sorted(lengths, key=library.layers.index)]
    parts += ["%s %d" % (layer, vias[layer]) for layer in sorted(vias, key=library.layers.index)]
    return ", ".join(parts) if parts else "no wire"


def main():
    parser = argparse.ArgumentParser(description="Plan the metal-only hold edit on the spare layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="start DEF")
    parser.add_argument("--change", required=True, help="change file of the fix")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session to write")
    parser.add_argument("--plan", required=True, help="plan to write for the splice")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--blocked", help="pins that the router found no way into, one INSTANCE PIN a line")
    options = parser.parse_args()

    try:
        library = layout.Library()
        start = layout.Def(options.def_path)
        components = start.read_components()
        commands = layout.change_lines(options.change)
    except layout.LayoutError as error:
        print("hold edit plan: FAIL, %s" % error)
        return 1

    errors = []

    # ---- connections ----
    pin_net = {}
    for net in start.nets.values():
        for key in net.pins:
            pin_net[key] = net.name
    new_nets = []
    for command in commands:
        if command[0] == "net":
            name = command[1]
            if not layout.NET_NAME.match(name):
                errors.append("new net %s is not named hold_edit_*" % name)
            if name in start.nets or name in new_nets:
                errors.append("new net %s exists already" % name)
            new_nets.append(name)
    moves = collections.OrderedDict()
    for command in commands:
        if command[0] != "connect":
            continue
        instance, pin, target = command[1:]
        if instance not in components:
            errors.append("instance %s is not in the layout" % instance)
            continue
        master = library.masters.get(components[instance]["master"])
        if master is None or pin not in master["pins"]:
            errors.append("%s (%s) has no pin %s" % (instance, components[instance]["master"], pin))
            continue
        if target not in start.nets and target not in new_nets:
            errors.append("net %s of %s %s is neither in the layout nor declared" % (target, instance, pin))
            continue
        if (instance, pin) in moves:
            errors.append("%s %s is connected twice" % (instance, pin))
            continue
        if pin_net.get((instance, pin)) == target:
            errors.append("%s %s is on %s already" % (instance, pin, target))
            continue
        moves[(instance, pin)] = target
    if errors:
        for line in errors:
            print("ERROR " + line)
        print("hold edit plan: FAIL, %d errors in %s" % (len(errors), options.change))
        return 1

    # ---- blocked pins ----
    # A pin that no symmetric choice frees is left where the mapping put it,
    # and the tie net that it leaves is routed anew on M2 to M4, because
    # that net's own wire across the cell is what most often closes such a
    # pin in. A tie net holds no wire above M4, so nothing held changes.
    swaps = []
    reroute = []
    if options.blocked:
        with open(options.blocked) as handle:
            blocked = {tuple(line.split()[:2]) for line in handle if len(line.split()) >= 2}
        for instance, pin in swap_blocked(moves, blocked, pin_net, components, library, swaps):
            tie = pin_net.get((instance, pin), "-")
            wire = start.nets[tie].elements if tie in start.nets else []
            if not TIE_NET.match(tie) or any(layer not in layout.OPEN_LAYERS for element in wire
                                             for layer in layout.element_layers(element, library)):
                print("hold edit plan: FAIL, %s %s: no symmetric pin is free, and it leaves %s, which is no tie net "
                      "of M1 to M4" % (instance, pin, tie))
                return 1
            if tie not in reroute:
                reroute.append(tie)
                swaps.append("reroute %s, which closes in %s %s" % (tie, instance, pin))

    lost = collections.defaultdict(list)
    gained = collections.defaultdict(list)
    for key, target in moves.items():
        if key in pin_net:
            lost[pin_net[key]].append(key)
        gained[target].append(key)
    for name in new_nets:
        if len(gained[name]) < 2:
            errors.append("new net %s has %d pin" % (name, len(gained[name])))
    touched = [name for name in start.nets if name in lost or name in gained]
    for name in touched:
        if any(word == "NONDEFAULTRULE" for word in start.nets[name].attributes):
            errors.append("net %s has a non-default rule, which the splice does not handle" % name)
    if errors:
        for line in errors:
            print("ERROR " + line)
        print("hold edit plan: FAIL")
        return 1

    # ---- cuts and anchors ----
    # A net that loses a pin loses the wire that led only there. A net that
    # gains a pin is reached from its nearest remaining pin, the anchor: in
    # the routing session the anchor goes to a stub net with the new pins,
    # and only the vias and patches on the anchor pin are lent with it, so
    # that every other wire of the net stays in the way of the other new
    # nets. The router moves any ordinary wire that it is given, so nothing
    # more is lent. The stub's route is added to the net's whole wiring
    # afterwards.
    scratch_nets = collections.OrderedDict()
    cuts = collections.OrderedDict()
    stubs = []
    dead_ends = []
    lent_elements = {}
    report = []
    try:
        for name in touched:
            net = start.nets[name]
            elements = net.elements
            shapes = {key: start.pin_shapes(library, *key) for key in net.pins if key[0] != "PIN"}
            kept_pins = [key for key in net.pins if key not in lost[name]]
            if name in reroute:
                cuts[name] = list(elements)
                scratch_nets[name] = (kept_pins + gained.get(name, []), [])
                report.append("net %s: %s" % (name, layer_summary(net, library)))
                report.append("  routed anew, all %d elements cut" % len(elements))
                continue
            lost_shapes = [shape for key in lost[name] for shape in shapes[key]]
            kept_shapes = [shape for key in kept_pins if key in shapes for shape in shapes[key]]

            # A net left with one pin and no held wire needs no metal at
            # all, and a lone via on its driver would break the minimum area.
            held = any(layer not in layout.OPEN_LAYERS for element in elements
                       for layer in layout.element_layers(element, library))
            if len(kept_pins) + len(gained.get(name, [])) < 2 and not held:
                kept_shapes = []
            links, element_shapes = layout.neighbours(elements, library)
            direct = {index for index in range(len(elements))
                      if any(layout.touching(shape, pin) for shape in element_shapes[index] for pin in lost_shapes)}
            before = layout.dangling(elements, [shape for key in shapes for shape in shapes[key]], library)
            after = layout.dangling(elements, kept_shapes, library, removed=direct)
            cut = sorted(direct | (after - before))
            cuts[name] = [elements[index] for index in cut]
            if lost[name] and held:
                dead_ends.append(name)
            remaining = [index for index in range(len(elements)) if index not in set(cut)]
            scratch_pins = list(kept_pins)
            lent = set()

            new_pins = gained.get(name, [])
            anchors = collections.OrderedDict()
            for key in new_pins:
                point = centre(start.pin_shapes(library, *key))
                choices = [(abs(point[0] - centre(shapes[old])[0]) + abs(point[1] - centre(shapes[old])[1]), old)
                           for old in kept_pins if old in shapes]
                if not choices:
                    raise layout.LayoutError("net %s keeps no instance pin to reach %s %s" % ((name,) + key))
                distance, anchor = min(choices)
                anchors.setdefault(anchor, []).append((key, distance))
            for number, (anchor, members) in enumerate(anchors.items()):
                lent_here = sorted(index for index in remaining
                                   if any(layout.touching(shape, pin) for shape in element_shapes[index]
                                          for pin in shapes[anchor]))
                # The vias and patches stacked on a lent via go with it,
                # because a held M2 pad over the anchor pin keeps the stub
                # off the pin's own track.
                stacked = {(elements[index][2], elements[index][3]) for index in lent_here
                           if elements[index][0] == "via"}
                lent_here = sorted(set(lent_here) | {
                    index for index in remaining
                    if elements[index][0] != "seg" and (elements[index][2], elements[index][3]) in stacked
                    and all(layer in layout.OPEN_LAYERS for layer in layout.element_layers(elements[index], library))})
                lent |= set(lent_here)
                scratch_pins.remove(anchor)
                stub = "hold_edit_stub_%d_%d" % (touched.index(name), number)
                stubs.append((stub, name, anchor, members))
                scratch_nets[stub] = ([anchor] + [key for key, distance in members], [])
                lent_elements[stub] = [elements[index] for index in lent_here]
            scratch_elements = [elements[index] for index in remaining if index not in lent]
            scratch_nets[name] = (scratch_pins, scratch_elements)

            report.append("net %s: %s" % (name, layer_summary(net, library)))
            for key in lost[name]:
                report.append("  loses %s %s" % key)
            for key in new_pins:
                report.append("  gains %s %s" % key)
            for element in cuts[name]:
                report.append("  cut   %s" % layout.element_text(element))
    except layout.LayoutError as error:
        print("hold edit plan: FAIL, %s" % error)
        return 1
    for name in new_nets:
        scratch_nets[name] = (gained[name], [])

    # ---- scratch DEF ----
    # The routing session sees the final connections with the stubs in
    # place of their anchors. Nets that the fix does not touch are copied.
    head = list(start.head)
    added = len(new_nets) + len(stubs)
    head[-1] = "NETS %d ;\n" % (len(start.nets) + added)
    with open(options.scratch, "w") as out:
        out.writelines(head)
        for name, net in start.nets.items():
            if name in scratch_nets:
                pins, elements = scratch_nets[name]
                out.write(layout.net_text(name, pins, net.attributes, elements))
            else:
                out.write(net.text)
        for name in new_nets + [stub[0] for stub in stubs]:
            pins, elements = scratch_nets[name]
            out.write(layout.net_text(name, pins, ["+ USE SIGNAL"], elements))
        out.writelines(start.tail)

    # ---- plan for the splice ----
    with open(options.plan, "w") as out:
        out.write("# written by eco/hold_edit/plan.py from %s and %s\n" % (options.def_path, options.change))
        for name in new_nets:
            out.write("net %s\n" % name)
        for (instance, pin), target in moves.items():
            out.write("connect %s %s %s\n" % (instance, pin, target))
        for name in new_nets:
            out.write("route %s %s\n" % (name, name))
        for name in reroute:
            out.write("route %s %s\n" % (name, name))
        for stub, name, anchor, members in stubs:
            out.write("route %s %s\n" % (stub, name))
        for name, elements in cuts.items():
            for element in elements:
                out.write("cut %s %s\n" % (name, layout.element_text(element)))
        for name in dead_ends:
            out.write("dead_end %s\n" % name)
        for stub, name, anchor, members in stubs:
            for element in lent_elements[stub]:
                out.write("lent %s %s\n" % (stub, layout.element_text(element)))

    # ---- report ----
    lines = swaps + ["touched nets in the start layout"] + report
    lines.append("new nets")
    for name in new_nets:
        lines.append("  %s: %s" % (name, " ".join("%s/%s" % key for key in gained[name])))
    lines.append("stubs")
    for stub, name, anchor, members in stubs:
        for key, distance in members:
            lines.append("  %s of %s: %s %s from %s %s, %.3f um" % ((stub, name) + key + anchor + (distance / 1000.0,)))
    total_cut = sum(len(elements) for elements in cuts.values())
    lines.append("hold edit plan: %d new nets, %d touched nets, %d stubs, %d elements cut"
                 % (len(new_nets), len(touched), len(stubs), total_cut))
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
