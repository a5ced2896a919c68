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
or ``scan_shift``, and CORNER is ``slow``, ``typical`` or ``fast``. The
files of one level are listed below.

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
``LEVEL_MODE.sdc``        Constraints of one mode in one file          ``flow/handoff.tcl``, section 2.2
``LEVEL_MODE_CORNER.lib`` Timing model of one mode at one corner, and  ``flow/handoff.tcl``, section 2.3
                          beside it its early twin for the early
                          analysis, ``LEVEL_MODE_CORNER_early.lib``
``LEVEL.pins``            Signal pins of each edge, in order           ``scripts/write_pin_order.tcl``,
                                                                       section 2.4
========================= ============================================ ===================================

Each SDC is written in an OpenROAD session of its own, each model in
two (the model, then its arcs over slew, section 2.3) and each early
model in a third,
``HANDOFF_JOBS`` sessions (6 unless set) of ``HANDOFF_THREADS`` threads
(2) side by side, both levels together. The lane's views in
``build/frltx_lane/abstract/``, one per corner for every mode, serve the
top's own flow and sign-off and are not hand-off views (section 2.3).

2.1 Conditions of Each View
---------------------------

The corners are the kit's libraries: slow is SS at 0.63 V and 100 C,
typical is TT at 0.70 V and 25 C, and fast is FF at 0.77 V and 0 C. The
layout views (GDS, LEF, netlist, SPEF, pin order) hold for every mode
and corner. There is one SPEF per level, extracted with the kit's one
rules file, and every timing view of the level reads it. Every timing
session takes propagated clocks. The conditions of the SDC and Liberty
views are listed below, the SDC first and its three models after it.

================= ========== ======= ============================== ================================ ===============================
View              Mode       Corner  Clocks live                    Case analysis                    Driver on the clock ports
================= ========== ======= ============================== ================================ ===============================
Lane SDC          func_12g   (none)  ``core_clk`` 0.943 ns,         ``scan_mode`` 0, ``scan_en`` 0,  Ideal ramp of 40 ps. Data
                                     ``phy_a_clk`` 3.000 ns,        ``u_clock_switch/u_gate_b/B`` 0, inputs take
                                     ``phy_b_clk`` 4.500 ns         so only phy_a reaches the lane   ``BUFx4_ASAP7_75t_R``
                                                                    registers
Lane models       func_12g   each    As the SDC                     As the SDC                       None. Data inputs keep
                                                                                                     ``BUFx4_ASAP7_75t_R``
Lane SDC          func_8g    (none)  As func_12g                    ``scan_mode`` 0, ``scan_en`` 0,  Ideal ramp of 40 ps
                                                                    ``u_clock_switch/u_gate_a/B`` 0
Lane models       func_8g    each    As the SDC                     As the SDC                       None
Lane SDC          scan_shift (none)  ``scan_clk`` 10.0 ns on        ``scan_mode`` 1. ``scan_en``     Ideal ramp of 40 ps
                                     ``core_clk``, ``phy_a_clk``    free
                                     and ``phy_b_clk``
Lane models       scan_shift each    As the SDC                     As the SDC, and the test enable  None
                                                                    of every clock gate 0
Top SDC           func_12g   (none)  ``core_clk`` 0.943 ns,         ``scan_mode`` 0, ``scan_en`` 0,  Ideal ramp of 40 ps
                                     ``phy_a_clk0`` and             ``scan_clk`` 0
                                     ``phy_a_clk1`` 3.000 ns,
                                     ``phy_b_clk0`` and
                                     ``phy_b_clk1`` 4.500 ns
Top models        func_12g   each    As the SDC. The lanes' arcs    As the SDC                       None
                                     from ``phy_b_clk`` to
                                     ``phy_data`` are disabled
Top SDC           func_8g    (none)  As func_12g                    As func_12g                      Ideal ramp of 40 ps
Top models        func_8g    each    As the SDC. The lanes' arcs    As the SDC                       None
                                     from ``phy_a_clk`` to
                                     ``phy_data`` are disabled
Top SDC           scan_shift (none)  ``scan_clk`` 10.0 ns. The      ``scan_mode`` 1. ``scan_en``     Ideal ramp of 40 ps on
                                     functional clock pins are      free                             ``scan_clk``. The functional
                                     data inputs                                                     clock pins take
                                                                                                     ``BUFx4_ASAP7_75t_R``
