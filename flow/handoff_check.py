#!/usr/bin/env python3
import argparse
import array
import math
import os
import re
import struct
import sys

CORNERS = ("slow", "typ", "fast")
FLAT_CORNERS = ("slow", "fast")

# Masters that carry no logic. The netlist may leave them out, and every other instance must be in it.
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$|sg13g2_Filler\d+$|sg13g2_Corner$")

# The kit's seal ring layers (EdgeSeal.drawing and EdgeSeal.boundary).
SEAL_DRAWING = (39, 0)
SEAL_BOUNDARY = (39, 4)

# An arc read from the Liberty table at the slews and load of the flat path may differ from the flat figure
# by 15 ps and 0.2% of the figure. The first part covers the interpolation between the index points of the
# model's tables, which stays under 8 ps on the steep falling setup and hold tables, and the second the bend of
# the pad delay between the load points around 10 pF. Timed on the typical SPEF instead of the slow one, the
# slow arcs differ by 40 to 360 ps.
ARC_TOLERANCE_NS = 0.015
ARC_TOLERANCE_SHARE = 0.002


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF
def transform_rect(rect, orient, origin):
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {
            "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
        }[orient]
        corners.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def def_statements(lines, path, section):
    statement = []
    for number, line in lines:
        text = line.strip()
        if text.startswith(f"END {section}"):
            if statement:
                raise Unreadable(f"{path}:{number}: statement before END {section} has no closing semicolon")
            return
        if not text:
            continue
        statement.append(text)
        if text.endswith(";"):
            yield number, " ".join(statement)
            statement = []
    raise Unreadable(f"{path}: section {section} has no END")


def read_pin(statement, path, number):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"{path}:{number}: cannot read pin statement")
    pin = {"name": unescape(tokens[1]), "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("DIRECTION", "USE", "NET"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = [token for token in tokens[index:index + 8] if token not in "()"]
            if tokens[index] != "(" or len(values) != 4:
                raise Unreadable(f"{path}:{number}: pin {pin['name']}: cannot read the LAYER shape")
            ports[-1]["shapes"].append((layer, tuple(int(value) for value in values)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise Unreadable(f"{path}:{number}: pin {pin['name']}: cannot read the placement")
            ports[-1]["place"] = ((int(tokens[index + 1]), int(tokens[index + 2])), tokens[index + 4])
            index += 5
        elif keyword in ("POLYGON", "VIA"):
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: {keyword} shapes are not read")
        else:
            while index < len(tokens) - 1 and tokens[index] != "+":
                index += 1
    for port in ports:
        if port["shapes"] and not port["place"]:
            raise Unreadable(f"{path}:{number}: pin {pin['name']} has a port without a placement")
        for layer, rect in port["shapes"]:
            pin["shapes"].append((layer, transform_rect(rect, port["place"][1], port["place"][0])))
    return pin


def read_def(path):
    layout = {"design": None, "dbu": None, "die": None, "pins": {}, "components": {}, "nets": set(),
              "routed": set()}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise Unreadable(f"{path}:{number}: the die is not a rectangle")
                layout["die"] = (min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3]))
            elif words[0] == "PINS":
                for statement_line, statement in def_statements(lines, path, "PINS"):
                    pin = read_pin(statement, path, statement_line)
                    layout["pins"][pin["name"]] = pin
            elif words[0] == "COMPONENTS":
                for statement_line, statement in def_statements(lines, path, "COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+)", statement)
                    if not match:
                        raise Unreadable(f"{path}:{statement_line}: cannot read component")
                    layout["components"][unescape(match.group(1))] = match.group(2)
            elif words[0] == "NETS":
                for statement_line, statement in def_statements(lines, path, "NETS"):
                    match = re.match(r"- (\S+)", statement)
                    if not match:
                        raise Unreadable(f"{path}:{statement_line}: cannot read net")
                    name = unescape(match.group(1))
                    layout["nets"].add(name)
                    use = re.search(r"\+ USE (\w+)", statement)
                    wired = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement)
                    if wired and not (use and use.group(1) in ("POWER", "GROUND")):
                        layout["routed"].add(name)
    for key in ("design", "dbu", "die"):
        if layout[key] is None:
            raise Unreadable(f"{path}: no {key.upper()} statement")
    if not (layout["pins"] and layout["components"] and layout["nets"]):
        raise Unreadable(f"{path}: lacks its PINS, COMPONENTS or NETS section")
    return layout


