.. ======================================================================
.. route_first.rst          First clock trees and routing of both levels
.. ======================================================================

===============================
First Routing Pass, Both Levels
===============================

1. Runs
=======

Run route-1 took the lane partition from placement to GDS with
``make gds-lane abstract-lane`` at 6 to 8 threads, and then ran
``signoff run signoff/frltx_lane.toml -j 6 --record``. Run route-2
took the top from synthesis to GDS with ``make gds-top`` at 8 threads,
on route-1's views of the partition. The stages after placement are
clock trees with setup and hold repair, global routing with repair,
hold repair in scan_shift and in func_12g as sign-off reads them,
detailed routing, fill, extraction and stream-out.

2. Lane Clock Trees
===================

The first clock tree of the lane was followed by 2,310 hold misses,
and hold repair stopped at its buffer limit after 1,517 buffers. The
misses were shift links, not functional paths. Scan chains had been
stitched by location, so consecutive flops of a chain often sat on
different gated branches of the FIFO's 27 entry clocks, whose
latencies spread from 98 to 225 ps at the slow corner.

::

    [INFO RSZ-0046] Found 2310 endpoints with hold violations.
        0 |  0 |    0 | ... | -23.473 | -1717.885 | u_fifo/write_data_q[55]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1517 hold buffers.
    [ERROR RSZ-0050] Max utilization reached.

The chains now keep the flops behind one clock gate together. The
same tree was then followed by 113 hold misses and 245 buffers.
Delaying the clock of the FIFO write-data register was tried first in a
scratch run and moved nothing, which showed that the misses were not
on the write path.

3. Lane Results
===============

The table gives the lane's figures by stage. Slack is the worst
core_clk slack of func_12g from the flow's own estimate (5% OCV), and
the last row is sign-off's, with extracted parasitics.

======================== ========== ========= =========== ======== =====
Stage                    Setup ps   Hold ps   Hold bufs   Overflow DRC
======================== ========== ========= =========== ======== =====
Clock tree               +86.2      +5.1      245         n/a      n/a
Global route             +73.5      +5.1      12          0        n/a
Shift hold repair        n/a        +12.0     143         0        n/a
func_12g hold repair     +73.2      +11.6     205         0        n/a
Detailed route           n/a        n/a       n/a         n/a      0
Sign-off (SS, FF)        +87.1      +2.1      n/a         n/a      0
======================== ========== ========= =========== ======== =====

