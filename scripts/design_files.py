#!/usr/bin/env python3
# ======================================================================
# design_files.py          Prints the RTL files of a design description
# ======================================================================

import json
import pathlib
import sys

description = pathlib.Path(sys.argv[1])
design = json.loads(description.read_text())
files = design["files"]
if not files:
    sys.exit(f"{description}: no RTL files")
for name in files:
    if not pathlib.Path(name).is_file():
        sys.exit(f"{description}: {name} does not exist")
print(" ".join(files))