# LEF
def read_lef(path, dbu):
    macros = {}
    macro = pin = port = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "size": None, "pins": {}}
                    macros[words[1]] = macro
                continue
            if pin is None:
                if keyword == "SIZE":
                    macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif keyword == "OBS":
                    pin = {"name": None}
                elif keyword == "END" and words[1:] == [macro["name"]]:
                    macro = None
                continue
            if pin["name"] is None:
                if keyword == "END":
                    pin = None
                continue
            if port is not None:
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None or len(words) != 5:
                        raise Unreadable(f"{path}:{number}: cannot read the pin shape")
                    port.append((layer, tuple(round(float(word) * dbu) for word in words[1:])))
                elif keyword == "END":
                    pin["shapes"].extend(port)
                    port = None
                elif keyword != "CLASS":
                    raise Unreadable(f"{path}:{number}: {keyword} in a pin port is not read")
            elif keyword == "PORT":
                port = []
                layer = None
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
            elif keyword == "END" and words[1:] == [pin["name"]]:
                pin = None
    if macro is not None or pin is not None:
        raise Unreadable(f"{path}: ends inside a macro")
    return macros


def check_lef(lef_path, layout, top):
    problems = []
    macros = read_lef(lef_path, layout["dbu"])
    if top not in macros:
        raise Unreadable(f"{lef_path}: no macro {top}")
    macro = macros[top]
    x0, y0, x1, y1 = layout["die"]
    if macro["size"] != (x1 - x0, y1 - y0):
        problems.append(f"the LEF size {macro['size']} differs from the die {(x1 - x0, y1 - y0)}")
    for name in sorted(set(layout["pins"]) - set(macro["pins"])):
        problems.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(macro["pins"]) - set(layout["pins"])):
        problems.append(f"pin {name} of the LEF is not in the DEF")
    shape_count = 0
    for name in sorted(set(layout["pins"]) & set(macro["pins"])):
        def_pin = layout["pins"][name]
        lef_pin = macro["pins"][name]
        if (lef_pin["direction"] or "").split()[0:1] != [def_pin["direction"]]:
            problems.append(f"pin {name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            problems.append(f"pin {name} has USE {lef_pin['use']} in the LEF and {def_pin['use']} in the DEF")
        if not lef_pin["shapes"]:
            problems.append(f"pin {name} has no shape in the LEF")
        for layer, (a0, b0, a1, b1) in lef_pin["shapes"]:
            shape_count += 1
            rect = (a0 + x0, b0 + y0, a1 + x0, b1 + y0)
            if not any(layer == def_layer and def_rect[0] <= rect[0] and def_rect[1] <= rect[1]
                       and rect[2] <= def_rect[2] and rect[3] <= def_rect[3]
                       for def_layer, def_rect in def_pin["shapes"]):
                problems.append(f"pin {name}: LEF shape {layer} {rect} is not on a DEF shape of the pin")
    summary = (f"{top} {macro['size'][0] / layout['dbu']:g} x {macro['size'][1] / layout['dbu']:g} um, "
               f"{len(macro['pins'])} pins, {shape_count} shapes on the DEF pins")
    return summary, problems


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    position = 0
    tokens = []
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Unreadable(f"{path}: cannot read near line {line}")
            return tokens
        position = match.end()
        quoted, punctuation, word = match.groups()
        tokens.append(("string", quoted[1:-1]) if quoted else ("punct", punctuation) if punctuation else ("word", word))


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != ("punct", value):
            found = tokens[position][1] if position < len(tokens) else "the end"
            raise Unreadable(f"{path}: expected '{value}' but found '{found}'")
        position += 1

    def statement(parent):
        nonlocal position
        kind, name = tokens[position]
        if kind != "word":
            raise Unreadable(f"{path}: expected a name but found '{name}'")
        position += 1
        if tokens[position] == ("punct", ":"):
            position += 1
            value = []
            while tokens[position] not in (("punct", ";"), ("punct", "}")):
                value.append(tokens[position][1])
                position += 1
            if tokens[position] == ("punct", ";"):
                position += 1
            parent.attributes[name] = " ".join(value)
            return
        expect("(")
        arguments = []
        while tokens[position] != ("punct", ")"):
            if tokens[position] != ("punct", ","):
                arguments.append(tokens[position][1])
            position += 1
        position += 1
        if tokens[position] == ("punct", "{"):
            position += 1
            group = Group(name, arguments)
            while tokens[position] != ("punct", "}"):
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if tokens[position] == ("punct", ";"):
                position += 1
            parent.attributes[name] = arguments

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: expected one library group")
    return libraries[0]


def liberty_cell(library, top, path):
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {top}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        members = bus.find("pin")
        if not members:
            raise Unreadable(f"bus {bus.arguments[0]} lists no member pins")
        for pin in members:
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes.get("direction")
            pins[pin.arguments[0]] = pin
    return pins


def check_liberty_ports(library, path, layout, top):
    problems = []
    cell = liberty_cell(library, top, path)
    pins = liberty_pins(cell)
    supplies = {pin.arguments[0]: pin.attributes.get("pg_type", "") for pin in cell.find("pg_pin")}
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    for name, def_pin in sorted(layout["pins"].items()):
        if def_pin["use"] in ("POWER", "GROUND"):
            expected = "power" if def_pin["use"] == "POWER" else "ground"
            if name not in supplies:
                problems.append(f"supply {name} of the DEF is not a pg_pin")
            elif not supplies[name].endswith(expected):
                problems.append(f"pg_pin {name} is {supplies[name]}, the DEF has it as {def_pin['use']}")
        elif name not in pins:
            problems.append(f"pin {name} of the DEF is missing")
        elif pins[name].attributes.get("direction") != directions.get(def_pin["direction"]):
            problems.append(f"pin {name} is {pins[name].attributes.get('direction')}, "
                            f"the DEF has it as {def_pin['direction']}")
    for name in sorted(set(pins) | set(supplies)):
        if name not in layout["pins"]:
            problems.append(f"pin {name} is not in the DEF")
    return len(pins), problems


def table_value(group, library, axes, path):
    template_name = group.arguments[0] if group.arguments else "scalar"
    values = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
    if template_name == "scalar":
        return values[0][0]
    templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
    if template_name not in templates:
        raise Unreadable(f"{path}: no template {template_name}")
    template = templates[template_name]
    variables = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if variable not in axes:
            raise Unreadable(f"{path}: table variable {variable} has no flat figure")
        variables.append(([float(value) for value in index[0].split(",")], axes[variable]))
    if "variable_3" in template.attributes:
        raise Unreadable(f"{path}: three-dimensional tables are not read")

    def position(index, value):
        below = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
        if len(index) == 1:
            return 0, 0.0
        return below, (value - index[below]) / (index[below + 1] - index[below])

    if len(variables) == 1:
        index, value = variables[0]
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        below, share = position(index, value)
        return row[below] + share * (row[below + 1] - row[below]) if len(index) > 1 else row[0]
    (rows, row_value), (columns, column_value) = variables
    row, row_share = position(rows, row_value)
    column, column_share = position(columns, column_value)

    def along(line):
        return line[column] + column_share * (line[column + 1] - line[column])

    return along(values[row]) + row_share * (along(values[row + 1]) - along(values[row]))


# FLAT TIMING
REPORT_NOTES = re.compile(r"clock (\S+) \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)"
                          r"|clock source latency|input external delay|output external delay"
                          r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time"
                          r"|data (arrival|required) time|slack \((MET|VIOLATED)\)|time borrowed from endpoint")


def report_numbers(line, columns):
    numbers = {}
    for match in re.finditer(r"-?\d+\.\d+", line):
        column = min(columns, key=lambda item: abs(columns[item] - match.end()))
        numbers[column] = float(match.group(0))
    return numbers


def read_flat_path(lines, path):
    header = next((number for number, line in enumerate(lines) if line.split()[:1] == ["Cap"]), None)
    if header is None:
        raise Unreadable(f"{path}: a path has no table")
    columns = {word: match.end() for match in re.finditer(r"\S+", lines[header]) for word in [match.group(0)]}
    sections = []
    for line in lines[header + 1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        numbers = report_numbers(line, columns)
        description = re.sub(r"^[-\s\d.]*(?:[\^v]\s)?", "", line).strip()
        note = REPORT_NOTES.fullmatch(description)
        if note and note.group(1):
            sections.append({"clock": note.group(1), "edge": numbers.get("Time"), "lines": []})
            continue
        if not sections:
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
        if note:
            sections[-1]["lines"].append({"note": description, **numbers})
        elif re.fullmatch(r"\S+ \((in|out|[\w$]+)\)", description):
            pin, kind = description.rsplit(" ", 1)
            sections[-1]["lines"].append({"pin": pin, "kind": kind.strip("()"), **numbers})
        else:
            raise Unreadable(f"{path}: cannot read '{line.strip()}'")
    sections = [section for section in sections if section["lines"]]
    if len(sections) < 2:
        raise Unreadable(f"{path}: a path has no launch and capture sections")
    return sections[0], sections[-1]


def read_derates(path):
    derates = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if words[:1] != ["set_timing_derate"]:
            continue
        factors = [word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word)]
        options = [word for word in words[1:] if word not in factors]
        if len(factors) != 1 or not set(options) <= {"-early", "-late", "-cell_delay", "-net_delay"}:
            raise Unreadable(f"{path}:{number}: only global derates by side and delay kind are read")
        sides = [word[1:] for word in options if word in ("-early", "-late")] or ["early", "late"]
        kinds = [word[1:] for word in options if word in ("-cell_delay", "-net_delay")] or ["cell_delay", "net_delay"]
        for side in sides:
            for kind in kinds:
                derates[side, kind] = float(factors[0])
    result = {}
    for side in ("early", "late"):
        cell, net = derates.get((side, "cell_delay"), 1.0), derates.get((side, "net_delay"), 1.0)
        if cell != net:
            raise Unreadable(f"{path}: the {side} derate differs between cells and nets")
        result[side] = cell
    return result


def read_flat(path):
    paths = {}
    corner = None
    sdc = None
    current = key = None
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: does not end with its end line")
    for line in lines[:-1]:
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
        elif words[:1] == ["path"]:
            key = tuple(words[1:])
            current = paths[key] = []
        elif words[:1] == ["sdc"] and current is None:
            sdc = words[1]
        elif words[:1] == ["spef"] and current is None:
            continue
        elif current is None:
            raise Unreadable(f"{path}: cannot read '{line}'")
        elif "No paths found" in line:
            raise Unreadable(f"{path}: no path for {' '.join(key)}")
        else:
            current.append(line)
    if sdc is None:
        raise Unreadable(f"{path}: does not name its SDC")
    return corner, read_derates(sdc), {key: read_flat_path(value, path) for key, value in paths.items()}


def pin_line(section, pin, kind):
    found = [line for line in section["lines"] if line.get("pin") == pin and line.get("kind") == kind]
    if not found:
        raise Unreadable(f"no line for {pin} ({kind}) in the path of clock {section['clock']}")
    return found[0]


def note_line(section, note):
    found = [line for line in section["lines"] if line.get("note", "").startswith(note)]
    if not found:
        raise Unreadable(f"no '{note}' line in the path of clock {section['clock']}")
    return found[0]


def clock_port_line(section, clock_ports):
    found = [line for line in section["lines"] if line.get("kind") == "in" and line["pin"] in clock_ports]
    if not found:
        raise Unreadable(f"the path of clock {section['clock']} does not start at a clock port")
    return found[0]


def flat_figures(flat_paths, clock_ports):
    # Each figure leaves out the board driver of the data and clock ports, whose delay the flat report puts
    # on the port line, because the model starts at the ports and takes their slew as an index.
    figures = []
    for (port, clock, delay, transition), (launch, capture) in sorted(flat_paths.items()):
        arrival = note_line(launch, "data arrival time")["Time"]
        is_input = any(line.get("pin") == port and line.get("kind") == "in" for line in launch["lines"])
        if (capture if is_input else launch)["clock"] != clock:
            raise Unreadable(f"the flat path of {port} is not timed against {clock}")
        if is_input:
            port_line = pin_line(launch, port, "in")
            clock_line = clock_port_line(capture, clock_ports)
            clock_pin = [line for line in capture["lines"] if "pin" in line][-1]
            latency = clock_pin["Time"] - clock_line["Time"]
            data = arrival - port_line["Time"]
            if delay == "max":
                check = -note_line(capture, "library setup time")["Delay"]
                figure = data - latency + check
            else:
                check = note_line(capture, "library hold time")["Delay"]
                figure = latency - data + check
            figures.append({"port": port, "clock": clock, "arc": "setup" if delay == "max" else "hold",
                            "delay": delay, "transition": transition, "flat": figure,
                            "axes": {"related_pin_transition": clock_line["Slew"],
                                     "constrained_pin_transition": port_line["Slew"]}})
        else:
            clock_line = clock_port_line(launch, clock_ports)
            pin_line(launch, port, "out")
            load = [line for line in launch["lines"] if "Cap" in line][-1]["Cap"]
            figures.append({"port": port, "clock": clock, "arc": "clock to output", "delay": delay,
                            "transition": transition, "flat": arrival - clock_line["Time"],
                            "axes": {"input_net_transition": clock_line["Slew"],
                                     "total_output_net_capacitance": load}})
        # A generated clock on an output port is the clock to output delay of that port. The capture path of
        # a setup check uses the early latency, and that of a hold check the late one.
        generated = [line for line in capture["lines"] if line.get("kind") == "out"]
        if generated and transition == "rise":
            clock_line = clock_port_line(capture, clock_ports)
            load = [line for line in capture["lines"] if "Cap" in line][-1]["Cap"]
            figures.append({"port": generated[0]["pin"], "clock": clock_line["pin"], "arc": "clock to output",
                            "delay": "min" if delay == "max" else "max", "transition": "rise",
                            "flat": generated[0]["Time"] - clock_line["Time"],
                            "axes": {"input_net_transition": clock_line["Slew"],
                                     "total_output_net_capacitance": load}})
    return figures


def liberty_arc(library, cell, path, figure):
    pins = liberty_pins(cell)
    if figure["port"] not in pins:
        raise Unreadable(f"{path}: no pin {figure['port']}")
    if figure["arc"] == "clock to output":
        wanted = "rising_edge"
        table = "cell_rise" if figure["transition"] == "rise" else "cell_fall"
    else:
        wanted = f"{figure['arc']}_rising"
        table = "rise_constraint" if figure["transition"] == "rise" else "fall_constraint"
    arcs = [timing for timing in pins[figure["port"]].find("timing")
            if timing.attributes.get("related_pin") == figure["clock"]
            and timing.attributes.get("timing_type") == wanted]
    # The model writes the early clock to output delay in a second group that carries an sdf_cond.
    if wanted == "rising_edge" and len(arcs) == 2:
        arcs = [arc for arc in arcs if ("sdf_cond" in arc.attributes) == (figure["delay"] == "min")]
    if len(arcs) != 1:
        return None
    tables = arcs[0].find(table)
    if len(tables) != 1:
        return None
    return table_value(tables[0], library, figure["axes"], path)


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] == "module":
            module = {"ports": {}, "instances": {}}
            modules[words[1].split("(")[0]] = module
        elif module is None:
            raise Unreadable(f"{path}: statement outside a module: '{statement[:60]}'")
        elif words[0] in ("input", "output", "inout"):
            declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)",
                                       statement, re.S)
            if not declaration:
                raise Unreadable(f"{path}: cannot read '{statement[:60]}'")
            for name in declaration.group(4).split(","):
                name = name.strip()
                if declaration.group(2) is None:
                    module["ports"][name] = declaration.group(1)
                    continue
                left, right = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(left, right), max(left, right) + 1):
                    module["ports"][f"{name}[{bit}]"] = declaration.group(1)
        elif words[0] in ("wire", "assign", "supply0", "supply1"):
            continue
        else:
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not instance:
                raise Unreadable(f"{path}: cannot read '{statement[:60]}'")
            module["instances"][instance.group(2).lstrip("\\")] = instance.group(1)
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    return modules[top]


