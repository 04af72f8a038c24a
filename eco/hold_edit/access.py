#!/usr/bin/env python3
# ============================================================================
# access.py -- probe changes for the reach of spare gate inputs
# ============================================================================

import argparse
import os
import sys

import layout

GATES = ("nand", "nor", "and", "or", "ao", "aoi", "xor", "inv_fast", "inv", "buf2", "buf4")


def main():
    parser = argparse.ArgumentParser(description="Write probe change files, one input of each spare gate a file.")
    parser.add_argument("--def", dest="def_path", required=True, help="spare layout's DEF")
    parser.add_argument("--module", action="append", required=True, help="spare module, such as spare_22")
    parser.add_argument("--out", required=True, help="folder for probe_N.txt")
    options = parser.parse_args()

    try:
        library = layout.Library()
        components = layout.Def(options.def_path).read_components()
    except layout.LayoutError as error:
        print("access probe: FAIL, %s" % error)
        return 1

    # Probe N takes the Nth input of every gate off its tie net, onto a net
    # of its own shared with the gate's open output, so that the router must
    # find a way into that input while the other inputs stay tied.
    probes = {}
    for module in options.module:
        for gate in GATES:
            instance = "%s_%s" % (module, gate)
            if instance not in components:
                print("access probe: FAIL, no %s in the layout" % instance)
                return 1
            pins = library.masters[components[instance]["master"]]["pins"]
            inputs = sorted(pin for pin in pins if pin not in ("VDD", "VSS", "Y"))
            for number, pin in enumerate(inputs):
                net = "hold_edit_probe_%s_%s" % (instance, pin)
                probes.setdefault(number, []).extend(
                    ["net %s" % net, "connect %s %s %s" % (instance, pin, net), "connect %s Y %s" % (instance, net)])
    os.makedirs(options.out, exist_ok=True)
    for number, lines in sorted(probes.items()):
        with open(os.path.join(options.out, "probe_%d.txt" % number), "w") as out:
            out.write("# written by eco/hold_edit/access.py\n" + "\n".join(lines) + "\n")
    print("access probe: %d probes over %d modules" % (len(probes), len(options.module)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
