"""Judge and self-test layout of the wide-line space rules (make wide-space-drc, make wide-space-drc-selftest).

judge reads the result database of signoff/own/wide_space.drc:
- every rule of RULES must be a category of the database, or the deck did not run it;
- every marker fails and is listed by rule with its place; the deck finds each pair of lines twice, once
  from each side, so markers of one rule with the same box are one place;
- a database without an items section, or a marker without a rule or a place, stops the check.
The report ends in PASS or FAIL, and judge exits 1 on FAIL.

plant writes the self-test layout. For each rule it draws three pairs of lines that run side by side 5 um longer
than the rule's run length: two wide lines 0.02 um closer than the rule's space, a wide line and a line of 0.8
times the rule's width as close, and two wide lines at the rule's space. The first two must make one place each
and the third none.
"""

import argparse
import json
import re
import sys
from xml.etree import ElementTree

# rule: (layer, datatype, key of the kit's rule table)
RULES = {
    "M1.e": (8, 0, "M1_e"), "M1.f": (8, 0, "M1_f"),
    "M2.e": (10, 0, "Mn_e"), "M2.f": (10, 0, "Mn_f"),
    "M3.e": (30, 0, "Mn_e"), "M3.f": (30, 0, "Mn_f"),
    "M4.e": (50, 0, "Mn_e"), "M4.f": (50, 0, "Mn_f"),
    "M5.e": (67, 0, "Mn_e"), "M5.f": (67, 0, "Mn_f"),
    "TM2.bR": (134, 0, "TM2_bR"),
}
SELFTEST_TOP = "wide_space_selftest"


def marker_box(item):
    for value in item.iter("value"):
        numbers = [float(number) for number in re.findall(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?", value.text or "")]
        if len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            return round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3)
    return None


def judge(arguments):
    root = ElementTree.parse(arguments.database).getroot()
    categories = {name.strip("'") for name in (category.findtext("name") for category in root.iter("category"))
                  if name}
    items = root.find("items")
    if items is None:
        raise SystemExit("wide_space: %s has no items section" % arguments.database)
    places = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        box = marker_box(item)
        if not rule:
            raise SystemExit("wide_space: a marker of %s has no rule" % arguments.database)
        if box is None:
            raise SystemExit("wide_space: a marker of rule %s in %s has no place" % (rule, arguments.database))
        places.setdefault(rule, {}).setdefault((cell, box), 0)
        places[rule][(cell, box)] += 1

    lines = ["wide-line space rules: read %s, %d rule categories" % (arguments.database, len(categories))]
    failed = False
    for rule in RULES:
        if rule not in categories:
            lines.append("FAIL rule %s is not in the database: the deck did not run it" % rule)
            failed = True
    for rule in sorted(set(RULES) | set(places)):
        found = places.get(rule, {})
        if not found:
            if rule in categories:
                lines.append("rule %s: no marker" % rule)
            continue
        markers = sum(found.values())
        lines.append("FAIL rule %s: %d places (%d markers), at %s" % (rule, len(found), markers, "; ".join(
            "(%.2f, %.2f) in %s" % ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, cell)
            for cell, box in sorted(found, key=lambda place: place[1])[:5])))
        failed = True
    lines.append("FAIL" if failed else "PASS: no marker")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def plant(arguments):
    import klayout.db as db

    rules = json.load(open(arguments.rules))["drc_rules"]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(SELFTEST_TOP)
    y = 0.0
    for rule, (layer, datatype, key) in RULES.items():
        space, width, run = (float(rules[key + suffix]) for suffix in ("", "_w", "_cr"))
        shapes = top.shapes(layout.layer(layer, datatype))
        length = run + 5.0
        wide = width + 1.0
        narrow = 0.8 * width
        pairs = ((wide, space - 0.02), (narrow, space - 0.02), (wide, space))
        for index, (neighbour, gap) in enumerate(pairs):
            x = index * (length + 20.0)
            shapes.insert(db.DBox(x, y, x + length, y + wide))
            shapes.insert(db.DBox(x, y + wide + gap, x + length, y + wide + gap + neighbour))
        y += 2 * wide + space + 20.0
    layout.write(arguments.out)
    print("wide_space: %s written with three pairs for each of %d rules" % (arguments.out, len(RULES)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--database", required=True)
    judge_parser.add_argument("--report", required=True)
    plant_parser = commands.add_parser("plant")
    plant_parser.add_argument("--rules", required=True)
    plant_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"judge": judge, "plant": plant}[arguments.command](arguments)


if __name__ == "__main__":
    main()
