#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# A Metal5 strap, 2 um wide, crosses a TopMetal1 strap at (50, 10) um through a 6-cut TopVia1 array, so the
# strap is allowed 4 mA and the via 8.4 mA.
LAYOUT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_case + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420
      + ENCLOSURE 100 100 590 420  + ROWCOL 1 6  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
        + FIXED ( 50000 95000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6_case ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
ROWS = [
    "Metal5,10.0000,10.0000,Metal5,50.0000,10.0000,1.000e-03",
    "Metal5,50.0000,10.0000,Metal5,90.0000,10.0000,{east}",
    "Metal5,50.0000,10.0000,TopMetal1,50.0000,10.0000,2.000e-03",
    "TopMetal1,50.0000,10.0000,TopMetal1,50.0000,95.0000,2.000e-03",
]

# The overloaded case drives 5 mA into the eastern half of the strap. The stray case adds a row where the net
# has no metal.
CASES = {
    "good": {"east": "1.000e-03", "extra": []},
    "overload": {"east": "5.000e-03", "extra": []},
    "stray": {"east": "1.000e-03", "extra": ["Metal5,10.0000,30.0000,Metal5,20.0000,30.0000,1.000e-06"]},
}


def write(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "case.def"), "w") as handle:
        handle.write(LAYOUT)
    for name, case in CASES.items():
        os.makedirs(os.path.join(folder, name), exist_ok=True)
        rows = [row.format(east=case["east"]) for row in ROWS] + case["extra"]
        with open(os.path.join(folder, name, "VDD.current.csv"), "w") as handle:
            handle.write("\n".join([HEADER] + rows) + "\n")


def run(folder, name, lef):
    command = [sys.executable, os.path.join(ROOT, "signoff", "own", "em_check.py"), "--lef", lef,
               "--def", os.path.join(folder, "case.def"), os.path.join(folder, name, "VDD.current.csv")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Grid currents within, over and off the metal of a small layout")
    parser.add_argument("--out", required=True, help="folder for the layout and the current files")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--check", action="store_true", help="run the electromigration check on every case")
    arguments = parser.parse_args()
    write(arguments.out)
    if not arguments.check:
        return 0

    results = []
    code, output = run(arguments.out, "good", arguments.lef)
    results.append(code == 0 and output.rstrip().endswith("EM CHECK PASS"))
    print(f"within the limits: exit {code}")

    code, output = run(arguments.out, "overload", arguments.lef)
    over = re.search(r"^VDD\s+Metal5\s+\d+\s+(\d+)\s+(\S+)", output, re.M)
    print(f"5 mA on 2 um of Metal5: exit {code}, " + (f"{over.group(1)} over, ratio {over.group(2)}" if over else
                                                     "no Metal5 line"))
    results.append(code == 1 and over is not None and over.group(1) == "1" and "EM CHECK FAIL" in output)

    code, output = run(arguments.out, "stray", arguments.lef)
    print(f"row off the metal: exit {code}, " + ("unmatched row reported" if "match no metal" in output else
                                                "no unmatched row reported"))
    results.append(code == 1 and "1 rows match no metal" in output)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
