#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

# DESIGN
CORE_PREFIX = "u_core."
SPARE_PREFIX = "spare_"
SRAM_COUNT = 12
PAD_NAME = re.compile(r"u_pad_[nsew]_(\w+)$")

# Register groups by unit instance. A later group is drawn over an earlier one.
UNIT_GROUPS = [
    ("canceller and FEQ", "#4e79a7", r"u_xtalk_feq"),
    ("update lane", "#f28e2b", r"u_lms_lane"),
    ("MAC lanes", "#59a14f", r"u_mac_lane\d+"),
    ("FFT engine", "#e15759", r"u_fft_engine"),
    ("residual", "#b07aa1", r"u_residual"),
    ("echo history", "#9c755f", r"u_tx_history\d+"),
    ("host port", "#17becf", r"u_host_port"),
    ("ring port and registers", "#bcbd22", r"u_ring_port|u_regs"),
    ("mapper, demapper and bit tables", "#ff6fb0", r"u_mapper|u_demapper|u_bit_table\d+|u_bit_ram\d+"),
    ("converter port", "#6a3d9a", r"u_conv_port"),
    ("symbol buffer logic", "#f1c40f", r"u_(rx|tx)_buf\d+(_port)?"),
    ("tap memory read registers", "#00695c", r"u_tap_ram\d+"),
    ("memory self-test", "#d62728", r"u_memtest(_\w+)?|u_\w+_collar"),
    ("clocks and resets", "#000000", r"u_clock_reset"),
]
OTHER_UNITS = ("other units", "#7f7f7f")

# Pad functions by signal name, first match wins
PAD_ROLES = [
    (r"adc_", "converter inputs"),
    (r"dac_", "DAC outputs"),
    (r"conv_clk$", "conv_clk"),
    (r"host_\w*data|hclk$", "host port"),
    (r"host_", "host handshake"),
    (r"ring_|rck$", "ring"),
    (r"clk$", "clock"),
    (r"rst", "reset"),
    (r"scan_|test_", "test"),
]

# COLOURS
BACKGROUND = (255, 255, 255)
OTHER_CELL = (222, 222, 222)
SRAM_FILL = "#eef0f4"
SPARE_FILL = "#d01010"
NOTCH_FILL = "#fdf3dc"
PAD_FILL = {"signal": "#5b7fa6", "supply": "#3a3a3a", "spacer": "#d6d6d6"}
BOND_FILL = "#d9bd72"
TEXT = "#1a1a1a"

# PICTURE
WIDTH = 800
HEIGHT = 800
DIE_SIDE = 600
MARGIN_X = (WIDTH - DIE_SIDE) // 2
DIE_TOP = 74
FONT = "DejaVu-Sans"
BOLD = "DejaVu-Sans-Bold"
CHAR_WIDTH = 0.6  # mean glyph width of DejaVu Sans in em
MAX_BYTES = 300 * 1024


class PictureError(Exception):
    pass


def fail(message):
    raise PictureError(message)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF
def read_lef(path, masters, sites):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    kind = name = None
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if kind is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name = words
                entry = {"class": "", "size": None}
            elif kind and words == ["END", name]:
                if entry["size"] is None:
                    fail(f"{path}:{number}: {name} has no size")
                (masters if kind == "MACRO" else sites)[name] = entry
                kind = name = None
            elif kind and words[0] == "CLASS" and not entry["class"]:
                entry["class"] = " ".join(words[1:]).rstrip(" ;")
            elif kind and words[0] == "SIZE":
                match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    fail(f"{path}:{number}: cannot read the size of {name}")
                entry["size"] = (float(match.group(1)), float(match.group(2)))


