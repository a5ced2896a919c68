# FRL Transmit Adapter (frltx)

The FRL transmit adapter is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router. It takes two DisplayPort streams that the router tunnels to it and sends each as FRL traffic on one HDMI port of four lanes. It is built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). The top level `frltx` holds the per-port ingress, decapsulator, video and auxiliary buffers (ten SRAM macros), packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Placed top level](runs/frltx_placed.png)

The picture shows the top level after detailed placement (run place-2): eight lane partitions in the south row, ten SRAMs in the north strip over their ports. `runs/frltx_lane_routed.png` shows the routed partition with its fill (run route-1). Both are made by `scripts/layout_picture.py`.

## Status

The design is **not signed off**. The partition has been taken to GDS twice. Run route-4, at commit ebeaad7 with the RTL change listed below, gives **SIGNOFF PASS** for the partition. The top has clock trees but no routed layout: runs route-2 and route-3 stopped at global routing, and the cause and the next step are recorded in `runs/route_first.rst`. `make gds-lane abstract-lane gds-top` builds both levels from the committed files. The figures below name their runs; rows marked place-2 come from commit 9f56dfe.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload` | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release` | met |
| Bench runs | all pass | 11 of 11 | `signoff run --only bench` | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 caught (4 survivors listed below) | `signoff run --only mutants` | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass, 7 not applicable (route-1 was SIGNOFF OPEN on shift-mode hold and gatesim) | route-4, `signoff run signoff/frltx_lane.toml` | met |
| Lane setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | setup +59.2 ps, hold +8.6 ps (route-1: shift hold -13.9 ps) | route-4 | met |
| Lane DRC, LVS, routing | no marker | 0 router markers, DRC and LVS pass | route-4 | met |
| Lane IR drop | at most 1.0% | 0.30% at 1.67 mW | route-4 | met |
| Lane core_clk latency inside the partition | 200 ps share | 184 ps mean arrival at SS | route-4 | met |
| Partition utilization | 62% at the start | 63.7% placed (place-2), 71.0% routed | route-4 (`scripts/report_utilization.tcl`) | met |
| SLVT share | at most 32% | 27.8% lane | route-4 | met |
| Top utilization outside the partitions | 56% | 38.1% | place-2, `make check-top` | open (cause below) |
| Die aspect, channels | about 3:1, at most 10 um | 335.2 x 110.4 um (3.04 : 1), 4.32 um | place-2 | met |
| Partition cells | 20,000 planned | 11,046 routed (9,189 synthesized) at depth 27 | route-4 | planned size corrected |
| Scan flush | every chain | both lane chains pass on route-1's routed netlist; all 20 top chains pass on the placed netlists (place-2) | `make scan-sim-lane`, `make scan-sim-top` | open until the routed top |
| Top to GDS | routed database and GDS | stopped at global route: no overflow with clocks on M6 and M7, but setup -226.7 ps and hold -131.7 ps estimated before repair (route-2 had 2,121 edges of overflow) | route-2, route-3 | open |
| Top sign-off, flat timing, lane output skew, top clock insertion and skew | see the specification | not run, since the top has no routed layout | none yet | open |

Open items and their causes:

