# FRL Transmit Adapter (frltx)

The FRL transmit adapter `frltx` is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router, built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). It takes two DisplayPort streams that the router tunnels to it, each a 64-bit valid/ready stream on `core_clk`, and sends each as FRL traffic on one HDMI port of four lanes. Each lane drives a 36-bit PHY output, two characters every lane clock, on `phy_a` (3.000 ns, 12 Gb/s) or `phy_b` (4.500 ns, 8 Gb/s) of its port. A register port (request and acknowledge, 10-bit address, 32-bit data) sets the block up. The top level holds the per-port ingress, decapsulator, video and auxiliary buffers in ten SRAM macros, packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Floorplan of the top level](runs/frltx_floorplan.png)

The picture is the top level's floorplan as routed in run rel-4 (`make floorplan-picture`), with the eight lane partitions in the south row, each port's four video SRAMs and its auxiliary SRAM in the north strip, and the top's own cells coloured by unit.

## 1. Release

**Release 1.2**, commit 40c8b10, from run rel-4 (`make signoff` from a clean checkout of commit 1a7b7eb, `runs/release_1_2.rst`).

Every figure below is rel-4's unless its row names another run. Runs lb-1, lb-2, ho-2, ho-3 and hc-1 to hc-4 ran later checks on rel-4's layouts (`runs/checks_1_2.rst`). `make signoff` now includes those checks, but it has not run in full since they were added. The partition `frltx_lane` gives SIGNOFF PASS. The top `frltx` gives SIGNOFF OPEN with the die-area goal open, so the design is not signed off. Releases 1.0 and 1.1 are recorded in `runs/release.rst` and `runs/release_1_1.rst`, the items closed up to release 1.2 in `runs/history.rst`, and every run in `runs/runs.rst`.

## 2. Targets and Results

