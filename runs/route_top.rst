.. ======================================================================
.. route_top.rst            Top routing runs after the matched trees
.. ======================================================================

==================
Top Routing Passes
==================

1. Run route-5
==============

Run route-5 rebuilt the top from its floorplan with ``make gds-top``
at 8 threads, on route-4's partition views, with the PHY clock trees
built by hand. The tree builder had left each PHY clock mux 60 um from
its south pin and clocked the partitions' PHY clock pins between 118
and 165 ps (derated). Each mux now stands beside its pin and drives a
matched binary tree of three buffers, which clocks the partitions
between 100 and 128 ps (derated, clock tree stage).

Global routing ended with no overflow, and the gap that stopped route-3
was gone. Before repair the estimate was 29.0 ps short of setup
(TNS -100.0 ps) and 17.0 ps short of hold, and after repair it met
both.

======================== ========== ========= =========== ========
Stage                    Setup ps   Hold ps   Hold bufs   Overflow
======================== ========== ========= =========== ========
Clock tree               +14.2      +5.0      582         n/a
Global route, before     -29.0      -17.0     n/a         0
Global route, repaired   +0.3       +3.9      160         0
Shift hold repair        n/a        +23.4     5,591       0
func_12g hold repair     +2.6       +23.4     0           0
======================== ========== ========= =========== ========

Detailed routing then stopped in its first pass, after 15 minutes, on
11 nets beside the SRAMs' pin edges:

::

    [ERROR DRT-0255] Maze Route cannot find path of net
      g_port\[0\].u_video_buffer/g_bank\[1\].u_sram/_0_ in worker of
      routeBox ( 55860 103740 ) ( 59850 107730 ).
    Error: route_detail.tcl, 10 DRT-0255

Three of the nets were the tie nets of an SRAM's 64 mask pins, which
are one net for each SRAM, and the others were read data, write data
and hold buffers in the same columns. The shift repair had put 5,591
buffers in, because the 30 ps margin that the partition needs at its
input ports was applied to every shift link of the top. In the logic
column of port 0's far pair the hold buffers rose from 37 to 184.

2. Runs route-6a to route-6e
============================

Four variants were then built from the floorplan side by side, at 7
threads each, and judged at global routing:

========== ================================================ =========== =========== ========
Run        Change from route-5                              Setup ps    Hold ps     Overflow
========== ================================================ =========== =========== ========
route-6a   one tie cell for every tie load (652), and the   not reached not reached not reached
           shift margin below
route-6c   as route-6a, with SRAM columns of 8.64 um and    -238.2      -64.2       270
           pair gaps of 6.48 um
route-6d   SRAM columns of 8.64 um and gaps of 6.48 um      -293.6      -138.1      423
route-6e   shift repaired to 12 ps, the inputs' minimum     -29.0       -17.0       0
           delay lowered by 26 ps for the repair
========== ================================================ =========== =========== ========

Slack and overflow are the global router's, before repair. In route-6a
the global router was still removing overflow after 114 extra rounds
(36 minutes) and the run was stopped. The 652 tie cells stood beside
the SRAM pins they drive, 64 of them in the 6 um of each SRAM's mask
pins. The wider columns of route-6c and route-6d put the far pairs
further out, and the overflow moved to M6 over the strip, the only
horizontal layer that crosses the SRAM columns (351 of the 423 edges in
route-6d). Run route-6e is route-5 with the shift margin changed. Its
global route matched route-5 to the tenth of a picosecond, and its shift
repair took 1,084 buffers in place of 5,591, with every shift hold path
at least 9.4 ps inside the lowered input delay.

3. Detailed Routing of route-6e
===============================

Run route-6e went on to detailed routing and stopped in the first pass
on the same kind of nets as route-5, so the shift buffers were not the
cause:

::

    [ERROR DRT-0255] Maze Route cannot find path of net
      g_port\[0\].u_video_buffer/bank_data\[73\] in worker of routeBox
      ( 55860 79800 ) ( 59850 83790 ).
    [ERROR DRT-0255] Maze Route cannot find path of net
      g_port\[1\].u_aux_buffer/u_sram/_0_ in worker of routeBox
      ( 287280 103740 ) ( 291270 107730 ).

The nets that fail end on SRAM pins. Each register file pin is a 24 nm
square of M4 on the macro's edge, with M1 to M3 blocked over the whole
macro and M4 from 0.1 um inside it, so a pin is reached only along M4
from the column or by a via from M5 straight above it. A write-data
net such as ``wdata_in[63]`` joins the facing pins of both SRAMs of a
pair across their 6.48 um column, and its driver stands on the far
side of one SRAM. In each column one pair of the top's M5 straps stands
near the middle, with a via stack down to the M2 rails at every row,
which blocks M2 to M4 there every 0.27 um.

