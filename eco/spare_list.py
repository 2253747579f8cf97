#!/usr/bin/env python3
"""Write the spare cell list of the integration notes from the ECO's spare report."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--places", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

summary = {}
groups = []
for line in open(arguments.summary):
    match = re.match(r"(spare groups|spare cells|spare area|spare share|farthest logic cell)\s+(.*)$", line.strip())
    if match:
        summary[match.group(1)] = match.group(2)
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", line)
    if match:
        groups.append([match.group(1)] + [float(value) for value in match.groups()[1:]])
for key in ("spare groups", "spare cells", "spare area", "spare share", "farthest logic cell"):
    if key not in summary:
        sys.exit(f"spare list: '{key}' is missing from {arguments.summary}")

masters = collections.OrderedDict()
cells = 0
for line in open(arguments.places):
    fields = line.split()
    if not fields or fields[0] == "group":
        continue
    if len(fields) != 5 or not fields[1].startswith("spare_"):
        sys.exit(f"spare list: cannot read '{line.strip()}' in {arguments.places}")
    kind = fields[1].split("_", 2)[2]
    masters.setdefault(kind, fields[2])
    cells += 1
if not groups or cells != int(summary["spare cells"]) or len(groups) != int(summary["spare groups"]):
    sys.exit("spare list: the group table and the cell list do not agree with the summary")

lines = [
    "Spare cells",
    "===========",
    "",
    ".. This file is written by eco/spare_list.py from the spare report of the ECO (make spare-list).",
    "",
    f"Release 1.1 holds {summary['spare groups']} groups of spare cells, {summary['spare cells']} cells and "
    f"{summary['spare area']} ({summary['spare share']} of the standard-cell area). Every group has the same "
    "mix, and its cells are named ``spare_<group>_<kind>``. Inputs are tied by the group's own tie cells, "
    "outputs are open, the flop is on no scan chain, and every spare cell and tie net is marked dont_touch.",
    "",
    f"The logic cell farthest from a group is {summary['farthest logic cell']}.",
    "",
    ".. list-table:: Cells of a group",
    "   :header-rows: 1",
    "",
    "   * - Kind",
    "     - Cell",
]
for kind, master in masters.items():
    lines += [f"   * - {kind}", f"     - {master}"]
lines += [
    "",
    ".. list-table:: Group places (centre of the group's cells, um)",
    "   :header-rows: 1",
    "",
    "   * - Group",
    "     - x",
    "     - y",
]
for number, x, y, *_ in groups:
    lines += [f"   * - {number}", f"     - {x:.2f}", f"     - {y:.2f}"]
open(arguments.out, "w").write("\n".join(lines) + "\n")
print(f"spare list: {len(groups)} groups, {cells} cells, written to {arguments.out}")
