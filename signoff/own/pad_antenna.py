import argparse
import re
import sys

# The kit's I/O LEF gives the c2p pin of the output pads no gate area. Behind c2p sit two level shifters,
# each with gates of 2.75 x 0.13, 4.75 x 0.13 and 1.9 x 0.45 um (the kit's CDL of sg13g2_LevelUpInv), so
# 3.66 um2 in all. The copy gives the pin that area, so that the antenna check sees it.
GATE_AREA = 2 * (2.75 * 0.13 + 4.75 * 0.13 + 1.9 * 0.45)

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--master", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gate-area", type=float, default=GATE_AREA)
arguments = parser.parse_args()

text = open(arguments.lef).read()
macro = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (arguments.master, arguments.master), text, re.MULTILINE | re.DOTALL)
if not macro:
    print("pad_antenna: %s is not in %s" % (arguments.master, arguments.lef))
    sys.exit(1)
pin = re.search(r"(  PIN c2p\n    DIRECTION INPUT ;\n)", macro.group(1))
if not pin or "ANTENNA" in macro.group(1):
    print("pad_antenna: c2p of %s is not as expected" % arguments.master)
    sys.exit(1)
body = macro.group(1).replace(pin.group(1), pin.group(1) + "    ANTENNAGATEAREA %.4f ;\n" % arguments.gate_area)
open(arguments.out, "w").write(text[:macro.start(1)] + body + text[macro.end(1):])