The register file pins also stood off the routing grid. A pin's centre
lies 0.060 um above the macro's origin, so with the SRAMs flush with
the core's north edge the pins sat 18 nm off the M4 tracks, which run
at 0.012 um plus a multiple of 0.048 um. In x the pin column fell
between two M5 tracks on some SRAMs and on a track on others. The
floorplan now moves each SRAM down, and sideways by at most half a
pitch, until its pin centres lie on the M4 and M5 tracks.

4. Run route-7 and the Grid Check
=================================

A scratch run took route-6e's database as detailed routing reads it, moved its ten
SRAMs onto the track grid (18 nm down and up to 24 nm sideways, without
rebuilding the grid under them), and routed it again. Its detailed
routing went through its first pass with no DRT-0255, which shows the
pin grid to be the cause, and was stopped after 35 rounds with 19
markers left (the grid under the moved SRAMs was not rebuilt).

Run route-7 rebuilt the top from the floorplan with the SRAMs on the
grid. The placement moved with them, global routing needed 67 extra
rounds to clear its overflow, and its estimate before repair was far
worse than route-5's: setup -267.7 ps (TNS -29,055.7 ps) and hold
-91.0 ps. Repair then stopped when the legalizer found no site for one
of its wire buffers within 500 sites and 100 rows:

::

    [INFO DPL-0035]  wire2102
    [ERROR DPL-0036] Detailed placement failed.

The legalizer after each repair may now look further (2,000 sites and
400 rows), which changes nothing where the default range finds a site.
Run route-8 continues route-7 from its clock tree database with that
change.

5. Run route-8
==============

Route-8 repeated route-7's global routing exactly and then legalized
every repair buffer. The table gives its figures by stage.

======================== ========== ========= =========== ========
Stage                    Setup ps   Hold ps   Buffers     Overflow
======================== ========== ========= =========== ========
Global route, before     -267.7     -91.0     n/a         0
Global route, repaired   -15.0      -2.4      137 + 30    0
Shift hold repair        n/a        +0.4      1,198       0
func_12g hold repair     -84.0      +12.0     6           0
======================== ========== ========= =========== ========

Setup is func_12g's global-route estimate (TNS -125.0 ps at the end).
Setup fell by 69 ps during the shift repair, which inserted 1,198
buffers. With scan_en free the shift mode also times the flops'
functional inputs, so some buffers may sit on functional paths, but
the paths that lost slack were not read in this run. Shift hold is read against the inputs' minimum
delay lowered by 26 ps.

Detailed routing of route-8 went through its first pass with no
DRT-0255 and 7,960 markers, so the SRAM pins on the track grid cure
the failure of route-5 and route-6e in the flow as well.
After the first pass the markers fell to 1,772, 1,321 and 523 in the
next three passes and to 486 in the fifth. The run was stopped in its sixth pass, so route-8
has no routed database, GDS or sign-off run. The next run starts from
route-8's repaired database (``5_4_repair_functional.odb``), and the
-84.0 ps of estimated setup needs repair before sign-off.

6. Run route-8, Detailed Routing Resumed
========================================

Detailed routing of route-8 ran again from its repaired database, at
8 threads, with the make time-out raised to 9,000 s. The router's
count after each pass (DRT-0199) is below. Run route-9 routed the same
database at 14 threads and gave the same counts for its first nine
passes, and a scratch run at 4 threads the same for its first four.

============ ============ ============ ============
Pass         Markers      Pass         Markers
============ ============ ============ ============
1            11,060       7            469
2            2,004        8            452
3            1,477        9            445
4            523          10           412
5            486          11           393
6            484          12           308
============ ============ ============ ============

The time-out of 9,000 s then ended the run in its thirteenth pass, so
route-8 has no routed database. The Makefile now gives the top's
routing stages a time-out of their own (8 hours, ``ROUTE_TIMEOUT``).
The twelve passes took 2.5 hours at 8 threads. At 14 threads the
first two took 7 to 8 minutes and the next six 4 to 5 minutes each,
and route-9 was stopped by hand in its tenth pass, since at that pace
it could not end before this landing, and its cores went to run
route-10 (section 8).

A scratch run of the same database stopped after four passes and wrote
its 523 markers. They lie in two places, over the SRAM pairs of each
port (x 40 to 80 um and 240 to 280 um, y 80 to 100 um), and 220 of them
are shorts on M6, the only horizontal layer that crosses the SRAM
columns, with 57 more end-of-line keep-outs on M6 and 40 cut spacing
errors on V5:

::

    violation type: Short
        srcs: net:g_port\[1\].aux_read_data\[32\] net:clknet_leaf_264_core_clock
        bbox = (263.4770, 86.3360) - (263.6590, 86.3680) on Layer M6