# DEF
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ [^;]*)?) ;$")
PLACEMENT = re.compile(r"\+ (FIXED|PLACED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;$")
BLOCKAGE_RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    design = {"name": None, "dbu": None, "die": None, "rows": [], "components": [], "blockages": []}
    declared = {}
    section = None
    statement = ""
    ended = False

    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            where = f"{path}:{number}"

            # HEADER
            if section is None:
                words = text.split()
                if words[0] in ("COMPONENTS", "BLOCKAGES", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    if len(words) != 3 or not words[1].isdigit():
                        fail(f"{where}: cannot read the {words[0]} count")
                    section = words[0]
                    declared[section] = [int(words[1]), 0]
                elif words[0] == "DESIGN" and len(words) == 3:
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        fail(f"{where}: cannot read the units")
                    design["dbu"] = int(match.group(1))
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) < 4 or len(values) % 2:
                        fail(f"{where}: cannot read the die area")
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "ROW":
                    match = ROW.match(text)
                    if not match:
                        fail(f"{where}: cannot read the row '{text[:80]}'")
                    site, x, y, columns, lines, step_x, step_y = match.groups()
                    design["rows"].append((site, int(x), int(y), int(columns or 1), int(lines or 1),
                                           int(step_x or 0), int(step_y or 0)))
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue

            if text == f"END {section}":
                if statement:
                    fail(f"{where}: the last statement of {section} has no closing semicolon")
                count, found = declared[section]
                if section in ("COMPONENTS", "BLOCKAGES") and found != count:
                    fail(f"{where}: {found} entries in {section}, the header declares {count}")
                section = None
                continue
            if section not in ("COMPONENTS", "BLOCKAGES"):
                continue

            # COMPONENTS AND BLOCKAGES
            # A statement may run over several lines, and ends at its semicolon.
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            if not statement.startswith("- "):
                fail(f"{where}: cannot read the {section} statement '{statement[:80]}'")
            declared[section][1] += 1
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if not match:
                    fail(f"{where}: cannot read the component '{statement[:80]}'")
                name, master, attributes = match.groups()
                placement = PLACEMENT.search(attributes)
                if placement:
                    x, y, orient = int(placement.group(2)), int(placement.group(3)), placement.group(4)
                    design["components"].append((name.replace("\\", ""), master, x, y, orient))
                elif re.search(r"\+ (FIXED|PLACED|COVER|FIRM)\b", attributes):
                    fail(f"{where}: cannot read the placement of {name}")
            elif statement.startswith("- PLACEMENT"):
                for rect in BLOCKAGE_RECT.findall(statement):
                    x0, y0, x1, y1 = (int(value) for value in rect)
                    design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            statement = ""

    if section is not None:
        fail(f"{path}: ends inside {section}")
    if not ended:
        fail(f"{path}: ends before END DESIGN")
    for key, what in (("dbu", "units"), ("die", "die area")):
        if design[key] is None:
            fail(f"{path}: has no {what}")
    if "COMPONENTS" not in declared:
        fail(f"{path}: has no COMPONENTS section")
    return design


# GEOMETRY
def footprint(component, masters, dbu):
    name, master, x, y, orient = component
    if master not in masters:
        fail(f"master {master} of {name} is in none of the LEFs")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def core_outline(design, sites):
    if not design["rows"]:
        fail("the layout has no rows, so the core cannot be drawn")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            fail(f"site {site} of the rows is in none of the LEFs")
        width, height = (round(value * design["dbu"]) for value in sites[site]["size"])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    # The notch is the largest placement blockage that shares a corner with the core.
    corners = [(core[0], core[1]), (core[2], core[1]), (core[2], core[3]), (core[0], core[3])]
    notches = []
    for box in design["blockages"]:
        shared = [index for index, (x, y) in enumerate(corners) if x in (box[0], box[2]) and y in (box[1], box[3])]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        if shared and inside and box[2] - box[0] < core[2] - core[0] and box[3] - box[1] < core[3] - core[1]:
            notches.append(((box[2] - box[0]) * (box[3] - box[1]), shared[0], box))
    if not notches:
        fail("no placement blockage sits in a corner of the core, so the notch cannot be drawn")
    _, corner, notch = max(notches)

    # Core box corners counterclockwise, with the notch corner replaced by the three corners of the cut.
    outline = []
    for index, (x, y) in enumerate(corners):
        if index != corner:
            outline.append((x, y))
            continue
        inner_x = notch[2] if x == notch[0] else notch[0]
        inner_y = notch[3] if y == notch[1] else notch[1]
        cut = [(x, inner_y), (inner_x, inner_y), (inner_x, y)]
        outline += cut if index % 2 == 0 else cut[::-1]
    return core, notch, outline