Top models        scan_shift each    As the SDC                     As the SDC                       None on ``scan_clk``
================= ========== ======= ============================== ================================ ===============================

Every SDC also carries the derates (0.95 early and 1.05 late, and 0.90
and 1.10 on the SRAMs at the top), 5 fF on every output and the port
budgets (section 7 for the top, section 5.2 for the lane). The models
keep no port delay or output load. Their setup, hold and clock-to-output
arcs are tables measured with the derates loaded and with the driving
cells and input delays left out, over the slews of the tables (section
2.3); the driver columns above give the conditions of the first
session, which writes the rest of the model. Each early model is
written in a third session, from the same SDC as the second and
without derates, since the top applies its own. The top's models read
the lane as its per-corner view from ``build/frltx_lane/abstract/``,
and its early models the lane's early view as well.

2.2 Constraints
---------------

The hand-off SDC of a mode is the mode's SDC from ``constraints/LEVEL/``
with every file that it sources written in its place. The mode's SDC
counts the port budgets from the register nearest the mean clock
arrival, which a procedure of the sign-off tool finds once the clock
trees are built. The hand-off file holds a table of those registers on
the final layout instead (``mean_arrival_pins``), found with the slow
and fast corners loaded as the flow reads them, and it ends with
propagated clocks. It is therefore read without the sign-off tool, and
it holds only for the layout that it was written from.

Every data input takes the mode's driving cell (``BUFx4_ASAP7_75t_R``),
and every clock port takes an ideal ramp of 40 ps
(``set_input_transition``) instead. The models' clock arcs are tables
over an ideal ramp at the clock pin (section 2.3), and a model has one
capacitance at each pin, so it cannot follow how a driving cell shares
its delay with the wiring behind the pin. The 40 ps lies on the
tables' clock slew axis. The mode's SDC under ``constraints/`` keeps the
driving cell on every input, since it serves the flow and sign-off.

Where the chip drives a clock pin through a cell and wiring, the models
read the pin's slew, but not that split of the delay. At the lane's
``phy_b_clk`` at SS, behind ``BUFx4_ASAP7_75t_R``, the level's own path
to ``phy_data[22]`` is 357.7 ps, against 366.9 ps with an ideal ramp of
46.8 ps at the pin, which the early model holds (run hc-3, without
derates). The lane's outputs can therefore come up to about 9 ps
earlier in hold at SS than its model gives. The integrator keeps that
margin in hold at the lane's outputs, or times the lane in full with its
netlist and SPEF. At the top, with the same driving cell on its clock
ports, run hc-3 found the models within 3.8 ps of the level in full.

2.3 Timing Models
-----------------

Each model is written by ``write_timing_model`` from the hand-off SDC of
its mode and the level's SPEF, in a session with its own corner alone,
because with several corners loaded every model takes the slow corner's
clock-to-output. The mode's case analysis is kept, so a functional model
has its own PHY clock's arcs to ``phy_data``, and ``scan_en`` has arcs
only in scan_shift. ``write_timing_model`` sets derates, port delays and
output loads aside and takes each setup and hold arc as one value,
whatever the slews. A second session of the same corner therefore
measures every setup and hold arc of the model again over three clock
slews (15, 40 and 80 ps) and six data slews (10, 30, 60, 120, 300 and
700 ps), with the mode's derates loaded (late data against early clock
for setup, the reverse for hold), and every clock-to-output arc over the
clock slew, and writes them over the model's values as tables
(``flow/slew_tables.tcl``, the same writer as the partition's views for
the top). That session reads the hand-off SDC without its driving cells
and input delays, so that each arc counts from its clock port's edge at
the slew of the table, and it fails unless every arc that it measures is
an arc of the model. The models hold no port delay or output load.
Three changes are made for the models alone:

- The clock ports take neither a driving cell nor the SDC's ramp, so
  the model is written at zero clock slew and the tables add the slew
  of each row. ``write_timing_model`` would otherwise count either into
  every arc. Data inputs keep ``BUFx4_ASAP7_75t_R``.
- In scan_shift the test enable of every clock gate is held at 0,
  because OpenSTA passes no clock edge through a gate whose test enable
  is held at 1. The lane FIFO entries, which end both chains of a lane,
  and the ``scan_out`` ports would otherwise have no arcs. The top has
  no clock gate of its own.
- At the top in a functional mode, the arcs from the idle PHY clock to
  ``phy_data`` are disabled in the lanes, whose views hold the arcs of
  both PHY clocks. The top's SDC makes those paths false, which
  ``write_timing_model`` does not follow.

A Liberty arc has one delay for both analyses, and the clock-to-output
arcs above follow the latest path, so the model alone is optimistic in
hold at its outputs, by up to 25.4 ps at the lane and 52.0 ps at the top
at SS (section 2.6). Each model therefore has an early twin,
``LEVEL_MODE_CORNER_early.lib``, which is the same model with each
clock-to-output table moved, at each clock slew, by the earliest less
the latest arrival at the output without derates. An integrator reads
the model for the late analysis and its early twin for the early one
(``read_liberty -max`` and ``-min`` in OpenSTA). The top's early models
read the lane's early views for the top in the same way.

Note that in scan_shift the lane receives ``scan_clk`` on its three
clock pins, and its model gives every scan arc against all three pins
with the value of the pin that clocks the path. The model is therefore
exact only where ``scan_clk`` reaches the three pins together.

The lane's views that the top's flow and sign-off read are written
by ``flow/frltx_lane/abstract.tcl`` (``make abstract-lane``), one per
corner in a session of its own, with the same tables. Their SDC
(``constraints/frltx_lane/views.sdc``) holds the three clocks alone,
with no case analysis, no driving cell and ``scan_mode`` and
``scan_en`` free, so one view serves every mode. Each has an early
twin (``frltx_lane_CORNER_early.lib``), which the top's flow and
sign-off do not read.

2.4 Pin Order
-------------

A pin-order file lists every signal pin of its level, one a line, edge
by edge (north, east, south, west). North and south pins run from west
to east, east and west pins from south to north, and each is given with
its layer and the centre of its shape in um. Supply pins are left out,
because the LEF gives their straps. The file is written from the level's
final DEF, and the writer fails on a pin that lies on no edge, a pin
without a shape, or a DEF without a signal pin.

2.5 Runs
--------

Release 1.5's views were built by ``make handoff`` within run rel-9
(29 min 27 s), from rel-9's final databases, with the partition views
that the top was built and signed off with. Their arcs by clock and the
clock-to-output figures below were read from rel-9's Liberty files
after the run. Each clock-to-output figure is the larger of rise and
fall at the smallest clock slew and load of its table, from
``phy_data[0]`` of the lane and ``phy_data0[0]`` of the top; an arc
count includes the clock pin's own clock tree path entries. The table of
arcs over slew after it is run ho-1's (release 1.1's layouts) and was
not read again.

Run ho-3 built the views of both levels by ``make abstract-lane`` and
``make handoff`` at commit 2da976e, on release 1.2's final databases (run
rel-4), in 72 min 23 s with 6 sessions of 2 threads, early models
included. Its models have the same arcs and values as run ho-1's
(within 0.0001 ps). Run ho-1 built them at commit 40c8b10 from release
1.1's final databases (run rel-3) in 94 min 15 s with 6 sessions of 1
thread side by side; each of the top's models took about 45 min, most
of it in the arcs over slew.

========== ========== ========================================== ======================= ==========================
Level      Mode       Arcs by clock                              Ports without arcs      Clock-to-output, slow /
                                                                                         typical / fast
========== ========== ========================================== ======================= ==========================
Lane       func_12g   ``core_clk`` 177, ``phy_a_clk`` 47,        ``scan_mode``,          439.4 / 304.7 / 231.4 ps
                      ``phy_b_clk`` 3                            ``scan_en``             from ``phy_a_clk``
Lane       func_8g    ``core_clk`` 177, ``phy_a_clk`` 3,         ``scan_mode``,          438.3 / 304.1 / 231.1 ps
                      ``phy_b_clk`` 47                           ``scan_en``             from ``phy_b_clk``
Lane       scan_shift ``scan_clk`` 666 (222 on each clock pin)   ``scan_mode``           439.4 / 304.7 / 231.4 ps
                                                                                         from each clock pin
Top        func_12g   ``core_clk`` 449, ``phy_a_clk0`` and       ``scan_clk``,           572.5 / 399.3 / 305.4 ps
                      ``phy_a_clk1`` 147 each, ``phy_b_clk0``    ``scan_mode``,          from ``phy_a_clk0``
                      and ``phy_b_clk1`` 3 each                  ``scan_en``
