#!/usr/bin/env python3
# ======================================================================
# edit_model.py            Shifts one arc or drops one pin of a model
# ======================================================================

# Bad inputs of the hand-off model check (make test-handoff-compare).
# 'shift' adds a number of ps to every value of one pin's first timing
# group of the given type; 'drop' takes one pin group out.

import argparse
import re
import sys
from pathlib import Path


def group_end(lines, start):
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return end
    sys.exit(f"the group at line {start + 1} does not close")


def pin_group(lines, pin):
    for index, line in enumerate(lines):
        if re.fullmatch(rf'\s*pin\("{re.escape(pin)}"\) \{{', line):
            return index, group_end(lines, index)
    sys.exit(f"no pin {pin} in the model")


def shift(lines, pin, timing_type, offset):
    first, last = pin_group(lines, pin)
    for index in range(first, last):
        if re.fullmatch(rf"\s*timing_type : {timing_type};", lines[index]):
            break
    else:
        sys.exit(f"pin {pin} has no {timing_type} arc")
    while not re.fullmatch(r"\s*timing\(\) \{", lines[index]):
        index -= 1
    end = group_end(lines, index)

    changed = 0
    for line_index in range(index, end):
        line = lines[line_index]
        if "index_" in line:
            continue
        match = re.match(r'(\s*(?:values\()?)"([^"]+)"(.*)', line)
        if not match:
            continue
        values = [float(value) for value in match.group(2).split(",")]
        text = ", ".join(f"{value + offset:.5f}" for value in values)
        lines[line_index] = f'{match.group(1)}"{text}"{match.group(3)}'
        changed += len(values)
    if not changed:
        sys.exit(f"the {timing_type} arc of {pin} has no values")
    return f"shifted {changed} values of the {timing_type} arc of {pin} by {offset:+.1f} ps"


def drop(lines, pin):
    first, last = pin_group(lines, pin)
    del lines[first:last + 1]
    return f"took out pin {pin}"


def main():
    parser = argparse.ArgumentParser(description="Shifts one arc or drops one pin of a Liberty model")
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", nargs=2, metavar=("TIMING_TYPE", "PS"))
    parser.add_argument("--drop", action="store_true")
    arguments = parser.parse_args()
    if bool(arguments.shift) == arguments.drop:
        sys.exit("give either --shift or --drop")

    lines = Path(arguments.model).read_text().split("\n")
    if arguments.drop:
        done = drop(lines, arguments.pin)
    else:
        done = shift(lines, arguments.pin, arguments.shift[0], float(arguments.shift[1]))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines))
    print(f"{arguments.out}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
