# FRL Transmit Adapter (frltx)

The FRL transmit adapter is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router. It takes two DisplayPort streams that the router tunnels to it and sends each as FRL traffic on one HDMI port of four lanes. It is built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). The top level `frltx` holds the per-port ingress, decapsulator, video and auxiliary buffers (ten SRAM macros), packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Placed top level](runs/frltx_placed.png)

The picture shows the top level after detailed placement (run place-2): eight lane partitions in the south row, ten SRAMs in the north strip over their ports. `runs/frltx_lane_routed.png` shows the routed partition with its fill (run route-1). Both are made by `scripts/layout_picture.py`.

## Status

The design is **not signed off**. RTL freeze is declared at commit 3c19d4c. The partition gives **SIGNOFF PASS** in run route-4 (commit ebeaad7's files). The top reaches global routing with no overflow and with setup and hold met after repair (runs route-5 and route-6e), but its detailed routing stopped on nets that end on SRAM pins (DRT-0255) until the SRAMs were placed on the track grid, and run route-8's detailed routing was ended by the make time-out after twelve passes, at 308 markers, so the top has no routed database, GDS or sign-off run yet. Run route-10 rebuilt the top with the parasitics read before the SDC, the lane scan pins above their partitions and M6 free over the video SRAMs, and with a setup repair added to its func_12g stage it meets setup and hold in all three modes at global route (estimate); its detailed routing was stopped at this landing in its sixth pass with 817 markers, against route-8's 486 after five passes, again mostly on M6, so freeing M6 over the SRAMs did not help and the cause is open. The records are `runs/route_first.rst` and `runs/route_top.rst`. `make gds-lane abstract-lane gds-top` builds both levels from the committed files. Rows marked place-2 come from commit 9f56dfe, route-4 from ebeaad7, route-5 from commit 1a77fe8's files, route-6e from 343fcd1's, route-8 from eafc6bf's and route-10 from 04b19b3's (its last func_12g repair tried on its database at 3 threads; its make run used the stage without that repair).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload` | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release` | met |
| Restart after a rate switch or lane reset with the lanes skewed by 0 to 2 lane clocks (DR-1) | four lanes start on one lane clock edge | 24 of 24 releases on one edge; the run fails with one lane a lane clock late | bench `test=skewed_release`, `make skewed-release` | met |
| Bench runs | all pass | 12 of 12 (`tb/run_bench.sh`), sign-off's bench check 19 of 19 | CI at commit 7e0a1a1 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 caught (4 survivors listed below) | `signoff run --only mutants` | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass, 7 not applicable (route-1 was SIGNOFF OPEN on shift-mode hold and gatesim) | route-4, `signoff run signoff/frltx_lane.toml` | met |
| Lane setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | setup +59.2 ps, hold +8.6 ps (route-1: shift hold -13.9 ps) | route-4 | met |
| Lane DRC, LVS, routing | no marker | 0 router markers, DRC and LVS pass | route-4 | met |
| Lane IR drop | at most 1.0% | 0.30% at 1.67 mW | route-4 | met |
| Lane core_clk latency inside the partition | 200 ps share | 184 ps mean arrival at SS | route-4 | met |
| Partition utilization | 62% at the start | 63.7% placed (place-2), 71.0% routed | route-4 (`scripts/report_utilization.tcl`) | met |
| SLVT share | at most 32% | 27.8% lane | route-4 | met |
| Lane hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built | route-4, `make handoff-lane` | met |
| Top utilization outside the partitions | 56% | 38.1% | place-2, `make check-top` | open (cause below) |
| Die aspect, channels | about 3:1, at most 10 um | 335.2 x 110.4 um (3.04 : 1), 4.32 um | place-2 | met |
| Partition cells | 20,000 planned | 11,046 routed (9,189 synthesized) at depth 27 | route-4 | planned size corrected |
| Top timing at global route, after repair | slack at least 0 | setup +1.6 ps and hold +3.5 ps in func_12g and func_8g, shift hold +3.5 ps, with the SDC read after the parasitics as sign-off reads it; global-route estimates, not sign-off | route-10 | estimate only |
| Top PHY clock trees | matched from the south pin to the four partitions | hand-built binary trees, 100 to 128 ps at the partitions' pins (derated, clock tree stage) | route-5 | built, not yet measured on a routed top |
| Scan flush | every chain | both lane chains pass on route-1's routed netlist; all 20 top chains pass on the placed netlists (place-2) | `make scan-sim-lane`, `make scan-sim-top` | open until the routed top |
| Top to GDS | routed database and GDS | route-5 and route-6e stopped in detailed routing on 11 nets at the SRAM pin edges (DRT-0255); with the SRAMs on the track grid, route-8 passed that point and was down to 308 markers after twelve passes (2.5 hours at 8 threads) when the make time-out ended it; the markers stand over the SRAM pairs, mostly shorts on M6 | route-5 to route-8 | open |
| Top sign-off, flat timing, lane output skew, top clock insertion and skew, top hand-off views | see the specification | not run, since the top has no routed layout | none yet | open |

Open items and their causes:

- **RTL change after route-1.** Every gate-level run from the all-ones start failed in route-1, because the top's RTL assertions fired before the synchronized reset had acted (design review DF-11). The assertions now wait for their module's reset and stand outside synthesis, and the partition was rebuilt from that RTL (route-4), where all 22 gate-level runs pass. Route-1's shift-mode hold misses at three input ports (up to 13.9 ps) were closed in route-4 by repairing shift to a 30 ps margin, at the cost of 779 hold buffers. The top's routing runs since then called for no RTL change (their fixes are in the floorplan, clock tree and repair scripts), so **RTL freeze is declared at commit 3c19d4c** (`doc/spec.rst`, section 1.2). From here an RTL change names its reason, a report, a review finding or a failing test, in its commit message.
- **Top utilization.** The SRAMs are 33.6 um tall and may not be turned a quarter, so the north strip must be about 37 um tall whatever the logic needs. With the partitions at 62% and a 3:1 die, the area outside the partitions is filled to 38.1%. The floorplan record gives the outlines tried (`runs/placement_first.rst`).
- **Partition size.** The partition holds about 10,400 routed cells at the largest accepted FIFO depth, against 20,000 planned. No logic is added to reach a size; the planned figures are corrected in `doc/spec.rst`.
- **Surviving mutants.** Four mutants survive the bench. Each was studied on a hand-made copy of the RTL, and none can be seen at the pins, so they stay listed as weaknesses of the bench rather than being removed: a stuck first stage of lane 4's clock-switch reset synchronizer (the leg leaves reset one clock early, within what the specification allows), a write-stopped flag stuck low in lane 2's FIFO (equivalent, since the space register is 0 whenever the flag is set), a stuck reset in port 0's packer video count (cleared one edge later by the port's clear), and a stuck reset in lane 2's block position counter (the read hold clears it one lane clock later).
- **Top routing.** The gap between the clock tree's estimate and global routing that stopped route-3 is gone: with route-4's partition views and the hand-built PHY clock trees, global routing has no overflow and misses setup by 29.0 ps and hold by 17.0 ps before repair, and meets both after it (route-5). Detailed routing then stopped in its first pass on about ten nets that end on SRAM pins (DRT-0255), also with 1,084 shift hold buffers in place of 5,591 (route-6e). One tie cell for each mask pin left global routing unable to converge (route-6a), and wider SRAM columns moved the overflow to M6 (route-6c, route-6d). The cause was the SRAM pins, 24 nm squares of M4 that stood 18 nm off the M4 tracks: a scratch route of route-6e's database with the SRAMs moved onto the grid passed its first pass with no DRT-0255, and the floorplan now places them so (design review DF-12). Route-7, rebuilt that way, reached global routing with a much worse estimate (setup -267.7 ps, hold -91.0 ps before repair) and stopped in repair on a wire buffer that the legalizer could not place; route-8 continued it with a wider legalizer search, went through detailed routing's first pass with no DRT-0255, and came down to 308 markers after twelve passes, when the make time-out of 9,000 s ended it. Its markers stand over the SRAM pairs of each port, where M6 is the only horizontal layer that crosses the SRAM columns; 220 of the 523 left after four passes were shorts on M6. The top's routing stages now have a time-out of 8 hours. Route-8's setup estimate of -84.0 ps came from a flow that read the SDC before the parasitics, which chose the ports' reference register on timing without wires (design review DF-14); read as sign-off reads it, the same database misses by 75.8 ps, on lane 0's scan output to its pin north of the middle (`runs/route_top.rst`, sections 6 and 7).
- **Own scripts not yet run on a routed top:** flat timing, lane output skew and clock insertion and skew (`mk/sta.mk`), the top's scan flush and routed utilization, and the top's hand-off views. Each has been seen to fail on its bad input. The timing scripts ran on route-1's lane with a placed top, where they fail as expected without a top clock tree.
- **Flow changes after route-8.** Each stage now estimates or extracts its parasitics before it reads the SDC (`flow/cts.tcl`, `flow/route_global.tcl`, `flow/repair_modes.tcl`), since the SDC picks the ports' reference register from the wires loaded when it is read (design review DF-14); global routing reads the clocks alone first, so that it still knows its clock nets. The func_12g repair at global route takes out shift hold buffers on its setup misses within the hold slack that the shift stage writes (`flow/hold_trim.tcl`) and then repairs setup. Each partition's scan pins stand above it (`flow/frltx/floorplan.tcl`). Run route-10 took these to global routing, with M6 also kept free over all eight video SRAMs; that grid change raised the detailed router's markers and was taken back, so the grid is route-8's again (`runs/route_top.rst`, section 8). A setup ECO on the routed top (`flow/eco.tcl`, stage `5_6_eco`) takes out hold buffers and resizes with extracted parasitics; it has not run on a routed top. The shared scripts change the partition's stages from the clock tree on, and the partition was not rebuilt with them. The shift repair's inputs keep their minimum delay lowered by 26 ps, a correction made for the old order, until a run shows whether it is still needed.
- **Shared flow scripts after route-4.** The shift hold margin in `flow/repair_modes.tcl` is now set per level, with the partition's values unchanged, so the partition's stages would run again in a clean build with the same settings. The partition was not rebuilt after that change.
- **Skewed release run outside sign-off's bench.** Its bench agent reaches inside the lanes to hold their synchronizers, which sign-off's design check forbids in the bench that it runs, so `test=skewed_release` runs from `tb/run_bench.sh` and `make skewed-release` (in CI) only.
- `signoff/pending` lists every open item of the sign-off command with its figure.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), the ASAP7 platform, Verilator, Icarus Verilog 12 or later, KLayout and its Python module (`$PYTHON_EXE`) and Python 3 with docutils.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on the top, and lock, design, bench and coverage on the partition, the release run's bad input, the skewed release run with its bad input, the lane flow through global placement with its checks, `signoff run --early` on the placed lane and the synthesized top, the floorplan and scan target check with its bad input, and a strict parse of the documents. Other targets:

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
| `make skewed-release` | the skewed release run (design review DR-1) and its bad input |
| `make handoff-lane`, `make handoff-top`, `make test-handoff` | hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF, one SDC a mode, one Liberty model a mode and corner, and the pin-order file, and the writers' bad inputs |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff run` at each level, every check above and the hand-off views; it takes hours and runs outside CI |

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
