.. ======================================================================
.. integration.rst          Notes for placing the block on the chip
.. ======================================================================

==================================================
FRL Transmit Adapter (frltx) Integration Notes
==================================================

1. Design
=========

The FRL transmit adapter is delivered to the chip as one hard block in
ASAP7, ``frltx``. Its eight lane partitions (``frltx_lane``) sit inside
it in one row along the south edge, and its own logic and ten SRAMs
fill the strip to the north. The tunnel and register ports therefore
face the router on the north edge, and the lanes face the PHY on the
south edge. The outline is about 3:1. The block routes signals up to M7,
has its signal pins on M5 and takes its supply on M9.

What is seen at the ports and registers is given in the interface
document, and the design in the specification.

2. Hand-off Views
=================

The views for chip integration are written from each level's final
database by ``make handoff-lane`` and ``make handoff-top``, and ``make
handoff`` runs both. They are placed in ``build/handoff/LEVEL/``, where
LEVEL is ``frltx_lane`` or ``frltx``. MODE is ``func_12g``, ``func_8g``
or ``scan_shift``, and CORNER is ``slow``, ``typical`` or ``fast`` (the
kit's SS, TT and FF libraries). The files of one level are listed
below.

========================= ============================================ ===================================
File                      Content                                      Written by
========================= ============================================ ===================================
``LEVEL.gds``             Layout. The top's holds the lane's layout    The flow (``6_final.gds``)
                          and empty SRAM cells, since the kit has no
                          SRAM layout
``LEVEL.lef``             Outline and pins, with every layer in use    ``write_abstract_lef
                          obstructed over the whole block              -bloat_occupied_layers``
``LEVEL.v``               Final netlist with the scan chains, without  The flow (``6_final.v``)
                          taps, decaps and fill
``LEVEL.spef``            Extracted parasitics of the level's own nets The flow (``6_final.spef``)
``LEVEL_MODE.sdc``        Constraints of one mode in one file          ``flow/handoff.tcl``, section 2.1
``LEVEL_MODE_CORNER.lib`` Timing model of one mode at one corner       ``flow/handoff.tcl``, section 2.2
``LEVEL.pins``            Signal pins of each edge, in order           ``scripts/write_pin_order.tcl``,
                                                                       section 2.3
========================= ============================================ ===================================

Each Liberty file is written in an OpenROAD session of its own, and
three sessions of four threads run side by side. The lane's views in
``build/frltx_lane/abstract/``, one per corner for every mode, serve the
top's own flow and are not hand-off views.

2.1 Constraints
---------------

The hand-off SDC of a mode is the mode's SDC from ``constraints/LEVEL/``
with every file that it sources written in its place. The mode's SDC
counts the port budgets from the register nearest the mean clock
arrival, which a procedure of the sign-off tool finds once the clock
trees are built. The hand-off file holds a table of those registers on
the final layout instead (``mean_arrival_pins``), found with the slow
and fast corners loaded as the flow reads them, and it ends with
propagated clocks. It is therefore read without the sign-off tool, and
it holds only for the layout that it was written from. The budgets that
it carries are those of section 6.

2.2 Timing Models
-----------------

Each model is written by ``write_timing_model`` from the hand-off SDC of
its mode and the level's SPEF, in a session with its own corner alone,
because with several corners loaded every model takes the slow corner's
clock-to-output. The mode's case analysis is kept, so a functional model
has its own PHY clock's arcs to ``phy_data``, and ``scan_en`` has arcs
only in scan_shift. The models hold no derate, port delay or output
load, since ``write_timing_model`` sets them aside. Three changes are
made for the models alone:

- The clock ports take no driving cell, because ``write_timing_model``
  would count it into every arc. Data inputs keep ``BUFx4_ASAP7_75t_R``.
- In scan_shift the test enable of every clock gate is held at 0,
  because OpenSTA passes no clock edge through a gate whose test enable
  is held at 1. The lane FIFO entries, which end both chains of a lane,
  and the ``scan_out`` ports would otherwise have no arcs.
- At the top in a functional mode, the arcs from the idle PHY clock to
  ``phy_data`` are disabled in the lanes, whose views hold the arcs of
  both PHY clocks. The top's SDC makes those paths false, which
  ``write_timing_model`` does not follow.

Note that in scan_shift the lane receives ``scan_clk`` on its three
clock pins, and its model gives every scan arc against all three pins
with the value of the pin that clocks the path. The model is therefore
exact only where ``scan_clk`` reaches the three pins together.

2.3 Pin Order
-------------

A pin-order file lists every signal pin of its level, one a line, edge
by edge (north, east, south, west). North and south pins run from west
to east, east and west pins from south to north, and each is given with
its layer and the centre of its shape in um. Supply pins are left out,
because the LEF gives their straps. The file is written from the level's
final DEF, and the writer fails on a pin that lies on no edge, a pin
without a shape, or a DEF without a signal pin.

2.4 Runs
--------

The lane's views were built by ``make handoff-lane`` in
``build/handoff/frltx_lane/`` from the final database of run route-4,
in 2 min 29 s. The following table gives their arcs. Each
clock-to-output figure is that of ``phy_data[0]`` at the smallest load
of its table. The functional figures equal those of the lane's views in
``build/frltx_lane/abstract/``.

========== ======================================= ================== ===================================
Mode       Arcs by clock                           Ports without arcs ``phy_data[0]`` clock-to-output,
                                                                      slow / typical / fast
========== ======================================= ================== ===================================
func_12g   ``core_clk`` 177, ``phy_a_clk`` 47,     ``scan_mode``,     447.6 / 310.6 / 234.3 ps from
           ``phy_b_clk`` 3                         ``scan_en``        ``phy_a_clk``
func_8g    ``core_clk`` 177, ``phy_a_clk`` 3,      ``scan_mode``,     446.3 / 310.3 / 234.7 ps from
           ``phy_b_clk`` 47                        ``scan_en``        ``phy_b_clk``
scan_shift ``scan_clk`` 675 (225 on each clock     ``scan_mode``      447.6 / 310.6 / 234.3 ps from
           pin)                                                       ``phy_a_clk``
========== ======================================= ================== ===================================

``make test-handoff`` gives both writers their bad inputs
(``tests/cases/handoff/``) and passes only when each fails with its own
message: a pin off the edge, a pin without a shape, a DEF with supply
pins alone, a missing SPEF, a SPEF cut after its first net, an SDC
without clocks, a driving cell on a clock port, and a mean arrival used
as a number. It passed on the same database (``build/handoff_test/``).

The top's views have not been built, because the top has no final
database yet.

3. Modes
========

The block has three modes on one netlist and one layout. The table
below gives what the chip must apply in each.

========== ============= ============ ============ ==========================================
Mode       ``scan_mode`` ``scan_en``  ``scan_clk`` Functional clocks
========== ============= ============ ============ ==========================================
func_12g   0             0            held low     ``core_clk`` and all four PHY clocks run.
                                                   Ports with ``PCTRL.rate`` 0 use phy_a
func_8g    0             0            held low     ``core_clk`` and all four PHY clocks run.
                                                   Ports with ``PCTRL.rate`` 1 use phy_b
scan_shift 1             1 to shift,  10.0 ns      Not used. The test muxes pass ``scan_clk``
                         0 to capture              to every clock root
========== ============= ============ ============ ==========================================

``scan_mode`` is static. The test muxes are combinational (an AO22 kit
cell each), so ``scan_mode`` must change only while every clock is
held, or a clock root can see a short pulse. In scan_shift the lane
clock switches are forced to their phy_a leg, so every lane register is
clocked by ``scan_clk``.

4. Clocks
=========

``core_clk`` enters at the middle of the north edge. Each PHY clock
enters on the south edge in the channel at the middle of its port's
four partitions. Every clock pin feeds its own test mux
(``frltx_clock_mux``) at the top, which passes ``scan_clk`` instead
while ``scan_mode`` is high. Behind the PHY clock muxes, each lane
selects phy_a or phy_b through its own glitch-free switch, so the chip
needs no clock mux of its own. The clock entries are listed below.

============== ===================================== ====================== =====================================
Pin            Entry                                 Test mux               Feeds
============== ===================================== ====================== =====================================
``core_clk``   North edge, middle                    ``u_core_clock_mux``   Top logic, SRAMs and the core side of
                                                                            every lane
``phy_a_clk0`` South edge, channel of lanes 1 and 2  ``u_phy_a_clock_mux0`` Clock switches of lanes 0 to 3
``phy_b_clk0`` South edge, channel of lanes 1 and 2  ``u_phy_b_clock_mux0`` Clock switches of lanes 0 to 3
``phy_a_clk1`` South edge, channel of lanes 5 and 6  ``u_phy_a_clock_mux1`` Clock switches of lanes 4 to 7
``phy_b_clk1`` South edge, channel of lanes 5 and 6  ``u_phy_b_clock_mux1`` Clock switches of lanes 4 to 7
``scan_clk``   North edge, west of the register port All five               Every clock root in scan_shift
============== ===================================== ====================== =====================================

The periods are given in the interface document, section 2.2. The PHY
captures ``phy_data`` with its own copy of the lane clock, so the lane
output budgets count from the PHY clock pin.

Behind the core clock mux the tree has three branches. The top's
registers hang on a tree from the tree builder, which is given no SRAM
or partition clock pin. The eight partitions' ``core_clk`` pins hang on
a matched binary tree of seven buffers, and the ten SRAMs on a branch
that starts beside the mux, so that they are clocked ahead of the
registers that write them. Buffers ahead of the register tree delay it
until the top's registers arrive together with the partitions'
registers, whose internal latency is read from the partition's timing
view. Each PHY clock mux stands beside its south pin and drives a
matched binary tree of three buffers to its port's four partitions.

The clock tree targets are an insertion delay of at most 595 ps from
``core_clk`` to any register with at most 100 ps of skew, the tree
being designed for about 450 ps, and a lane clock insertion of at most
595 ps from the PHY clock pin through the switch to the output
registers. The output registers of the four lanes of one port lie
within 100 ps of each other in both functional modes. None of these is
measured yet, because clock tree synthesis follows placement.

5. Resets
=========

``core_rst_n`` enters at the middle of the north edge beside
``core_clk``. It is synchronized inside the block for both edges, so the
chip can drive it from any source. ``phy_rst0_n`` and ``phy_rst1_n``
enter on the south edge between their port's two PHY clocks. Each is
asserted asynchronously and released through synchronizers in each
lane.

The minimum length of each reset is given in the interface document,
section 6.3, and what the ports see around each reset in sections 6.1
and 6.2. The resets are independent, and the order in which they are
asserted and released is free.

The block's constraints bound the path from each reset pin to its first
synchronizer at one ``core_clk`` period and give it no hold check, so
the chip need not time the reset pins to a clock.

6. Port Budgets
===============

The port budgets are the top level's locked limits
(``signoff/frltx.limits.toml``), with the scan ports' functional budget
from its sign-off configuration (``signoff/frltx.toml``). An input
figure is the part of the cycle that the chip's path takes before the
pin, and an output figure the part that it takes after the pin. The
budgets on ``core_clk`` count from the mean arrival of the clock at the
block's registers. The lane outputs count from the PHY clock pin. The
budgets are listed below.

============= =========================== ========== ====== ================ =========================
Interface     Ports                       Modes      Input  Output           Counted from
============= =========================== ========== ====== ================ =========================
Tunnel        ``tun0_*``, ``tun1_*``      func_12g,  425 ps 380 ps           Mean ``core_clk`` arrival
                                          func_8g           (``tunN_ready``)
Register port ``reg_*``                   func_12g,  520 ps 520 ps           Mean ``core_clk`` arrival
                                          func_8g
PHY lanes     ``phy_data0`` to            func_12g          1.50 ns,         ``phy_a_clk0`` or
              ``phy_data7``                                 hold 100 ps      ``phy_a_clk1`` pin
PHY lanes     ``phy_data0`` to            func_8g           2.25 ns,         ``phy_b_clk0`` or
              ``phy_data7``                                 hold 100 ps      ``phy_b_clk1`` pin
Scan          ``scan_mode``, ``scan_en``, func_12g,  520 ps 520 ps           Mean ``core_clk`` arrival
              ``scan_in``, ``scan_out``   func_8g
Every port                                scan_shift 4.0 ns 4.0 ns           Mean ``scan_clk`` arrival
============= =========================== ========== ====== ================ =========================

The minimum input and output delay is 0 on every port except the PHY
lanes, where the PHY's hold of 100 ps gives -100 ps. Every input is
taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with
5 fF.

7. Pin Placement
================

Pins are on M5, on the north and south edges only. The east and west
edges carry none. The groups below are given from west to east, each in
the order of its ports, as the top's floorplan script
(``flow/frltx/floorplan.tcl``) places them. The lane scan group is
new since run route-8, whose floorplan put all 43 test pins in the test
group. The tunnel groups moved from the die's ends to the middle
between the two auxiliary buffers in run route-11.

================ ============================================== ===== ============================================
Group            Pins, in order                                 Edge  Place
================ ============================================== ===== ============================================
Tunnel 0         ``tun0_valid``, ``tun0_data[0]`` to ``[63]``,  north 55 to 31 um west of the middle
                 ``tun0_ready``
Test             ``scan_clk``, ``scan_mode``, ``scan_en``,      north 30 to 20 um west of the middle
                 ``scan_in[16]`` to ``[19]``,
                 ``scan_out[16]`` to ``[19]``
Lane scan        ``scan_in[2k]``, ``scan_in[2k+1]``,            north Straight above partition k's own scan
                 ``scan_out[2k]``, ``scan_out[2k+1]`` for lane        ports at its north-west corner; the rows
                 k from 0 to 7                                        around them step over these pins
Register inputs  ``reg_req``, ``reg_we``, ``reg_addr[0]`` to    north 18 to 1 um west of the middle
                 ``[9]``, ``reg_wdata[0]`` to ``[31]``
Core clock       ``core_clk``, ``core_rst_n``                   north Middle
Register outputs ``reg_ack``, ``reg_irq``, ``reg_rdata[0]`` to  north 1 to 18 um east of the middle
                 ``[31]``
Tunnel 1         ``tun1_valid``, ``tun1_data[0]`` to ``[63]``,  north 31 to 55 um east of the middle
                 ``tun1_ready``
PHY lanes        ``phy_data0`` to ``phy_data7``                 south Each below its own partition, in lane order
                                                                      with port 0 in the west. Bits 0 to 17 lie in
                                                                      the west half of the partition and bits 18
                                                                      to 35 in the east half
PHY port 0       ``phy_a_clk0``, ``phy_rst0_n``, ``phy_b_clk0`` south Channel between lanes 1 and 2, within 1 um
                                                                      of its middle
PHY port 1       ``phy_a_clk1``, ``phy_rst1_n``, ``phy_b_clk1`` south Channel between lanes 5 and 6, within 1 um
                                                                      of its middle
================ ============================================== ===== ============================================

The exact pin positions will be given by the pin-order files and the
LEF.

8. Power
========

One supply pair (``VDD``, ``VSS``) feeds the whole block. There is no
power switch and no second domain. The grid of each level is listed
below.

============== =================================== ====================================== =======
Level          Grid                                Supply pins                            IR drop
============== =================================== ====================================== =======
``frltx_lane`` M1 and M2 rails, M5 straps          M5 straps, which the top's M6 straps   1.0%
                                                   land on
``frltx``      M1 and M2 rails, straps on M5 to M9 M9 straps, where the chip's grid feeds 2.0%
                                                   the block
============== =================================== ====================================== =======

The static IR drop limit is 3% of the supply per rail. It is split into
2.0% at the top and 1.0% in a partition, because the drops of the two
levels add. The analysis takes each SRAM at its Liberty power at the
workload activity plus 4 mW (9.8 mW in all), and applies each
partition's power from its own workload run at its supply pins.

Over each SRAM the top adds five M5 strap pairs of 0.312 um at a
1.62 um pitch, which take up its M4 supply rails, and M7 pairs at a
5.4 um pitch. The M6 straps of the core cross the SRAMs as well. M8
runs at a 5.4 um pitch and M9 at 10.8 um, since neither carries
signals.

9. SRAM Views
=============

The ten register files (eight ``fakeregfile_128x64`` and two
``fakeregfile_64x64``) come from the ASAP7 kit with a LEF abstract, a
behavioural model and a single Liberty view at the typical corner. The
kit has no layout for them. Timing at every corner therefore uses the
typical view with a 10% derate (0.90 early, 1.10 late), and the 4 mW
per SRAM in the IR analysis is an assumed figure. Every figure that
rests on these views is an estimate, among them the slack of the SRAM
read path, the top's timing views and its IR drop.
