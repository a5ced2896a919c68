.. ======================================================================
.. release_1_6.rst          Release 1.6 and its runs
.. ======================================================================

===========
Release 1.6
===========

1. Run rel-18: Sign-off of Release 1.6
======================================

Release 1.6 is commit 4181d94. Its layouts and checks come from run
rel-18, which ran ``make signoff THREADS=8`` from 17:50:06 UTC on
2026-12-29 to 20:00:03 UTC (2 h 10 min) in a clone of the project in a
folder of its own outside the project folder. The partition's stages up
to detailed routing and its extraction were run rel-10's, built at
commit dc97341 (section 2) and copied into the clone; no input of
theirs differs between the two commits, and the content stamps kept
them. Every later stage ran in rel-18, the partition's ECO stage first
(section 3).

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   1,334    ECO: ``u_or`` to SLVT, 48 hold buffers, 0 router markers
lane_scan_flush             pass   79       2 chains
scan_flush_bad_input        pass   91       swapped and open links fail
lane_bench_netlist          pass   166      11 of 11 on the routed partition
lane_signoff                pass   613      SIGNOFF PASS, 26 passed
top_layout                  pass   2,331    ``make gds-top``, 0 router markers
top_utilization             fail   3        37.9% against 56% (open item)
lane_utilization            pass   1        71.0%, SLVT 31.3% of 11,170 cells
utilization_bad_input       pass   2        an all-SLVT lane fails
band_grid_bad_input         pass   70       each case fails on its own message
flat_timing                 pass   350      FLAT PASS, setup +19.5 ps, hold +2.4 / +0.3 ps
lane_skew                   pass   1        at most 29.0 ps (SS), 14.7 ps (FF)
clock_report                pass   23       insertion 494.7 ps, skew 76.4 ps
timing_bad_inputs           pass   396      every case fails on its own line
boundary_hold               fail   382      three pessimistic classes (section 4)
top_scan_flush              pass   1,184    20 chains
reset_xstate                pass   5        RTL, 3,227 core edges
top_signoff                 pass   1,233    SIGNOFF OPEN, 27 passed, die-area goal open
boundary_hold_bad_input     pass   162      the late views alone fail
rate_switch_timed           fail   1,267    shortest pulse 1.4867 ns at SS (open item)
xstate_netlist              fail   195      68 unknown ``phy_data`` bits of port 0 (section 4)
xstate_netlist_bad_input    pass   164      fails as it must
rs_restart_proof            pass   39       proof passes on the routed partition
rs_restart_proof_bad_input  pass   40       fails with the restart free
rate_switch_timed_bad_input pass   380      both checks fail on the faulted lanes
handoff                     pass   2,312    both levels' views, models and early models
handoff_bad_input           pass   415      every writer fails on its bad input
handoff_compare             fail   136      143 of 144 (below)
handoff_compare_bad_input   pass   36       every case fails on its own line
=========================== ====== ======== ==================================================

The target ended with ``24 passed, 5 failed, of 29 steps`` and exit
status 2. The failures are open items, each with its row in
``signoff/pending``: the top's utilization, the timed pulse, the
boundary hold classes, the four-state netlist run (section 4), and the
hand-off comparison.

Hand-off comparison. ``make handoff-compare`` on rel-18's views passed
143 of 144 checks: every partition model is within 0.1 ps in setup and
0.6 ps in hold, and every top model within 4.6 ps in hold. The one
failure is the top's scan_shift model at SS, 5.1 ps optimistic in setup
at ``phy_rst0_n`` against the 5 ps limit: the recovery item of release
1.3 (section 4 of its record), whose cause in the partition view's arc
did not change, and which read 4.8 ps in rel-9, 2.5 ps in rel-8 and
5.3 ps in rel-5. It was not studied further in this release.

Partition. Sign-off gave **SIGNOFF PASS frltx_lane: 26 passed**, with
setup +19.1 ps at SS (``core_rst_n`` to ``u_control/train_offer``),
hold +9.3 ps at FF (``u_fifo/g_entry[0].entry_q[3]`` to
``u_fifo/g_entry[22].entry_q[29]`` at SI), removal +14.3 ps in
scan_shift at FF (``phy_rst_n`` to
``u_clock_switch/u_reset_sync_a/first_stage``), die 2,658.5 um2
(36.720 x 72.400 um) against 2,710, cell area 1,758.1 um2, IR drop
0.13% on VDD and 0.19% on VSS, and 1.781 mW at TT on the workload.
Synthesis gave 9,160 cells, and 11,170 were placed; ``make
utilization-lane`` read 71.0% of the core and SLVT 31.3% of the cells.
The mutants caught 30 of 30 (1 more proved equivalent) and 19 of 20 in
control with the partition bench (96.7% and 80.0% by the design's own
bench alone), with ``u_fifo.write_at_start_q`` the one survivor, as
before. The ECO stage's routing ended at 0 markers after 14 min 13 s.

