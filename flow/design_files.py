#!/usr/bin/env python3
"""Print the RTL file list of a design JSON, with its patterns expanded, for make."""
import glob
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
key = sys.argv[2] if len(sys.argv) > 2 else "files"
files = []
for pattern in design.get(key) or []:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"{sys.argv[1]}: {pattern} matches no file")
    files.extend(match for match in matches if match not in files)
print(" ".join(files))
