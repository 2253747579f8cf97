#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"}
WIRE, VIA_METAL, CELL_PIN, BLOCK_PIN = range(4)
KIND_NAMES = ["special wire", "via metal", "cell or macro pin", "block pin"]

# The IR model merges the nodes of one shape that lie within half of min(10 um, 10 pitches) of each other, so
# a via's node can sit that far from its cut on either metal.
MERGE_PITCHES = 10
MERGE_LIMIT_UM = 10.0


class CheckError(Exception):
    pass


# LEF

class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.path = path
        text = re.sub(r'"[^"]*"', ' "" ', re.sub(r"#[^\n]*", " ", text))
        self.words = text.replace(";", " ; ").split()
        self.at = 0

    def done(self):
        return self.at >= len(self.words)

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.words[index] if index < len(self.words) else ""

    def next(self):
        if self.done():
            raise CheckError(f"{self.path}: file ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def at_end(self, name):
        if self.peek() == "END" and self.peek(1) == name:
            self.at += 2
            return True
        return False

    def skip_block(self, name):
        while not self.at_end(name):
            self.next()


def numbers(words, path):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckError(f"{path}: numbers expected in: {' '.join(words)}")


def read_layer(tokens, library):
    name = tokens.next()
    layer = library["layers"].setdefault(name, {"type": None, "direction": None, "width": None, "pitch": None,
                                                "density": None})
    if name not in library["order"]:
        library["order"].append(name)
    ac_table = False
    while not tokens.at_end(name):
        words = tokens.statement()
        if not words:
            continue
        key = words[0].upper()
        if ac_table:
            ac_table = key != "TABLEENTRIES"
        elif key == "TYPE":
            layer["type"] = words[1].upper()
        elif key == "DIRECTION":
            layer["direction"] = words[1].upper()
        elif key == "WIDTH" and len(words) == 2:
            layer["width"] = numbers(words[1:], tokens.path)[0]
        elif key == "PITCH":
            layer["pitch"] = numbers(words[1:2], tokens.path)[0]
        elif key == "ACCURRENTDENSITY":
            ac_table = len(words) < 3 or words[2].upper() == "FREQUENCY"
        elif key == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1].upper() != "AVERAGE":
                raise CheckError(f"{tokens.path}: layer {name}: DCCURRENTDENSITY not read: {' '.join(words)}")
            if len(words) == 3:
                layer["density"] = numbers(words[2:], tokens.path)[0]
                continue
            if words[2].upper() not in ("WIDTH", "CUTAREA"):
                raise CheckError(f"{tokens.path}: layer {name}: DCCURRENTDENSITY not read: {' '.join(words)}")
            entries = tokens.statement()
            if not entries or entries[0].upper() != "TABLEENTRIES" or len(entries) != len(words) - 2:
                raise CheckError(f"{tokens.path}: layer {name}: DCCURRENTDENSITY table not read")
            layer["density"] = (words[2].upper(), numbers(words[3:], tokens.path), numbers(entries[1:], tokens.path))


def read_fixed_via(tokens, library):
    name = tokens.next()
    if tokens.peek() in ("DEFAULT", "GENERATED"):
        tokens.next()
    shapes = collections.defaultdict(list)
    layer = None
    while not tokens.at_end(name):
        words = tokens.statement()
        key = words[0].upper() if words else ""
        if key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word.upper() != "MASK"]
            shapes[layer].append(numbers(values[-4:], tokens.path))
        elif key in ("POLYGON", "VIARULE"):
            shapes = None
    library["vias"][name] = shapes


def read_port(tokens, library):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        key = words[0].upper() if words else ""
        if key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if words[1].upper() == "ITERATE":
                raise CheckError(f"{tokens.path}: RECT ITERATE in a pin is not read")
            values = words[3:] if words[1].upper() == "MASK" else words[1:]
            shapes.append((layer, numbers(values[:4], tokens.path)))
        elif key == "POLYGON":
            shapes.append((layer, None))
        elif key == "VIA":
            via = library["vias"].get(words[-1])
            if not via:
                raise CheckError(f"{tokens.path}: pin via {words[-1]} not defined")
            x, y = numbers(words[-3:-1], tokens.path)
            for via_layer, boxes in via.items():
                shapes += [(via_layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]) for box in boxes]
    tokens.next()
    return shapes


