# ============================================================================
# cell_models.py -- netlist reader and cell models from the kit's Liberty
# ============================================================================

import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = (("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"), ("SIMPLE", "211120.lib.gz"),
          ("INVBUF", "220122.lib.gz"), ("SEQ", "220123.lib"))
MACRO_LIBS = ("fakeram_256x64.lib", "fakeregfile_64x64.lib")


class CheckError(Exception):
    pass


def liberty_files(corner):
    paths = []
    for vt in VT_FLAVOURS:
        for group, suffix in GROUPS:
            paths.append(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{suffix}"))
    paths += [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"Liberty file missing: {missing[0]}")
    return paths


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP_RE = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE_RE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """Returns {cell: {"pins": {pin: {...}}, "icg": bool}} for the given files."""
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        in_comment = False
        with open_text(path) as handle:
            for line in handle:
                if in_comment or line.lstrip().startswith("/*"):
                    in_comment = "*/" not in line
                    continue
                group = GROUP_RE.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "icg": False})
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = cell["pins"].setdefault(name, {})
                    elif kind == "bus" and cell is not None and len(stack) == 3:
                        pin = cell["pins"].setdefault(name, {"bus": True})
                    line = line[group.end():]
                attribute = ATTRIBUTE_RE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack and stack[-1] in ("pin", "bus") and len(stack) == 3:
                        pin[key] = value
                    elif stack and stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise CheckError(f"unbalanced braces in {path}")
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus"):
                        pin = None
    return cells


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]


def input_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


def follower_kind(cell):
    """'buffer' or 'inverter' for a one-input cell that passes its input, else None."""
    inputs = input_pins(cell)
    outputs = output_pins(cell)
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """One flat module as written by the router: instances, assigns and ports."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"netlist missing: {path}")
        self.path = path
        self.top = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in split_statements(text):
            self._statement(statement)
        if self.top is None or not self.instances:
            raise CheckError(f"no module with instances in {path}")

    def _statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword == "module":
            self.top = re.match(r"module\s+(\S+?)\s*\(", statement).group(1)
        elif keyword in ("input", "output"):
            target = self.inputs if keyword == "input" else self.outputs
            for name, width in declared_names(statement):
                if width:
                    high, low = width
                    for index in range(min(high, low), max(high, low) + 1):
                        target.add(f"{name}[{index}]")
                else:
                    target.add(name)
        elif keyword in ("wire", "endmodule", "inout", "supply0", "supply1"):
            return
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed assign: {statement[:80]}")
            self.aliases[net_name(match.group(1))] = net_name(match.group(2))
        else:
            self._instance(statement)

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in pin_connections(body):
            pins[pin] = expression
        self.instances[name] = (cell, pins)

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def cell_types(self):
        return {cell for cell, _ in self.instances.values()}


def split_statements(text):
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail and tail != "endmodule":
        statements.append(tail)
    return statements


def declared_names(statement):
    body = statement.split(None, 1)[1]
    width = None
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", body, re.S)
    if match:
        width = (int(match.group(1)), int(match.group(2)))
        body = match.group(3)
    return [(net_name(item), width) for item in body.split(",") if item.strip()]


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        parts = expression[1:].split(None, 1)
        name = parts[0]
        if len(parts) > 1 and parts[1].startswith("["):
            name += parts[1].replace(" ", "")
        return name
    return expression.replace(" ", "")


def pin_connections(body):
    """Yields (pin, net or list of nets) from '.PIN(expression), ...'."""
    index = 0
    length = len(body)
    while True:
        start = body.find(".", index)
        if start < 0:
            return
        open_paren = body.find("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 1
        cursor = open_paren + 1
        while depth:
            if cursor >= length:
                raise CheckError(f"unbalanced pin connection at .{pin}")
            char = body[cursor]
            if char == "\\":
                while cursor < length and not body[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        expression = body[open_paren + 1:cursor - 1].strip()
        if expression.startswith("{"):
            yield pin, [net_name(item) for item in split_concatenation(expression[1:-1])]
        elif expression:
            yield pin, net_name(expression)
        else:
            yield pin, None
        index = cursor


def split_concatenation(text):
    items = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ",":
            items.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    items.append("".join(current))
    return [item for item in items if item.strip()]


# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

ICG_TEMPLATE = """module {cell}({gclk}, {enable}, {test}, {clock});
  output {gclk};
  input {enable};
  input {test};
  input {clock};
  reg enable_latch;
  /* verilator lint_off LATCH */
  always @({clock} or {enable} or {test})
    if (!{clock})
      enable_latch = {enable} | {test};
  /* verilator lint_on LATCH */
  assign {gclk} = {clock} & enable_latch;
endmodule
"""


def write_models(netlist, liberty, out_dir, cell_models):
    """Writes models.v for every standard cell of the netlist and returns its path.

    Logic and flops come from cell_models, which synthesis writes from the
    kit's Liberty. Clock gates get a latch model built from their Liberty pin
    roles, and cells with no Liberty and no connection (taps, fill) an empty
    module. Macros are left to the caller.
    """
    os.makedirs(out_dir, exist_ok=True)
    wanted = netlist.cell_types()
    if not os.path.isfile(cell_models):
        raise CheckError(f"no cell models in {cell_models}")
    with open(cell_models) as handle:
        text = handle.read()
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))

    extra = []
    for cell in sorted(wanted - modelled):
        entry = liberty.get(cell)
        if entry and entry["icg"]:
            roles = {}
            for name, pin in entry["pins"].items():
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                             "clock_gate_test_pin", "clock_gate_out_pin"):
                    if pin.get(role) == "true":
                        roles[role] = name
            if len(roles) != 4 or not entry["icg"].startswith("latch_posedge"):
                raise CheckError(f"clock gate {cell} has no usable pin roles")
            extra.append(ICG_TEMPLATE.format(cell=cell, gclk=roles["clock_gate_out_pin"],
                                             enable=roles["clock_gate_enable_pin"],
                                             test=roles["clock_gate_test_pin"],
                                             clock=roles["clock_gate_clock_pin"]))
            modelled.add(cell)
        elif entry is None and all(not pins for c, pins in netlist.instances.values() if c == cell):
            extra.append(f"module {cell}();\nendmodule\n")
            modelled.add(cell)

    # The file is left alone when unchanged, so that a build from it stays current.
    models = os.path.join(out_dir, "models.v")
    content = "`timescale 1ns/1ps\n" + text + "\n".join(extra)
    if not os.path.isfile(models) or open(models).read() != content:
        with open(models, "w") as handle:
            handle.write(content)
    return models, wanted - modelled
