import argparse
import re
import sys

import klayout.db as kdb

# The open extractor ignores the FILLS of a DEF, so the metal fill of the GDS goes into a copy of the DEF as
# one grounded special net, which the extractor takes as wires to ground. That is the pessimistic case for
# setup, since floating fill couples less. The fill is drawn on datatype 22 of each metal.
FILL_LAYERS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
               ("TopMetal1", 126), ("TopMetal2", 134)]
FILL_DATATYPE = 22
FILL_NET = "FILL_METAL"


def fail(message):
    print("fill_def: " + message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# FILL SHAPES
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail("cannot read %s: %s" % (arguments.gds, error))
if len(layout.top_cells()) != 1:
    fail("%s has %d top cells" % (arguments.gds, len(layout.top_cells())))
top = layout.top_cell()
if abs(layout.dbu - 0.001) > 1e-9:
    fail("GDS unit %g um, the DEF counts in nm" % layout.dbu)

shapes = []
counts = []
for name, number in FILL_LAYERS:
    index = layout.find_layer(number, FILL_DATATYPE)
    region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    boxes = [polygon.bbox() for polygon in region.each() if polygon.is_box()]
    if region.count() == 0:
        fail("no fill on %s" % name)
    if len(boxes) != region.count():
        fail("%d fill shapes on %s are not rectangles" % (region.count() - len(boxes), name))
    counts.append("%s %d" % (name, len(boxes)))
    shapes += ["  + RECT %s ( %d %d ) ( %d %d )" % (name, box.left, box.bottom, box.right, box.top) for box in boxes]

# DEF COPY
text = open(arguments.def_file).read()
if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.MULTILINE):
    fail("%s does not count in nm" % arguments.def_file)
header = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.MULTILINE)
end = re.search(r"^END SPECIALNETS\n", text, re.MULTILINE)
if not header or not end:
    fail("%s has no SPECIALNETS section" % arguments.def_file)
if re.search(r"^- %s\b" % FILL_NET, text, re.MULTILINE):
    fail("%s already has a net %s" % (arguments.def_file, FILL_NET))

with open(arguments.out, "w") as out:
    out.write(text[:header.start()])
    out.write("SPECIALNETS %d ;\n" % (int(header.group(1)) + 1))
    out.write(text[header.end():end.start()])
    out.write("- %s\n%s\n  + USE GROUND ;\n" % (FILL_NET, "\n".join(shapes)))
    out.write(text[end.start():])
print("fill shapes: " + ", ".join(counts))
