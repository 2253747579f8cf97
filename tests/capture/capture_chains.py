import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scan"))
import scan_chains  # noqa: E402

CLOCKS = ("clk", "hclk", "rck")
REFERENCE_FLOP = re.compile(r"sg13g2_dfrbpq_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate|inv|clkinv)")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")

# SRAM READ DATA
# The macros are not loaded, so their outputs and the registers that take them are unknown after a capture.
MASKED = re.compile(r"u_core\.(u_bit_ram[01]\.rdata|u_rx_buf[01]\.rdata|u_tx_buf[01]\.rdata"
                    r"|u_tap_ram[0-3]\.[ab]_rdata|u_xtalk_feq\.u_coef_ram[01]\.rdata)\[\d+\]\$")
MASKED_BITS = 704


class ChainError(Exception):
    pass


def plain_name(instance):
    return instance[1:] if instance.startswith("\\") else instance


def is_masked(instance):
    return MASKED.match(plain_name(instance)) is not None


def trace(netlist):
    """Walk every chain as the shift tracer does, and keep the inversions in front of each flop."""
    ends = scan_chains.scan_outputs(netlist)
    chains = []
    for chain in range(scan_chains.CHAIN_COUNT):
        pad = netlist.pad_for_port(scan_chains.SCAN_INPUT.format(chain))
        net = netlist.pins[pad]["p2c"]
        flops, inversions_in = [], []
        inversions = 0
        visited = set()
        while True:
            links = scan_chains.next_links(netlist, net, ends)
            if len(links) != 1:
                raise ChainError(f"chain {chain} forks or stops after {len(flops)} flops at net {net}")
            name, pin, extra = links[0]
            inversions += extra
            if (name, pin) in ends:
                output, extra = ends[(name, pin)]
                inversions += extra
                break
            if name in visited:
                raise ChainError(f"chain {chain} runs into {plain_name(name)} a second time")
            visited.add(name)
            if pin == "SCD":
                flops.append(name)
                inversions_in.append(inversions)
            net = netlist.pins[name]["Q"]
        chains.append({
            "chain": chain,
            "output": output,
            "flops": flops,
            "inversions_in": [count % 2 for count in inversions_in],
            "inversions_out": [(inversions - count) % 2 for count in inversions_in],
        })

    # Both tracers must agree, or the shift check would not cover what this one loads.
    reference = scan_chains.trace(netlist)
    for mine, theirs in zip(chains, reference):
        if mine["flops"] != theirs["flops"] or mine["output"] != theirs["output"]:
            raise ChainError(f"chain {mine['chain']} differs from the shift tracer")
    return chains


def clock_source(netlist, net, cache):
    """Name the clock pad behind a clock net, with 'gated' where a clock gate lies on the way."""
    if not cache:
        for clock in CLOCKS:
            cache[netlist.pins[netlist.pad_for_port(clock)]["p2c"]] = clock
    if net in cache:
        return cache[net]
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return f"net {net}"
    name, _ = drivers[0]
    cell = netlist.cells[name]
    if CLOCK_GATE.match(cell):
        label = clock_source(netlist, netlist.pins[name]["CLK"], cache)
        if not label.endswith(" gated"):
            label += " gated"
    elif CLOCK_BUFFER.match(cell):
        label = clock_source(netlist, netlist.pins[name]["A"], cache)
    else:
        label = f"{cell} {plain_name(name)}"
    cache[net] = label
    return label


def flop_clocks(netlist, chains):
    cache = {}
    return [[clock_source(netlist, netlist.pins[name]["CLK"], cache) for name in chain["flops"]] for chain in chains]


def reference_flops(path):
    netlist = scan_chains.load(path)
    return {name: cell for name, cell in netlist.cells.items() if REFERENCE_FLOP.match(cell)}
