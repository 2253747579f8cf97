#!/usr/bin/env python3
"""Write the design description of the patched copy, with its files named from the project's root."""
import json
import os
import sys

source_dir = sys.argv[1]
design = json.load(open(os.path.join(source_dir, "design.json")))


def moved(path):
    copy = os.path.join(source_dir, path)
    return copy if os.path.exists(copy) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"] or []]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"] or []]
json.dump(design, open(sys.argv[2], "w"), indent=2)
open(sys.argv[2], "a").write("\n")