def check_netlist(path, layout, top):
    problems = []
    netlist = read_netlist(path, top)
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_pins) - set(netlist["ports"])):
        problems.append(f"port {name} of the DEF is missing from the netlist")
    for name in sorted(set(netlist["ports"]) - set(signal_pins)):
        problems.append(f"port {name} of the netlist is not in the DEF")
    for name in sorted(set(signal_pins) & set(netlist["ports"])):
        if netlist["ports"][name] != signal_pins[name]["direction"].lower():
            problems.append(f"port {name} is {netlist['ports'][name]} in the netlist, "
                            f"{signal_pins[name]['direction']} in the DEF")
    left_out = {}
    for name, master in layout["components"].items():
        if name not in netlist["instances"]:
            if PHYSICAL_ONLY.match(master):
                left_out[master] = left_out.get(master, 0) + 1
            else:
                problems.append(f"instance {name} ({master}) is missing from the netlist")
        elif netlist["instances"][name] != master:
            problems.append(f"instance {name} is {netlist['instances'][name]} in the netlist, {master} in the DEF")
    for name in sorted(set(netlist["instances"]) - set(layout["components"])):
        problems.append(f"instance {name} of the netlist is not in the DEF")
    if left_out:
        left = ", ".join(f"{count} {master}" for master, count in sorted(left_out.items()))
        summary = f"{len(netlist['instances'])} instances, the DEF's {len(layout['components'])} less {left}"
    else:
        summary = f"{len(netlist['instances'])} instances as in the DEF, physical-only cells kept"
    summary += f", {len(netlist['ports'])} ports"
    return summary, problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else [])


