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

The views for chip integration are listed below. As of now the flow
runs through placement at both levels. Routing, GDS and the views that
depend on them come later, and the Makefile has no target for them yet.

========= ============================================ ===========================================
View      Content                                      State
========= ============================================ ===========================================
GDS       ``frltx`` with the eight partitions merged   Not yet built. Needs routing at both levels
LEF       ``frltx`` outline, pins and obstructions     Not yet built. Written from the routed top
Liberty   ``frltx``, one view per corner (slow,        Not yet built
          typical, fast) and per mode (func_12g,
          func_8g, scan_shift)
Netlist   Both levels, with the scan chains stitched   Synthesized netlists of both levels are
                                                       built now, without chains. The hand-off
                                                       netlist comes from the routed databases
SPEF      Both levels                                  Not yet built. Needs routing
SDC       ``frltx``, one file per mode                 Not yet written (see below)
Pin order ``frltx``, every pin with its edge and place Not yet written. The order is set now by
                                                       the top's floorplan script (section 7)
========= ============================================ ===========================================

The constraints that build the block are kept by mode in
``constraints/frltx/`` (``func_12g.sdc``, ``func_8g.sdc`` and
``scan_shift.sdc``). They call procedures of the sign-off tool to take
the mean clock arrival, so they are not the hand-off SDC. The budgets
that the hand-off SDC will carry are those of section 6.

The lane's LEF and its Liberty view per corner are built now from its
placed database, with parasitics estimated from placement. They serve
the top's own flow and are not hand-off views.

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
(``flow/frltx/floorplan.tcl``) places them.

================ ============================================== ===== ============================================
Group            Pins, in order                                 Edge  Place
================ ============================================== ===== ============================================
Tunnel 0         ``tun0_valid``, ``tun0_data[0]`` to ``[63]``,  north West part, up to 60 um west of the middle
                 ``tun0_ready``
Test             ``scan_clk``, ``scan_mode``, ``scan_en``,      north 56 to 20 um west of the middle
                 ``scan_in[0]`` to ``[19]``,
                 ``scan_out[0]`` to ``[19]``
Register inputs  ``reg_req``, ``reg_we``, ``reg_addr[0]`` to    north 18 to 1 um west of the middle
                 ``[9]``, ``reg_wdata[0]`` to ``[31]``
Core clock       ``core_clk``, ``core_rst_n``                   north Middle
Register outputs ``reg_ack``, ``reg_irq``, ``reg_rdata[0]`` to  north 1 to 18 um east of the middle
                 ``[31]``
Tunnel 1         ``tun1_valid``, ``tun1_data[0]`` to ``[63]``,  north East part, from 60 um east of the middle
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
levels add. The analysis takes 4 mW for each of the ten SRAMs, and
applies each partition's power from its own workload run at its supply
pins. No IR analysis has run yet. It follows routing.

Over the near SRAM pair of each port the top keeps M6 free of straps
except for a band at each end, because the far pair's read data
crosses there on M6.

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
