.. ======================================================================
.. runs.rst                 Table of flow runs of both levels
.. ======================================================================

=====
Runs
=====

1. Run Table
============

Each row is one build of a level at the commit named. WNS and TNS are
the slow corner's setup slack of core_clk in func_12g after detailed
placement, with 5% OCV, uncertainty and ideal clocks. Hold is the worst
hold slack at the fast corner, before any clock tree or hold repair.
Overflow, DRC count and routing do not apply before global routing.

========== =========== =========== ======= ======= ========= ======== ===== ==========
Run        Level       Stage       WNS ps  TNS ps  Hold ps   Overflow DRC   Cell um2
========== =========== =========== ======= ======= ========= ======== ===== ==========
place-1    frltx_lane  placement   +96.3   0       -27.8     n/a      n/a   1,418
place-1    frltx       placement   +101.7  0       -17.4     n/a      n/a   5,664
========== =========== =========== ======= ======= ========= ======== ===== ==========

The records below give the runs that decided something.

- ``placement_first.rst``: the first placement of both levels (run place-1).