The global router saw no overflow there, so its M6 capacity over the
SRAMs is higher than the detailed router finds. The slow convergence
is taken up with the floorplan in the next build.

7. Port Reference and the Setup Miss
====================================

Route-8's setup miss at global route (-84.0 ps) lay on the path from
``scan_in[19]`` through six hold buffers to a scan input of port 1's
packer. Its launch counted from the register that the SDC takes as the
mean clock arrival, and that register arrived at 458.8 ps at the slow
corner, while the mean of all core_clk registers was 368 ps. The flow
had read each mode's SDC before it estimated the parasitics, so the
choice of that register was made on timing without wires. Read with
the parasitics first, as sign-off reads them, the same database gave:

======================== ========== ========== ===========================
Order                    Setup ps   TNS ps     Worst path
======================== ========== ========== ===========================
SDC, then parasitics     -84.0      -125.0     scan_in[19] to a scan input
Parasitics, then SDC     -75.8      -168.6     u_lane0 to scan_out[0]
======================== ========== ========== ===========================

Both are global-route estimates in func_12g; hold stayed at +12.0 ps in
func_12g and scan_shift. With the reference at the mean, output paths
read later, and lane 0's scan output, which crosses from the south-west
partition to the scan pins north of the middle through three wire
buffers, misses by 75.8 ps (lane 0's second chain by 70.2 ps). The
scan input path then misses by 22.6 ps. Over all 4,083 core_clk
registers, a register's offset from the mean arrival differed by at
most 12 ps between the slow and fast corners (global-route estimate),
so the clock tree does not shift the window between the corners.

Each stage now estimates or extracts its parasitics before it reads the
SDC (clock tree, global route, mode repairs), the func_12g repair at
global route takes out shift hold buffers on its setup misses within
the hold slack that the shift stage writes for each hold buffer
(``flow/hold_trim.tcl``), and a setup ECO on the routed database does
the same with extracted parasitics and then resizes what still misses
(``flow/eco.tcl``, stage ``5_6_eco``). None of these has run in a full
build yet. The scan output paths need the scan pins nearer their
partitions, which is a floorplan change.

8. Run route-10
===============

Run route-10 rebuilt the top from its floorplan at 14 threads with the
changes of section 7 and two more: each partition's four scan pins
stand straight above its own scan ports, and M6 is kept free over all
eight video SRAMs between their end bands. The global router first ran
with no clock known, since the SDC now follows the parasitics, and
routed the clock nets as signals (``Found 0 clock nets``); that run
was stopped, and the stage now reads the clocks alone before global
routing (``Found 468 clock nets``).

======================== ========== ============ =========== ========
Stage                    Setup ps   Hold ps      Buffers     Overflow
======================== ========== ============ =========== ========
Clock tree               +148.1     +5.0         838         n/a
Global route, before     -203.0     -183.3       n/a         0
Global route, repaired   -101.3     -94.4        126 + 16    0
Shift hold repair        n/a        -0.5         1,293       0
func_12g repair          -78.1      +12.0        6           0
======================== ========== ============ =========== ========

Slack is func_12g's estimate at each stage, read with the SDC after
the parasitics; the shift row gives scan_shift's hold with the inputs'
minimum delay lowered by 26 ps. Global routing took 62 extra rounds
to clear its overflow (route-8: 67), and M6's resource rose from
495,191 to 499,509. The clock tree stage, read in the new order,
met setup by 148.1 ps where route-8's had 7.4 ps. Hold repair at global
route stopped at -94.4 ps (RSZ-0064, 16 buffers), and the shift stage
closed it with its own buffers.

The setup miss at the end lay on the fan-out of port 1's packer select
``video_head``: the shift repair had put five hold buffers after the
register and two more further on, and two of them, BUFx2 cells, drove
24 and 35 fF with slews of 193 and 285 ps. The hold-buffer trim found
no room (the shift slack through them was 7 to 10 ps), so a setup
repair now follows it in the func_12g stage. Tried on route-10's
shift database at 3 threads, it swapped the threshold of three cells:

======================== ========== ========== ==========
Mode                     Setup ps   Hold ps    TNS ps
======================== ========== ========== ==========
func_12g                 +1.6       +3.5       0
func_8g                  +1.6       +3.5       0
scan_shift               +2,283.8   +3.5       0
======================== ========== ========== ==========

These are global-route estimates with the SDC read after the
parasitics; scan_shift is read as sign-off reads it, without the
lowered input delay. The lane 0 scan output path, with its pin now
above the partition, no longer misses. Detailed
routing of route-10 started from its database before this last repair
to compare its markers with route-8's, at 12 threads, and was stopped
at this landing in its sixth pass:

============ ============ ============
Pass         route-8      route-10
============ ============ ============
1            11,060       13,164
2            2,004        2,616
3            1,477        1,925
4            523          908
5            486          817
============ ============ ============

With M6 free over all eight video SRAMs the markers are higher at every
pass, and 291 of the 817 are again shorts on M6, with 127 end-of-line
keep-outs on M6 and 59 cut spacing errors on V5. Where they lie was not
read, since the router writes its report only at its end. So the M6
room over the far SRAMs did not cure the slow convergence, and the
cause of route-8's M6 shorts is still open. The grid change is taken
back, so the committed grid is route-8's again.


9. Cause of the M6 Shorts, and Run route-11
===========================================

Route-8's scratch database after four passes of detailed routing was
written out as DEF, and its wires were counted where they cross lines
of constant x over the strip (y 78.4 to 112 um). Over the SRAMs only
M6 carries wires east-west. Over port 0's far bank 1 (x 58 to 66 um)
367 nets cross on M6, 213 of them in the lower half of the SRAM (y 78.4
to 95 um), where M6 has about 259 tracks, of which the grid's straps
take some 35. Over the near banks (x 72 to 78 um) it is 364. Over the
middle of the die, with no SRAM, it is at most 81 on M6, with M2 and M4
beside it.

The nets over the far bank were, by name: 76 repair buffers of the
video buffer, 63 of the packer's own nets, 59 of the video buffer's,
51 bits of the auxiliary buffer's read data, 35 top-level buffers and
26 bits of write data. The cells of route-8's repaired database lay,
in the strip:

========================= ====== ========================================
Place (x, um)             Cells  Most of them
========================= ====== ========================================
West of the SRAMs, 0-30   1,960  port 0 packer (1,743)
Gap aux to bank 0         436    packer, auxiliary buffer, ingress
Far column, 51-58         790    video buffer (336), packer (213)
Gap far to near pair      490    packer (274), video buffer (106)
Near column, 79-85        883    video buffer (466), packer (184)
Middle, 94-235            13,107 both packers, register file, port logic
========================= ====== ========================================

So port 0's packer stood in two parts, one beyond all five of its
SRAMs and one in the die's middle, and each of its nets between them,
and the auxiliary buffer's read data from the outermost SRAM, crossed
every bank on M6. The global router, at 10% derating, found room for
this without overflow, but the detailed router did not.

Run route-11 changes three things from route-10:

- The auxiliary buffer's SRAM stands on the near pair's inner side,
  with its pins towards the middle, where the packer reads it.
- No cell is placed in the strip beside an SRAM edge without pins:
  beyond the far pairs, between the pairs, and between the near pair
  and the auxiliary buffer. The logic columns that the pins face, and
  the rows below the SRAMs, stay open.
- The tunnel pins stand between the two auxiliary buffers, 31 to 55 um
  from the middle, in place of over the SRAMs at the die's ends.

The rows are cut out of the keep-outs: with rows left under a
placement blockage, the legality check failed on 1,565 taps and end
caps in it (DPL-0033). Detailed placement may move a cell up to
2,000 um across and 400 um up or down, as the repair stages may, since
the port buffers of partition 0's scan pins, placed under their pins
in the keep-out, lie 126 rows from the nearest free row.

The global router also derates M6 by 30% in place of 10%, so that its
demand over the SRAMs stays within what the detailed router can use. A
first attempt derated M6 over each SRAM only, by a region adjustment;
it wrapped the capacity of edges that had none to 65,532 (GRT-0113),
and the run was stopped in global routing.

Route-11 ran from the floorplan at 14 threads (global routing onwards
after the region adjustment was replaced). Its figures by stage, each
func_12g's estimate read with the SDC after the parasitics (the shift
row gives scan_shift's hold with the inputs' minimum delay lowered by
26 ps):

