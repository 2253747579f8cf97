#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

import capture_chains

REPORTED_MISMATCHES = 10
BITS = re.compile(r"[01xzXZ]+$")


class ResponseError(Exception):
    pass


def index(word, limit):
    value = int(word)
    if not 0 <= value < limit:
        raise ValueError
    return value


def store(table, key, value, path, number):
    if table.get(key) is not None:
        raise ResponseError(f"{path}:{number}: repeats an earlier line")
    table[key] = value


def read_netlist_response(path, patterns, shift_cycles):
    """Return the capture clocks, the loaded samples and the unload samples of the netlist bench."""
    clocks, loaded, unload = {}, {}, {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if ended:
                raise ResponseError(f"{path}:{number}: text after the end line")
            try:
                if words[0] == "unload" and len(words) == 4 and BITS.match(words[3]) and len(words[3]) == 8:
                    key = (index(words[1], patterns), index(words[2], shift_cycles))
                    store(unload, key, words[3].lower(), path, number)
                elif words[0] == "loaded" and len(words) == 3 and BITS.match(words[2]) and len(words[2]) == 8:
                    store(loaded, index(words[1], patterns), words[2].lower(), path, number)
                elif words[0] == "capture" and len(words) == 3:
                    store(clocks, index(words[1], patterns), words[2], path, number)
                elif words[0] == "end" and len(words) == 2 and int(words[1]) == patterns:
                    ended = True
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise ResponseError(f"{path}:{number}: cannot read '{line.rstrip()[:60]}'") from None
    if not ended:
        raise ResponseError(f"{path}: no end line, the bench did not finish")
    if len(clocks) != patterns or len(loaded) != patterns or len(unload) != patterns * shift_cycles:
        raise ResponseError(f"{path}: {len(clocks)} captures, {len(loaded)} loads and {len(unload)} unload cycles "
                            f"for {patterns} patterns of {shift_cycles} cycles")
    samples = [[unload[(pattern, cycle)] for cycle in range(shift_cycles)] for pattern in range(patterns)]
    return clocks, loaded, samples


def read_reference_response(path, patterns, registers):
    """Return the next state of every register for every pattern, register 0 first."""
    states = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if ended:
                raise ResponseError(f"{path}:{number}: text after the end line")
            try:
                if words[0] == "next" and len(words) == 3 and BITS.match(words[2]) and len(words[2]) == registers:
                    store(states, index(words[1], patterns), words[2].lower()[::-1], path, number)
                elif words[0] == "end" and len(words) == 2 and int(words[1]) == patterns:
                    ended = True
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise ResponseError(f"{path}:{number}: cannot read '{line.rstrip()[:60]}'") from None
    if not ended:
        raise ResponseError(f"{path}: no end line, the bench did not finish")
    if len(states) != patterns:
        raise ResponseError(f"{path}: {len(states)} of {patterns} patterns")
    return [states[pattern] for pattern in range(patterns)]


def simulation_status(path):
    try:
        with open(path) as handle:
            return handle.read().strip()
    except OSError:
        return "missing"


def main():
    parser = argparse.ArgumentParser(description="Compare the captured chain contents with the reference.")
    parser.add_argument("folder", help="run folder with patterns.json and both responses")
    parser.add_argument("--mismatches", help="write every mismatch and unknown bit to this file")
    parser.add_argument("--seconds", type=int, help="wall time of both simulations")
    args = parser.parse_args()

    lines = []
    errors = []

    def finish():
        lines.extend(errors)
        lines.append("CAPTURE PASS" if not errors else "CAPTURE FAIL")
        print("\n".join(lines))
        sys.exit(0 if not errors else 1)

    # INPUTS
    try:
        with open(os.path.join(args.folder, "patterns.json")) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        errors.append(f"ERROR: no pattern description: {error}")
        finish()
    chains = description["chains"]
    patterns = description["patterns"]
    shift_cycles = description["shift_cycles"]
    registers = sum(len(chain["flops"]) for chain in chains)
    lines.append(f"netlist    {description['netlist']}")
    lines.append(f"reference  {description['reference']}")
    lines.append(f"{len(patterns)} patterns, seed {description['seed']}, {registers} registers on {len(chains)} chains, "
                 f"{shift_cycles} shift cycles a load")
    if args.seconds is not None:
        lines.append(f"simulation time: {args.seconds} s")

    for bench in ("netlist", "reference"):
        status = simulation_status(os.path.join(args.folder, f"{bench}.status"))
        if status != "0":
            errors.append(f"ERROR: {bench} simulation ended with status {status}")
    try:
        pulsed, loaded, unload = read_netlist_response(os.path.join(args.folder, "netlist.txt"), len(patterns),
                                                       shift_cycles)
        expected_states = read_reference_response(os.path.join(args.folder, "reference.txt"), len(patterns),
                                                  registers)
    except (OSError, ResponseError) as error:
        errors.append(f"ERROR: {error}")
        finish()

    # COMPARISON
    # The sample of unload cycle i on a chain of n flops is flop n - 1 - i, seen through the inverters behind it.
    rows = []
    findings = []
    for number, pattern in enumerate(patterns):
        counts = collections.Counter()
        offset = 0
        for chain in chains:
            output = 7 - chain["output"]
            length = len(chain["flops"])
            for position, name in enumerate(chain["flops"]):
                sample = unload[number][length - 1 - position][output]
                seen = sample if sample not in "01" else str(int(sample) ^ chain["inversions_out"][position])
                expected = expected_states[number][offset + position]
                if capture_chains.MASKED.match(name):
                    counts["masked"] += 1
                    continue
                counts["compared"] += 1
                if expected != pattern["state"][offset + position]:
                    counts["changed"] += 1
                if seen not in "01" or expected not in "01":
                    counts["unknown"] += 1
                    kind = "unknown"
                elif seen != expected:
                    counts["mismatches"] += 1
                    kind = "mismatch"
                else:
                    continue
                findings.append((kind, number, pattern["clock"], chain["chain"], position, name, expected, seen,
                                 chain["clocks"][position]))

            # The last flop shows on the output before the capture edge, which checks the load of each chain.
            sample = loaded[number][output]
            last = pattern["state"][offset + length - 1]
            if sample not in "01" or int(sample) ^ chain["inversions_out"][length - 1] != int(last):
                errors.append(f"ERROR: pattern {number} chain {chain['chain']}: loaded {sample} at the output, "
                              f"{last} shifted in")
            offset += length
        rows.append((number, pattern["clock"], pulsed[number], counts))

        if pulsed[number] != pattern["clock"]:
            errors.append(f"ERROR: pattern {number}: the netlist bench pulsed {pulsed[number]}, the reference "
                          f"{pattern['clock']}")
        if counts["masked"] != capture_chains.MASKED_BITS:
            errors.append(f"ERROR: pattern {number}: {counts['masked']} bits masked, not "
                          f"{capture_chains.MASKED_BITS}")
        if counts["changed"] == 0:
            errors.append(f"ERROR: pattern {number}: the capture changed no compared register in the reference")

    # REPORT
    columns = ("compared", "masked", "changed", "unknown", "mismatches")
    lines.append("")
    lines.append(f"{'pattern':>7}  {'clock':<5}  {'pulsed':<9}" + "".join(f"{column:>11}" for column in columns))
    total = collections.Counter()
    for number, clock, clocks, counts in rows:
        lines.append(f"{number:>7}  {clock:<5}  {clocks:<9}" + "".join(f"{counts[column]:>11}" for column in columns))
        total.update(counts)
    lines.append(f"{'total':>7}  {'':<5}  {'':<9}" + "".join(f"{total[column]:>11}" for column in columns))
    per_clock = collections.Counter(pattern["clock"] for pattern in patterns)
    lines.append("captures: " + ", ".join(f"{per_clock[clock]} on {clock}" for clock in capture_chains.CLOCKS))

    if findings:
        lines.append("")
        lines.append(f"mismatches and unknown bits, first {min(len(findings), REPORTED_MISMATCHES)} of {len(findings)}:")
        lines.append(f"{'':<8} {'pattern':>7}  {'clock':<5} {'chain':>5} {'position':>8}  {'expected':>8} {'seen':>4}  "
                     f"{'flop clock':<10}  register")
    formatted = [f"{kind:<8} {number:>7}  {clock:<5} {chain:>5} {position:>8}  {expected:>8} {seen:>4}  "
                 f"{flop_clock:<10}  {name}"
                 for kind, number, clock, chain, position, name, expected, seen, flop_clock in findings]
    lines.extend(formatted[:REPORTED_MISMATCHES])
    if args.mismatches:
        with open(args.mismatches, "w") as handle:
            handle.write("".join(line + "\n" for line in formatted))
    lines.append("")

    if total["mismatches"]:
        errors.append(f"ERROR: {total['mismatches']} captured bits differ from the reference")
    if total["unknown"]:
        errors.append(f"ERROR: {total['unknown']} compared bits are unknown")
    for clock in capture_chains.CLOCKS:
        if per_clock[clock] < 4:
            errors.append(f"ERROR: {per_clock[clock]} captures on {clock}, at least 4 are needed")
    finish()


if __name__ == "__main__":
    main()
