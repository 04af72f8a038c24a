#!/usr/bin/env python3
# ============================================================================
# translate_change.py -- hold register fix restated on a resynthesized netlist
# ============================================================================

import argparse
import collections
import hashlib
import os
import random
import re
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "hold"))
from derive import Netlist, read_liberty  # noqa: E402
from spare_trial import (TIE_HIGH, TIE_LOW, Layout, TrialError, distance, fix_cone, key, read_change,  # noqa: E402
                         read_clock, read_slack)

# A cone of at most this many inputs is compared over every input value,
# a wider one over random values only
EXHAUSTIVE = 16
RANDOM_WIDTH = 4096
CONE_LIMIT = 20000
INVERTER = "INVx1_ASAP7_75t_R"


def register_key(name):
    """Instance name without the synthesis suffix of a register"""
    return re.sub(r"\$_\w+$", "", key(name))


def tcl_word(text):
    if re.search(r"[\[\]\$\\ {}\";]", text):
        return "{" + text + "}"
    return text


# ---- netlist views ----
class View:
    """A flat netlist with each net's variable where a register, macro,
    clock gate or port drives it"""

    def __init__(self, path, cells):
        if not os.path.isfile(path):
            raise TrialError("missing file %s" % path)
        self.netlist = netlist = Netlist(path, cells)
        self.path = path
        self.origin = {}
        self.carriers = collections.defaultdict(list)
        self.registers = {}
        for port in netlist.inputs:
            self.origin[port] = ("port:" + port, False)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or not cell["sequential"]:
                continue
            if netlist.is_register(name):
                self.registers[register_key(name)] = name
            for pin, net in pins.items():
                if pin not in cell["outputs"]:
                    continue
                if pin in ("Q", "QN"):
                    self.origin[net] = ("state:" + register_key(name), pin == "QN")
                else:
                    self.origin[net] = ("output:%s/%s" % (register_key(name), pin), False)
        for net, (variable, inverted) in self.origin.items():
            self.carriers[variable].append((net, inverted))

        # Tie cells and other gates without inputs
        self.constants = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell and not cell["sequential"] and not cell["inputs"] and cell["eval"]:
                self.constants.append(name)

    def cell(self, instance):
        return self.netlist.cells.get(self.netlist.instances[instance][0])

    def gate_of(self, net):
        """Combinational driver of a net, or None"""
        found = self.netlist.driver.get(net)
        if found is None or net in self.origin:
            return None
        cell = self.cell(found[0])
        return found[0] if cell and not cell["sequential"] else None

    def cone(self, net):
        """Gates of a net's cone in evaluation order, and its variables"""
        order = []
        variables = set()
        visited = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(self.netlist.driver[current][0])
                continue
            if current in visited:
                continue
            visited.add(current)
            if len(visited) > CONE_LIMIT:
                raise TrialError("the cone of %s passes %d nets" % (net, CONE_LIMIT))
            if current in self.origin:
                variables.add(self.origin[current][0])
                continue
            if current in self.netlist.assigns:
                stack.append((self.netlist.assigns[current], False))
                continue
            instance = self.gate_of(current)
            if instance is None:
                variables.add("net:" + current)
                continue
            master, pins = self.netlist.instances[instance]
            stack.append((current, True))
            for pin in self.netlist.cells[master]["inputs"]:
                if pin in pins:
                    stack.append((pins[pin], False))
        return order, variables

    def evaluate(self, instance, values, mask):
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        arguments = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        outputs = []
        for pin, code in cell["eval"].items():
            if pin in pins:
                values[pins[pin]] = eval(code, {"MASK": mask}, {"v": arguments})
                outputs.append(pins[pin])
        return outputs


