.. ======================================================================
.. release_1_3.rst          Release 1.3 and its runs
.. ======================================================================

===========
Release 1.3
===========

1. Run rel-5: Full Sign-off from a Clean Checkout
=================================================

Release 1.3 is commit 74307e6. Its layouts and checks come from run
rel-5, which cloned that commit into a folder of its own outside the
project folder, with no ``build/`` folder, and ran ``make signoff
THREADS=8`` there from 18:45:20 UTC on 2026-12-27 to 21:28:09 UTC
(2 h 43 min). The commits after 74307e6 change documents and checks
only, and no layout input: ``make boundary-hold`` (section 3, run on
rel-5's build as bh-4) and the grid's bad-input step (below, run bg-1).

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   2,851    ``make gds-lane abstract-lane``
lane_scan_flush             pass   81       2 chains
scan_flush_bad_input        pass   86       swapped and open links fail
lane_bench_netlist          pass   170      10 of 10 on the routed partition
lane_signoff                pass   667      SIGNOFF PASS, 26 passed
top_layout                  pass   2,659    ``make gds-top``, 0 router markers
band_grid_bad_input         fail   0        two steps raced on one stamp (below)
top_utilization             fail   3        37.8% against 56%
lane_utilization            pass   1        71.6%, SLVT 27.2%
utilization_bad_input       pass   2        an all-SLVT lane fails
flat_timing                 pass   337      FLAT PASS, hold +5.9 ps (SS), +7.7 ps (FF)
lane_skew                   pass   0        at most 30.8 ps (sessions of flat_timing)
clock_report                pass   32       88 checks, shift clock pins 11.6 to 22.0 ps at SS
timing_bad_inputs           pass   430      every case fails on its own line
rate_switch_timed           fail   1,141    shortest pulse 1.4854 ns at SS
top_signoff                 pass   1,250    SIGNOFF OPEN, 27 passed, die-area goal open
top_scan_flush              pass   1,311    20 chains
reset_xstate                pass   5        RTL, 3,227 core edges
xstate_netlist              pass   228      routed netlists, 3,227 core edges
rate_switch_timed_bad_input pass   442      both checks fail on the faulted lanes
xstate_netlist_bad_input    pass   214      fails as it must
handoff                     pass   2,380    both levels' views, models and early models
handoff_bad_input           pass   416      every writer fails on its bad input
handoff_compare             fail   163      143 of 144, the top's phy_rst0_n 5.3 ps (section 4)
handoff_compare_bad_input   pass   49       every case fails on its own line
=========================== ====== ======== ==================================================

The target ended with ``21 passed, 4 failed, of 25 steps`` and exit
status 2. Two failures are the listed open items (``signoff/pending``)
of releases 1.1 and 1.2, one is the hand-off comparison at one pin
(section 4), and one is a fault of the step itself. The grid's bad
inputs named the top's floorplan as a make prerequisite, so their step
ran the flow's content stamps at the moment the top's other steps
started, and two of them wrote the synthesis stamp at once::

  mv: cannot stat 'build/frltx/stamps/synth.new': No such file or directory
  FAIL band_grid_bad_input 0 s

The step now only checks that the floorplan is there (commit d223f68).
Run bg-1 ran it on rel-5's floorplan, and each of its three cases failed
on its own message in 75 s.

The partition's layout inputs did not change, and rel-5 rebuilt it byte
for byte as rel-4's: its netlist and DEF are equal, its SPEF differs in
the date line alone, and its GDS has the same content (KLayout's layout
comparison; only the stream's dates differ). Its views equal those of
run ho-3, which route-19 read. Sign-off gave **SIGNOFF PASS frltx_lane:
26 passed** (setup +57.1 ps, hold +3.2 ps, die 2,658.5 um2 against
2,710) and **SIGNOFF OPEN frltx (not signed off): 27 passed; open:
goals** (setup +19.1 ps, hold +5.9 ps at SS, an SRAM path and so an
estimate; IR drop 1.06% on VDD and 0.83% on VSS and power 124.67 mW at
TT on the workload, estimates; die 38,029.3 um2 against the goal of
32,200). Each level has one check fewer than in rel-4 because the lock
check was not applicable outside the project folder (section 6).
``--record`` wrote ``runs/signoff.csv``, whose top figures changed
(setup, hold, power, cell area and wire length) and whose partition
figures did not. The mutants gave 29 of 30 and 17 of 20 in control at
the top, as in rel-4, and 30 of 30 and 19 of 20 in the partition's run,
which now counts the partition bench (18 of 20 in rel-4).

2. Grid below the Partitions
============================

Each partition has 39 signal pins on its south edge (36 ``phy_data``
bits, both PHY clocks and ``phy_rst_n``) on M5, and each ``phy_data``
bit leaves the die through a pin straight below it, with a port buffer
in the four rows between. Up to release 1.2 the top's M5 supply pairs
crossed those rows at the core pitch of 5.4 um, so that some stood
beside a pin's track, and the first M6 pair lay at y 1.896 to 2.568 um,
its VSS strap crossing the partitions' edge at 2.16 um. Rel-4's
detailed routing kept 18 markers after 64 iterations, all in that band:
16 spacing, short and end-of-line errors between a VSS stub and the net
of the pin beside it, and one short on the M6 VSS strap. The ECO stage
then read the router's report and took out each stub that a marker
named, and cut a gap in the strap, so another routing would have taken
out other pieces::

  violation type: Short
    srcs: net:net373 net:VSS
    bbox = (201.5890, 2.1760) - (201.6580, 2.1840) on Layer M6
  Stripe cut: VSS M6 x 1.104..327.384 y 1.896..2.184 um, gap x 201.289..201.958 y 1.896..2.184 um (Short)
  Stripe taken out: VSS M5 x 185.280..185.400 y 0.517..2.064 um (Short)

The grid stage now places that band from the pins (commit f8946dc).
It finds the 312 south pins of the eight partitions and the 294 die
pins on the south edge, and moves each of the band's 54 stub pairs, with
its vias and pads, by whole steps of 0.144 um (the common pitch of M3
and M5) to the nearest place where it stands at least 0.144 um clear
of every pin. On this floorplan 34 pairs move. The M6 offset is 0.4 um
instead of 1.5 um, which puts the first pair at y 0.796 to 1.468 um,
0.69 um below the partitions, and the stubs now end at 1.643 um. The
stage stops if a pair finds no place, if the band's M5 feeds of either
net lie more than 6.48 um apart (5.976 um here), or if an M6 strap
comes within 0.5 um of the partitions' edge::

  Band below the partitions: 606 south pins, 54 stub groups, 34 moved
  Band feed on VDD: M5 at most 5.976 um apart
  Band feed on VSS: M5 at most 5.976 um apart
  Channel stripe: VDD M5 at x 82.872 um beside phy_b_clk0
  Channel stripe: VSS M5 at x 82.680 um beside phy_b_clk0

The two channel stripes beside ``phy_b_clk0`` run the full height of
the channel, whose clock net runs north along it and not through the
band, so they are listed and stay. The marker trim is removed, and the
ECO stage now stops on any marker in its input or after its own
routing. ``make test-band-grid`` runs the grid stage with the M6 pair
back at 1.5 um, with a pin clearance of 5 um and with a feed limit of
1 um, and each fails on its own message (70 s, a make signoff step).

The port buffers are placed by the placer as before. With the pin
tracks clear, no signal wire ends on a supply shape. The partitions'
pins and pin order did not change. The top's flow was
first run with the change in run route-19 (commit f8946dc, 8 threads,
the partition views of run ho-3, which rel-5 rebuilt byte for byte),
and its detailed routing ended at 0 markers after 5 iterations in
32 min 40 s. Rel-5 built the same top (its DEF, netlist and GDS
content equal route-19's), and its detailed routing likewise ended at
0 markers after 5 iterations, in 26 min 36 s. The ECO stage found no
marker, swapped 7 packer inverters over the slew limit to SLVT (the
same footprint, so no wire moved) and touched no net.

The top before and after, from rel-4 and rel-5:

========================================== ============================ ============================
Figure                                     Rel-4                        Rel-5
========================================== ============================ ============================
Router markers after detailed routing      18                           0
Detailed routing                           64 iterations, 1 h 28 min    5 iterations, 26 min 36 s
Supply shapes taken out after routing      16 stubs and one strap gap   none
IR drop on VDD                             1.07% (7.46 mV)              1.06% (7.40 mV)
IR drop on VSS                             1.00% (7.03 mV)              0.83% (5.79 mV)
Worst IR drop in the rows below            0.95 mV VDD, 0.61 mV VSS     1.08 mV VDD, 0.46 mV VSS
the partitions
Sign-off setup and hold                    +27.0 ps, +3.7 ps            +19.1 ps, +5.9 ps
Flat setup, hold at SS and at FF           +36.5, +3.7, +6.6 ps         +28.4, +5.9, +7.7 ps
Flow hold at the partition outputs,        23.7 ps (late views, bh-2)   3.8 ps (bh-4)
worst optimism against flat timing
Hold buffers, shift and func_12g repair    1,172 and 1                  1,158 and 3
Drivers swapped to SLVT in the ECO stage   1                            7
Hand-off comparison                        131 passed, 37 failed (hc-4) 143 passed, 1 failed
Top utilization outside the partitions     37.9%                        37.8%
========================================== ============================ ============================

Both rails keep their worst points (VDD at port 0's auxiliary SRAM, at
x 102.16 um and y 101.18 um, and VSS at ``sram_clock_port1_4``, at
248.35 um and 113.40 um), so the band's grid does not set them, and
both stay under 2.0% with 0.94 points of margin or more. In the band's
rows the worst drop rose from 0.95 to 1.08 mV on VDD (at
``lane_drive_7``) and fell from 0.61 to 0.46 mV on VSS. The IR drop
rests on the SRAMs' typical-only model and is an estimate.

Setup at sign-off fell from +27.0 to +19.1 ps. The worst path is still
a scan input's budget into a partition (``u_lane1/scan_in[0]`` in
func_12g at SS, where rel-4's was ``u_lane3/scan_in[0]``), and flat
timing gives +28.4 ps on the same kind of path. The placement changed
with the grid and the hold views, and the path was not read further.

3. Hold from the Partitions' Early Views
========================================

Every stage of the top's flow now reads each partition's early view
beside its view, with ``read_liberty -min`` at each corner (commit
f8946dc, ``flow/common.tcl``), so hold repair and the flow's reports
take the partition outputs from their earliest clock-to-output. The
hand-off writer reads the late views alone, as before. Sign-off reads
the partition's Liberty as given, one view a corner, and flat timing
with every partition in full stays the check of those paths.

``make boundary-hold`` (commit d882d37) compares the flow's hold with
flat timing on the worst 100 paths from partition outputs in each mode
at SS and FF. The flow session opens the routed database as the flow
does and reads its SPEF and SDC as the ECO stage does. The flat session
times the same partition pin to the same endpoint with every partition
in full, and the check fails where the two differ by more than 5 ps
either way. Its bad input reads the late views alone. Run bh-1 judged
rel-4's layout with the early views, bh-2 the bad input there, bh-3
route-19's layout, and bh-4 rel-5's own build of the same layout,
with its bad input. Bh-3 and bh-4 gave the same figures. The worst optimism and pessimism
of the flow against flat timing, in ps:

========== ====== ============== =============== ============== =============== ======
Mode       Corner Optimism, bh-1 Pessimism, bh-1 Optimism, bh-4 Pessimism, bh-4 bh-4
========== ====== ============== =============== ============== =============== ======
func_12g   SS     3.2            29.0            3.4            30.7            fail
func_12g   FF     1.1            16.6            1.1            17.0            fail
func_8g    SS     3.3            29.0            3.8            30.7            fail
func_8g    FF     1.3            16.6            1.6            17.0            fail
scan_shift SS     1.7            4.4             1.7            5.7             fail
scan_shift FF     1.0            1.6             1.0            2.6             pass
========== ====== ============== =============== ============== =============== ======

Each session took 72 to 92 s at 2 threads, two side by side. With the
late views alone the flow is 23.7 ps optimistic on rel-5's layout as on
rel-4's, and the bad input failed as it must in bh-2 and bh-4, on its
own line::

  FAIL  func_12g slow flow optimism: 23.7 ps at u_lane4/fifo_space[3] -> g_port[1].u_packer/lane_space[3]$_SDFF_PN0_/D

and a case without a flat session failed on the missing summary.

The flow is never more than 3.8 ps optimistic, against 23.7 ps with
the late views alone (bh-2, func_12g at SS, ``u_lane4/fifo_space[3]``).
The check still fails, on two classes of pessimistic paths, and the
item stands in ``signoff/pending``:

- The 16 ``scan_out`` ports, whose budgets count from the register
  nearest the mean ``core_clk`` (or ``scan_clk``) arrival. The flow
  sees only the top's registers and picks one there, while flat timing
  picks one inside a partition, so the budget moves by up to 16.7 ps
  at SS in the functional modes and 5.6 ps in shift.
- ``rel_start_out`` of lanes 0 and 4 back into their own
  ``rel_start_in``. Flat timing follows the common clock path of launch
  and capture into the partition's own tree, which the flow's views
  cannot show, so the flow is up to 30.7 ps pessimistic at SS.

Each of these paths has at least 64.5 ps of hold slack in the flow at FF and 125.7 ps at SS, against the repair's 5 ps margin, so
neither class adds a hold buffer. The scan_shift repair added 1,158
hold buffers and the func_12g repair 3 (rel-4: 1,172 and 1).

4. Hand-off Models within 5 ps
==============================

The hand-off SDC now drives each clock port with a 40 ps ramp, which
is what the models' clock tables assume, and keeps its driving cell on
the data inputs (commit 74307e6). The integration notes state the ramp
and the margin of about 9 ps in hold that a chip keeps where a cell and
wiring drive a partition's clock pin (integration notes, section 2.2).
On rel-4's layouts, run hc-5 passed all 144 checks and run hc-6 saw
every bad input fail on its own line (checks record of release 1.2's
layouts, section 3). Rel-5's ``make handoff`` wrote the views with the new SDC step in
40 min, and ``make handoff-compare`` on them passed 143 of 144 checks.
Every partition model is within 0.2 ps in setup and 0.8 ps in hold,
and every top model within 2.0 ps in setup and 4.2 ps in hold, except
one pin::

  FAIL  frltx scan_shift slow setup phy_rst0_n: model 5.3 ps optimistic (model 5233.1, reference 5227.7 ps)
  143 checks passed, 1 failed
  HANDOFF COMPARE FAIL

The check is the recovery of ``u_lane3``'s reset synchronizer on the
PHY B side in shift, with over 5.2 ns of slack. On rel-4's layout the
same pin read 3.9 ps (hc-5), so the residual grew with the top's new
wiring of ``phy_rst0_n``. Run hc-7 timed that case again with a 40 ps
ramp on both reset ports instead of the driving cell, and the pin read
5.9 ps (model 5224.9 ps, reference 5219.0 ps), so the driving cell is
not the cause. Run hc-8 then timed the same path in the top's flow
session, with the partitions' views in place of their netlists, and
found 5233.1 ps, the model's figure to the tenth. The top's model thus
holds what the top gives with the partitions' views, and the error
lies in the partition view's recovery arc at ``phy_rst_n`` against
``phy_b_clk`` (79.2 ps of library setup time)::

  36.3 10252.2 ^ u_phy_b_clock_mux0/u_mux/Y (AO22x2_ASAP7_75t_R)
  22.5 10274.7 ^ phy_b_clk0_tree_1_0/Y (BUFx12f_ASAP7_75t_L)
  33.1 10307.8 ^ phy_b_clk0_tree_0_1/Y (BUFx12f_ASAP7_75t_L)
   6.0 10313.8 ^ u_lane3/phy_b_clk (frltx_lane)
 -79.2 9934.7   library setup time
       5233.1   slack (MET)

The view's arcs are measured with an ideal ramp at the partition's
clock pin, while inside the top a clock buffer and its wire drive it,
and the partition's own path from ``phy_b_clk`` is then shorter, as in
section 2.2 of the integration notes. The top's models would need the
partitions in full, which their writer does not read, so the item
stays in ``signoff/pending``. The bad inputs of ``make test-handoff`` and ``make
test-handoff-compare`` failed on their own lines in rel-5.

5. README
=========

The README now holds the design, one picture, the release and its run,
the targets table, each open item in a line or two, the tools and the
use. The history of closed items moved to the history record
(``runs/history.rst``).

6. Not Run
==========

- ``make signoff`` at the commits after 74307e6. Their new steps ran on
  rel-5's build on their own: ``make boundary-hold`` and its bad input
  (bh-4) and ``make test-band-grid`` (bg-1).
- Sign-off's lock check, which found no locked files to compare in a
  clone outside the project folder and so was not applicable at either
  level. The limits files under ``signoff/`` equal the locked ones
  byte for byte (``cmp`` at this release).
- The hand-off comparison at the typical corner.
- The top's sampled DRC beyond rel-5's one draw of 80 windows.
- A picture of the rows below the partitions. Only the report lines
  above show the grid there.
