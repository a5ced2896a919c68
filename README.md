# FRL Transmit Adapter (frltx)

The FRL transmit adapter `frltx` is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router, built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). It takes two DisplayPort streams that the router tunnels to it, each a 64-bit valid/ready stream on `core_clk`, and sends each as FRL traffic on one HDMI port of four lanes. Each lane drives a 36-bit PHY output, two characters every lane clock, on `phy_a` (3.000 ns, 12 Gb/s) or `phy_b` (4.500 ns, 8 Gb/s) of its port. A register port (request and acknowledge, 10-bit address, 32-bit data) sets the block up. The top level holds the per-port ingress, decapsulator, video and auxiliary buffers in ten SRAM macros, packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Floorplan of the top level](runs/frltx_floorplan.png)

The picture is the top level's floorplan as routed in run rel-18 (`make floorplan-picture`), with the eight lane partitions in the south row, each port's four video SRAMs and its auxiliary SRAM in the north strip, and the top's own cells coloured by unit.

## 1. Release

**Release 1.6**, commit 4181d94, from run rel-18 (`make signoff` at 8 threads, `runs/release_1_6.rst`). Rel-18 ran in a clone of the project outside its folder, and reused the partition stages up to detailed routing that run rel-10 had built at commit dc97341; no input of theirs changed between the two commits. Every later stage ran at 4181d94, the partition's ECO stage first. The commits after it change documents and records, and commit c876358 adds a power-up run to the top bench with its bad input and corrects the reset probe's FIFO depth; neither the design nor any input of the layouts or of sign-off changed.

In release 1.6 the partition's outline is fixed at the plan's 36.720 x 72.400 um in its flow settings, not solved from the synthesized netlist; the floorplan stage stops if the netlist and its taps fill the core to other than 62% within one point, and the target check fails on any other outline (`make test-check-targets`, with an outline of 37.584 x 70.240 um as its bad input). The die is 328.32 x 115.83 um, 38,029.3 um2. The partition's ECO stage gives the clock switch's `u_or` the SLVT flavour of the kit's OR2x2 on the routed database, since the RVT gate falls 3 to 9 ps slower than it rises and so shortens the lane clock's low phase, and repairs the shift hold that the earlier lane clock costs, with 5 ps more repair margin on `phy_rst_n`. No RTL changed, and no ECO or metal patch was made outside the flow's stages. The runs that led here are in `runs/release_1_6.rst`, sections 2 and 3.

Every figure below is rel-18's unless its row names another run. The partition `frltx_lane` gives SIGNOFF PASS. The top `frltx` gives SIGNOFF OPEN with the die-area goal open, so the design is not signed off. Earlier releases are recorded in `runs/release.rst` and `runs/release_1_1.rst` to `runs/release_1_5.rst`, the items closed up to release 1.2 in `runs/history.rst`, and every run in `runs/runs.rst`.

## 2. Targets and Results