def side_of(die, box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


# LAYOUT OBJECTS
def collect(design, masters):
    dbu = design["dbu"]
    unit_patterns = [re.compile(pattern) for _, _, pattern in UNIT_GROUPS]
    objects = {"srams": [], "pads": [], "bonds": [], "cells": [], "registers": {}, "other_units": set(), "spares": {}}

    for component in design["components"]:
        name, master = component[:2]
        box = footprint(component, masters, dbu)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            label = name[len(CORE_PREFIX):] if name.startswith(CORE_PREFIX) else name
            objects["srams"].append((label.split(".")[-2] if "." in label else label, master, box))
        elif kind.startswith("PAD"):
            if kind == "PAD POWER":
                role = "supply"
            elif kind.startswith("PAD SPACER"):
                role = "spacer"
            else:
                role = "signal"
            objects["pads"].append((name, role, box))
        elif kind.startswith("COVER"):
            objects["bonds"].append(box)
        elif kind.startswith("CORE") and name.startswith(SPARE_PREFIX):
            group = name[len(SPARE_PREFIX):].split("_")[0]
            objects["spares"].setdefault(group, []).append(box)
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            unit = None
            if name.startswith(CORE_PREFIX) and "." in name[len(CORE_PREFIX):]:
                unit = name[len(CORE_PREFIX):].split(".")[0]
            if unit is None:
                objects["cells"].append(box)
                continue
            for index, pattern in enumerate(unit_patterns):
                if pattern.fullmatch(unit):
                    break
            else:
                index = len(UNIT_GROUPS)
                objects["other_units"].add(unit)
            objects["registers"].setdefault(index, []).append(box)

    if len(objects["srams"]) != SRAM_COUNT:
        fail(f"the layout has {len(objects['srams'])} SRAM macros, expected {SRAM_COUNT}")
    return objects


def pad_sides(objects, die):
    sides = {side: [] for side in ("west", "south", "east", "north")}
    for name, role, box in objects["pads"]:
        if role != "signal":
            continue
        side = side_of(die, box)
        along = box[1] if side in ("west", "east") else box[0]
        match = PAD_NAME.match(name)
        sides[side].append((along, match.group(1) if match else name))
    return {side: [signal for _, signal in sorted(pads)] for side, pads in sides.items()}


def bus_names(signals):
    buses = []
    for signal in signals:
        match = re.fullmatch(r"(\w+?)_(\d+)", signal)
        stem, bit = (match.group(1), int(match.group(2))) if match else (signal, None)
        if buses and buses[-1][0] == stem and bit is not None and buses[-1][1]:
            buses[-1][1].append(bit)
        else:
            buses.append((stem, [bit] if bit is not None else []))
    names = []
    for stem, bits in buses:
        if len(bits) > 1 and sorted(bits) == list(range(min(bits), max(bits) + 1)):
            names.append(f"{stem}[{max(bits)}:{min(bits)}]")
        elif bits:
            names += [f"{stem}_{bit}" for bit in bits]
        else:
            names.append(stem)
    return names


def pad_roles(signals):
    roles = []
    for signal in signals:
        role = next((role for pattern, role in PAD_ROLES if re.match(pattern, signal)), signal)
        if role not in roles:
            roles.append(role)
    # The valid strobe that travels with the host data belongs to the port and is not named apart.
    if "host port" in roles and "host handshake" in roles:
        roles.remove("host handshake")
    if len(roles) > 1:
        return ", ".join(roles[:-1]) + " and " + roles[-1]
    return roles[0] if roles else "no signal pads"


# RASTER
class Raster:
    def __init__(self, die):
        self.pixels = bytearray(BACKGROUND * (WIDTH * HEIGHT))
        self.die = die
        self.scale = DIE_SIDE / max(die[2] - die[0], die[3] - die[1])

    def x(self, value):
        return MARGIN_X + (value - self.die[0]) * self.scale

    def y(self, value):
        return DIE_TOP + (self.die[3] - value) * self.scale

    def fill(self, box, colour, least=1):
        left, right = int(self.x(box[0])), int(self.x(box[2]))
        top, bottom = int(self.y(box[3])), int(self.y(box[1]))
        left, right = max(left, 0), min(max(right, left + least), WIDTH)
        top, bottom = max(top, 0), min(max(bottom, top + least), HEIGHT)
        row = bytes(colour) * (right - left)
        for line in range(top, bottom):
            start = (line * WIDTH + left) * 3
            self.pixels[start:start + len(row)] = row

    def write_png(self, path):
        lines = b"".join(b"\0" + bytes(self.pixels[line * WIDTH * 3:(line + 1) * WIDTH * 3]) for line in range(HEIGHT))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(lines, 9))
                         + chunk(b"IEND", b""))


