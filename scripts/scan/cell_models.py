#!/usr/bin/env python3
# ======================================================================
# cell_models.py           Simulation models of the kit cells in use
# ======================================================================

import argparse
import pathlib
import re
import sys

from netlist import NetlistError, read_models

KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
USED_CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.MULTILINE)

# Flops and latches drive their outputs 20 ps after the clock. The clock
# tree has no delay here, so every capture edge then samples the value
# from before the launch, whatever the depth of the tree.
CLOCK_TO_OUTPUT_NS = 0.020


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Only the RVT models ship, so the kit's modules are renamed once
    # and every flavor (R, L, SL) is a wrapper around them.
    renamed = []
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            print(f"SCAN MODELS FAIL  {path} does not exist")
            return 1
        renamed.append(f"// {name}, modules renamed to *_kit\n")
        renamed.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_kit", path.read_text()))
    (out / "asap7_kit.v").write_text("\n".join(renamed))

    try:
        models = read_models([kit / name for name in KIT_FILES])
        sequential = set(read_models([kit / SEQUENTIAL_FILE]))
    except NetlistError as error:
        print(f"SCAN MODELS FAIL  {error}")
        return 1

    used = set()
    for path in arguments.netlists:
        if not pathlib.Path(path).is_file():
            print(f"SCAN MODELS FAIL  {path} does not exist")
            return 1
        used.update(USED_CELL.findall(pathlib.Path(path).read_text()))

    # Wrappers
    wrappers = ["`timescale 1ns / 1ps", ""]
    for base, flavor in sorted(used):
        model = models.get(f"{base}_ASAP7_75t_R")
        if model is None:
            print(f"SCAN MODELS FAIL  the kit has no model of {base}_ASAP7_75t_{flavor}")
            return 1
        delayed = model.name in sequential and not base.startswith("ICG")
        ports = ", ".join(model.port_order)
        wrappers.append(f"module {base}_ASAP7_75t_{flavor} ({ports});" if ports else
                        f"module {base}_ASAP7_75t_{flavor};")
        for port in model.port_order:
            wrappers.append(f"  {model.directions[port]} {port};")
        connections = []
        for port in model.port_order:
            if delayed and model.directions[port] == "output":
                wrappers.append(f"  wire {port}_cell;")
                wrappers.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        wrappers.append(f"  {base}_ASAP7_75t_kit u_kit ({', '.join(connections)});")
        wrappers.append("endmodule")
        wrappers.append("")
    (out / "asap7_cells.v").write_text("\n".join(wrappers))
    print(f"SCAN MODELS PASS  {len(used)} cells in {len({base for base, _ in used})} kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