Each target is listed below with its measured result and the run that measured it.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload`, rel-18 sign-off | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release`, rel-18 sign-off | met |
| Restart after a rate switch or lane reset with the lanes skewed by 0 to 2 lane clocks (DR-1) | four lanes start on one lane clock edge | 24 of 24 releases on one edge; the run fails with one lane a lane clock late | bench `test=skewed_release`, `make skewed-release` (CI) | met |
| Port restart, enable before Off, training setting (release 1.4 repairs) | specification, sections 6.8, 6.9 and 8 | the top bench's `test=flush_restart`, `flush_sweep`, `lane_restart` and `enable_restart`, and the partition bench's `test=restart` and `train_skew`, each failing on the RTL before its repair, pass | CI at commit 93dddf3; `runs/release_1_4.rst`, section 2 | met |
| Lane flags after a core reset (release 1.5 repair) | interface, sections 4.3 and 6.1: `IRQ_STATUS` and the lane flags of `PSTAT` 0 with no lane released since the core reset | the top bench's `test=reset_core_first`, seeds 1 and 2 (every lane powered up with its underrun flag set and its lane clock stopped, the core reset first), reads 0; on the RTL before the repair it read `IRQ_STATUS` 32'h10 and 32'h30 | CI at commit 93dddf3; `runs/release_1_5.rst`, section 2 | met |
| Rate switch under traffic on the routed netlists with SDF, SS and FF (DR-8) | no switch output pulse under 1.5 ns; the four lanes of a port restart on one lane clock | shortest pulse at `u_or/Y` 1.4867 ns at SS and 1.4953 ns at FF (top run), 1.4961 and 1.4993 ns (partition run); 7 restarts per lane, each on one edge for the four lanes of a port | rel-18, `make rate-switch-timed` | open (pulse) |
| Bench runs | all pass | every run of `tb/run_bench.sh` (the reset test matrix, with a power-up run that starts both ports' ready registers high while the core reset is in force, and the directed collision run included); `tb/run_reset_bad_input.sh`: its five bad inputs fail on their checks, among them that power-up run on a copy of the RTL whose ready register has no reset; sign-off's bench check 19 of 19 (top) and 16 of 16 (partition); the partition bench on the RTL and 11 of 11 on the routed partition netlist | CI at commit c876358; rel-18 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | rel-18 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, and 17 of 20 in control (1 more in control proved equivalent), caught at the top; 30 of 30 and 19 of 20 in control in the partition's run, with the partition bench (survivors in `runs/release_1_6.rst`, section 4, and `runs/checks_1_2.rst`, section 2) | rel-18 sign-off | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (lock not applicable outside the project folder); setup +19.1 ps, hold +9.3 ps | rel-18 | met |
| Lane IR drop | at most 1.0% | 0.13% (0.93 mV) on VDD, 0.19% (1.36 mV) on VSS, at 1.781 mW | rel-18 sign-off | met |
| Partition utilization, SLVT share | 62% at the start; SLVT at most 32% | 61.6% at the floorplan, 71.0% routed; SLVT 31.3% of 11,170 cells | rel-18, `make utilization-lane` | met |
| Partition cells | 20,000 planned | 11,170 routed (9,160 synthesized) at FIFO depth 27 | rel-18 | planned size corrected |
| Lane output skew per port | at most 100 ps | at most 29.0 ps at SS and 14.7 ps at FF, every port and functional mode | rel-18, `make lane-skew` | met |
| core_clk insertion and skew, port registers (DR-6, DR-7) | insertion at most 595 ps, skew at most 100 ps, port registers within 30 ps of their mean | insertion 494.7 ps at SS and 296.6 ps at FF; skew 76.4 and 43.7 ps; port registers within 25.2 and 20.2 ps | rel-18, `make clock-report` | met |
| Partition clock pins in shift | within the partition's 30 ps budget | at the pins 12.7 to 19.6 ps at SS and 3.2 to 7.2 ps at FF (at the cells behind them 24.4 to 31.3 and 11.4 to 15.7 ps) | rel-18, `make clock-report` | met |
| Top setup and hold, extracted, 5% OCV, every mode and corner | slack at least 0 | sign-off: setup +11.2 ps, hold +6.6 ps at FF and +2.4 ps at SS (an SRAM read path, estimate); flat with the partitions' SPEF: setup +19.5 ps, hold +2.4 ps at SS and +0.3 ps at FF (in shift, a partition's underrun synchronizer), shift included | rel-18, `signoff run`, `make flat-timing` | met |
| Top IR drop | at most 2.0% | 1.06% (7.40 mV) on VDD and 0.82% (5.75 mV) on VSS; estimate: SRAM power from Liberty plus 4 mW | rel-18 sign-off | met |
| Top power | (reported) | 125.51 mW at TT on the workload (an estimate, since the SRAMs' power rests on their typical-only model) | rel-18 sign-off | reported |
| Top utilization outside the partitions | 56% | 37.9% routed | rel-18, `make utilization-top` | open |
| Die area | at most 32,200 um2 (goal) | 38,029.3 um2, 328.32 x 115.83 um (2.83 : 1), partitions of 36.720 x 72.400 um, 4.32 um channels | rel-18 sign-off | open |
| Scan flush | every chain | 2 partition chains and 20 top chains flush on the routed netlists | rel-18, `make scan-sim-lane`, `make scan-sim-top` | met |
| Four-state reset | no X at the outputs after the resets | RTL: none on 3,227 core edges from an all-X start; routed netlists: 68 unknown `phy_data` bits of port 0 at the first block's parity, which the restart proof shows to be the simulation's pessimism (section 3) | rel-18, `tb/probe/run_xstate.sh`, `make xstate-netlist`; rp-1, `make rs-restart-proof` | open (netlist run) |
| Top to GDS | routed database and GDS | no global-route overflow; detailed routing ends at 0 markers; routing and LVS pass | rel-18 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed (lock not applicable outside the project folder), the die-area goal open | rel-18 | open |
| Hand-off views of both levels | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin order | built; the Liberty models' setup, hold and clock-to-output arcs are tables over pin slew with the derates, each with an early model for the early analysis, and the SDC drives each clock port with the 40 ps ramp that the tables assume; the writers' bad inputs fail as they must | rel-18, `make handoff`, `make test-handoff` | met; the top's are from a top whose sign-off is OPEN |
| Top flow's hold at the partition outputs against flat timing | within 5 ps on the worst 100 paths of each mode at SS and FF | at most 4.3 ps optimistic; up to 30.7 ps (rel_start loops), 16.6 ps (scan_out budgets) and 12.2 ps (phy_data in shift, SS) pessimistic | rel-18, `make boundary-hold` | open |
| Hand-off models against the levels in full, SS and FF | at most 5 ps optimistic at any pin | 143 of 144 checks: the partition's models within 0.1 ps in setup and 0.6 ps in hold, the top's within 4.6 ps in hold and, but for one pin, in setup; the top's scan_shift model at SS is 5.1 ps optimistic at `phy_rst0_n`, the recovery item whose cause in the partition view's arc is unchanged (4.8 ps in rel-9) | rel-18, `make handoff-compare` | open (one pin) |

## 3. Open Items

Five items stand in `signoff/pending` (six rows) with their figures and causes:

1. **Die area and top utilization.** The die is 38,029.3 um2 (328.32 x 115.83 um, around eight partitions of 36.720 x 72.400 um) against the goal of 32,200 um2, and the top is 37.9% utilized outside the partitions against 56%. The 33.6 um SRAMs and the 24 rows under them set the north strip's height, and no outline of about 3:1 falls below about 33,800 um2 (`doc/spec.rst`, section 13, and attempts fl-1 to fl-5 in `runs/closure.rst`, sections 1 and 9).
2. **Timed rate switch.** The shortest lane clock pulse at `u_or/Y` is 1.4867 ns at SS and 1.4953 ns at FF in the top run, and 1.4961 and 1.4993 ns in the partition run, against 1.5 ns: the PHY clocks are driven at exactly 50% duty, and the cells from the PHY clock pin to `u_or` fall slower than they rise, 4.38 ps at SS in the routed partition, with the top's test clock mux and PHY clock buffers on top (design review DR-8 and DF-43, `runs/release_1_6.rst`, section 3). Every lane restarts 7 times, each on one edge for the four lanes of a port.
3. **Four-state run of the routed netlists.** `make xstate-netlist` finds 68 unknown `phy_data` bits of port 0, the parity of the first block after its release: the Reed-Solomon remainders keep the unknown of their power-up state through the block's first feed, which comes with the restart. `make rs-restart-proof` proves on rel-18's partition netlist that at such a feed the next remainders do not depend on the present ones, so the unknown is the four-state simulation's pessimism; the run itself still fails, and no RTL reset was added (`runs/release_1_5.rst`, section 4).
4. **The top flow's hold at the partition outputs against flat timing.** The flow reads the partitions' early views and is at most 4.3 ps optimistic, but `make boundary-hold` fails on three pessimistic classes: `rel_start_out` back into the same partition (30.7 ps at SS), whose common clock path the views cannot show, the `scan_out` port budgets, whose reference register differs between the two (16.6 ps), and `phy_data` paths in shift (12.2 ps at SS, not studied further). Every such path has at least 75.5 ps of hold slack in the flow (`runs/release_1_6.rst`, section 4).

5. **Hand-off model at `phy_rst0_n`.** The top's scan_shift model at SS is 5.1 ps optimistic in setup (recovery) at `phy_rst0_n` against the 5 ps limit of `make handoff-compare` (4.8 ps in rel-9, 5.3 ps in rel-5); its cause, in the partition view's arc, was not changed (`runs/release_1_6.rst`, section 1).

Three limits of the checks are also open, with two thin margins and a failing check of the project's own:

6. **Sampled DRC.** The top's deck runs on 82 of the die's 408 windows in each run, and rel-18's draw passed. The four draws on rel-4's GDS covered about 135 windows, an estimate (`runs/checks_1_2.rst`, section 1).
7. **One surviving mutant of the partition's run.** With `u_fifo.write_at_start_q` stuck at 0, only the end of a hold that the documents leave free moves (run lb-1, `runs/checks_1_2.rst`, section 2).
8. **Sign-off's hold at the partition outputs.** Sign-off reads one partition view per corner, whose clock-to-output follows the latest path, so its hold there is up to 25.4 ps optimistic at SS (run hc-1). Flat timing covers those paths and passes (hold +2.4 ps at SS and +0.3 ps at FF in rel-18).
9. **Thin hold.** Sign-off reads +2.4 ps of hold at SS on a video SRAM read path (an estimate, since the SRAM's timing rests on its typical-only model), and flat timing +0.3 ps at FF in shift from a partition's `u_control/underrun_q` to its synchronizer (`u_lane1`), where the partition alone reads +9.3 ps at worst; neither path was read further (`runs/release_1_6.rst`, section 4).
10. **`make check-top` on the placed top** passes the die (328.32 x 115.83 um) but fails the top's utilization (the open item) and "SRAMs flush with the core's north edge" (0 of 10): the floorplan snaps each SRAM 0.026 um down onto the M4 tracks, and the check wants the edges equal. The check runs in neither CI nor `make signoff`, and was not changed.

## 4. Tools

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), the ASAP7 platform, Verilator, Icarus Verilog 12 or later, KLayout and its Python module (`$PYTHON_EXE`) and Python 3 with docutils. Only SIGNOFF PASS is signed off. The top gives SIGNOFF OPEN, so it is not signed off, and the items that keep it open are listed in section 3 and in `signoff/pending`.

## 5. Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on both levels (the partition's with the partition bench as its extra bench), the partition bench and its bad inputs, the release run's bad input, the skewed release run with its bad input, every run of `tb/run_bench.sh` (the reset test matrix included) and the reset runs' bad inputs, the lane flow through global placement with its checks, the proof of the Reed-Solomon restart on the synthesized partition netlist with its bad input, `signoff run --early` on the placed lane and the synthesized top, the floorplan and scan target check with its bad inputs (a PHY pin on the wrong edge, the partition on an outline of 37.584 x 70.240 um), and a strict parse of the documents. Other targets are listed below. `THREADS` (8 unless set) gives the layout stages' threads, and changing it changes their results.

| Target | Result |
|---|---|
| `make bench` | the top-level testbench, all runs (`tb/run_bench.sh`) |
| `make lane-bench`, `make lane-bench-netlist` | the partition bench on the RTL and on the routed partition netlist, with its bad inputs |
| `make probes` | rate-switch probe and four-state reset simulation of the RTL |
| `make xstate-netlist`, `make test-xstate-netlist` | the four-state reset simulation on the routed netlists of both levels (Icarus), and its bad input |
| `make rs-restart-proof`, `make test-rs-restart-proof` | the proof (Yosys SAT) that at a feed with the restart the partition netlist's next Reed-Solomon remainders do not depend on the present ones, on the routed netlist unless `RS_PROOF_NETLIST` names another, and its bad input with the restart left free |
| `make place-lane`, `make place-top` | placed databases under `build/` |
| `make gds-lane`, `make abstract-lane`, `make gds-top` | routed databases, netlists, SPEF and GDS of each level, and the lane's LEF and one Liberty view per corner |
| `make timing-lane`, `make timing-top` | placed timing per mode |
| `make check-lane`, `make check-top`, `make test-check-targets` | floorplan and scan targets, the partition's outline and the top's die among them, and the bad inputs |
| `make utilization-lane`, `make utilization-top`, `make test-utilization` | routed utilization and SLVT share, and its bad input |
| `make scan-sim-lane`, `make scan-sim-top`, `make test-scan-sim` | scan flush of every chain on the routed netlists (Icarus), and its bad inputs |
| `make flat-timing`, `make lane-skew`, `make clock-report` | flat timing of both levels with every partition's SPEF, per-port lane output skew, and clock insertion, skew and slew, with each partition's shift clock pins against its budget (less the partition's own wiring, from a session of the partition alone); `make test-flat-timing test-lane-skew test-clock-report` feed them bad inputs |
| `make skewed-release` | the skewed release run (design review DR-1) and its bad input |
| `make rate-switch-timed`, `make test-rate-switch-timed` | rate switches under traffic on the routed netlists of both levels with their SDF at SS and FF (Icarus), and its bad input |
| `make handoff`, `make handoff-lane`, `make handoff-top`, `make test-handoff` | hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF, one SDC a mode, one Liberty model and its early model a mode and corner, and the pin-order file, and the writers' bad inputs |
| `make handoff-compare`, `make test-handoff-compare` | each hand-off model against its level in full at SS and FF, and its bad inputs |
| `make boundary-hold`, `make test-boundary-hold` | the top flow's hold on the worst 100 paths from partition outputs against flat timing, each mode at SS and FF, and its bad input |
| `make test-band-grid` | the grid stage's bad inputs for the rows below the partitions |
| `make pictures`, `make floorplan-picture` | the layout pictures under `runs/` (`runs/frltx_routed.png` and `runs/frltx_lane_routed.png` from rel-18, `runs/frltx_placed.png` from place-2), and the floorplan picture by unit (`runs/frltx_floorplan.png`) |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff run --record` at each level (writing `runs/signoff.csv`), every check above and the hand-off views, as four chains side by side once the top is routed. It runs outside CI. It took 2 h 43 min at 8 threads in rel-5, a full build; rel-18, which reused rel-10's partition up to detailed routing, took 2 h 10 min, and rel-10's partition had taken 50 min from the RTL to its views. Rel-18 ran all 29 steps. The steps' verdicts and times are in `build/signoff_run/summary.txt` |

The hand-off views of each level and the conditions of each are listed in `doc/integration.rst`, section 2. `build/` is a scratch folder, and every result rebuilds from the committed files.