def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


# DRAWING
class Drawing:
    def __init__(self, raster):
        self.raster = raster
        self.lines = []

    def style(self, font=FONT, size=11, fill=TEXT, anchor="start"):
        self.lines += [f"font '{font}'", f"font-size {size}", f"fill '{fill}'", "stroke none",
                       f"text-anchor {anchor}"]

    def text(self, x, y, words):
        quoted = words.replace("\\", "\\\\").replace('"', '\\"')
        self.lines.append(f'text {x:.1f},{y:.1f} "{quoted}"')

    def rectangle(self, x0, y0, x1, y1, fill="none", stroke="none", width=1.0, dashes=None):
        self.lines += ["push graphic-context", f"fill '{fill}'", f"stroke '{stroke}'", f"stroke-width {width}"]
        if dashes:
            self.lines.append(f"stroke-dasharray {dashes}")
        self.lines += [f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context"]

    def box(self, box, **style):
        raster = self.raster
        self.rectangle(raster.x(box[0]), raster.y(box[3]), raster.x(box[2]), raster.y(box[1]), **style)

    def polygon(self, points, stroke, width):
        corners = " ".join(f"{self.raster.x(x):.1f},{self.raster.y(y):.1f}" for x, y in points)
        self.lines += ["push graphic-context", "fill none", f"stroke '{stroke}'", f"stroke-width {width}",
                       f"polygon {corners}", "pop graphic-context"]


def wrap(words, width, size):
    limit = max(int(width / (size * CHAR_WIDTH)), 8)
    lines = [""]
    for word in words:
        candidate = f"{lines[-1]} {word}".strip()
        if len(candidate) > limit and lines[-1]:
            lines.append(word)
        else:
            lines[-1] = candidate
    return lines


def draw(design, objects, core, notch, outline, png_path):
    die = design["die"]
    dbu = design["dbu"]
    raster = Raster(die)

    # Cells and registers
    for box in objects["cells"]:
        raster.fill(box, OTHER_CELL)
    for index in sorted(objects["registers"]):
        colour = rgb(UNIT_GROUPS[index][1] if index < len(UNIT_GROUPS) else OTHER_UNITS[1])
        for box in objects["registers"][index]:
            raster.fill(box, colour, least=2)
    raster.write_png(png_path)

    drawing = Drawing(raster)
    left, top = raster.x(die[0]), raster.y(die[3])
    right, bottom = raster.x(die[2]), raster.y(die[1])
    drawing.rectangle(left, top, right, bottom, stroke="#000000", width=1.2)

    # Pad ring
    for _, role, box in objects["pads"]:
        drawing.box(box, fill=PAD_FILL[role], stroke="#ffffff" if role != "spacer" else "none", width=0.5)
    for box in objects["bonds"]:
        drawing.box(box, fill=BOND_FILL)

    # Core and notch
    drawing.box(notch, fill=NOTCH_FILL, stroke="#b07a10", width=1.0, dashes="5 3")
    drawing.polygon(outline, "#000000", 1.6)
    notch_x = (raster.x(notch[0]) + raster.x(notch[2])) / 2
    notch_y = (raster.y(notch[1]) + raster.y(notch[3])) / 2
    drawing.style(BOLD, 12, "#7a4f00", "middle")
    drawing.text(notch_x, notch_y - 22, "notch")
    drawing.style(FONT, 11, "#7a4f00", "middle")
    for offset, words in ((-4, "kept free for the"), (10, "next revision's"), (24, "converter front end")):
        drawing.text(notch_x, notch_y + offset, words)
    width_um = (notch[2] - notch[0]) / dbu
    height_um = (notch[3] - notch[1]) / dbu
    drawing.style(FONT, 10, "#7a4f00", "middle")
    drawing.text(notch_x, notch_y + 44, f"{width_um:.2f} x {height_um:.2f} um")

    # SRAMs
    for label, master, box in sorted(objects["srams"]):
        drawing.box(box, fill=SRAM_FILL, stroke="#303030", width=1.0)
        centre_x = (raster.x(box[0]) + raster.x(box[2])) / 2
        centre_y = (raster.y(box[1]) + raster.y(box[3])) / 2
        height = raster.y(box[1]) - raster.y(box[3])
        size = re.search(r"_(\d)P_(\d+)x(\d+)_", master)
        drawing.style(BOLD, 11, TEXT, "middle")
        if size and height >= 30:
            drawing.text(centre_x, centre_y - 1, label)
            ports, words, bits = size.groups()
            drawing.style(FONT, 10, "#505050", "middle")
            drawing.text(centre_x, centre_y + 11, f"{words} x {bits}, {'dual' if ports == '2' else 'single'} port")
        else:
            drawing.text(centre_x, centre_y + 4, label)

    # Spare groups
    for boxes in objects["spares"].values():
        centre_x = (raster.x(min(box[0] for box in boxes)) + raster.x(max(box[2] for box in boxes))) / 2
        centre_y = (raster.y(min(box[1] for box in boxes)) + raster.y(max(box[3] for box in boxes))) / 2
        drawing.rectangle(centre_x - 4, centre_y - 4, centre_x + 4, centre_y + 4, fill=SPARE_FILL,
                          stroke="#ffffff", width=0.8)

    # Title
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    drawing.style(BOLD, 14, TEXT)
    drawing.text(10, 20, f"{design['name'] or 'layout'} floorplan")
    drawing.style(FONT, 10, "#404040", "end")
    drawing.text(WIDTH - 10, 20, f"die {(die[2] - die[0]) / dbu:g} x {(die[3] - die[1]) / dbu:g} um, "
                                 f"core {core_width:.2f} x {core_height:.2f} um")

    # Side labels
    sides = pad_sides(objects, die)
    for side in ("north", "south"):
        names = bus_names(sides[side])
        lines = wrap([name + "," for name in names[:-1]] + names[-1:], DIE_SIDE, 10)
        if side == "north":
            heading_y = top - 12 - 12 * len(lines)
            body_y = top - 6 - 12 * (len(lines) - 1)
        else:
            heading_y = bottom + 16
            body_y = bottom + 29
        drawing.style(BOLD, 11, TEXT, "middle")
        drawing.text((left + right) / 2, heading_y, f"{side.capitalize()}: {pad_roles(sides[side])}")
        drawing.style(FONT, 10, "#404040", "middle")
        for offset, line in enumerate(lines):
            drawing.text((left + right) / 2, body_y + 12 * offset, line)
    for side, x in (("west", 8), ("east", right + 8)):
        roles = wrap(pad_roles(sides[side]).split(), MARGIN_X - 14, 11)
        names = [line for name in bus_names(sides[side]) for line in wrap([name], MARGIN_X - 14, 10)]
        y = (top + bottom) / 2 - 7 * (len(roles) + len(names) + 1)
        drawing.style(BOLD, 11, TEXT)
        drawing.text(x, y, side.capitalize())
        for line in roles:
            y += 14
            drawing.text(x, y, line)
        drawing.style(FONT, 10, "#404040")
        y += 4
        for line in names:
            y += 13
            drawing.text(x, y, line)

    # Scale bar
    bar = 500 * dbu * raster.scale
    drawing.rectangle(10, bottom + 22, 10 + bar, bottom + 26, fill="#000000")
    drawing.style(FONT, 10, TEXT)
    drawing.text(10, bottom + 17, "500 um")

    # Legend
    entries = []
    for index in sorted(objects["registers"], key=lambda index: -len(objects["registers"][index])):
        name, colour = UNIT_GROUPS[index][:2] if index < len(UNIT_GROUPS) else OTHER_UNITS
        if index == len(UNIT_GROUPS):
            name = f"{name} ({', '.join(sorted(objects['other_units'], key=natural_key))})"
        entries.append((name, colour, len(objects["registers"][index])))
    if objects["spares"]:
        entries.append((f"spare cell group ({len(objects['spares'])} groups)", SPARE_FILL, None))
    entries += [("other cells", "#%02x%02x%02x" % OTHER_CELL, None), ("SRAM", SRAM_FILL, None),
                ("core outline", "none", None), ("signal pad, supply pad, bond pad", PAD_FILL["signal"], None)]
    columns = 3
    rows = -(-len(entries) // columns)
    legend_top = HEIGHT - 14 * rows - 6
    for position, (name, colour, count) in enumerate(entries):
        x = 10 + (position // rows) * (WIDTH - 20) / columns
        y = legend_top + (position % rows) * 14
        if colour == "none":
            drawing.rectangle(x + 1, y + 1, x + 15, y + 9, stroke="#000000", width=1.6)
        elif name.startswith("signal pad"):
            for offset, fill in enumerate((PAD_FILL["signal"], PAD_FILL["supply"], BOND_FILL)):
                drawing.rectangle(x + 6 * offset, y, x + 6 * offset + 5, y + 10, fill=fill)
        else:
            drawing.rectangle(x, y, x + 16, y + 10, fill=colour, stroke="#606060", width=0.5)
        drawing.style(FONT, 10, TEXT)
        drawing.text(x + 22, y + 9, name if count is None else f"{name} ({count} cells)")
    return drawing.lines


# IMAGE
def render(base_png, commands, out_path):
    if shutil.which("magick") is None:
        fail("ImageMagick (magick) is not installed")
    environment = dict(os.environ, MAGICK_THREAD_LIMIT="4")
    partial = out_path + ".part.png"
    command = ["magick", base_png, "-draw", "\n".join(commands), "-strip", "-define", "png:compression-level=9",
               partial]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not os.path.isfile(partial) or os.path.getsize(partial) == 0:
        if os.path.exists(partial):
            os.remove(partial)
        fail(f"magick ended with {result.returncode}: {result.stderr.strip()[:400]}")
    if os.path.getsize(partial) > MAX_BYTES:
        size = os.path.getsize(partial)
        os.remove(partial)
        fail(f"the picture has {size // 1024} kB, more than the {MAX_BYTES // 1024} kB allowed")
    os.replace(partial, out_path)


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of <master>.lef files for the SRAM macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        masters, sites = {}, {}
        for path in arguments.lef:
            read_lef(path, masters, sites)
        if not os.path.isdir(arguments.lef_dir):
            fail(f"{arguments.lef_dir} does not exist")
        design = read_def(arguments.def_file)
        for master in sorted({component[1] for component in design["components"]} - set(masters)):
            if os.path.isfile(f"{arguments.lef_dir}/{master}.lef"):
                read_lef(f"{arguments.lef_dir}/{master}.lef", masters, sites)

        objects = collect(design, masters)
        core, notch, outline = core_outline(design, sites)
        if objects["other_units"]:
            print(f"floorplan picture: units without a group: {', '.join(sorted(objects['other_units']))}",
                  file=sys.stderr)
        with tempfile.TemporaryDirectory() as scratch:
            base_png = os.path.join(scratch, "cells.png")
            commands = draw(design, objects, core, notch, outline, base_png)
            render(base_png, commands, arguments.out)
    except (PictureError, OSError) as problem:
        print(f"floorplan picture: {problem}", file=sys.stderr)
        return 1
    registers = sum(len(boxes) for boxes in objects["registers"].values())
    print(f"floorplan picture: {len(objects['srams'])} SRAMs, {len(objects['pads'])} pad cells, "
          f"{registers} unit cells, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
