# FRL Transmit Adapter (frltx)

The FRL transmit adapter is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router. It takes two DisplayPort streams that the router tunnels to it and sends each as FRL traffic on one HDMI port of four lanes. It is built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). The top level `frltx` holds the per-port ingress, decapsulator, video and auxiliary buffers (ten SRAM macros), packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Routed top level](runs/frltx_routed.png)

The picture shows the routed top level (run route-11f): eight lane partitions in the south row and, in the north strip, each port's four video SRAMs in two mirrored pairs with the auxiliary SRAM on the inner side, and the top logic between the ports and below the SRAMs. `runs/frltx_placed.png` shows the placed top of run place-2 and `runs/frltx_lane_routed.png` the routed partition with its fill. All are made by `scripts/layout_picture.py` (`make pictures`).

## Status

The design is **not signed off**. RTL freeze is declared at commit 3c19d4c. The partition gives **SIGNOFF PASS** in run route-4 (commit ebeaad7's files) and again in run route-12, which rebuilt it from commit da53de2's files (the same partition stages as the current commit's). The top has its first routed database and GDS, run route-11f (commit 201bcab's files, with route-4's partition views), built by `make gds-top`: detailed routing ended with 19 markers, all between the top's M5 supply stripes and partition pins below the partitions, and the ECO stage took those 16 stripe pieces out. `signoff run signoff/frltx.toml` ran in full on it: **SIGNOFF FAIL**. Setup and hold pass in every mode and corner (+54.1 ps, +2.4 ps), and routing, LVS, equivalence, crossings, bench, coverage, mutants and power pass (25 checks); electrical (scan_mode unbuffered, 2.66 ns of slew; packer select nets up to 0.42 ns), clock-pin slew (65.7 ps at TT on two pins), IR drop (21.1% against 2%, at the near SRAM pairs), and gate-level simulation (0 of 22, from random starts) fail, and DRC passes on the 80 of 396 windows that the deck ran on; the details are below and in `signoff/pending`. Route-11 moved each auxiliary SRAM to its near pair's inner side and kept cells out of the strip beside pin-less SRAM edges, which took the M6 shorts that had stalled routes 8 and 10 away (design review DF-15). The records are `runs/route_first.rst` and `runs/route_top.rst` (sections 9 to 14). Rows marked place-2 come from commit 9f56dfe, route-4 from ebeaad7, route-10 from 04b19b3's files, route-11 and route-11f from 201bcab's (route-11f is route-11's routing with the ECO stage of 201bcab; the stages up to detailed routing have not changed since ea704cf and 4dfab0e), both at 14 threads (`make gds-top THREADS=14`; the Makefile's default is 8, and a run repeats exactly only at its own thread count), and route-12 from da53de2's.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload` | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release` | met |
| Restart after a rate switch or lane reset with the lanes skewed by 0 to 2 lane clocks (DR-1) | four lanes start on one lane clock edge | 24 of 24 releases on one edge; the run fails with one lane a lane clock late | bench `test=skewed_release`, `make skewed-release` | met |
| Bench runs | all pass | 12 of 12 (`tb/run_bench.sh`), sign-off's bench check 19 of 19 | CI at commit 7e0a1a1 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 caught (4 survivors listed below) | `signoff run --only mutants` | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass, 7 not applicable (route-4); rebuilt from the committed partition stages, again SIGNOFF PASS with 26 checks passed, setup +61.0 ps and hold +6.9 ps (route-12, run in a clone outside the project folder, where the lock check had nothing to compare) | route-4, route-12, `signoff run signoff/frltx_lane.toml` | met |
| Lane setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | setup +59.2 ps, hold +8.6 ps (route-1: shift hold -13.9 ps) | route-4 | met |
| Lane DRC, LVS, routing | no marker | 0 router markers, DRC and LVS pass | route-4 | met |
| Lane IR drop | at most 1.0% | 0.30% at 1.67 mW | route-4 | met |
| Lane core_clk latency inside the partition | 200 ps share | 184 ps mean arrival at SS | route-4 | met |
| Partition utilization | 62% at the start | 63.7% placed (place-2), 71.0% routed | route-4 (`scripts/report_utilization.tcl`) | met |
| SLVT share | at most 32% | 27.8% lane | route-4 | met |
| Lane hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built | route-4, `make handoff-lane` | met |
| Top utilization outside the partitions | 56% | 39.9% routed (38.1% placed, place-2) | route-11f, `make utilization-top` | open (cause below) |
| Die aspect, channels | about 3:1, at most 10 um | 328.3 x 112.6 um (2.92 : 1), 4.32 um channels (place-2: 335.2 x 110.4 um) | route-11f | met |
| Partition cells | 20,000 planned | 11,046 routed (9,189 synthesized) at depth 27 | route-4 | planned size corrected |
| Top setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | sign-off: setup +54.1 ps, hold +2.4 ps, with the partition's timing views (route-4's); flat, with the partitions' SPEF: setup -15.0 ps (3 endpoints, a scan input into partition 1), hold -5.8 ps at FF (8, port 1's packer into partition 4), shift hold -68.3 ps (72, the partitions' synchronizer first stages) | route-11f, `signoff run`, `make flat-timing` | met at sign-off; flat timing open |
| Lane output skew per port | at most 100 ps | at most 41.0 ps at SS, 20.8 ps at FF | route-11f, `make lane-skew` | met |
| Scan flush | every chain | both lane chains pass on route-1's routed netlist; all 20 top chains (23,369 scan flops) pass on the routed top netlist | `make scan-sim-lane`, `make scan-sim-top` (route-11f) | met |
| Top to GDS | routed database and GDS | built by `make gds-top`; 19 router markers after 49 passes, all between M5 supply stripes and partition pins, cleared by taking out 16 stripe pieces in the ECO stage; sign-off's routing and LVS checks pass | route-11f | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; electrical, clocks, ir and gatesim fail (`signoff/pending`); DRC passes on 80 of 396 windows | route-11f, `signoff run signoff/frltx.toml` | open |
| core_clk insertion and skew, port registers (DR-6, DR-7) | insertion at most 595 ps, skew at most 100 ps, port registers within 30 ps of their mean | insertion 450.4 ps at SS and 279.4 ps at FF; skew 123.5 ps at SS and 88.0 ps at FF; port registers within 40.5 ps at SS and 27.9 ps at FF; lane clock insertion at most 354.1 ps | route-11f, `make clock-report` | open at SS |
| Top IR drop | at most 2.0% | 21.1% on VDD and 19.6% on VSS at the near SRAM pairs, 26 to 38 mV at the far pairs (estimate: SRAM power from Liberty) | route-11f, sign-off's ir check | open (design review DF-16) |
| Top hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built: GDS, LEF, netlist, SPEF, three SDC, nine Liberty views and the pin-order file (255 north, 294 south pins); six partitions' open `rel_start_out` outputs named as drivers without a load | route-11f, `make handoff-top` | built from a top that is not signed off |

Open items and their causes:

- **RTL change after route-1.** Every gate-level run from the all-ones start failed in route-1, because the top's RTL assertions fired before the synchronized reset had acted (design review DF-11). The assertions now wait for their module's reset and stand outside synthesis, and the partition was rebuilt from that RTL (route-4), where all 22 gate-level runs pass. Route-1's shift-mode hold misses at three input ports (up to 13.9 ps) were closed in route-4 by repairing shift to a 30 ps margin, at the cost of 779 hold buffers. The top's routing runs since then called for no RTL change (their fixes are in the floorplan, clock tree and repair scripts), so **RTL freeze is declared at commit 3c19d4c** (`doc/spec.rst`, section 1.2). From here an RTL change names its reason, a report, a review finding or a failing test, in its commit message.
- **Top utilization.** The SRAMs are 33.6 um tall and may not be turned a quarter, so the north strip must be about 37 um tall whatever the logic needs. With the partitions at 62% and a 3:1 die, the area outside the partitions is filled to 38.1% (39.9% routed, route-11f). The floorplan record gives the outlines tried (`runs/placement_first.rst`).
- **Partition size.** The partition holds about 10,400 routed cells at the largest accepted FIFO depth, against 20,000 planned. No logic is added to reach a size; the planned figures are corrected in `doc/spec.rst`.
- **Surviving mutants.** Four mutants survive the bench. Each was studied on a hand-made copy of the RTL, and none can be seen at the pins, so they stay listed as weaknesses of the bench rather than being removed: a stuck first stage of lane 4's clock-switch reset synchronizer (the leg leaves reset one clock early, within what the specification allows), a write-stopped flag stuck low in lane 2's FIFO (equivalent, since the space register is 0 whenever the flag is set), a stuck reset in port 0's packer video count (cleared one edge later by the port's clear), and a stuck reset in lane 2's block position counter (the read hold clears it one lane clock later).
- **Top gate-level simulation.** Sign-off's gatesim check fails 22 of 22 tests at the top: each fails from three of its four starts (seeds 1 and 3 and all-ones) and passes from seed 2. The RTL bench built with Verilator's random initialization fails the same way, so the netlists are not the cause. From all-ones, a partition's lane clock switch stops the lane clock from 3.4 ns until 12.4 ns, during the lane reset, and the lane output keeps the training word it loaded on the first edge into the window where the bench checks for zero; from seed 1, a power-up pulse on the top's synchronized core reset enables the lane FIFO's assertions before the real reset has acted (design review DF-17). The partition's own gate-level runs pass. Whether the bench, the assertions or the lane output's reset should change is open; each needs an RTL or bench change and a rebuild of both levels.
- **Top IR drop.** 21.1% on VDD and 19.6% on VSS against 2.0%, at the near SRAM pairs, where M6 is kept free between the end bands and the SRAMs' M5 straps (0.12 um at a 5.4 um pitch) join the grid only there; 26 to 38 mV at the far pairs. Each register file draws 5.8 mW in sign-off's power run against the plan's 4 mW. The SRAM grid needs rework, which changes the whole top (design review DF-16). These figures rest on the typical-only SRAM model and are estimates.
- **Top electrical and clock slew.** `scan_mode` and `scan_clk` are held by case analysis in func_12g, so no repair stage buffered them: `scan_mode` crosses the die unbuffered (2.66 ns of slew at SS) and `scan_clk` has no port buffer. Packer select nets reach 0.33 to 0.42 ns at SS in sign-off, where the flow reads them below 0.15 ns; on one of them (port 1's `_02941_`, a BUFx2 driving ten loads across the channel between partitions 5 and 6) the flow and sign-off read the same wire capacitance, 20.6 fF, so the difference lies in the slew they propagate, and its cause was not found. Two clock pins in the channel west of partition 1 have 65.7 ps of slew at TT against 60. An ECO that buffered and repaired these and routed the whole top again (route-11e) cleared the router but made sign-off's setup miss by 155.5 ps, so it was taken back; the ECO is to route only the nets it touches (`runs/route_top.rst`, section 12).
- **Top DRC sampling.** Sign-off's deck passes route-11f on the 80 of the die's 396 windows that it ran on; the other windows were not run. Route-11's GDS had thousands of M2 to M5 markers because the ECO stage wrote its database after extraction, which drops the router's patches; the stage now writes it first.
- **Flat timing and clock skew.** Flat timing with every partition's SPEF misses setup by 15.0 ps on scan inputs into partitions 1, 6 and 7 (the shift hold buffers at the pins), hold by 5.8 ps at FF from port 1's packer into partition 4, and shift hold by up to 68.3 ps on the first stages of the partitions' synchronizers, where in shift the lane clock reaches a partition about 100 ps before its core_clk. The sign-off check, which reads the partition's timing views, passes these paths. core_clk skew is 123.5 ps at SS against 100, and the port registers stand within 40.5 ps of their mean against 30 (DR-6).
- **Partition views of the top.** Route-11f was built and signed off with route-4's partition views. The committed partition stages build route-12, whose LEF is the same and whose Liberty arcs differ from route-4's by up to 37 ps (slow) and 18 ps (fast), so a clean `make` rebuilds the top from route-12's views, and the top was not yet built that way.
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
