#!/usr/bin/env python3
"""Print the RTL files that a design file lists, one line, for make."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
