.. ======================================================================
.. release_1_5.rst          Release 1.5 and its runs
.. ======================================================================

===========
Release 1.5
===========

1. Run rel-9: Sign-off of Release 1.5
=====================================

Release 1.5 is commit f9e8916. Its layouts and checks come from run
rel-9, which ran ``make signoff THREADS=8`` from 20:47:13 UTC on
2026-12-28 to 22:23:09 UTC (1 h 36 min) in the clone of runs rel-7 and
rel-8, a folder of its own outside the project folder, after a ``git
pull`` to f9e8916. The partition's stages up to detailed routing and
its extraction were rel-9a's, built there at 55aa430 (section 3); no
input of theirs changed between the two commits, and the content stamps
kept them. Every later stage ran in rel-9, the ECO stage first. The
commits after f9e8916 add the proof of section 4, its steps and records,
and change documents.

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   417      ECO: one cell to RVT for hold, no wire changed
lane_scan_flush             pass   79       2 chains
scan_flush_bad_input        pass   76       swapped and open links fail
lane_bench_netlist          pass   145      11 of 11 on the routed partition
lane_signoff                pass   583      SIGNOFF PASS, 26 passed
top_layout                  pass   2,024    ``make gds-top``, 0 router markers
top_utilization             fail   2        37.1% against 56% (open item)
lane_utilization            pass   1        71.6%, SLVT 31.3% of 11,154 cells
utilization_bad_input       pass   2        an all-SLVT lane fails
band_grid_bad_input         pass   48       each case fails on its own message
flat_timing                 pass   214      FLAT PASS, setup +26.8 ps, hold +0.2 / +7.5 ps
lane_skew                   pass   1        at most 30.1 ps (SS), 15.6 ps (FF)
clock_report                pass   18       88 checks, insertion 469.6 ps, skew 74.1 ps
timing_bad_inputs           pass   329      every case fails on its own line
boundary_hold               fail   357      three pessimistic classes (section 4)
top_scan_flush              pass   943      20 chains
reset_xstate                pass   7        RTL, 3,227 core edges
rate_switch_timed           fail   942      shortest pulse 1.4823 ns at SS (open item)
top_signoff                 pass   1,026    SIGNOFF OPEN, 27 passed, die-area goal open
boundary_hold_bad_input     pass   148      the late views alone fail
xstate_netlist              fail   189      68 unknown ``phy_data`` bits of port 0 (section 4)
xstate_netlist_bad_input    pass   183      fails as it must
rate_switch_timed_bad_input pass   364      both checks fail on the faulted lanes
handoff                     pass   1,767    both levels' views, models and early models
handoff_bad_input           pass   341      every writer fails on its bad input
handoff_compare             pass   142      144 of 144 (below)
handoff_compare_bad_input   pass   39       every case fails on its own line
=========================== ====== ======== ==================================================

The target ended with ``23 passed, 4 failed, of 27 steps`` and exit
status 2. The four failures are open items, each with its row in
``signoff/pending``: the top's utilization, the timed pulse, the
boundary hold classes and the four-state netlist run (section 4).

Hand-off comparison. ``make handoff-compare`` on rel-9's views passed
144 of 144 checks: every partition model is within 0.2 ps in setup and
0.7 ps in hold, and every top model within 4.8 ps in setup and 4.2 ps
in hold. The largest is the top's scan_shift model at SS, 4.8 ps
optimistic in setup at ``phy_rst0_n``, the recovery item of release
1.3 (section 4 of its record), whose cause did not change and which
read 2.5 ps in rel-8 and 5.3 ps in rel-5.

