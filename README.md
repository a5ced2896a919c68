# FRL Transmit Adapter (frltx)

The FRL transmit adapter is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router. It takes two DisplayPort streams that the router tunnels to it and sends each as FRL traffic on one HDMI port of four lanes. It is built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). The top level `frltx` holds the per-port ingress, decapsulator, video and auxiliary buffers (ten SRAM macros), packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Placed top level](runs/frltx_placed.png)

The picture shows the top level after detailed placement (run place-2): eight lane partitions in the south row, ten SRAMs in the north strip over their ports. It is made by `scripts/layout_picture.py`.

## Status

The design is **not signed off**. Both levels are synthesized at full size and placed on the designed floorplan; clock tree synthesis, routing, GDS and the full `signoff run` have not been done yet. The figures below come from commit 9f56dfe (run place-2) unless a row says otherwise.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload` | met |
| Bench runs | all pass | 10 of 10 | `signoff run --only bench` | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 17 of 20 caught (4 survivors listed below) | `signoff run --only mutants`, CI at f08618e | met |
| core_clk setup, placed, slow corner, ideal clocks | WNS no worse than -47 ps (placement target) | +136.2 ps lane, +85.0 ps top | place-2 | met |
| Partition utilization | 62% | 63.7% of the core (sized at 62%) | place-2, `make check-lane` | met |
| Top utilization outside the partitions | 56% | 38.1% | place-2, `make check-top` | open (cause below) |
| Die aspect | about 3:1 | 335.2 x 110.4 um, 3.04 : 1 | place-2 | met |
| Channels between partitions | at most 10 um | 4.32 um | place-2 | met |
| SLVT share | at most 32% | 29.7% lane, 0% top | place-2 | met |
| Partition cells | 20,000 planned | 9,435 placed (9,183 synthesized) at depth 27 | synthesis, place-2 | planned size corrected |
| Top cells of its own | 18,000 planned | 21,861 placed (20,773 synthesized) | synthesis, place-2 | met within the ceiling |
| Clock insertion, skew, lane output skew, IR drop, DRC, LVS | see the specification | not measured | none yet | open |

Open items and their causes:

- **Top utilization.** The SRAMs are 33.6 um tall and may not be turned a quarter, so the north strip must be about 37 um tall whatever the logic needs. With the partitions at 62% and a 3:1 die, the area outside the partitions is filled to 38.1%. The floorplan record gives the outlines tried (`runs/placement_first.rst`).
- **Partition size.** The partition holds 9,435 placed (9,183 synthesized) cells at the largest accepted FIFO depth, against 20,000 planned. No logic is added to reach a size; the planned figures are corrected in `doc/spec.rst`.
- **Surviving mutants.** Four mutants survive the bench (CI run at f08618e). Each was studied on a hand-made copy of the RTL, and none can be seen at the pins, so they stay listed as weaknesses of the bench rather than being removed: a stuck first stage of lane 4's clock-switch reset synchronizer (the leg leaves reset one clock early, within what the specification allows), a write-stopped flag stuck low in lane 2's FIFO (equivalent, since the space register is 0 whenever the flag is set), a stuck reset in port 0's packer video count (cleared one edge later by the port's clear), and a stuck lane reset in lane 2's block position counter (the read hold clears it one lane clock later).
- **Not yet built:** clock trees, routing, GDS, abstract views from a routed partition, SPEF, the hand-off SDC and pin-order files, the flat timing, clock and lane-skew scripts, the top's IR analysis with partition power, and the scan flush simulation. `signoff/pending` lists every open item with its figure.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), the ASAP7 platform, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and Python 3 with docutils.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's lock, design, bench and mutant checks on the top, lock and design on the partition, the lane flow through global placement with its checks, `signoff run --early` on the placed lane and the synthesized top, the floorplan and scan target check with its bad input, and a strict parse of the documents. Other targets:

| Target | Result |
|---|---|
| `make bench` | the top-level testbench, all runs (`tb/run_bench.sh`) |
| `make probes` | rate-switch probe and four-state reset simulation |
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make timing-lane`, `make timing-top` | placed timing per mode |
| `make check-lane`, `make check-top` | floorplan and scan targets |
| `make abstract-lane` | the lane's LEF and Liberty for the top |

`build/` is a scratch folder; every result rebuilds from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, shared wrappers and SRAM models |
| `tb/` | self-checking top-level testbench and probe simulations |
| `model/` | Python reference model |
| `tests/cases/` | generated test vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configuration and the Tcl stages from floorplan to placement |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |
