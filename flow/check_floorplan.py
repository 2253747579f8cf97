#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

# LIMITS
UTILIZATION_RANGE = (0.40, 0.60)
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
MACRO_ORIENTATIONS = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MAX_PADS_PER_SIDE = 22

# Sides of the signal pads and supply pairs per side, from the architecture's pad table.
SIDE_OF_PORT = [
    (r"adc_data\[\d+\]|adc_mode", "west"),
    (r"dac_data\[\d+\]|dac_mode|conv_clk", "south"),
    (r"hclk|host_tx_data\[\d+\]|host_tx_valid|host_rx_data\[\d+\]", "east"),
    (r"host_tx_ready|host_rx_valid|host_rx_ready|rck|ring_\w+|clk|rst_n|scan_en|test_mode", "north"),
]
CORE_PAIRS = {"west": 2, "south": 2, "east": 1, "north": 1}
IO_PAIRS = {"west": 1, "south": 1, "east": 1, "north": 1}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "core",
    "sg13g2_IOPadVss": "core",
    "sg13g2_IOPadIOVdd": "io",
    "sg13g2_IOPadIOVss": "io",
}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d")
LOCKUP = "sg13g2_dllrq_1"
SPARE_REACH = 150.0
SPARE_CELL = re.compile(r"spare_(\d+)_\w+")


