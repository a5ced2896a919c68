.. ======================================================================
.. release.rst              Release 1.0 and the runs after it
.. ======================================================================

===========
Release 1.0
===========

1. Run rel-1: Full Sign-off from a Clean Checkout
=================================================

Release 1.0 is commit 11bc444. Run rel-1 cloned it into a folder of its
own, with no ``build/`` folder, and ran ``make signoff THREADS=8`` there
on 2026-12-26 from 16:45:59 to 19:48:33 UTC. The target builds both levels
to GDS, runs ``signoff run`` at each level with ``--record`` (the
partition's before the top's), and then the project's checks with
their bad inputs, as four chains side by side once the top is routed.
The clone stood outside the project folder, so sign-off's ``lock``
check found no locked files to compare there and gave N/A at both
levels; ``signoff lock`` in the project folder, at the same commit,
gave ``LOCK PASS`` (0 of 2 locked files missing or changed). With
``--record`` the ``record`` check writes the figures instead of
comparing them, and gives N/A.

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==============================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==============================================
lane_layout                 pass   3,485    ``make gds-lane abstract-lane``
lane_scan_flush             pass   125      2 chains, 2,411 scan flops
scan_flush_bad_input        pass   145      swapped and open links fail
lane_signoff                pass   886      SIGNOFF PASS, 26 passed
top_layout                  pass   4,847    ``make gds-top``
top_utilization             fail   4        37.8% against 56%
lane_utilization            pass   1        70.9%, SLVT 27.9%
utilization_bad_input       pass   3        an all-SLVT lane fails
flat_timing                 fail   520      shift hold -32.8 ps at SS, -31.7 ps at FF
lane_skew                   pass   0        at most 28.5 ps (sessions of flat_timing)
clock_report                pass   4        skew 58.0 ps at SS
timing_bad_inputs           pass   581      every case fails on its own line
top_scan_flush              pass   1,854    20 chains
reset_xstate                pass   9        RTL, 3,227 core edges
top_signoff                 pass   2,004    SIGNOFF OPEN, 27 passed, die-area goal open
rate_switch_timed           fail   2,130    shortest pulse 1.4855 ns at SS
handoff                     pass   246      both levels' views
handoff_bad_input           pass   70       every writer fails on its bad input
rate_switch_timed_bad_input pass   492      both checks fail on the faulted lanes
=========================== ====== ======== ==============================================

The target ended with ``16 passed, 3 failed, of 19 steps`` and exit
status 2. A step passes when its command exits 0, so the top's sign-off
step, whose verdict SIGNOFF OPEN exits 0, passes as a step. The three
failed steps are the listed open items (section 4). The run took
3 h 2 min 34 s, of which the partition's layout took 58 min, the top's
81 min, and the checks after it 44 min in four chains.

2. Reproduction
===============

Every database of both levels came out byte for byte as the earlier
runs built in the project folder (compared by checksum): the
partition's ``5_5_route_detail.odb``, ``6_final.odb``, ``6_final.v``,
``6_final.def``, its LEF and its slow view are route-12's, and the
top's databases from ``2_floorplan.odb`` to ``6_final.odb``, with
``6_final.v`` and ``6_final.def``, are route-18's. The SPEF files
differ only in the date of their header, the synthesized netlists only
in the source paths of their attributes, and the GDS files in their
time stamps. Every figure of route-18 and route-12 below is therefore
also rel-1's, and the tables give rel-1's own readings.

3. Sign-off
===========