Top. Sign-off gave **SIGNOFF OPEN frltx (not signed off): 27 passed;
open: goals**, with setup +11.2 ps at SS (``scan_in[6]`` to
``u_lane3/scan_in[0]`` in func_12g), hold +2.4 ps at SS (an SRAM read
path, ``g_port[0].u_video_buffer`` bank 1 to ``read_data[34]``, so an
estimate) and +6.6 ps at FF (the packer's ``video_stage[269]`` to port
control's ``lane_depth[7]`` at SI), IR drop 1.06% on VDD and 0.82% on
VSS, power 125.51 mW at TT on the workload (both estimates), cell area
3,435.0 um2 and die 38,029.3 um2 (328.32 x 115.83 um) against the goal
of 32,200. ``make utilization-top`` read 37.9% of the die outside the
partitions. Detailed routing ended at 0 markers (23 min 21 s), and the
ECO stages left 0 markers. The shift repair inserted 1,239 hold buffers
and the func_12g repair 7 (rel-9: 1,115 and 1). The mutants caught 29
of 30, and 17 of 20 in control with 1 more proved equivalent; the
survivors are ``u_lane4.u_clock_switch.u_reset_sync_a.first_stage``
stuck at 1, the FIFO's ``stopped_q`` in the write enable, the packer's
``u_aux_buffer.rst_n`` in its video count, and the lane control's
``!lane_rst_n`` in its position, as in rel-9. ``--record`` wrote
``runs/signoff.csv`` at both levels.

The lock check was not applicable at either level, because the clone
lay outside the project folder. The limits files under ``signoff/``
equal the locked ones byte for byte (``cmp`` at this release).

2. The Partition Outline
========================

Release 1.5's partition (run rel-9) was 37.584 x 70.240 um, off the
plan's 36.720 x 72.400 um. The partition's floorplan stage solved its
outline anew from each synthesized netlist: for each height in 2.16 um
steps it snapped the width to 0.432 um and kept the candidate whose
die, computed with the plan's 12-row strip, came nearest 3:1. That
choice is not monotonic in the netlist's area. From a core area of
about 2,470.5 to 2,488.2 um2 (cells and taps at 62%) the 72.400 um
height snaps to a width of 36.288 um (an aspect of 2.916 in the solver)
and the 70.240 um height to 37.584 um (3.069), so the solver took the
wider partition; release 1.5's synthesis (9,160 cells) fell into that
band. The top's die follows the partition, and grew to 335.23 x
113.67 um (38,105.8 um2), and the top's utilization fell to 37.1%.

Commit dc97341 fixes the outline at 36.720 x 72.400 um in the
partition's settings (``partition_width``, ``partition_height``), and
the floorplan stage stops if the netlist and its taps fill the core to
other than 62% within one point. ``scripts/check_targets.tcl`` now
compares the partition's outline with 36.720 x 72.400 um and the top's
die with 328.32 x 115.83 um. ``make test-check-targets`` runs it on the
placed partition resized to 37.584 x 70.240 um by
``scripts/resize_outline.tcl``, where it must fail on the outline; on
rel-10's placed partition it passed the outline and failed the resized
copy, as it must::

  PASS  outline 36.720 x 72.400 um, target 36.720 x 72.400 um
  FAIL  outline 37.584 x 70.240 um, target 36.720 x 72.400 um
  check_targets failed on the outline, as it must

Run rel-10 ran ``make signoff THREADS=8`` at dc97341 from 14:32:18 UTC
in a clone of its own, from an empty build folder. Its floorplan stage
gave::

  Floorplan: outline 36.720 x 72.400 um, core 2501.9 um2, cells 1521.7 um2, taps 19.0 um2, utilization 61.6%

The partition's layout took 50 min. The partition gave SIGNOFF PASS (26
passed; setup +18.7 ps, hold +9.3 ps, 11,142 cells, cell area
1,756.1 um2), and the top SIGNOFF OPEN, 27 passed, with only the
die-area goal open: die 328.32 x 115.83 um, 38,029.3 um2, setup
+7.5 ps, hold +7.8 ps at SS and +6.9 ps at FF. ``make utilization-top``
read 37.9% of the die outside the partitions. The timed rate switch
gave a shortest pulse at ``u_or/Y`` of 1.4835 ns at SS and 1.4944 ns at
FF in the top run, and 1.4931 and 1.4984 ns in the partition run, so
the outline alone brought the top run's pulse back to within 1.4 ps of
release 1.4's 1.4850 ns, but not to it. Rel-10 was stopped after 25 of
its 29 steps, before the four hand-off steps, once the cause of the
pulse was found (section 3); its other failing steps were the open
items of release 1.5 (top utilization, boundary hold, four-state
netlist run).

