#!/usr/bin/env python3
# ======================================================================
# break_chain.py           Writes a netlist with one scan chain broken
# ======================================================================

import argparse
import pathlib
import sys

from netlist import NetlistError, read_netlist


def flop_at(order, chain, position):
    for line in order.read_text().splitlines():
        fields = line.split(" ", 3)
        if len(fields) == 4 and fields[0] == str(chain) and fields[1] == str(position) and fields[2] == "flop":
            return fields[3]
    raise NetlistError(f"{order}: chain {chain} has no flop at position {position}")


def si_span(module, name):
    for instance in module.instances:
        if instance.name == name:
            if "SI" not in instance.spans:
                raise NetlistError(f"{name} has no SI connection")
            return instance.spans["SI"]
    raise NetlistError(f"no instance {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--swap", type=int, nargs=2, metavar="POSITION")
    action.add_argument("--cut", type=int, metavar="POSITION")
    arguments = parser.parse_args()

    try:
        text = pathlib.Path(arguments.netlist).read_text()
        module = next(iter(read_netlist(arguments.netlist).values()))
        order = pathlib.Path(arguments.order)

        # Swap: the two flops exchange their scan inputs, which cuts the
        # flops between them out of the chain into a loop of their own.
        if arguments.swap:
            first, second = (flop_at(order, arguments.chain, position) for position in arguments.swap)
            spans = sorted([si_span(module, first), si_span(module, second)])
            (start_a, end_a), (start_b, end_b) = spans
            text = (text[:start_a] + text[start_b:end_b] + text[end_a:start_b] +
                    text[start_a:end_a] + text[end_b:])
            change = f"swapped the scan inputs of {first} and {second}"

        # Cut: the flop's scan input is left open.
        else:
            name = flop_at(order, arguments.chain, arguments.cut)
            start, end = si_span(module, name)
            text = text[:start] + text[end:]
            change = f"left the scan input of {name} open"
    except (NetlistError, OSError) as error:
        print(f"BREAK FAIL  {error}")
        return 1

    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text(text)
    print(f"chain {arguments.chain}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