Detailed routing took 41 minutes at 6 threads. The routed lane has
10,399 cells (1,702 um2), 69.3% of its core including taps, 27.0% SLVT
cells (``make utilization-lane``), 52,548 um of signal wire and no
DRC marker. The slow-corner core_clk arrival inside the lane averages
183 ps (sign-off's figure), within the 200 ps share. The lane clock
tree reaches its registers by 251 ps in func_12g.

Sign-off passed 24 checks, among them equivalence, crossings, LVS,
routing, DRC, IR drop (0.23%), power (1.62 mW) and every setup and
functional hold check. Two checks failed:

- gatesim: every run fails from the all-ones start, because the RTL
  assertions of the top's units fire before the synchronized reset has
  acted. The runs from random starts pass. The fix is listed as DF-11
  in the design review and is not yet made, since it changes the
  synthesized netlists.
- slack in scan_shift: three input paths (``ctl_lane_id``,
  ``rel_start_in``) miss hold by up to 13.9 ps, and ``phy_rst_n``
  misses removal at the lane reset synchronizer by up to 9.1 ps at the
  typical and fast corners. The flow repairs on global-route
  estimates, with a 12 ps margin, at the slow and fast corners only.

The first routed run also failed crossings for want of entries, and
one functional hold path by 1.6 ps. Crossing entries were added, and
the per-mode hold repair at global route replaced a repair on the
routed database, whose detailed routing had started over with 130,000
markers.

The scan flush of both chains on the routed netlist passed
(``make scan-sim-lane``, 166 s).

4. Top Clock Trees
==================

The top's first clock tree was built by the tree builder alone. It read
the partitions' internal core_clk latency from their timing view and
delayed the top's registers to 935 ps, against 270 ps at the
partitions' pins. The tree is now built in three parts:

- the register tree by the tree builder, with the SRAM and partition
  clock pins taken off it first;
- a matched binary tree of seven buffers to the eight partitions'
  core_clk pins, since a second pass of the tree builder in one session
  stops with CTS-0065;
- a branch of three levels to the SRAMs.

Buffers ahead of the register tree then delay it until the top's
registers and the partitions' registers arrive within 10 ps.

::

    Trunk: 8 partitions with 162.7 ps inside, 4083 top registers
    Trunk round 0: partition registers 395.5 ps, top registers 290.8 ps
    Trunk round 6: partition registers 395.6 ps, top registers 391.2 ps

With the SRAMs on the register tree's leaves they were clocked at 460
ps, 90 ps after the registers that write them, and their 50 ps input
hold took 3,599 buffers. Their own branch cut that to 815. Hanging the
two new branches directly on the clock mux's output first slowed the
whole root by 150 ps, so each branch now starts with a buffer beside
the mux.

5. Top Routing
==============

Run route-2 reached global routing and was stopped there, as was
run route-3 below. The global
router did not clear its overflow in 100 rounds, nor in 30 with the
layer adjustment lowered from 25% to 10%. It then handed the rest on,
and the estimated timing was far off the clock-tree figures.

::

    M4     408305    73923    18.10%    2 /  1 /  735
    M5     412223    40926     9.93%    1 /  4 / 1368
    Total 3072151   421709    13.73%    4 /  5 / 2121
    Slack grt: worst slack max -223.3, worst slack min -156.8

The overflow lies beside the near SRAM pairs of each port (x of 60 to
80 um and 240 to 280 um), where the SRAM columns, the read data and the
packer's lane buses meet and only M6 runs east-west over the SRAMs and
partitions. The hold misses are shift links between registers whose
leaf clock nets grew to over 100 ps each once routed around the
congestion. The register tree's latest arrival rose from about 430 ps
to 649 ps.

Two scratch runs from route-2's clock-tree database compared the clock
routing layers at global route, without repair:

======================== =========== ============ ========= =========
Clock layers             Overflow    Setup ps     Hold ps   Latest
                                                            clock ps
======================== =========== ============ ========= =========
M4 and M5 (route-2)      2,121       -223.3       -156.8    648.7
M6 and M7                0           -110.5       -127.0    560.2
======================== =========== ============ ========= =========

Clock nets on M6 and M7 clear the overflow, and the top's setting is
changed to them. Run route-3 then rebuilt the top from synthesis with
that setting and the assertion change of design review DF-11, on
route-1's partition views, and reached global routing with no overflow
at all. Before repair it estimated setup at -226.7 ps (TNS -8,783 ps)
and hold at -131.7 ps, against +4.5 ps and +5.0 ps after the clock tree
(757 hold buffers). The clock tree is estimated with M5's resistance
after its synthesis and with the routed layers' at global route, and
the two differ by far more at the top's 300 um spans than in the
partition. The next run must close that gap before detailed routing.

6. Lane Rebuilt
===============

Run route-4 rebuilt the lane with ``make gds-lane abstract-lane`` from
the RTL with the assertion change (commit ebeaad7's files) and with
shift repaired to a 30 ps margin, which took 779 hold buffers against
143. Synthesis gave 9,189 cells, so the outline grew slightly (2,658.5
um2 against 2,639.9). Sign-off then passed every check but the run
record, whose figures had moved: cell area 1,756.4 um2 (1,702.1 in
route-1), worst hold +8.6 ps (-13.9), worst setup +59.2 ps (+87.1),
power 1.67 mW (1.62), IR drop 0.30%. All 22 gate-level runs passed.
The record was then renewed with ``--record``, and that run gave
SIGNOFF PASS for the partition, with 26 checks passed and 7 not
applicable (``runs/signoff_frltx_lane.txt``).

7. Not Run
==========

The top has no detailed route, GDS or sign-off run yet, so the flat
timing, lane output skew and top clock scripts have not run on a
routed layout either. Route-3's top was built on route-1's partition
views, not route-4's.
