#!/usr/bin/env python3
# ============================================================================
# recovery.py -- ECO leakage and power against the base layout
# ============================================================================

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("SL", "L", "R")
LEAKAGE_CUT_PCT = 30.0
IDLE_LIMIT_PCT = 15.0


class CheckError(Exception):
    pass


def figures(paths):
    found = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        if not re.search(r"^PASS$", text, re.M):
            raise CheckError(f"{path} does not end in PASS")
        for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
            found[name] = value
    return found


def need(table, side, name):
    if name not in table:
        raise CheckError(f"no figure {name} for the {side} layout")
    try:
        return float(table[name])
    except ValueError:
        raise CheckError(f"figure {name} of the {side} layout reads {table[name]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs="+", required=True, help="logs of the base layout")
    parser.add_argument("--eco", nargs="+", required=True, help="logs of the ECO's layout")
    options = parser.parse_args()

    try:
        base = figures(options.base)
        eco = figures(options.eco)

        # Leakage by corner and flavour
        print(f"{'leakage (uW)':<16}" + "".join(f"{side:>11}" for side in ("base", "ECO", "change")))
        for corner in CORNERS:
            for flavour in FLAVOURS + ("",):
                name = f"leakage_{corner}_{flavour}_uw" if flavour else f"leakage_{corner}_uw"
                before = need(base, "base", name)
                after = need(eco, "ECO", name)
                change = 100.0 * (after - before) / before if before else 0.0
                label = f"{corner} {flavour or 'total'}"
                print(f"{label:<16}{before:11.3f}{after:11.3f}{change:+10.1f}%")
        cut = 100.0 * (1.0 - need(eco, "ECO", "leakage_SS_uw") / need(base, "base", "leakage_SS_uw"))
        print(f"FIGURE leakage_cut_SS_pct {cut:.2f}")

        # Vt mix
        shares = {}
        for side, table in (("base", base), ("ECO", eco)):
            shares[side] = 100.0 * need(table, side, "cells_SL") / need(table, side, "cells")
        print(f"FIGURE slvt_pct_base {shares['base']:.2f}")
        print(f"FIGURE slvt_pct_eco {shares['ECO']:.2f}")

        # Cell power at TT
        for name in ("full_load_cell_power_mw", "idle_cell_power_mw", "idle_power_ratio_pct"):
            print(f"{name:<26}{need(base, 'base', name):9.3f}{need(eco, 'ECO', name):9.3f}")
    except CheckError as error:
        print(f"recovery: cannot run: {error}")
        print("FAIL")
        return 1

    faults = []
    if cut < LEAKAGE_CUT_PCT:
        faults.append(f"leakage at SS cut by {cut:.2f}%, under {LEAKAGE_CUT_PCT}%")
    if shares["ECO"] > shares["base"]:
        faults.append(f"SLVT share {shares['ECO']:.2f}% over the base's {shares['base']:.2f}%")
    for name in ("full_load_cell_power_mw", "idle_cell_power_mw"):
        before, after = float(base[name]), float(eco[name])
        if after > before:
            faults.append(f"{name} {after:.3f} over the base's {before:.3f}")
    ratio = float(eco["idle_power_ratio_pct"])
    if ratio > IDLE_LIMIT_PCT:
        faults.append(f"idle ratio {ratio:.2f}% over {IDLE_LIMIT_PCT}%")
    for fault in faults:
        print(f"FAULT {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
