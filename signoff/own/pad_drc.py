"""DRC of the pad ring with the kit's pad cells drawn.

The sign-off DRC takes the kit's pad cells, bond pads and SRAMs as black boxes: it checks the layout's shapes
against their metal, but not what the layout puts inside them against their own cuts and devices. This
check cuts the pad ring out of the final GDS, from the die edge to the middle of the gap between the core
ring and the rows, so that the seal ring, bond pads, pad cells, I/O fillers, corners, the core ring and every
connection between them are in the cut, and runs the kit's main DRC deck and its maximal deck (the extra
rules) on it with the kit's own runner. Density is left out: the cut is not a die, and the sign-off DRC
judges density on the whole die.

Every shape and cell instance that reaches into the band is taken whole, so that nothing is cut into
slivers; the cells that stand in the band are the kit's bond pads, pad cells, I/O fillers, corners and seal
ring, and no row cell or SRAM.

  cut:   pad_drc.py cut --gds final.gds --settings flow/settings.tcl --kit-gds KIT.gds ... --out ring.gds
             [--kit-only] [--plant-via-array]
  judge: pad_drc.py judge --run-dir DIR --kit-run-dir DIR --settings flow/settings.tcl --report pad_drc.txt
             --expect-rules N --expect-kit-rules N

The cut is made twice: with the layout's own shapes, and with the kit cells alone (--kit-only). judge reads
every result database that the runner wrote for each (main tables and maximal deck). A marker of the layout
counts, and fails the check, unless it is of a rule in KIT_CELL_RULES and the kit cells alone make the same
marker in the same cell and place; those are listed with their count. A marker of the kit cells alone of any
other rule fails too. A marker of the layout within CUT_ZONE of the cut line is listed apart, with its
rule and place, and not counted (see CUT_ZONE). --expect-rules and --expect-kit-rules are the numbers of
rule categories that the two runs must report on; fewer
means that a deck or a table did not run, and fails. A database without an items section, or a marker
without a rule or a place, stops the check as a failure.
"""
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

CUT_NAME = "sourwood_pad_ring"
SEAL_RING = "sealring"  # the cell that the kit's seal ring PCell draws in the merge
PLANT_MASTER = "sg13g2_IOPadVdd"  # the self-test's fault lies over this cell's core supply pin

# Rules that the kit's cells break as the flow places them, with no shape of the layout's own present. Their
# markers are listed with their count and not counted, only where the run of the kit cells alone shows the
# same marker in the same place. A marker of any other rule in that run fails the check.
KIT_CELL_RULES = {
    "Pad.fR": "the kit's bond pad against its I/O cell: the exit metal of the pad cell, which the sign-off's "
              "DRC notes and does not count either",
    "Pad.kR": "the kit's bond pad cell holds 144 TopVia2 cuts of its own under its opening",
    "Pad.d1R": "the kit's bond pad against the Activ of the kit's I/O cell beside it",
}

# The cut line runs through the gap between the core ring and the rows. A shape that reaches across it is
# taken whole, but not the shapes that it merges with on the far side, so a short stub whose wire lies across
# the line stands alone in the cut and breaks an area rule. A marker within this distance of the line, in um,
# is listed as one of the cut and not counted; the line is 35 um or more from every pad cell.
CUT_ZONE = 1.0


def settings_value(text, name):
    match = re.search(r"^set %s ([0-9.]+)" % name, text, re.MULTILINE)
    if not match:
        raise SystemExit("pad_drc: %s is not in the settings" % name)
    return float(match.group(1))


def inner_box(settings_file):
    """The box whose outside is cut out: the core grown to the middle of the gap between ring and rows."""
    text = open(settings_file).read()
    core_x = settings_value(text, "core_x")
    core_y = settings_value(text, "core_y")
    width = settings_value(text, "core_sites") * settings_value(text, "site_width")
    height = settings_value(text, "core_rows") * settings_value(text, "row_height")
    # The west and east pieces of the ring are TopMetal1 and the south and north ones TopMetal2, each with its
    # own offset from the rows.
    gap_x = settings_value(text, "ring_offset_tm1") / 2
    gap_y = settings_value(text, "ring_offset_tm2") / 2
    die = settings_value(text, "die_size")
    return die, (core_x - gap_x, core_y - gap_y, core_x + width + gap_x, core_y + height + gap_y)


def frame_boxes(die, inner):
    """Four boxes that do not overlap: the south and north bands over the whole width, and the west and east
    bands between them."""
    x1, y1, x2, y2 = inner
    return [(0, 0, die, y1), (0, y2, die, die), (0, y1, x1, y2), (x2, y1, die, y2)]