def read_macro(tokens, library):
    name = tokens.next()
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    library["macros"][name] = macro
    while not tokens.at_end(name):
        key = tokens.peek().upper()
        if key == "PIN":
            tokens.next()
            pin = tokens.next()
            shapes = macro["pins"].setdefault(pin, [])
            while not tokens.at_end(pin):
                if tokens.peek().upper() == "PORT":
                    tokens.next()
                    shapes += read_port(tokens, library)
                else:
                    tokens.statement()
        elif key == "OBS":
            tokens.next()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
        else:
            words = tokens.statement()
            if words and words[0].upper() == "SIZE":
                width, height = numbers([words[1], words[3]], tokens.path)
                macro["size"] = (width, height)
            elif words and words[0].upper() == "ORIGIN":
                macro["origin"] = tuple(numbers(words[1:3], tokens.path))


def read_lef(path, library):
    tokens = Tokens(path)
    while not tokens.done():
        key = tokens.next().upper()
        if key == "LAYER":
            read_layer(tokens, library)
        elif key == "VIA":
            read_fixed_via(tokens, library)
        elif key == "MACRO":
            read_macro(tokens, library)
        elif key in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            tokens.skip_block(tokens.next())
        elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(key)
        elif key == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif key == "END":
            if tokens.next() != "LIBRARY":
                raise CheckError(f"{path}: stray END")
        elif key != ";":
            tokens.at -= 1
            tokens.statement()


def layer_limit(library, name, width_um):
    # A cut layer's value is taken as mA per cut, not per um2 of cut area.
    layer = library["layers"].get(name)
    density = layer and layer["density"]
    if density is None:
        raise CheckError(f"no DCCURRENTDENSITY for layer {name}, which carries current")
    if isinstance(density, float):
        return density * width_um if layer["type"] == "ROUTING" else density
    kind, widths, values = density
    if kind != "WIDTH" or layer["type"] != "ROUTING":
        raise CheckError(f"layer {name}: DCCURRENTDENSITY {kind} table is not read")
    # Between the table widths the density is interpolated, and held flat beyond its ends.
    if width_um <= widths[0]:
        return values[0] * width_um
    for index in range(1, len(widths)):
        if width_um <= widths[index]:
            share = (width_um - widths[index - 1]) / (widths[index] - widths[index - 1])
            return (values[index - 1] + share * (values[index] - values[index - 1])) * width_um
    return values[-1] * width_um


# DEF

def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: section {name} not found")
    return match.group(1)


def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def place_box(box, orientation, size):
    width, height = size
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                        "W": (height - y, x), "E": (y, width - x), "FW": (y, x),
                        "FE": (height - y, width - x)}[orientation])
    (ax, ay), (bx, by) = corners
    return [min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)]


def turn_about_origin(box, orientation):
    x0, y0, x1, y1 = box
    points = []
    for x, y in ((x0, y0), (x1, y1)):
        points.append({"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y), "W": (-y, x), "E": (y, -x),
                       "FW": (y, x), "FE": (-y, -x)}[orientation])
    (ax, ay), (bx, by) = points
    return [min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)]


def read_def_vias(text, path, library, units):
    # fixed vias of the LEF
    vias = {}
    for name, shapes in library["vias"].items():
        if shapes is not None:
            vias[name] = {layer: [[round(value * units) for value in box] for box in boxes]
                          for layer, boxes in shapes.items()}
    # vias of the DEF
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        words = def_tokens(entry)
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: via definition not read: {entry.strip()[:80]}")
        name = words[1]
        fields = {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise CheckError(f"{path}: via {name}: PATTERN is not read")
            try:
                cut_x, cut_y = map(int, fields["CUTSIZE"])
                bottom, cut, top = fields["LAYERS"]
                space_x, space_y = map(int, fields["CUTSPACING"])
                enclosure = list(map(int, fields["ENCLOSURE"]))
                rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
                origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
                offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
            except (KeyError, ValueError):
                raise CheckError(f"{path}: via {name} not read")
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            left, low = origin[0] - span_x / 2, origin[1] - span_y / 2
            cuts = [[left + column * (cut_x + space_x), low + row * (cut_y + space_y),
                     left + column * (cut_x + space_x) + cut_x, low + row * (cut_y + space_y) + cut_y]
                    for row in range(rows) for column in range(columns)]
            shapes = {cut: cuts}
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes[layer] = [[left - enclose_x + shift_x, low - enclose_y + shift_y,
                                  left + span_x + enclose_x + shift_x, low + span_y + enclose_y + shift_y]]
            vias[name] = shapes
        elif "RECT" in fields or "POLYGON" not in fields:
            shapes = collections.defaultdict(list)
            for rect in re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                   " ".join(words)):
                x0, y0, x1, y1 = map(int, rect[1:])
                shapes[rect[0]].append([min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)])
            if not shapes:
                raise CheckError(f"{path}: via {name} not read")
            vias[name] = shapes
        else:
            raise CheckError(f"{path}: via {name}: POLYGON is not read")
    return vias