Top        func_8g    ``core_clk`` 449, ``phy_a_clk0`` and       ``scan_clk``,           571.1 / 399.0 / 305.4 ps
                      ``phy_a_clk1`` 3 each, ``phy_b_clk0`` and  ``scan_mode``,          from ``phy_b_clk0``
                      ``phy_b_clk1`` 147 each                    ``scan_en``
Top        scan_shift ``scan_clk`` 742                           ``scan_mode`` and the   784.7 / 553.7 / 426.6 ps
                                                                 five functional clock   from ``scan_clk``
                                                                 pins
========== ========== ========================================== ======================= ==========================

The arcs over slew, the same in each mode's three corners:

========== ========== ====================== ========================= ===================================
Level      Mode       Setup and hold arcs    Clock-to-output arcs      Setup arcs with the model's single
                      written as tables      written as tables         value (under ``set_max_delay``)
========== ========== ====================== ========================= ===================================
Lane       func_12g   332                    94                        9: ``phy_rst_n`` (3 clocks),
                                                                       ``ctl_lane_id[2:0]``
Lane       func_8g    332                    94                        9, as func_12g
Lane       scan_shift 1,050                  282                       none
Top        func_12g   776                    688                       8: ``core_rst_n``, ``phy_rst0_n``
                                                                       and ``phy_rst1_n``
Top        func_8g    776                    688                       8, as func_12g
Top        scan_shift 788                    688                       none
========== ========== ====================== ========================= ===================================

Release 1.1's models (run rel-3), written from ho-1's layout without
the tables, gave ho-1's arcs by clock, and clock-to-output 1.7 to 4.6 ps
lower than ho-1's (zero clock slew). The comparison of their single values with the
tables is in the release 1.2 record, section 4.

Every top session named the six open ``rel_start_out`` outputs of lanes
1 to 3 and 5 to 7 as drivers without a load, which therefore have no
parasitics.

``make test-handoff`` gives both writers their bad inputs
(``tests/cases/handoff/``) and passes only when each fails with its own
message: a pin off the edge, a pin without a shape, a DEF with supply
pins alone, a missing SPEF, a SPEF cut after its first net, an SDC
without clocks, a driving cell on a clock port (for the model, and for
the hand-off SDC since run hc-6), a mean arrival used as
a number, the arcs over slew with no model to write into, and a model
without one of its setup arcs (``scripts/drop_timing_group.py``), whose
second session then measures an arc that the model lacks, and an early
model with no model beside it (passed in run ho-3). It passed in
ho-1, on rel-3's lane database, in 21 min 45 s at 1 thread, and in
hc-6, on rel-4's, in 8 min 56 s at 2 threads.

2.6 Models against the Levels in Full
-------------------------------------