# SPEF
CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3}


def read_spef(path):
    spef = {"design": None, "unit": None, "nets": set(), "total": 0.0, "ends": 0}
    names = {}
    with open(path) as handle:
        in_map = False
        for number, line in enumerate(handle, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                name = words[1]
                spef["nets"].add(unescape(names.get(name, name)))
                spef["total"] += float(words[2])
                in_map = False
            elif keyword == "*END":
                spef["ends"] += 1
            elif keyword == "*NAME_MAP":
                in_map = True
            elif in_map and re.fullmatch(r"\*\d+", keyword):
                if len(words) != 2:
                    raise Unreadable(f"{path}:{number}: cannot read the name map line '{line.strip()}'")
                names[keyword] = words[1]
            elif keyword == "*DESIGN":
                spef["design"] = line.split(None, 1)[1].strip().strip('"')
            elif keyword == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAPACITANCE_UNITS:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                spef["unit"] = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
            elif in_map and keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                in_map = False
    if spef["design"] is None or spef["unit"] is None:
        raise Unreadable(f"{path}: no *DESIGN or *C_UNIT line")
    if not spef["nets"] or spef["ends"] != len(spef["nets"]):
        raise Unreadable(f"{path}: {len(spef['nets'])} D_NET sections but {spef['ends']} *END lines")
    spef["total"] *= spef["unit"]
    return spef


# GDS
def gds_real(data):
    if not any(data):
        return 0.0
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / 2 ** 56
    return sign * mantissa * 16.0 ** exponent


def union(box, other):
    if box is None:
        return other
    if other is None:
        return box
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def place_box(box, reflect, magnification, angle, origins):
    if box is None:
        return None
    cosine, sine = math.cos(math.radians(angle)), math.sin(math.radians(angle))
    placed = None
    for x, y in ((box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])):
        if reflect:
            y = -y
        x, y = x * magnification, y * magnification
        x, y = x * cosine - y * sine, x * sine + y * cosine
        for origin_x, origin_y in origins:
            point = (round(x + origin_x), round(y + origin_y))
            placed = union(placed, point + point)
    return placed