======================== ========== ========= =========== ========
Stage                    Setup ps   Hold ps   Buffers     Overflow
======================== ========== ========= =========== ========
Clock tree               +127.3     +5.0      734         n/a
Global route, before     +73.0      -28.1     n/a         0
Global route, repaired   +62.3      -2.1      96 + 4      0
Shift hold repair        n/a        -0.7      1,064       0
func_12g repair          +33.8      +12.0     3           0
======================== ========== ========= =========== ========

Global routing took 18 extra rounds to clear its overflow (route-10: 62)
and 3 minutes 46 seconds (route-10: 12 minutes 45 seconds). M6 carried
65,311 of 357,747 (18.3%), against 78,614 in route-8, and M7 21,227
(2.7%) against 5,111. Before repair, setup was 276 ps and hold 155 ps
better than route-10's. No hold buffer was taken out for setup, and no
path came within 5 ps of a setup miss.

10. Route-11: Detailed Routing, ECO and GDS
===========================================

Detailed routing of route-11 took 34 minutes at 14 threads. The
router's count after each pass (DRT-0199) fell fast and then held:

============ ============ ============
Pass         route-8      route-11
============ ============ ============
1            11,060       11,723
2            2,004        1,496
3            1,477        1,016
4            523          36
5            486          20
6 to 49      469 to 308   18 or 19
============ ============ ============