``make handoff-compare`` times each level in each mode at SS and FF
twice: its hand-off models in a wrapper under the hand-off SDC, and the
level in full with its SPEF (the top flat, with every lane's netlist
and SPEF). It compares the worst setup and hold slack at every boundary
pin and fails where the models are more than 5 ps optimistic. The
hand-off SDC counts its port budgets from registers inside the level,
so the model session takes their clock arrivals from the session in
full and leaves out the case analysis on pins inside the level (the
lane's clock switch). An integrator who reads the SDC against the
models must do the same, since OpenSTA stops at the first pin that the
model does not hold. Pins under ``set_max_delay`` are listed and not judged,
because the SDC bounds them from the port and the model's arc is a check
against its clock pin. The check also fails where the slew at a clock
pin differs by more than 0.5 ps between the two sessions, since the
models take the clock slew as given.

On release 1.2's layouts, with the views of run ho-3, whose SDC still
drove the clock ports with ``BUFx4_ASAP7_75t_R``, the check (run hc-4,
with the same figures as run hc-3) found every pin within 4.8 ps, except
that the lane's func_8g models at SS were 5.0 to 5.1 ps optimistic in
hold at ``phy_data`` and ``rel_start_out`` (section 2.2). With the ramp
at the clock ports, run hc-5 passed every check. It read a copy of
ho-3's views with each hand-off SDC written again by the SDC step, on
the same layouts, and ho-3's models, which do not read the ramp
(section 2.3). The lane's func_8g model at SS and its early twin,
written again from the new SDC, have the same arcs and values as
ho-3's. The results of hc-5 are given below, in ps.

========== ============ ================= =================== ==========================
Level      Worst        Worst optimism    Largest pessimism   Clock slew difference
           optimism     (hc-5)            (hc-5)              (hc-5)
           (hc-4)
========== ============ ================= =================== ==========================
Lane       5.1          0.8 (hold)        0.5 (setup)         0.0 at every clock pin
Top        4.3          3.9 (setup)       12.7 (setup at      0.0 at every clock pin
                                          ``phy_data1[2]``,
                                          scan_shift, SS)
========== ============ ================= =================== ==========================

Without the early models (run hc-1), every output was optimistic in
hold, by up to 25.4 ps at the lane and 52.0 ps at the top at SS.
``make test-handoff-compare`` passes only when each of its bad inputs
fails on its own line: a setup arc shifted 20 ps, a model without
``ctl_flush``, the late model read as the early one, the hand-off SDC
with the driving cell on the clock ports again (clock slew at
``phy_a_clk``) and a missing session. It passed in run hc-6. The runs
are recorded in the checks record of release 1.2's layouts, section 3.

On release 1.3's views (run rel-5), 143 of 144 checks pass. Every
partition model is within 0.8 ps and every top model within 4.2 ps,
except the top's scan_shift model at SS, which is 5.3 ps optimistic in
setup at ``phy_rst0_n``. That check is the recovery of a partition's
reset synchronizer in shift, with over 5.2 ns of slack. The top's models
are written from the partitions' views, whose arcs assume an ideal ramp
at the partition's clock pin, while a clock buffer and its wire drive
that pin inside the top (release 1.3 record, section 4). On release
1.4's views (run rel-8), all 144 checks pass: every partition model is
within 0.4 ps in setup and 0.6 ps in hold, and every top model within
2.5 ps in setup and 4.5 ps in hold, the top's scan_shift model at SS
reading 2.5 ps at ``phy_rst1_n``. The cause above did not change, so a
chip that drives the clock pins otherwise keeps the margin of section
2.2.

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
within 100 ps of each other in both functional modes. On route-18
``make clock-report`` gives a ``core_clk`` insertion of 472.5 ps at SS
with 58.0 ps of skew (40.9 ps at FF), and ``make lane-skew`` a lane
output skew of at most 28.5 ps at SS; both meet the targets (closure
record, section 11). On route-16 the skew was 187.4 ps.

5. Lane Partition
=================

5.1 Placement
-------------

The partition ``frltx_lane`` is one hard block of 36.720 x 72.400 um. The
top's floorplan script places its eight instances, ``u_lane0`` to
``u_lane7``, in one row in lane order from west to east, at
x = 2.16 + 41.04 i um and y = 2.16 um, all in R0 and fixed. The
partitions do not abut. Channels of 4.32 um separate them, and the
margin to the die's west, east and south edges is 2.16 um. The
partition's LEF obstructs M1 to M5 over the whole block, so the top
routes across it on M6 and M7 only. Its signal pins are on M5, 100 on
the north edge and 39 on the south edge, and its supply pins are eight
VDD and eight VSS straps on M5 from south to north, on which the top's
M6 straps land.

The outline is fixed in the partition's flow and does not follow its
netlist: in release 1.6 (run rel-18) the netlist and its taps fill
61.6% of the core at the floorplan and 71.0% routed, and the top's
die is 328.32 x 115.83 um (38,029.3 um2), 37.9% of it outside the
partitions filled. The lane clock at each partition's clock switch
output, ``u_clock_switch/u_or/Y``, has a low phase on phy_a up to
13.3 ps shorter than the PHY clock's at SS in the routed top
(1.4867 ns against 1.5 ns in the timed run), and 4.7 ps at FF.

The top connects each partition as listed below. Lanes 0 to 3 belong to
port 0 and lanes 4 to 7 to port 1.

====================================== ======================================================
Partition pin                          Connected at the top to
====================================== ======================================================
``core_clk``                           ``core_clk`` behind its test mux, through the
                                       partition trunk
``core_rst_n``                         The core reset after its third register stage, on
                                       ``core_clk``
``phy_a_clk``, ``phy_b_clk``           The port's PHY clocks behind their test muxes,
                                       through a matched tree of three stages
``phy_rst_n``                          The die pin ``phy_rst0_n`` or ``phy_rst1_n`` of the
                                       port
``fifo_wr_en``, ``fifo_wr_data``       The port packer's lane write registers, in the strip
                                       above
``fifo_space``                         The packer's registered copy, read by port control
``ctl_rate_sel`` to ``ctl_start_req``  The port controller's registers
``ctl_lane_ready`` to ``ctl_underrun`` The port controller's status registers
``ctl_lane_id``                        Tied to the lane number
``rel_start_out``                      From lanes 0 and 4 to ``rel_start_in`` of the port's
                                       four lanes. The other six stay open
``phy_data``                           The die pins ``phy_dataK``, straight below the
                                       partition
``scan_mode``, ``scan_en``             The die pins
``scan_in``, ``scan_out``              The die pins ``scan_in[2k+1:2k]`` and
                                       ``scan_out[2k+1:2k]``
====================================== ======================================================

5.2 Boundary Budgets
--------------------

The partition's budgets are set in its own SDC
(``constraints/frltx_lane/ports.sdc`` and ``scan_shift.sdc``) and are
listed below. A figure is the delay outside the partition, counted
from the clock named. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output loads 5 fF in the partition's own runs. At the top the
real nets replace them.

===================================== ========== ============= ======================== =======
Ports                                 Modes      Outside, max  Counted from             Min
===================================== ========== ============= ======================== =======
``core_clk`` and scan inputs          func_12g,  565.8 ps      Mean ``core_clk``        0
                                      func_8g    (60%)         arrival at the
                                                               partition's registers
``core_clk`` and scan outputs         func_12g,  565.8 ps      Mean ``core_clk``        0
                                      func_8g    (60%)         arrival
``phy_data``                          func_12g   1810 ps       ``phy_a_clk`` pin        -100 ps
``phy_data``                          func_8g    2560 ps       ``phy_b_clk`` pin        -100 ps
``rel_start_out``, ``rel_start_in``   func_12g,  2100 ps or    Mean lane clock arrival  0
                                      func_8g    3150 ps (70%)
``phy_rst_n``, ``ctl_lane_id``        all        943 ps        Any edge, no hold check  (none)
Every data port                       scan_shift 5000 ps       Mean ``scan_clk``        0
                                                               arrival
===================================== ========== ============= ======================== =======

The ``core_clk`` inputs are ``core_rst_n``, ``fifo_wr_en``,
``fifo_wr_data`` and the ``ctl_*`` inputs other than ``ctl_lane_id``,
and the outputs are ``fifo_space``, ``ctl_lane_ready``,
``ctl_overflow`` and ``ctl_underrun``. The scan inputs are
``scan_mode``, ``scan_en`` and ``scan_in``.

The ``phy_data`` budget is the top's pin budget (1.50 or 2.25 ns from
the PHY clock die pin) less 250 ps for the top's lane clock
distribution and 60 ps for the route to the die pin, so the partition
has 1190 ps (func_12g) or 1940 ps (func_8g) from its clock pin to its
data pin. The release strobe has 30% of the lane period in the sending
lane, 40% at the top and 30% in the receiving lane.