def read_settings(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"^set (\w+) (\S+)", text, re.M):
        try:
            values[name] = float(value)
        except ValueError:
            values[name] = value
    for name in ("signal_bottom_layer", "signal_top_layer"):
        if name not in values:
            raise SystemExit(f"settings have no {name}")
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "subclass": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
                masters[name]["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and masters[name]["pins"][pin] in ("INPUT", "OUTPUT"):
                masters[name].setdefault("pin_ys", []).append((float(words[2]) + float(words[4])) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "nets": {}, "wires": [], "special": [], "blockages": [], "pins": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), "UNPLACED", 0, 0, "N")

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            placement = re.search(r"-\s+PLACEMENT", entry)
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if box and (layer or placement):
                kind = layer.group(1) if layer else "PLACEMENT"
                design["blockages"].append((kind, tuple(int(v) for v in box.groups())))

    for section_name, target in (("NETS", "wires"), ("SPECIALNETS", "special")):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            continue
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            net = match.group(1)
            connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+")[0])
            design["nets"].setdefault(net, []).extend(connections)
            for layer, points in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)\s+[^(]*((?:\(\s*[-\d*\s]+\)\s*)+)", entry):
                coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", points)
                last = None
                for x, y in coordinates:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        design[target].append((net, layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    last = (x, y)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def outline(design, masters, name):
    master, status, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


# PIN CHANNELS
# Two memories whose signal pins face each other across a gap narrower than the read register clearance of the
# settings form a pin channel, as pin_channels in flow/settings.tcl finds them. Returns the channel boxes.
def pin_channels(design, masters, clearance):
    dbu = design["dbu"]
    memories = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in masters or masters[master]["class"] != "BLOCK" or not masters[master].get("pin_ys"):
            continue
        height = masters[master]["size"][1]
        pins_high = sum(masters[master]["pin_ys"]) / len(masters[master]["pin_ys"]) > height / 2
        if orient in ("S", "FS"):
            pins_high = not pins_high
        memories.append((outline(design, masters, name), pins_high))
    channels = []
    for lower, lower_high in memories:
        for upper, upper_high in memories:
            gap = upper[1] - lower[3]
            x_low, x_high = max(lower[0], upper[0]), min(lower[2], upper[2])
            if lower_high and not upper_high and 0 < gap < clearance * dbu and x_high > x_low:
                channels.append((x_low, lower[3], x_high, upper[1]))
    return channels


# SPARE REACH
# Distances in um from each logic cell to the centre of the nearest spare group, the farthest outside the pin
# channels and the farthest inside them, each as (distance, cell, group).
def spare_reach(design, masters, channels):
    dbu = design["dbu"]
    groups = {}
    logic = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in masters or masters[master]["class"] != "CORE" or status == "UNPLACED":
            continue
        box = outline(design, masters, name)
        match = SPARE_CELL.fullmatch(name)
        if match:
            group = groups.setdefault(match.group(1), list(box))
            group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
        elif masters[master]["subclass"] not in ("SPACER", "WELLTAP", "ANTENNACELL"):
            logic.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    centres = [(group, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in groups.items()]
    outside = (0.0, None, None)
    inside = (0.0, None, None)
    for name, x, y in logic:
        distance, group = min(((math.hypot(x - group_x, y - group_y) / dbu, group) for group, group_x, group_y in centres),
                              default=(math.inf, None))
        in_channel = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in channels)
        if in_channel and distance > inside[0]:
            inside = (distance, name, group)
        elif not in_channel and distance > outside[0]:
            outside = (distance, name, group)
    return len(centres), outside, inside


def spare_text(figure):
    distance, cell, group = figure
    return f"{distance:.1f} um ({cell}, group {group})" if cell else "none"


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed Sourwood-DMT layout")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spare-selftest", action="store_true",
                        help="remove the spare groups near the farthest logic cell and expect the spare rule to fail")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    check = Check()

    # GEOMETRY
    core_x, core_y = settings["core_x"], settings["core_y"]
    core_width = settings["core_sites"] * settings["site_width"]
    core_height = settings["core_rows"] * settings["row_height"]
    notch_width = settings["notch_sites"] * settings["site_width"]
    notch_height = settings["notch_rows"] * settings["row_height"]
    core = tuple(round(v * dbu) for v in (core_x, core_y, core_x + core_width, core_y + core_height))
    notch = tuple(round(v * dbu) for v in (core_x, core_y, core_x + notch_width, core_y + notch_height))
    notch_share = notch_width * notch_height / (core_width * core_height)
    check.expect(abs(notch_width / core_width - 1 / math.sqrt(6)) < 0.005
                 and abs(notch_height / core_height - 1 / math.sqrt(6)) < 0.005,
                 f"notch is {notch_width:.2f} x {notch_height:.2f} um, {100 * notch_share:.2f}% of the core")

    missing = [name for name, entry in design["components"].items() if entry[0] not in masters]
    check.expect(not missing, f"every component has a LEF master ({len(missing)} without)")

    # UTILIZATION OF THE L
    # Filler, decap and tap cells stand in space that logic may still take, so they do not count as cell area.
    cell_area = 0.0
    fill_area = 0.0
    macro_area = 0.0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in masters:
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            macro_area += width * height
        elif masters[master]["class"] == "CORE" and masters[master]["subclass"] in ("SPACER", "WELLTAP"):
            fill_area += width * height
        elif masters[master]["class"] == "CORE":
            cell_area += width * height
    l_area = core_width * core_height - notch_width * notch_height
    utilization = (cell_area + macro_area) / l_area
    check.expect(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"utilization of the L is {100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, "
                 f"macros {macro_area / 1e6:.3f} mm2, L {l_area / 1e6:.3f} mm2, fill left out {fill_area / 1e6:.3f} mm2)")

    # NOTCH KEEP-OUT
    inside = [name for name, entry in design["components"].items()
              if entry[0] in masters and masters[entry[0]]["class"] in ("CORE", "BLOCK")
              and entry[1] != "UNPLACED" and overlaps(outline(design, masters, name), notch)]
    check.expect(not inside, f"no cell in the notch ({len(inside)} found{': ' + inside[0] if inside else ''})")
    wires = [wire for wire in design["wires"] if overlaps(wire[2:], notch) or covers(notch, wire[2:])]
    check.expect(not wires, f"no signal wire in the notch ({len(wires)} found)")
    stripes = [wire for wire in design["special"] if overlaps(wire[2:], notch)]
    check.expect(not stripes, f"no supply wire in the notch ({len(stripes)} found)")
    blocked = {kind for kind, box in design["blockages"] if covers(box, notch)}
    check.expect("PLACEMENT" in blocked, "the notch has a placement blockage")
    unblocked = [layer for layer in SIGNAL_LAYERS if layer not in blocked]
    check.expect(not unblocked, f"the notch is blocked on every signal layer ({', '.join(unblocked) or 'none'} open)")

    # PADS
    pad_side = {}
    die = design["die"]
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith("sg13g2_IOPad"):
            box = outline(design, masters, name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                         "south": centre[1] - die[1], "north": die[3] - centre[1]}
            pad_side[name] = (min(distances, key=distances.get), box)
    port_of_pad = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in pad_side and pin == "pad":
                port_of_pad[instance] = net.replace("\\", "")
    wrong = []
    for instance, port in port_of_pad.items():
        expected = next((side for pattern, side in SIDE_OF_PORT if re.fullmatch(pattern, port)), None)
        if expected != pad_side[instance][0]:
            wrong.append(f"{port} on {pad_side[instance][0]}, expected {expected}")
    check.expect(len(port_of_pad) == 61 and not wrong,
                 f"61 signal pads on their sides ({len(port_of_pad)} found, {len(wrong)} misplaced"
                 f"{': ' + wrong[0] if wrong else ''})")
    for side in ("west", "south", "east", "north"):
        on_side = [name for name, (found, box) in pad_side.items() if found == side]
        core_pads = [name for name in on_side if SUPPLY_MASTERS.get(design["components"][name][0]) == "core"]
        io_pads = [name for name in on_side if SUPPLY_MASTERS.get(design["components"][name][0]) == "io"]
        check.expect(len(on_side) <= MAX_PADS_PER_SIDE and len(core_pads) == 2 * CORE_PAIRS[side]
                     and len(io_pads) == 2 * IO_PAIRS[side],
                     f"{side} side holds {len(on_side)} pads, {len(core_pads)} core and {len(io_pads)} I/O supply")
    facing = []
    for name in pad_side:
        side, box = pad_side[name]
        if SUPPLY_MASTERS.get(design["components"][name][0]) != "core":
            continue
        if (side == "west" and box[1] < notch[3]) or (side == "south" and box[0] < notch[2]):
            facing.append(name)
    check.expect(not facing, f"no core supply pad faces the notch ({len(facing)} do)")

    # MACROS
    macros = [name for name, entry in design["components"].items()
              if entry[0] in masters and masters[entry[0]]["class"] == "BLOCK"]
    turned = [f"{name} {design['components'][name][4]}" for name in macros
              if design["components"][name][4] not in MACRO_ORIENTATIONS]
    check.expect(len(macros) == 12 and not turned,
                 f"12 macros in R0, MX, MY or R180 ({len(macros)} found, {len(turned)} turned)")
    outside = [name for name in macros if not covers(core, outline(design, masters, name))]
    check.expect(not outside, f"every macro inside the core ({len(outside)} outside)")

    # SCAN CHAINS
    pins_on_net = design["nets"]
    net_of_pin = {}
    for net, connections in pins_on_net.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    # Spare flops have every input tied and join no chain, by design.
    flops = {name for name, entry in design["components"].items()
             if SCAN_FLOP.fullmatch(entry[0]) and not name.startswith("spare_")}

    def next_in_chain(net, depth=0):
        buffers = []
        for instance, pin in pins_on_net.get(net, []):
            master = design["components"].get(instance, ("",))[0]
            if instance in flops and pin == "SCD":
                return instance, "Q"
            if master == LOCKUP and pin == "D":
                return instance, "Q"
            if re.match(r"sg13g2_(buf|dlygate|inv)", master) and pin == "A":
                buffers.append(instance)
        # Repair on global routes put 9 buffers and inverters between two flops of a chain of the mended 2.1
        # netlist, so the walk goes 16 deep.
        for instance in buffers if depth < 16 else []:
            output = "Y" if design["components"][instance][0].startswith("sg13g2_inv") else "X"
            found = next_in_chain(net_of_pin.get((instance, output)), depth + 1)
            if found:
                return found
        return None

    lengths = []
    stitched = set()
    for chain in range(CHAIN_COUNT):
        pad = next((name for name, port in port_of_pad.items() if port == f"host_tx_data[{chain}]"), None)
        net = net_of_pin.get((pad, "p2c")) if pad else None
        count = 0
        while net:
            found = next_in_chain(net)
            if found is None:
                break
            instance, output = found
            if instance in flops:
                count += 1
                stitched.add(instance)
            net = net_of_pin.get((instance, output))
            if count > len(flops):
                break
        lengths.append(count)
    longest = max(lengths) if lengths else 0
    balance = (longest - min(lengths)) / longest if longest else 1.0
    check.expect(len([length for length in lengths if length > 0]) == CHAIN_COUNT and balance <= CHAIN_BALANCE,
                 f"{CHAIN_COUNT} chains within {100 * CHAIN_BALANCE:.0f}% (lengths {lengths})")
    check.expect(flops and stitched == flops, f"every scan flop is on a chain ({len(stitched)} of {len(flops)})")

    # SPARE GROUPS
    # The pin channels hold no group, so their farthest cell is a figure of its own and has no limit.
    channels = pin_channels(design, masters, settings["read_register_clearance"])
    if arguments.spare_selftest:
        groups, outside, inside = spare_reach(design, masters, channels)
        cell_box = outline(design, masters, outside[1])
        near = set()
        for name, (master, status, x, y, orient) in design["components"].items():
            match = SPARE_CELL.fullmatch(name)
            if match and math.hypot(x - cell_box[0], y - cell_box[1]) < 2 * SPARE_REACH * dbu:
                near.add(match.group(1))
        design["components"] = {name: entry for name, entry in design["components"].items()
                                if not (SPARE_CELL.fullmatch(name) and SPARE_CELL.fullmatch(name).group(1) in near)}
        print(f"self-test: {len(near)} spare groups within {2 * SPARE_REACH:.0f} um of {outside[1]} removed")
    groups, outside, inside = spare_reach(design, masters, channels)
    spares_pass = groups > 0 and outside[0] <= SPARE_REACH
    check.expect(spares_pass,
                 f"every logic cell outside the {len(channels)} pin channels within {SPARE_REACH:.0f} um of one of "
                 f"{groups} spare groups (farthest {spare_text(outside)})")
    print(f"note  farthest logic cell in a pin channel {spare_text(inside)}")
    if arguments.spare_selftest:
        if not spares_pass:
            print("self-test: the spare rule fails on the bad input, as it must")
            return 0
        print("self-test: the spare rule passed the bad input")
        return 1

    # ROUTING LAYERS
    bottom = settings["signal_bottom_layer"]
    top = settings["signal_top_layer"]
    check.expect((bottom, top) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
                 f"signal layers in the settings are {bottom} to {top}")
    strays = [wire for wire in design["wires"] if wire[1] not in SIGNAL_LAYERS]
    check.expect(not strays, f"no signal wire above {SIGNAL_LAYERS[-1]} ({len(strays)} found)")

    print(f"{len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
