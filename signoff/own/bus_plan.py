#!/usr/bin/env python3
import argparse
import collections
import hashlib
import math
import os
import re
import sys
import traceback

LIMIT_UM = 1000.0
STATION_DEPTH = 8
# The engine's port select and the arbiter's multiplexer steer a symbol buffer word through up to three cells, so
# a bit is followed through that much logic.
STEERING_DEPTH = 3
UPSTREAM_DEPTH = 3
SINGLE_CYCLE = 1.5
SCAN_PINS = {"SCD", "SCE"}

# Every scan chain leaves through a kept scan_mux, so the last flop of a chain reaches it in test mode only.
SCAN_EXIT = re.compile(r"(^|\.)u_scan_mux\.")

# The residual latency budget gives every lane-sum bus exactly one station, whatever its length.
STATION_RULES = [
    (re.compile(r"^u_core\.u_mac_lane\d\.lane_sum$"), 1, "one station, set by the residual latency"),
]

TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "HISTORY", "TECHNOLOGY"}
SKIPPED_SECTIONS = {"NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "SCANCHAINS",
                    "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SLOTS", "COMPONENTMASKSHIFT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
INDEX = re.compile(r"^(.*)\[(\d+)\]$")


class CheckError(Exception):
    pass


# LEF

def read_lef(path, cells, layers, vias):
    """Collect routing layers, via names and the class, size and pin centres of every macro."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    block = None
    pin = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()

        if block is None:
            if key == "LAYER" and len(words) >= 2:
                block = ("LAYER", words[1])
            elif key == "VIA" and len(words) >= 2:
                block = ("VIA", words[1])
                vias.add(words[1])
            elif key == "MACRO" and len(words) >= 2:
                block = ("MACRO", words[1])
                cells[words[1]] = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
            elif key in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY") and len(words) >= 2:
                block = ("SKIP", words[1])
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "BEGINEXT"):
                block = ("SKIP", "EXT" if key == "BEGINEXT" else words[0])
            continue

        kind, name = block
        if key in ("END", "ENDEXT") and (key == "ENDEXT" or (len(words) >= 2 and words[1] == name)) \
                and pin is None:
            block = None
            continue

        if kind == "LAYER" and key == "TYPE" and words[1].upper() == "ROUTING":
            layers.append(name)

        elif kind == "MACRO":
            cell = cells[name]
            if pin is None:
                if key == "CLASS":
                    cell["class"] = " ".join(word.upper() for word in words[1:] if word != ";")
                elif key == "SIZE":
                    if len(words) < 4 or words[2].upper() != "BY":
                        raise CheckError(f"{path}:{number}: SIZE not read: {raw.strip()}")
                    cell["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    cell["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "boxes": []}
            elif key == "END" and len(words) >= 2 and words[1] == pin["name"]:
                boxes = pin.pop("boxes")
                if boxes:
                    pin["center"] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                     (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                cell["pins"][pin["name"]] = pin
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif key == "USE":
                pin["use"] = words[1].upper()
            elif key in ("RECT", "POLYGON"):
                values = [word for word in words[1:] if word != ";"]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                try:
                    numbers = [float(value) for value in values]
                except ValueError:
                    raise CheckError(f"{path}:{number}: {key} not read: {raw.strip()}")
                if len(numbers) < 4 or len(numbers) % 2:
                    raise CheckError(f"{path}:{number}: {key} not read: {raw.strip()}")
                xs, ys = numbers[0::2], numbers[1::2]
                pin["boxes"].append((min(xs), min(ys), max(xs), max(ys)))
    if block is not None:
        raise CheckError(f"{path}: {block[0]} {block[1]} has no END")


def cell_kind(cell):
    """Sort a cell into repeater, diode, register, latch, macro, pad or logic by its class and pins."""
    pins = cell["pins"]
    signal = [pin for pin in pins.values() if pin["use"] not in ("POWER", "GROUND")]
    inputs = [pin for pin in signal if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signal if pin["direction"] == "OUTPUT"]
    category = cell["class"].split()[0] if cell["class"] else ""
    if category == "BLOCK":
        return "macro"
    if category == "PAD":
        return "pad"
    if category != "CORE":
        return "other"
    if len(inputs) == 1 and len(outputs) == 1:
        return "repeater"
    if inputs and not outputs:
        return "diode"
    if "D" in pins and "CLK" in pins:
        return "register"
    if "D" in pins and ("GATE" in pins or "GATE_N" in pins):
        return "latch"
    return "logic"


# DEF

def def_statements(path):
    """Yield (line number, words) for each statement of a DEF file."""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    words = []
    start = None
    with handle:
        for number, raw in enumerate(handle, 1):
            tokens = raw.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if not words and tokens[0] == "END":
                yield number, tokens
                continue
            for token in tokens:
                if start is None:
                    start = number
                if token == ";":
                    yield start, words
                    words = []
                    start = None
                elif token.endswith(";") and not token.startswith('"'):
                    words.append(token[:-1])
                    yield start, words
                    words = []
                    start = None
                else:
                    words.append(token)
    if words:
        raise CheckError(f"{path}:{start}: statement has no closing semicolon")


def read_group(words, index, count, where):
    """Read '( v1 .. vn )' at words[index] with count values; return the values and the next index."""
    if index >= len(words) or words[index] != "(":
        raise CheckError(f"{where}: '(' expected")
    end = index + 1
    while end < len(words) and words[end] != ")":
        end += 1
    values = words[index + 1:end]
    if end == len(words) or len(values) not in count:
        raise CheckError(f"{where}: group not read: {' '.join(words[index:end + 1])}")
    return values, end + 1


def read_wiring(words, index, net, where, layers, vias):
    """Add the wire length per layer of one ROUTED, FIXED or COVER wiring to the net."""
    layer = None
    last = None
    while index < len(words) and words[index] != "+":
        word = words[index]
        if word == "NEW":
            layer = None
            index += 1
        elif layer is None:
            if word not in layers:
                raise CheckError(f"{where}: net {net['name']} is routed on unknown layer {word}")
            layer = word
            last = None
            index += 1
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            _, index = read_group(words, index + 1, (4,), where)
        elif word == "VIRTUAL":
            values, index = read_group(words, index + 1, (2,), where)
            last = (int(values[0]), int(values[1]))
        elif word == "(":
            values, index = read_group(words, index, (2, 3), where)
            if last is None:
                if "*" in values[:2]:
                    raise CheckError(f"{where}: net {net['name']} starts a wire with '*'")
                last = (int(values[0]), int(values[1]))
            else:
                point = (last[0] if values[0] == "*" else int(values[0]),
                         last[1] if values[1] == "*" else int(values[1]))
                net["layers"][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        elif word in vias:
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
            # The layer after a via is not tracked, so a wire that goes on from one cannot be measured.
            if index < len(words) and words[index] == "(":
                raise CheckError(f"{where}: net {net['name']} continues after via {word}, which is not read")
        else:
            raise CheckError(f"{where}: net {net['name']}: '{word}' is neither a via nor a wiring keyword")
    return index


def read_def(path, layers, lef_vias):
    design = {"units": None, "components": {}, "pins": {}, "nets": {}, "routed": False}
    vias = set(lef_vias)
    section = None
    seen = set()
    for number, words in def_statements(path):
        where = f"{path}:{number}"
        key = words[0]

        if section is None:
            if words == ["END", "DESIGN"]:
                seen.add("END DESIGN")
                break
            if key in TOP_STATEMENTS:
                if key == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                        raise CheckError(f"{where}: UNITS not read")
                    design["units"] = int(words[3])
                continue
            if key in SKIPPED_SECTIONS or key in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                section = key
                seen.add(key)
                continue
            raise CheckError(f"{where}: statement not read: {' '.join(words[:6])}")

        if key == "END":
            if words != ["END", section]:
                raise CheckError(f"{where}: END {section} expected, found {' '.join(words)}")
            section = None
            continue
        if section in SKIPPED_SECTIONS:
            continue
        if key != "-" or len(words) < 2:
            raise CheckError(f"{where}: {section} entry not read: {' '.join(words[:6])}")

        if section == "VIAS":
            vias.add(words[1])

        elif section == "COMPONENTS":
            name = words[1]
            place = None
            for index in range(3, len(words)):
                if words[index - 1] != "+":
                    continue
                if words[index] in ("PLACED", "FIXED", "FIRM", "COVER"):
                    values, after = read_group(words, index + 1, (2,), where)
                    if after >= len(words) or words[after] not in ORIENTATIONS:
                        raise CheckError(f"{where}: orientation of {name} not read")
                    place = (int(values[0]), int(values[1]), words[after])
                elif words[index] == "UNPLACED":
                    raise CheckError(f"{where}: {name} is not placed")
            if len(words) < 3 or place is None:
                raise CheckError(f"{where}: component {name} has no placement")
            design["components"][name] = (words[2], *place)

        elif section == "PINS":
            direction = None
            place = None
            for index in range(2, len(words)):
                if words[index] == "DIRECTION":
                    direction = words[index + 1]
                elif words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+" and place is None:
                    values, _ = read_group(words, index + 1, (2,), where)
                    place = (int(values[0]), int(values[1]))
            design["pins"][words[1]] = (direction, place)

        elif section == "NETS":
            net = {"name": words[1], "pins": [], "use": "SIGNAL", "layers": collections.Counter()}
            index = 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    values, index = read_group(words, index, (2,), where)
                    net["pins"].append(tuple(values))
                elif word == "+" and index + 1 < len(words):
                    option = words[index + 1]
                    if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        design["routed"] = True
                        index = read_wiring(words, index + 2, net, where, layers, vias)
                    elif option == "USE":
                        net["use"] = words[index + 2]
                        index += 3
                    elif option in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "FREQUENCY",
                                    "ORIGINAL", "XTALK"):
                        index += 3
                    else:
                        raise CheckError(f"{where}: option {option} of net {net['name']} not read")
                else:
                    raise CheckError(f"{where}: '{word}' in net {net['name']} not read")
            design["nets"][net["name"]] = net

    for required in ("COMPONENTS", "NETS", "END DESIGN"):
        if required not in seen:
            raise CheckError(f"{path}: no {required} section")
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS statement")
    return design


# NETLIST

def transform(orient, x, y, width, height):
    """Move a point of a cell drawn at R0 into the orientation of its instance, lower left corner at 0."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, design, cells, lef_dir, layers, vias):
        self.units = design["units"]
        self.components = design["components"]
        self.nets = design["nets"]
        self.top_pins = design["pins"]
        self.cells = cells
        self.kinds = {}
        for name, (master, _, _, _) in self.components.items():
            if master not in cells and lef_dir and os.path.isfile(f"{lef_dir}/{master}.lef"):
                read_lef(f"{lef_dir}/{master}.lef", cells, [], vias)
            if master not in cells:
                raise CheckError(f"master {master} of {name} is in no LEF")
            if master not in self.kinds:
                self.kinds[master] = cell_kind(cells[master])
        self.net_of = {}
        self.driver = {}
        for net in self.nets.values():
            drivers = []
            for inst, pin in net["pins"]:
                if inst != "PIN" and inst not in self.components:
                    raise CheckError(f"net {net['name']} connects {inst}, which is not a component")
                self.net_of[(inst, pin)] = net["name"]
                if self.direction(inst, pin) == "OUTPUT":
                    drivers.append((inst, pin))
            if len(drivers) > 1:
                raise CheckError(f"net {net['name']} has {len(drivers)} drivers")
            if drivers:
                self.driver[net["name"]] = drivers[0]
        self.positions = {}

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        return self.kinds[self.components[inst][0]]

    def pin(self, inst, pin):
        master = self.components[inst][0]
        try:
            return self.cells[master]["pins"][pin]
        except KeyError:
            raise CheckError(f"pin {pin} of {inst} is not in the LEF of {master}")

    def direction(self, inst, pin):
        if inst == "PIN":
            if pin not in self.top_pins:
                raise CheckError(f"port {pin} is not in the PINS section")
            return "OUTPUT" if self.top_pins[pin][0] == "INPUT" else "INPUT"
        return self.pin(inst, pin)["direction"]

    def signal_pins(self, inst, direction):
        master = self.cells[self.components[inst][0]]
        return [name for name, pin in master["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def position(self, inst, pin):
        """Pin centre in um."""
        key = (inst, pin)
        if key in self.positions:
            return self.positions[key]
        if inst == "PIN":
            place = self.top_pins[pin][1]
            if place is None:
                raise CheckError(f"port {pin} is not placed")
            point = (place[0] / self.units, place[1] / self.units)
        else:
            master, x, y, orient = self.components[inst]
            cell = self.cells[master]
            shape = self.pin(inst, pin)
            if "center" not in shape or cell["size"] is None:
                raise CheckError(f"pin {pin} of {master} has no shape, or the cell has no size")
            dx, dy = transform(orient, shape["center"][0] + cell["origin"][0],
                               shape["center"][1] + cell["origin"][1], *cell["size"])
            point = (x / self.units + dx, y / self.units + dy)
        self.positions[key] = point
        return point

    def wire(self, name):
        return self.nets[name]["layers"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def array_of(bank):
    return re.sub(r"\[\d+\]", "", bank)


def register_bank(inst):
    """Bank and bit of a register from its instance name, which is the RTL name up to any '$' suffix."""
    name = plain(inst).split("$")[0]
    match = INDEX.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def launch_bank(netlist, inst, pin, net):
    """Bank and bit that a driver pin launches, with a bit of None when the driver launches no bus bit."""
    kind = netlist.kind(inst)
    if kind == "register":
        return register_bank(inst)
    if kind == "macro":
        match = INDEX.match(pin)
        if match:
            return f"{plain(inst)}/{match.group(1)}", int(match.group(2))
    if kind == "port":
        match = INDEX.match(plain(pin))
        if match:
            return match.group(1), int(match.group(2))
    if kind == "pad":
        match = re.match(r"^(.*)_(\d+)$", plain(inst))
        if match:
            return match.group(1), int(match.group(2))
    match = INDEX.match(plain(net))
    if match and kind != "repeater":
        return match.group(1), int(match.group(2))
    return None, None


# BUS TRACE

class Hop:
    """A driver pin and the pins that it reaches through buffers and inverters."""

    def __init__(self, netlist, inst, pin):
        self.launch = (inst, pin)
        self.nets = []
        self.repeaters = []
        self.terminals = []
        start = netlist.net_of.get((inst, pin))
        stack = [start] if start else []
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen or netlist.nets[name]["use"] in ("CLOCK", "POWER", "GROUND"):
                continue
            seen.add(name)
            self.nets.append(name)
            for sink in netlist.nets[name]["pins"]:
                if sink == netlist.driver.get(name):
                    continue
                sink_inst, sink_pin = sink
                kind = netlist.kind(sink_inst)

                # The scan chain and its lockup latches are no part of any bus, and antenna diodes carry nothing on.
                if sink_pin in SCAN_PINS or kind in ("latch", "diode") or SCAN_EXIT.search(plain(sink_inst)):
                    continue
                if kind == "repeater":
                    self.repeaters.append(sink_inst)
                    for output in netlist.signal_pins(sink_inst, "OUTPUT"):
                        if (sink_inst, output) in netlist.net_of:
                            stack.append(netlist.net_of[(sink_inst, output)])
                    continue
                self.terminals.append(sink)
        origin = netlist.position(inst, pin)
        self.reach = {sink: distance(origin, netlist.position(*sink)) for sink in self.terminals}
        self.span = max(self.reach.values(), default=0.0)
        self.end = max(self.reach, key=self.reach.get) if self.reach else None


class Route:
    def __init__(self):
        self.length = 0.0           # launch to farthest pin, added over stations
        self.stretch = (0.0, None, None)   # longest stretch between stations, with its launch and far pin
        self.depth = 0              # most stations on the way to any pin
        self.hops = set()           # hops of the bit and of its stations
        self.paths = set()          # hops through logic to the farthest pin of each stretch
        self.far = set()            # launch and far pin of every stretch over the limit
        self.station_banks = set()


def farthest(extremes, origin):
    """Farthest pin from origin, with the hops to it, from the extremes of x + y and x - y over the pins."""
    offsets = (-(origin[0] + origin[1]), origin[0] + origin[1], -(origin[0] - origin[1]), origin[0] - origin[1])
    found = [(value + offset, sink, hops) for (value, sink, hops), offset in zip(extremes, offsets) if sink]
    return max(found, key=lambda item: item[0], default=(0.0, None, ()))


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.hops = {}
        self.cones = {}
        self.routes = {}
        self.children = collections.defaultdict(set)
        self.station_insts = set()

    def hop(self, inst, pin):
        key = (inst, pin)
        if key not in self.hops:
            self.hops[key] = Hop(self.netlist, inst, pin)
        return self.hops[key]

    def cone(self, inst, pin, depth):
        """Extremes of x + y, -(x + y), x - y and y - x over the pins that a driver pin reaches through
        repeaters and up to depth cells of logic, each with its pin and the hops to it."""
        key = (inst, pin, depth)
        if key in self.cones:
            return self.cones[key]
        netlist = self.netlist
        hop = self.hop(inst, pin)
        extremes = [(-math.inf, None, ())] * 4
        for sink in hop.terminals:
            x, y = netlist.position(*sink)
            for index, value in enumerate((x + y, -x - y, x - y, y - x)):
                if value > extremes[index][0]:
                    extremes[index] = (value, sink, (hop,))
            if netlist.kind(sink[0]) == "logic" and depth > 0:
                for output in netlist.signal_pins(sink[0], "OUTPUT"):
                    for index, (value, far, hops) in enumerate(self.cone(sink[0], output, depth - 1)):
                        if value > extremes[index][0]:
                            extremes[index] = (value, far, (hop,) + hops)
        self.cones[key] = extremes
        return extremes

    def route(self, inst, pins, bank, active=frozenset()):
        """Routes of one bit from its launch. A register of another bank that the launch reaches through
        repeaters alone is a station, and the bit goes on from its outputs. A register reached through logic
        is where the bit ends."""
        netlist = self.netlist
        result = Route()
        for pin in pins:
            hop = self.hop(inst, pin)
            result.hops.add(hop.launch)
            span, far, hops = farthest(self.cone(inst, pin, STEERING_DEPTH), netlist.position(inst, pin))
            result.paths.update(step.launch for step in hops)
            if span > result.stretch[0]:
                result.stretch = (span, (inst, pin), far)
            if span > LIMIT_UM:
                result.far.add(((inst, pin), far))
            result.length = max(result.length, span)
            for (sink, sink_pin), reach in hop.reach.items():
                if sink_pin != "D" or netlist.kind(sink) != "register" or sink in active or sink == inst:
                    continue
                station = register_bank(sink)[0]
                if array_of(station) == array_of(bank) or len(active) >= STATION_DEPTH:
                    continue
                self.station_insts.add(sink)
                self.children[bank].add(station)
                if sink not in self.routes:
                    self.routes[sink] = self.route(sink, netlist.signal_pins(sink, "OUTPUT"), station,
                                                   active | {inst})
                rest = self.routes[sink]
                result.hops |= rest.hops
                result.paths |= rest.paths
                result.far |= rest.far
                result.station_banks |= {station} | rest.station_banks
                result.stretch = max(result.stretch, rest.stretch, key=lambda item: item[0])
                result.depth = max(result.depth, 1 + rest.depth)
                result.length = max(result.length, reach + rest.length)
        return result


def find_banks(netlist):
    """Launch pin of every bit of every bank of two or more bits."""
    launches = collections.defaultdict(dict)
    for name, net in netlist.nets.items():
        if net["use"] in ("CLOCK", "POWER", "GROUND") or name not in netlist.driver:
            continue
        inst, pin = netlist.driver[name]
        bank, bit = launch_bank(netlist, inst, pin, name)
        if bit is not None:
            launches[bank].setdefault(bit, (inst, pin))
    return {bank: bits for bank, bits in launches.items() if len(bits) >= 2}


def upstream_banks(netlist, banks, inst, depth, seen=None):
    """Banks that feed a logic cell within depth further cells of logic."""
    seen = set() if seen is None else seen
    found = set()
    for pin in netlist.signal_pins(inst, "INPUT"):
        net = netlist.net_of.get((inst, pin))
        source = netlist.driver.get(net) if net else None
        while source and source[0] != "PIN" and netlist.kind(source[0]) == "repeater":
            before = netlist.net_of.get((source[0], netlist.signal_pins(source[0], "INPUT")[0]))
            source = netlist.driver.get(before) if before else None
        if source is None or source in seen:
            continue
        seen.add(source)
        bank, bit = launch_bank(netlist, source[0], source[1], netlist.net_of[source])
        if bit is not None and bank in banks:
            found.add(bank)
        elif source[0] != "PIN" and netlist.kind(source[0]) == "logic" and depth > 0:
            found |= upstream_banks(netlist, banks, source[0], depth - 1, seen)
    return found


# BUSES

def pin_name(sink):
    inst, pin = sink
    return pin if inst == "PIN" else f"{inst}/{pin}"


def summarize(netlist, tracer, name, bit_routes, rule=None):
    routes = list(bit_routes.values())
    own = set().union(*(route.hops for route in routes))
    wired = own.union(*(route.paths for route in routes))
    layers = collections.Counter()
    for net in {net for key in wired for net in tracer.hops[key].nets}:
        layers.update(netlist.wire(net))

    def bit_wire(route):
        return sum(sum(netlist.wire(net).values())
                   for net in {net for key in route.hops | route.paths for net in tracer.hops[key].nets})

    def bit_repeaters(route):
        return len({inst for key in route.hops | route.paths for inst in tracer.hops[key].repeaters})

    span, launch, far = max((route.stretch for route in routes), key=lambda item: item[0])
    return {
        "name": name,
        "width": len(routes),
        "length": max(route.length for route in routes),
        "stretch": span,
        "depths": sorted({route.depth for route in routes}),
        "stations": sorted(set().union(*(route.station_banks for route in routes))),
        "layers": layers,
        "wire_per_bit": max(bit_wire(route) for route in routes) / netlist.units,
        "repeaters": len({inst for key in wired for inst in tracer.hops[key].repeaters}),
        "repeaters_per_bit": max(bit_repeaters(route) for route in routes),
        "pins": sorted({pin_name(sink) for key in own for sink in tracer.hops[key].terminals}),
        "far_launches": sorted({pin_name(launch) for route in routes for launch, _ in route.far}),
        "far_pins": sorted({pin_name(sink) for route in routes for _, sink in route.far}),
        "stretch_from": plain(pin_name(launch)) if launch else "nothing",
        "stretch_to": plain(pin_name(far)) if far else "nothing",
        "rule": rule,
    }


def find_buses(netlist):
    banks = find_banks(netlist)
    tracer = Tracer(netlist)
    routes = {}
    for bank in sorted(banks):
        routes[bank] = {bit: tracer.route(inst, [pin], bank) for bit, (inst, pin) in sorted(banks[bank].items())}

    # A bank reached only as stations of another bank belongs to that bank's bus. Banks that reach one another
    # in a ring keep the first of them.
    kept = {bank for bank, bits in banks.items() if any(inst not in tracer.station_insts for inst, _ in bits.values())}
    reached = set(kept)
    queue = sorted(kept)
    while True:
        while queue:
            for child in sorted(tracer.children[queue.pop()]):
                if child not in reached:
                    reached.add(child)
                    queue.append(child)
        orphans = sorted(bank for bank in banks if bank not in reached)
        if not orphans:
            break
        kept.add(orphans[0])
        reached.add(orphans[0])
        queue.append(orphans[0])

    buses = []
    for bank in sorted(kept):
        rule = next(((count, reason) for pattern, count, reason in STATION_RULES if pattern.match(bank)), None)
        bus = summarize(netlist, tracer, bank, routes[bank], rule)
        if bus["length"] > LIMIT_UM or rule:
            buses.append(bus)

    # Long nets launched from logic are grouped by the banks that feed them.
    groups = collections.defaultdict(dict)
    others = []
    for name in sorted(netlist.driver):
        inst, pin = netlist.driver[name]
        if netlist.nets[name]["use"] in ("CLOCK", "POWER", "GROUND") or inst == "PIN" \
                or netlist.kind(inst) in ("repeater", "latch") or (inst, pin) in tracer.hops:
            continue
        hop = tracer.hop(inst, pin)
        if hop.span <= LIMIT_UM:
            continue
        feeders = upstream_banks(netlist, banks, inst, UPSTREAM_DEPTH) if netlist.kind(inst) == "logic" else set()
        if feeders:
            group = groups[tuple(sorted(feeders))]
            group[len(group)] = hop
        else:
            others.append(hop)
    for feeders, hops in sorted(groups.items()):
        if len(hops) < 2:
            others.extend(hops.values())
            continue
        bit_routes = {}
        for bit, hop in hops.items():
            route = Route()
            route.length = hop.span
            route.stretch = (hop.span, hop.launch, hop.end)
            route.hops = {hop.launch}
            route.far = {(hop.launch, sink) for sink, reach in hop.reach.items() if reach > LIMIT_UM}
            bit_routes[bit] = route
        names = list(feeders[:3]) + ([f"{len(feeders) - 3} more"] if len(feeders) > 3 else [])
        buses.append(summarize(netlist, tracer, "logic after " + ", ".join(names), bit_routes))

    buses.sort(key=lambda bus: -bus["length"])
    for number, bus in enumerate(buses, 1):
        bus["id"] = f"bus{number}"
    return buses, sorted(others, key=lambda hop: -hop.span)


def pin_list(buses):
    """Pins for the slack step: every pin that the bus reaches through repeaters, and the launch and far pins of
    its stretches over the limit."""
    body = ""
    for bus in buses:
        if not bus["pins"]:
            raise CheckError(f"{bus['name']} reaches no pin")
        body += f"{bus['id']} all {' '.join(bus['pins'])}\n"
        if bus["far_pins"]:
            body += f"{bus['id']} from {' '.join(bus['far_launches'])}\n"
            body += f"{bus['id']} far {' '.join(bus['far_pins'])}\n"
    return hashlib.md5(body.encode()).hexdigest(), body


# TIMING

def read_slack(path, digest, def_path, buses):
    """Worst slack per bus from the OpenROAD run, which must have been made for this very layout and bus list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read slack file {path}: {error.strerror}")
    if not lines or lines[0] != f"digest {digest}":
        raise CheckError(f"{path} was not written for this bus list, so the slack step must run again")
    if lines[-1] != "end":
        raise CheckError(f"{path} stops before its end line")
    period = None
    layout = None
    parasitics = None
    timing = collections.defaultdict(dict)
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        try:
            if words[:1] == ["period"] and len(words) == 2 and period is None:
                period = float(words[1])
            elif words[:1] == ["layout"] and len(words) == 2 and layout is None:
                layout = words[1]
            elif words[:1] == ["parasitics"] and len(words) == 3 and parasitics is None:
                parasitics = words[1:]
            elif len(words) == 8 and words[1] in ("setup", "hold", "far") and words[1] not in timing[words[0]]:
                bus, check, slack, start_clock, end_clock, budget, start, end = words
                timing[bus][check] = {
                    "slack": None if slack == "none" else float(slack),
                    "clocks": (start_clock, end_clock),
                    "budget": None if budget == "-" else float(budget),
                    "path": (start, end),
                }
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: line not read: {line}")
    if period is None or parasitics is None:
        raise CheckError(f"{path}: no period or parasitics line")
    if layout != os.path.realpath(def_path):
        raise CheckError(f"{path} was timed on {layout}, not on {os.path.realpath(def_path)}")
    for bus in buses:
        expected = {"setup", "hold"} | ({"far"} if bus["far_pins"] else set())
        if set(timing[bus["id"]]) != expected:
            raise CheckError(f"{path}: {bus['id']} ({bus['name']}) has lines for {sorted(timing[bus['id']])}, "
                             f"not {sorted(expected)}")
        bus["timing"] = timing[bus["id"]]
    return period, parasitics


# VERDICT

def judge(bus, period):
    """Reasons why a bus fails the plan."""
    failures = []
    timing = bus.get("timing")
    if bus["rule"]:
        count, reason = bus["rule"]
        if bus["depths"] != [count]:
            failures.append(f"has {'/'.join(map(str, bus['depths']))} stations per bit where the plan asks for "
                            f"{count} ({reason})")

    # A stretch over 1 mm that is crossed within one cycle of the fastest clock needs a station once its routed
    # setup slack goes negative. A slower clock or a multicycle path gives the wire more time, which the budget of
    # the worst setup path shows. Without timing every such stretch fails, since nothing shows that it fits.
    if bus["length"] > LIMIT_UM and bus["stretch"] > LIMIT_UM:
        far = timing.get("far") if timing else None
        if timing and far is None:
            raise CheckError(f"{bus['name']} runs {bus['stretch'] / 1000:.3f} mm but has no timed stretch")
        budget = far["budget"] if far else None
        if far and far["slack"] is None:
            bus["note"] = f"no timed path crosses the stretch of {bus['stretch'] / 1000:.3f} mm"
        elif far is None:
            failures.append(f"runs {bus['stretch'] / 1000:.3f} mm without a station")
        elif budget is None or budget <= period * SINGLE_CYCLE:
            if far["slack"] < 0:
                failures.append(f"runs {bus['stretch'] / 1000:.3f} mm without a station and misses setup by "
                                f"{-far['slack']:.3f} ns")
            else:
                bus["note"] = (f"the stretch of {bus['stretch'] / 1000:.3f} mm is crossed in one cycle with "
                               f"{far['slack']:.3f} ns to spare")
        else:
            start, end = far["clocks"]
            bus["note"] = f"the stretch of {bus['stretch'] / 1000:.3f} mm has {budget:.1f} ns from {start} to {end}"
    if timing:
        for check, label in (("setup", "setup slack at the slow corner"), ("hold", "hold slack at the fast corner")):
            slack = timing[check]["slack"]
            if slack is not None and slack < 0:
                failures.append(f"{label} is {slack:.3f} ns")
    return failures


# REPORT

def build_name(path, build_dir):
    """A build file as the record names it: relative to the build folder, with no machine path."""
    if not build_dir:
        return path
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(build_dir))
    if relative.startswith(".."):
        raise CheckError(f"{path} lies outside the build folder {build_dir}")
    return relative


def write_report(path, def_path, routed, layers, buses, others, parasitics, build_dir=None):
    def_path = build_name(def_path, build_dir)
    parasitics = [build_name(name, build_dir) for name in parasitics] if parasitics else parasitics
    lines = ["Bus plan", "========", "", "Generated by ``signoff/own/bus_plan.py`` (``make bus-plan``).", ""]
    if build_dir:
        lines += ["Build files are named relative to the build folder.", ""]
    lines += [
        f"Layout ``{def_path}``, {'routed' if routed else 'placed, without routing'}, "
        + (f"timed with ``{parasitics[0]}`` and ``{parasitics[1]}``." if parasitics else "not timed."),
        "",
        "A bus is a bank of two or more bits of one name: a register bank, a macro pin bank, a pad bank or nets "
        "named alike. A bit runs from its launch pin through buffers, inverters and up to three cells of logic to "
        "the pins that it reaches. A register of another bank that it reaches through buffers and inverters alone "
        "is a station, and the bit goes on from there. The length is the Manhattan distance from the launch pin to "
        "the farthest pin reached, added over the stations, for the worst bit. A stretch is the part between two "
        "stations. Nets over 1 mm that start in logic beyond that reach are grouped by the banks that feed them. "
        "Stations per bit lists the counts found among the bits. Repeaters are the buffers and inverters on the "
        "nets of the bus, with the most for one bit in brackets, and the wire per bit covers the nets of the bit "
        "and of its stations and the nets to its farthest pins. Slack is that of the worst path through the pins "
        "that the bus reaches through buffers and inverters.",
        "",
        ".. list-table:: Buses over 1 mm",
        "   :header-rows: 1",
        "",
    ]
    header = ["Bus", "Width", "Length (mm)", "Longest stretch (mm)", "Stations per bit", "Layers (% of wire)",
              "Repeaters (most per bit)", "Wire per bit (mm)", "Setup, slow (ns)", "Hold, fast (ns)", "Result"]
    rows = [header]
    for bus in buses:
        total = sum(bus["layers"].values())
        share = ", ".join(f"{layer} {round(100 * bus['layers'][layer] / total)}" for layer in layers
                          if total and bus["layers"][layer] / total >= 0.005) if routed else "not routed"
        stations = "/".join(map(str, bus["depths"]))
        if bus["stations"]:
            stations += " (" + ", ".join(f"``{station}``" for station in bus["stations"]) + ")"
        timing = bus.get("timing")

        def slack(check):
            if not timing:
                return "not timed"
            value = timing[check]["slack"]
            return "no path" if value is None else f"{value:.3f}"

        result = "fails" if bus["failures"] else "passes"
        if bus["length"] <= LIMIT_UM:
            result += ", under 1 mm"
        rows.append([
            f"``{bus['name']}``", bus["width"], f"{bus['length'] / 1000:.3f}", f"{bus['stretch'] / 1000:.3f}",
            stations, share, f"{bus['repeaters']} ({bus['repeaters_per_bit']})",
            f"{bus['wire_per_bit'] / 1000:.2f}" if routed else "not routed", slack("setup"), slack("hold"), result,
        ])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines.append("")

    failing = [bus for bus in buses if bus["failures"]]
    noted = [bus for bus in buses if bus.get("note")]
    if failing or noted:
        lines += ["Findings", "--------", ""]
        for bus in failing + noted:
            reasons = "; ".join(bus["failures"]) if bus["failures"] else "passes, as " + bus["note"]
            text = f"- ``{bus['name']}`` {reasons}. Its longest stretch runs from ``{bus['stretch_from']}`` to " \
                   f"``{bus['stretch_to']}``."
            far = bus.get("timing", {}).get("far")
            if far and far["slack"] is not None:
                text += f" The worst path across it runs from ``{far['path'][0]}`` to ``{far['path'][1]}`` " \
                        f"({far['clocks'][0]} to {far['clocks'][1]}) with {far['slack']:.3f} ns of slack."
            lines.append(text)
        lines.append("")

    lines += ["Other nets over 1 mm", "--------------------", ""]
    if others:
        lines += ["These nets belong to no bus (single control bits, resets, ties and test signals). They are "
                  "listed and not judged.", "",
                  ".. list-table::", "   :header-rows: 1", "", "   * - Driver", "     - Pins reached",
                  "     - Length (mm)"]
        for hop in others:
            lines += [f"   * - ``{plain('/'.join(hop.launch))}``", f"     - {len(hop.terminals)}",
                      f"     - {hop.span / 1000:.2f}"]
    else:
        lines.append("None.")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Bus plan of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--lef-dir", help="folder of <master>.lef files for masters that no --lef holds")
    parser.add_argument("--pins", help="write the pins of every listed bus for the slack step, then stop")
    parser.add_argument("--slack", help="slack file written by bus_slack.tcl")
    parser.add_argument("--no-timing", action="store_true", help="report without slack, on a placed DEF")
    parser.add_argument("--out", help="reStructuredText report")
    parser.add_argument("--build-dir", help="name build files relative to this folder in the report")
    args = parser.parse_args()

    try:
        cells, layers, vias = {}, [], set()
        for path in args.lef:
            read_lef(path, cells, layers, vias)
        if not layers:
            raise CheckError("no routing layers in the LEF files")
        design = read_def(args.def_path, layers, vias)
        netlist = Netlist(design, cells, args.lef_dir, layers, vias)
        buses, others = find_buses(netlist)
        digest, body = pin_list(buses)

        if args.pins:
            with open(args.pins, "w") as handle:
                handle.write(f"digest {digest}\n{body}")
            print(f"bus plan: pins of the listed buses ({len(buses)}) in {args.pins}")
            return 0

        if not args.out:
            raise CheckError("--out or --pins is needed")
        period = parasitics = None
        if args.no_timing:
            if args.slack:
                raise CheckError("--slack and --no-timing exclude each other")
        else:
            if not design["routed"]:
                raise CheckError(f"{args.def_path} has no routed wiring; a placed DEF needs --no-timing")
            if not args.slack:
                raise CheckError("--slack is needed unless --no-timing is given")
            period, parasitics = read_slack(args.slack, digest, args.def_path, buses)
        for bus in buses:
            bus["failures"] = judge(bus, period)
        write_report(args.out, args.def_path, design["routed"], layers, buses, others, parasitics, args.build_dir)
    except CheckError as error:
        print(f"bus plan: cannot run: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("bus plan: cannot run: the check stopped on an error", file=sys.stderr)
        return 2

    failing = [bus for bus in buses if bus["failures"]]
    for bus in failing:
        print(f"bus plan: {bus['name']} {'; '.join(bus['failures'])}")
    print(f"bus plan: {len(failing)} of {len(buses)} listed buses fail{'' if period else ', not timed'}, "
          f"report in {args.out}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
