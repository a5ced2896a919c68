.. ======================================================================
.. history.rst              Closed items of releases 1.0 to 1.2
.. ======================================================================

===================================
History of Releases 1.0 to 1.2
===================================

1. Closed Items
===============

The items below were open at some point up to release 1.2 and are
closed. Each is recorded in full in the record and section named.

================================ ================ ========================================== ======
Item                             Closed in        Record, section                            Review
================================ ================ ========================================== ======
Gate-level runs from all ones    route-4          First routing pass, sections 3 and 6;      DF-11
                                                  this record, section 2
Top gate-level simulation        route-11f        Top routing passes, section 15             DF-17
                                 (f0d55fc)
Top IR drop on VSS               route-16         Closure passes, sections 3 and 8           DF-16
Top slack, slew and port skew    route-18         Closure passes, section 11
Flat shift hold in partitions    release 1.1      Release 1.0, section 7; release 1.1,       DF-20
                                 (rel-3)          section 3
Lane ready after a core reset    release 1.1      This record, section 4                     DF-21
                                 (rel-3)
Four-state run of the netlists   after release    Release 1.0, section 8; this record,
                                 1.0 (rel-1)      section 7
Partition clock pins in shift    release 1.2      Release 1.2, section 3
                                 (rel-4, cr-1)
Hand-off arcs over slew          release 1.2      Release 1.2, section 4; this record,       DF-29
                                 (ho-1)           section 6
================================ ================ ========================================== ======

2. RTL Freeze
=============

Every gate-level run of the partition from the all-ones start failed in
route-1, because the RTL assertions of the top's units fired before the
synchronized reset had acted (design review DF-11). The assertions now
wait for their module's reset and stand outside synthesis. The
partition was rebuilt from that RTL in route-4, where all 22 gate-level
runs pass. Route-1's shift-mode hold misses at three input ports (up to
13.9 ps) were closed in route-4 by repairing shift to a 30 ps margin,
at the cost of 779 hold buffers.

The top's routing runs after route-4 called for no RTL change, since
their fixes lay in the floorplan, clock tree and repair scripts. The
RTL was therefore frozen at commit 3c19d4c (specification, section
1.2). From then on an RTL change names its reason in its commit
message: a report, a review finding or a failing test. Release 1.4
changed the RTL after the freeze for three faults, each shown by a
bench run that fails on the RTL before the change (release 1.4 record,
section 2).

3. Mutants That Survive the Top's Sign-off
==========================================

Four mutants survived the bench in the top's sign-off, the same four in
rel-1, rel-3, rel-4 and, on release 1.4's RTL, in the function run f-2
(29 of 30 caught, and 17 of 20 in control logic, from rel-3 on). Each was studied on a hand-made copy of the
RTL, and none can be seen at the pins, so they stay listed as
weaknesses of the bench and are not removed. The four are listed
below. In release 1.4's run rel-8, sign-off proved the packer's video
count reset equivalent, so three survive there (29 of 30, and 18 of 20
in control with 2 others proved equivalent).

============================================================= ==================================================
Mutant                                                        Why no pin shows it
============================================================= ==================================================
First stage of lane 4's clock-switch reset synchronizer stuck The leg leaves reset one clock early, within what
                                                              the specification allows
Write-stopped flag stuck low in lane 2's FIFO                 The packer writes only in Fill and Run, where a
                                                              held write side shows 0 free entries. The
                                                              space register shows D in a hold only once
                                                              the read side has taken it, when the port
                                                              has already left Run
Stuck reset in port 0's packer video count                    The port's clear clears it one edge later
Stuck reset in lane 2's block position counter                The read hold clears it one lane clock later
============================================================= ==================================================

The partition's own sign-off run draws other mutants. Their history
is in the release 1.1 record, section 5, and in the checks record,
section 2.

4. Lane Ready after a Core Reset
================================

In release 1.0, after every core reset, each partition's input register
of ``ctl_flush`` left reset at 0 for one cycle. The lane FIFO's write
hold then dropped and ran its handshake once, and ``ctl_lane_ready``
was high for about 7 cycles while the port was Off or flushing, which
section 8 of the specification does not allow (design review DF-21).
The register now resets to 1 (``rtl/lane/frltx_lane_control.sv``). The
reset probe checks that ready stays 0 until the partition samples
``ctl_flush`` low. The check failed in all 11 runs of the reset test
matrix on release 1.0's RTL and passes on the fixed RTL. Release 1.1's
partition is hardened from it, and its sign-off, gate-level simulation
and four-state run pass.

5. Partition Size and the Rate Switch Pulse
===========================================

The routed partition holds 11,280 cells in rel-3 and rel-4 at the
largest accepted FIFO depth, against 20,000 planned. No logic is added
to reach a size, and the planned figures are corrected in the
specification (section 1).

The PHY clocks are driven at exactly 50% duty, and every cell between a
PHY clock pin and the lane clock switch output rises and falls at
slightly different speeds, so one phase of phy_a at ``u_or/Y`` comes
out short of 1.5 ns. On route-16's netlists the 13.7 ps at SS split
into 7.5 ps in the top's test clock mux (AO22x2), about 1 ps in its PHY
clock buffers and 5.2 ps in the partition's two clock buffers,
``u_gate_a`` and ``u_or`` (design review DR-8). No pulse at a handover
is shorter than the steady pulses. The shortest pulse was 1.4855 ns at
SS and 1.4947 ns at FF in rel-1, and 1.4849 ns and 1.4942 ns in rel-3's
and rel-4's top runs. The bench fault that counted a second restart of
port 0 up to route-18 is in the release 1.0 record, section 6. Icarus
cannot take conditional delays, timing checks or wire delays through
module ports as written, and section 7.3 of the specification gives
how each is handled.

6. Partition Views with Arcs over Slew
======================================

Route-18 is the first top built and signed off with the partition
views from the slew-table writer (commit dd6737c). Each setup and hold
arc is measured over input and clock slew with the derates loaded, and
each clock-to-output arc over clock slew and load. On route-14's
databases this brought every boundary pin within 5 ps of flat timing
(closure record, section 6). Until release 1.1 the hand-off Liberty
models kept ``write_timing_model``'s single values, and they got the
same tables from commit 40c8b10 (release 1.2 record, section 4).

7. Notes on the Checks
======================

The four-state reset bench (``tb/probe/run_xstate.sh``, and ``make
xstate-netlist`` on the routed netlists) checks the outputs for X on
3,227 core edges after the resets. Registers whose X does not reach an
output are not seen by this check.

The skewed release run (``test=skewed_release``, design review DR-1)
runs outside sign-off's bench. Its bench agent reaches inside the lanes
to hold their synchronizers, which sign-off's design check forbids in
the bench that it runs, so the run is made from ``tb/run_bench.sh`` and
by ``make skewed-release`` (in CI) only.

The partition bench (from commit 885d8c4) answers design review items
DF-30 and DF-32, and the early hand-off models (from commit 2f599dd)
answer DF-31. Their runs are in the checks record, sections 2 and 3.