def read_gds(path, watched):
    data = open(path, "rb").read()
    structures = {}
    structure = element = None
    dbu_um = None
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Unreadable(f"{path}: cut short")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise Unreadable(f"{path}: bad record at byte {position}")
        body = data[position + 4:position + length]
        position += length
        if record == 0x03:
            dbu_um = gds_real(body[8:16]) * 1e6
        elif record == 0x06:
            structure = {"box": None, "watched": {}, "references": []}
            structures[body.rstrip(b"\0").decode()] = structure
        elif record in (0x08, 0x09, 0x2D):
            element = {"kind": "shape", "layer": None, "datatype": 0, "width": 0}
        elif record in (0x0A, 0x0B):
            element = {"kind": "reference", "reflect": False, "magnification": 1.0, "angle": 0.0,
                       "colrow": (1, 1)}
        elif record in (0x0C, 0x15):
            element = {"kind": "other"}
        elif element is None:
            if record == 0x04:
                break
            continue
        elif record == 0x0D:
            element["layer"] = struct.unpack(">h", body)[0]
        elif record in (0x0E, 0x2E):
            element["datatype"] = struct.unpack(">h", body)[0]
        elif record == 0x0F:
            element["width"] = abs(struct.unpack(">i", body)[0])
        elif record == 0x12:
            element["name"] = body.rstrip(b"\0").decode()
        elif record == 0x1A:
            element["reflect"] = bool(body[0] & 0x80)
        elif record == 0x1B:
            element["magnification"] = gds_real(body)
        elif record == 0x1C:
            element["angle"] = gds_real(body)
        elif record == 0x13:
            element["colrow"] = struct.unpack(">hh", body)
        elif record == 0x10:
            coordinates = array.array("i", body)
            if sys.byteorder == "little":
                coordinates.byteswap()
            element["xy"] = coordinates
        elif record == 0x11:
            if structure is None:
                raise Unreadable(f"{path}: element outside a structure")
            if element["kind"] == "shape":
                xs, ys = element["xy"][0::2], element["xy"][1::2]
                half = element["width"] // 2
                box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
                structure["box"] = union(structure["box"], box)
                layer = (element["layer"], element["datatype"])
                if layer in watched:
                    structure["watched"][layer] = union(structure["watched"].get(layer), box)
            elif element["kind"] == "reference":
                xy = element["xy"]
                if len(xy) == 2:
                    origins = [(xy[0], xy[1])]
                else:
                    columns, rows = element["colrow"]
                    column_step = ((xy[2] - xy[0]) / columns, (xy[3] - xy[1]) / columns)
                    row_step = ((xy[4] - xy[0]) / rows, (xy[5] - xy[1]) / rows)
                    origins = [(xy[0] + i * column_step[0] + j * row_step[0],
                                xy[1] + i * column_step[1] + j * row_step[1])
                               for i in (0, columns - 1) for j in (0, rows - 1)]
                structure["references"].append((element["name"], element["reflect"], element["magnification"],
                                                element["angle"], origins))
            element = None
    else:
        raise Unreadable(f"{path}: has no ENDLIB record")
    if dbu_um is None:
        raise Unreadable(f"{path}: has no UNITS record")
    return structures, dbu_um


