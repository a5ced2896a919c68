# FRL Transmit Adapter (frltx)

The FRL transmit adapter is the HDMI 2.1 fixed-rate-link (FRL) transmit block of a USB4 dock router. It takes two DisplayPort streams that the router tunnels to it and sends each as FRL traffic on one HDMI port of four lanes. It is built in ASAP7 with `core_clk` at 0.943 ns (1.06 GHz). The top level `frltx` holds the per-port ingress, decapsulator, video and auxiliary buffers (ten SRAM macros), packer, rate loop and port control, and the register port. The lane partition `frltx_lane` (lane FIFO, scrambler, Reed-Solomon parity, 16b/18b line code, training patterns and glitch-free lane clock switch) is hardened once and placed eight times along the south edge.

![Floorplan of the top level](runs/frltx_floorplan.png)

The picture shows the top level's floorplan as routed in run rel-4, the build of release 1.2 (`make floorplan-picture`): the eight lane partitions in the south row, each port's four video SRAMs in two mirrored pairs with the auxiliary SRAM on the inner side, and the top's own cells coloured by unit (port 1 paler than port 0), with clock-tree and repair cells in grey; the supply grid is left out. `runs/frltx_routed.png` is the routed layout of rel-4 and `runs/frltx_lane_routed.png` the routed partition with its fill (`make pictures`), and `runs/frltx_placed.png` the placed top of run place-2.

## Release 1.2