5.3 Clock and Reset Arrival
---------------------------

The partition's budgets hold only when its registers are clocked at
the same time as the top's registers of the same clock, because both
levels count from a mean register arrival. The arrivals that the
partition expects at its pins are listed below. The internal latency
is the longest clock tree path to a rising-edge register in route-12's
hand-off models of the lane, in func_12g for ``core_clk`` and
``phy_a_clk`` and in func_8g for ``phy_b_clk``.

================ ============================================================ =====================
Pin              Expected arrival                                             Inside, SS / FF
================ ============================================================ =====================
``core_clk``     Earlier than the top's own registers by the internal         178 / 112 ps
                 latency. Of the 595 ps insertion limit, 200 ps is the
                 partition's share, so the pin must be reached within 395 ps
                 at SS
``phy_a_clk``    Within 250 ps of the PHY clock die pin, and the four pins    223 / 136 ps
                 of a port together, so that the output registers of a port
                 lie within 100 ps. Both PHY clocks run in both functional
                 modes
``phy_b_clk``    As ``phy_a_clk``                                             221 / 130 ps
``scan_clk``     On all three clock pins at once in scan_shift                As the clock that it
                                                                              replaces
``core_rst_n``   From one ``core_clk`` register, timed as a ``core_clk``      (synchronous)
                 input (565.8 ps). It is low for at least as long as the
                 block's core reset