# ---- input values ----
def patterns(variables):
    """Values of each variable, every combination where they are few"""
    ordered = sorted(variables)
    if len(ordered) <= EXHAUSTIVE:
        width = 1 << len(ordered)
        mask = (1 << width) - 1
        values = {}
        for index, variable in enumerate(ordered):
            run = 1 << index
            value = ((1 << run) - 1) << run
            span = 2 * run
            while span < width:
                value |= value << span
                span *= 2
            values[variable] = value & mask
        return values, mask, "all %d values" % width
    mask = (1 << RANDOM_WIDTH) - 1
    values = {}
    for variable in ordered:
        seed = hashlib.sha256(variable.encode()).digest()
        values[variable] = random.Random(seed).getrandbits(RANDOM_WIDTH)
    return values, mask, "%d random values" % RANDOM_WIDTH


def sparse(value, mask):
    ones = bin(value).count("1")
    width = mask.bit_length()
    return ones < width // 64 or width - ones < width // 64


# ---- translation ----
class Translation:
    def __init__(self, args):
        self.args = args
        cells = read_liberty(args.lib)
        self.source = View(args.source, cells)
        self.target = View(args.target, cells)
        self.cells = cells
        self.slack = read_slack(args.slack, 3)
        self.layout = Layout(args.layout)
        self.home = None
        self.taps = {}
        self.rebuilt = []
        self.inverters = {}

    def slack_of(self, net):
        found = self.slack.get(key(net))
        return found[0] if found else float("-inf")

    def reach(self, net):
        """Distance from the net's driver to the fix registers' place"""
        found = self.layout.driver(key(net))
        if found is None or found[1] is None:
            return float("inf")
        return distance(found[1], self.home)

    def best(self, nets):
        """The nearest net with the tap slack, else the one with most slack"""
        ready = [net for net in nets if self.slack_of(net) >= self.args.tap_slack]
        if ready:
            return min(ready, key=lambda net: (self.reach(net), -self.slack_of(net), net))
        return max(nets, key=lambda net: (self.slack_of(net), net))

    def closure(self, values, mask):
        """Every target net whose cone holds only the given variables, with
        its value"""
        target = self.target
        known = {}
        for variable, value in values.items():
            for net, inverted in target.carriers.get(variable, []):
                known[net] = value ^ mask if inverted else value
        for instance in target.constants:
            target.evaluate(instance, known, mask)
        frontier = list(known)
        while frontier:
            net = frontier.pop()
            for instance, pin in target.netlist.sinks.get(net, []):
                cell = target.cell(instance)
                if cell is None or cell["sequential"] or pin not in cell["inputs"]:
                    continue
                master, pins = target.netlist.instances[instance]
                if any(pins.get(name) not in known for name in cell["inputs"] if name in pins):
                    continue
                if all(pins[name] in known for name in cell["eval"] if name in pins):
                    continue
                frontier.extend(target.evaluate(instance, known, mask))
        return known

    def match(self, net):
        """Target net of equal or opposite function, or None"""
        order, variables = self.source.cone(net)
        missing = [variable for variable in variables if variable not in self.target.carriers]
        if missing:
            return None, "%s not in the target netlist" % missing[0]
        values, mask, method = patterns(variables)
        computed = dict()
        for variable, value in values.items():
            for carrier, inverted in self.source.carriers.get(variable, []):
                computed[carrier] = value ^ mask if inverted else value
        for instance in order:
            self.source.evaluate(instance, computed, mask)
        wanted = computed.get(net)
        if wanted is None:
            return None, "no value"
        if method.startswith("%d random" % RANDOM_WIDTH) and sparse(wanted, mask):
            return None, "%d inputs, too few ones or zeros in random values to tell" % len(variables)
        if wanted in (0, mask):
            return {"net": TIE_HIGH if wanted else TIE_LOW, "inverted": False, "method": method,
                    "inputs": len(variables), "choices": 1, "behind": sorted(variables)}, ""
        known = self.closure(values, mask)
        same = [other for other, value in known.items() if value == wanted]
        opposite = [other for other, value in known.items() if value == wanted ^ mask]
        chosen = same or opposite
        if not chosen:
            return None, "no net of the function over its %d inputs" % len(variables)
        best = self.best(chosen)
        return {"net": best, "inverted": not same, "method": method, "inputs": len(variables),
                "choices": len(chosen), "behind": sorted(variables)}, ""

    def translate(self, net):
        """Target net for a source net, rebuilding the source gate where the
        target has no net of its function"""
        if net in self.taps:
            return self.taps[net]["use"]
        found, reason = self.match(net)
        if found:
            use = found["net"]
            if found["inverted"]:
                use = "inverted/" + key(found["net"])
                self.inverters[use] = {"name": use, "master": INVERTER, "inputs": {"A": found["net"]},
                                       "output_pin": "Y", "output": use}
            found["use"] = use
            self.taps[net] = found
            return use

        instance = self.source.gate_of(net)
        if instance is None:
            raise TrialError("tap %s: %s, and no gate drives it" % (net, reason))
        if len(self.rebuilt) >= self.args.rebuild_limit:
            raise TrialError("tap %s: %s, and %d gates are rebuilt already" % (net, reason, len(self.rebuilt)))
        master, pins = self.source.netlist.instances[instance]
        cell = self.cells[master]
        entry = {"name": "rebuilt/" + key(instance), "master": master, "inputs": {}, "reason": reason,
                 "source": instance}
        self.rebuilt.append(entry)
        self.taps[net] = {"use": "rebuilt/" + key(net), "rebuilt": entry}
        for pin in cell["inputs"]:
            if pin in pins:
                entry["inputs"][pin] = self.translate(pins[pin])
        outputs = [pin for pin in cell["outputs"] if pin in pins]
        entry["output_pin"] = outputs[0]
        entry["output"] = "rebuilt/" + key(net)
        return entry["output"]

    # ---- the compact's own next-state logic ----
    def superseded(self, registers):
        """Target gates that drive only the data pins of the fix registers,
        and feed no tap"""
        target = self.target
        data_pins = set()
        gates = set()
        stack = []
        for instance in registers:
            net = target.netlist.instances[instance][1].get("D")
            if net is None:
                raise TrialError("register %s has no D pin in %s" % (instance, target.path))
            data_pins.add((instance, "D"))
            stack.append(net)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            instance = target.gate_of(net)
            if instance is None:
                continue
            gates.add(instance)
            master, pins = target.netlist.instances[instance]
            stack.extend(pins[pin] for pin in target.netlist.cells[master]["inputs"] if pin in pins)

        tapped = {found["net"] for found in self.taps.values() if "net" in found}
        ports = set(target.netlist.outputs) | set(target.netlist.assigns.values())
        changed = True
        while changed:
            changed = False
            for instance in sorted(gates):
                master, pins = target.netlist.instances[instance]
                outputs = [net for pin, net in pins.items() if pin in target.netlist.cells[master]["outputs"]]
                alive = False
                for net in outputs:
                    if net in tapped or net in ports:
                        alive = True
                    for sink in target.netlist.sinks.get(net, []):
                        if sink[0] not in gates and sink not in data_pins:
                            alive = True
                if alive:
                    gates.discard(instance)
                    changed = True
        return sorted(gates)


