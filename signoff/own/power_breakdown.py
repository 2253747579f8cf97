import collections
import os
import re
import sys

CLK_HZ = 1.0e9 / 8.695
SYMBOL_CYCLES = 26112
SLOT_CYCLES = 48
CLOCKS = ("clk", "hclk", "rck")
SINK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
MEMORY_WRAPPERS = {"u_tap_ram0", "u_tap_ram1", "u_tap_ram2", "u_tap_ram3", "u_tx_buf0", "u_tx_buf1", "u_rx_buf0",
                   "u_rx_buf1", "u_bit_ram0", "u_bit_ram1", "u_coef_ram0", "u_coef_ram1"}


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file '{path}'")
    return path


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed value '{text}' for {what}")
    if value != value or value in (float("inf"), float("-inf")):
        fail(f"unparsed value '{text}' for {what}")
    return value


# READING
def read_instances(folder):
    instances = {}
    with open(need(os.path.join(folder, "instances.tsv"))) as table:
        if table.readline().split("\t")[0] != "instance":
            fail(f"{folder}/instances.tsv has no header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {folder}/instances.tsv: {line.strip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (number(field, name) for field in fields[2:])
            instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                               "total": total}
    if not instances:
        fail(f"{folder}/instances.tsv lists no instance")
    return instances


def read_pins(folder):
    pins = collections.defaultdict(dict)
    with open(need(os.path.join(folder, "pins.tsv"))) as table:
        if table.readline().split("\t")[0] != "instance":
            fail(f"{folder}/pins.tsv has no header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {folder}/pins.tsv: {line.strip()}")
            name, pin, direction, net, density, duty = fields
            pins[name][pin] = {"direction": direction, "net": net, "density": number(density, pin),
                               "duty": number(duty, pin)}
    return pins


def report_groups(folder):
    groups = {}
    with open(need(os.path.join(folder, "report_power.txt"))) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") \
                    and len(fields) >= 5:
                groups[fields[0]] = number(fields[4], fields[0]) * 1e3
                if fields[0] == "Total":
                    groups["Total step"] = print_step(fields[4]) * 1e3
    if "Total" not in groups:
        fail(f"{folder}/report_power.txt has no Total line")
    return groups


# The report prints three significant digits, so its total is known to half a step of the last one.
def print_step(text):
    mantissa, _, exponent = text.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    return 10.0 ** (int(exponent or 0) - decimals)


# CELLS
def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
        return "pad"
    if re.match(r"sg13g2_(fill|decap|antenna|Filler|Corner)", cell) or cell.startswith("sg13g2_Filler"):
        return "physical"
    if cell.startswith("sg13g2_slgcp"):
        return "gate"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "latch"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffer"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


# UNITS
def unit_of_name(name):
    parts = name.split(".")
    if parts[0].startswith("u_pad_") or parts[0].startswith("IO_"):
        return "pads"
    if parts[0].startswith("spare_"):
        return "spare cells"
    if parts[0].startswith("scan_lockup_"):
        return "scan lockup latches"
    if parts[0] != "u_core" or len(parts) < 3:
        return None
    unit = re.sub(r"\$.*", "", parts[1])
    if unit == "u_xtalk_feq" and parts[2].startswith("u_coef_ram"):
        unit = re.sub(r"\$.*", "", parts[2])
    if unit.endswith("_collar"):
        return "memtest collars"
    if unit.startswith("u_memtest_") and unit.endswith("_branch"):
        return "memtest stations"
    return unit