def check_gds(path, layout, top):
    problems = []
    structures, dbu_um = read_gds(path, (SEAL_DRAWING, SEAL_BOUNDARY))
    referenced = {reference[0] for structure in structures.values() for reference in structure["references"]}
    missing = sorted(referenced - set(structures))
    if missing:
        problems.append(f"cells {', '.join(missing[:5])} are placed but not defined")
    tops = sorted(set(structures) - referenced)
    if tops != [top]:
        problems.append(f"the top cells are {', '.join(tops)}, expected {top} alone")
    if top not in structures:
        return f"top cells {', '.join(tops)}", problems

    boxes = {}

    def boxes_of(name, stack=()):
        if name in boxes:
            return boxes[name]
        if name in stack:
            raise Unreadable(f"{path}: cell {name} places itself")
        structure = structures.get(name, {"box": None, "watched": {}, "references": []})
        box, watched = structure["box"], dict(structure["watched"])
        for child, reflect, magnification, angle, origins in structure["references"]:
            child_box, child_watched = boxes_of(child, stack + (name,))
            box = union(box, place_box(child_box, reflect, magnification, angle, origins))
            for layer, layer_box in child_watched.items():
                watched[layer] = union(watched.get(layer),
                                       place_box(layer_box, reflect, magnification, angle, origins))
        boxes[name] = (box, watched)
        return boxes[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10000))
    box, watched = boxes_of(top)
    scale = dbu_um * layout["dbu"]
    die = tuple(round(value * scale) for value in box) if box else None
    if die != layout["die"]:
        problems.append(f"the GDS extent {die} differs from the die {layout['die']} (DEF units)")
    if SEAL_DRAWING not in watched:
        problems.append(f"no seal ring: nothing on layer {SEAL_DRAWING[0]}/{SEAL_DRAWING[1]}")
    boundary = watched.get(SEAL_BOUNDARY)
    if boundary is None or tuple(round(value * scale) for value in boundary) != layout["die"]:
        problems.append(f"the seal ring boundary ({SEAL_BOUNDARY[0]}/{SEAL_BOUNDARY[1]}) is not the die edge")
    summary = (f"top cell {top}, extent {box[2] * dbu_um:g} x {box[3] * dbu_um:g} um, "
               f"seal ring on {SEAL_DRAWING[0]}/{SEAL_DRAWING[1]}") if box else f"top cell {top} is empty"
    return summary, problems


