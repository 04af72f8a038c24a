#!/usr/bin/env python3
# ============================================================================
# compare_models.py -- pins, arcs and values of two timing models
# ============================================================================
# usage: compare_models.py OLD.lib NEW.lib
#
# Lists the pins and timing arcs that only one model has, and for the arcs
# of both the largest change of any table value (ps) and where it lies.

import re
import sys


def read_model(path):
    """{(pin, related_pin, timing_type, table): [values in ps]} and the pins."""
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    scale = {"ps": 1.0, "ns": 1000.0}.get(unit.group(1) if unit else "ns")
    if scale is None:
        raise ValueError("%s: unknown time unit" % path)
    arcs = {}
    pins = set()
    pin = related = kind = None
    depth = 0
    pin_depth = timing_depth = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pins.add(pin)
            pin_depth = depth
        match = re.match(r'timing\s*\(\s*\)\s*\{', stripped)
        if match and pin:
            related = kind = None
            timing_depth = depth
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match and timing_depth is not None:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match and timing_depth is not None:
            kind = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                         r'\s*\(', stripped)
        if match and timing_depth is not None:
            table = match.group(1)
            arcs.setdefault((pin, related, kind or "combinational", table), [])
        match = re.match(r'values\s*\((.*)', stripped)
        if match and timing_depth is not None:
            key = (pin, related, kind or "combinational", table)
            numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(1))
            arcs[key] += [float(number) * scale for number in numbers]
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
    if not arcs:
        raise ValueError("%s: no timing arc found" % path)
    return pins, arcs


def main(argv):
    if len(argv) != 3:
        print("usage: compare_models.py OLD.lib NEW.lib")
        return 1
    try:
        old_pins, old_arcs = read_model(argv[1])
        new_pins, new_arcs = read_model(argv[2])
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        return 1

    print("pins %d and %d, arcs %d and %d tables" % (len(old_pins), len(new_pins), len(old_arcs), len(new_arcs)))
    for label, names in (("pins only in the old model", old_pins - new_pins),
                         ("pins only in the new model", new_pins - old_pins)):
        print("%s: %d %s" % (label, len(names), " ".join(sorted(names)[:8])))
    only_old = sorted(set(old_arcs) - set(new_arcs), key=str)
    only_new = sorted(set(new_arcs) - set(old_arcs), key=str)
    print("tables only in the old model: %d" % len(only_old))
    print("tables only in the new model: %d" % len(only_new))

    resized = 0
    worst = (0.0, None)
    for key in sorted(set(old_arcs) & set(new_arcs), key=str):
        old, new = old_arcs[key], new_arcs[key]
        if len(old) != len(new):
            resized += 1
            continue
        change = max(abs(a - b) for a, b in zip(old, new))
        if change > worst[0]:
            worst = (change, key)
    print("tables of another size: %d" % resized)
    if worst[1]:
        pin, related, kind, table = worst[1]
        print("largest change %.2f ps: %s from %s, %s, %s" % (worst[0], pin, related, kind, table))
    print("FIGURE model_change_max_ps %.2f" % worst[0])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
