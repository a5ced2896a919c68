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
Rows from route-1 on give sign-off's slack with extracted parasitics
where the stage is GDS, and the flow's own estimate otherwise. The
top's rows from route-5 on give the global router's estimate before
repair, and a stage of det. route means that detailed routing stopped,
with the router's last marker count under DRC where it was read.
For the top's GDS rows (route-11 on), slack and hold are sign-off's over
every mode and corner, and DRC is the detailed router's last count;
route-11 and route-11f share one routing, whose 19 markers the ECO stage
took out with their supply stripes, and route-11e was routed again in
its ECO stage. Route-16e's row gives the ECO stage's own extracted
figures over func_12g and scan_shift, since sign-off has not run on it.
The top's cell area is sign-off's figure. Rows fl-1 to fl-5 and ck-1 to
ck-8 give the global router's estimate before repair (overflow was not
read in ck-4 to ck-8), and lane-16's slack is sign-off's (its hold miss
is on input ports in scan_shift). Rel-1 is release 1.0, built by ``make
signoff`` from a clean checkout at commit 11bc444; sh-1 ran at 4 threads
from route-18's placement with commit 3c13926's flow. Rel-2 is ``make
signoff`` from a clean checkout at commit c973f08, rel-3 is release
1.1, at commit 52d4d34, and rel-4 is release 1.2's build, at commit
1a7b7eb, whose layouts equal rel-3's. Route-19 is the top's flow at
commit f8946dc on rel-4's partition, with the ECO stage's own figures,
and rel-5 is release 1.3's build, at commit 74307e6, whose partition
equals rel-4's and whose top equals route-19's. Rel-6 is ``make
signoff`` at commit 5e4b8d9, the first clean build of release 1.4's RTL
repairs; eco-1 is the partition's hold ECO stage on rel-6's partition,
with the stage's own figures; rel-7, at commit 9897b0d, stopped in that
stage with 82 router markers; and rel-8 is release 1.4's build, at
commit 24bdf8c, which reused rel-7's partition stages up to detailed
routing. Rel-9a built the partition at commit 55aa430 and stopped in its
ECO stage with 160 router markers; eco-2 is the stage of commit
f9e8916, run by hand on rel-9a's routed partition, with the stage's own
figures; and rel-9 is release 1.5's build, at commit f9e8916, which
reused rel-9a's partition stages up to detailed routing. Rel-10 is
``make signoff`` at commit dc97341 from an empty build folder, stopped
after 25 of its 29 steps; rel-11 and rel-12 built the partition alone
at commits 9120a09 and c468153 and were not signed off (rel-12's row
gives the flow's estimate after the functional repair); rel-13, rel-15
and rel-16 ran the partition's ECO stage at commits 3365d6d, b15fd4e
and 53b37fe on rel-10's routed partition, with the stage's own figures
where it stopped (rel-16's row is its sign-off); rel-17, at commit
2334d09, was stopped during its ECO routing; and rel-18 is release
1.6's build, at commit 4181d94, which reused rel-10's partition stages
up to detailed routing.
Area is the standard-cell area of the level's own cells, without
SRAMs, partitions and taps. Run place-1 used a lane FIFO depth of 24
and place-2 a depth of 27.

========== =========== =========== ======= ======== ========= ======== ===== ==========
Run        Level       Stage       WNS ps  TNS ps   Hold ps   Overflow DRC   Cell um2
========== =========== =========== ======= ======== ========= ======== ===== ==========
place-1    frltx_lane  placement   +96.3   0        -27.8     n/a      n/a   1,418
place-1    frltx       placement   +101.7  0        -17.4     n/a      n/a   n/a
place-2    frltx_lane  placement   +136.2  0        n/a       n/a      n/a   1,565
place-2    frltx       placement   +85.0   0        -17.2     n/a      n/a   3,107
route-1    frltx_lane  GDS         +87.1   0        -13.9     0        0     1,702
route-2    frltx       global rt.  -223.3  -2,184.9 -156.8    2,121    n/a   n/a
route-3    frltx       global rt.  -226.7  -8,783   -131.7    0        n/a   n/a
route-4    frltx_lane  GDS         +59.2   0        +8.6      0        0     1,756
route-5    frltx       det. route  -29.0   -100.0   -17.0     0        n/a   n/a
route-6a   frltx       global rt.  n/a     n/a      n/a       n/a      n/a   n/a
route-6c   frltx       global rt.  -238.2  -1,529.8 -64.2     270      n/a   n/a
route-6d   frltx       global rt.  -293.6  -7,019.1 -138.1    423      n/a   n/a
route-6e   frltx       det. route  -29.0   -100.0   -17.0     0        n/a   n/a
route-7    frltx       global rt.  -267.7  -29,056   -91.0     0        n/a   n/a
route-8    frltx       det. route  -267.7  -29,056   -91.0     0        308   n/a
route-10   frltx       det. route  -203.0  -13,723   -183.3    0        817   n/a
route-11   frltx       GDS         +54.1   0        +2.4      0        19    3,355
route-11e  frltx       GDS         -155.5  -672.9   -8.8      n/a      0     n/a
route-11f  frltx       GDS         +54.1   0        +2.4      0        19    3,355
route-12   frltx_lane  GDS         +61.0   0        +6.9      0        0     1,754
route-13   frltx       det. route  -10.4   -10.4    -85.1     0        19    n/a
route-14   frltx       GDS         +25.5   0        +8.3      0        19    3,461
route-15   frltx       det. route  -151.4  -803.4   -106.6    0        38    n/a
fl-1       frltx       global rt.  -95.5   -5,678   -119.8    1,168    n/a   n/a
fl-2       frltx       global rt.  -186.9  -186.9   -92.8     718      n/a   n/a
fl-3       frltx       global rt.  -286.5  -1,764.0 -115.1    0        n/a   n/a
fl-4       frltx       global rt.  -151.3  -778.8   -105.0    0        n/a   n/a
fl-5       frltx       global rt.  -90.4   -242.1   -242.4    0        n/a   n/a
ck-1       frltx       global rt.  -238.3  -1,749.3 -39.6     0        n/a   n/a
ck-2       frltx       global rt.  +7.4    0        -40.3     0        n/a   n/a
ck-3       frltx       global rt.  -31.4   -58.0    -132.6    0        n/a   n/a
lane-16    frltx_lane  GDS         +60.3   0        -15.7     0        0     1,828
route-16   frltx       GDS         -17.1   -48.2    -3.1      0        19    3,484
ck-4       frltx       global rt.  -72.4   -105.9   -134.4    n/a      n/a   n/a
ck-5       frltx       global rt.  -80.4   -328.0   -108.4    n/a      n/a   n/a
ck-6       frltx       global rt.  -52.1   -194.1   -230.1    n/a      n/a   n/a
ck-7       frltx       global rt.  -17.5   -23.8    -48.8     n/a      n/a   n/a
ck-8       frltx       global rt.  -240.0  -1,919.9 -287.4    n/a      n/a   n/a
ck-9       frltx       global rt.  +54.3   0        -2.5      n/a      n/a   n/a
route-17   frltx       global rt.  -161.6  -961.0   -175.5    0        n/a   n/a
route-16e  frltx       ECO         +5.9    0        +5.3      n/a      0     n/a
route-18   frltx       GDS         +14.3   0        +7.0      0        18    3,423
rel-1      frltx_lane  GDS         +61.0   0        +6.9      0        0     1,754
rel-1      frltx       GDS         +14.3   0        +7.0      0        18    3,423
sh-1       frltx       GDS         +27.0   0        +5.7      0        18    3,431
rel-2      frltx_lane  GDS         +56.7   0        +3.3      0        0     1,759
rel-2      frltx       GDS         +27.8   0        +4.2      0        18    3,434
rel-3      frltx_lane  GDS         +57.1   0        +3.2      0        0     1,773
rel-3      frltx       GDS         +27.0   0        +3.7      0        18    3,434
rel-4      frltx_lane  GDS         +57.1   0        +3.2      0        0     1,773
rel-4      frltx       GDS         +27.0   0        +3.7      0        18    3,434
route-19   frltx       GDS         +19.9   0        +5.9      0        0     n/a
rel-5      frltx_lane  GDS         +57.1   0        +3.2      0        0     1,773
rel-5      frltx       GDS         +19.1   0        +5.9      0        0     3,430
rel-6      frltx_lane  GDS         +8.1    0        -0.7      0        0     1,780
rel-6      frltx       GDS         +28.1   0        +8.1      0        0     3,433
eco-1      frltx_lane  ECO         n/a     n/a      +5.6      n/a      0     n/a
rel-7      frltx_lane  ECO         n/a     n/a      n/a       n/a      82    n/a
rel-8      frltx_lane  GDS         +16.0   0        +4.1      0        0     1,763
rel-8      frltx       GDS         +26.1   0        +7.8      0        0     3,448
rel-9a     frltx_lane  ECO         n/a     n/a      n/a       n/a      160   n/a
eco-2      frltx_lane  ECO         n/a     n/a      +0.9      n/a      0     n/a
rel-9      frltx_lane  GDS         +22.2   0        +8.5      0        0     1,759
rel-9      frltx       GDS         +14.1   0        +0.2      0        0     3,400
rel-10     frltx_lane  GDS         +18.7   0        +9.3      0        0     1,756
rel-10     frltx       GDS         +7.5    0        +6.9      0        0     3,444
rel-12     frltx_lane  repair      -87.3   -409.3   n/a       n/a      n/a   n/a
rel-13     frltx_lane  ECO         n/a     n/a      -2.0      n/a      0     n/a
rel-15     frltx_lane  ECO         n/a     n/a      -0.8      n/a      n/a   n/a
rel-16     frltx_lane  GDS         -6.0    -6.4     +9.3      0        0     1,760
rel-18     frltx_lane  GDS         +19.1   0        +9.3      0        0     1,758
rel-18     frltx       GDS         +11.2   0        +2.4      0        0     3,435
========== =========== =========== ======= ======== ========= ======== ===== ==========

The records below give the runs that decided something.

- ``placement_first.rst``: the first placements of both levels (runs
  place-1 and place-2).
- ``route_first.rst``: the first clock trees and routing of both levels
  (runs route-1 to route-4).
- ``route_top.rst``: the top's routing with matched PHY clock trees and
  its variants (runs route-5 to route-11f), the partition rebuilt from
  the committed stages (run route-12), and the top with the reworked
  SRAM grid (runs route-13 to route-15).
- ``closure.rst``: the floorplan attempts (fl-1 to fl-5), the clock runs
  (ck-1 to ck-9, the trunk south of the partitions), the column
  straps, the partition's shift budget (lane-a to lane-16), the view
  against flat timing, route-16 and its ECO (route-16e), the trunk
  south of the partitions and route-18.
- ``release.rst``: release 1.0, built and judged by ``make signoff``
  from a clean checkout (run rel-1), the timed rate switch's bench
  fault, the PHY muxes' shift input from the partition trunk (trial
  sh-1), and the four-state reset run of the netlists.
- ``release_1_1.rst``: release 1.1 (run rel-3), the partition's shift
  repair between clock pins, the first clean run after release 1.0
  (rel-2), whose flat shift hold miss led to it, and the mutants of the
  partition's run.
- ``release_1_2.rst``: release 1.2 (run rel-4), its reproduction of
  release 1.1's layouts, the clock report's shift budget at the
  partition pins (run cr-1), the hand-off models with arcs over slew
  (run ho-1) and a second draw of the top's sampled DRC (run drc-2).
- ``checks_1_2.rst``: checks on release 1.2's layouts that the release
  did not have: two more draws of the top's sampled DRC (runs drc-3
  and drc-4), the partition bench in sign-off and on the routed
  netlist (runs lb-1 and lb-2), and the hand-off models against their
  levels in full, with their early models (runs hc-1 to hc-4, ho-2
  and ho-3).