def read_components(text, path):
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS", path), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
        if not place:
            raise CheckError(f"{path}: component {match.group(1)} has no placement")
        if place.group(1) == "UNPLACED":
            continue
        if place.group(4) not in ORIENTATIONS:
            raise CheckError(f"{path}: placement of {match.group(1)} not read")
        components.append((match.group(1), match.group(2), int(place.group(2)), int(place.group(3)),
                           place.group(4)))
    return components


class Plane:
    def __init__(self, step):
        self.step = step
        self.bins = collections.defaultdict(list)

    def add(self, box):
        step = self.step
        for bx in range(box[0] // step, box[2] // step + 1):
            for by in range(box[1] // step, box[3] // step + 1):
                self.bins[(bx, by)].append(box)

    def at(self, x, y):
        return [box for box in self.bins.get((x // self.step, y // self.step), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def within(self, window):
        step = self.step
        found = {}
        for bx in range(window[0] // step, window[2] // step + 1):
            for by in range(window[1] // step, window[3] // step + 1):
                for box in self.bins.get((bx, by), ()):
                    if box[0] <= window[2] and window[0] <= box[2] and box[1] <= window[3] and window[1] <= box[3]:
                        found[id(box)] = box
        return list(found.values())


def read_net(text, path, net, library, vias, components, units):
    body = re.search(rf"^\s*- {re.escape(net)} (.*?);\s*$", section(text, "SPECIALNETS", path), re.S | re.M)
    if not body:
        raise CheckError(f"{path}: special net {net} not found")
    words = def_tokens(body.group(1))
    metal = collections.defaultdict(list)
    placed_vias = []

    # connections
    index = 0
    everywhere, named = set(), set()
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        instance, pin = words[index + 1:index + 3]
        if instance == "*":
            everywhere.add(pin)
        elif instance != "PIN":
            named.add((instance, pin))
        index = close + 1
    regular = re.search(r"^NETS \d+ ;", text, re.M)
    statement = regular and re.compile(rf"^\s*- {re.escape(net)}\s(.*?);", re.S | re.M).search(text, regular.end())
    if statement:
        named |= {pair for pair in re.findall(r"\( (\S+) (\S+)", statement.group(1)) if pair[0] != "PIN"}

    # wires and vias
    def read_path(index):
        layer, width = words[index], int(words[index + 1])
        index += 2
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if words[index + 1] == "STYLE":
                raise CheckError(f"{path}: {net}: STYLE wires are not read")
            index += 3
        point = None
        half = width // 2
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                if close - index != 3:
                    raise CheckError(f"{path}: {net}: wire extensions are not read")
                new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                if point is not None and point[0] != new[0] and point[1] != new[1]:
                    raise CheckError(f"{path}: {net}: diagonal wires are not read")
                if point is not None and width > 0:
                    metal[layer].append((min(point[0], new[0]) - (half if point[0] == new[0] else 0),
                                         min(point[1], new[1]) - (half if point[1] == new[1] else 0),
                                         max(point[0], new[0]) + (half if point[0] == new[0] else 0),
                                         max(point[1], new[1]) + (half if point[1] == new[1] else 0), WIRE))
                point = new
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "DO":
                count_x, count_y, step_x, step_y = (int(words[index + offset]) for offset in (1, 3, 5, 6))
                name, (x, y) = placed_vias.pop()
                placed_vias.extend((name, (x + column * step_x, y + row * step_y))
                                   for row in range(count_y) for column in range(count_x))
                index += 7
            else:
                if word not in vias:
                    raise CheckError(f"{path}: {net}: via {word} not defined")
                if point is None:
                    raise CheckError(f"{path}: {net}: via {word} without a point")
                placed_vias.append((word, point))
                via_layers = [name for name in vias[word] if library["layers"].get(name, {}).get("type") == "ROUTING"]
                layer = next((name for name in via_layers if name != layer), layer)
                index += 1
        return index

    while index < len(words):
        if words[index] == "NEW":
            index = read_path(index + 1)
        elif words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index = read_path(index + 2)
        elif words[index] == "+" and index + 1 < len(words) and words[index + 1] == "SHIELD":
            index = read_path(index + 3)
        elif words[index:index + 2] == ["+", "RECT"]:
            layer = words[index + 2]
            index += 6 if words[index + 3:index + 5] == ["+", "MASK"] else 3
            corners = words[index:index + 8]
            if len(corners) < 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                raise CheckError(f"{path}: {net}: RECT not read")
            x0, y0, x1, y1 = map(int, corners[1:3] + corners[5:7])
            metal[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), WIRE))
            index += 8
        elif words[index] == "+" and index + 1 < len(words) and words[index + 1] in NET_ATTRIBUTES:
            index += 2
            while index < len(words) and words[index] not in ("+", "NEW"):
                index += 1
        else:
            raise CheckError(f"{path}: {net}: not read at: {' '.join(words[index:index + 8])}")

    cuts = []
    for name, (x, y) in placed_vias:
        shapes = vias[name]
        cut_layers = [layer for layer in shapes if library["layers"].get(layer, {}).get("type") == "CUT"]
        if len(cut_layers) != 1:
            raise CheckError(f"{path}: via {name} has no single cut layer")
        cut_layer = cut_layers[0]
        position = library["order"].index(cut_layer)
        below = next(layer for layer in reversed(library["order"][:position])
                     if library["layers"][layer]["type"] == "ROUTING")
        above = next(layer for layer in library["order"][position + 1:]
                     if library["layers"][layer]["type"] == "ROUTING")
        for layer in (below, above):
            metal[layer] += [(round(b[0]) + x, round(b[1]) + y, round(b[2]) + x, round(b[3]) + y, VIA_METAL)
                             for b in shapes.get(layer, [])]
        boxes = shapes[cut_layer]
        span = (math.floor(min(b[0] for b in boxes)) + x, math.floor(min(b[1] for b in boxes)) + y,
                math.ceil(max(b[2] for b in boxes)) + x, math.ceil(max(b[3] for b in boxes)) + y)
        cuts.append({"layer": cut_layer, "below": below, "above": above, "cuts": len(boxes), "span": span,
                     "current": 0.0, "rows": 0})

    # pins of cells, macros and pads on the net
    sizes = {}
    for instance, master_name, x, y, orientation in components:
        master = library["macros"].get(master_name)
        if master is None:
            raise CheckError(f"{path}: component {instance}: master {master_name} is in none of the LEFs")
        pins = [pin for pin in master["pins"] if pin in everywhere or (instance, pin) in named]
        if not pins:
            continue
        if master["size"] is None:
            raise CheckError(f"{path}: master {master_name} has no SIZE")
        size = sizes.setdefault(master_name, (round(master["size"][0] * units), round(master["size"][1] * units)))
        origin_x, origin_y = master["origin"]
        for pin in pins:
            for layer, box in master["pins"][pin]:
                if box is None:
                    raise CheckError(f"{master_name} pin {pin}: POLYGON is not read")
                local = [round((box[0] + origin_x) * units), round((box[1] + origin_y) * units),
                         round((box[2] + origin_x) * units), round((box[3] + origin_y) * units)]
                placed = place_box(local, orientation, size)
                metal[layer].append((placed[0] + x, placed[1] + y, placed[2] + x, placed[3] + y, CELL_PIN))

    # block pins
    for entry in section(text, "PINS", path).split(";"):
        if not re.search(rf"\+ NET {re.escape(net)}\s", entry + " "):
            continue
        ports = entry.split("+ PORT")[1:] or [entry]
        for port in ports:
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise CheckError(f"{path}: pin of {net}: POLYGON and VIA ports are not read")
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}: pin of {net}: placement not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in re.findall(
                    r"\+ LAYER (\S+)(?: \+ (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                turned = turn_about_origin(list(map(int, corners)), place.group(3))
                metal[layer].append((turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y, BLOCK_PIN))
    return metal, cuts


# CHECK

def merge_reach(library, layer, units):
    pitch = library["layers"].get(layer, {}).get("pitch") or 0.0
    return round(min(MERGE_LIMIT_UM, MERGE_PITCHES * pitch) * units / 2) + 1


# A segment that leaves one shape gets the narrowest cross-section along it, where each point counts the widest
# shape it lies in.
def chain_width(plane, start, end, across):
    window = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    step_x, step_y = end[0] - start[0], end[1] - start[1]
    pieces = []
    for box in plane.within(window):
        first, last = 0.0, 1.0
        for step, room in ((-step_x, start[0] - box[0]), (step_x, box[2] - start[0]),
                           (-step_y, start[1] - box[1]), (step_y, box[3] - start[1])):
            if step == 0:
                if room < 0:
                    break
            elif step < 0:
                first = max(first, room / step)
            else:
                last = min(last, room / step)
        else:
            if first <= last:
                pieces.append((first, last, box[across] - box[across - 2]))
    edges = sorted({0.0, 1.0} | {edge for first, last, _ in pieces for edge in (first, last) if 0.0 < edge < 1.0})
    narrowest = None
    for left, right in zip(edges, edges[1:]):
        widest = max((width for first, last, width in pieces if first <= left and right <= last), default=0)
        if widest == 0:
            return 0
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest or 0


def sweep(members):
    points = sorted({member[0] for member in members} | {member[1] for member in members})
    position = {point: index for index, point in enumerate(points)}
    change = [0.0] * len(points)
    for low, high, milliamperes, _ in members:
        if low < high:
            change[position[low]] += milliamperes
            change[position[high]] -= milliamperes
    sums, running = [], 0.0
    for step in change[:-1]:
        running += step
        sums.append(running)
    return position, sums


def check_net(current_path, library, metal, cuts, units):
    # shape index
    planes = {}
    for layer, boxes in metal.items():
        planes[layer] = Plane(10 * units if layer.startswith("Top") else 2 * units)
        for box in boxes:
            planes[layer].add(box)
    via_planes = collections.defaultdict(lambda: Plane(10 * units))
    for via in cuts:
        via_planes[(via["below"], via["above"])].add(via["span"] + (via,))

    results = collections.defaultdict(lambda: {"rows": 0, "over": 0, "worst": None})
    rules = collections.Counter()
    unmatched = []
    shapes = {}
    rank = {name: index for index, name in enumerate(library["order"])}

    def judge(layer, ratio, milliamperes, limit, where, over):
        entry = results[layer]
        entry["over"] += over
        if entry["worst"] is None or ratio > entry["worst"][0]:
            entry["worst"] = (ratio, milliamperes, limit, where)

    try:
        handle = open(current_path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {current_path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[0] != "Node0 Layer" or header[6] != "Current":
            raise CheckError(f"{current_path}: header not read")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                start = (round(float(x0) * units), round(float(y0) * units))
                end = (round(float(x1) * units), round(float(y1) * units))
                milliamperes = abs(float(amperes)) * 1000.0
            except ValueError:
                raise CheckError(f"{current_path}:{number}: line not read: {','.join(row)}")
            if not math.isfinite(milliamperes):
                raise CheckError(f"{current_path}:{number}: current not finite")
            for layer in (layer0, layer1):
                if layer not in rank:
                    raise CheckError(f"{current_path}:{number}: layer {layer} is not in the technology LEF")

            # METAL SEGMENTS
            if layer0 == layer1:
                layer = layer0
                results[layer]["rows"] += 1
                plane = planes.get(layer)
                across = 3 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 2
                whole = [box for box in (plane.at(*start) if plane else [])
                         if box[0] <= end[0] <= box[2] and box[1] <= end[1] <= box[3]]
                where = f"{x0},{y0} to {x1},{y1}"
                if whole:
                    box = max(whole, key=lambda b: b[across] - b[across - 2])
                    rules[f"inside one {KIND_NAMES[box[4]]}"] += 1
                    along = 0 if across == 3 else 1
                    low, high = sorted((start[along], end[along]))
                    shape = shapes.setdefault((layer, id(box), across), (box, []))
                    shape[1].append((low, high, milliamperes, where))
                    continue
                width = chain_width(plane, start, end, across) if plane else 0
                if width <= 0:
                    unmatched.append((number, row))
                    continue
                rules["along several shapes"] += 1
                limit = layer_limit(library, layer, width / units)
                ratio = milliamperes / limit
                judge(layer, ratio, milliamperes, limit, f"{where}, {width / units:g} um wide", int(ratio > 1.0))
                continue

            # VIAS
            # A via row can stand for cuts of more than one DEF via, so every via within reach of both of its
            # nodes is charged with the whole row. The sum bounds the current of each via from above.
            below, above = sorted((layer0, layer1), key=rank.get)
            low, high = (start, end) if layer0 == below else (end, start)
            reach_low, reach_high = merge_reach(library, below, units), merge_reach(library, above, units)
            window = (max(low[0] - reach_low, high[0] - reach_high), max(low[1] - reach_low, high[1] - reach_high),
                      min(low[0] + reach_low, high[0] + reach_high), min(low[1] + reach_low, high[1] + reach_high))
            found = []
            if window[0] <= window[2] and window[1] <= window[3] and (below, above) in via_planes:
                found = via_planes[(below, above)].within(window)
            if not found:
                unmatched.append((number, row))
                continue
            rules["via rows of one DEF via" if len(found) == 1 else "via rows shared by DEF vias"] += 1
            for box in found:
                box[4]["current"] += milliamperes
                box[4]["rows"] += 1

    # Rows of one shape that cross the same stretch of it share its width, so their currents add there.
    for (layer, _, across), (box, members) in shapes.items():
        width = box[across] - box[across - 2]
        limit = layer_limit(library, layer, width / units)
        position, sums = sweep(members)
        worst = max(sums, default=0.0)
        single = max(members, key=lambda member: member[2])
        if single[2] >= worst:
            worst, where = single[2], single[3]
        else:
            stretch = sums.index(worst)
            beside = [member for member in members
                      if position[member[0]] <= stretch < position[member[1]]]
            where = f"{max(beside, key=lambda member: member[2])[3]} and {len(beside) - 1} beside it"
        over = 0
        if worst > limit:
            overloaded = [total > limit for total in sums]
            over = sum(1 for low, high, milliamperes, _ in members
                       if milliamperes > limit or any(overloaded[position[low]:position[high]]))
        judge(layer, worst / limit, worst, limit, f"{where}, {width / units:g} um wide", over)

    idle = 0
    for via in cuts:
        if via["rows"] == 0:
            idle += 1
            continue
        layer = via["layer"]
        results[layer]["rows"] += 1
        limit = layer_limit(library, layer, 0.0) * via["cuts"]
        x = (via["span"][0] + via["span"][2]) / 2 / units
        y = (via["span"][1] + via["span"][3]) / 2 / units
        ratio = via["current"] / limit
        judge(layer, ratio, via["current"], limit, f"via at {x:.3f},{y:.3f}, {via['cuts']} cuts", int(ratio > 1.0))
    return results, rules, unmatched, idle


def main():
    parser = argparse.ArgumentParser(description="DC electromigration check of the supply grid")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the LEFs of cells, pads and macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("current", nargs="+", help="NET.current.csv of the IR analysis")
    arguments = parser.parse_args()

    failed = False
    lines = []
    try:
        library = {"layers": {}, "order": [], "vias": {}, "macros": {}}
        for path in arguments.lef:
            read_lef(path, library)
        try:
            with open(arguments.def_file) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {arguments.def_file}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CheckError(f"{arguments.def_file}: UNITS not found")
        units = int(units.group(1))
        vias = read_def_vias(text, arguments.def_file, library, units)
        components = read_components(text, arguments.def_file)

        lines.append(f"{'net':<5} {'layer':<10} {'count':>8} {'over':>5} {'ratio':>7} {'mA':>9} {'limit mA':>9}"
                     f"  worst at")
        notes = ["Metal layers count resistors of the IR model, cut layers count DEF vias."]
        for path in arguments.current:
            net = re.sub(r"\.current\.csv$", "", path.rsplit("/", 1)[-1])
            metal, cuts = read_net(text, arguments.def_file, net, library, vias, components, units)
            results, rules, unmatched, idle = check_net(path, library, metal, cuts, units)
            if not results:
                raise CheckError(f"{path}: no segments")
            for layer in [name for name in library["order"] if name in results]:
                entry = results[layer]
                ratio, milliamperes, limit, where = entry["worst"] or (0.0, 0.0, 0.0, "")
                lines.append(f"{net:<5} {layer:<10} {entry['rows']:>8} {entry['over']:>5} {ratio:7.3f} "
                             f"{milliamperes:9.4f} {limit:9.3f}  {where}")
                failed |= entry["over"] > 0
            notes.append(f"{net}: " + ", ".join(f"{count} {rule}" for rule, count in rules.most_common()))
            if idle:
                notes.append(f"{net}: {idle} of {len(cuts)} DEF vias carry no row of the IR model")
            if unmatched:
                failed = True
                notes.append(f"{net}: {len(unmatched)} rows match no metal or via of the net, for example:")
                notes += [f"  line {number}: {','.join(row)}" for number, row in unmatched[:5]]
        lines.append("")
        lines += notes
    except CheckError as error:
        lines.append(f"error: {error}")
        failed = True
    except (IndexError, KeyError, ValueError) as error:
        lines.append(f"error: input not read ({type(error).__name__}: {error})")
        failed = True

    lines.append("EM CHECK FAIL" if failed else "EM CHECK PASS")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