class Design:
    def __init__(self, folder):
        self.instances = read_instances(folder)
        self.pins = read_pins(folder)
        self.groups = report_groups(folder)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            if name not in self.instances:
                fail(f"pin table names {name}, which the instance table lacks")
            for pin, data in pins.items():
                if data["direction"] == "output":
                    self.driver[data["net"]] = (name, pin)
                elif data["direction"] == "input":
                    self.loads[data["net"]].append((name, pin))
        for data in self.instances.values():
            data["kind"] = kind(data["cell"])
            data["clock"] = None
        self.sink_clock = {}
        self.trace_clocks()
        self.label_units()

    def outputs(self, name):
        return [data for data in self.pins.get(name, {}).values() if data["direction"] == "output"]

    def inputs(self, name):
        return [(pin, data) for pin, data in self.pins.get(name, {}).items() if data["direction"] == "input"]

    # The clock network starts at the core side of each clock pad and runs through buffers, inverters, clock
    # gates and any other logic until it reaches the clock pins of registers, latches and memories.
    def trace_clocks(self):
        for clock in CLOCKS:
            pads = [name for name, _ in self.loads.get(clock, []) if self.instances[name]["kind"] == "pad"]
            if len(pads) != 1:
                fail(f"clock port {clock} reaches {len(pads)} pads, expected one")
            nets = [pin["net"] for pin in self.outputs(pads[0])]
            seen = set()
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in self.loads.get(net, []):
                    data = self.instances[load]
                    if data["kind"] in ("flop", "latch", "macro"):
                        if pin in SINK_PINS:
                            self.sink_clock[(load, pin)] = clock
                        continue
                    if data["kind"] in ("pad", "physical", "tie") or (data["kind"] == "gate" and pin != "CLK"):
                        continue
                    if data["clock"] not in (None, clock):
                        fail(f"{load} is on the trees of {data['clock']} and {clock}")
                    data["clock"] = clock
                    nets.extend(output["net"] for output in self.outputs(load))
        if not self.sink_clock:
            fail("no register clock pin was reached from the clock pads")

    # Logic that synthesis left without a hierarchical name belongs to the unit whose registers and memories
    # it feeds, so labels spread backwards from the loads, and forwards from the drivers where no load has one.
    def label_units(self):
        unit = {}
        for name, data in self.instances.items():
            if data["clock"] is not None and data["kind"] != "gate":
                unit[name] = f"clock tree {data['clock']}"
            else:
                found = unit_of_name(name)
                if found is not None:
                    unit[name] = found
        for name, data in self.instances.items():
            if data["kind"] == "gate":
                counts = collections.Counter(unit[sink] for sink in self.gate_sinks(name) if sink in unit)
                if counts:
                    unit[name] = counts.most_common(1)[0][0]
        pending = [name for name in self.instances if name not in unit and self.instances[name]["kind"] != "physical"]
        for direction in ("backward", "forward"):
            changed = True
            while changed and pending:
                changed = False
                left = []
                found = {}
                for name in pending:
                    counts = collections.Counter()
                    if direction == "backward":
                        for pin in self.outputs(name):
                            for load, _ in self.loads.get(pin["net"], []):
                                if load in unit:
                                    counts[unit[load]] += 1
                    else:
                        for _, pin in self.inputs(name):
                            source = self.driver.get(pin["net"])
                            if source and source[0] in unit:
                                counts[unit[source[0]]] += 1
                    if counts:
                        found[name] = counts.most_common(1)[0][0]
                    else:
                        left.append(name)
                unit.update(found)
                changed = bool(found)
                pending = left
        for name, data in self.instances.items():
            data["unit"] = unit.get(name, "physical" if data["kind"] == "physical" else "not attributed")

    def gate_sinks(self, gate):
        sinks = []
        nets = [pin["net"] for pin in self.outputs(gate)]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if (load, pin) in self.sink_clock:
                    sinks.append(load)
                elif self.instances[load]["clock"] is not None:
                    nets.extend(output["net"] for output in self.outputs(load))
        return sinks

    def clock_pin(self, name):
        for pin, data in self.inputs(name):
            if (name, pin) in self.sink_clock:
                return pin, data
        return None, None

    # Walks from a register's clock pin back through the tree to the first clock gate, if any.
    def gate_of(self, name):
        pin, data = self.clock_pin(name)
        if data is None:
            return None
        net = data["net"]
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or self.instances[source[0]]["clock"] is None:
                return None
            if self.instances[source[0]]["kind"] == "gate":
                return source[0]
            inputs = [pin for _, pin in self.inputs(source[0]) if self.driver.get(pin["net"])
                      and (self.instances[self.driver[pin["net"]][0]]["clock"] is not None
                           or self.instances[self.driver[pin["net"]][0]]["kind"] == "pad")]
            if not inputs:
                return None
            net = inputs[0]["net"]
        fail(f"the clock of {name} runs through more than 64 cells")


