# ============================================================================
# layout.py -- DEF nets, wire shapes and pin shapes of the hold edit
# ============================================================================

import collections
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(LEF_DIR, name) for name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]

# Layers that the fix may change
OPEN_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")

NET_NAME = re.compile(r"^hold_edit_\w+$")


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
class Library:
    """Layer widths, via shapes and pin shapes, in database units."""

    def __init__(self, units=1000):
        self.units = units
        self.layers = []
        self.kind = {}
        self.width = {}
        self.spacing = {}
        self.vias = {}
        self.masters = {}
        self.read_tech(TECH_LEF)
        for path in CELL_LEFS + MACRO_LEFS:
            self.read_cells(path)

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def read_tech(self, path):
        layer = via = via_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                    self.layers.append(layer)
                elif words[0] == "TYPE" and layer and layer not in self.kind:
                    self.kind[layer] = words[1]
                elif words[0] == "WIDTH" and layer and layer not in self.width and len(words) == 3:
                    self.width[layer] = self.dbu(words[1])
                elif words[0] == "SPACING" and layer and layer not in self.spacing and len(words) == 3:
                    self.spacing[layer] = self.dbu(words[1])
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                elif via and words[0] == "LAYER":
                    via_layer = words[1]
                elif via and words[0] == "RECT":
                    box = [self.dbu(word) for word in words[1:5]]
                    self.vias[via].append((via_layer, box[0], box[1], box[2], box[3]))
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = via_layer = None

    def read_cells(self, path):
        macro = pin = layer = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0, 0), "pins": collections.defaultdict(list)}
                    self.masters[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                elif key == "PIN":
                    pin = words[1]
                elif key == "OBS":
                    in_obs = True
                elif key == "LAYER" and (pin or in_obs):
                    layer = words[1]
                elif key == "RECT" and pin and not in_obs:
                    box = [self.dbu(word) for word in words[1:5]]
                    macro["pins"][pin].append((layer, box[0], box[1], box[2], box[3]))
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif in_obs and words[1] == "OBS":
                        in_obs = False
                elif key == "END" and len(words) == 1 and in_obs:
                    in_obs = False

    def via_layers(self, via):
        """Bottom and top metal of a via."""
        metals = [layer for layer, *box in self.vias[via] if self.kind.get(layer) == "ROUTING"]
        metals = sorted(set(metals), key=self.layers.index)
        return metals[0], metals[-1]


def place_box(box, size, x, y, orient):
    """A master's rectangle placed at (x, y) with a DEF orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    raise LayoutError("orientation %s is not handled" % orient)


# ----------------------------------------------------------------------------
# Wire elements
# ----------------------------------------------------------------------------
# One element is a segment, a via or a patch, as one NEW path of the DEF:
#   ("seg", layer, x1, y1, x2, y2)   endpoints in increasing order
#   ("via", layer, x, y, via)        layer is the path's layer
#   ("rect", layer, x, y, dx1, dy1, dx2, dy2)


def element_text(element):
    kind, layer = element[0], element[1]
    if kind == "seg":
        return "%s ( %d %d ) ( %d %d )" % (layer, element[2], element[3], element[4], element[5])
    if kind == "via":
        return "%s ( %d %d ) %s" % (layer, element[2], element[3], element[4])
    return "%s ( %d %d ) RECT ( %d %d %d %d )" % ((layer,) + tuple(element[2:]))


def element_layers(element, library):
    """Layers that an element draws on, cut layers included."""
    if element[0] == "via":
        return sorted({layer for layer, *box in library.vias[element[4]]}, key=library.layers.index)
    return [element[1]]


def element_shapes(element, library):
    """Rectangles of an element as (layer, x1, y1, x2, y2)."""
    kind, layer = element[0], element[1]
    if kind == "seg":
        x1, y1, x2, y2 = element[2:6]
        half = library.width[layer] // 2
        return [(layer, x1 - half, y1 - half, x2 + half, y2 + half)]
    if kind == "via":
        x, y, via = element[2], element[3], element[4]
        return [(cut, x + a, y + b, x + c, y + d) for cut, a, b, c, d in library.vias[via]]
    x, y, dx1, dy1, dx2, dy2 = element[2:8]
    return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]


def element_length(element):
    if element[0] != "seg":
        return 0
    return abs(element[4] - element[2]) + abs(element[5] - element[3])


def parse_routing(tokens, net_name):
    """Elements of the routing tokens of one net, from the first ROUTED on."""
    elements = []
    index = 0
    layer = None
    last = None
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word in ("+", "NEW"):
            if word == "+":
                if index + 1 < count and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index += 1
                else:
                    raise LayoutError("net %s: routing attribute '+ %s' is not handled"
                                      % (net_name, tokens[index + 1] if index + 1 < count else ""))
            index += 1
            layer = tokens[index]
            last = None
            index += 1
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            raise LayoutError("net %s: %s is not handled" % (net_name, word))
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise LayoutError("net %s: a point with an extension is not handled" % net_name)
            if last is not None:
                x1, y1, x2, y2 = last[0], last[1], x, y
                if (x1, y1) > (x2, y2):
                    x1, y1, x2, y2 = x2, y2, x1, y1
                elements.append(("seg", layer, x1, y1, x2, y2))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            elements.append(("rect", layer, last[0], last[1]) + tuple(values))
            index += 7
            continue
        if word == "VIRTUAL":
            raise LayoutError("net %s: VIRTUAL is not handled" % net_name)
        # A via name after a point
        elements.append(("via", layer, last[0], last[1], word))
        index += 1
    return elements


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------
class Net:
    """One statement of the NETS section."""

    def __init__(self, name, text):
        self.name = name
        self.text = text
        self._parsed = None

    def parse(self):
        if self._parsed is None:
            tokens = self.text.split()
            if tokens[0] != "-" or tokens[-1] != ";":
                raise LayoutError("net %s: cannot read its statement" % self.name)
            tokens = tokens[2:-1]
            pins = []
            attributes = []
            index = 0
            while index < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1], tokens[index + 2]))
                index = tokens.index(")", index) + 1
            routing_at = None
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing_at = index
                    break
                attributes.append(tokens[index])
                index += 1
            elements = parse_routing(tokens[routing_at:], self.name) if routing_at is not None else []
            self._parsed = (pins, attributes, elements)
        return self._parsed

    @property
    def pins(self):
        return self.parse()[0]

    @property
    def attributes(self):
        return self.parse()[1]

    @property
    def elements(self):
        return self.parse()[2]


def net_text(name, pins, attributes, elements):
    """A NETS statement in the layout of the router's own DEF."""
    lines = []
    line = "    - %s" % name
    for instance, pin in pins:
        item = " ( %s %s )" % (instance, pin)
        if len(line) + len(item) > 160:
            lines.append(line)
            line = "     "
        line += item
    if attributes:
        line += " " + " ".join(attributes)
    lines.append(line)
    for index, element in enumerate(elements):
        lead = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(lead + element_text(element))
    lines[-1] += " ;"
    return "\n".join(lines) + "\n"


class Def:
    """A DEF read as the text before NETS, the nets and the text after."""

    def __init__(self, path):
        self.path = path
        self.head = []
        self.nets = collections.OrderedDict()
        self.tail = []
        self.components = None
        self.units = 1000
        self.read()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise LayoutError("cannot read %s: %s" % (self.path, error.strerror))
        section = "head"
        statement = []
        name = None
        with handle:
            for line in handle:
                if section == "head":
                    self.head.append(line)
                    if line.startswith("NETS "):
                        section = "nets"
                    elif line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    continue
                if section == "nets":
                    if name is None:
                        if line.startswith("END NETS"):
                            section = "tail"
                            self.tail.append(line)
                            continue
                        words = line.split(None, 2)
                        if len(words) < 2 or words[0] != "-":
                            raise LayoutError("%s: cannot read net line '%s'" % (self.path, line.strip()))
                        name = words[1]
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.nets[name] = Net(name, "".join(statement))
                        statement = []
                        name = None
                    continue
                self.tail.append(line)
        if section != "tail":
            raise LayoutError("%s has no complete NETS section" % self.path)

    def read_components(self):
        """Master, place and orientation of every component."""
        if self.components is not None:
            return self.components
        components = {}
        inside = False
        statement = []
        for line in self.head:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if statement and statement[-1] == ";":
                words, statement = statement, []
                name, master = words[1], words[2]
                entry = {"master": master, "place": None}
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        entry["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        break
                components[name] = entry
        self.components = components
        return components

    def section_text(self, title):
        """Raw text of a section before the nets, such as COMPONENTS."""
        lines = []
        inside = False
        for line in self.head:
            if line.startswith(title + " "):
                inside = True
            if inside:
                lines.append(line)
                if line.startswith("END " + title):
                    break
        return "".join(lines)

    def pin_shapes(self, library, instance, pin):
        components = self.read_components()
        if instance == "PIN":
            raise LayoutError("block pin %s is not handled" % pin)
        if instance not in components:
            raise LayoutError("instance %s is not in %s" % (instance, self.path))
        entry = components[instance]
        master = library.masters.get(entry["master"])
        if master is None or pin not in master["pins"]:
            raise LayoutError("pin %s of %s (%s) is in no LEF" % (pin, instance, entry["master"]))
        x, y, orient = entry["place"]
        return [(layer,) + place_box(box, master["size"], x, y, orient) for layer, *box in master["pins"][pin]]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def touching(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def metal_shapes(element, library):
    return [shape for shape in element_shapes(element, library) if library.kind.get(shape[0]) == "ROUTING"]


def neighbours(elements, library):
    """Elements that share metal, index by index."""
    shapes = [metal_shapes(element, library) for element in elements]
    links = [set() for _ in elements]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(touching(a, b) for a in shapes[first] for b in shapes[second]):
                links[first].add(second)
                links[second].add(first)
    return links, shapes


def inside(point, shape):
    layer, x, y = point
    return layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]


def wire_edges(elements, library):
    """Edges between the points of the wiring, with the element of each.

    Points are (layer, x, y): the ends of segments and the landings of
    vias on both their metals. A segment is split at every point that lies
    on it, so that a branch from its middle is an edge of its own.
    """
    points = collections.defaultdict(set)
    for element in elements:
        if element[0] == "seg":
            points[element[1]].add((element[2], element[3]))
            points[element[1]].add((element[4], element[5]))
        elif element[0] == "via":
            for metal in library.via_layers(element[4]):
                points[metal].add((element[2], element[3]))
    edges = []
    for index, element in enumerate(elements):
        if element[0] == "seg":
            layer, x1, y1, x2, y2 = element[1:6]
            on = sorted(point for point in points[layer]
                        if x1 <= point[0] <= x2 and y1 <= point[1] <= y2
                        and (x1 == x2 == point[0] or y1 == y2 == point[1]))
            for first, second in zip(on, on[1:]):
                edges.append((index, (layer,) + first, (layer,) + second))
        elif element[0] == "via":
            bottom, top = library.via_layers(element[4])
            edges.append((index, (bottom, element[2], element[3]), (top, element[2], element[3])))
    return edges


def dangling(elements, pin_shapes, library, removed=()):
    """Elements that lead to no pin once the removed ones are gone.

    Edges are taken away from the leaves inwards while their free end is
    on no pin. An element goes when all its edges have gone, and a patch
    goes with the last edge at its point.
    """
    removed = set(removed)
    edges = [edge for edge in wire_edges(elements, library) if edge[0] not in removed]
    incident = collections.defaultdict(set)
    for number, (index, first, second) in enumerate(edges):
        incident[first].add(number)
        incident[second].add(number)
    on_pin = {point: any(inside(point, shape) for shape in pin_shapes) for point in incident}

    # Wire on V4 and above stays, and so does every edge that ends on it,
    # so that a cut never bares a landing of a held via.
    held = set()
    for index, first, second in edges:
        if any(layer not in OPEN_LAYERS for layer in element_layers(elements[index], library)):
            held |= {first, second}
    for index, first, second in edges:
        if first in held or second in held:
            on_pin[first] = on_pin[second] = True
    gone_edges = set()
    leaves = [point for point in incident if len(incident[point]) == 1 and not on_pin[point]]
    while leaves:
        point = leaves.pop()
        live = [number for number in incident[point] if number not in gone_edges]
        if len(live) != 1 or on_pin[point]:
            continue
        number = live[0]
        gone_edges.add(number)
        index, first, second = edges[number]
        other = second if point == first else first
        if sum(1 for item in incident[other] if item not in gone_edges) == 1:
            leaves.append(other)
    kept_edges = collections.defaultdict(int)
    for number, (index, first, second) in enumerate(edges):
        if number not in gone_edges:
            kept_edges[index] += 1
    gone = set()
    for index, element in enumerate(elements):
        if index in removed:
            continue
        if element[0] in ("seg", "via") and kept_edges[index] == 0:
            gone.add(index)
    live_points = {point for number, (index, first, second) in enumerate(edges)
                   if number not in gone_edges for point in (first, second)}
    for index, element in enumerate(elements):
        if element[0] == "rect" and index not in removed and (element[1], element[2], element[3]) not in live_points:
            gone.add(index)
    return gone


def components_of(elements, pin_groups, library):
    """Connected groups of pins through the elements, as lists of pin keys."""
    links, shapes = neighbours(elements, library)
    parent = list(range(len(elements) + len(pin_groups)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    for index, others in enumerate(links):
        for other in others:
            join(index, other)
    keys = list(pin_groups)
    for offset, key in enumerate(keys):
        node = len(elements) + offset
        for index in range(len(elements)):
            if any(touching(shape, pin) for shape in shapes[index] for pin in pin_groups[key]):
                join(index, node)
    groups = collections.defaultdict(list)
    for offset, key in enumerate(keys):
        groups[find(len(elements) + offset)].append(key)
    return list(groups.values())


def change_lines(path):
    """Commands of a change file: ('net', NAME) and ('connect', INSTANCE, PIN, NET)."""
    commands = []
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                commands.append(("net", words[1]))
            elif words[0] == "connect" and len(words) == 4:
                commands.append(("connect", words[1], words[2], words[3]))
            else:
                raise LayoutError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
    return commands