Each target is listed below with its measured result and the run that measured it.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload`, rel-4 sign-off | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release`, rel-4 sign-off | met |
| Restart after a rate switch or lane reset with the lanes skewed by 0 to 2 lane clocks (DR-1) | four lanes start on one lane clock edge | 24 of 24 releases on one edge; the run fails with one lane a lane clock late | bench `test=skewed_release`, `make skewed-release` (CI) | met |
| Rate switch under traffic on the routed netlists with SDF, SS and FF (DR-8) | no switch output pulse under 1.5 ns; the four lanes of a port restart on one lane clock | shortest pulse at `u_or/Y` 1.4849 ns at SS and 1.4942 ns at FF (top run), 1.4949 and 1.4988 ns (partition run); 7 restarts per lane, each on one edge for the four lanes of a port | rel-4, `make rate-switch-timed` | open (pulse) |
| Bench runs | all pass | 21 of 21 (`tb/run_bench.sh`, with the reset test matrix and the directed collision run); sign-off's bench check 19 of 19 (top) and 16 of 16 (partition); the partition bench 10 of 10 on the RTL and on rel-4's routed partition netlist | CI at commit 40c8b10; rel-4 sign-off; runs lb-1 and lb-2 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | rel-4 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 caught at the top; 30 of 30 and 18 of 20 in the partition's run, and 19 of 20 with the partition bench (survivors in `runs/history.rst`, section 3, and `runs/checks_1_2.rst`, section 2) | rel-4 sign-off; run lb-1 | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +57.1 ps, hold +3.2 ps | rel-4 | met |
| Lane IR drop | at most 1.0% | 0.23% (1.64 mV) on VDD, 0.32% (2.27 mV) on VSS, at 1.680 mW | rel-4 sign-off | met |
| Partition utilization, SLVT share | 62% at the start; SLVT at most 32% | 71.6% routed (63.7% placed in place-2); SLVT 27.2% of 11,280 cells | rel-4, `make utilization-lane` | met |
| Partition cells | 20,000 planned | 11,280 routed (9,190 synthesized) at FIFO depth 27 | rel-4 | planned size corrected |
| Lane output skew per port | at most 100 ps | at most 30.6 ps at SS and 17.0 ps at FF, every port and functional mode | rel-4, `make lane-skew` | met |
| core_clk insertion and skew, port registers (DR-6, DR-7) | insertion at most 595 ps, skew at most 100 ps, port registers within 30 ps of their mean | insertion 496.3 ps at SS and 298.1 ps at FF; skew 80.7 and 47.7 ps; port registers within 26.6 and 20.3 ps | rel-4, `make clock-report` | met |
| Partition clock pins in shift | within the partition's 30 ps budget | at the pins 17.4 to 23.2 ps at SS and 6.4 to 9.9 ps at FF (at the cells behind them 26.0 to 31.8 and 12.9 to 16.6 ps) | rel-4 and cr-1, `make clock-report` | met |
| Top setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | sign-off: setup +27.0 ps, hold +3.7 ps; flat with the partitions' SPEF: setup +36.5 ps, hold +3.7 ps at SS (an SRAM path, estimate) and +6.6 ps at FF, shift included | rel-4, `signoff run`, `make flat-timing` | met |
| Top IR drop | at most 2.0% | 1.07% (7.46 mV) on VDD and 1.00% (7.03 mV) on VSS, each partition at its own 1.680 mW; estimate: SRAM power from Liberty plus 4 mW | rel-4 sign-off | met |
| Top power | (reported) | 124.66 mW at TT on the workload, of which 111.83 mW in the SRAMs (estimate) | rel-4 sign-off | reported |
| Top utilization outside the partitions | 56% | 37.9% routed | rel-4, `make utilization-top` | open |
| Die area | at most 32,200 um2 (goal) | 38,029.3 um2, 328.32 x 115.83 um (2.83 : 1), 4.32 um channels | rel-4 sign-off | open |
| Scan flush | every chain | 2 partition chains (2,411 scan flops) and 20 top chains flush on the routed netlists | rel-4, `make scan-sim-lane`, `make scan-sim-top` | met |
| Four-state reset | no X at the outputs after the resets | outputs checked on 3,227 core edges from an all-X start, on the RTL and on the routed netlists of both levels | rel-4, `tb/probe/run_xstate.sh`, `make xstate-netlist` | met |
| Top to GDS | routed database and GDS | no global-route overflow; 18 router markers between supply stripes and signal wires, cleared in the ECO stage by taking out 16 stripe pieces and cutting one strap gap; routing and LVS pass | rel-4 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, the die-area goal open | rel-4 | open |
| Hand-off views of both levels | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built; the Liberty models' setup, hold and clock-to-output arcs are tables over pin slew with the derates (ho-1), each with an early model for the early analysis (ho-2); the writers' bad inputs fail as they must | rel-4, ho-1 and ho-2, `make handoff`, `make test-handoff` | met; the top's are from a top whose sign-off is OPEN |
| Hand-off models against the levels in full, SS and FF | at most 5 ps optimistic at any pin | within 4.8 ps, but the lane's func_8g models at SS 5.1 ps in hold | runs hc-3 and hc-4, `make handoff-compare` | open |

## 3. Open Items

Three items stand in `signoff/pending` with their figures and causes:

1. **Die area and top utilization.** The die is 38,029.3 um2 against the goal of 32,200 um2, and the top is 37.9% utilized outside the partitions against 56%. The 33.6 um SRAMs and the 24 rows under them set the north strip's height, and no outline of about 3:1 falls below about 33,800 um2 (`doc/spec.rst`, section 13, and attempts fl-1 to fl-5 in `runs/closure.rst`, sections 1 and 9).
2. **Timed rate switch.** The shortest lane clock pulse is 1.4849 ns at SS and 1.4942 ns at FF against 1.5 ns, because the cells after the PHY clock pins rise and fall at slightly different speeds (design review DR-8, and `runs/history.rst`, section 5). Every lane restarts 7 times, each on one edge for the four lanes of a port.
3. **Hand-off models against their levels in full.** The lane's func_8g models at SS are 5.0 to 5.1 ps optimistic in hold at `phy_data` and `rel_start_out` against 5 ps, and every other pin is within 4.8 ps (runs hc-3 and hc-4, `runs/checks_1_2.rst`, section 3). The top's own sign-off reads one partition view per corner, so its hold at the partition outputs is up to 25.4 ps optimistic at SS (run hc-1), and flat timing covers those paths and passes.