def watts(instances, key="total"):
    return sum(data[key] for data in instances) * 1e3


def group_of(data):
    if data["kind"] == "gate" or data["clock"] is not None:
        return "clock network"
    if data["kind"] in ("flop", "latch"):
        return "sequential"
    if data["kind"] == "macro":
        return "macros"
    if data["kind"] == "pad":
        return "pads"
    if data["kind"] == "physical":
        return "physical"
    return "combinational"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


# SECTIONS
def section_groups(design, slow):
    groups = collections.defaultdict(list)
    for data in design.instances.values():
        groups[group_of(data)].append(data)
    rows = []
    for group in ("clock network", "sequential", "combinational", "macros", "pads", "physical"):
        members = groups.get(group, [])
        slow_leakage = ""
        if slow is not None:
            slow_leakage = f"{sum(slow.instances[name]['leakage'] for name, data in design.instances.items() if group_of(data) == group and name in slow.instances) * 1e3:.3f}"
        rows.append([group, len(members), mw(watts(members, "internal")), mw(watts(members, "switching")),
                     f"{watts(members, 'leakage'):.4f}", slow_leakage, mw(watts(members))])
    everything = list(design.instances.values())
    slow_total = f"{sum(data['leakage'] for data in slow.instances.values()) * 1e3:.3f}" if slow else ""
    rows.append(["total", len(everything), mw(watts(everything, "internal")), mw(watts(everything, "switching")),
                 f"{watts(everything, 'leakage'):.4f}", slow_total, mw(watts(everything))])
    text = table(rows, ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Leakage slow mW",
                        "Total mW"])
    report = ", ".join(f"{key} {value:.3f}" for key, value in design.groups.items())
    return text + f"\n\nThe timing tool's own groups (mW): {report}\n"


def section_units(design, slow=None):
    units = collections.defaultdict(list)
    for name, data in design.instances.items():
        units[data["unit"]].append(name)
    total = watts(design.instances.values())
    rows = []
    for unit, names in sorted(units.items(), key=lambda item: -watts(design.instances[name] for name in item[1])):
        members = [design.instances[name] for name in names]
        share = {group: 0.0 for group in ("clock network", "sequential", "combinational", "macros", "pads")}
        for data in members:
            group = group_of(data)
            if group in share:
                share[group] += data["total"] * 1e3
        flops = sum(1 for data in members if data["kind"] == "flop")
        rows.append([unit, len(members), flops, mw(share["sequential"]), mw(share["combinational"]),
                     mw(share["clock network"]), mw(share["macros"] + share["pads"]), mw(watts(members)),
                     f"{100 * watts(members) / total:.1f}"])
    return table(rows, ["Unit", "Cells", "Flops", "Sequential", "Combinational", "Clock network",
                        "Macro or pad", "Total mW", "Share %"])


def section_clocks(design):
    lines = []
    rows = []
    for clock in ("clk", "hclk", "rck"):
        tree = [data for data in design.instances.values() if data["clock"] == clock and data["kind"] != "gate"]
        gates = [name for name, data in design.instances.items() if data["kind"] == "gate"
                 and data["clock"] == clock]
        sinks = sorted({name for (name, pin), sink_clock in design.sink_clock.items() if sink_clock == clock})
        flops = [name for name in sinks if design.instances[name]["kind"] in ("flop", "latch")]
        gated = [name for name in flops if design.gate_of(name) is not None]
        rows.append([clock, len(tree), mw(watts(tree)), len(gates), mw(watts(design.instances[name] for name in gates)),
                     len(flops), len(gated), f"{100 * len(gated) / len(flops):.1f}" if flops else "-",
                     len(sinks) - len(flops)])
    lines.append(table(rows, ["Clock", "Tree cells", "Tree mW", "Gates", "Gates mW", "Registers",
                              "Behind a gate", "Share %", "Macro pins"]))
    return "\n".join(lines)


