.. ======================================================================
.. release_1_4.rst          Release 1.4 and its runs
.. ======================================================================

===========
Release 1.4
===========

1. Run rel-8: Sign-off of Release 1.4
=====================================

Release 1.4 is commit 24bdf8c. Its layouts and checks come from run
rel-8, which ran ``make signoff THREADS=8`` from 17:07:52 UTC on
2026-12-28 to 18:50:18 UTC (1 h 42 min) in the clone of run rel-7
(section 5), a folder of its own outside the project folder, after a
``git pull`` to 24bdf8c.
The partition's stages up to detailed routing and its extraction were
rel-7's, built there from a clean checkout of commit 9897b0d, and the
content stamps kept them, since no input of theirs changed; every later
stage ran in rel-8. The commits after 24bdf8c change documents and
records only.

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   419      ECO stage found no hold miss, layout passed on
lane_scan_flush             pass   57       2 chains
scan_flush_bad_input        pass   55       swapped and open links fail
lane_bench_netlist          pass   136      11 of 11 on the routed partition
lane_signoff                pass   506      SIGNOFF PASS, 26 passed
top_layout                  pass   2,127    ``make gds-top``, 0 router markers
top_utilization             fail   3        37.9% against 56% (open item)
lane_utilization            pass   0        71.2%, SLVT 31.8% of 11,174 cells
utilization_bad_input       pass   2        an all-SLVT lane fails
band_grid_bad_input         pass   52       each case fails on its own message
flat_timing                 pass   301      FLAT PASS, setup +40.5 ps, hold +9.5 / +7.8 ps
lane_skew                   pass   1        at most 29.9 ps (SS), 14.9 ps (FF)
clock_report                pass   24       88 checks, insertion 505.3 ps, skew 84.3 ps
timing_bad_inputs           pass   343      every case fails on its own line
top_scan_flush              pass   984      20 chains
reset_xstate                pass   5        RTL, 3,227 core edges
boundary_hold               fail   341      three pessimistic classes (section 6)
top_signoff                 pass   1,067    SIGNOFF OPEN, 27 passed, die-area goal open
rate_switch_timed           fail   1,065    shortest pulse 1.4850 ns at SS (open item)
xstate_netlist              fail   188      68 unknown ``phy_data`` bits of port 0 (section 6)
boundary_hold_bad_input     pass   174      the late views alone fail
xstate_netlist_bad_input    pass   145      fails as it must
rate_switch_timed_bad_input pass   322      both checks fail on the faulted lanes
handoff                     pass   1,992    both levels' views, models and early models
handoff_bad_input           pass   374      every writer fails on its bad input
handoff_compare             pass   129      144 of 144 (below)
handoff_compare_bad_input   pass   38       every case fails on its own line
=========================== ====== ======== ==================================================

The target ended with ``23 passed, 4 failed, of 27 steps`` and exit
status 2. The four failures are open items, each with its row in
``signoff/pending``: the top's utilization, the timed pulse and the
boundary hold classes of earlier releases, and the four-state netlist
run, new in rel-8 (section 6).

Hand-off comparison. ``make handoff-compare`` on rel-8's views passed
144 of 144 checks: every partition model is within 0.4 ps in setup and
0.6 ps in hold, and every top model within 2.5 ps in setup and 4.5 ps
in hold. The top's scan_shift model at SS, 5.3 ps optimistic at
``phy_rst0_n`` in rel-5, reads 2.5 ps at ``phy_rst1_n`` here. The cause
found in release 1.3 (the partition view's recovery arc measured with
an ideal ramp at ``phy_b_clk``, release 1.3 record, section 4) did not
change, so another layout can show it above 5 ps again; the pending row
is removed since the check passes.