Partition. Sign-off gave **SIGNOFF PASS frltx_lane: 26 passed**, with
setup +22.2 ps at SS (``core_rst_n`` to ``u_control/train_offer``),
hold +8.5 ps at FF (``fifo_wr_data[70]`` to ``u_fifo/write_data_q[70]``
in func_12g), removal +10.1 ps in scan_shift at FF (``phy_rst_n`` to
``u_reset_sync_lane_core/first_stage``, where rel-6 missed by 0.7 ps),
die 2,639.9 um2 against 2,710, cell area 1,759.5 um2, IR drop 0.11% on
VDD and 0.13% on VSS, and 1.705 mW at TT on the workload. Synthesis
gave 9,160 cells, and 11,154 were placed. The crossings passed 15 of
15, coverage was 100% of lines and branches, and the mutants caught 30
of 30 (1 more proved equivalent) and 19 of 20 in control with the
partition bench (96.7% and 80.0% by the design's own bench alone), with
``u_fifo.write_at_start_q`` the one survivor, as before. Detailed
routing ended at 0 markers after 15 min 23 s at 8 threads. The ECO
stage gave ``input84`` the RVT flavour, and its view's worst hold went
from -1.6 ps to +0.9 ps with no wire changed (section 3).

Top. Sign-off gave **SIGNOFF OPEN frltx (not signed off): 27 passed;
open: goals**, with setup +14.1 ps at SS (``scan_in[19]`` to the
packer's ``video_stage[412]`` at SI, in func_12g), hold +0.2 ps at SS
(an SRAM read path, ``g_port[0].u_video_buffer`` bank 1 to
``read_data[30]``, so an estimate) and +7.5 ps at FF (the video
buffer's ``bank_write_data[28]`` to the ingress's ``word_data[27]`` at
SI), IR drop 1.12% on VDD and 0.93% on VSS, power
124.82 mW at TT on the workload (both estimates), cell area 3,400.1 um2
and die 38,105.8 um2 (335.23 x 113.67 um) against the goal of 32,200.
The die follows the partition's outline, which the flow sized from this
synthesis at 37.58 x 70.24 um. Detailed routing ended at 0 markers
(20 min 13 s), and the ECO stages, with their repairs off, left 0
markers. The shift repair inserted 1,115 hold buffers and the func_12g
repair 1 (rel-8: 1,228 and 4). The mutants caught 29 of 30, and 17 of
20 in control with 1 more proved equivalent; the survivors are
``u_lane4.u_clock_switch.u_reset_sync_a.first_stage`` stuck at 1, the
FIFO's ``stopped_q`` in the write enable, the packer's
``u_aux_buffer.rst_n`` in its video count, which sign-off proved
equivalent in rel-8 and not here, and the lane control's
``!lane_rst_n`` in the block counter. ``--record`` wrote
``runs/signoff.csv`` at both levels.

The lock check was not applicable at either level, because the clone
lay outside the project folder. The limits files under ``signoff/``
equal the locked ones byte for byte (section 6).

2. RTL Repair: Lane Flags from before the Hold
==============================================

The core side's copy of a lane's underrun flag,
``underrun_core_q <= underrun_core``, took the synchronized flag from
the first edge after the partition's core reset, while the overflow
flag was already masked by ``write_stopped``. The lane side clears its
flag only at lane clock edges, by the lane reset or under the read
side's hold. At power-up the lane clock may not run until the clock
switch has handed over to phy_a, so the hold of a core reset of minimum
length, the clear and the return crossing can end after the core reset.
A power-up flag that no event of the block had set then reached
``PSTAT`` and set the sticky lane-fault bit of ``IRQ_STATUS``, with no
lane released since the core reset.

Commit 55aa430 masks the copy by ``write_stopped``, as the overflow
flag is. The write side restarts only after the read side has taken and
left the hold of the latest flush, core reset or lane reset, and the
read side clears its flag while held, so only a flag that the lane
raised after that hold is reported. The other lane-to-core crossings
were read for the same cause: the clock switch's status reaches
``ctl_lane_ready`` only through a register masked by ``write_stopped``
and ``read_held_core``; the read pointer is counted only while the
write side runs; the hold's echo, ``read_held`` and the training
handshake's taken bit are handshakes. The hold's echo and
``read_held`` can show a power-up value behind a stopped lane clock, so
that port control sees the hold taken early in Flush; the write side
still waits for the lane to leave the hold before it restarts. That
case was read in the RTL, not simulated.

The top bench's ``test=reset_core_first`` (commits 022bda0 and
93dddf3) powers up every lane with its underrun flag set, its read side
not held and its clock switch between legs, holds ``core_rst_n`` low
from power-up for 16 cycles and the lane resets low for 18 ns from
21.1 ns, after the core reset, and then reads every register. On the
RTL before 55aa430, seed 1 read ``IRQ_STATUS`` 32'h10 and seed 2
32'h30 (6 and 7 of the 8 flags still set when the core reset ended).
Both pass at this release. The reset runs' bad input starts the run
with no flag set (``+power_up_flag=0``) and must see it fail on its
count of flags, which it does. The interface document, sections 4.3,
6.1 and 7.2, the specification, section 6.2, and design review DF-41
state the rule.

3. Run rel-9a and the ECO Stage's Flavour Swap
==============================================

Run rel-9a built the partition at commit 55aa430 (``make gds-lane
abstract-lane THREADS=8``) from 19:59:47 UTC in the clone of runs rel-7
and rel-8, a folder of its own outside the project folder, after a
``git pull``. Synthesis gave 9,160 cells, and detailed routing ended at
0 markers after 15 min 23 s. In the ECO stage's view (scan_shift at FF,
with the input ports' 26 ps of extra margin) removal missed by 1.6 ps
at ``u_clock_switch/u_reset_sync_a`` from ``phy_rst_n``, and by 0.9 and
0.6 ps at ``u_reset_sync_lane_core``. The hold repair inserted 5
buffers, the router stopped on two FIFO entry ``SI`` pins without
access point (DRT-1231), and its next routing ended with 160 markers,
spacing on M2 between the rails and the delay chains of the clock
trunks::

  Marker: Metal Spacing on M2 at 18.814 66.699 (VDD, delaynet_1_core_clk)
  Error: eco.tcl, 405 160 router markers in build/frltx_lane/reports/route_drc_eco_scan_shift.rpt

The partition's layout failed there at 20:47, as rel-7's had, and the
later steps of the ``make signoff`` that followed were stopped.

The failing paths share one LVT buffer, ``input84`` (BUFx2), behind
``phy_rst_n``; the three hold buffers before it were RVT already.
Commit f9e8916 makes the stage give the data cells of a missing path
from an input port the next slower flavour of the same footprint (SLVT
to LVT, LVT to RVT) before any buffer, which changes no wire, and run
the buffer repair only for a miss that is left. Paths from registers
stay with the buffer repair, since a slower cell there could cost setup
in a mode that the stage does not load. Run eco-2 ran the new stage by
hand on rel-9a's routed partition (4 threads, output outside the
build): it swapped ``input84`` from LVT to RVT, the worst hold in the
view went from -1.6 ps to +0.9 ps (``scan_en`` to
``u_fifo/write_data_q[10]`` at SE, unchanged by the swap), no net was
touched and the router did not run. Rel-9 then took the same path
(section 1).