def section_gates(design, count=20):
    rows = []
    gates = [name for name, data in design.instances.items() if data["kind"] == "gate"]
    described = []
    for gate in gates:
        pins = design.pins[gate]
        clock = pins.get("CLK", {}).get("density", 0.0)
        gated = pins.get("GCLK", {}).get("density", 0.0)
        sinks = design.gate_sinks(gate)
        flops = [sink for sink in sinks if design.instances[sink]["kind"] in ("flop", "latch", "macro")]
        sink_power = watts(design.instances[sink] for sink in flops)
        example = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", flops[0])) if flops else "-"
        described.append((len(flops), gate, design.instances[gate]["unit"], example,
                          gated / clock if clock > 0 else 0.0, sink_power))
    described.sort(key=lambda item: -item[0])
    open_all = [item[4] for item in described]
    for sinks, gate, unit, example, open_share, sink_power in described[:count]:
        rows.append([gate, unit, example, sinks, f"{100 * open_share:.1f}", mw(sink_power)])
    text = table(rows, ["Gate", "Unit", "First register behind it", "Registers", "Open %", "Registers mW"])
    return text + f"\n\n{len(gates)} gates; open on {100 * sum(open_all) / max(len(open_all), 1):.1f}% of clk " \
                  f"cycles on average\n"


# Each tree cell before the clock gates toggles on every edge, so its power is shared out between the units
# by the number of clock pins (register, memory or gate) that it reaches. Cells after a gate are charged to
# the unit of that gate.
def section_clock_branches(design, clock="clk"):
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        counts = collections.Counter()
        for output in design.outputs(name):
            for load, pin in design.loads.get(output["net"], []):
                data = design.instances[load]
                if (load, pin) in design.sink_clock or (data["kind"] == "gate" and pin == "CLK"):
                    counts[data["unit"]] += 1
                elif data["clock"] is not None and data["kind"] != "gate":
                    counts.update(reach(load))
        reached[name] = counts
        return counts

    after_gate = set()
    for name, data in design.instances.items():
        if data["kind"] == "gate" and data["clock"] == clock:
            nets = [output["net"] for output in design.outputs(name)]
            while nets:
                net = nets.pop()
                for load, _ in design.loads.get(net, []):
                    if design.instances[load]["clock"] is not None and design.instances[load]["kind"] != "gate" \
                            and load not in after_gate:
                        after_gate.add(load)
                        nets.extend(output["net"] for output in design.outputs(load))
    before = collections.Counter()
    after = collections.Counter()
    cells_before = 0
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    for name, data in design.instances.items():
        if data["clock"] != clock or data["kind"] == "gate":
            continue
        counts = reach(name)
        total = sum(counts.values())
        if total == 0:
            continue
        side = 3 if name in after_gate else 0
        by_cell[data["cell"]][side] += 1
        by_cell[data["cell"]][side + 1] += data["internal"] * 1e3
        by_cell[data["cell"]][side + 2] += data["switching"] * 1e3
        if name in after_gate:
            for unit, count in counts.items():
                after[unit] += data["total"] * 1e3 * count / total
        else:
            cells_before += 1
            for unit, count in counts.items():
                before[unit] += data["total"] * 1e3 * count / total
    gated = collections.Counter()
    ungated = collections.Counter()
    for (name, pin), sink_clock in design.sink_clock.items():
        if sink_clock != clock or design.instances[name]["kind"] not in ("flop", "latch"):
            continue
        if design.gate_of(name) is None:
            ungated[design.instances[name]["unit"]] += 1
        else:
            gated[design.instances[name]["unit"]] += 1
    gates = collections.Counter()
    for name, data in design.instances.items():
        if data["kind"] == "gate" and data["clock"] == clock:
            gates[data["unit"]] += data["total"] * 1e3
    rows = []
    units = set(before) | set(after) | set(gated) | set(ungated)
    for unit in sorted(units, key=lambda unit: -(before[unit] + after[unit] + gates[unit])):
        rows.append([unit, ungated[unit], gated[unit], mw(before[unit]), mw(gates[unit]), mw(after[unit]),
                     mw(before[unit] + gates[unit] + after[unit])])
    rows.append(["total", sum(ungated.values()), sum(gated.values()), mw(sum(before.values())),
                 mw(sum(gates.values())), mw(sum(after.values())),
                 mw(sum(before.values()) + sum(gates.values()) + sum(after.values()))])
    text = table(rows, ["Branch", "Registers ungated", "Registers gated", "Tree before gates mW", "Gates mW",
                        "Tree after gates mW", "Total mW"])
    totals = {unit: before[unit] + gates[unit] + after[unit] for unit in units}
    rows = [[cell, values[0], mw(values[1]), mw(values[2]), values[3], mw(values[4]), mw(values[5])]
            for cell, values in sorted(by_cell.items())]
    cells = table(rows, ["Tree cell", "Before gates", "Internal mW", "Switching mW", "After gates", "Internal mW",
                         "Switching mW"])
    return text + f"\n\n{cells_before} tree cells before the gates, {len(after_gate)} after them\n\n" + cells + "\n", \
        totals


