#!/usr/bin/env python3
# ============================================================================
# integration_tables.py -- layout tables for the integration notes
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import statistics
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VIEWS_TCL = os.path.join(PROJECT, "scripts", "kit_views.tcl")
OPEN_OUTPUTS_TCL = os.path.join(PROJECT, "scripts", "open_outputs.tcl")
CORNERS = (("slow", "SS"), ("fast", "FF"))
EDGE_GAP_UM = 5.0
DIRECTIONS = {"input": "in", "output": "out"}


class TableError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise TableError(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    runs = []
    for bit in bits:
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise TableError(f"no MACRO {design} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise TableError(f"no SIZE in MACRO {design}")
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", body, re.M)
    abstract = {"width": float(size.group(1)), "height": float(size.group(2)),
                "symmetry": symmetry.group(1).split() if symmetry else [],
                "pins": {}, "obstructions": {}}

    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise TableError(f"pin {name} has a shape before its layer")
                shapes.append((layer, *map(float, words[1:5])))
        if not direction or not shapes:
            raise TableError(f"pin {name} has no direction or no shape")
        abstract["pins"][name] = {"direction": direction.group(1).lower(),
                                  "use": use.group(1).lower() if use else "signal",
                                  "shapes": shapes}

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstruction:
        raise TableError(f"no OBS in MACRO {design}")
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            abstract["obstructions"].setdefault(layer, []).append(tuple(map(float, words[1:5])))
    if not abstract["pins"]:
        raise TableError(f"no PIN in MACRO {design}")
    return abstract


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return None, None


def pin_table(abstract):
    width, height = abstract["width"], abstract["height"]
    groups = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] not in ("signal", "clock"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, width, height)
        if edge is None:
            raise TableError(f"pin {name} does not touch the block edge")
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        along = shape[3] - shape[1] if edge in ("north", "south") else shape[4] - shape[2]
        depth = shape[4] - shape[2] if edge in ("north", "south") else shape[3] - shape[1]
        key = (base, pin["direction"], edge, shape[0], f"{along:.3f} x {depth:.3f}")
        groups.setdefault(key, []).append((position, bit))

    # A bus whose pins stand in separate stretches of an edge gets a row for
    # each stretch, so that a gap around a macro shows.
    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    rows = []
    for (base, direction, edge, layer, shape), pins in groups.items():
        pins.sort()
        stretches = [[pins[0]]]
        for previous, current in zip(pins, pins[1:]):
            if current[0] - previous[0] > EDGE_GAP_UM:
                stretches.append([])
            stretches[-1].append(current)
        for stretch in stretches:
            bits = [bit for _, bit in stretch if bit is not None]
            name = f"``{base}[{bit_ranges(bits)}]``" if bits else f"``{base}``"
            low, high = stretch[0][0], stretch[-1][0]
            position = f"{low:.3f}" if len(stretch) == 1 else f"{low:.3f} to {high:.3f}"
            rows.append(((order[edge], low), [name, DIRECTIONS.get(direction, direction),
                                              edge, layer, position, shape]))
    rows.sort(key=lambda row: row[0])
    return table(["Pins", "Dir", "Edge", "Layer", "Position um", "Width x depth um"],
                 [row for _, row in rows])


def strap_figures(shapes):
    """Count, width, pitch and smallest gap of parallel straps on one layer."""
    if not shapes:
        raise TableError("no strap shapes")
    vertical = all((x2 - x1) < (y2 - y1) for x1, y1, x2, y2 in shapes)
    horizontal = all((x2 - x1) > (y2 - y1) for x1, y1, x2, y2 in shapes)
    if not (vertical or horizontal):
        raise TableError("strap shapes run in both directions")
    if vertical:
        spans = sorted((x1, x2, y1, y2) for x1, y1, x2, y2 in shapes)
    else:
        spans = sorted((y1, y2, x1, x2) for x1, y1, x2, y2 in shapes)
    widths = sorted({round(high - low, 3) for low, high, _, _ in spans})
    centres = [(low + high) / 2 for low, high, _, _ in spans]
    pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    gaps = [b[0] - a[1] for a, b in zip(spans, spans[1:])]
    return {"direction": "vertical" if vertical else "horizontal",
            "count": len(spans), "widths": widths, "pitches": pitches,
            "gap": min(gaps) if gaps else None,
            "first": centres[0], "last": centres[-1],
            "from": min(span[2] for span in spans), "to": max(span[3] for span in spans)}


def join_figures(values):
    return " / ".join(f"{value:.3f}" for value in values)


def supply_table(abstract):
    rows = []
    for name, pin in sorted(abstract["pins"].items()):
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise TableError(f"supply pin {name} lies on {sorted(layers)}, one layer expected")
        layer = layers.pop()
        straps = strap_figures([shape[1:] for shape in pin["shapes"]])
        if straps["direction"] != "vertical":
            raise TableError(f"supply pin {name} is not made of vertical straps")
        rows.append([f"``{name}``", pin["use"], layer, straps["count"], join_figures(straps["widths"]),
                     join_figures(straps["pitches"]),
                     f"{straps['from']:.3f} to {straps['to']:.3f}",
                     f"{straps['first']:.3f}", f"{abstract['width'] - straps['last']:.3f}"])
    uses = {row[1] for row in rows}
    if uses != {"power", "ground"}:
        raise TableError("the abstract lacks a power or a ground pin")
    return table(["Net", "Use", "Layer", "Straps", "Width um", "Pitch um", "Span in y um",
                  "First from west um", "First from east um"], rows)


def upper_layer_table(abstract):
    rows = []
    for layer in ("M8", "M9"):
        shapes = abstract["obstructions"].get(layer)
        if not shapes:
            raise TableError(f"no obstruction on {layer} in the abstract")
        straps = strap_figures(shapes)
        if straps["gap"] is None:
            raise TableError(f"a single obstruction on {layer}")
        rows.append([layer, straps["direction"], straps["count"], join_figures(straps["widths"]),
                     join_figures(straps["pitches"]), f"{straps['gap']:.3f}"])
    return table(["Layer", "Direction", "Straps", "Width um", "Pitch um", "Free gap um"], rows)


def abstract_table(abstract):
    signal = sum(1 for pin in abstract["pins"].values() if pin["use"] in ("signal", "clock"))
    supply = sum(1 for pin in abstract["pins"].values() if pin["use"] in ("power", "ground"))
    routing = sorted((layer for layer in abstract["obstructions"] if re.fullmatch(r"M\d+", layer)),
                     key=lambda layer: int(layer[1:]))
    rows = [["Size", f"{abstract['width']:.3f} x {abstract['height']:.3f} um"],
            ["Symmetry", " ".join(abstract["symmetry"]) or "none declared"],
            ["Signal pins", signal],
            ["Supply pins", supply],
            ["Obstruction layers", f"{routing[0]} to {routing[-1]}" if routing else "none"]]
    return table(["Item", "Value"], rows)


# ----------------------------------------------------------------------------
# Clock pin and insertion delay
# ----------------------------------------------------------------------------

def clock_pin_liberty(path, pin):
    text = read_text(path)
    # The pin's own attributes stand ahead of its first group.
    group = re.search(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{(.*?)(?=\w+\s*\([^)]*\)\s*\{{|\}})',
                      text, re.S)
    if not group:
        raise TableError(f"no pin {pin} in {path}")
    figures = {}
    for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
        value = re.search(rf"^\s*{key}\s*:\s*([\d.eE+-]+)\s*;", group.group(1), re.M)
        if not value:
            raise TableError(f"no {key} on pin {pin} in {path}")
        figures[key] = float(value.group(1))
    if not re.search(r"^\s*clock\s*:\s*true\s*;", group.group(1), re.M):
        raise TableError(f"pin {pin} is not a clock in {path}")
    units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not units or units.group(2) != "fF":
        raise TableError(f"capacitance unit of {path} is not fF")
    scale = float(units.group(1))
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not voltage or not temperature:
        raise TableError(f"no nominal conditions in {path}")
    figures = {key: value * scale for key, value in figures.items()}
    figures["conditions"] = f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"
    return figures


ARRIVAL_TCL = """\
set kit_corner {corner}
source {{{kit_views}}}
source {{{open_outputs}}}
read_verilog {{{netlist}}}
link_design {design}
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]
read_spef {{{spef}}}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
puts $annotation
puts "OPEN_OUTPUTS [open_outputs_in_report $annotation]"
puts "CELLS [llength [get_cells *]]"

# The SRAM views hold no flop group, so all_registers leaves their clock
# pins out, and they are found by the clock that reaches them.
set macros {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    dict set macros [[$inst getMaster] getName] 1
  }}
}}

foreach pin [all_registers -edge_triggered -clock_pins] {{
  if {{![dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]}} {{
    puts "ARRIVAL flop [get_property $pin arrival_max_rise]"
  }}
}}
foreach macro [dict keys $macros] {{
  foreach cell [get_cells * -filter "ref_name == $macro"] {{
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {{
      if {{[llength [get_property $pin clocks]]}} {{
        puts "ARRIVAL sram [get_property $pin arrival_max_rise]"
      }}
    }}
  }}
}}

# The driving cell that the constraints put on clk shows at the first load.
foreach pin [get_pins -of_objects [get_nets clk]] {{
  if {{[get_property $pin direction] eq "input"}} {{
    puts "ARRIVAL root [get_property $pin arrival_max_rise]"
  }}
}}
puts "ARRIVALS DONE"
"""


def insertion_delays(tool, corner, design, netlist, spef, sdc, work, timeout):
    script = os.path.join(work, f"arrivals_{corner}.tcl")
    log_path = os.path.join(work, f"arrivals_{corner}.log")
    with open(script, "w") as handle:
        handle.write(ARRIVAL_TCL.format(corner=corner, kit_views=KIT_VIEWS_TCL,
                                        open_outputs=OPEN_OUTPUTS_TCL, design=design,
                                        netlist=os.path.abspath(netlist), sdc=os.path.abspath(sdc),
                                        spef=os.path.abspath(spef)))
    command = shlex.split(tool) + ["-no_init", "-no_splash", "-threads", "4", "-exit", script]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        raise TableError(f"timing tool not found: {tool}")
    except subprocess.TimeoutExpired:
        raise TableError(f"the timing tool ran past {timeout} s at {corner} (see {log_path})")
    with open(log_path) as handle:
        output = handle.read()
    if result.returncode != 0 or "ARRIVALS DONE" not in output:
        raise TableError(f"the timing tool failed at {corner} (see {log_path})")
    # Unused outputs of the adder cells carry no wire and stay unannotated,
    # so a few per thousand cells pass, and spare gate outputs on no net are
    # taken off the count. A lookup by the wrong names leaves most of the
    # nets without parasitics.
    cells = re.search(r"^CELLS (\d+)$", output, re.M)
    open_outputs = re.search(r"^OPEN_OUTPUTS (\d+)$", output, re.M)
    unannotated = re.search(r"^Found (\d+) unannotated drivers", output, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", output, re.M)
    if not (cells and open_outputs and unannotated and partial):
        raise TableError(f"no parasitic annotation report at {corner} (see {log_path})")
    missing = int(unannotated.group(1)) - int(open_outputs.group(1))
    if int(partial.group(1)) > 0 or missing > int(cells.group(1)) / 1000:
        raise TableError(f"{unannotated.group(1)} drivers without parasitics and {partial.group(1)}"
                         f" partly without at {corner} (see {log_path})")
    arrivals = {"flop": [], "sram": [], "root": []}
    for kind, value in re.findall(r"^ARRIVAL (flop|sram|root) (\S+)$", output, re.M):
        arrivals[kind].append(float(value))
    for kind, values in arrivals.items():
        if not values:
            raise TableError(f"no {kind} clock pin was timed at {corner} (see {log_path})")
        if not all(0.0 < value < 1e4 for value in values):
            raise TableError(f"a {kind} clock pin has no clock arrival at {corner} (see {log_path})")
    if len(arrivals["root"]) != 1:
        raise TableError(f"clk drives {len(arrivals['root'])} pins, one root buffer expected")
    return arrivals


def clock_table(liberty, arrivals):
    header = ["Figure"] + [tag for _, tag in CORNERS]
    rows = [["Liberty conditions"] + [liberty[name]["conditions"] for name, _ in CORNERS]]
    for key, label in (("capacitance", "``clk`` capacitance, fF"),
                       ("rise_capacitance", "``clk`` rise capacitance, fF"),
                       ("fall_capacitance", "``clk`` fall capacitance, fF")):
        rows.append([label] + [f"{liberty[name][key]:.3f}" for name, _ in CORNERS])
    rows.append(["arrival at the root clock buffer, ps"]
                + [f"{arrivals[name]['root'][0]:.1f}" for name, _ in CORNERS])
    for kind, label in (("flop", "flops"), ("sram", "SRAM clock pins")):
        rows.append([f"{label}, count"] + [f"{len(arrivals[name][kind]):,}" for name, _ in CORNERS])
        for statistic, function in (("min", min), ("mean", statistics.fmean), ("max", max)):
            rows.append([f"insertion to {label}, {statistic}, ps"]
                        + [f"{function(arrivals[name][kind]):.1f}" for name, _ in CORNERS])
    return table(header, rows)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Layout tables for the integration notes.")
    parser.add_argument("--run", required=True, help="run that made the layout, such as r06")
    parser.add_argument("--design", default="spur_canceller")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty-slow", required=True)
    parser.add_argument("--liberty-fast", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="functional sign-off constraints")
    parser.add_argument("--timing-tool", required=True, help="OpenROAD command")
    parser.add_argument("--work", required=True, help="folder for scripts and logs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner")
    args = parser.parse_args()

    inputs = {"abstract": args.lef, "Liberty, slow": args.liberty_slow,
              "Liberty, fast": args.liberty_fast, "netlist": args.netlist,
              "parasitics": args.spef, "constraints": args.sdc}
    try:
        if not re.fullmatch(r"r\d+\w*", args.run):
            raise TableError(f"run name {args.run!r} is not of the form r06")
        for path in list(inputs.values()) + [KIT_VIEWS_TCL, OPEN_OUTPUTS_TCL]:
            if not os.path.isfile(path):
                raise TableError(f"missing input {path}")
        os.makedirs(args.work, exist_ok=True)

        abstract = read_lef(args.lef, args.design)
        sections = {"pins": pin_table(abstract), "supply": supply_table(abstract),
                    "upper-layers": upper_layer_table(abstract), "abstract": abstract_table(abstract)}
        liberty = {"slow": clock_pin_liberty(args.liberty_slow, "clk"),
                   "fast": clock_pin_liberty(args.liberty_fast, "clk")}
        arrivals = {name: insertion_delays(args.timing_tool, tag, args.design, args.netlist,
                                           args.spef, args.sdc, args.work, args.timeout)
                    for name, tag in CORNERS}
        sections["clock"] = clock_table(liberty, arrivals)
    except (TableError, OSError, ValueError) as error:
        print(f"integration tables: {error}")
        print("FAIL")
        return 1

    lines = [".. " + "=" * 74,
             f".. {os.path.basename(args.out)} -- layout figures of the integration notes",
             ".. " + "=" * 74,
             f".. Generated from run {args.run} by scripts/integration_tables.py",
             ".. (make integration-tables). Edit the script, not this file.",
             ".. Inputs and the first 16 digits of their SHA-256:"]
    for label, path in inputs.items():
        lines.append(f"..   {label:<14} {os.path.relpath(os.path.abspath(path), PROJECT)} {digest(path)}")
    lines += ["", ".. run-begin", "", f".. |layout_run| replace:: {args.run}", "", ".. run-end", ""]
    for name, text in sections.items():
        lines += [f".. {name}-begin", "", text, "", f".. {name}-end", ""]

    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"integration tables: run {args.run}, written to {args.out}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
