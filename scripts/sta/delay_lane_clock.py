#!/usr/bin/env python3
# ======================================================================
# delay_lane_clock.py      Buffer chain ahead of a lane's clock pins
# ======================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="the top's netlist")
    parser.add_argument("out", type=Path)
    parser.add_argument("--instance", required=True, help="lane instance, such as u_lane3")
    parser.add_argument("--pins", required=True, help="comma-separated clock pins of the lane")
    parser.add_argument("--buffers", type=int, default=24)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()

    # Instance header up to the end of its connection list
    header = re.search(r"\bfrltx_lane\s+" + re.escape(arguments.instance) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{arguments.instance} is not a frltx_lane instance of {arguments.netlist}")
    connections = header.group(1)

    added = []
    for pin in arguments.pins.split(","):
        connection = re.search(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)
        if not connection:
            sys.exit(f"{arguments.instance} has no connection on {pin}")
        source = connection.group(1).strip()
        prefix = f"flat_delay_{arguments.instance}_{pin}"
        nets = [source] + [f"{prefix}_{index}" for index in range(1, arguments.buffers + 1)]
        for index in range(1, arguments.buffers + 1):
            added.append(f"  wire {nets[index]};")
            driven = nets[index - 1] + (" " if nets[index - 1].startswith("\\") else "")
            added.append(f"  {arguments.cell} {prefix}_buffer_{index} (.A({driven}), .Y({nets[index]}));")
        start, end = connection.span()
        connections = connections[:start] + f".{pin}({nets[-1]})" + connections[end:]

    text = text[:header.start(1)] + connections + text[header.end(1):]
    last = text.rfind("endmodule")
    if last < 0:
        sys.exit(f"{arguments.netlist} has no endmodule")
    text = text[:last] + "\n".join(added) + "\n" + text[last:]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"{arguments.out}: {arguments.buffers} x {arguments.cell} ahead of "
          f"{arguments.instance} {arguments.pins.replace(',', ' and ')}")


if __name__ == "__main__":
    main()