3. The Lane Clock Pulse
=======================

The low phase of phy_a at ``u_laneN/u_clock_switch/u_or/Y`` is shorter
than 1.5 ns by the difference between the fall and rise delays of the
cells from the PHY clock pin to that pin. Static timing of rel-10's
routed partition at SS, with ``phy_a_clk`` driven by a 10 ps edge and
the switch's enables held, gives the fall at ``u_or/Y`` 7.41 ps after
the rise:

================================ ========= ============================
Cell                             Fall less Conditions
                                 rise, ps
================================ ========= ============================
``clkbuf_0_phy_a_clk`` (BUFx12f  2.72      32 ps input slew, after the
LVT)                                       pin's 70 um wire north
``clkbuf_1_0__f_phy_a_clk``      2.12
``u_gate_a`` (AND2x2 RVT)        -0.34     4.3 fF of wire to ``u_or``
``u_or`` (OR2x2 RVT)             2.91      40 ps input slew
================================ ========= ============================

The placer put the switch's registers, the two buffers and
``u_gate_a`` by the north edge, and ``u_or`` 34 um south of them beside
the lane clock's root buffer. The kit's tables give the RVT OR2x2 a
fall 3 to 9 ps slower than its rise over the input slews seen here, and
the SLVT OR2x2 0 to 3 ps.

Three changes were tried on rel-10's partition, each a run of the
partition alone in a clone of its own at 8 threads:

- Rel-11 (commit 9120a09) put the switch's 40 cells in an exclusive
  region of 8.64 um by 8 rows above the PHY clock pins. The difference
  rose to 12.1 ps: 2.0 ps in each buffer, 2.17 ps in ``u_gate_a`` and
  5.95 ps in ``u_or``, which then drove 6.7 fF of wire to the lane
  clock's root buffer in the middle of the partition.
- Rel-12 (commit c468153) added the removal of the two buffers between
  each PHY clock pin and its AND gate after the tree, and the SLVT
  flavour for ``u_or`` at the floorplan. The lane registers' clock then
  arrived earlier by the two buffers' delay (32 ps at SS in rel-11's
  static timing), the shift repair placed 1,109 hold
  buffers (806 in rel-10), three of them in series on ``core_rst_n``,
  and func_12g setup read -87.3 ps at SS (``core_rst_n`` to
  ``u_fifo/space[0]``) after the functional repair. It was stopped in
  detailed routing, and commit b9c31fc undid both changes.
- The SLVT flavour on the routed database, in the partition's ECO
  stage (commit 3365d6d), changes no wire. On rel-10's netlist and
  parasitics, static timing gives 4.19 ps with ``u_or`` in SLVT and
  3.49 ps with the two buffers in SLVT as well.

The ECO stage then had to repair the hold that the earlier clock costs
in scan_shift:

- Rel-13 (commit 3365d6d, ``u_or`` and the four buffers of both PHY
  clocks in SLVT, hold margin 5 ps): 59 hold buffers, routed to 0
  markers, and the extracted layout read -2.0 ps of removal at
  ``u_reset_sync_lane_core/rst_n_out``; the stage stopped.
- Rel-15 (commit b15fd4e, the same cells, hold margin 10 ps): 82 hold
  buffers, and the extracted layout read -0.8 ps of removal at
  ``u_clock_switch/u_reset_sync_a/first_stage``; the stage stopped.
  The stage ran again in the same ``make signoff`` and overwrote its
  log, so the first routing's marker count was not kept.
- Rel-14, at a commit of its clone that was not kept (``u_or`` alone,
  margin 5 ps), was stopped by hand after its hold repair (48 buffers),
  when rel-13's routing had ended, and rel-16 ran at a margin of 10 ps
  in its place.