Two limits of the checks are also open:

4. **Sampled DRC.** The top's deck runs on 80 of the die's 396 windows in each run. Four draws on rel-4's GDS passed and cover about 135 windows, an estimate from the shapes of each window's file (`runs/checks_1_2.rst`, section 1).
5. **One surviving mutant of the partition's run.** With `u_fifo.write_at_start_q` stuck at 0, only the end of a hold that the documents leave free moves (run lb-1, `runs/checks_1_2.rst`, section 2).

## 4. Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), the ASAP7 platform, Verilator, Icarus Verilog 12 or later, KLayout and its Python module (`$PYTHON_EXE`) and Python 3 with docutils. Only SIGNOFF PASS is signed off. The top gives SIGNOFF OPEN, so it is not signed off, and the items that keep it open are listed in section 3 and in `signoff/pending`.

## 5. Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on both levels (the partition's with the partition bench as its extra bench), the partition bench and its bad inputs, the release run's bad input, the skewed release run with its bad input, every run of `tb/run_bench.sh` (the reset test matrix included) and the reset runs' bad inputs, the lane flow through global placement with its checks, `signoff run --early` on the placed lane and the synthesized top, the floorplan and scan target check with its bad input, and a strict parse of the documents. Other targets are listed below. `THREADS` (8 unless set) gives the layout stages' threads, and changing it changes their results.

| Target | Result |
|---|---|
| `make bench` | the top-level testbench, all runs (`tb/run_bench.sh`) |
| `make lane-bench`, `make lane-bench-netlist` | the partition bench on the RTL and on the routed partition netlist, with its bad inputs |
| `make probes` | rate-switch probe and four-state reset simulation of the RTL |
| `make xstate-netlist`, `make test-xstate-netlist` | the four-state reset simulation on the routed netlists of both levels (Icarus), and its bad input |
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make gds-lane`, `make abstract-lane`, `make gds-top` | routed databases, netlists, SPEF and GDS of each level, and the lane's LEF and one Liberty view per corner |
| `make timing-lane`, `make timing-top` | placed timing per mode |
| `make check-lane`, `make check-top` | floorplan and scan targets |
| `make utilization-lane`, `make utilization-top`, `make test-utilization` | routed utilization and SLVT share, and its bad input |
| `make scan-sim-lane`, `make scan-sim-top`, `make test-scan-sim` | scan flush of every chain on the routed netlists (Icarus), and its bad inputs |
| `make flat-timing`, `make lane-skew`, `make clock-report` | flat timing of both levels with every partition's SPEF, per-port lane output skew, and clock insertion, skew and slew, with each partition's shift clock pins against its budget (less the partition's own wiring, from a session of the partition alone); `make test-flat-timing test-lane-skew test-clock-report` feed them bad inputs |
| `make skewed-release` | the skewed release run (design review DR-1) and its bad input |
| `make rate-switch-timed`, `make test-rate-switch-timed` | rate switches under traffic on the routed netlists of both levels with their SDF at SS and FF (Icarus), and its bad input |
| `make handoff`, `make handoff-lane`, `make handoff-top`, `make test-handoff` | hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF, one SDC a mode, one Liberty model and its early model a mode and corner, and the pin-order file, and the writers' bad inputs |
| `make handoff-compare`, `make test-handoff-compare` | each hand-off model against its level in full at SS and FF, and its bad inputs |
| `make pictures`, `make floorplan-picture` | the layout pictures under `runs/` (`runs/frltx_routed.png` and `runs/frltx_lane_routed.png` from rel-4, `runs/frltx_placed.png` from place-2), and the floorplan picture by unit (`runs/frltx_floorplan.png`) |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff run --record` at each level (writing `runs/signoff.csv`), every check above and the hand-off views, as four chains side by side once the top is routed. It runs outside CI. It took 3 h 26 min at 8 threads in rel-3, and the hand-off models' arcs over slew have added about 45 min since. The steps' verdicts and times are in `build/signoff_run/summary.txt` |

The hand-off views of each level and the conditions of each are listed in `doc/integration.rst`, section 2. `build/` is a scratch folder, and every result rebuilds from the committed files.