# A register is clocked on every edge of its clock tree branch. Where its output changes on fewer than one
# clock in SLOT_CYCLES, the clock pin power is spent on loads that keep the value.
def section_idle_registers(design):
    per_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    wrappers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, data in design.instances.items():
        if data["kind"] != "flop":
            continue
        pin, clock = design.clock_pin(name)
        if clock is None:
            continue
        edges = clock["density"] / 2.0
        if edges <= 0:
            continue
        outputs = design.outputs(name)
        changes = max((output["density"] for output in outputs), default=0.0)
        clocked_share = edges / CLK_HZ if design.sink_clock[(name, pin)] == "clk" else 1.0
        if clocked_share >= 0.5 and changes / edges < 1.0 / SLOT_CYCLES:
            entry = per_unit[data["unit"]]
            entry[0] += 1
            entry[1] += data["total"] * 1e3
        elif clocked_share >= 0.5:
            entry = per_unit[data["unit"]]
            entry[2] += 1
            entry[3] += data["total"] * 1e3
        base = data["unit"]
        if base in MEMORY_WRAPPERS and re.search(r"rdata", name):
            entry = wrappers[base]
            entry[0] += 1
            entry[1] += edges / CLK_HZ
            entry[2] += changes / CLK_HZ
            entry[3] += data["total"] * 1e3
    rows = []
    for unit, (idle, idle_power, busy, busy_power) in sorted(per_unit.items(), key=lambda item: -item[1][1]):
        if idle == 0:
            continue
        rows.append([unit, idle, mw(idle_power), busy, mw(busy_power)])
    idle_text = table(rows, ["Unit", "Clocked, rarely changing", "Their mW", "Clocked, changing", "Their mW"])
    rows = []
    for unit, (count, edges, changes, power) in sorted(wrappers.items()):
        rows.append([unit, count, f"{100 * edges / count:.1f}", f"{100 * changes / count:.2f}", mw(power)])
    wrapper_text = table(rows, ["Wrapper", "Read data registers", "Clocked on % of clk cycles",
                                "Output changes per clk cycle %", "Their mW"])
    return idle_text, wrapper_text


def tree_cells(design, clock="clk"):
    cells = collections.Counter()
    for data in design.instances.values():
        if data["clock"] == clock:
            cells[data["cell"]] += 1
    return cells