# VIEWS
def view_files(handoff, top, copies):
    files = {"gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v"}
    for corner in CORNERS:
        files[f"lib {corner}"] = f"{top}_{corner}.lib"
        files[f"spef {corner}"] = f"{top}_{corner}.spef"
    for name in copies:
        files[f"copy {name}"] = name
    return {key: os.path.join(handoff, name) for key, name in files.items()}


def check_copies(pairs):
    problems = []
    for copy, source in pairs:
        if open(copy, "rb").read() != open(source, "rb").read():
            problems.append(f"{copy} differs from {source}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--copy", action="append", default=[], metavar="NAME=SOURCE",
                        help="a file of the hand-off folder that must equal its source, such as an SDC")
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=FILE",
                        help="port paths timed flat on the layout, one file per corner")
    parser.add_argument("--mode", action="append", default=[], help="a mode whose flat timing summary must be there")
    parser.add_argument("--no-timing", action="store_true", help="leave out the Liberty arcs against flat timing")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    results = []
    arc_rows = []

    def record(view, summary, problems):
        results.append((view, summary, problems))
        print(f"{view:<10} {'FAIL' if problems else 'pass'}  {summary}")
        for problem in problems:
            print(f"{'':<10}       {problem}")

    try:
        # FILES
        sources = dict(item.split("=", 1) for item in arguments.copy)
        files = view_files(arguments.handoff, arguments.top, sources)
        def_path = os.path.join(arguments.layout, "final.def")
        flat = dict(item.split("=", 1) for item in arguments.flat)
        needed = list(files.values()) + list(sources.values()) + [def_path]
        if not arguments.no_timing:
            if sorted(flat) != sorted(FLAT_CORNERS):
                raise Unreadable(f"flat timing is needed at the {' and '.join(FLAT_CORNERS)} corners")
            needed += list(flat.values())
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise Unreadable("missing " + ", ".join(missing))
        layout = read_def(def_path)
        if layout["design"] != arguments.top:
            raise Unreadable(f"{def_path} holds {layout['design']}, not {arguments.top}")

        # LEF
        record("lef", *check_lef(files["lef"], layout, arguments.top))

        # LIBERTY
        libraries = {corner: read_liberty(files[f"lib {corner}"]) for corner in CORNERS}
        problems = []
        for corner, library in libraries.items():
            count, corner_problems = check_liberty_ports(library, files[f"lib {corner}"], layout, arguments.top)
            problems += [f"{corner}: {problem}" for problem in corner_problems]
        voltages = [float(libraries[corner].attributes.get("nom_voltage", "nan")) for corner in CORNERS]
        if not voltages[0] < voltages[1] < voltages[2]:
            problems.append(f"nominal voltages {voltages} do not rise from slow to fast")
        record("liberty", f"{', '.join(CORNERS)}: {count} ports with the DEF's directions, "
               f"{', '.join(f'{voltage:g}' for voltage in voltages)} V", problems)

        # LIBERTY AGAINST FLAT TIMING
        if not arguments.no_timing:
            problems = []
            clock_ports = {name for name, pin in liberty_pins(liberty_cell(libraries["slow"], arguments.top,
                           files["lib slow"])).items() if pin.attributes.get("clock") == "true"}
            for corner in FLAT_CORNERS:
                flat_corner, derates, flat_paths = read_flat(flat[corner])
                if flat_corner != corner:
                    raise Unreadable(f"{flat[corner]} was timed at the {flat_corner} corner, not {corner}")
                library = libraries[corner]
                cell = liberty_cell(library, arguments.top, files[f"lib {corner}"])
                for figure in flat_figures(flat_paths, clock_ports):
                    model = liberty_arc(library, cell, files[f"lib {corner}"], figure)
                    name = f"{corner} {figure['port']} {figure['arc']} {figure['delay']} {figure['transition']} " \
                           f"from {figure['clock']}"
                    if model is None:
                        problems.append(f"{name}: no arc in the Liberty")
                        continue
                    # The model writes delays without the on-chip variation derates, which the integrating
                    # design applies to them as to any cell. Its checks already carry them.
                    if figure["arc"] == "clock to output":
                        model *= derates["late" if figure["delay"] == "max" else "early"]
                    difference = model - figure["flat"]
                    tolerance = ARC_TOLERANCE_NS + ARC_TOLERANCE_SHARE * abs(figure["flat"])
                    arc_rows.append((corner, figure, model, difference, tolerance))
                    if abs(difference) > tolerance:
                        problems.append(f"{name}: Liberty {model:.4f} ns, flat {figure['flat']:.4f} ns")
            worst = max(arc_rows, key=lambda row: abs(row[3]) / row[4], default=None)
            summary = f"{len(arc_rows)} arcs at {' and '.join(FLAT_CORNERS)}"
            if worst:
                summary += f", worst difference {worst[3] * 1000:+.1f} ps against {worst[4] * 1000:.1f} ps"
            record("arcs", summary, problems)

        # NETLIST
        record("netlist", *check_netlist(files["netlist"], layout, arguments.top))

        # SPEF
        problems = []
        totals = {}
        for corner in CORNERS:
            spef = read_spef(files[f"spef {corner}"])
            totals[corner] = spef["total"]
            if spef["design"] != arguments.top:
                problems.append(f"{corner}: the SPEF names design {spef['design']}")
            missing = sorted(layout["routed"] - spef["nets"])
            stray = sorted(spef["nets"] - layout["nets"])
            if missing:
                problems.append(f"{corner}: {len(missing)} routed nets have no D_NET, first {missing[0]}")
            if stray:
                problems.append(f"{corner}: {len(stray)} D_NET sections name no net of the DEF, first {stray[0]}")
        if not totals["slow"] > totals["typ"] > totals["fast"]:
            problems.append("total capacitance does not fall from slow to fast")
        record("spef", f"{len(layout['routed'])} routed nets, total capacitance "
               f"{', '.join(f'{totals[corner]:.1f}' for corner in CORNERS)} pF", problems)

        # GDS
        record("gds", *check_gds(files["gds"], layout, arguments.top))

        # COPIES
        copies = [(files[f"copy {name}"], source) for name, source in sources.items()]
        timing_dir = os.path.join(arguments.handoff, "timing")
        reports = sorted(os.listdir(timing_dir)) if os.path.isdir(timing_dir) else []
        modes = {name.split("_")[2] for name in reports if name.endswith("_summary.txt")}
        if not arguments.mode:
            raise Unreadable("no mode is given")
        missing_modes = sorted(set(arguments.mode) - modes)
        if missing_modes:
            raise Unreadable(f"{timing_dir} lacks the summary of mode {', '.join(missing_modes)}")
        copies += [(os.path.join(timing_dir, name), os.path.join(arguments.layout, "reports", name))
                   for name in reports]
        record("copies", f"{', '.join(sources)} and {len(reports)} flat timing reports", check_copies(copies))
    except Unreadable as error:
        print(f"handoff check: cannot run: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"handoff check: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    # REPORT
    with open(arguments.report, "w") as report:
        for view, summary, problems in results:
            report.write(f"{view:<10} {'FAIL' if problems else 'pass'}  {summary}\n")
            for problem in problems:
                report.write(f"{'':<17}{problem}\n")
        if arc_rows:
            report.write("\nDelays and checks in ns. The Liberty's clock to output delays carry the SDC's derates.\n\n")
            report.write("corner  port             arc              delay  port  clock     Liberty      flat"
                         "   difference  tolerance\n")
            for corner, figure, model, difference, tolerance in arc_rows:
                report.write(f"{corner:<7} {figure['port']:<16} {figure['arc']:<16} {figure['delay']:<6} "
                             f"{figure['transition']:<5} {figure['clock']:<7} {model:9.4f} {figure['flat']:9.4f} "
                             f"{difference * 1000:9.1f} ps {tolerance * 1000:7.1f} ps\n")
    failed = [view for view, _, problems in results if problems]
    print(f"handoff check: {len(results) - len(failed)} of {len(results)} views pass"
          + (f", {', '.join(failed)} fail" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
