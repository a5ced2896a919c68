#!/usr/bin/env python3
# ======================================================================
# drop_timing_group.py     Takes one timing group out of a Liberty model
# ======================================================================

# A bad input of the hand-off views (make test-handoff): the first
# timing() group of the given timing type goes, so that the model lacks
# an arc that the design has.

import re
import sys
from pathlib import Path


def main():
    path, timing_type = Path(sys.argv[1]), sys.argv[2]
    lines = path.read_text().split("\n")
    for index, line in enumerate(lines):
        if re.fullmatch(rf"\s*timing_type : {timing_type};", line):
            start = index
            while not re.fullmatch(r"\s*timing\(\) \{", lines[start]):
                start -= 1
                if start < 0:
                    sys.exit(f"{path}: no timing() group around line {index + 1}")
            depth = 0
            for end in range(start, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
            else:
                sys.exit(f"{path}: the timing() group at line {start + 1} does not close")
            path.write_text("\n".join(lines[:start] + lines[end + 1:]))
            print(f"{path}: took out the {timing_type} group at lines {start + 1} to {end + 1}")
            return 0
    sys.exit(f"{path}: no timing group of type {timing_type}")


if __name__ == "__main__":
    sys.exit(main())