def plant_via_array(layout, top, ring):
    """The self-test's fault: a TopVia2 array on the grid generator's 1.96 um pitch over the TopMetal2 core
    supply pin of the first core supply pad cell, whose own array lies on a 2 um pitch."""
    import klayout.db as db

    lef = open(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_io.lef")).read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (PLANT_MASTER, PLANT_MASTER), lef, re.MULTILINE | re.DOTALL)
    pin = macro and re.search(r"PIN vdd\n(.*?)END vdd\n", macro.group(1), re.DOTALL)
    rects = pin and re.findall(r"LAYER TopMetal2 ;\s*RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", pin.group(1))
    if not rects:
        raise SystemExit("pad_drc: the TopMetal2 pin vdd of %s is not in the I/O LEF" % PLANT_MASTER)
    # The core rail is the largest TopMetal2 shape of the pin.
    rect = max(([float(value) for value in found] for found in rects),
               key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    instance = next((instance for instance in top.each_inst() if instance.cell.name == PLANT_MASTER), None)
    if instance is None:
        raise SystemExit("pad_drc: the layout has no %s" % PLANT_MASTER)
    box = db.DBox(*rect).transformed(instance.dcplx_trans)
    cut_size, pitch = 0.9, 1.96
    columns = int((box.width() - 2 * 0.5 - cut_size) / pitch) + 1
    rows = int((box.height() - 2 * 0.5 - cut_size) / pitch) + 1
    left = box.center().x - ((columns - 1) * pitch + cut_size) / 2
    bottom = box.center().y - ((rows - 1) * pitch + cut_size) / 2
    shapes = ring.shapes(layout.layer(133, 0))
    for column in range(columns):
        for row in range(rows):
            x, y = left + column * pitch, bottom + row * pitch
            shapes.insert(db.DBox(x, y, x + cut_size, y + cut_size))
    print("pad_drc: planted %d x %d TopVia2 cuts over %s of %s" % (columns, rows, box, PLANT_MASTER))


def cut(arguments):
    import klayout.db as db

    die, inner = inner_box(arguments.settings)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    bbox = top.dbbox()
    if abs(bbox.left) > 1 or abs(bbox.bottom) > 1 or abs(bbox.right - die) > 1 or abs(bbox.top - die) > 1:
        raise SystemExit("pad_drc: the GDS spans %s, not the die of %g um" % (bbox, die))
    frame = [db.DBox(*box).to_itype(layout.dbu) for box in frame_boxes(die, inner)]

    def in_frame(box):
        return any(box.overlaps(part) for part in frame)

    # Kit cells are the cells of the kit's GDS files that the merge read, and the seal ring that its PCell
    # drew. Everything else is the layout's own: the top cell's wires and the via cells that the DEF reader
    # made, and the metal fill cells.
    kit_cells = set()
    for path in arguments.kit_gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())

    # Every shape and every instance that reaches into the band is taken whole, so that nothing is cut
    # into slivers. An array is taken apart and only its members that reach into the band are kept.
    ring = layout.create_cell(CUT_NAME)
    kept = {"kit": 0, "own": 0, "shapes": 0}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() == ring.cell_index():
            continue
        own = not (cell.name in kit_cells or cell.name == SEAL_RING)
        if own and arguments.kit_only:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            if in_frame(cell.bbox().transformed(trans)):
                ring.insert(db.CellInstArray(cell.cell_index(), trans))
                kept["own" if own else "kit"] += 1
    if not arguments.kit_only:
        for layer in layout.layer_indexes():
            target = ring.shapes(layer)
            for shape in top.shapes(layer).each():
                if in_frame(shape.bbox()):
                    target.insert(shape)
                    kept["shapes"] += 1

    if arguments.plant_via_array:
        plant_via_array(layout, top, ring)

    # Only the cut and what it holds is written.
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.clear_cells()
    options.add_cell(ring.cell_index())
    options.select_all_layers()
    layout.write(arguments.out, options)
    area = sum((right - left) * (upper - bottom) for left, bottom, right, upper in frame_boxes(die, inner))
    print("pad_drc: %s written: %d kit cell instances, %d own cell instances, %d own shapes, band %.3f mm2%s"
          % (arguments.out, kept["kit"], kept["own"], kept["shapes"], area / 1e6,
             ", kit cells alone" if arguments.kit_only else ""))


def marker_boxes(item):
    """The boxes of a marker's values, in um, in the coordinates of the marker's cell."""
    boxes = []
    for value in item.iter("value"):
        numbers = [float(number) for number in re.findall(r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?", value.text or "")]
        if len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def read_markers(run_dir):
    """Every marker of every result database under run_dir, as (rule, cell, values), and the rule
    categories that the databases name. A database without an items section, or a marker without a rule or
    a place, stops the check."""
    databases = sorted(glob.glob(os.path.join(run_dir, "**", "*.lyrdb"), recursive=True))
    if not databases:
        raise SystemExit("pad_drc: no result database in %s" % run_dir)
    markers = []
    categories = set()
    for database in databases:
        root = ElementTree.parse(database).getroot()
        for category in root.iter("category"):
            name = category.findtext("name")
            if name:
                categories.add(name.strip("'"))
        items = root.find("items")
        if items is None:
            raise SystemExit("pad_drc: %s has no items section" % database)
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            cell = (item.findtext("cell") or "").strip("'")
            values = tuple(value.text or "" for value in item.iter("value"))
            if not rule:
                raise SystemExit("pad_drc: a marker of %s has no rule" % database)
            if not marker_boxes(item):
                raise SystemExit("pad_drc: a marker of rule %s in %s has no place" % (rule, database))
            markers.append((rule, cell, values, marker_boxes(item)[0]))
    return databases, categories, markers


def kit_rule(rule):
    for name in KIT_CELL_RULES:
        if rule == name or rule.startswith(name + "_"):
            return name
    return None


def judge(arguments):
    lines = []
    failed = False
    databases, categories, markers = read_markers(arguments.run_dir)
    kit_databases, kit_categories, kit_markers = read_markers(arguments.kit_run_dir)
    lines.append("pad ring DRC: %d result databases with %d rule categories (layout), %d with %d (kit cells alone)"
                 % (len(databases), len(categories), len(kit_databases), len(kit_categories)))
    for run_dir, names in ((arguments.run_dir, databases), (arguments.kit_run_dir, kit_databases)):
        for database in names:
            lines.append("  read %s" % os.path.relpath(database, os.path.dirname(os.path.abspath(run_dir))))
    for name, found, expected in (("layout", categories, arguments.expect_rules),
                                  ("kit cells alone", kit_categories, arguments.expect_kit_rules)):
        if len(found) < expected:
            lines.append("FAIL the run of the %s reported on %d rule categories, %d expected: a deck did not run"
                         % (name, len(found), expected))
            failed = True

    # A marker of the kit cells alone is only listed where its rule is a kit cell rule.
    kit_places = {}
    for rule, cell, values, box in kit_markers:
        kit_places.setdefault((rule, cell, values), 0)
        kit_places[(rule, cell, values)] += 1
    for rule in sorted({marker[0] for marker in kit_markers}):
        count = sum(1 for marker in kit_markers if marker[0] == rule)
        if kit_rule(rule):
            lines.append("kit rule %s: %d markers with the kit cells alone (%s)"
                         % (rule, count, KIT_CELL_RULES[kit_rule(rule)]))
        else:
            lines.append("FAIL rule %s: %d markers with the kit cells alone, and %s is no kit cell rule"
                         % (rule, count, rule))
            failed = True

    # A marker of the layout counts unless the kit cells alone make the same one, of a kit cell rule.
    counted = {}
    matched = {}
    at_line = {}
    die, (x1, y1, x2, y2) = inner_box(arguments.settings)
    for rule, cell, values, box in markers:
        key = (rule, cell, values)
        if (cell == CUT_NAME and box[2] > x1 - CUT_ZONE and box[0] < x2 + CUT_ZONE and box[3] > y1 - CUT_ZONE
                and box[1] < y2 + CUT_ZONE):
            at_line.setdefault(rule, []).append(box)
            continue
        if kit_rule(rule) and kit_places.get(key, 0) > 0:
            kit_places[key] -= 1
            matched[rule] = matched.get(rule, 0) + 1
            continue
        counted.setdefault(rule, []).append((cell, box))
    for rule in sorted(matched):
        lines.append("kit rule %s: %d markers of the layout, each also made by the kit cells alone"
                     % (rule, matched[rule]))
    for rule in sorted(at_line):
        lines.append("cut line rule %s: %d markers within %g um of the cut line, at %s" % (rule, len(at_line[rule]),
                     CUT_ZONE, "; ".join("(%.3f, %.3f)" % box[:2] for box in at_line[rule][:3])))
    for rule in sorted(counted):
        places = "; ".join("(%.3f, %.3f) in %s" % (box[0], box[1], cell) for cell, box in counted[rule][:3])
        lines.append("FAIL rule %s: %d markers, at %s" % (rule, len(counted[rule]), places))
        failed = True
    total = sum(len(places) for places in counted.values())
    lines.append("%s: %d markers counted, %d of kit cell rules also made by the kit cells alone, %d on the cut line"
                 % ("FAIL" if failed else "PASS", total, sum(matched.values()),
                    sum(len(boxes) for boxes in at_line.values())))
    text = "\n".join(lines) + "\n"
    open(arguments.report, "w").write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
cut_parser = commands.add_parser("cut")
cut_parser.add_argument("--gds", required=True)
cut_parser.add_argument("--settings", required=True)
cut_parser.add_argument("--kit-gds", nargs="+", required=True)
cut_parser.add_argument("--kit-only", action="store_true")
cut_parser.add_argument("--plant-via-array", action="store_true")
cut_parser.add_argument("--out", required=True)
judge_parser = commands.add_parser("judge")
judge_parser.add_argument("--run-dir", required=True)
judge_parser.add_argument("--kit-run-dir", required=True)
judge_parser.add_argument("--settings", required=True)
judge_parser.add_argument("--report", required=True)
judge_parser.add_argument("--expect-rules", type=int, required=True)
judge_parser.add_argument("--expect-kit-rules", type=int, required=True)
arguments = parser.parse_args()
if arguments.command == "cut":
    cut(arguments)
else:
    judge(arguments)
