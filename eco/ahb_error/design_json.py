#!/usr/bin/env python3
"""Design description of the patched copy: the released one with its RTL, bench and model moved"""

import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    for prefix in ("rtl/", "tb/", "model/"):
        if path.startswith(prefix):
            return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path + "/").rstrip("/") for path in bench["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
