.. ======================================================================
.. release_1_2.rst          Release 1.2 and its runs
.. ======================================================================

===========
Release 1.2
===========

1. Run rel-4: Full Sign-off from a Clean Checkout
=================================================

Release 1.2 is commit 40c8b10. Its layouts and checks come from run
rel-4, which cloned commit 1a7b7eb into a folder of its own under the
project folder, with no ``build/`` folder, and ran ``make signoff
THREADS=8`` there from 03:41:32 UTC on 2026-12-27 to 08:09:27 UTC.
Sign-off's ``lock`` check ran at both levels and passed (2 of 2 locked
files unchanged). Commit 40c8b10 changes, after 1a7b7eb, only the
hand-off models' writer, its make file and the partition views' writer,
which moved into a shared file and writes the same arcs (section 4);
its hand-off models come from run ho-1 (section 4). Commit 1a7b7eb
changes, after release 1.1, only the clock report (section 3).

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   3,649    ``make gds-lane abstract-lane``
lane_scan_flush             pass   152      2 chains, 2,411 scan flops
scan_flush_bad_input        pass   186      swapped and open links fail
lane_signoff                pass   1,170    SIGNOFF PASS, 27 passed
top_layout                  pass   7,413    ``make gds-top``
top_utilization             fail   8        37.9% against 56%
lane_utilization            pass   2        71.6%, SLVT 27.2%
utilization_bad_input       pass   3        an all-SLVT lane fails
flat_timing                 pass   672      FLAT PASS, shift hold +3.7 ps (SS), +6.6 ps (FF)
lane_skew                   pass   2        at most 30.6 ps (sessions of flat_timing)
clock_report                pass   59       shift clock pins 17.4 to 23.2 ps at SS
timing_bad_inputs           pass   839      every case fails on its own line
top_scan_flush              pass   2,297    20 chains
reset_xstate                pass   17       RTL, 3,227 core edges
top_signoff                 pass   2,593    SIGNOFF OPEN, 28 passed, die-area goal open
xstate_netlist              pass   477      routed netlists, 3,227 core edges
handoff                     pass   413      both levels' views, with commit 1a7b7eb's writer
handoff_bad_input           pass   124      every writer fails on its bad input
rate_switch_timed           fail   3,533    shortest pulse 1.4849 ns at SS
xstate_netlist_bad_input    pass   465      fails at 61.87 ns
rate_switch_timed_bad_input pass   1,480    both checks fail on the faulted lanes
=========================== ====== ======== ==================================================

The target ended with ``19 passed, 2 failed, of 21 steps`` and exit
status 2. A step passes when its command exits 0, so the top's sign-off
step, whose verdict SIGNOFF OPEN exits 0, passes as a step. The two
failed steps are listed open items (``signoff/pending``). The run took
4 h 27 min 55 s, of which the partition's layout took 61 min and the top's
124 min, and the checks after it 84 min in four chains. Its stages took
longer than rel-3's because runs cr-1 (section 3), ho-1 (section 4) and
a CI run shared the machine with it.

Sign-off gave the same verdict lines and figures as in rel-3, and
``--record`` wrote ``runs/signoff.csv`` with the same 16 figures at
both levels, so the committed file is unchanged:
**SIGNOFF PASS frltx_lane: 27 passed** (setup +57.1 ps, hold +3.2 ps,
die 2,658.5 um2 against 2,710) and **SIGNOFF OPEN frltx (not signed
off): 28 passed; open: goals** (setup +27.0 ps, hold +3.7 ps at SS, an
SRAM path and so an estimate, and +6.6 ps at FF; IR drop 1.07% on VDD
and 1.00% on VSS; power 124.66 mW at TT on the workload, an estimate;
die 38,029.3 um2 against the goal of 32,200). The flat timing, lane
skew and timed rate switch reports equal rel-3's line for line except
their run times: flat setup +36.5 ps and hold +3.7 ps at SS and +6.6 ps
at FF in every mode; lane output skew at most 30.6 ps at SS and 17.0 ps
at FF; shortest lane clock pulse 1.4849 ns at SS and 1.4942 ns at FF in
the top run (1.4949 and 1.4988 ns in the partition run), every lane
restarting 7 times, each on one edge for the four lanes of a port.

2. Reproduction of Release 1.1's Layout
=======================================

No layout input changed between release 1.1 (commit 52d4d34) and commit
1a7b7eb: the commits between change the clock report, the bench, the
documents and the records. Rel-4 ran every layout stage again at the
same 8 threads, and its final files were compared with rel-3's after
each level's layout:

================ =============================== ===============================
File             ``frltx_lane``                  ``frltx``
================ =============================== ===============================
``6_final.v``    same bytes                      same bytes
``6_final.def``  same bytes                      same bytes
``6_final.spef`` only the ``*DATE`` line differs only the ``*DATE`` line differs
``6_final.gds``  only the BGNLIB and BGNSTR      only the BGNLIB and BGNSTR
                 date fields differ (1,652,024   date fields differ (6,089,017
                 records compared)               records compared)
Lane views       same bytes (three corners and   (read by the top)
                 the LEF)
================ =============================== ===============================

The layouts therefore repeat exactly from the committed files at a
fixed thread count, and every figure that rests on the layout alone is
rel-3's as well; rel-4's checks ran on its own files. Rel-4's stages
took longer than rel-3's (partition 61 min against 49, top 124 min
against 106), because runs cr-1 and ho-1 and the CI run of commit
40c8b10 shared the machine with it.

3. Clock Report: the Shift Budget at the Partition Pins
=======================================================

Release 1.1's clock report judged the partition's 30 ps shift budget
(specification, section 14) on the spread of scan_clk's flat arrival at
the cells that each partition's three clock pins drive, and failed on
lane 4 at SS (31.8 ps). The partition's shift repair and its sign-off
take each clock pin with its SDC's driving cell (``BUFx4_ASAP7_75t_R``)
and time the partition's own wiring from the pin to the cells behind it,
so the budget holds at the pins, and the arrival at the cells counts
that wiring twice. It is not the same for the three pins: in a session
of the partition alone on rel-3's final SPEF at SS (scan_shift SDC, no
derates), the cells behind ``core_clk`` see scan_clk 14.0 to 18.3 ps
after its edge at the input of the driving cell, those behind
``phy_a_clk`` 19.8 to 29.6 ps and those behind ``phy_b_clk`` 24.0 to
26.4 ps: the PHY pins' wires inside the partition are the longer.

From commit 1a7b7eb, ``make clock-report`` runs that session at each
corner (``scripts/sta/partition_session.tcl``), takes each cell's
arrival in it off the cell's flat arrival, and judges the spread of
what remains over the three pins, of the early and of the late values.
The spread at the cells is reported beside it. Run cr-1 ran the new
report on rel-3's databases (``make clock-report`` at commit 1a7b7eb,
``FLAT_*`` pointing at rel-3's files, 6 sessions side by side, 3 min
10 s):

====== ======================= ======================= ============================
Corner At the pins, lanes 0-7  At the cells, lanes 0-7 Lane 4 at the pins
                                                       (core / phy_a / phy_b, late)
====== ======================= ======================= ============================
SS     17.4 to 23.2 ps         26.0 to 31.8 ps         313.1 / 330.7 / 336.3 ps
FF     6.4 to 9.9 ps           12.9 to 16.6 ps         189.8 / 197.2 / 199.7 ps
====== ======================= ======================= ============================