- Rel-16 (commit 53b37fe, equal in its files to c13ea48: ``u_or`` alone
  in SLVT, margin 10 ps): 74 hold buffers, routed to 0 markers in
  16 min, and +1.5 ps at ``u_clock_switch/u_reset_sync_a/first_stage``
  in the stage's view, which holds the input ports' 26 ps of extra
  margin. Static timing of its routed partition gives the fall at
  ``u_or/Y`` 4.39 ps after the rise at SS and 1.69 ps at FF (7.41 and
  2.61 ps in rel-10). Its ``make signoff`` at c13ea48 gave the
  partition SIGNOFF FAIL, 25 passed, on slack alone: func_12g and
  func_8g setup -6.0 ps at SS from ``core_rst_n`` to
  ``u_control/train_offer``, through a third hold buffer on
  ``core_rst_n`` (``hold1670``, 25.8 ps) that the 10 ps margin had
  added; rel-10's ECO, at 5 ps, had left two there and +18.7 ps. The
  run was stopped by hand during the top's layout.
- Rel-17 (commit 2334d09, ``u_or`` alone in SLVT, margin 5 ps, and
  5 ps more on ``phy_rst_n`` alone): 48 hold buffers, worst +5.2 ps
  before routing. The stage also checked the routed result with
  ``phy_rst_n``'s 5 ps more, so the routing's loss there would still
  have stopped it; the run was stopped during the ECO routing, and
  commit 4181d94 makes the 5 ps a repair margin only.
- Rel-18 (commit 4181d94, the release): 48 hold buffers, worst +5.2 ps
  before routing, routed to 0 markers, and +1.2 ps after it at
  ``u_clock_switch/u_reset_sync_a/first_stage`` from ``phy_rst_n``, in
  the stage's view with the ports' 26 ps. Static timing of its routed
  partition gives the fall at ``u_or/Y`` 4.38 ps after the rise at SS
  (2.86 and 2.14 ps in the two buffers, -0.38 ps in ``u_gate_a`` and
  -0.25 ps in ``u_or``) and 1.70 ps at FF.

Every such view reads the scan_shift mode at FF with the input ports'
extra margin, so the misses of rel-13 and rel-15 are misses of the
stage's own check, which stops before sign-off; sign-off did not run on
those partitions. Why the routing of the ECO's buffers took 7 to 11 ps
of removal at the reset synchronizers was not studied.

Rel-18's timed runs (``make rate-switch-timed``) give the shortest
pulse at ``u_or/Y``, the low phase on phy_a at every lane:

========= ====== =========== =========== ===========
Run       Corner Rel-9, ns   Rel-10, ns  Rel-18, ns
========= ====== =========== =========== ===========
Top       SS     1.4823      1.4835      1.4867
Top       FF     1.4933      1.4944      1.4953
Partition SS     1.4914      1.4931      1.4961
Partition FF     1.4978      1.4984      1.4993
========= ====== =========== =========== ===========

The top run at SS is 1.7 ps above release 1.4's 1.4850 ns and 13.3 ps
short of 1.5 ns. Every lane restarted 7 times, each on one edge for the
four lanes of a port, and no pulse at a handover was shorter than those
between handovers. The item stays open in ``signoff/pending``.

4. Open Findings
================

Boundary hold. ``make boundary-hold`` found the flow at most 4.3 ps
optimistic against flat timing (func_8g at SS), and failed on the three
pessimistic classes of release 1.5: ``rel_start_out`` of lanes 0 and 4
back into their own ``rel_start_in`` (up to 30.7 ps at SS and 17.7 ps at
FF), the ``scan_out`` port paths (up to 16.6 ps) and ``phy_data`` output
paths in scan_shift (up to 12.2 ps at SS on 35 paths, none at FF).
Every failing path has at least 75.5 ps of hold slack in the flow at FF
and 144.0 ps at SS, so none adds a hold buffer. The ``phy_data`` class
was not studied further.

Four-state netlist run. ``make xstate-netlist`` found 68 unknown
``phy_data`` bits of port 0 at 898.87 ns and after, the parity of the
first block after port 0's release, as in rel-9. ``make
rs-restart-proof`` passed on rel-18's routed partition netlist, with
its bad input failing as it must (release 1.5 record, section 4).

