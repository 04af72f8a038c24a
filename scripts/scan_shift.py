#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- shift simulation through every scan chain
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import CheckError, Netlist, follower_kind, liberty_files, read_liberty, write_models  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT, "tests", "scan", "scan_shift_tb.sv")
MACRO_MODELS = [os.path.join(PROJECT, "tb", "models", name)
                for name in ("fakeram_256x64.v", "fakeregfile_64x64.v")]


def figure(name, value):
    print(f"FIGURE {name} {value}")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_chains(netlist, liberty, chains, max_length):
    """Follows each scan_out port back to a scan_in port.

    Returns the length and inversion parity of every chain and a list of
    faults. A scan flop's QN output inverts, and so does every inverter on
    the way, so the parity is that of their count.
    """
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        entry = liberty.get(cell)
        if entry is None:
            continue
        for pin, net in pins.items():
            if isinstance(net, str) and entry["pins"].get(pin, {}).get("direction") == "output":
                drivers[netlist.canonical(net)] = (name, pin)

    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if cell in liberty and {"SI", "SE"} <= set(liberty[cell]["pins"])}
    input_ports = {netlist.canonical(port): port for port in netlist.inputs}

    faults = []
    table = []
    chained = {}
    for chain in range(chains):
        port = f"scan_out[{chain}]"
        if port not in netlist.outputs:
            faults.append(f"port {port} missing")
            table.append((0, 0))
            continue
        net = netlist.canonical(port)
        length = parity = 0
        visited = set()
        while True:
            if net in input_ports:
                if input_ports[net] != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at {input_ports[net]}")
                break
            if net in visited:
                faults.append(f"chain {chain} loops at net {net}")
                break
            visited.add(net)
            if net not in drivers:
                faults.append(f"chain {chain} breaks at undriven net {net}")
                break
            name, pin = drivers[net]
            cell, pins = netlist.instances[name]
            if name in scan_flops:
                if name in chained:
                    faults.append(f"flop {name} is on chains {chained[name]} and {chain}")
                chained[name] = chain
                length += 1
                parity ^= 1 if pin == "QN" else 0
                net = pins.get("SI")
                if not isinstance(net, str):
                    faults.append(f"chain {chain} breaks at unconnected SI of {name}")
                    break
                net = netlist.canonical(net)
                continue
            kind = follower_kind(liberty[cell])
            if kind is None:
                faults.append(f"chain {chain} passes through {cell} {name}")
                break
            parity ^= 1 if kind == "inverter" else 0
            source = pins.get([p for p, v in liberty[cell]["pins"].items()
                               if v.get("direction") == "input"][0])
            if not isinstance(source, str):
                faults.append(f"chain {chain} breaks at unconnected {cell} {name}")
                break
            net = netlist.canonical(source)
        if length > max_length:
            faults.append(f"chain {chain} holds {length} flops, more than {max_length}")
        table.append((length, parity))

    unchained = len(scan_flops) - len(chained)
    if unchained:
        faults.append(f"{unchained} scan flops are on no chain")
    return table, len(scan_flops), len(chained), faults


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(simulator, netlist_path, models, table, out_dir, pattern, timeout):
    table_file = os.path.join(out_dir, "chains.hex")
    with open(table_file, "w") as handle:
        for length, parity in table:
            handle.write(f"{length:x} {parity:x}\n")

    # The bench's sizes are set by a top of its own, so that the simulator
    # needs no parameter option.
    top = os.path.join(out_dir, "scan_shift_top.sv")
    longest = max(length for length, _ in table)
    with open(top, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n"
                     "module scan_shift_top;\n"
                     f"  scan_shift_tb #(.CHAINS({len(table)}), .MAX_LENGTH({max(longest, 1)}), "
                     f".PATTERN({pattern})) bench ();\n"
                     "endmodule\n")
    files = os.path.join(out_dir, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([top, BENCH, netlist_path, models] + MACRO_MODELS) + "\n")

    command = shlex.split(simulator.format(files=files, top="scan_shift_top"))
    command.append(f"+chains={table_file}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=out_dir)
    with open(os.path.join(out_dir, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist, flat")
    parser.add_argument("--cell-models", required=True, help="Verilog models of the library cells")
    parser.add_argument("--simulator", required=True,
                        help="simulation command with {files} and {top} to fill in")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--chains", type=int, default=64)
    parser.add_argument("--max-length", type=int, default=300)
    parser.add_argument("--pattern", type=int, default=200, help="bits shifted through each chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    try:
        liberty = read_liberty(liberty_files("TT"))
        netlist = Netlist(args.netlist)
        table, scan_flops, chained, faults = trace_chains(netlist, liberty, args.chains,
                                                          args.max_length)
        lengths = [length for length, _ in table]
        figure("scan_chains", sum(1 for length in lengths if length))
        figure("scan_flops", scan_flops)
        figure("scan_flops_chained", chained)
        figure("scan_chain_length_max", max(lengths))
        figure("scan_chain_length_min", min(lengths))
        figure("scan_chains_inverting", sum(parity for _, parity in table))

        models, missing = write_models(netlist, liberty, os.path.join(args.out, "models"),
                                       args.cell_models)
        missing -= {"fakeram_256x64", "fakeregfile_64x64"}
        if missing:
            raise CheckError(f"no model for cells {sorted(missing)[:5]}")
        code, output = simulate(args.simulator, os.path.abspath(args.netlist), models, table,
                                args.out, args.pattern, args.timeout)
    except subprocess.TimeoutExpired as error:
        print(f"scan shift: time-out after {error.timeout} s in {error.cmd[0]}")
        print("FAIL")
        return 1
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan shift: cannot run: {error}")
        print("FAIL")
        return 1

    checked = re.search(r"^FIGURE scan_bits_checked (\d+)", output, re.M)
    errors = re.search(r"^FIGURE scan_bit_errors (\d+)", output, re.M)
    verdict = re.search(r"^SCAN (PASS|FAIL)", output, re.M)
    for line in output.splitlines():
        if line.startswith("ERROR"):
            print(line)
    if not (checked and errors and verdict):
        print("scan shift: the bench gave no verdict (see simulation.log)")
        print("FAIL")
        return 1
    figure("scan_bits_checked", checked.group(1))
    figure("scan_bit_errors", errors.group(1))
    for fault in faults[:20]:
        print(f"FAULT {fault}")

    passed = (code == 0 and verdict.group(1) == "PASS" and not faults
              and int(checked.group(1)) == args.chains * args.pattern)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