M6 had 41 shorts after the first pass, against 275 in route-8, and
none at the end. The 19 markers left were all on M5 at y 2.05 um, just
below the partitions: each a spacing error, short or end-of-line
keep-out between a VSS stripe of the top's grid and the net from a
partition's ``phy_data`` pin down to its port buffer, which runs
straight beside the stripe. Neither can move, so the router could not
clear them. The ECO stage (``5_6_eco``) now takes out each supply
stripe piece that the router's last report names, with the via stack
on it (``flow/trim_stripes.tcl``). It took out 16 VSS stripe pieces in
the rows below the partitions, of the 54 there, and the supply check
still found every VDD and VSS shape connected. No signal net moved. The
setup ECO then found no path within 5 ps of a setup miss and changed
nothing else:

========================== ========== ========= ========
Stage                      Setup ps   Hold ps   Markers
========================== ========== ========= ========
Detailed route, extracted  +43.8      +2.5      19
After the ECO              +43.8      +2.5      n/a
========================== ========== ========= ========

These are the flow's func_12g figures from extracted parasitics with
both corners loaded; the sign-off figures are in section 11. The
detailed router did not run again after the stripes were taken out, so
the markers after the ECO are not the router's; sign-off's design rule
check reads the GDS.

11. Route-11: Sign-off and the Project's Scripts
================================================

``signoff run signoff/frltx.toml`` ran in full on route-11's GDS (the
stripe ECO with no netlist change) at 6 cores in 23 minutes, with the
partition as a hardened macro from run route-4's views. Verdict:
**SIGNOFF FAIL**, 22 checks passed; failed: gatesim, routing, ir, drc,
lvs, clocks, electrical. The figures it recorded are in
``runs/signoff.csv``.

================ ========================================================
Check            Route-11 result
================ ========================================================
slack            54 of 54 pass: setup +54.1 ps, hold +2.4 ps over every
                 mode and corner (paths through the SRAMs are estimates:
                 their views are typical only)
electrical       fail: scan_mode crosses the die unbuffered to five clock
                 muxes and eight partitions, 2.66 ns of slew at SS against
                 0.32; 88 pins over at SS in all, among them packer pins
                 at 0.33 to 0.42 ns; scan_clk has no port buffer
clocks           fail: two clock pins of port 0's packer at 65.7 ps of
                 slew at TT, against 60
routing, drc     fail: thousands of M2 to M5 corner spacing, minimum area
                 and V1 enclosure markers (13,711 V1.M2.EN.2 in 80 of 396
                 windows): the ECO stage had extracted parasitics before
                 it wrote the database, which dropped the router's
                 patches; 2 M4 markers at an auxiliary SRAM pin
lvs              fail: two M2 wires of the database missing from the GDS
                 (276.456, 77.265 and 200.634, 99.477 um)
ir               fail: 21.1% on VDD and 19.6% on VSS against 2%, at the
                 near SRAM pairs (estimate: the SRAMs' power is Liberty's)
gatesim          fail: 0 of 22 tests pass; every test fails from three of
                 its four starts (seeds 1 and 3 and all-ones)
================ ========================================================

The IR figures by SRAM, read from sign-off's VDD voltage map: port 0's
near banks 2 and 3 drop 148 mV and port 1's 128 mV, where M6 is kept
free between the end bands; the far banks with M6 straps 26 to 38 mV;
the auxiliary SRAMs 43 to 46 mV; the logic below the strip at most
10 mV. Each register file draws 5.8 mW in sign-off's power run, against
the 4 mW of the plan. The SRAM grid, M5 straps of 0.12 um at a 5.4 um
pitch joined to M6 only at the end bands of the near pairs, is too weak
for that current; the grid needs rework, which changes the whole top.

The gate-level failures come in the first nanoseconds. In the
synthesized netlist run from seed 1, the partition's RTL assertion
``write_source_single_step`` fires at 1 ns; from all-ones, lane 0
sends ``0395ff1a8`` at 12.37 ns, the end of the reset window, where the
bench expects a block start or zero; from seed 3, lane 5 sends
``aaaaaaaaa`` at 10.21 ns. The same tests pass from seed 2 and in the
RTL bench, and the partition's own gate-level runs pass. The cause was
not found in this session.

The project's own scripts ran on route-11's netlists and SPEF:

================ ========================================================
Script           Result
================ ========================================================
flat timing      FLAT FAIL, 30 of 36 checks pass. func_12g and func_8g:
                 setup -15.0 ps at SS on 3 endpoints (scan_in[2] to
                 partition 1's first scan flop, through a shift hold
                 buffer at the pin); hold -5.8 ps at FF on 8 endpoints
                 (port 1's packer to partition 4's FIFO write data).
                 scan_shift: hold -68.3 ps at SS on 72 endpoints, all on
                 the first stages of the partitions' synchronizers, whose
                 lane clock reaches the partition about 100 ps before its
                 core_clk in shift
lane output skew FLAT PASS, 24 checks: at most 41.0 ps at SS (limit 100)
clock report     FLAT FAIL: core_clk insertion 450.4 ps at SS and
                 279.4 ps at FF (limit 595); skew 123.5 ps at SS (limit
                 100) and 88.0 ps at FF; lane clock insertion at most
                 354.1 ps; the port registers within 40.5 ps of their
                 mean at SS (limit 30) and 27.9 ps at FF
utilization      FAIL: 39.9% of the die outside the partitions against
                 56%; SLVT 0.0%
scan flush       SCAN FLUSH PASS: 20 chains, 23,369 scan flops, on
                 ``build/frltx/6_final.v``
hand-off views   failed: the SPEF check counted six partitions'
                 ``rel_start_out`` outputs, which the top leaves open, as
                 unannotated drivers; the check now leaves out drivers
                 whose net has no load and names them
================ ========================================================

12. Run route-11e: an ECO That Was Taken Back
=============================================

Route-11e ran the ECO stage on route-11's routed database with four
changes: a port buffer (BUFx12f) on ``scan_clk``; design-rule repair on
the extracted wires with ``scan_mode`` freed from its case analysis
and a 20% margin, which put 7 buffers on ``scan_mode``; the leaf clock
driver of the two slow clock pins upsized to BUFx12f; and a new global
route of the whole database with every signal wire taken out, since
routing over the old wires had stopped on a pin that nothing had
touched (DRT-1231). Detailed routing then ended with no marker, and
sign-off's checks that had run when it was stopped gave:

================ ====================== ================================
Check            Route-11               Route-11e
================ ====================== ================================
routing          fail (patches dropped) pass
lvs              fail (2 wires)         pass
slack            54 of 54 pass          49 of 54: setup -155.5 ps at SS
                                        (9 endpoints, on port 1's
                                        packer write data), hold
                                        -8.8 ps at FF (7 endpoints)
electrical       18 items fail          18 items fail: 209 pins over
                                        the slew limit at SS, up to
                                        0.86 ns on the packers' select
                                        nets, two over the capacitance
                                        limit (53.5 fF against 46.1)
================ ====================== ================================

The flow's own timing of the same database in a session of its own
read +46.8 ps of setup and +2.5 ps of hold in func_12g, so on these
nets the flow and sign-off disagree by far more than elsewhere; the
ECO session's own report (-14.8 ps, -15.2 ps) was read with
``scan_mode`` still free and is not a figure of the mode. Since the ECO
traded a slack pass for a miss, its changes were turned off
(``flow/frltx/settings.tcl``) and the database was built again with
only the stripe trim, now written before extraction, as run route-11f.
The ECO is to route only the nets that it touches before it is tried
again.

13. Run route-11f: the Top's Sign-off
=====================================

Route-11f is route-11's routing with the ECO stage as committed at
201bcab: the 16 stripe pieces taken out, no netlist change, and the
database written before extraction, so that the router's patches stay.
``signoff run signoff/frltx.toml`` ran in full on its GDS at 6 cores
in 25 minutes, with route-4's partition views:

**SIGNOFF FAIL frltx: 25 passed; failed: gatesim, ir, clocks,
electrical; not applicable: frozen, antenna, rebuilt, faults, record.**

Routing, LVS and DRC, which failed on route-11's GDS, now pass; the
deck ran on 80 of the die's 396 windows. Slack passes in every mode and
corner with setup +54.1 ps and hold +2.4 ps. The four failing checks
fail as on route-11 (section 11): electrical on ``scan_mode``,
``scan_clk`` and the packers' select nets, clocks on two clock pins at
65.7 ps at TT, ir at 21.1% and 19.6%, and gatesim 0 of 22. Four
mutants survive (the history record, section 3, lists the four that
survive in rel-1, rel-3 and rel-4). The figures are in
``runs/signoff.csv``, and an excerpt of the verdict is in
``runs/signoff_frltx.txt``.

The project's scripts ran on route-11f's netlists and SPEF, which
equal route-11's, with the results of section 11: flat timing and the
clock report fail, lane output skew passes (at most 41.0 ps), the
routed utilization is 39.9%, and all 20 scan chains flush
(``SCAN FLUSH PASS``, 23,369 scan flops, 25 minutes in Icarus). The
layout picture ``runs/frltx_routed.png`` is made from its DEF.