Release 1.2 is commit **40c8b10**. Its layouts and checks come from run rel-4, which built commit 1a7b7eb from a clean checkout with an empty `build/` by `make signoff` at 8 threads, from 03:41 to 08:09 UTC on 2026-12-27 (4 h 28 min, the machine shared with runs cr-1 and ho-1): both levels to GDS, `signoff run` at each level, the project's checks and the hand-off views (`runs/release_1_2.rst`). Rel-4 rebuilt release 1.1's layouts (run rel-3) byte for byte: the netlists and DEFs of both levels are the same files, and their SPEF and GDS differ only in the date stamp. Its hand-off timing models were written again at commit 40c8b10 (run ho-1, on rel-3's databases, which rel-4 reproduced), with setup, hold and clock-to-output arcs over pin slew. The commits after 1a7b7eb change no layout stage: the partition views' writer moved into a shared file and writes the same arcs. Every figure in this section and in the table below is rel-4's unless a row names another run. Releases 1.0 and 1.1 are recorded in `runs/release.rst` and `runs/release_1_1.rst`.

Release 1.2 adds to release 1.1 the clock report's shift budget judged at the partition pins, as the partition's shift repair takes it (commit 1a7b7eb), and hand-off Liberty models whose setup and hold arcs are tables over clock and data slew with the derates, and whose clock-to-output arcs follow the clock slew (commit 40c8b10). Release 1.1's single-valued hold arcs were up to 43.1 ps optimistic at SS at the top.

Checks added after release 1.2 (commits 885d8c4, 8f0e9af and 2f599dd; `runs/checks_1_2.rst`) judged rel-4's layouts again and change no layout stage: two more draws of the top's sampled DRC, a partition bench in sign-off and on the routed partition netlist, and the hand-off models against their levels in full, with early models for the early analysis. `make signoff` at the current commit has three more steps (`lane_bench_netlist`, `handoff_compare` and its bad input) and writes the early models; it has not run in full since, so those steps' figures come from the separate runs named below, which ran the same make targets on rel-4's layouts (lb-2, and ho-3 with hc-4).

- **Partition `frltx_lane`: SIGNOFF PASS** (27 checks passed, the lock check among them; setup +57.1 ps, hold +3.2 ps, die 2,658.5 um2 against the goal of 2,710; `runs/signoff_frltx_lane.txt`).
- **Top `frltx`: SIGNOFF OPEN, not signed off**: 28 checks passed, and the die-area goal is the one open item (38,029.3 um2 against 32,200). Setup +27.0 ps and hold +3.7 ps over every mode and corner (the hold path starts at an SRAM, whose view is typical only, so it is an estimate; +6.6 ps at FF), LVS, DRC (sampled windows), IR drop, clocks, gate-level simulation (22 of 22) and the partition's level check pass (`runs/signoff_frltx.txt`, `runs/signoff.csv`).
- With `--record`, the `record` check writes `runs/signoff.csv` and gives N/A.
- The project's own checks in rel-4 (`runs/release_1_2.rst`, section 1): 19 of the 21 steps of `make signoff` passed. Flat timing, lane skew and the clock report pass, with the partitions' shift clock pins 17.4 to 23.2 ps apart at SS against their 30 ps budget, as do scan flush of all 22 chains, the four-state reset runs of the RTL and of the routed netlists, the hand-off views and every bad input; the top's sign-off step passes as a step, since its verdict SIGNOFF OPEN exits 0. Two steps fail, each a listed open item: top utilization and the timed rate switch (shortest pulse).

Open, with figure and cause (details below the table and in `signoff/pending`):

1. **Die area** 38,029.3 um2 against the goal of 32,200, and **top utilization** 37.9% against 56%: the 33.6 um SRAMs and the 24 rows under them set the north strip's height; no outline of about 3:1 falls below about 33,800 um2 (`doc/spec.rst`, section 13; floorplan attempts fl-1 to fl-5).
2. **Timed rate switch**: shortest lane clock pulse 1.4849 ns at SS and 1.4942 ns at FF against 1.5 ns, the PHY clocks' exact 50% duty through cells whose rise and fall delays differ (DR-8). Every lane restarts 7 times, each on one edge for the four lanes of a port.
3. **Sampled DRC**: the top's DRC runs on 80 of the die's 396 windows in each run, favouring those with more wires. Four draws on rel-4's GDS (rel-4's own, drc-2, drc-3 and drc-4) passed, and cover about 135 windows, an estimate from the shapes of each window's file (`runs/checks_1_2.rst`, section 1).
4. **One mutant of the partition's run** survives sign-off's bench: `u_fifo.write_at_start_q` stuck at 0, which only moves the end of a hold that the documents leave free. The partition bench, sign-off's extra bench of the partition since commit 885d8c4, now catches `u_control.start_seen_q` stuck at 0 (run lb-1: 19 of 20 control mutants; 90% by the top bench alone, as a release counts it).
5. **Hand-off models against their levels in full** (`make handoff-compare`, runs hc-3 and hc-4): every pin within 4.8 ps except the lane's func_8g models at SS, 5.0 to 5.1 ps optimistic in hold at `phy_data` and `rel_start_out` against 5 ps, since the models are measured with an ideal ramp at the clock pin, and a driving cell on the pin's wiring shortens the level's own path from `phy_b_clk` by 9 ps, which one pin capacitance cannot follow. The top's own flow and sign-off read one partition view per corner with the latest clock-to-output, so their hold at the partition outputs is up to 25.4 ps optimistic at SS; flat timing covers those paths and passes (`runs/checks_1_2.rst`, section 3).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Ingress throughput (400-word burst) | 1000 words per 1000 cycles | 1000 | bench `test=workload`, rel-4 sign-off | met |
| Release-to-PHY-pin latency | at most 8 lane clocks, equal on the four lanes of a port | 6 on every lane, both ports and rates (an upper bound, counted from the port's move into Run) | bench `test=release`, rel-4 sign-off | met |
| Restart after a rate switch or lane reset with the lanes skewed by 0 to 2 lane clocks (DR-1) | four lanes start on one lane clock edge | 24 of 24 releases on one edge; the run fails with one lane a lane clock late | bench `test=skewed_release`, `make skewed-release` (CI) | met |
| Rate switch under traffic on the routed netlists with SDF, SS and FF (DR-8) | no switch output pulse under 1.5 ns; the four lanes of a port restart on one lane clock | shortest pulse at `u_or/Y` 1.4849 ns at SS and 1.4942 ns at FF (top run), 1.4949 and 1.4988 ns (partition run); 7 restarts per lane, each on one edge for the four lanes of a port | rel-4, `make rate-switch-timed` | open (pulse) |
| Bench runs | all pass | 21 of 21 (`tb/run_bench.sh`, with the reset test matrix and the directed collision run); sign-off's bench check 19 of 19 (top) and 16 of 16 (partition); the partition bench 10 of 10 on the RTL and on rel-4's routed partition netlist | CI at commit 40c8b10; rel-4 sign-off; runs lb-1 and lb-2 | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | rel-4 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 17 of 20 caught at the top; 30 of 30 and 18 of 20 in the partition's run, and 19 of 20 with the partition bench (survivors listed below) | rel-4 sign-off; run lb-1 | met |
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

## Open Items and Their Causes

- **RTL change after route-1.** Every gate-level run from the all-ones start failed in route-1, because the top's RTL assertions fired before the synchronized reset had acted (design review DF-11). The assertions now wait for their module's reset and stand outside synthesis, and the partition was rebuilt from that RTL (route-4), where all 22 gate-level runs pass. Route-1's shift-mode hold misses at three input ports (up to 13.9 ps) were closed in route-4 by repairing shift to a 30 ps margin, at the cost of 779 hold buffers. The top's routing runs since then called for no RTL change (their fixes are in the floorplan, clock tree and repair scripts), so **RTL freeze is declared at commit 3c19d4c** (`doc/spec.rst`, section 1.2). From here an RTL change names its reason, a report, a review finding or a failing test, in its commit message.
- **Top utilization and die area.** The SRAMs are 33.6 um tall and may not be turned a quarter, so the north strip must be about 37 um tall whatever the logic needs, and from route-18 on it has 24 rows under the SRAMs instead of 12, since with 12 the global router detoured the clock nets there (design review DF-24). With the partitions at 62% and a 3:1 die, the area outside the partitions is filled to 37.9% routed (rel-3 and rel-4), and the die (38,029.3 um2) misses the locked goal of 32,200 um2. `scripts/die_bounds.py` and section 13 of the specification show that no outline of about 3:1 falls below about 33,800 um2; attempts fl-1 to fl-5 (a shorter strip, narrower channels, a taller partition) overflowed at global route, lost timing or spread the clock (`runs/closure.rst`, sections 1 and 9).
- **Partition size.** The partition holds 11,280 routed cells (rel-3 and rel-4) at the largest accepted FIFO depth, against 20,000 planned. No logic is added to reach a size; the planned figures are corrected in `doc/spec.rst`.
- **Surviving mutants.** Four mutants survive the bench in the top's sign-off (the same four in rel-1, rel-3 and rel-4). Each was studied on a hand-made copy of the RTL, and none can be seen at the pins, so they stay listed as weaknesses of the bench rather than being removed: a stuck first stage of lane 4's clock-switch reset synchronizer (the leg leaves reset one clock early, within what the specification allows), a write-stopped flag stuck low in lane 2's FIFO (equivalent, since the space register is 0 whenever the flag is set), a stuck reset in port 0's packer video count (cleared one edge later by the port's clear), and a stuck reset in lane 2's block position counter (the read hold clears it one lane clock later). The partition's own sign-off run draws other mutants. Of release 1.0's three survivors there, the training register that kept running through a lane reset is now caught by the training run, which resets port 0's lanes in the middle of the PRBS-15 pattern and expects the pattern to start again from its seed. A release strobe held high for the whole request (`u_control.start_seen_q` stuck at 0) shows only at the partition's `rel_start_out`, because port control drops the request before any lane can leave its hold; the reset probe of `tb/run_bench.sh` now catches it, but sign-off's bench cannot use the probe. With `u_fifo.write_at_start_q` stuck at 0, the FIFO write side's hold ends one core cycle later when a lane reset ends before the hold handshake, which the specification leaves free. These two survive rel-3's and rel-4's partition runs (30 of 30 and 18 of 20 caught; `runs/release_1_1.rst`, section 5). Since commit 885d8c4 the partition bench, which sees `rel_start_out` at the partition's own pins, catches the first (run lb-1, 19 of 20); the second still survives.
- **Top gate-level simulation (closed).** Sign-off's gatesim failed 22 of 22 tests in route-11f from random starts. A lane clock switch may first hand over to phy_a with the lane clock stopped, so the bench now checks the lane outputs once the lane resets have been low for their 18 ns minimum, and the FIFO's write-pointer assertion, which had enabled itself on the power-up value of the top's last reset stage, waits for the first pointer restart (design review DF-17, commit f0d55fc, outside synthesis). The RTL bench passes from all ones and seeds 1 to 40, and sign-off's gatesim passes 22 of 22 on route-11f's and route-14's netlists.
- **Top IR drop (closed).** Route-14 dropped 2.09% on VSS at two SRAM clock buffers 3.6 um along the thin M1 and M2 rails from the one M5 stripe crossing their logic column. Each logic column between SRAMs now gets two M5 pairs of its own, and route-18 drops 0.99% (6.94 mV) on VSS and 1.07% (7.46 mV) on VDD, with each partition at its own power (design review DF-16). Sign-off takes each SRAM at its Liberty power at the workload plus the locked 4 mW, so these figures are estimates.
- **Top slack, electrical, clock slew and port skew (closed).** Route-16 missed setup by 17.1 ps on partition scan inputs and hold by 3.1 ps on partition inputs, had 3 pins over the slew limit, 6 clock pins at 145.5 ps of slew and port registers 54.8 ps from their mean. Route-18 meets them all at sign-off: setup +14.3 ps, hold +7.0 ps, clock-pin slew at most 18.3 ps at TT, port registers within 21.1 ps. Two packer INVx1 outputs at 346.5 and 323.8 ps of slew after detailed routing took their SLVT flavour in the ECO stage, which needs no new wire. The ECO stage's timing repairs, which route the nets they touch, stay off by default: on route-18 they ended at 284 router markers (`runs/closure.rst`, section 11).
- **Timed rate switch.** The PHY clocks are driven at exactly 50% duty, and every cell between a PHY clock pin and the switch output rises and falls at slightly different speeds, so one phase of phy_a at `u_or/Y` comes out short of 1.5 ns: 1.4849 ns at SS and 1.4942 ns at FF in rel-3's and rel-4's top runs (rel-1: 1.4855 and 1.4947 ns). On route-16's netlists, the 13.7 ps at SS split into 7.5 ps in the top's test clock mux (AO22x2), about 1 ps in its PHY clock buffers and 5.2 ps in the partition's two clock buffers, `u_gate_a` and `u_or` (design review DR-8). No pulse at a handover is shorter than the steady pulses. Up to route-18 the run also counted a second restart of port 0; that was the bench, whose reset task Icarus woke on the wrong port's event, so that port 0's lane reset fell in Run after its restart (`runs/release.rst`, section 6). With the task fixed (commit a646e90), every lane restarts 7 times in rel-1, rel-3 and rel-4, each time on one edge for the four lanes of a port, and the run fails if a lane reset meets another state of the clock legs than the one it is meant to test. Icarus cannot take conditional delays, timing checks or wire delays through module ports as written; how each is handled is given in `doc/spec.rst`, section 7.3.
- **Top DRC sampling.** Sign-off's deck runs on a sample of 80 of the die's 396 windows in each top run, favouring windows that hold more wires. Three more draws on rel-4's GDS (`signoff run --only drc --seed N`, runs drc-2 to drc-4) also passed. The report names no window; located from the shapes of each window's file, the four draws cover about 135 windows, about 100 of the 198 in the north strip and about 35 in the partition row, whose cells the partition's own DRC checks in full. The other windows were not run.
- **Flat timing (closed in release 1.1).** Release 1.0 (rel-1) missed shift hold inside the partitions by 32.8 ps at SS and 31.7 ps at FF: the PHY muxes took scan_clk from its pin, so a partition's PHY and core_clk pins shared only 52 ps of clock path, and the FIFO entries, whose clock gates hold their test enable at 1 in shift, were never repaired in shift (design review DF-20). The muxes now take scan_clk from the partition trunk (commit 3c13926), and rel-2, the first clean run with it, missed by 3.7 ps at FF on 18 paths, every one from FIFO entry 26 to the framer. The partition's shift repair now has a second pass (commit fe510b4) that times the paths between its core_clk pin and its PHY pins, with the gates' test enable held at 0 and 40 ps of hold uncertainty, the SDC's 10 ps plus the 30 ps pin budget of section 14 of the specification; it adds 178 delay cells. Rel-3 passes flat timing in every mode: setup +36.5 ps, hold +3.7 ps at SS (an SRAM path, estimate) and +6.6 ps at FF, and no FIFO entry path is among the worst (`runs/release_1_1.rst`, section 3).
- **Partition clock pins in shift (closed in release 1.2).** The partition's shift repair takes its three clock pins as arriving within 30 ps of each other, and times its own wiring from each pin to the cells behind it (section 14 of the specification). Release 1.1's clock report measured the spread at those cells, which counts that wiring (14.0 to 29.6 ps at SS from the edge at the SDC's driving cell, longer behind the PHY pins) a second time, and failed on lane 4 at SS (31.8 ps). Since commit 1a7b7eb the report takes each cell's arrival in a session of the partition alone off its flat arrival and judges what remains: 17.4 to 23.2 ps at SS and 6.4 to 9.9 ps at FF on rel-3's databases (run cr-1) and in rel-4. The PHY pins still come after `core_clk` at every partition, since their path leaves the trunk through the test mux and two BUFx12f stages against three trunk stages; a tap one trunk stage higher would save that stage (24.5 ps at SS) less the wire to the mux, and was not built (`runs/release_1_2.rst`, section 3).
- **Timing views with arcs over slew (closed in release 1.2 for the hand-off models).** Route-18 is the first top built and signed off with the partition views from the slew-table writer (commit dd6737c): each setup and hold arc is measured over input and clock slew with the derates loaded, and each clock-to-output arc over clock slew and load. On route-14's databases this brought every boundary pin within 5 ps of flat timing (`runs/closure.rst`, section 6). Until release 1.1 the hand-off Liberty models kept `write_timing_model`'s single values, whose hold arcs were up to 43.1 ps (top) and 25.8 ps (partition) optimistic at SS at small slews. Since commit 40c8b10 the same writer (`flow/slew_tables.tcl`) gives them the tables too, in a second session of each model; the setup arcs of the reset ports and of the partition's `ctl_lane_id`, all under `set_max_delay`, keep the single value (`doc/integration.rst`, section 2.3; `runs/release_1_2.rst`, section 4).
- **Lane ready after a core reset (closed in release 1.1).** In release 1.0, after every core reset each partition's input register of `ctl_flush` left reset at 0 for one cycle, the lane FIFO's write hold dropped and ran its handshake once, and `ctl_lane_ready` was high for about 7 cycles while the port was Off or flushing, which section 8 of the specification does not allow (design review DF-21). The register now resets to 1 (`rtl/lane/frltx_lane_control.sv`), and the reset probe checks that ready stays 0 until the partition samples `ctl_flush` low: the check failed in all 11 runs of the reset test matrix on release 1.0's RTL and passes on the fixed RTL. Release 1.1's partition is hardened from it, and its sign-off, gate-level simulation and four-state run pass.
- **Four-state reset of the netlists (closed).** `tb/probe/run_xstate.sh` runs the resets in Icarus with every register at X, Icarus's power-up value, and checks the outputs for X on 3,227 core edges after them. `make xstate-netlist` (`tb/probe/run_xstate_netlist.sh`) runs the same bench on the routed top netlist with the partition's netlist in its eight copies, with the kit's cell models in zero delay; it passed on rel-1's netlists after that release and, inside `make signoff`, on rel-3's (318 s) and rel-4's (477 s). Its bad input (`make test-xstate-netlist`), a partition netlist whose output register `u_output/phy_data[0]` takes its own QN so that no reset reaches it, must fail on port 0's `phy_data`. Registers whose X does not reach an output are not seen by this check.
- **Partition bench (since commit 885d8c4).** `tb/lane/frltx_lane_tb.sv` drives one partition at its ports as the top does, decodes every `phy_data` word with the specification's block layout, scrambler, Reed-Solomon parity and line code, and checks the collision outcomes of `doc/interface.rst`, section 7.2, at the partition's pins. It is sign-off's extra bench of the partition, which counts in the coverage and mutant checks but not at a release, and `make lane-bench-netlist` runs it on the routed partition netlist (a step of `make signoff`). Its first netlist run found the interface document's lane reset timing exact only in zero delay, now stated (design review DF-30, DF-32; `doc/test_plan.rst`, section 4).
- **Hand-off models against the levels in full (since commit 2f599dd).** `make handoff-compare` times each hand-off model in a wrapper under the hand-off SDC and its level in full, at SS and FF. With ho-1's models (run hc-1) every output was optimistic in hold, by up to 25.4 ps at the partition and 52.0 ps at the top, since a Liberty arc has one delay and the clock-to-output tables follow the latest path. Each model now has an early twin for the early analysis (`read_liberty -min`), and the partition's views for the top too, which the top's early models read (design review DF-31; `doc/integration.rst`, section 2.6).
- **Skewed release run outside sign-off's bench.** Its bench agent reaches inside the lanes to hold their synchronizers, which sign-off's design check forbids in the bench that it runs, so `test=skewed_release` runs from `tb/run_bench.sh` and `make skewed-release` (in CI) only.
- `signoff/pending` lists every open item of the sign-off command with its figure.

## Release 1.2: Hand-off Views

`make signoff` builds everything from a clean checkout (about 3 h 30 min at 8 threads in rel-4, and about 45 min more since the hand-off models got their arcs over slew; set `THREADS` to change the layout stages' threads, which changes their results). For the views alone, after both levels are built:

    make gds-lane abstract-lane gds-top   # both levels to GDS (about 2 h 20 min at 8 threads)
    make handoff                          # the views below, under build/handoff/LEVEL/ (72 min in ho-3, 6 sessions of 2 threads)
    make test-handoff                     # the writers' bad inputs
    make handoff-compare                  # the models against their levels in full (about 5 min)

Each level, `frltx_lane` and `frltx`, gets these files (`doc/integration.rst`, section 2, gives the conditions of each):

| View | Files | Notes |
|---|---|---|
| Layout | `LEVEL.gds` | the top's holds the partition's layout and empty SRAM cells (the kit has no SRAM layout) |
| Abstract | `LEVEL.lef` | outline, pins, and every layer in use obstructed |
| Netlist | `LEVEL.v` | final netlist with the scan chains, without taps, decaps and fill |
| Parasitics | `LEVEL.spef` | one per level: the kit has one extraction rules file |
| Constraints | `LEVEL_MODE.sdc` | MODE is `func_12g`, `func_8g` or `scan_shift` |
| Timing models | `LEVEL_MODE_CORNER.lib`, `LEVEL_MODE_CORNER_early.lib` | nine of each per level, the early model for the early analysis; CORNER is `slow` (SS, 0.63 V, 100 C), `typical` (TT, 0.70 V, 25 C) or `fast` (FF, 0.77 V, 0 C); setup and hold arcs are tables over clock slew (15 to 80 ps) and data slew (10 to 700 ps) with the derates, clock-to-output arcs tables over clock slew and load |
| Pin order | `LEVEL.pins` | signal pins of each edge, in order |

The partition's per-corner views under `build/frltx_lane/abstract/`, written by `make abstract-lane` one corner a session, serve the top's own flow and sign-off; they are not hand-off views. Both kinds get their tables from the same writer, `flow/slew_tables.tcl` (`doc/integration.rst`, section 2.3).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with Yosys and OpenROAD (`$FLOW_HOME`), the ASAP7 platform, Verilator, Icarus Verilog 12 or later, KLayout and its Python module (`$PYTHON_EXE`) and Python 3 with docutils.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks on both levels (the partition's with the partition bench as its extra bench), the partition bench and its bad inputs, the release run's bad input, the skewed release run with its bad input, every run of `tb/run_bench.sh` (the reset test matrix included) and the reset runs' bad inputs, the lane flow through global placement with its checks, `signoff run --early` on the placed lane and the synthesized top, the floorplan and scan target check with its bad input, and a strict parse of the documents. Other targets:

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
| `make handoff-lane`, `make handoff-top`, `make test-handoff` | hand-off views under `build/handoff/`: GDS, LEF, netlist, SPEF, one SDC a mode, one Liberty model and its early model a mode and corner, and the pin-order file, and the writers' bad inputs |
| `make handoff-compare`, `make test-handoff-compare` | each hand-off model against its level in full at SS and FF, and its bad inputs |
| `make pictures`, `make floorplan-picture` | the layout pictures under `runs/`, and the floorplan picture by unit (`runs/frltx_floorplan.png`) |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff run --record` at each level (writing `runs/signoff.csv`), every check above and the hand-off views, as four chains side by side once the top is routed; about 3 h 30 min at 8 threads before the hand-off models' arcs over slew (rel-4 on a shared machine took longer), and about 45 min more since, outside CI; the steps' verdicts and times are in `build/signoff_run/summary.txt` |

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