- ``history.rst``: the items closed up to release 1.2, with the record
  that holds each, the RTL freeze, the mutants that survive the top's
  sign-off, the lane ready fix of release 1.1, the partition's size,
  the timed rate switch's pulse, and notes on what some checks do not
  see.
- ``release_1_3.rst``: release 1.3 (run rel-5), the grid below the
  partitions placed from their pins (run route-19), the top's hold
  from the partitions' early views against flat timing (runs bh-1 to
  bh-4), the grid's bad inputs (bg-1), the hand-off SDC's clock ramp
  and the top model's residual at ``phy_rst0_n`` (hc-7 and hc-8).
- ``release_1_4.rst``: release 1.4 (run rel-8), the RTL repairs of the
  port restart, the enable before Off and the training setting, the
  held word's reset after rel-6's netlist runs, the runs rel-6a and
  rel-6, and the partition's hold ECO stage (eco-1 and rel-7).
- ``release_1_5.rst``: release 1.5 (run rel-9), the RTL repair of the
  lane flags after a core reset, the ECO stage's flavour swap for hold
  (rel-9a and eco-2), and the proof of the Reed-Solomon restart (rp-1).
- ``release_1_6.rst``: release 1.6 (run rel-18), the partition's outline
  fixed at the plan's (rel-10), and the lane clock pulse at the clock
  switch's output (rel-11 to rel-17).