Thin hold. Sign-off's hold at SS is +2.4 ps on the read path from video
SRAM bank 1 of port 0 to ``read_data[34]`` (+0.2 ps in rel-9), an
estimate, since the SRAM's timing rests on its typical-only model.
Flat timing reads +0.3 ps at FF in scan_shift from
``u_lane1/u_control/underrun_q`` to its synchronizer's first stage,
where the partition alone reads at least +9.3 ps; rel-9's flat timing
read +7.5 ps at FF over all modes. The lane registers' clock arrives
earlier with ``u_or`` in SLVT, which is the likely cause; the path was
not read further.

Top target check. ``scripts/check_targets.tcl`` on rel-18's placed top
passed the die line (``die 328.32 x 115.83 um, 38029.3 um2``) and
failed the top's utilization, an open item, and "0 of 10 SRAMs flush
with the core's north edge": the floorplan snaps each SRAM onto the M4
tracks, 0.026 um below the core's north edge, and the check wants the
edges equal. ``make check-top`` runs in neither CI nor ``make
signoff``; the check was not changed.

5. Before and After
===================

The release before (1.5, run rel-9) and this one (run rel-18):

========================================== ============================ ============================
Figure                                     Rel-9                        Rel-18
========================================== ============================ ============================
Partition sign-off                         PASS, 26 passed              PASS, 26 passed
Partition outline                          37.584 x 70.240 um           36.720 x 72.400 um
Partition setup, hold                      +22.2 ps, +8.5 ps            +19.1 ps, +9.3 ps
Partition cells routed, SLVT share         11,154, 31.3%                11,170, 31.3%
Partition utilization                      71.6%                        71.0%
Partition cell area, power                 1,759.5 um2, 1.705 mW        1,758.1 um2, 1.781 mW
Partition IR drop, VDD and VSS             0.11%, 0.13%                 0.13%, 0.19%
Partition die                              2,639.9 um2                  2,658.5 um2
Top sign-off                               OPEN, 27 passed, goals open  OPEN, 27 passed, goals open
Top setup, hold at SS and at FF            +14.1, +0.2, +7.5 ps         +11.2, +2.4, +6.6 ps
Flat setup, hold at SS and at FF           +26.8, +0.2, +7.5 ps         +19.5, +2.4, +0.3 ps
Top IR drop, VDD and VSS                   1.12%, 0.93%                 1.06%, 0.82%
Top power at TT on the workload            124.82 mW                    125.51 mW
Top hold buffers, shift and func_12g       1,115 and 1                  1,239 and 7
core_clk insertion and skew at SS          469.6 ps, 74.1 ps            494.7 ps, 76.4 ps
Port registers about their mean, SS        25.1 ps                      25.2 ps
Lane output skew, SS and FF                30.1 ps, 15.6 ps             29.0 ps, 14.7 ps
Shortest lane clock pulse, top run, SS     1.4823 ns                    1.4867 ns
Restarts per lane in the timed runs        7                            7
Four-state netlist run                     68 unknown bits              68 unknown bits
Boundary hold, worst optimism              3.9 ps                       4.3 ps
Hand-off comparison                        144 of 144                   143 of 144
Top mutants caught, control                29 of 30, 17 of 20           29 of 30, 17 of 20
Top utilization outside the partitions     37.1%                        37.9%
Die area                                   38,105.8 um2                 38,029.3 um2
========================================== ============================ ============================

The top's setup fell from +14.1 to +11.2 ps, on a scan input of a
partition in func_12g, and flat hold at FF from +7.5 to +0.3 ps on a
partition's synchronizer in shift (section 4); both were read only as
far as the endpoints named. Both levels were laid out again on the
plan's outline.

6. Not Run
==========

- The hand-off steps of rel-10, which was stopped after 25 of its 29
  steps.
- Sign-off on the partitions of rel-11 to rel-15, none of which was
  finished, rel-16's steps after the partition's sign-off, and rel-17's
  steps after its ECO routing.
- A study of why the ECO routing of rel-13 and rel-15 took 7 to 11 ps of
  removal at the reset synchronizers.
- The SLVT flavour or another size for the top's PHY clock test muxes
  (AO22x2), which route-16's top run found 7.5 ps slower to fall than
  to rise at SS.
- Sign-off's lock check, which found no locked files to compare in a
  clone outside the project folder and so was not applicable at either
  level.
- The hand-off comparison at the typical corner, and the top's sampled
  DRC beyond rel-18's one draw.
