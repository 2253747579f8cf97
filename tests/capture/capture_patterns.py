#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys

import capture_chains
import scan_chains

# Field widths of a control word, from the most significant end.
CONTROL_FIELDS = (
    ("clock", 2),
    ("host_tx_data", 8),
    ("adc_data", 14),
    ("adc_mode", 1),
    ("host_tx_valid", 1),
    ("host_rx_ready", 1),
    ("ring_in_data", 1),
    ("ring_in_frame", 1),
)


def escaped(instance):
    """Return the instance name as it stands in a hierarchical reference."""
    return instance + " " if instance.startswith("\\") else instance


def control_word(pattern):
    fields = []
    for name, width in CONTROL_FIELDS:
        value = capture_chains.CLOCKS.index(pattern["clock"]) if name == "clock" else pattern["inputs"][name]
        fields.append(format(value, f"0{width}b"))
    return "_".join(fields)


def main():
    parser = argparse.ArgumentParser(description="Write the capture patterns and the reference bench tasks.")
    parser.add_argument("netlist", help="stitched netlist that the patterns are shifted into")
    parser.add_argument("reference", help="synthesized netlist with the same register names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--per-clock", type=int, default=4)
    args = parser.parse_args()

    try:
        netlist = scan_chains.load(args.netlist)
        chains = capture_chains.trace(netlist)
        clocks = capture_chains.flop_clocks(netlist, chains)
    except (scan_chains.TraceError, capture_chains.ChainError) as error:
        sys.exit(f"capture patterns: {error}")
    reference = capture_chains.reference_flops(args.reference)

    # REGISTER MAP
    # Registers are numbered in chain order, and every flop of the reference must sit on a chain.
    registers = [name for chain in chains for name in chain["flops"]]
    missing = [name for name in registers if name not in reference]
    unloaded = sorted(set(reference) - set(registers))
    if missing or unloaded:
        for name in missing[:5]:
            print(f"ERROR: chain flop {capture_chains.plain_name(name)} is not in the reference", file=sys.stderr)
        for name in unloaded[:5]:
            print(f"ERROR: reference flop {capture_chains.plain_name(name)} is on no chain", file=sys.stderr)
        sys.exit(f"capture patterns: {len(missing)} chain flops without a reference register, "
                 f"{len(unloaded)} reference registers without a chain flop")
    shift_cycles = max(len(chain["flops"]) for chain in chains)

    # PATTERNS
    rng = random.Random(args.seed)
    patterns = []
    for _ in range(args.per_clock):
        for clock in capture_chains.CLOCKS:
            inputs = {name: rng.getrandbits(width) for name, width in CONTROL_FIELDS if name != "clock"}
            state = "".join(str(rng.getrandbits(1)) for _ in registers)
            patterns.append({"clock": clock, "inputs": inputs, "state": state})

    # SCAN STREAM
    # Cycle i of a load puts its bit into flop (shift_cycles - 1 - i), through the inverters in front of it.
    # Bits for positions past the end of a shorter chain leave it before the load ends, and the last load only
    # pushes out the final response.
    words = []
    for pattern in patterns + [None]:
        offset = 0
        columns = []
        for chain in chains:
            length = len(chain["flops"])
            column = []
            for cycle in range(shift_cycles):
                position = shift_cycles - 1 - cycle
                if pattern is None or position >= length:
                    column.append(rng.getrandbits(1))
                else:
                    column.append(int(pattern["state"][offset + position]) ^ chain["inversions_in"][position])
            columns.append(column)
            offset += length
        for cycle in range(shift_cycles):
            bits = [0] * scan_chains.CHAIN_COUNT
            for chain, column in zip(chains, columns):
                bits[chain["chain"]] = column[cycle]
            words.append("".join(str(bit) for bit in reversed(bits)))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_in.mem"), "w") as handle:
        handle.write("\n".join(words) + "\n")
    with open(os.path.join(args.out, "control.mem"), "w") as handle:
        handle.write("".join(control_word(pattern) + "\n" for pattern in patterns))

    # $readmemb puts the first character of a word into its top bit, so register 0 goes last.
    with open(os.path.join(args.out, "state.mem"), "w") as handle:
        handle.write("".join(pattern["state"][::-1] + "\n" for pattern in patterns))

    # REFERENCE TASKS
    with open(os.path.join(args.out, "reference_registers.svh"), "w") as handle:
        handle.write(f"localparam int REGISTERS = {len(registers)};\n\n")
        handle.write("task automatic load_registers(input logic [REGISTERS-1:0] bits);\n")
        for index, name in enumerate(registers):
            handle.write(f"  dut.{escaped(name)}.state = bits[{index}];\n")
        handle.write("endtask\n\n")
        handle.write("task automatic read_registers(output logic [REGISTERS-1:0] bits);\n")
        for index, name in enumerate(registers):
            handle.write(f"  bits[{index}] = dut.{escaped(name)}.state;\n")
        handle.write("endtask\n")

    # RUN DESCRIPTION
    description = {
        "netlist": os.path.abspath(args.netlist),
        "reference": os.path.abspath(args.reference),
        "seed": args.seed,
        "shift_cycles": shift_cycles,
        "chains": [{
            "chain": chain["chain"],
            "output": chain["output"],
            "flops": [capture_chains.plain_name(name) for name in chain["flops"]],
            "inversions_out": chain["inversions_out"],
            "clocks": chain_clocks,
        } for chain, chain_clocks in zip(chains, clocks)],
        "patterns": patterns,
    }
    with open(os.path.join(args.out, "patterns.json"), "w") as handle:
        json.dump(description, handle)

    with open(os.path.join(args.out, "netlist.args"), "w") as handle:
        handle.write(f"+patterns={len(patterns)} +shift_cycles={shift_cycles} "
                     f"+scan_in={args.out}/scan_in.mem +control={args.out}/control.mem "
                     f"+response={args.out}/netlist.txt\n")
    with open(os.path.join(args.out, "reference.args"), "w") as handle:
        handle.write(f"+patterns={len(patterns)} +state={args.out}/state.mem +control={args.out}/control.mem "
                     f"+response={args.out}/reference.txt\n")

    masked = sum(capture_chains.is_masked(name) for name in registers)
    print(f"capture patterns: {len(patterns)} patterns, seed {args.seed}, {len(registers)} registers on "
          f"{len(chains)} chains, {masked} masked, {shift_cycles} shift cycles a load")


if __name__ == "__main__":
    main()
