.. ======================================================================
.. placement_first.rst      First placement of both levels
.. ======================================================================

============================
First Placement, Both Levels
============================

1. Runs
=======

Run place-1 took both levels from synthesis to detailed placement with
``LANE_FIFO_DEPTH`` at 24. Run place-2 repeated it at depth 27, after
the first synthesis showed the partition far below its planned size,
and with lane ready held after a flush (commits of this record). Both
ran ``make place-lane timing-lane check-lane abstract-lane`` and then
``make place-top timing-top check-top`` at 8 threads. Timing is the
slow corner with 5% OCV, the specification's uncertainty, scan flops
in place and ideal clocks. No clock tree, hold repair or routing was
run.

2. Size
=======

The first synthesis gave the cell counts below (ORFS synthesis, before
scan insertion and repair).

============================ ========= ========= =========
Level                        Depth 16  Depth 24  Depth 27
============================ ========= ========= =========
``frltx_lane``               6,540     8,699     9,183
``frltx``, own cells         n/a       20,755    20,773
============================ ========= ========= =========

The lane FIFO is two thirds of the partition (6,093 of 8,699 cells at
depth 24). Depth 27 comes nearest to the planned 20,000 cells, but no
depth in the accepted range reaches it, so the planned partition size
is corrected to about 9,400 placed cells. With eight copies the design
holds about 97,300 placed cells (21,861 + 8 x 9,435, run place-2)
against the 178,000 first estimated. No logic was added to reach a size.

3. Floorplan
============

The partition is sized at 62% of its core for the synthesized area
with scan flops. The die follows from eight partitions in one row with
4.32 um channels, and a north strip of the SRAM height (33.6 um) plus
twelve rows for pins and the bank-mux columns.

============================ ====================== ======================
Figure                       place-1 (depth 24)     place-2 (depth 27)
============================ ====================== ======================
Partition outline            36.3 x 68.1 um         37.6 x 70.2 um
Partition utilization        63.1%                  63.7%
Die                          324.9 x 108.3 um       335.2 x 110.4 um
Aspect                       3.00 : 1               3.04 : 1
Top utilization outside      39.3%                  38.1%
the partitions
============================ ====================== ======================

The top's 56% target is missed. The area outside the partitions holds
the top's 3,107 um2 of cells and 2,715 um2 of SRAMs (place-2), but the
strip height is set by the SRAMs, which may not be turned a quarter,
and the die width by the eight partitions. A narrower strip would cut
the SRAMs, and a wider die at 3:1 only adds strip area. The item stays
open in ``signoff/pending``.

4. Timing
=========

The following table gives the worst setup slack of core_clk after
detailed placement.

=============== ========== ============== ==============
Level           Mode       place-1 (ps)   place-2 (ps)
=============== ========== ============== ==============
``frltx_lane``  func_12g   +96.3          +136.2
``frltx``       func_12g   +101.7         +85.0
=============== ========== ============== ==============

The worst lane path runs from the ``core_rst_n`` input, which arrives
at 60% of the period, through five gates into the FIFO space register.
The worst top paths in place-2 are the scan inputs of chains 14 and 15,
which cross the die to lane 7 (``scan_in[15]`` to ``u_lane7``, +85.0
ps). The worst register-to-register path at the top is the rate loop's
fill count after a bank write (+199 ps in place-1). Fast-corner hold is
negative at both levels (-27.8 ps lane, -17.2 ps top), as expected
before the clock tree and hold repair.

5. Not Checked
==============

Clock insertion and skew, hold after repair, congestion, routing, IR
drop and every sign-off check past ``--early`` are not run. The lane's
timing view was written from the placed lane with ideal clocks, so the
top's paths into the lanes use a view without clock latency.