``phy_rst_n``    Asynchronous, within 943 ps of the die pin. Low for at       (synchronized inside)
                 least 18 ns with ``core_clk`` running
``rel_start_in`` From lane 0 or 4, in the lane clock, within 70% of the lane  (lane clock)
                 period of the mean lane clock arrival
================ ============================================================ =====================

6. Resets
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

7. Port Budgets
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

8. Pin Placement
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

The exact pin positions are given by the pin-order files and the LEF
(section 2). Route-16's top file lists 255 north and 294 south pins.

9. Power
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

In the rows below the partitions, each partition pin on the south edge
and the die pin below it are joined on one M5 track through a port
buffer. The M5 pairs there are placed from the pins' positions, each at
least 0.144 um clear of every such pin, and the M6 pair stands at least
0.5 um below the partitions' edge, so that no signal wire reaches a
supply shape. No stage edits the grid after routing.

10. SRAM Views
==============

The ten register files (eight ``fakeregfile_128x64`` and two
``fakeregfile_64x64``) come from the ASAP7 kit with a LEF abstract, a
behavioural model and a single Liberty view at the typical corner. The
kit has no layout for them. Timing at every corner therefore uses the
typical view with a 10% derate (0.90 early, 1.10 late), and the 4 mW
per SRAM in the IR analysis is an assumed figure. Every figure that
rests on these views is an estimate, among them the slack of the SRAM
read path, the top's timing views and its IR drop.

11. Not Checked
===============

The following were not checked, and the chip's integration must take
them into account:

- The top is not signed off: sign-off gives SIGNOFF OPEN with the
  die-area goal open (release 1.5, run rel-9), so its views describe a
  block whose outline misses that goal while every other check passes.
- A four-state simulation of the routed netlists from an unknown
  power-up state sees unknown parity bits in the first block that port
  0 sends after its release (68 bits in ``make xstate-netlist``, release
  1.5 record, section 4): the Reed-Solomon remainders have no reset, and
  the gates carry their unknown through the block's restart. ``make
  rs-restart-proof`` proves that at a feed with the restart the next
  remainders do not depend on the present ones, so the parity is known
  in the gates' function; a chip's gate simulation from an all-X start
  should still expect the unknowns.
- There is one SPEF per level, from the kit's single extraction rules
  file, and no SPEF per extraction corner. Every corner's model reads it.
- The hand-off models were compared with their levels in full at SS and
  FF, not at the typical corner (section 2.6). They hold for the ideal
  ramp that the hand-off SDC puts on the clock ports. With a driving
  cell on a clock pin's wiring, the lane's own path from ``phy_b_clk``
  is up to 9 ps shorter than the model gives at SS (section 2.2).
- The top's flow reads each partition's early view beside its view, so
  its hold at the partition's outputs is within 3.9 ps of flat timing
  on the optimistic side (release 1.5 record, section 4). Sign-off reads
  one view of the partition for each corner, with the latest
  clock-to-output, so its hold there is up to 25.4 ps optimistic at SS.
  Flat timing with every lane's netlist and SPEF covers those paths.
- The setup arcs of the reset ports, and of the partition's
  ``ctl_lane_id``, which the SDC bounds by ``set_max_delay``, keep
  ``write_timing_model``'s single value (section 2.3).
- Every figure of the top's models rests on the typical-only SRAM views
  (section 10) and is an estimate.
- The hand-off SDC holds the mean-arrival registers of the layout that
  it was written from, and holds for no other layout.
- The lane's scan_shift model is exact only where ``scan_clk`` reaches
  its three clock pins together. At the top they are 17.4 to 23.2 ps
  apart at SS and 6.4 to 9.9 ps at FF (``make clock-report``, release
  1.2), within the 30 ps that the partition's shift repair allows
  (specification, section 14).
- The LEF, GDS and netlist were copied or written and not read back by
  another tool. No DRC or LVS ran on the hand-off GDS as a view, and no
  model was read into a chip-level flow.
- The six open ``rel_start_out`` outputs have no parasitics.
