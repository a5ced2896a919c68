# FRL Transmit Adapter (frltx)

The FRL transmit adapter is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router. It takes two DisplayPort streams that the router tunnels to it and sends each as FRL traffic on one HDMI port of four lanes. It is built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). The top level `frltx` holds the per-port ingress, decapsulator, video and auxiliary buffers (ten SRAM macros), packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Routed top level](runs/frltx_routed.png)

The picture shows the routed top level (run route-14): eight lane partitions in the south row and, in the north strip, each port's four video SRAMs in two mirrored pairs with the auxiliary SRAM on the inner side, and the top logic between the ports and below the SRAMs. `runs/frltx_placed.png` shows the placed top of run place-2 and `runs/frltx_lane_routed.png` the routed partition with its fill. All are made by `scripts/layout_picture.py` (`make pictures`).

## Status

The design is **not signed off**. RTL freeze is declared at commit 3c19d4c. The partition gives **SIGNOFF PASS** in run route-4 (commit ebeaad7's files), in run route-12 (commit da53de2's files, rebuilt in a clone), and again in the project folder on route-12's GDS with the current RTL (setup +61.0 ps, hold +6.9 ps); run route-12b rebuilt it from commit cf3a371's files with the same database byte for byte. The top's latest routed run is route-14 (commit cf3a371's files, 8 threads, route-12's partition views), built by `make gds-top`: the global route had no overflow, detailed routing ended with the 19 markers between M5 supply stripes and partition pins that route-11 had, and the ECO stage took those 16 stripe pieces out. `signoff run signoff/frltx.toml` ran in full on it: **SIGNOFF FAIL**. Setup and hold pass in every mode and corner (+25.5 ps, +8.3 ps), and electrical, clocks and gate-level simulation, which failed in route-11f, now pass with routing, LVS, DRC (80 of 396 windows), equivalence, crossings, bench, coverage, mutants and power. IR drop misses on VSS by 0.09 points (2.09% against 2.0%, at two SRAM clock buffers 3.6 um from the nearest M5 stripe). The levels check first wanted the partition's own run on its current GDS; once that ran, sign-off on route-14 gave **SIGNOFF OPEN** with 28 checks passed and IR drop its only open check. Route-14 reworked the SRAM grid (design review DF-16), freed the test ports in the flow so that they are buffered and repaired, and splits slow clock leaves; the gate-level fix is in the bench and one assertion (DF-17). The records are `runs/route_first.rst` and `runs/route_top.rst` (sections 9 to 19). Rows marked place-2 come from commit 9f56dfe, route-4 from ebeaad7, route-10 from 04b19b3's files, route-11 and route-11f from 201bcab's at 14 threads, route-12 from da53de2's and route-14 from cf3a371's at 8 threads (`make gds-top THREADS=8`, the Makefile's default; a run repeats exactly only at its own thread count). The current commit's flow, constraints and RTL are cf3a371's, so `make gds-top THREADS=8` rebuilds route-14; route-15's denser M5 grid failed in its ECO stage and was taken back.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload` | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release` | met |
| Restart after a rate switch or lane reset with the lanes skewed by 0 to 2 lane clocks (DR-1) | four lanes start on one lane clock edge | 24 of 24 releases on one edge; the run fails with one lane a lane clock late | bench `test=skewed_release`, `make skewed-release` | met |
| Bench runs | all pass | 12 of 12 (`tb/run_bench.sh`), sign-off's bench check 19 of 19 | CI at commit 7e0a1a1 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 caught (4 survivors listed below) | `signoff run --only mutants` | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass, 7 not applicable (route-4); rebuilt from the committed partition stages, again SIGNOFF PASS with setup +61.0 ps and hold +6.9 ps (route-12, in a clone); and in the project folder on route-12's GDS with the current RTL, SIGNOFF PASS, 26 checks (route-12b rebuilt the same database) | route-4, route-12, route-12b, `signoff run signoff/frltx_lane.toml` | met |
| Lane setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | setup +59.2 ps, hold +8.6 ps (route-1: shift hold -13.9 ps) | route-4 | met |
| Lane DRC, LVS, routing | no marker | 0 router markers, DRC and LVS pass | route-4 | met |
| Lane IR drop | at most 1.0% | 0.30% at 1.67 mW | route-4 | met |
| Lane core_clk latency inside the partition | 200 ps share | 184 ps mean arrival at SS | route-4 | met |
| Partition utilization | 62% at the start | 63.7% placed (place-2), 71.0% routed | route-4 (`scripts/report_utilization.tcl`) | met |
| SLVT share | at most 32% | 27.8% lane | route-4 | met |
| Lane hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built | route-4, `make handoff-lane` | met |
| Top utilization outside the partitions | 56% | 40.6% routed (38.1% placed, place-2) | route-14, `make utilization-top` | open (cause below) |
| Die aspect, channels | about 3:1, at most 10 um | 328.3 x 112.6 um (2.92 : 1), 4.32 um channels (place-2: 335.2 x 110.4 um) | route-14 | met |
| Partition cells | 20,000 planned | 11,046 routed (9,189 synthesized) at depth 27 | route-4 | planned size corrected |
| Top setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | sign-off: setup +25.5 ps, hold +8.3 ps, with the partition's timing views (route-12's); flat, with the partitions' SPEF: setup -26.1 ps (1 endpoint, `scan_in[2]` into partition 1), hold +3.8 ps at FF, shift hold -9.1 ps at SS (3) and -34.3 ps at FF (260, between lane clock and core_clk registers inside partitions) | route-14, `signoff run`, `make flat-timing` | met at sign-off; flat timing open |
| Lane output skew per port | at most 100 ps | at most 31.2 ps at SS, 17.4 ps at FF; the run fails its parasitics check on one clock buffer left without load | route-14, `make lane-skew` | skew met; run open |
| Scan flush | every chain | both lane chains pass on route-1's routed netlist; all 20 top chains (23,369 scan flops) pass on the routed top netlist | `make scan-sim-lane`, `make scan-sim-top` (route-14) | met |
| Top to GDS | routed database and GDS | built by `make gds-top`; no global-route overflow; 19 router markers, all between M5 supply stripes and partition pins, cleared by taking out 16 stripe pieces in the ECO stage; sign-off's routing, LVS and DRC checks pass | route-14 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, IR drop open at 2.09% on VSS; electrical, clocks and gatesim (22 of 22) pass; DRC passes on 80 of 396 windows; 124.5 mW | route-14, `signoff run signoff/frltx.toml` | open (IR drop) |
| core_clk insertion and skew, port registers (DR-6, DR-7) | insertion at most 595 ps, skew at most 100 ps, port registers within 30 ps of their mean | insertion 489.8 ps at SS and 323.0 ps at FF; skew 159.7 ps at SS and 130.1 ps at FF; port registers within 52.8 ps at SS and 41.5 ps at FF; lane clock insertion at most 350.1 ps | route-14, `make clock-report` | open |
| Top IR drop | at most 2.0% | 1.39% on VDD and 2.09% (14.6 mV) on VSS, at two SRAM clock buffers in the column between port 1's near SRAMs (route-11f: 21.1% and 19.6%); estimate: SRAM power from Liberty plus 4 mW | route-14, sign-off's ir check | open |
| Top hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built: GDS, LEF, netlist, SPEF, three SDC, nine Liberty views and the pin-order file (255 north, 294 south pins); the leaf buffer left without load and six partitions' open `rel_start_out` outputs named as drivers without a load | route-14, `make handoff-top` | built from a top that is not signed off |