def write_change(path, registers, gates, superseded, header):
    with open(path, "w") as out:
        for line in header:
            out.write("# %s\n" % line)
        out.write("set hold_registers {\n")
        for register in registers:
            out.write("  {%s %s %s %s {%s}}\n" % (tcl_word(register["name"]), register["master"],
                                                 tcl_word(register["d"]), tcl_word(register["qn"]),
                                                 tcl_word(register["clock"])))
        out.write("}\n")
        out.write("set hold_gates {\n")
        for gate in gates:
            pins = ["%s %s" % (pin, tcl_word(net)) for pin, net in sorted(gate["inputs"].items())]
            pins.append("%s %s" % (gate["output_pin"], tcl_word(gate["output"])))
            out.write("  {%s %s {%s}}\n" % (tcl_word(gate["name"]), gate["master"], " ".join(pins)))
        out.write("}\n")
        out.write("set hold_superseded {\n")
        for name in superseded:
            out.write("  %s\n" % tcl_word(name))
        out.write("}\n")


class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text)
        sys.stdout.flush()
        self.lines.append(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def run(args, report):
    registers, gates, _ = read_change(args.change)
    fix_registers, cone, boundary = fix_cone(registers, gates, args.register)
    translation = Translation(args)
    source, target = translation.source, translation.target

    report("fix restated on the target netlist")
    report("  change %s" % args.change)
    report("  named in %s" % args.source)
    report("  target %s" % args.target)
    report()
    report("statement")
    report("  The registers %s to %s (%d)"
           % (fix_registers[0]["name"], fix_registers[-1]["name"], len(fix_registers)))
    report("  and the %d gates of the change in their data cone are made again from spare cells." % len(cone))
    report("  Each register keeps its name and its loads in the target, less the target's own gates")
    report("  that fed only those registers' data pins, which the fix takes out. Each tap of the cone")
    report("  on a net of the source netlist reads the target net of the same function over the")
    report("  registers, ports and macro outputs behind it, or its complement through a spare")
    report("  inverter. Of several such nets the tap takes the one nearest the registers among those")
    report("  with %.0f ps of setup slack or more, else the one with the most slack. A tap with no"
           % args.tap_slack)
    report("  such net is made from the source gate that drives it, whose inputs are restated in turn.")
    report()

    # ---- registers ----
    clock_kinds = read_clock(args.clock)
    translated = []
    places = []
    renamed = {}
    report("registers")
    report("  %-36s %-36s %-22s %s" % ("change", "target", "clock", "kind"))
    for register in fix_registers:
        name = target.registers.get(register_key(register["name"]))
        if name is None:
            raise TrialError("register %s is not in %s" % (register["name"], args.target))
        pins = target.netlist.instances[name][1]
        qn = pins.get("QN")
        clock = pins.get("CLK")
        if qn is None or clock is None:
            raise TrialError("register %s has no QN or CLK in %s" % (name, args.target))
        kind = clock_kinds.get(key(clock), clock_kinds.get(clock))
        report("  %-36s %-36s %-22s %s" % (register["name"], name, clock, kind or "unknown"))
        places.append(translation.layout.point(key(name)))
        if kind != "free":
            raise TrialError("register %s is on clock net %s of kind %s, not free-running"
                             % (name, clock, kind or "unknown"))
        renamed[register["qn"]] = qn
        translated.append({"name": name, "master": register["master"], "d": register["d"], "qn": qn,
                           "clock": clock})
    if None in places:
        raise TrialError("a fix register has no place in %s" % args.layout)
    translation.home = (sum(point[0] for point in places) / len(places),
                        sum(point[1] for point in places) / len(places))
    report()

    # ---- taps ----
    changed_nets = {register["qn"]: register for register in registers}
    for net in sorted(boundary):
        if net in changed_nets:
            owner = target.registers.get(register_key(changed_nets[net]["name"]))
            if owner is None:
                raise TrialError("register %s of tap %s is not in %s" % (changed_nets[net]["name"], net, args.target))
            renamed[net] = target.netlist.instances[owner][1]["QN"]
            continue
        if net not in source.netlist.driver and net not in source.netlist.inputs:
            raise TrialError("tap %s is not driven in %s" % (net, args.source))
        renamed[net] = translation.translate(net)

    report("taps")
    report("  %-26s %6s %-18s %-34s %8s %7s %7s"
           % ("source net", "inputs", "compared over", "target net", "slack", "reach", "choices"))
    for net in sorted(translation.taps):
        found = translation.taps[net]
        if "rebuilt" in found:
            report("  %-26s %6s %-18s %s" % (net, "-", "-", "made from " + found["rebuilt"]["source"]))
            continue
        shown = found["net"] + (" (inverted)" if found["inverted"] else "")
        slack = translation.slack_of(found["net"])
        report("  %-26s %6d %-18s %-34s %8s %7.1f %7d"
               % (net, found["inputs"], found["method"], shown,
                  "%.1f" % slack if slack != float("-inf") else "-", translation.reach(found["net"]), found["choices"]))
    report("  (inputs: registers, ports and macro outputs behind the net; slack in ps; reach: um from the")
    report("  target driver to the middle of the fix registers; choices: target nets of the function)")
    report()
    report("inputs behind each tap")
    for net in sorted(translation.taps):
        found = translation.taps[net]
        if "behind" in found:
            names = [re.sub(r"^(state|port|output):", "", variable) for variable in found["behind"]]
            report("  %-26s %s" % (net, ", ".join(names)))
    report()
    if translation.rebuilt:
        report("gates made from the source netlist")
        for entry in translation.rebuilt:
            report("  %-36s %-24s %s" % (entry["source"], entry["master"], entry["reason"]))
        report()

    # ---- new gates ----
    output_gates = []
    for gate in cone:
        inputs = {pin: renamed.get(net, net) for pin, net in gate["inputs"].items()}
        outputs = [pin for pin in translation.cells[gate["master"]]["outputs"]]
        if len(outputs) != 1:
            raise TrialError("master %s has %d outputs" % (gate["master"], len(outputs)))
        output_gates.append({"name": gate["name"], "master": gate["master"], "inputs": inputs,
                             "output_pin": outputs[0], "output": gate["output"]})
    output_gates += translation.rebuilt + list(translation.inverters.values())

    # Names of the fix's own cells and nets must be new to the target.
    names = [gate["name"] for gate in output_gates]
    nets = [gate["output"] for gate in output_gates] + [register["d"] for register in translated]
    taken = [name for name in names if name in target.netlist.instances]
    taken += [net for net in nets if net in target.netlist.driver or net in target.netlist.sinks]
    if taken:
        raise TrialError("%d names of the fix exist in %s, first %s" % (len(taken), args.target, taken[0]))

    superseded = translation.superseded([register["name"] for register in translated])
    masters = collections.Counter(target.netlist.instances[name][0] for name in superseded)
    report("target gates taken out: %d, which fed only the registers' data pins" % len(superseded))
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        report("  %-28s %5d" % (master, count))
    report()

    direct = sum(1 for net in boundary if "net" in translation.taps.get(net, {}))
    remade = sum(1 for net in boundary if "rebuilt" in translation.taps.get(net, {}))
    read = sum(1 for found in translation.taps.values() if "net" in found)
    proven = sum(1 for found in translation.taps.values() if found.get("method", "").startswith("all"))
    report("summary")
    report("  taps of the change: %d, %d read a target net of their function, %d made from the source netlist"
           % (len(boundary), direct, remade))
    report("  target nets read: %d, %d compared over every input value, %d through a spare inverter"
           % (read, proven, len(translation.inverters)))
    report("  gates: %d of the change, %d made from the source netlist, %d inverters"
           % (len(cone), len(translation.rebuilt), len(translation.inverters)))
    report()

    write_change(args.out, translated, output_gates, superseded,
                 ["written by scripts/translate_change.py from %s" % args.change,
                  "taps restated on %s" % args.target])
    return "PASS"


def main():
    parser = argparse.ArgumentParser(description="Restate the hold register fix on a resynthesized netlist.")
    parser.add_argument("--change", required=True, help="netlist change of the lane hold")
    parser.add_argument("--source", required=True, help="netlist that names the change's taps")
    parser.add_argument("--target", required=True, help="netlist of the layout that takes the fix")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file with cell functions")
    parser.add_argument("--layout", required=True, help="DEF of the target layout")
    parser.add_argument("--slack", required=True, help="net slack and arrival of the target layout")
    parser.add_argument("--tap-slack", type=float, default=20.0,
                        help="setup slack that a tapped net keeps for the fix's branch (ps)")
    parser.add_argument("--clock", required=True, help="clock leaves of the target layout and their kinds")
    parser.add_argument("--register", default=r"^u_ref_ingress/hold\\\[\d+\\\]\$", help="fix registers (regex)")
    parser.add_argument("--rebuild-limit", type=int, default=40, help="source gates that may be made again")
    parser.add_argument("--out", required=True, help="change file for the target")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        verdict = run(args, report)
    except (TrialError, OSError) as error:
        verdict = "FAIL: %s" % error
    except Exception as error:
        traceback.print_exc()
        verdict = "FAIL: %s: %s" % (type(error).__name__, error)
    report("translation: " + verdict)
    try:
        report.write(args.report)
    except OSError as error:
        print("FAIL: cannot write %s: %s" % (args.report, error))
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