4. Rel-9's Open Findings and the Restart Proof
==============================================

Four-state netlist run. ``make xstate-netlist`` found 68 unknown
``phy_data`` bits, all of port 0, at 898.87 and 901.87 ns, the parity
of the first block after port 0's release, as in rel-8::

  XSTATE FAIL at 898.870 ns: phy_data of port 0 is 11a4Xxx25
  XSTATE FAIL: 68 unknown outputs in 3227 core edges

Rel-8's trace (release 1.4 record, section 6) showed the Reed-Solomon
remainders of codewords 1 and 3 unknown from power-up through the
block's first feed, which comes with the restart, where the gates carry
the unknown on while the RTL starts the codeword from zero. Rel-9's run
was not traced again. ``make rs-restart-proof`` (commit bf22631,
``scripts/rs_restart_proof.py``) now proves that, in the partition
netlist, the next value of every remainder register at a feed with the
restart does not depend on the present remainders: two copies of the
netlist share their inputs and every other state element, the
remainders of each copy are free, and Yosys's SAT solver finds no
assignment with ``rs_restart`` and ``rs_feed`` at 1 and scan off whose
next remainders differ. Run rp-1 ran it at bf22631 on rel-9's routed
partition netlist from 21:56:44 to 21:57:48 UTC::

  remainder registers: 128 cells, 256 state bits; state elements shared by the copies: 4718
  RS RESTART PROOF PASS  .../frltx_lane/6_final.v: with restart and feed at 1, the next value
    of the 128 remainder registers (256 state bits in the cells' Liberty models) does not
    depend on their present values
  the proof with the restart free fails on its counterexample, as it must

The constraints alone have a solution, so the proof is not vacuous, and
with the restart left free the solver finds a counterexample (the bad
input). Each register's Liberty model holds two state bits, and the
proof leaves both free, which only widens what it covers. The unknown
bits are therefore the four-state simulation's pessimism, not the
function of the gates. The four-state check itself starts every
register at X and still fails, and stays in ``signoff/pending``; no
RTL reset of the remainders was added. CI runs the proof and its bad
input on the synthesized partition netlist; ``make signoff`` has it as
two steps after the four-state run, which rel-9 did not yet have.

Boundary hold. ``make boundary-hold`` found the flow at most 3.9 ps
optimistic against flat timing (func_8g at SS), and failed on three
pessimistic classes: ``rel_start_out`` of lanes 0 and 4 back into their
own ``rel_start_in`` (up to 28.4 ps at SS and 16.6 ps at FF), the
``scan_out`` port paths (up to 16.9 ps at SS, 12.1 ps in rel-8), and
``phy_data`` output paths in scan_shift (up to 8.9 ps at SS on 19 paths
and 7.7 ps at FF on 26, against rel-8's 6.9 ps on 15). Every failing
path has at least 60.0 ps of hold slack in the flow at FF and 122.5 ps
at SS, so none adds a hold buffer. The ``phy_data`` class was not
studied further.

Timed rate switch. All four timed runs sent every restart (7 a lane),
each on one edge for the four lanes of a port, and failed only on the
pulse item: the shortest pulse at ``u_or/Y`` is 1.4823 ns at SS and
1.4933 ns at FF in the top run, and 1.4914 and 1.4978 ns in the
partition run (rel-8: 1.4850, 1.4947, 1.4945 and 1.4987 ns). Its bad
input failed as it must.

Top hold at SS. Sign-off's hold at SS is +0.2 ps, on the read path
from video SRAM bank 1 of port 0 to ``read_data[30]``, against +9.5 ps
in rel-8; flat timing reads the same +0.2 ps. The SRAM's timing rests
on its typical-only model with the derates, so the figure is an
estimate. The path was not read further.

5. Before and After
===================

The release before (1.4, run rel-8) and this one (run rel-9):

========================================== ============================ ============================
Figure                                     Rel-8                        Rel-9
========================================== ============================ ============================
Partition sign-off                         PASS, 26 passed              PASS, 26 passed
Partition setup, hold                      +16.0 ps, +4.1 ps            +22.2 ps, +8.5 ps
Partition cells routed, SLVT share         11,174, 31.8%                11,154, 31.3%
Partition utilization                      71.2%                        71.6%
Partition cell area, power                 1,762.9 um2, 1.813 mW        1,759.5 um2, 1.705 mW
Partition IR drop, VDD and VSS             0.17%, 0.16%                 0.11%, 0.13%
Partition die                              2,658.5 um2                  2,639.9 um2
Top sign-off                               OPEN, 27 passed, goals open  OPEN, 27 passed, goals open
Top setup, hold at SS and at FF            +26.1, +9.5, +7.8 ps         +14.1, +0.2, +7.5 ps
Flat setup, hold at SS and at FF           +40.5, +9.5, +7.8 ps         +26.8, +0.2, +7.5 ps
Top IR drop, VDD and VSS                   1.06%, 0.82%                 1.12%, 0.93%
Top power at TT on the workload            125.77 mW                    124.82 mW
Top hold buffers, shift and func_12g       1,228 and 4                  1,115 and 1
core_clk insertion and skew at SS          505.3 ps, 84.3 ps            469.6 ps, 74.1 ps
Port registers about their mean, SS        23.2 ps                      25.1 ps
Lane output skew, SS and FF                29.9 ps, 14.9 ps             30.1 ps, 15.6 ps
Shortest lane clock pulse, top run, SS     1.4850 ns                    1.4823 ns
Restarts per lane in the timed runs        7                            7
Four-state netlist run                     68 unknown bits              68 unknown bits, proved
                                                                        pessimism (section 4)
Boundary hold, worst optimism              4.2 ps                       3.9 ps
Hand-off comparison                        144 of 144                   144 of 144
Top mutants caught, control                29 of 30, 18 of 20           29 of 30, 17 of 20
Die area                                   38,029.3 um2                 38,105.8 um2
========================================== ============================ ============================

The top's setup fell from +26.1 to +14.1 ps, on a scan input of the
packer in func_12g, and its hold at SS from +9.5 to +0.2 ps on an SRAM
read path (section 4); both were read only as far as the endpoints
named. The top was laid out again on the new partition outline.

6. Not Run
==========

- ``make signoff`` at the commits after f9e8916, which add the restart
  proof and its steps, and change documents and records. The proof ran
  by hand on rel-9's partition netlist (run rp-1), and the new steps
  have not run inside ``make signoff``.
- Sign-off's lock check, which found no locked files to compare in a
  clone outside the project folder and so was not applicable at either
  level. The limits files under ``signoff/`` equal the locked ones byte
  for byte (``cmp`` at this release).
- A trace of rel-9's four-state netlist run.
- A simulation of the hold's echo and ``read_held`` at power-up behind a
  stopped lane clock (section 2), which was read in the RTL only.
- The hand-off comparison at the typical corner.
- The top's sampled DRC beyond rel-9's one draw of 82 windows.
- Sign-off on rel-9a's partition, whose layout step failed.
