#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
]
CHAIN_COUNT = 8
SCAN_INPUT = "host_tx_data[{}]"
SCAN_OUTPUT = "host_rx_data[{}]"

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()]*?)\s*\)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
LATCH = re.compile(r"sg13g2_dl")
MUX = re.compile(r"sg13g2_mux2")
PLAIN_FLOP = re.compile(r"sg13g2_df")


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.rstrip()
    return text


def output_pins(model_paths):
    """Map every kit cell to the set of its output pins."""
    outputs = {}
    for path in model_paths:
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    outputs.setdefault(module, set())
                elif words[0] == "output" and module:
                    for name in " ".join(words[1:]).replace(";", ",").split(","):
                        name = name.split("]")[-1].strip()
                        if name:
                            outputs[module].add(name)
                elif words[0] == "endmodule":
                    module = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]

        # INSTANCES
        # Escaped names end at white space, so a statement ends at the first semicolon outside one.
        for statement in re.split(r";(?=\s*\n)", body):
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            self.cells[name] = cell
            self.pins[name] = {}
            cell_outputs = outputs.get(cell, set())
            for pin, net in PIN.findall(connections):
                net = net_name(net)
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in cell_outputs:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pad_for_port(self, port):
        for name, pin in self.loads.get(port, []) + self.drivers.get(port, []):
            if self.cells[name].startswith("sg13g2_IOPad") and pin == "pad":
                return name
        raise TraceError(f"port {port} has no pad cell")

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]


def scan_outputs(netlist):
    """Find the A1 input of the test-mode multiplexer behind each scan output pad."""
    ends = {}
    for chain in range(CHAIN_COUNT):
        pad = netlist.pad_for_port(SCAN_OUTPUT.format(chain))
        name, _ = netlist.driver(netlist.pins[pad]["c2p"])
        inversions = 0
        while BUFFER.match(netlist.cells[name]) or INVERTER.match(netlist.cells[name]):
            inversions += 1 if INVERTER.match(netlist.cells[name]) else 0
            name, _ = netlist.driver(netlist.pins[name]["A"])
        if not MUX.match(netlist.cells[name]):
            raise TraceError(f"{SCAN_OUTPUT.format(chain)} is driven by {netlist.cells[name]} {name}, not a multiplexer")
        ends[(name, "A1")] = (chain, inversions)
    return ends


def next_links(netlist, net, ends):
    """Follow a net through buffers and inverters to the scan pins it reaches."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SCD" or (name, pin) in ends or (LATCH.match(cell) and pin == "D"):
                found.append((name, pin, inversions))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((netlist.pins[name]["X"], inversions))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((netlist.pins[name]["Y"], inversions + 1))
    return found


def trace(netlist):
    ends = scan_outputs(netlist)
    chains = []
    used = set()
    for chain in range(CHAIN_COUNT):
        pad = netlist.pad_for_port(SCAN_INPUT.format(chain))
        net = netlist.pins[pad]["p2c"]
        flops, latches, inversions = [], [], 0
        while True:
            links = next_links(netlist, net, ends)
            if len(links) != 1:
                names = ", ".join(f"{name}/{pin}" for name, pin, _ in links[:4]) or "nothing"
                raise TraceError(f"chain {chain} forks or stops after {len(flops)} flops at net {net}: {names}")
            name, pin, extra = links[0]
            inversions += extra
            if (name, pin) in ends:
                output, extra = ends[(name, pin)]
                inversions += extra
                break
            if name in used:
                raise TraceError(f"chain {chain} runs into {name} a second time")
            used.add(name)
            if pin == "SCD":
                flops.append(name)
            else:
                latches.append(name)
            net = netlist.pins[name]["Q"]
        chains.append({
            "chain": chain,
            "flops": flops,
            "latches": latches,
            "inversions": inversions,
            "output": output,
        })
    return chains


# Spare flops are placed for metal-only fixes, with every input tied, and join no chain by design.
SPARE_PREFIX = "spare_"


def flop_counts(netlist):
    scan = sum(1 for name, pins in netlist.pins.items() if "SCD" in pins and not name.startswith(SPARE_PREFIX))
    spare = sum(1 for name, pins in netlist.pins.items() if "SCD" in pins and name.startswith(SPARE_PREFIX))
    plain = sum(1 for cell in netlist.cells.values() if PLAIN_FLOP.match(cell))
    return scan, spare, plain


def load(path):
    if not os.environ.get("PDK_ROOT"):
        sys.exit("scan trace: PDK_ROOT is not set, and the kit's cell models are read from "
                 "$PDK_ROOT/ihp-sg13g2/libs.ref")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    outputs = output_pins([os.path.join(kit, model) for model in KIT_MODELS])
    return Netlist(path, outputs)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths as plusargs of the shift bench")
    parser.add_argument("--report", help="write the chain table")
    args = parser.parse_args()

    netlist = load(args.netlist)
    try:
        chains = trace(netlist)
    except TraceError as error:
        sys.exit(f"scan trace: {error}")

    # REPORT
    lengths = [len(chain["flops"]) for chain in chains]
    lines = [f"{'chain':>5} {'flops':>6} {'latches':>7} {'inversions':>10} {'output':>15}"]
    for chain in chains:
        lines.append(f"{chain['chain']:>5} {len(chain['flops']):>6} {len(chain['latches']):>7} "
                     f"{chain['inversions']:>10} {SCAN_OUTPUT.format(chain['output']):>15}")
    total, spare, plain = flop_counts(netlist)
    spread = (max(lengths) - min(lengths)) / min(lengths)
    lines.append(f"flops in chains {sum(lengths)} of {total} scan flops, spread {100 * spread:.1f}%, "
                 f"{plain} flops without scan, {spare} spare flops")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)

    # A flop outside every chain is never shifted, so the bench could not see it.
    if sum(lengths) != total or plain:
        sys.exit(f"scan trace: {total - sum(lengths) + plain} flops are on no chain")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in chains:
                handle.write(f"+chain_length{chain['chain']}={len(chain['flops'])}\n")


if __name__ == "__main__":
    main()