``signoff run signoff/frltx_lane.toml -j 4 --record``:
**SIGNOFF PASS frltx_lane: 26 passed**; not applicable: lock, frozen,
macros, antenna, rebuilt, levels, faults, record. Setup +61.0 ps (from
``core_rst_n`` to ``u_fifo/space[2]`` at SS), hold +6.9 ps (from
``ctl_lane_id[0]`` to ``u_training/prbs_q[11]`` in scan_shift at FF;
in the functional modes +9.1 ps, ``fifo_wr_data[66]`` at FF), IR drop 0.30% (2.12 mV) on
VDD and 0.24% (1.70 mV) on VSS, power 1.671 mW at TT on the workload,
die 2,658.5 um2 against the goal of 2,710 um2, 9,189 synthesized cells.
Gate-level simulation passed 22 of 22 runs, mutants 2 of 2 items
(three survivors are named in the run's notes), and the deck found no
marker outside the 12 rules that stock blocks break too
(``runs/signoff_frltx_lane.txt``).

``signoff run signoff/frltx.toml -j 6 --record``, started when the
partition's run had ended: **SIGNOFF OPEN frltx (not signed off): 27
passed; open: goals**; not applicable: lock, frozen, antenna, rebuilt,
faults, record. The one open item is the die-area goal (38,029 um2
against 32,200). Setup +14.3 ps (``scan_in[0]`` to partition 0's
``scan_in[0]`` in func_12g at SS), hold +7.0 ps (func_12g at FF, in
port 1's packer), port registers within 21.1 ps of their mean at SS,
clock-pin slew at most 18.3 ps at TT, IR drop 1.07% (7.46 mV) on VDD
and 0.99% (6.94 mV) on VSS, power 124.56 mW at TT on the workload, of
which 111.75 mW in the SRAMs, cell area 3,423.3 um2, 25,326 placed
cells. The deck ran on 80 of the die's 396 windows. The IR and power
figures rest on the SRAMs' typical-only model plus the locked 4 mW, so
they are estimates. Both runs wrote ``runs/signoff.csv``, which came
out equal to route-18's and route-12's recorded figures.

4. The Project's Checks
=======================

========================= ===================================================== ======
Check                     Result in rel-1                                       Status
========================= ===================================================== ======
``make flat-timing``      functional setup +8.8 ps at SS, hold +7.0 ps at FF;   fail
                          shift hold -32.8 ps at SS (576 endpoints) and
                          -31.7 ps at FF (634) inside the partitions (DF-20)
``make lane-skew``        at most 28.5 ps at SS and 14.7 ps at FF, every port   pass
                          and functional mode
``make clock-report``     core_clk insertion 472.5 ps at SS and 284.6 ps at     pass
                          FF, skew 58.0 and 40.9 ps, port registers within
                          22.3 and 16.0 ps of their mean
``make utilization-lane`` 70.9% of the core, SLVT 27.9% of 11,015 cells         pass
``make utilization-top``  37.8% of the die outside the partitions, against 56%  fail
``make scan-sim-lane``    2 chains, 2,411 scan flops, flush                     pass
``make scan-sim-top``     20 chains flush, with the partition netlist in each   pass
                          of the eight copies
``run_xstate.sh``         3,227 core edges with no X at the outputs, on the     pass
                          RTL
``make rate-switch-``     shortest pulse 1.4855 ns (SS) and 1.4947 ns (FF) in   fail
``timed``                 the top runs, 1.4955 and 1.4993 ns in the partition
                          runs; 7 restarts per lane, each on one edge
``make handoff``          every view of both levels written                     pass
Bad inputs                utilization, flat timing, lane skew, clock report,    pass
                          scan flush, timed rate switch and hand-off writers
                          each fail on their faulted input
========================= ===================================================== ======

The clock report and lane skew figures differ from route-18's record by
at most 0.1 ps (lane skew at FF 14.7 against 14.8 ps): route-18's ran
before the last stripe cut of its ECO stage, rel-1's on the final
database.

5. Hand-off Views
=================

``make handoff`` wrote every view of both levels (GDS, LEF, netlist,
SPEF, three SDC, nine Liberty models and the pin-order file a level)
in 4 min 6 s, and ``make test-handoff`` passed. The arcs of each model
and the conditions it was written under are in the integration notes,
sections 2.1 and 2.5.

6. Timed Rate Switch: the Extra Restart
=======================================

Up to route-18 the timed rate switch counted a second restart of port
0 in its last step, after the lane reset, in all four runs (top and
partition, SS and FF), and its cause had not been traced. It was the
bench. The reset task waited with ``@(rate_sel[4 * port])``, and
Icarus 13.0 does not wake on a bit picked by an automatic argument:
small tests showed both forked copies waking on port 1's change (bit 4)
and neither on port 0's. Port 0's reset therefore fell 13.5 ns after
port 1's change, at 4570.3 ns in zero delay, about 29 ns after port 0's
first block character had reached the pins (4541.6 ns) with the port in
Run, and the port rightly restarted a second time (specification,
section 8). The four lanes of port 0 restarted on one edge both times.

In zero delay, with the task fixed, port 0's reset was swept from 0 to
150 ns after its change in 1.5 ns steps (101 runs): every reset up to
the first block character at the pins gave one restart, and every later
one two, each on one edge for the four lanes. The task now watches the
whole vector and compares the port's bit; port 0's reset moved to
21.0 ns, just after its new leg starts (17.96 ns after the change in
zero delay), and the run fails if a reset meets another state of the
legs than the one intended. In zero delay port 0's reset fell at
4492.9 ns with the new leg on, port 1's at 4574.8 ns with both legs
off, and the run passed (shortest pulse 1.5000 ns). The fix is in
commit a646e90, so rel-1 ran it.

In rel-1, with the fixed bench, every lane of both ports restarted 7
times in each of the four runs, each time on one edge for the four
lanes of a port. Port 0's reset fell with its new leg started
(``enables a 0000 b 1111``) and port 1's with both legs off, in every
run. The runs still fail, only on the short pulses:

========= ====== ==================== ============ ==================
Level     Corner Shortest pulse at    Restarts per Failures (all
                 ``u_or/Y``, ns       lane         pulses)
========= ====== ==================== ============ ==================
top       SS     1.4855               7            16,548
top       FF     1.4947               7            16,608
partition SS     1.4955               7            16,536
partition FF     1.4993               7            16,536
========= ====== ==================== ============ ==================

The pulse miss is the duty-cycle distortion of the cells between each
PHY clock pin and the switch output, with the PHY clocks driven at
exactly 50% duty (design review DR-8).

7. Trial sh-1: the PHY Muxes' Shift Input from the Partition Trunk
==================================================================

Flat timing of route-18 (and of rel-1) misses shift hold inside the
partitions: -32.8 ps at SS on 576 endpoints and -31.7 ps at FF on 634,
from the lane FIFO entries to the framer's word register, and at FF
also 58 synchronizer first stages (worst -9.9 ps, ``train_select[1]``).
Every miss is launched from a core_clk register and captured by a lane
clock register. The worst path at SS:

::

    u_lane0/u_fifo/g_entry[26].entry_q[52] -> u_lane0/u_framer/word_q[52]/D
    launch:  scan_clk ... wire1064 (51.8) -> u_core_clock_mux -> lane_feed_0..2
             -> lane_trunk_2_0 -> ..._w1 -> lane_trunk_1_0 -> lane_trunk_0_0
             -> lane_drive_0 (294.8) -> partition: ICG -> entry_q/CLK 456.0
    capture: scan_clk ... wire1064 -> wire1063 -> wire2711 -> 4 x shift_delay
             -> u_phy_a_clock_mux0 -> phy_a_clk0_tree (378.6) -> partition:
             u_gate_a, u_or -> word_q/CLK 621.2
    clock reconvergence pessimism -9.3, hold 5.2, uncertainty 10.0
    slack -32.8

The two clock paths part at ``wire1064``, 52 ps from the pin. From
there each runs about 300 ps on its own, and the 5% derates (0.95
early, 1.05 late) count against each, with only the common 52 ps
credited back. In a session of the top alone with the final SPEF
(``scan_shift``, as sign-off reads it), the PHY pins' late arrival
stood 78.2 to 85.1 ps after the core_clk pins' early one at SS and
50.9 to 56.0 ps at FF. The partition's own shift repair takes its
three clock pins as one clock and repairs to a 30 ps margin, and its
FIFO entries, whose clock gates hold their test enable at 1 in shift,
were never repaired at all (design review DF-20). The shift balance of
the tree stage had put the PHY pins within 1.5 ps of core_clk on
placement parasitics; at global route they stood about 35 ps later,
after the repair of the long scan_clk net to the muxes had added
``wire2711``.

Trial sh-1 feeds each port's PHY clock muxes' shift input (``B1`` of
``u_phy_a_clock_mux0/u_mux`` and the three others) from the partition
trunk instead of from the scan_clk pin: from the net into
``lane_trunk_1_0`` (port 0) or ``lane_trunk_1_1`` (port 1), the trunk
buffer over the port's four partitions, beside which the muxes already
stand. Below that point the PHY tree has the trunk's shape, so a
partition's three clock pins share the clock path down to it, about
223 ps at SS. The buffers that then drove nothing on the old scan_clk
input (``wire1063``) go. In shift the core clock mux passes scan_clk,
so the PHY muxes see the same clock as before; in the functional modes
sign-off's case analysis on ``scan_mode`` blocks the input, and the
flow, which frees ``scan_mode``, disables the ``B1`` arcs of the four
muxes (``shift_tap_cells`` in ``flow/frltx/settings.tcl``), except
while the tree stage measures the shift balance. Neither the RTL nor
the logic function changes: with ``scan_mode`` high each mux passes its
``B1``, which is then scan_clk through the core clock mux.

Sh-1 ran in a clone at 4 threads from route-18's placed database
(``4_2_detail.odb``) to GDS, with route-12's partition. Its first
attempt, without the disabled arcs, read setup at -2,413.3 ps at
global route: the flow's timing, with ``scan_mode`` free, carried
core_clk through the muxes into the PHY trees.

========================== ================= =================
Stage                      Route-18          Sh-1
========================== ================= =================
Tree stage, shift balance  4 buffers a mux   none (PHY 3.9 to
                                             5.2 ps later)
Trunk rounds               12                13
Global route, before       +54.3 / -2.5      +69.6 / -5.9
repair, setup / hold ps
scan_shift repair          1,205 hold        1,146 hold
                           buffers           buffers
func_12g repair, setup ps  +7.4              +20.2
Detailed route             18 markers        18 markers
ECO stage                  16 stripe pieces  16 stripe pieces
                           out, 0 markers    out, 0 markers
========================== ================= =================

Flat timing with every partition's SPEF (``make flat-timing`` in the
clone):

=========== ====== ============= ============= ============= =============
Mode        Corner Route-18      Route-18      Sh-1          Sh-1
                   setup ps      hold ps       setup ps      hold ps
=========== ====== ============= ============= ============= =============
func_12g    SS     +8.8          +10.4*        +34.9         +15.0*
func_12g    FF     +209.8        +7.0          +222.4        +5.7
func_8g     SS     +8.8          +10.4*        +34.9         +15.0*
func_8g     FF     +209.8        +7.0          +222.4        +5.7
scan_shift  SS     +2,358.7      -32.8 (576)   +2,335.7      +4.0
scan_shift  FF     +3,445.1      -31.7 (634)   +3,406.0      +2.0
=========== ====== ============= ============= ============= =============

A figure marked * starts at an SRAM, whose view is typical only, so it
is an estimate. ``make flat-timing`` gave ``FLAT PASS`` (24 checks) on
sh-1. Its worst shift hold paths are still the FIFO entries'
(``u_lane7/u_fifo/g_entry[26].entry_q[52]`` to the framer, +4.0 ps at
SS; ``u_lane4`` bit 39, +2.0 ps at FF): the entries stay unrepaired
inside the partition, and the margin is thin. In the top-alone session
the PHY pins' late arrival now stands 70.3 to 77.4 ps after core_clk's
early one at SS and 31.5 to 38.4 ps at FF, but the common path, and
with it the credit, has grown from 52 ps to about 223 ps.

``make clock-report`` on sh-1 passes: core_clk skew 82.8 ps at SS and
49.6 ps at FF (route-18: 58.0 and 40.9), insertion 499.1 and 300.5 ps,
port registers within 22.6 and 17.0 ps of their mean. The 13th trunk
round put one more buffer ahead of the register tree (the mux inputs
add about 2 ps to the partition trunk at the tree stage), and the top's
latest registers came 28 ps after the partitions'. ``make lane-skew``
passes, at most 28.9 ps at SS.

``signoff run signoff/frltx.toml -j 4`` on sh-1 (in the clone, with
the partition's run on route-12's GDS): **SIGNOFF OPEN frltx (not
signed off): 28 passed; open: goals**; the equivalence, LVS, clocks,
crossings, gate-level and slack checks all pass with the muxes fed from
the trunk. Setup +27.0 ps and hold +5.7 ps over every mode and corner
(route-18: +14.3 and +7.0 ps), port registers within 19.7 ps of their
mean, clock-pin slew at most 18.4 ps, IR drop 1.07% on VDD and 1.00%
on VSS (estimates), power 124.58 mW, cell area 3,431 um2. The flow
files of commit 3c13926 differ from the trial's only in comments.

Sh-1 is not part of release 1.0. Its flow change is commit 3c13926,
after the release, and the next release rebuilds both levels with it. The thin
shift margin of the FIFO entries is the next thing to widen, in the
partition's own shift repair, which does not time them today.

8. Four-State Reset Run of the Netlists
=======================================

Rel-1 ran the four-state reset bench on the RTL only. After the release,
``tb/probe/run_xstate_netlist.sh`` ran the same bench on rel-1's routed
netlists (the top's ``6_final.v`` with the partition's in its eight
copies), with the kit's cell models as the scan flush builds them, in
zero delay: ``XSTATE PASS: 3227 core edges checked``, in 217 s. A trace
module compiled beside the bench in a copy of the run showed that the
check is not empty: ``reg_ack`` and
``reg_rdata`` are X at 0.47 ns and all 288 ``phy_data`` bits at 5 ns,
and every output is known by 35 ns. Its bad input, the partition
netlist with ``u_output/phy_data[0]`` fed from its own QN, failed at
61.87 ns on port 0's ``phy_data``, and a run with no resets at all
failed with 23,204 unknown outputs. The scripts are in the commit after
the DF-21 fix, and ``make signoff`` runs both from then on.

