#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|\S+')
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BUCKET = 20000
TOLERANCE = 2
# A layer that a run feeds along its own shapes keeps only the solver's
# rounding, femtoamperes in the runs so far, so 1 uA tells it from a fed grid.
CARRYING_FLOOR_MA = 1e-3

CURRENT_COLUMNS = {
    "Node0 Layer": "layer0",
    "Node0 X location": "x0",
    "Node0 Y location": "y0",
    "Node1 Layer": "layer1",
    "Node1 X location": "x1",
    "Node1 Y location": "y1",
    "Current": "current",
}


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


# GEOMETRY
def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def transform_rect(rect, orientation, dx=0, dy=0):
    x1, y1 = transform(rect[0], rect[1], orientation)
    x2, y2 = transform(rect[2], rect[3], orientation)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def overlaps(a, b):
    return (a[0] - TOLERANCE <= b[2] and b[0] - TOLERANCE <= a[2]
            and a[1] - TOLERANCE <= b[3] and b[1] - TOLERANCE <= a[3])


def contains(rect, x, y):
    return (rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
            and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE)


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        for ix in range(int((rect[0] - TOLERANCE) // BUCKET), int((rect[2] + TOLERANCE) // BUCKET) + 1):
            for iy in range(int((rect[1] - TOLERANCE) // BUCKET), int((rect[3] + TOLERANCE) // BUCKET) + 1):
                self.buckets[ix, iy].append((rect, item))

    def at(self, x, y):
        return [item for rect, item in self.buckets.get((int(x // BUCKET), int(y // BUCKET)), ())
                if contains(rect, x, y)]

    def overlapping(self, box):
        found = {}
        for ix in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for iy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                for rect, item in self.buckets.get((ix, iy), ()):
                    if overlaps(rect, box):
                        found[id(item)] = (rect, item)
        return list(found.values())


# LEF
LEF_KEYWORDS = {
    "END", "LIBRARY", "UNITS", "DATABASE", "MICRONS", "CURRENT", "MILLIAMPS", "LAYER", "TYPE", "ROUTING",
    "CUT", "WIDTH", "MINWIDTH", "DCCURRENTDENSITY", "AVERAGE", "VIA", "DEFAULT", "TOPOFSTACKONLY", "VIARULE",
    "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT", "ENDEXT", "MACRO", "SIZE", "BY",
    "ORIGIN", "PIN", "USE", "POWER", "GROUND", "PORT", "OBS", "RECT", "POLYGON",
}


def lef_tokens(path):
    # LEF keywords are not case sensitive, and the kit writes some in mixed case (Via)
    with open(path) as stream:
        for line in stream:
            for token in TOKEN.findall(line.split("#", 1)[0]):
                yield token.upper() if token.upper() in LEF_KEYWORDS else token


class Lef:
    def __init__(self):
        self.units = None
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = list(lef_tokens(path))
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "END" and tokens[i + 1] == "LIBRARY":
                return
            if word == "UNITS":
                i = self.read_units(tokens, i + 1)
            elif word == "LAYER":
                i = self.read_layer(tokens, i + 1, path)
            elif word == "VIA":
                i = self.read_via(tokens, i + 1, path)
            elif word == "MACRO":
                i = self.read_macro(tokens, i + 1, path)
            elif word in {"VIARULE", "SITE", "NONDEFAULTRULE"}:
                i = skip_block(tokens, i + 2, tokens[i + 1])
            elif word in {"PROPERTYDEFINITIONS", "SPACING"}:
                i = skip_block(tokens, i + 1, word)
            elif word == "BEGINEXT":
                i = tokens.index("ENDEXT", i) + 1
            else:
                i = tokens.index(";", i) + 1
        raise CheckError(f"{path}: no END LIBRARY")

    def read_units(self, tokens, i):
        for statement, after in statements(tokens, i):
            if statement[0] == "END":
                return after
            if statement[:2] == ["DATABASE", "MICRONS"] and self.units is None:
                self.units = int(float(statement[2]))
            if statement[0] == "CURRENT" and statement[1] != "MILLIAMPS":
                raise CheckError(f"LEF current unit {statement[1]} is not milliamperes")
        raise CheckError("UNITS without END")

    def read_layer(self, tokens, i, path):
        name = tokens[i]
        layer = {"type": None, "width": None, "limit": None}
        for statement, after in statements(tokens, i + 1):
            if statement[0] == "END":
                if statement[1] != name:
                    raise CheckError(f"{path}: layer {name} ends as {statement[1]}")
                break
            if statement[0] == "TYPE":
                layer["type"] = statement[1]
            elif statement[0] in {"WIDTH", "MINWIDTH"}:
                width = number(statement[1], f"{path}: layer {name}")
                layer["width"] = width if layer["width"] is None else min(layer["width"], width)
            elif statement[0] == "DCCURRENTDENSITY":
                # Only the single AVERAGE figure is read. A table by width or cut
                # area would need its own lookup, so it stops the check.
                if len(statement) != 3 or statement[1] != "AVERAGE":
                    raise CheckError(f"{path}: layer {name}: DCCURRENTDENSITY {' '.join(statement[1:])} is not a single AVERAGE value")
                layer["limit"] = number(statement[2], f"{path}: layer {name}")
        # The technology LEF is read first, and its layers stand
        if name not in self.layers:
            self.layers[name] = layer
            if layer["type"] in {"ROUTING", "CUT"}:
                self.order.append(name)
        return after

    def read_via(self, tokens, i, path):
        name = tokens[i]
        shapes = []
        layer = None
        start = i + 2 if tokens[i + 1] in {"DEFAULT", "TOPOFSTACKONLY"} else i + 1
        for statement, after in statements(tokens, start):
            if statement[0] == "END":
                break
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT":
                shapes.append((layer, rect_of(statement[1:5], self.units, f"{path}: via {name}")))
            elif statement[0] in {"POLYGON", "VIARULE"}:
                raise CheckError(f"{path}: via {name}: {statement[0]} is not supported")
        self.vias[name] = shapes
        return after

    def read_macro(self, tokens, i, path):
        name = tokens[i]
        macro = {"size": None, "origin": (0, 0), "pins": {}}
        j = i + 1
        while True:
            word = tokens[j]
            if word == "END" and tokens[j + 1] == name:
                break
            if word == "PIN":
                j = self.read_pin(tokens, j + 1, macro, path)
            elif word == "OBS":
                j = skip_to_end(tokens, j + 1)
            else:
                end = tokens.index(";", j)
                if word == "SIZE":
                    macro["size"] = (round(float(tokens[j + 1]) * self.units), round(float(tokens[j + 3]) * self.units))
                elif word == "ORIGIN":
                    macro["origin"] = (round(float(tokens[j + 1]) * self.units), round(float(tokens[j + 2]) * self.units))
                j = end + 1
        if macro["size"] is None:
            raise CheckError(f"{path}: macro {name} has no SIZE")
        self.macros[name] = macro
        return j + 2

    def read_pin(self, tokens, j, macro, path):
        name = tokens[j]
        use = None
        shapes = []
        j += 1
        while True:
            word = tokens[j]
            if word == "END" and tokens[j + 1] == name:
                break
            if word == "PORT":
                layer = None
                j += 1
                while tokens[j] != "END":
                    end = tokens.index(";", j)
                    statement = tokens[j:end]
                    if statement[0] == "LAYER":
                        layer = statement[1]
                    elif statement[0] == "RECT":
                        shapes.append((layer, rect_of(statement[-4:], self.units, f"{path}: pin {name}")))
                    elif statement[0] in {"POLYGON", "VIA"}:
                        shapes.append((layer, statement[0]))
                    j = end + 1
                j += 1
            else:
                end = tokens.index(";", j)
                if word == "USE":
                    use = tokens[j + 1]
                j = end + 1
        if use in {"POWER", "GROUND"}:
            if any(shape[1] in {"POLYGON", "VIA"} for shape in shapes):
                raise CheckError(f"{path}: supply pin {name} has a polygon or via, which is not supported")
            macro["pins"][name] = shapes
        return j + 2


def statements(tokens, i):
    """Statements up to the block's END, each as (words, index after it)."""
    while i < len(tokens):
        if tokens[i] == "END":
            yield ["END", tokens[i + 1]], i + 2
            return
        end = tokens.index(";", i)
        yield tokens[i:end], end + 1
        i = end + 1


def skip_block(tokens, i, name):
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def skip_to_end(tokens, i):
    while tokens[i] != "END":
        i = tokens.index(";", i) + 1
    return i + 1


def rect_of(values, units, where):
    x1, y1, x2, y2 = (round(number(value, where) * units) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF
def def_statements(path, sections):
    """Statements of the named sections as token lists. Other sections are passed over unread."""
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] in sections or words[0] in {"NETS", "COMPONENTS", "PINS", "VIAS", "SPECIALNETS", "BLOCKAGES", "FILLS", "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS"}:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section not in sections:
                continue
            pending.extend(TOKEN.findall(line))
            if pending and pending[-1] == ";":
                yield section, pending[:-1]
                pending = []


def point(tokens, j, last):
    """A DEF point ( x y [extension] ) at tokens[j], where * repeats the last coordinate."""
    end = tokens.index(")", j)
    values = tokens[j + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else 0
    return (x, y), extension, end + 1


class Layout:
    def __init__(self, lef):
        self.lef = lef
        self.units = None
        self.vias = {}
        self.components = []
        self.pins = defaultdict(list)
        self.nets = {}

    def read(self, path):
        for section, tokens in def_statements(path, {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}):
            if section == "UNITS":
                self.units = int(tokens[3])
                if self.units != self.lef.units:
                    raise CheckError(f"{path}: {self.units} database units per micron, the LEF has {self.lef.units}")
            elif tokens[0] != "-":
                continue
            elif section == "VIAS":
                self.read_via(tokens, path)
            elif section == "COMPONENTS":
                self.read_component(tokens)
            elif section == "PINS":
                self.read_pin(tokens, path)
            elif section == "SPECIALNETS":
                self.read_net(tokens, path)
        if self.units is None:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.nets:
            raise CheckError(f"{path}: no special nets")

    def read_via(self, tokens, path):
        name = tokens[1]
        options = split_options(tokens[2:])
        if "RECT" in options or "POLYGON" in options:
            if "POLYGON" in options:
                raise CheckError(f"{path}: via {name} has a polygon, which is not supported")
            self.vias[name] = [(rect[0], rect_from_points(rect[1:])) for rect in options["RECT"]]
            return
        if "PATTERN" in options:
            raise CheckError(f"{path}: via {name} has a cut pattern, which is not supported")
        cut_width, cut_height = (int(value) for value in options["CUTSIZE"][0])
        bottom, cut, top = options["LAYERS"][0]
        space_x, space_y = (int(value) for value in options["CUTSPACING"][0])
        enclosure = [int(value) for value in options["ENCLOSURE"][0]]
        rows, columns = (int(value) for value in options.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", [["0", "0"]])[0])
        offset = [int(value) for value in options.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        array = (-width // 2 + origin_x, -height // 2 + origin_y, width // 2 + origin_x, height // 2 + origin_y)
        shapes = [(cut, array)] * (rows * columns)
        for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (array[0] - ex + ox, array[1] - ey + oy, array[2] + ex + ox, array[3] + ey + oy)))
        self.vias[name] = shapes

    def read_component(self, tokens):
        name, master = tokens[1], tokens[2]
        if master not in self.lef.macros:
            return
        options = split_options(tokens[3:])
        placed = options.get("FIXED") or options.get("PLACED") or options.get("COVER")
        if not placed:
            raise CheckError(f"macro {name} is not placed")
        (x, y), orientation = (int(placed[0][1]), int(placed[0][2])), placed[0][4]
        self.components.append((name, master, x, y, orientation))

    def read_pin(self, tokens, path):
        options = split_options(tokens[2:], ordered=True)
        named = dict(options)
        if named.get("USE", [None])[0] not in {"POWER", "GROUND"}:
            return
        net = named["NET"][0]
        ports = []
        for key, values in options:
            if key == "PORT" or not ports and key in {"LAYER", "POLYGON", "VIA"}:
                ports.append({"shapes": [], "at": None})
            if key == "LAYER":
                layer = values[0]
                ports[-1]["shapes"].append((layer, rect_from_points(values[values.index("("):])))
            elif key in {"POLYGON", "VIA"}:
                raise CheckError(f"{path}: pin {tokens[1]} has a {key.lower()}, which is not supported")
            elif key in {"FIXED", "PLACED", "COVER"}:
                ports[-1]["at"] = (int(values[1]), int(values[2]), values[4])
        for port in ports:
            if port["at"] is None:
                raise CheckError(f"{path}: pin {tokens[1]} is not placed")
            x, y, orientation = port["at"]
            for layer, rect in port["shapes"]:
                self.pins[net].append((layer, transform_rect(rect, orientation, x, y)))

    def read_net(self, tokens, path):
        name = tokens[1]
        net = {"connections": [], "wires": [], "vias": []}
        j = 2
        while j < len(tokens) and tokens[j] == "(":
            end = tokens.index(")", j)
            net["connections"].append(tuple(tokens[j + 1:end]))
            j = end + 1
        while j < len(tokens):
            if tokens[j] != "+":
                raise CheckError(f"{path}: special net {name}: unexpected '{tokens[j]}'")
            keyword = tokens[j + 1]
            if keyword in {"ROUTED", "FIXED", "COVER", "SHIELD"}:
                j += 3 if keyword == "SHIELD" else 2
                if tokens[j] != "+":
                    j = self.read_wiring(tokens, j, net, name, path)
            elif keyword in {"SHAPE", "MASK"}:
                j += 3
            elif keyword == "VIA":
                via, j = tokens[j + 2], j + 3
                orientation = "N"
                if tokens[j] in ORIENTATIONS:
                    orientation, j = tokens[j], j + 1
                while j < len(tokens) and tokens[j] == "(":
                    (x, y), _, j = point(tokens, j, None)
                    net["vias"].append((via, x, y, orientation))
            elif keyword == "RECT":
                layer = tokens[j + 2]
                end = nth_index(tokens, ")", j, 2)
                net["wires"].append((layer, rect_from_points(tokens[j + 3:end + 1])))
                j = end + 1
            elif keyword == "POLYGON":
                raise CheckError(f"{path}: special net {name} has a polygon, which is not supported")
            else:
                j += 2
                while j < len(tokens) and tokens[j] != "+":
                    j += 1
        self.nets[name] = net

    def read_wiring(self, tokens, j, net, name, path):
        while True:
            layer, width = tokens[j], int(tokens[j + 1])
            j += 2
            while tokens[j] == "+" and tokens[j + 1] in {"SHAPE", "STYLE", "MASK"}:
                if tokens[j + 1] == "STYLE":
                    raise CheckError(f"{path}: special net {name} has a wire STYLE, which is not supported")
                j += 3
            last = None
            last_extension = 0
            # Special wires end at their points unless an extension is given
            while j < len(tokens) and tokens[j] not in {"NEW", "+"}:
                if tokens[j] == "(":
                    here, extension, j = point(tokens, j, last)
                    if last is not None and width:
                        net["wires"].append((layer, segment_rect(last, here, width, last_extension, extension)))
                    last, last_extension = here, extension
                elif tokens[j] == "MASK":
                    j += 2
                else:
                    via = tokens[j]
                    j += 1
                    orientation = "N"
                    if j < len(tokens) and tokens[j] in ORIENTATIONS:
                        orientation = tokens[j]
                        j += 1
                    count_x = count_y = 1
                    step_x = step_y = 0
                    if j < len(tokens) and tokens[j] == "DO":
                        count_x, count_y = int(tokens[j + 1]), int(tokens[j + 3])
                        step_x, step_y = int(tokens[j + 5]), int(tokens[j + 6])
                        j += 7
                    for ix in range(count_x):
                        for iy in range(count_y):
                            net["vias"].append((via, last[0] + ix * step_x, last[1] + iy * step_y, orientation))
            if j >= len(tokens) or tokens[j] == "+":
                return j
            j += 1


def split_options(tokens, ordered=False):
    """DEF '+ KEY values' options, as {KEY: [values, ...]} or, ordered, [(KEY, values), ...]."""
    found = []
    j = 0
    while j < len(tokens):
        if tokens[j] != "+":
            j += 1
            continue
        end = j + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        found.append((tokens[j + 1], [value for value in tokens[j + 2:end]]))
        j = end
    if ordered:
        return found
    grouped = defaultdict(list)
    for key, values in found:
        grouped[key].append(values)
    return grouped


def nth_index(tokens, value, start, count):
    for j in range(start, len(tokens)):
        if tokens[j] == value:
            count -= 1
            if not count:
                return j
    raise CheckError(f"missing '{value}'")


def rect_from_points(tokens):
    numbers = [int(value) for value in tokens if value not in {"(", ")"}]
    x1, y1, x2, y2 = numbers[:4]
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def segment_rect(start, end, width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if y1 == y2:
        low, high = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
        return (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
    if x1 == x2:
        low, high = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
        return (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
    raise CheckError(f"special wire from {start} to {end} is not orthogonal")


# SUPPLY NET SHAPES
class NetShapes:
    def __init__(self, layout, lef, name):
        net = layout.nets[name]
        self.wires = defaultdict(Index)
        self.vias = defaultdict(Index)
        self.cut_layers = {layer for layer, spec in lef.layers.items() if spec["type"] == "CUT"}
        shapes = list(net["wires"]) + layout.pins.get(name, [])
        for via, x, y, orientation in net["vias"]:
            definition = layout.vias.get(via) or [(layer, rect) for layer, rect in lef.vias.get(via, [])]
            if not definition:
                raise CheckError(f"via {via} of {name} is defined neither in the layout nor in the LEF")
            placed = [(layer, transform_rect(rect, orientation, x, y)) for layer, rect in definition]
            cuts = defaultdict(int)
            for layer, rect in placed:
                if layer in self.cut_layers:
                    cuts[layer] += 1
                else:
                    shapes.append((layer, rect))
            box = bounding_box([rect for _, rect in placed])
            for layer, count in cuts.items():
                self.vias[layer].add(box, {"name": f"{via} at ({x / layout.units:g}, {y / layout.units:g})", "cuts": count})
        shapes.extend(macro_pin_shapes(layout, lef, net["connections"]))
        for layer, rect in shapes:
            self.wires[layer].add(rect, rect)


def distance(rect, spot):
    return abs((rect[0] + rect[2]) / 2 - spot[0]) + abs((rect[1] + rect[3]) / 2 - spot[1])


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def macro_pin_shapes(layout, lef, connections):
    shapes = []
    for instance, master, x, y, orientation in layout.components:
        macro = lef.macros[master]
        for pin, pin_shapes in macro["pins"].items():
            if ("*", pin) not in connections and (instance, pin) not in connections:
                continue
            width, height = macro["size"]
            box = transform_rect((0, 0, width, height), orientation)
            dx, dy = x - box[0], y - box[1]
            ox, oy = macro["origin"]
            for layer, rect in pin_shapes:
                moved = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                shapes.append((layer, transform_rect(moved, orientation, dx, dy)))
    return shapes


# CURRENT FILES
def file_stem(name):
    return re.sub(r"[^\w.!-]", "_", name)


def read_segments(path, units):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        header = [name.strip() for name in header]
        missing = [name for name in CURRENT_COLUMNS if name not in header]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)} in the header {header}")
        unknown = [name for name in header if name not in CURRENT_COLUMNS]
        if unknown:
            raise CheckError(f"{path}: unknown column {', '.join(unknown)} in the header")
        column = {CURRENT_COLUMNS[name]: index for index, name in enumerate(header)}
        segments = []
        for line, row in enumerate(rows, start=2):
            where = f"{path}:{line}"
            if len(row) != len(header):
                raise CheckError(f"{where}: {len(row)} fields, the header has {len(header)}")
            segment = {"line": line}
            for key in ("layer0", "layer1"):
                segment[key] = row[column[key]].strip()
            for key in ("x0", "y0", "x1", "y1"):
                segment[key] = round(number(row[column[key]], where) * units)
            segment["current"] = abs(number(row[column["current"]], where)) * 1e3
            segments.append(segment)
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


# DENSITY
def judge_net(segments, shapes, lef):
    """Every wire piece and via of a net as (layer, kind, density, where, bounded)."""
    routing = [layer for layer in lef.order if lef.layers[layer]["type"] == "ROUTING"]
    results = []
    per_shape = defaultdict(list)
    per_via = defaultdict(list)
    for segment in segments:
        ends = ((segment["x0"], segment["y0"]), (segment["x1"], segment["y1"]))
        layer0, layer1 = segment["layer0"], segment["layer1"]
        for layer in (layer0, layer1):
            if layer not in routing:
                raise CheckError(f"line {segment['line']}: {layer} is no routing layer of the LEF")
        if layer0 == layer1:
            holding = [rect for rect in shapes.wires[layer0].at(*ends[0]) if contains(rect, *ends[1])]
            if holding:
                widest = max(holding, key=lambda rect: min(rect[2] - rect[0], rect[3] - rect[1]))
                per_shape[layer0, widest].append(segment)
            elif layer0 == routing[0]:
                # Standard cells' supply pins are not read, so a piece inside
                # one is judged at the layer's minimum width.
                width = lef.layers[layer0]["width"]
                results.append((layer0, "wire", segment["current"] / width, ends[0], True))
            else:
                raise CheckError(f"line {segment['line']}: no {layer0} shape of the net holds "
                                 f"({ends[0][0] / lef.units:g}, {ends[0][1] / lef.units:g}) to "
                                 f"({ends[1][0] / lef.units:g}, {ends[1][1] / lef.units:g}), so the layout does not match the currents")
            continue
        low, high = sorted((routing.index(layer0), routing.index(layer1)))
        cuts = lef.order[lef.order.index(routing[low]) + 1:lef.order.index(routing[high])]
        if high != low + 1 or len(cuts) != 1:
            raise CheckError(f"line {segment['line']}: {layer0} to {layer1} is not one cut layer")
        cut = cuts[0]
        # The solver may join a via to the nearest node of each layer, outside
        # the via's own shapes, so the nearest via that the segment touches is taken.
        span = bounding_box([(x, y, x, y) for x, y in ends])
        middle = ((span[0] + span[2]) / 2, (span[1] + span[3]) / 2)
        candidates = shapes.vias[cut].overlapping(span)
        if not candidates:
            raise CheckError(f"line {segment['line']}: no {cut} via of the net at "
                             f"({middle[0] / lef.units:g}, {middle[1] / lef.units:g}), so the layout does not match the currents")
        _, via = min(candidates, key=lambda found: distance(found[0], middle))
        per_via[cut, id(via)].append((via, segment))

    # Currents of parallel pieces on one shape are added, and the sum is set
    # against the shape's narrow side.
    for (layer, rect), on_shape in per_shape.items():
        width = min(rect[2] - rect[0], rect[3] - rect[1]) / lef.units
        along = 0 if rect[2] - rect[0] >= rect[3] - rect[1] else 1
        steps = defaultdict(lambda: [0.0, 0])
        for segment in on_shape:
            a = (segment["x0"], segment["y0"])[along]
            b = (segment["x1"], segment["y1"])[along]
            if a == b:
                results.append((layer, "wire", segment["current"] / width, (segment["x0"], segment["y0"]), False))
                continue
            for position, sign in ((min(a, b), 1), (max(a, b), -1)):
                steps[position][0] += sign * segment["current"]
                steps[position][1] += sign
        total = 0.0
        covering = 0
        for position in sorted(steps):
            total += steps[position][0]
            covering += steps[position][1]
            if covering:
                where = [(rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2]
                where[along] = position
                results.append((layer, "wire", max(total, 0.0) / width, tuple(where), False))

    for (cut, _), on_via in per_via.items():
        via = on_via[0][0]
        current = sum(segment["current"] for _, segment in on_via)
        segment = on_via[0][1]
        results.append((cut, "via", current / via["cuts"], (segment["x1"], segment["y1"]), False))
    return results


def largest_currents(segments, lef):
    """The largest current of any piece on each layer, vias by their cut layer."""
    largest = defaultdict(float)
    for segment in segments:
        layer0, layer1 = segment["layer0"], segment["layer1"]
        if layer0 == layer1:
            layer = layer0
        else:
            low, high = sorted((lef.order.index(layer0), lef.order.index(layer1)))
            layer = lef.order[low + 1]
        largest[layer] = max(largest[layer], segment["current"])
    return largest


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the kit's DC limits.")
    parser.add_argument("out", type=Path, help="sign-off output folder with ir/ and layout/final.def")
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF with the DCCURRENTDENSITY limits")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of a macro whose supply pins carry current")
    parser.add_argument("--carrying", action="append", default=[], metavar="LAYER",
                        help="layer that must carry current on every net, as it does when the grid is fed at its real feed points")
    arguments = parser.parse_args()

    try:
        lef = Lef()
        for path in [arguments.tech] + arguments.lef:
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
            lef.read(path)
        if lef.units is None:
            raise CheckError(f"{arguments.tech} has no DATABASE MICRONS")
        for layer in arguments.carrying:
            if layer not in lef.order:
                raise CheckError(f"--carrying {layer} is no routing or cut layer of the LEF")
        layout_path = arguments.out / "layout" / "final.def"
        if not layout_path.is_file():
            raise CheckError(f"{layout_path} does not exist")
        layout = Layout(lef)
        layout.read(layout_path)

        folder = arguments.out / "ir"
        current_files = sorted(folder.glob("*.current.csv"))
        voltage_files = sorted(folder.glob("*.voltage.csv"))
        if not current_files:
            raise CheckError(f"no current file in {folder}")
        stems = {path.name[:-len(".current.csv")] for path in current_files}
        unmatched = [path.name for path in voltage_files if path.name[:-len(".voltage.csv")] not in stems]
        if unmatched:
            raise CheckError(f"{', '.join(unmatched)} has no current file beside it")
        nets = {file_stem(name): name for name in layout.nets}

        rows = []
        over = []
        idle = []
        bounded = defaultdict(int)
        counted = defaultdict(int)
        for path in current_files:
            stem = path.name[:-len(".current.csv")]
            if stem not in nets:
                raise CheckError(f"{path.name} names no special net of the layout")
            name = nets[stem]
            segments = read_segments(path, lef.units)
            shapes = NetShapes(layout, lef, name)
            worst = {}
            for layer, kind, density, where, is_bound in judge_net(segments, shapes, lef):
                limit = lef.layers[layer]["limit"]
                if limit is None:
                    raise CheckError(f"{path.name}: current flows on {layer}, which has no DCCURRENTDENSITY")
                counted[name, layer] += 1
                bounded[name, layer] += is_bound
                if density > limit:
                    over.append((name, layer, density, limit, where))
                if (layer not in worst) or density > worst[layer][0]:
                    worst[layer] = (density, kind, where, is_bound)
            largest = largest_currents(segments, lef)
            for layer in arguments.carrying:
                if largest[layer] < CARRYING_FLOOR_MA:
                    idle.append((name, layer, largest[layer]))
            for layer in sorted(worst, key=lef.order.index):
                density, kind, where, is_bound = worst[layer]
                limit = lef.layers[layer]["limit"]
                rows.append((name, layer, kind, counted[name, layer], bounded[name, layer], density, limit, where, is_bound))
    except CheckError as error:
        print(f"FAIL current density: cannot judge: {error}")
        return 1
    except (OSError, csv.Error) as error:
        print(f"FAIL current density: cannot judge: {type(error).__name__}: {error}")
        return 1

    unit = {"wire": "mA/um", "via": "mA/cut"}
    print(f"{'net':<8} {'layer':<10} {'pieces':>8} {'at min width':>12} {'worst':>10} {'limit':>8} {'unit':<7} {'use':>7} {'margin':>9}  at (um)")
    for name, layer, kind, count, bound, density, limit, where, is_bound in rows:
        x, y = (value / lef.units for value in where)
        print(f"{name:<8} {layer:<10} {count:>8} {bound:>12} {density:>10.4f}{'*' if is_bound else ' '} {limit:>7.3g} {unit[kind]:<7} "
              f"{100 * density / limit:>6.1f}% {limit - density:>9.4f}  ({x:.3f}, {y:.3f})")
    print("Pieces at min width lie outside every shape that the layout gives the net, in standard cells' "
          "supply pins, and are judged at the layer's minimum width. * marks a worst piece of that kind.")
    for name, layer, density, limit, where in over[:20]:
        x, y = (value / lef.units for value in where)
        print(f"OVER {name} {layer} {density:.4f} against {limit:g} at ({x:.3f}, {y:.3f})")
    for name, layer, current in idle:
        print(f"IDLE {name} {layer} largest piece {current:.3g} mA, below {CARRYING_FLOOR_MA:g} mA")
    if over:
        print(f"FAIL current density: {len(over)} pieces over the kit's DC limit")
        return 1
    if idle:
        print(f"FAIL current density: {len(idle)} layers of a net carry no current, so the run fed the grid along them")
        return 1
    print(f"PASS current density: {sum(counted.values())} pieces on {len({row[0] for row in rows})} nets within the kit's DC limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