def section_compare(design, earlier, branches):
    _, earlier_branches = section_clock_branches(earlier)
    rows = []
    for unit in sorted(set(branches) | set(earlier_branches),
                       key=lambda unit: -abs(branches.get(unit, 0.0) - earlier_branches.get(unit, 0.0))):
        change = branches.get(unit, 0.0) - earlier_branches.get(unit, 0.0)
        rows.append([unit, mw(earlier_branches.get(unit, 0.0)), mw(branches.get(unit, 0.0)), f"{change:+.3f}"])
    rows.append(["total", mw(sum(earlier_branches.values())), mw(sum(branches.values())),
                 f"{sum(branches.values()) - sum(earlier_branches.values()):+.3f}"])
    text = table(rows, ["Branch of clk", "Earlier mW", "This mW", "Change mW"])
    now = tree_cells(design)
    then = tree_cells(earlier)
    rows = [[cell, then.get(cell, 0), now.get(cell, 0)] for cell in sorted(set(now) | set(then))]
    rows.append(["total", sum(then.values()), sum(now.values())])
    cells = table(rows, ["Cell on the clk network", "Earlier", "This"])
    registers = []
    for label, item in (("earlier", earlier), ("this", design)):
        sinks = [name for (name, pin), clock in item.sink_clock.items() if clock == "clk"
                 and item.instances[name]["kind"] in ("flop", "latch")]
        ungated = sum(1 for name in sinks if item.gate_of(name) is None)
        registers.append(f"{label}: {len(sinks)} clk registers, {ungated} of them ungated")
    return text + "\n\n" + cells + "\n\n" + "; ".join(registers) + "\n"


def main():
    if len(sys.argv) < 3:
        fail("usage: power_breakdown.py WORKLOAD_FOLDER OUTPUT [SLOW_FOLDER] [SECOND_WINDOW_FOLDER] [EARLIER_FOLDER]")
    design = Design(sys.argv[1])
    slow = Design(sys.argv[3]) if len(sys.argv) > 3 and sys.argv[3] else None
    second = Design(sys.argv[4]) if len(sys.argv) > 4 and sys.argv[4] else None
    earlier = Design(sys.argv[5]) if len(sys.argv) > 5 and sys.argv[5] else None

    total = watts(design.instances.values())
    if abs(total - design.groups["Total"]) > max(0.001 * design.groups["Total"], 0.5 * design.groups["Total step"]):
        fail(f"the instances sum to {total:.3f} mW and the timing tool's total is {design.groups['Total']:.3f} mW")
    orphans = [name for name, data in design.instances.items() if data["unit"] == "not attributed"
               and data["total"] > 0]
    orphan_power = watts(design.instances[name] for name in orphans)

    parts = [f"Total {total:.3f} mW over {len(design.instances)} instances; {len(orphans)} cells with "
             f"{orphan_power:.4f} mW are not attributed to a unit\n"]
    parts.append("GROUPS\n\n" + section_groups(design, slow))
    parts.append("UNITS\n\n" + section_units(design))
    parts.append("CLOCKS\n\n" + section_clocks(design))
    branches_text, branches = section_clock_branches(design)
    parts.append("CLOCK BRANCHES OF CLK\n\n" + branches_text)
    parts.append("LARGEST CLOCK GATES\n\n" + section_gates(design))
    idle_text, wrapper_text = section_idle_registers(design)
    parts.append("REGISTERS CLOCKED MORE OFTEN THAN THEIR DATA CHANGES\n\n" + idle_text)
    parts.append("READ DATA REGISTERS OF THE MEMORY WRAPPERS\n\n" + wrapper_text)
    if earlier is not None:
        parts.append("CLOCK NETWORK AGAINST THE EARLIER LAYOUT\n\n" + section_compare(design, earlier, branches))
    if second is not None:
        parts.append("SECOND WINDOW: GROUPS\n\n" + section_groups(second, None))
        parts.append("SECOND WINDOW: UNITS\n\n" + section_units(second))
    with open(sys.argv[2], "w") as output:
        output.write("\n\n".join(parts) + "\n")
    print("\n\n".join(parts))


if __name__ == "__main__":
    main()