- **RTL change after route-1.** Every gate-level run from the all-ones start failed in route-1, because the top's RTL assertions fired before the synchronized reset had acted (design review DF-11). The assertions now wait for their module's reset and stand outside synthesis, and the partition was rebuilt from that RTL (route-4), where all 22 gate-level runs pass. Route-1's shift-mode hold misses at three input ports (up to 13.9 ps) were closed in route-4 by repairing shift to a 30 ps margin, at the cost of 779 hold buffers. RTL freeze is not declared yet, since the top has not been routed.
- **Top utilization.** The SRAMs are 33.6 um tall and may not be turned a quarter, so the north strip must be about 37 um tall whatever the logic needs. With the partitions at 62% and a 3:1 die, the area outside the partitions is filled to 38.1%. The floorplan record gives the outlines tried (`runs/placement_first.rst`).
- **Partition size.** The partition holds about 10,400 routed cells at the largest accepted FIFO depth, against 20,000 planned. No logic is added to reach a size; the planned figures are corrected in `doc/spec.rst`.
- **Surviving mutants.** Four mutants survive the bench. Each was studied on a hand-made copy of the RTL, and none can be seen at the pins, so they stay listed as weaknesses of the bench rather than being removed: a stuck first stage of lane 4's clock-switch reset synchronizer (the leg leaves reset one clock early, within what the specification allows), a write-stopped flag stuck low in lane 2's FIFO (equivalent, since the space register is 0 whenever the flag is set), a stuck reset in port 0's packer video count (cleared one edge later by the port's clear), and a stuck reset in lane 2's block position counter (the read hold clears it one lane clock later).
- **Top routing.** Clock nets on M4 and M5 left 2,121 edges of global-route overflow beside the near SRAM pairs, and the leaf clock nets routed around it arrived over 100 ps late (route-2). With clock nets on M6 and M7, run route-3 reached global routing with no overflow, but estimated setup at -226.7 ps and hold at -131.7 ps before repair, against +4.5 ps and +5.0 ps after the clock tree. The clock tree's estimate after its synthesis (M5's resistance) and at global route differ far more over the top's spans than in the partition; closing that gap comes before the top's detailed routing.
- **Own scripts not yet run on a routed top:** flat timing, lane output skew and clock insertion and skew (`mk/sta.mk`), the top's scan flush and routed utilization. Each has been seen to fail on its bad input. The scripts ran on route-1's lane with a placed top, where they fail as expected without a top clock tree.
- **Not yet built:** per-mode timing views, the hand-off SDC and pin-order files, and DR-1's skewed-release simulation. `signoff/pending` lists every open item of the sign-off command with its figure.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), the ASAP7 platform, Verilator, Icarus Verilog 12 or later, KLayout and its Python module (`$PYTHON_EXE`) and Python 3 with docutils.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on the top, and lock, design, bench and coverage on the partition, the release run's bad input, the lane flow through global placement with its checks, `signoff run --early` on the placed lane and the synthesized top, the floorplan and scan target check with its bad input, and a strict parse of the documents. Other targets:

| Target | Result |
|---|---|
| `make bench` | the top-level testbench, all runs (`tb/run_bench.sh`) |
| `make probes` | rate-switch probe and four-state reset simulation |
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make gds-lane`, `make abstract-lane`, `make gds-top` | routed databases, netlists, SPEF and GDS of each level, and the lane's LEF and one Liberty view per corner |
| `make timing-lane`, `make timing-top` | placed timing per mode |
| `make check-lane`, `make check-top` | floorplan and scan targets |
| `make utilization-lane`, `make utilization-top`, `make test-utilization` | routed utilization and SLVT share, and its bad input |
| `make scan-sim-lane`, `make scan-sim-top`, `make test-scan-sim` | scan flush of every chain on the routed netlists (Icarus), and its bad inputs |
| `make flat-timing`, `make lane-skew`, `make clock-report` | flat timing of both levels with every partition's SPEF, per-port lane output skew, and clock insertion, skew and slew; `make test-flat-timing test-lane-skew test-clock-report` feed them bad inputs |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff run` at each level and every check above; it takes hours and runs outside CI |

`build/` is a scratch folder; every result rebuilds from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, shared wrappers and SRAM models |
| `tb/` | self-checking top-level testbench and probe simulations |
| `model/` | Python reference model |
| `tests/cases/` | generated test vectors and their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configuration and the Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, sign-off excerpts, `signoff.csv` and layout pictures |
| `mk/` | make targets of the scan flush and the timing scripts |
| `scripts/` | the project's own checks (`scripts/sta`, `scripts/scan`) and stream-out |
