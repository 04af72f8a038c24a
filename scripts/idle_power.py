#!/usr/bin/env python3
# ============================================================================
# idle_power.py -- idle to full-load standard-cell power ratio
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import CheckError, Netlist, liberty_files, read_liberty, write_models  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = [os.path.join(PROJECT, path) for path in (
    "tests/power/power_window_tb.sv", "tb/spur_canceller_tb.sv",
    "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_64x64.v")]
POWER_TCL = os.path.join(PROJECT, "scripts", "idle_power.tcl")
PERIOD_NS = 1.01725
LIMIT_PCT = 15.0


def figure(name, value):
    print(f"FIGURE {name} {value}")


# ----------------------------------------------------------------------------
# Simulation of the netlist
# ----------------------------------------------------------------------------

def build(verilate, netlist_path, models, out_dir, defines, timeout):
    objects = os.path.join(out_dir, "obj")
    binary = os.path.join(objects, "power_window")
    options = ["--binary", "--timing", "-j", "4", "--trace", "--trace-underscore",
               "--trace-depth", "3", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_window_tb", "-Mdir", objects, "-o", "power_window"]
    options += [f"+define+{define}" for define in defines]
    command = (shlex.split(verilate) + options
               + [SOURCES[0], SOURCES[1], netlist_path, models] + SOURCES[2:])

    # A binary is reused only when the same command built it from older inputs.
    stamp = os.path.join(out_dir, "build.command")
    inputs = [netlist_path, models, stamp] + SOURCES
    if (os.path.isfile(binary) and os.path.isfile(stamp)
            and open(stamp).read() == " ".join(command)
            and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in inputs)):
        return binary
    with open(stamp, "w") as handle:
        handle.write(" ".join(command))
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError("the netlist simulation did not build (see build.log)")
    return binary