Partition. Sign-off gave **SIGNOFF PASS frltx_lane: 26 passed**, with
setup +16.0 ps at SS (``core_rst_n`` to ``u_fifo/space[3]``), hold
+4.1 ps at FF (``scan_in[0]`` to ``u_fifo/write_data_q[27]`` at SI, in
the functional modes; +7.0 ps in scan_shift), die 2,658.5 um2 against
2,710, cell area 1,762.9 um2, IR drop 0.17% on VDD and 0.16% on VSS,
and 1.813 mW at TT on the workload. The removal check that rel-6 missed
is met. The crossings passed 15 of 15, coverage was 100% of lines and
branches, and the mutants caught 30 of 30 (1 more proved equivalent)
and 19 of 20 in control with the partition bench (96.7% and 80.0% by
the design's own bench alone), with ``u_fifo.write_at_start_q`` the one
survivor, as before. The
partition's detailed routing ended at 0 markers (37 min 43 s at 8
threads), and the ECO stage found no hold miss in its view (worst
+0.1 ps with the ports' 26 ps of extra margin), so it passed the layout
on unchanged.

Top. Sign-off gave **SIGNOFF OPEN frltx (not signed off): 27 passed;
open: goals**, with setup +26.1 ps at SS (``reg_wdata[21]`` into the
register port), hold +7.8 ps at FF and +9.5 ps at SS (an SRAM read
path, so an estimate), IR drop 1.06% on VDD and 0.82% on VSS, power
125.77 mW at TT on the workload (both estimates), cell area
3,447.9 um2 and die 38,029.3 um2 against the goal of 32,200. Its
detailed routing ended at 0 markers (22 min 50 s), and the ECO stages
left 0 markers. The shift repair inserted 1,228 hold buffers and the
func_12g repair 4 (rel-5: 1,158 and 3). The mutants caught 29 of 30,
and 18 of 20 in control (2 others proved equivalent); the packer's video
count reset, a survivor up to rel-5, was one of the two that sign-off
proved equivalent, so three survive (history record, section 3).
``--record`` wrote ``runs/signoff.csv`` at both levels.

The lock check was not applicable at either level, because the clone
lay outside the project folder. The limits files under ``signoff/``
equal the locked ones byte for byte (section 8).

2. RTL Repairs
==============

Release 1.4 changes the RTL in three places, each after a simulation of
the RTL at commit 726feac (release 1.3 and its records) showed a fault,
and mends the third once more after run rel-6's netlist runs (section 4).
Each repair comes with a run of the project's own bench that fails on
the RTL at 726feac and passes after it (commits a09ceac, a386ef7 and
2096627 give the failures seen). The test plan, section 2.4, and the
partition bench's table list the runs, and design review items DF-37 to
DF-39 give each cause and cover.

2.1 Port restart
----------------

A Flush that began while the lanes were still leaving an earlier hold
could see them ready during the flush. The lane's ready was
``lane_reset && !read_held && switch_settled && (flush || !write_stopped)``,
so while ``ctl_flush`` was high it showed only the read side, which
could still be leaving the earlier hold or, behind a stopped lane
clock, not yet have taken the new one. Port control's Flush settled on
the first cycle with no lane ready, so it moved ``ctl_rate_sel`` and
released the flush 16 cycles later without the lanes having taken its
hold, and Fill read the ``fifo_space`` of 0 of a stopped write side as
filled. The port then reached Run and lost its lanes there (lane-lost
bit, lost stripes), and a lane reset followed by a rate change
livelocked in Flush, Wait ready and Fill.

Commit 022e3fb mends each cause:

- Lane FIFO: a hold request is kept until the read side has taken it,
  so one that ends while the write side waits for the echo of its last
  hold to fall still gets a full hold, and in a flush or a lane reset
  ``fifo_space`` shows D once both sides are held.
- Lane control: ``ctl_lane_ready`` is 0 while ``ctl_flush`` is sampled
  high, and rises only once the write side has restarted after the
  latest hold.
- Port control: Flush reads ``fifo_space`` from its fourth cycle, once
  the flush has reached the lanes, and settles only when every lane
  shows the hold taken; only then does it move ``ctl_rate_sel`` and
  count its 16 cycles. Fill needs 1 to D - 4 free entries in every
  lane, so a stopped write side's 0 is not filled.

The top bench's runs ``test=flush_restart`` (33 starts),
``test=flush_sweep`` (546 starts) and ``test=lane_restart`` (75 lane
resets), and the partition bench's ``test=restart``, failed on the RTL
at 726feac (9 of 33, 19 of 546 and 18 of 75 starts with
``+keep_going``, and ``ctl_lane_ready`` high at edge M+1 after a core
reset), and pass at this release. A state watcher bound into the top
checks every state change of both ports against specification,
section 8. Commit 080d3a4 corrected the bench's own count where a lane
reset is followed by a disable that reaches Off: the stripes that the
lane FIFOs lost count as written, at most a FIFO and five stripes more
than were delivered.

2.2 Enable before Off
---------------------

The decapsulator reset its packet state only at a core reset or at the
clear that port control raised in Off, so an enable written in Run's
first 32 cycles or in Stop, which never reaches Off, left it inside the
packet that the disable had cut, and it took the next header as
payload. Commit a386ef7 raises the clear for one cycle also when
``PCTRL.enable`` is seen 1 while the tunnel port is closed, so every
enable clears the decapsulator, both buffers, the packer's staging, the
ingress counts and the rate loop's fill and phase at edge A+2, as Off
does. The words held at such an enable, the cut packet's tail among
them, are discarded (specification, section 8, and interface document,
section 3.2). The auxiliary buffer's secondary count now takes each
stripe at its write edge, as the video fill does, since a stripe written
at A+2 was otherwise subtracted after the clear. The run
``test=enable_restart`` (22 enables in Run's first cycles, 5 in Stop
and 24 across the end of Stop) failed on the RTL at 726feac with a
video header sent as a secondary word, and passes at this release.

2.3 Training setting
--------------------

``ctl_train_en`` and the two bits of ``ctl_train_sel`` crossed into the
lane clock through three synchronizers, so a lane clock edge between
their arrivals could send one word of a pattern that no select named.
Commit 2096627 sends the setting as one held word under a toggle
handshake: lane control loads ``{enable, select}`` into a held copy and
flips an offer bit, and the lane side loads the copy when its
synchronized offer differs from the bit it took last. The lane reset
restarts the handshake, and both resets send the setting once more. The
sign-off configuration's crossing rows now list the offer and taken
bits as synchronizers and the held word as qualified. The partition
bench's ``test=train_skew`` (seeds 1 and 2) models the crossing's skew
by forcing the changed bits apart around a lane clock edge; it failed
on the RTL at 726feac with a word of neither setting, and passes at
this release.

The held word had no reset at 2096627. Commit 9897b0d clears it with
the offer at a lane reset, when the lane is held too and registers
nothing, so that no load compares an unknown word in the core cycle
between the end of the lane reset and the end of the core reset. An
immediate check outside synthesis stops the RTL run on an unknown load
once the lane reset has acted; with the check added to the RTL at
5e4b8d9, ``tb/probe/run_xstate.sh`` fails (lanes 0 and 1 at 41.964 ns), and it passes at this
release (section 4 gives the netlist runs that showed it).

3. Run rel-6a: the First Sign-off of the Repairs
================================================

Run rel-6a ran ``make signoff THREADS=8`` in the project folder at
commit 1300698, with the partition's layout already built there from
the same partition inputs. The partition's layout steps were reused;
its scan flush, its bad input and the partition bench on the routed
netlist passed, and the top's layout passed with 0 router markers in
2,291 s. The partition's sign-off failed on two counts:

- Crossings: synthesis names the handshake's registers
  ``u_control.train_offer`` and ``u_training.train_taken``, not the
  RTL's ``train_offer_q`` and ``taken_q``, and now merges the read
  index's top bit ``u_fifo.read_index_q[5]`` with the read Gray
  pointer's, as it did on the write side, so the three were unlisted.
- Hold at FF in scan_shift: -2.4 ps from ``ctl_lane_id[2]`` to the
  PRBS seed at ``u_training.prbs_q[13]``. The lane number is tied at
  the top, so the shift constraints now take no hold from it, as the
  functional modes' constraints already did.

Commit b9d7c1c changes the crossing rows and the partition's shift
constraints. A change to those files during the run made its later
steps rebuild the partition in the same folder, so rel-6a was stopped
there and its later steps were not judged. Rel-6 was then started in a
clone of its own.

4. Run rel-6: the Repairs from a Clean Checkout
===============================================

Run rel-6 cloned commit 5e4b8d9 into a folder of its own, with no
``build/`` folder, and ran ``make signoff THREADS=8`` there from
07:31:25 UTC on 2026-12-28 to about 10:16 UTC (2 h 45 min). An earlier
start at the same commit ended when the machine stopped, before any
step had a verdict. Of its 27 steps, 19 passed and 8 failed:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   3,483    11,425 cells, 0 router markers
lane_signoff                fail   779      slack: removal -0.7 ps in scan_shift at FF
top_layout                  pass   2,506    0 router markers
top_utilization             fail   2        open item (``signoff/pending``)
flat_timing                 pass   320      FLAT PASS, setup +37.3 ps, hold +8.1 ps at FF
top_signoff                 fail   1,216    levels (the partition failed); goals open
boundary_hold               fail   423      the open item's two pessimistic classes
xstate_netlist              fail   155      13,520 unknown ``phy_data`` outputs
rate_switch_timed           fail   1,386    1 first block character of 7 in each lane
rate_switch_timed_bad_input fail   372      no restart reached, so no restart line
handoff_compare             fail   176      the top's ``phy_rst0_n`` and ``phy_rst1_n``
=========================== ====== ======== ==================================================

The steps not in the table passed: both scan flushes and their bad
input, the partition bench on the routed netlist, the utilization and
grid bad inputs, lane skew, the clock report, the timing bad inputs,
the RTL four-state run, the netlist four-state bad input, the hand-off
and its bad inputs.

Partition. Sign-off gave **SIGNOFF FAIL frltx_lane: 25 passed; failed:
slack**. The one miss was removal in scan_shift at FF, -0.7 ps from
``phy_rst_n`` to ``u_clock_switch/u_reset_sync_a/first_stage`` (2 of 8
endpoints, 1.4 ps in all). Setup was +8.1 ps at SS (``core_rst_n`` to
``u_fifo/space[4]``; +57.1 ps at rel-5), die 2,658.5 um2, cell area
1,780.3 um2 and power 1.8033 mW. The crossings passed 15 of 15 with the
handshake's rows of commit b9d7c1c, coverage was 100% and the mutants
caught 96.7% (80% in control) by the design's own bench alone;
``u_fifo.write_at_start_q`` survives.

Top. Sign-off gave **SIGNOFF FAIL frltx: 26 passed; failed: levels;
open: goals**, with setup +28.1 ps, hold +8.1 ps, power 125.69 mW at TT
on the workload (an estimate) and cell area 3,433 um2; only the
partition's verdict and the die-area goal kept it from SIGNOFF OPEN.

Four-state netlist run. ``make xstate-netlist`` found 13,520 unknown
``phy_data`` outputs in 3,227 core edges from 61.9 ns on. A dump of
``u_lane4``'s nets showed the training handshake's offer unknown from
the core edge at 41.98 ns, at the end of the top's core reset: the held
word ``train_held_q`` had no reset, and in the core cycle between the
end of the lane reset and the end of the core reset the load compared
that unknown word. The netlist then carried the unknown round the offer
and the lane's taken copy for good. The RTL run had passed because an
unknown ``if`` takes the else branch in Icarus. In hardware the loop
settles after the core reset, but the unknown word is a real power-up
dependency of one load, so commit 9897b0d clears the held word with
the offer at a lane reset (section 2.3).

Timed rate switch. Every lane of all four timed runs sent 1 first block
character of the 7 expected: its training output stayed unknown until
the lane reset of step 8, which restarts the handshake while
``core_rst_n`` is high, so the first six releases were not seen. The
pulse figures of the run still hold for the clock switch (shortest
1.4877 ns at SS and 1.4954 ns at FF in the top run), but its restart
checks did not run, so its bad input found no restart line to fail on.
Both rest on the same cause as the four-state run.

Hand-off comparison. The top's scan_shift model at SS is 5.5 ps
optimistic at ``phy_rst0_n`` and 6.3 ps at ``phy_rst1_n``, the recovery
item of release 1.3 (section 4 of its record) on the new layout.

5. The Partition's Hold ECO and Run rel-7
=========================================

The routed partition reads hold and removal a few ps below the global
route's estimate on input ports in scan_shift, and rel-6's removal miss
was one such case. The partition flow now has a hold ECO stage on the
routed database, ``5_6_eco_shift.odb`` (commit bf75d9e,
``flow/eco.tcl`` with ``ECO_CHANGES=hold``). It extracts the routed
database in a run of its own (``5_5_parasitics.spef``), loads the fast
corner alone, as sign-off does, and times scan_shift. With both corners
loaded, the ports' reference register, the one nearest the mean clock
arrival, is another one, and the session had read rel-6's removal at
``phy_rst_n`` 22 ps better than sign-off's -0.7 ps: sign-off's
reference was a ``core_clk`` register at 104.4 ps at FF, the flow's a
lane clock register at 126.6 ps. The stage therefore gives the input
ports 26 ps more hold margin (``flow/frltx_lane/eco_settings.tcl``).
Where that view shows a hold miss, it runs ``repair_timing -hold`` at
the level's hold margin, fills the core at most to the shift pass's
ceiling of 74%, routes the touched nets, and stops if hold stays
negative or a router marker remains. The finish stage starts from its
output.

Run eco-1 ran the stage on rel-6's routed partition (copied into the
project folder's build) at 4 threads: the worst hold in its view was
-4.6 ps, it inserted 2 hold buffers, its detailed routing started from
167 markers and ended at 0 after 5 iterations in 32 min, with 0
antenna violations, and the view read +5.6 ps after. Sign-off did not
judge eco-1.

Run rel-7 ran ``make signoff THREADS=8`` in a clone of commit 9897b0d
(the held word's reset) from 15:32 UTC. The partition's detailed
routing ended at 0 markers. In the ECO stage's view no endpoint missed
hold (worst +0.1 ps, ``u_fifo/write_data_q[27]`` at SI), but 4 lay
below the 5 ps margin, so the repair inserted 4 buffers (worst after,
+5.9 ps at ``u_clock_switch/u_reset_sync_a``). The router then stopped
twice on a scan enable pin of a FIFO entry without access point
(DRT-1231), each time on another pin, and the stage's third routing
ended with 82 markers, spacing on M1 and M2 between the FIFO's entry
clock nets and the rails::

  Marker: Metal Spacing on M2 at 4.315 49.959 (VDD, clknet_0_u_fifo\/entry_clock\[22\])
  Error: eco.tcl, 382 82 router markers in build/frltx_lane/reports/route_drc_eco_scan_shift.rpt

The partition's layout step failed at 17:06, after 1 h 34 min, and
rel-7 was stopped there; none of its later steps was judged. The stage
now changes the layout only where its view shows a hold miss, and
otherwise passes its input on unchanged, with its SPEF (commit
24bdf8c). A partition whose view shows a miss still gets the repair and
its routing, whose markers are then open; rel-8 did not need it
(section 1).

6. Rel-8's Open Findings
========================

Four-state netlist run. ``make xstate-netlist`` found 68 unknown
``phy_data`` bits, all of port 0, at 898.87 and 901.87 ns::

  XSTATE FAIL at 898.870 ns: phy_data of port 0 is X1XxX2bxx
  XSTATE FAIL: 68 unknown outputs in 3,227 core edges

A dump of ``u_lane0``'s nets from 60 to 460 ns and from 700 to 920 ns
(a run of the same bench with a dump module added, outside the
project's scripts) shows the lane released at 133.89 ns and its FIFO,
``word_q``, the scrambler and the Reed-Solomon message all known; 898.87
ns is the first parity of the first block (255 lane clocks of 3 ns
later). The remainders of codewords 0 and 2 in ``u_rs`` are known from
the block's first feed at 136.89 ns, those of codewords 1 and 3 stay
unknown. At that feed the restart gives the RTL's next remainder from
the message alone, but in the netlist the D pin of
``g_codeword[1].remainder_q[2][0]`` is an AO21 (``u_rs/_1965_``) whose
one input is an OA211 of other unreset remainder bits, so the unknown
of the power-up state passes. Sign-off's equivalence check passed on
rel-8, port 1 (the same partition netlist at 8 Gb/s) shows no unknown,
the RTL run passes, and rel-5's netlists passed, so the finding reads
as the four-state pessimism of this synthesis. That was not shown by a
run with the remainders set to known values, and a reset of the
remainder at the restart is an RTL change that this release does not
make. The item stands in ``signoff/pending``.

Boundary hold. ``make boundary-hold`` found the flow at most 4.2 ps
optimistic against flat timing (func_8g at SS, ``u_lane3/phy_data[34]``),
and failed on three pessimistic classes: ``rel_start_out`` of lanes 0
and 4 back into their own ``rel_start_in`` (up to 29.0 ps at SS and
16.2 ps at FF), the ``scan_out`` port paths (up to 12.1 ps), and, new
in rel-8, 15 ``phy_data`` output paths in scan_shift at SS (up to
6.9 ps, against the check's 5 ps). Every failing path has at least
59.1 ps of hold slack in the flow at FF and 119.4 ps at SS, so none
adds a hold buffer. The ``phy_data`` class was not studied further.

Timed rate switch. All four timed runs sent every restart (7 a lane),
each on one edge for the four lanes of a port, and failed only on the
pulse item: the shortest pulse at ``u_or/Y`` is 1.4850 ns at SS and
1.4947 ns at FF in the top run, and 1.4945 and 1.4987 ns in the
partition run. Its bad input failed as it must. Rel-6's restart lines,
missing behind the unknown training setting, are back.

7. Before and After
===================

The release before (1.3, run rel-5) and this one (run rel-8):

========================================== ============================ ============================
Figure                                     Rel-5                        Rel-8
========================================== ============================ ============================
Partition sign-off                         PASS, 26 passed              PASS, 26 passed
Partition setup, hold                      +57.1 ps, +3.2 ps            +16.0 ps, +4.1 ps
Partition cells routed, SLVT share         11,280, 27.2%                11,174, 31.8%
Partition utilization                      71.6%                        71.2%
Partition cell area, power                 1,773 um2, 1.680 mW          1,762.9 um2, 1.813 mW
Partition IR drop, VDD and VSS             0.23%, 0.32%                 0.17%, 0.16%
Top sign-off                               OPEN, 27 passed, goals open  OPEN, 27 passed, goals open
Top setup, hold                            +19.1 ps, +5.9 ps            +26.1 ps, +7.8 ps
Flat setup, hold at SS and at FF           +28.4, +5.9, +7.7 ps         +40.5, +9.5, +7.8 ps
Top IR drop, VDD and VSS                   1.06%, 0.83%                 1.06%, 0.82%
Top power at TT on the workload            124.67 mW                    125.77 mW
Top hold buffers, shift and func_12g       1,158 and 3                  1,228 and 4
core_clk insertion and skew at SS          499.4 ps, 84.2 ps            505.3 ps, 84.3 ps
Lane output skew, SS and FF                30.8 ps, 16.3 ps             29.9 ps, 14.9 ps
Shortest lane clock pulse, top run, SS     1.4854 ns                    1.4850 ns
Restarts per lane in the timed runs        7                            7
Four-state netlist run                     pass                         68 unknown bits (section 6)
Boundary hold, worst optimism              3.8 ps                       4.2 ps
Hand-off comparison                        143 of 144                   144 of 144
Top mutants caught, control                29 of 30, 17 of 20           29 of 30, 18 of 20
Die area                                   38,029.3 um2                 38,029.3 um2
========================================== ============================ ============================

The partition's setup fell from +57.1 to +16.0 ps. Its worst path is
now ``core_rst_n`` into the FIFO's space register, whose logic the
port restart repair (section 2.1) changed; the path was not read
further.
The partition's SLVT share rose from 27.2% to 31.8% of 32%.

8. Not Run
==========

- ``make signoff`` at the commits after 24bdf8c, which change documents
  and records only.
- Sign-off's lock check, which found no locked files to compare in a
  clone outside the project folder and so was not applicable at either
  level. The limits files under ``signoff/`` equal the locked ones
  byte for byte (``cmp`` at this release).
- A four-state run with the Reed-Solomon remainders set to known values
  (section 6).
- The hand-off comparison at the typical corner.
- The top's sampled DRC beyond rel-8's one draw of 80 windows.
- Sign-off on eco-1's layout, which was never finished to GDS.