Open items and their causes:

- **RTL change after route-1.** Every gate-level run from the all-ones start failed in route-1, because the top's RTL assertions fired before the synchronized reset had acted (design review DF-11). The assertions now wait for their module's reset and stand outside synthesis, and the partition was rebuilt from that RTL (route-4), where all 22 gate-level runs pass. Route-1's shift-mode hold misses at three input ports (up to 13.9 ps) were closed in route-4 by repairing shift to a 30 ps margin, at the cost of 779 hold buffers. The top's routing runs since then called for no RTL change (their fixes are in the floorplan, clock tree and repair scripts), so **RTL freeze is declared at commit 3c19d4c** (`doc/spec.rst`, section 1.2). From here an RTL change names its reason, a report, a review finding or a failing test, in its commit message.
- **Top utilization.** The SRAMs are 33.6 um tall and may not be turned a quarter, so the north strip must be about 37 um tall whatever the logic needs. With the partitions at 62% and a 3:1 die, the area outside the partitions is filled to 38.1% placed and 40.6% routed (route-14). The floorplan record gives the outlines tried (`runs/placement_first.rst`).
- **Partition size.** The partition holds about 10,400 routed cells at the largest accepted FIFO depth, against 20,000 planned. No logic is added to reach a size; the planned figures are corrected in `doc/spec.rst`.
- **Surviving mutants.** Four mutants survive the bench. Each was studied on a hand-made copy of the RTL, and none can be seen at the pins, so they stay listed as weaknesses of the bench rather than being removed: a stuck first stage of lane 4's clock-switch reset synchronizer (the leg leaves reset one clock early, within what the specification allows), a write-stopped flag stuck low in lane 2's FIFO (equivalent, since the space register is 0 whenever the flag is set), a stuck reset in port 0's packer video count (cleared one edge later by the port's clear), and a stuck reset in lane 2's block position counter (the read hold clears it one lane clock later).
- **Top gate-level simulation (closed).** Sign-off's gatesim failed 22 of 22 tests in route-11f from random starts. A lane clock switch may first hand over to phy_a with the lane clock stopped, so the bench now checks the lane outputs once the lane resets have been low for their 18 ns minimum, and the FIFO's write-pointer assertion, which had enabled itself on the power-up value of the top's last reset stage, waits for the first pointer restart (design review DF-17, commit f0d55fc, outside synthesis). The RTL bench passes from all ones and seeds 1 to 40, and sign-off's gatesim passes 22 of 22 on route-11f's and route-14's netlists.
- **Top IR drop.** Route-11f dropped 21.1% at the near SRAM pairs, where one 0.12 um M5 strap per SRAM met M6 only at the pair's end bands. Route-14 gives each SRAM five M5 pairs and M7 pairs of its own, lets the core's M6 cross the near pairs, and runs M8 and M9 at 5.4 and 10.8 um (design review DF-16): VDD drops 1.39%, and VSS 2.09% at two SRAM clock buffers in the top row of the column between port 1's near SRAMs, 3.6 um from the nearest M5 stripe. Run route-15 halved the M5 pitch to 2.7 um, but the denser M5 pushed the partitions' output nets onto the bottom M6 straps, detailed routing ended with 38 markers, and the ECO stage's trim then cut those straps; the change was taken back (`runs/route_top.rst`, section 18). Sign-off takes each SRAM at its Liberty power at the workload (5.8 mW) plus the locked 4 mW, so these figures are estimates.
- **Top electrical and clock slew (closed).** In route-11f `scan_mode` crossed the die unbuffered (2.66 ns of slew at SS), `scan_clk` had no port buffer, an INVx1 on port 1's read data reached 0.40 ns after routing against the library's 0.32 ns, and a clock leaf running down a channel gave 65.7 ps at TT. The flow now frees the test ports from case analysis (and false-paths them, since the functional modes hold them constant), keeps a 25% slew margin in the repair at global route, and moves the sinks of a clock leaf over 50 ps at SS to a buffer among them; route-14 passes both checks.
- **Top DRC sampling.** Sign-off's deck passes route-14 on the 80 of the die's 396 windows that it ran on; the other windows were not run.
- **Flat timing and clock skew.** Flat timing with every partition's SPEF misses setup by 26.1 ps from `scan_in[2]` into partition 1 in the functional modes (sign-off, which reads the partition's view, gives that path +25.5 ps), and shift hold by 9.1 ps at SS and 34.3 ps at FF on paths inside partitions between lane clock and core_clk registers. Those paths need the partitions' core_clk and PHY clock pins to arrive together in shift, as in the partition's own sign-off; at global route they differed by up to 36 ps. core_clk skew is 159.7 ps at SS against 100, because the top's own registers span 348.9 to 489.8 ps, and the port registers stand within 52.8 ps of their mean against 30 (DR-6). The lane skew and clock report runs also fail their parasitics check on the clock leaf buffer that route-14's split left without load (all four of its sinks moved); moving such a buffer instead was tried in route-15 and taken back with it. The 105 latest top registers (port 1's packer, about 489 ps) hang on leaf 354 at the die's east end, about 45 um from its parent buffer.
- **Partition views of the top.** Route-14 was built and signed off with route-12's partition views, which the committed stages rebuild (route-12b). Route-11f used route-4's, whose Liberty arcs differ by up to 37 ps.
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
