import argparse
import re
import sys

# Each summary line of flow/final_timing.tcl reads:
# MODE CORNER setup S hold H setup tns T hold tns T
LINE = re.compile(r"^(\w+)\s+(slow|fast)\s+setup\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)\s+setup tns\s+(-?[\d.]+)"
                  r"\s+hold tns\s+(-?[\d.]+)$")


def fail(message):
    print("fill_table: " + message)
    sys.exit(1)


def read_summary(path):
    try:
        lines = [line for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        fail(str(error))
    figures = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            fail("%s: unparsed line: %s" % (path, line))
        mode, corner, setup, hold = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        figures[(mode, corner)] = (setup, hold)
    if len(figures) != 2:
        fail("%s: %d corners, expected slow and fast" % (path, len(figures)))
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--without", action="append", required=True)
parser.add_argument("--with", dest="filled", action="append", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
if len(arguments.without) != len(arguments.filled):
    fail("each summary without fill needs one with fill")

rows = []
negative = []
for without_path, with_path in zip(arguments.without, arguments.filled):
    without = read_summary(without_path)
    filled = read_summary(with_path)
    if without.keys() != filled.keys():
        fail("%s and %s time different modes" % (without_path, with_path))
    mode = next(iter(without))[0]
    for label, corner, column in (("setup", "slow", 0), ("hold", "fast", 1)):
        before = without[(mode, corner)][column]
        after = filled[(mode, corner)][column]
        rows.append("%-8s %-6s %-5s %8.3f %8.3f %8.3f" % (mode, label, corner, before, after, after - before))
        negative += ["%s %s at %s" % (mode, label, corner) for value in (before, after) if value < 0]

with open(arguments.out, "w") as out:
    out.write("%-8s %-6s %-5s %8s %8s %8s\n" % ("mode", "check", "corner", "no fill", "fill", "change"))
    out.write("\n".join(rows) + "\n")
if negative:
    fail("negative slack: " + ", ".join(negative))