``make handoff-top`` then built the top's hand-off views from
route-11f: GDS, LEF, netlist, SPEF, one SDC for each of the three modes,
nine Liberty views (a mode and a corner each) and the pin-order file
(255 pins on the north edge, 294 on the south). The SPEF check named the
six partitions' ``rel_start_out`` outputs, which the top leaves open, as
drivers without a load and passed; ``make test-handoff`` still fails on
its cut SPEF.

14. Run route-12: the Partition from the Committed Stages
=========================================================

The shared stage scripts changed after route-4 (the SDC read after the
parasitics, the clocks read alone before global routing, the hold-buffer
trim, per-level shift margins). Run route-12 built the partition from a
clean clone at commit da53de2 at 6 threads, from synthesis to its views,
and ``signoff run signoff/frltx_lane.toml`` ran on it in full:
**SIGNOFF PASS**, 26 checks passed, with setup +61.0 ps and hold
+6.9 ps (route-4: +59.2 ps and +8.6 ps), 9,189 synthesized cells,
1,754.1 um2 of cells and 1.67 mW; its detailed routing ended with no
marker. Its later stage changes (the legalizer's range in detailed
placement, the top's M6 derating in global routing) left the
partition's databases the same byte for byte: the stages ran again in
the same clone at commit 445cf5c and the next stages found their inputs
unchanged. Its LEF equals route-4's; its Liberty arcs differ from
route-4's by up to 37 ps at the slow corner and 18 ps at the fast one.
The top's runs route-11 to route-11f used route-4's views.

15. Run route-13 and the Gate-Level Fix
=======================================

Run route-13 built the top from commit c764e0c's files with route-12's
partition views, at 6 threads in a clone outside the project folder.
Its global route read setup -10.4 ps and hold -85.1 ps before repair
and +32.1 ps and -21.2 ps after it, against -72.0 ps and -170.1 ps for
route-14 below. Detailed routing reached 19 markers, route-11's count,
and stayed there through 8 optimization passes in 65 minutes, when it
was stopped. It has no GDS and no sign-off.

The gate-level misses of route-11f (design review DF-17) were traced in
the RTL bench built with Verilator's random initialization. From a
random start, a partition's lane clock switch may first hand over to
phy_a, with the lane clock stopped, so the output register kept its
start value until 12.4 ns, while the bench checked the lanes from
10 ns. The lane reset's minimum length is 18 ns (interface document,
section 6.3), and every lane output was 0 by 13.2 ns over 200 random
starts, so the bench now checks the lanes from then on. The FIFO's
write-pointer assertion enabled itself on the power-up value of the
top's last reset stage, before any pointer restart, and now waits for
the first one; it stands outside synthesis, and the partition's netlist
is unchanged. The RTL bench then passed all 12 tests from all ones and
from seeds 1 to 40. ``signoff run signoff/frltx.toml --only gatesim``
on route-11f's netlists (commit f0d55fc) passed all 22 tests and named
the pending row, which was taken out.

16. Run route-14: the SRAM Grid, Test Ports and Clock Leaves
============================================================

Route-14 built the top from commit cf3a371's files at 8 threads with
route-12's partition views, from synthesis to GDS. It carries three
fixes for route-11f's sign-off misses:

- Over each SRAM the grid has five M5 pairs of 0.312 um at a 1.62 um
  pitch and M7 pairs at 5.4 um, the core's M6 straps now cross the near
  pairs, and M8 and M9 run at 5.4 and 10.8 um. A static analysis of the
  floorplan in OpenROAD, with each SRAM at 9.84 mW and each partition
  at 1.67 mW and no standard cells, read 154 mV at a near SRAM with the
  old grid (sign-off: 148 mV) and 7.8 mV with this one.
- ``scan_mode`` and ``scan_clk`` are freed from case analysis in the
  flow and false-pathed there, so that they get port buffers and slew
  repair, and the repair at global route keeps a 25% slew margin.
- After repair at global route, a clock leaf whose sinks exceed 50 ps
  of slew at SS has those sinks moved to a copy of its buffer placed
  among them. Made before ``global_route -start_incremental``, the copy
  crashed the global router (signal 11 in ``addDirtyNet``); it now
  follows it. Leaf 392's four sinks moved.

The global route had no overflow. Setup and hold read -72.0 ps and
-170.1 ps before repair, +60.0 ps and -36.2 ps after it, and +15.3 ps
and +12.0 ps after the shift and functional repair stages, which added
1,047 and 10 hold buffers. Detailed routing ran 51 minutes and ended
with the same 19 markers between M5 supply stripes and partition pins
as route-11, and the ECO stage took out those 16 stripe pieces.

``signoff run signoff/frltx.toml`` ran in full on the GDS at 6 cores:

**SIGNOFF FAIL frltx: 25 passed; failed: clocks, electrical, levels;
open: ir; not applicable: frozen, antenna, rebuilt, faults, record.**

Electrical and clocks now pass every item, and fail only because their
pending rows named nothing that failed; the rows were taken out.
Setup passes at +25.5 ps (a scan input into partition 1 at SS) and
hold at +8.3 ps (FF). Gatesim passes all 22 tests. DRC passes on the
80 of 396 windows that the deck ran on. IR drop passes on VDD (1.39%)
and misses on VSS by 0.09 points: 2.09% (14.6 mV) at two SRAM clock
buffers in the top row of the column between port 1's near SRAMs,
3.6 um from the nearest M5 stripe of the core grid. The levels check
found no run of the partition's own on its current GDS and RTL, because
route-12's sign-off ran in a clone; it ran again in the project folder
(section 17). Power is 111.2 mW and the cell area 3,461.3 um2.

The project's scripts on route-14 gave these results:

- Flat timing fails. Setup misses by 26.1 ps at SS from ``scan_in[2]``
  into partition 1 in the functional modes. FF hold passes (+3.8 ps).
  Shift hold misses by 9.1 ps at SS (3 endpoints) and 34.3 ps at FF
  (260 endpoints), on paths inside partitions between lane clock and
  core_clk registers. At global route the partitions' core_clk pins in
  shift were 28 to 36 ps later than their PHY clock pins at partitions
  0 and 1, and 5 to 12 ps earlier at the others.
- Lane output skew passes (at most 31.2 ps at SS), but the run fails
  its parasitics check, as does the clock report: the split left leaf
  392's own buffer with no load and no wire. A leaf whose sinks are all
  slow is now moved instead (commit 0c02777).
- The clock report fails: core_clk skew 159.7 ps at SS against 100,
  with the top's own registers between 348.9 and 489.8 ps, and the port
  registers within 52.8 ps of their mean against 30.
- Utilization outside the partitions is 40.6%. All 20 scan chains
  flush.

17. The Partition Rebuilt Again and Signed Off in the Project Folder
====================================================================

The shared stage scripts changed again for route-14 (the freed test
ports, the slew margin and the leaf split, which the partition's
settings leave off) and so did the FIFO's assertion. Run route-12b
built the partition again in the clone from commit cf3a371 at 6
threads. Its synthesized netlist and final database are the same byte
for byte as route-12's, its LEF is the same, its three Liberty views
hold the same arcs in another order, and its GDS differs only in its
time stamps. ``signoff run signoff/frltx_lane.toml`` then ran in full
in the project folder on route-12's GDS with the current RTL:
**SIGNOFF PASS frltx_lane**, 26 checks passed, setup +61.0 ps and hold
+6.9 ps, 1.67 mW. This is the partition run that the top's levels check
reads.

18. Run route-15: a Denser M5 Grid, Taken Back
==============================================

Route-15 built the top from commit 0c02777's files at 7 threads in the
clone, with route-12b's partition views. It halved the core's M5 strap
pitch to 2.7 um against route-14's IR miss, and moved a clock leaf
buffer whose sinks are all slow instead of copying it. The global route
had no overflow, but setup and hold read -151.4 ps and -106.6 ps before
repair and -21.9 ps and -76.3 ps after it (route-14: -72.0 and -170.1,
then +60.0 and -36.2); the functional repair stage ended at +1.3 ps and
+9.8 ps, and the shift stage added 1,497 hold buffers (route-14: 1,047).

Detailed routing ran 95 minutes over 56 passes and ended with 38
markers. Besides the M5 stripe pieces below the partitions, 11 were
shorts on M6 between partition output nets and the bottom M6 supply
straps at y 1.9 to 2.6 um, where the denser M5 had pushed those nets.
The ECO stage's stripe trim removes every supply shape that a marker
touches, so it took out both bottom M6 straps along the whole die, and
its power-grid check then stopped the run (PSM-0069, unconnected M1
rails). There is no GDS and no sign-off. The change was reverted (commit
f858e58), so the flow is route-14's again. The IR miss needs a fix that
leaves the rows below the partitions as they are, and the trim must
keep long straps.

19. Route-14 Signed Off Again
=============================

With the partition's own run in the project folder (section 17) and the
electrical and clocks rows out of ``signoff/pending``, ``signoff run
signoff/frltx.toml`` ran again in full on route-14's GDS at 8 cores:

**SIGNOFF OPEN frltx: 28 passed; open: ir; not applicable: frozen,
antenna, rebuilt, faults, record.**

Levels now passes, and every figure is as in section 16 except power,
124.5 mW against 111.2 mW, since the partitions' power now comes from
their own run on the current GDS. IR drop is unchanged (1.39% on VDD,
2.09% on VSS), so it stays the one open check. DRC again ran on 80 of
the 396 windows.