``FLAT PASS``, 88 checks passed. The PHY pins still arrive after
``core_clk`` at every partition: the PHY path leaves the trunk at the
port's tap through the test mux (46.7 ps at SS on lane 4's path) and
two BUFx12f stages, the second driving 28.4 fF, against three trunk
stages for ``core_clk`` (read from lane 4's clock paths at SS in a flat
session on rel-3's databases). A tap one trunk stage higher would save
that stage, 24.5 ps at SS, less the wire to the mux; it was not built,
since the pins meet the budget with 6.8 ps to spare. ``make test-clock-report`` passed
on rel-3's databases (3 min 9 s), with two new bad inputs besides the
four of release 1.1: the partition session on a SPEF cut after its
first net fails on ``partition scan_shift slow parasitics annotated``,
and the report without a partition session fails on ``sessions``;
``late_shift`` (24 buffers ahead of u_lane3's PHY pins) still fails on
lane 3's shift clock pins, at 573.3 ps.

Rel-4's own ``make clock-report``, inside ``make signoff``, gave the
same shift table line for line, on its own databases: ``FLAT PASS``,
88 checks passed, core_clk insertion 496.3 ps at SS and 298.1 ps at FF,
skew 80.7 and 47.7 ps, all as in rel-3.

4. Hand-off Models with Arcs over Slew
======================================

Release 1.1's hand-off Liberty models were ``write_timing_model``'s
output as it is: each setup and hold arc one value, taken with the data
inputs' driving cell, zero clock slew and no derates. Compared with the
tables that the same layout gives (below), those values were optimistic
at every corner, for hold most of all:

=========== ====== ============================ ============================
Level, mode Corner Setup: table less the old    Hold: table less the old
                   value at 15 / 10 ps and at   value at 15 / 10 ps and at
                   80 / 700 ps (clock / data)   80 / 700 ps (clock / data)
=========== ====== ============================ ============================
Lane,       SS     +3.4 to +13.2;               +19.1 to +25.8;
func_12g           +103.8 to +117.2 ps          -69.2 to -63.6 ps
Lane,       FF     +4.3 to +9.3;                +9.1 to +12.7;
func_12g           +44.4 to +81.1 ps            -53.2 to -22.5 ps
Top,        SS     0.0 to +27.9;                +24.7 to +43.1;
func_12g           +93.8 to +126.0 ps           -60.1 to -42.5 ps
Top,        FF     +3.7 to +17.5;               +13.2 to +22.8;
func_12g           +39.6 to +85.3 ps            -46.3 to -9.4 ps
=========== ====== ============================ ============================

A positive setup figure, or a positive hold figure, is margin that the
old model did not ask for; at slow data edges the hold requirement
falls, since the data itself arrives later. Most of the gap at small
slews is the derates (5% on the clock path to the capturing register,
about 200 to 450 ps, and on the data path), which the chip's own
sign-off applies around the block, not inside it.

From commit 40c8b10, each hand-off model gets a second session of its
corner, which reads the hand-off SDC without its driving cells (which
override ``set_input_transition``) and input delays, measures every
setup and hold arc over three clock slews (15, 40, 80 ps) and six data
slews (10 to 700 ps) with the derates, and every clock-to-output arc
over the clock slew, and writes them over the model's values as tables.
It is the writer of the partition's views for the top, now in
``flow/slew_tables.tcl``; the partition's slow view written with the
shared file on rel-3's database holds the same 288 timing groups as
rel-3's, in another order (4 threads against 8). The session fails if
it measures an arc that the model lacks, and names the arcs that no
path check gives, which keep the model's value: the setup arcs of the
reset ports and of ``ctl_lane_id`` at the lane (9), and of the three
reset ports at the top (8), all under ``set_max_delay`` in the SDC.

Run ho-1 ran ``make handoff`` and ``make test-handoff`` at commit
40c8b10 in a clone of its own whose ``build/`` was rel-3's, with the
views written to a folder of their own (``HANDOFF_DIR``), from 04:30:43
to 06:26:42 UTC, beside rel-4's layout: ``make handoff`` took 94 min
15 s with 6 sessions of 1 thread, and ``make test-handoff`` 21 min 45 s.
Both exited 0. Every second session wrote every arc that it measured:

========== ========== ====================== ======================
Level      Mode       Setup and hold tables  Clock-to-output tables
========== ========== ====================== ======================
Lane       func_12g   332                    94
Lane       func_8g    332                    94
Lane       scan_shift 1,050                  282
Top        func_12g   776                    688
Top        func_8g    776                    688
Top        scan_shift 788                    688
========== ========== ====================== ======================

The counts are the same at the three corners of a mode. Each of the
top's second sessions took about 45 min at 1 thread, against about
6 min for the lane's, so ``make handoff`` now runs 6 sessions of 2
threads, both levels together, and ``make signoff`` grows by about
45 min. ``make test-handoff``'s two new cases failed as they must: the
second session with no model stops on ``to write the arcs over slew
into``, and on a model whose first ``setup_rising`` group was taken out
(``scripts/drop_timing_group.py``) it stops on ``the model and the
measured arcs differ``. The lane's models of ho-1 carry the same arcs
by clock as rel-3's, and their clock-to-output arcs at the smallest
clock slew (15 ps) lie 1.7 to 4.6 ps above rel-3's zero-slew values
(integration notes, section 2.5). The top's sign-off reads neither
kind of hand-off model, so no sign-off figure changes.

5. Sampled DRC: a Second Draw
=============================

Sign-off's deck runs on 80 of the top's 396 windows in each run. Run
drc-2 ran ``signoff run signoff/frltx.toml --only drc --seed 2 -j 14``
in rel-4's folder, on rel-4's GDS, with its own ``--out``, from 08:13
to 08:30 UTC (16 min 53 s): ``PASS drc 3 of 3 items passed``, no
violation, 80,597 markers in 21 rules that stock blocks break too (the
first draw: 84,203 in 20), and the note that the deck ran on 80 of the
die's 396 windows. How many of the second draw's windows the first draw
had already run was not read, since the report names no window, so the
two draws cover between 80 and 160 windows. The verdict is
``SIGNOFF PARTIAL``, as for any ``--only`` run, and it is no sign-off.

