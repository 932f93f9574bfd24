#!/usr/bin/env python3
"""RTL files of a design configuration"""

import glob
import json
import sys

# Expand each pattern in order, once per file
config = json.load(open(sys.argv[1]))
files = []
for pattern in config["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        print(f"design_files: {pattern} matches nothing", file=sys.stderr)
    files.extend(name for name in matches if name not in files)
print(" ".join(files))