def run_windows(binary, out_dir, from_ns, cycles, timeout):
    runs = {}
    for window in ("full", "idle"):
        dump = os.path.join(out_dir, f"{window}.vcd")
        log = open(os.path.join(out_dir, f"{window}.log"), "w")
        command = [binary, "+case=workload", f"+window={window}", f"+dump={dump}",
                   f"+from_ns={from_ns}", f"+cycles={cycles}",
                   "+verilator+seed+1", "+verilator+rand+reset+2"]
        runs[window] = (subprocess.Popen(command, cwd=PROJECT, stdout=log,
                                         stderr=subprocess.STDOUT), log, dump)
    windows = {}
    for window, (process, log, dump) in runs.items():
        try:
            process.wait(timeout=timeout)
        finally:
            if process.poll() is None:
                process.kill()
            log.close()
        with open(log.name) as handle:
            output = handle.read()
        start = re.search(rf"^WINDOW {window} start ([\d.]+)", output, re.M)
        end = re.search(rf"^WINDOW {window} end ([\d.]+)", output, re.M)
        bad = re.search(r"^(.*(BENCH FAIL|ERROR|%Error).*)$", output, re.M)
        if bad:
            raise CheckError(f"the {window} run failed: {bad.group(1)[:160]}")
        if process.returncode != 0 or not (start and end) or not os.path.isfile(dump):
            raise CheckError(f"the {window} run gave no window (see {window}.log)")
        windows[window] = (float(start.group(1)), float(end.group(1)), dump)
    return windows


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def read_vcd(path, start_ns, end_ns):
    """Returns {net: (toggles, high_ns)} for the bits under the netlist's scope."""
    names = {}
    scope = []
    timescale_ns = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise CheckError(f"unread timescale in {path}")
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
                timescale_ns = int(match.group(1)) * unit[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                if scope and scope[-1] == "dut":
                    low = 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        low = int(bounds[-1])
                    if width == 1 and len(words) > 6 and words[5].startswith("["):
                        bits = [f"{name}[{low}]"]
                    elif width == 1:
                        bits = [name]
                    else:
                        bits = [f"{name}[{low + index}]" for index in range(width - 1, -1, -1)]
                    # The dump gives aliased nets one code, so a code can carry several names.
                    names.setdefault(code, []).append(bits)
            elif words[0] == "$enddefinitions":
                break
        if timescale_ns is None:
            raise CheckError(f"no timescale in {path}")

        value = {}
        toggles = {}
        high = {}
        since = {}
        time = 0.0
        for line in handle:
            char = line[0]
            if char == "#":
                time = min(max(int(line[1:]) * timescale_ns, start_ns), end_ns)
                continue
            if char in "01xzXZ":
                code, bits = line[1:].strip(), line[0]
            elif char == "b":
                text, code = line[1:].split()
                bits = text
            elif char == "$":
                continue
            else:
                continue
            if code not in names:
                continue
            width = len(names[code][0])
            bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
            old = value.get(code)
            if old is None:
                value[code] = bits
                since[code] = [time] * width
                toggles[code] = [0] * width
                high[code] = [0.0] * width
                continue
            for index in range(width):
                if bits[index] != old[index]:
                    if old[index] == "1":
                        high[code][index] += time - since[code][index]
                    if bits[index] in "01" and old[index] in "01":
                        toggles[code][index] += 1
                    since[code][index] = time
            value[code] = bits

    activity = {}
    for code, aliases in names.items():
        if code not in value:
            continue
        for bits in aliases:
            for index, name in enumerate(bits):
                high_ns = high[code][index]
                if value[code][index] == "1":
                    high_ns += end_ns - since[code][index]
                activity[name] = (toggles[code][index], high_ns)
    return activity


def write_activity(activity, window_ns, path):
    """Writes one line per net: name, transitions per clock period and duty."""
    cycles = window_ns / PERIOD_NS
    with open(path, "w") as handle:
        for name, (toggles, high_ns) in sorted(activity.items()):
            duty = min(1.0, max(0.0, high_ns / window_ns))
            handle.write(f"{name} {toggles / cycles:.6g} {duty:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final or placed netlist")
    parser.add_argument("--cell-models", required=True, help="Verilog models of the library cells")
    parser.add_argument("--verilate", required=True,
                        help="command that builds the bench, followed by Verilator's options")
    parser.add_argument("--timing-tool", required=True,
                        help="timer for OpenROAD's Tcl, with OpenROAD's command-line flags")
    parser.add_argument("--def", dest="layout", required=True, help="layout of the same netlist")
    parser.add_argument("--spef", default="", help="extracted parasitics, if any")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "spur_canceller.func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--define", action="append", default=[],
                        help="NAME=VALUE for the bench and the design, once for each")
    parser.add_argument("--from-ns", type=float, default=10000.0,
                        help="start of the full-load window")
    parser.add_argument("--cycles", type=int, default=512, help="length of the full-load window")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in (args.netlist, args.layout, args.sdc, POWER_TCL, *SOURCES):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        liberty = read_liberty(liberty_files("TT"))
        netlist = Netlist(args.netlist)
        models, missing = write_models(netlist, liberty, os.path.join(args.out, "models"),
                                       args.cell_models)
        missing -= {"fakeram_256x64", "fakeregfile_64x64"}
        if missing:
            raise CheckError(f"no model for cells {sorted(missing)[:5]}")
        binary = build(args.verilate, os.path.abspath(args.netlist), models, args.out,
                       args.define, args.timeout)
        windows = run_windows(binary, args.out, args.from_ns, args.cycles, args.timeout)

        nets = set()
        for cell, pins in netlist.instances.values():
            for net in pins.values():
                for name in (net if isinstance(net, list) else [net]):
                    if name is not None and "'" not in name:
                        nets.add(netlist.canonical(name))
        activity_files = {}
        for window, (start, end, dump) in windows.items():
            activity = read_vcd(dump, start, end)
            covered = sum(1 for net in nets if net in activity)
            figure(f"{window}_window_ns", f"{start:.1f}-{end:.1f}")
            figure(f"{window}_nets_annotated_pct", f"{100.0 * covered / len(nets):.2f}")
            if covered < 0.99 * len(nets):
                raise CheckError(f"the {window} dump covers {covered} of {len(nets)} nets")
            samples = activity.get("clean_tvalid", (0, 0.0))[0] // 2
            figure(f"{window}_samples_out", samples)
            if window == "full" and samples < 0.9 * (end - start) / PERIOD_NS / 16:
                raise CheckError(f"the full window holds {samples} samples, not a full load")
            activity_files[window] = os.path.join(args.out, f"{window}_activity.txt")
            write_activity(activity, end - start, activity_files[window])

        environment = dict(os.environ, LAYOUT_DEF=os.path.abspath(args.layout),
                           LAYOUT_SPEF=os.path.abspath(args.spef) if args.spef else "",
                           FUNC_SDC=args.sdc, FULL_ACTIVITY=activity_files["full"],
                           IDLE_ACTIVITY=activity_files["idle"])
        with open(os.path.join(args.out, "power.log"), "w") as log:
            command = shlex.split(args.timing_tool) + ["-no_init", "-no_splash", "-threads", "4",
                                                       "-exit", POWER_TCL]
            result = subprocess.run(command, cwd=PROJECT, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        with open(os.path.join(args.out, "power.log")) as handle:
            report = handle.read()
    except subprocess.TimeoutExpired as error:
        print(f"idle power: time-out after {error.timeout} s")
        print("FAIL")
        return 1
    except (CheckError, OSError, ValueError) as error:
        print(f"idle power: cannot run: {error}")
        print("FAIL")
        return 1

    for annotated, total, source in re.findall(r"^ANNOTATED (\d+) of (\d+) nets from (\S+)",
                                               report, re.M):
        if int(annotated) < 0.99 * int(total):
            print(f"idle power: only {annotated} of {total} nets annotated from {source}")
            print("FAIL")
            return 1
    power = dict(re.findall(r"^POWER (\w+) ([-\d.eE+]+)", report, re.M))
    parasitics = re.search(r"^PARASITICS (.*)$", report, re.M)
    if result.returncode != 0 or "full" not in power or "idle" not in power or not parasitics:
        for line in re.findall(r"^ERROR (.*)$", report, re.M):
            print(f"idle power: {line}")
        print("idle power: the power analysis gave no result (see power.log)")
        print("FAIL")
        return 1
    full_mw = float(power["full"]) * 1e3
    idle_mw = float(power["idle"]) * 1e3
    ratio = 100.0 * idle_mw / full_mw if full_mw > 0 else float("inf")
    print(f"idle power: TT corner, parasitics {parasitics.group(1)}, macros excluded")
    figure("full_load_cell_power_mw", f"{full_mw:.3f}")
    figure("idle_cell_power_mw", f"{idle_mw:.3f}")
    figure("idle_power_ratio_pct", f"{ratio:.2f}")
    passed = ratio <= LIMIT_PCT
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
