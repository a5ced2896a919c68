.. ======================================================================
.. release_1_1.rst          Release 1.1 and its first clean run
.. ======================================================================

===========
Release 1.1
===========

1. Run rel-3: Full Sign-off from a Clean Checkout
=================================================

Release 1.1 is commit 52d4d34. It holds the shift tap of trial sh-1
(the PHY clock muxes' shift input from the partition trunk), the DF-21
fix in the partition's RTL, the four-state run of the netlists, the
partition's second shift repair pass of section 3, the clock report's
shift pin check, and the bench changes that answer two mutants of the
partition's run (section 5). Run rel-3 cloned commit fe510b4 into a
folder of its own under the project folder, with no ``build/`` folder,
and ran ``make signoff THREADS=8`` there from 23:18:04 UTC on
2026-12-26 to 02:44:30 UTC on 2026-12-27. At 23:37:47, while the
partition's layout ran, the clone was moved forward to 52d4d34, which
changes only the flat timing scripts (``scripts/sta/``), their make
file (``mk/sta.mk``) and the specification. No layout stage reads
those files, and the flat sessions, the first step to read them, began
at 01:52:57. Sign-off's ``lock`` check ran at both levels and passed
(2 of 2 locked files unchanged).

The summary of the run, each step with its verdict and time:

=========================== ====== ======== ==================================================
Step                        Result Time, s  Notes
=========================== ====== ======== ==================================================
lane_layout                 pass   2,935    ``make gds-lane abstract-lane``
lane_scan_flush             pass   181      2 chains, 2,411 scan flops
scan_flush_bad_input        pass   182      swapped and open links fail
lane_signoff                pass   1,164    SIGNOFF PASS, 27 passed
top_layout                  pass   6,347    ``make gds-top``
top_utilization             fail   7        37.9% against 56%
lane_utilization            pass   1        71.6%, SLVT 27.2%
utilization_bad_input       pass   3        an all-SLVT lane fails
flat_timing                 pass   498      FLAT PASS, shift hold +3.7 ps (SS), +6.6 ps (FF)
lane_skew                   pass   1        at most 30.6 ps (sessions of flat_timing)
clock_report                fail   2        lane 4 shift clock pins 31.8 ps at SS
timing_bad_inputs           pass   652      every case fails on its own line
top_scan_flush              pass   1,873    20 chains
reset_xstate                pass   8        RTL, 3,227 core edges
top_signoff                 pass   2,055    SIGNOFF OPEN, 28 passed, die-area goal open
xstate_netlist              pass   318      routed netlists, 3,227 core edges
handoff                     pass   276      both levels' views
handoff_bad_input           pass   77       every writer fails on its bad input
rate_switch_timed           fail   2,471    shortest pulse 1.4849 ns at SS
xstate_netlist_bad_input    pass   297      fails at 61.87 ns
rate_switch_timed_bad_input pass   633      both checks fail on the faulted lanes
=========================== ====== ======== ==================================================

The target ended with ``18 passed, 3 failed, of 21 steps`` and exit
status 2. A step passes when its command exits 0, so the top's sign-off
step, whose verdict SIGNOFF OPEN exits 0, passes as a step. The three
failed steps are listed open items. The run took 3 h 26 min 26 s, of
which the partition's layout took 49 min and the top's 106 min, the
latter beside the partition's sign-off and scan flush; the checks after
it took 52 min in four chains.

2. Sign-off
===========

``signoff run signoff/frltx_lane.toml -j 4 --record``:
**SIGNOFF PASS frltx_lane: 27 passed**; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record. Setup +57.1 ps (from
``core_rst_n`` to ``u_fifo/space[2]`` at SS), hold +3.2 ps (removal,
from ``phy_rst_n`` to the clock switch's reset synchronizer in
scan_shift at FF; data hold +7.6 ps, ``fifo_wr_data[60]`` in the
functional modes at FF), IR drop 0.23% (1.64 mV) on VDD and 0.32%
(2.27 mV) on VSS, power 1.680 mW at TT on the workload, die 2,658.5 um2
against the goal of 2,710 um2, cell area 1,772.9 um2, 9,190 synthesized
cells. Gate-level simulation passed 22 of 22 runs, and mutants 2 of 2
items, with two survivors (section 5).

``signoff run signoff/frltx.toml -j 6 --record``, started when the
partition's run had ended: **SIGNOFF OPEN frltx (not signed off): 28
passed; open: goals**; not applicable: frozen, antenna, rebuilt,
faults, record. The one open item is the die-area goal (38,029 um2
against 32,200). Setup +27.0 ps (``scan_in[6]`` to partition 3's
``scan_in[0]`` in func_12g at SS), hold +3.7 ps at SS (from
``g_port[0].u_video_buffer/g_bank[1]``'s SRAM read data, an estimate,
since the SRAM view is typical only) and +6.6 ps at FF, port registers
within 29.4 ps of their mean, clock-pin slew at most 18.0 ps, IR drop
1.07% (7.46 mV) on VDD and 1.00% (7.03 mV) on VSS, power 124.66 mW at
TT on the workload, of which 111.83 mW in the SRAMs, cell area
3,433.5 um2, 25,475 placed cells. Bench 19 of 19, coverage 100% of
lines and branches, mutants 29 of 30 and 17 of 20 (the four survivors
of rel-1), gate-level simulation 22 of 22. The deck ran on 80 of the
die's 396 windows. The IR and power figures rest on the SRAMs'
typical-only model plus the locked 4 mW, so they are estimates. Both
runs wrote ``runs/signoff.csv``, which is committed from this run.

3. Partition Shift Repair between Clock Pins
============================================

Rel-2, the first clean run after release 1.0 (section 4), missed flat
shift hold by 3.7 ps at FF on 18 endpoints, every one from FIFO entry
26 to the framer's word register:

.. code-block:: text

   -3.7  u_lane4/u_fifo/g_entry[26].entry_q[44]$_DFF_P_/QN -> u_lane4/u_framer/word_q[44]$_SDFFCE_PP0P_/D
   -3.2  u_lane5/u_fifo/g_entry[26].entry_q[44]$_DFF_P_/QN -> u_lane5/u_framer/word_q[44]$_SDFFCE_PP0P_/D
   -2.2  u_lane4/u_fifo/g_entry[26].entry_q[59]$_DFF_P_/QN -> u_lane4/u_framer/word_q[59]$_SDFFCE_PP0P_/D

The entries are clocked from the partition's core_clk pin through
clock gates, and the framer from its PHY clock pins. In the partition's
shift repair, scan_mode holds each gate's test enable at 1, OpenSTA
then passes no rising edge through the gate, and these paths were never
repaired. Alone, the partition met them by 10.8 ps at FF, and the top
delivers the PHY pins late enough to take that.

Commit fe510b4 gives the partition's shift repair a second pass. The
gates' test enable is held at 0, core_clk and the two PHY pins get
clocks of their own, and paths between the two take 40 ps of hold
uncertainty, the SDC's 10 ps plus the 30 ps pin budget of the
specification (section 14), while paths within one pin's tree keep
10 ps. Sign-off's constraints are unchanged. On rel-2's global-route
database the first pass inserted 792 delay cells and filled the core to
the stage's 70% ceiling, so the second pass has a ceiling of its own,
74%; it inserted 178 cells (+0.7% area) and left hold at +0.2 ps. In
rel-3 the pass again inserted 178, the partition's routed utilization
rose from 71.1% to 71.6%, and its sign-off hold stayed at +3.2 ps.
Read with the pass's constraints on rel-3's final partition, 6
synchronizer first stages fall up to 10.1 ps short of the 40 ps at FF
(``u_fifo/u_sync_write_hold_echo``), that is, they keep at least 30 ps
over the SDC's own requirement.

Flat timing with every partition's SPEF (``make flat-timing``):

=========== ====== ============= ============= ============= =============
Mode        Corner Rel-2         Rel-2         Rel-3         Rel-3
                   setup ps      hold ps       setup ps      hold ps
=========== ====== ============= ============= ============= =============
func_12g    SS     +37.5         +4.2*         +36.5         +3.7*
func_12g    FF     +218.7        +8.0          +217.7        +6.6
func_8g     SS     +37.5         +4.2*         +36.5         +3.7*
func_8g     FF     +218.7        +8.0          +217.7        +6.6
scan_shift  SS     +2,216.8      +0.7          +2,252.8      +3.7*
scan_shift  FF     +3,330.8      -3.7 (18)     +3,364.2      +6.6
=========== ====== ============= ============= ============= =============

A figure marked * starts at an SRAM, whose view is typical only, so it
is an estimate. ``make flat-timing`` gave ``FLAT PASS`` on rel-3; the
worst hold path of every mode now lies in the top (an SRAM read
register at SS, port 1's auxiliary buffer at FF). The worst shift hold
inside a partition among each session's ten worst paths is u_lane1's
write-hold echo synchronizer, +7.9 ps at FF; the FIFO entries no longer
appear there.

The clock report measures the budget since commit 52d4d34: scan_clk at
the cells that each partition's three clock pins drive, without
derates, as the larger spread over the three pins of the early or of
the late arrivals. On rel-3:

====== ======================= =======================
Corner Spread over lanes 0-7   Latest and earliest pin
====== ======================= =======================
SS     26.0 to 31.8 ps         ``phy_b_clk`` late, ``core_clk`` early
FF     12.9 to 16.6 ps         ``phy_b_clk`` late, ``core_clk`` early
====== ======================= =======================

Lane 4 at SS is 1.8 ps over the budget, so ``make clock-report`` fails
there, a listed open item. Below the partition trunk's tap the PHY
muxes and their three BUFx12f stages take about 30 ps more than the
trunk at SS. The bad input of the check, u_lane3's PHY pins behind 24
buffers, fails on that lane's line (581.9 ps).

4. Run rel-2: the First Clean Run after Release 1.0
===================================================

Run rel-2 ran ``make signoff THREADS=8`` at commit c973f08, with the
shift tap and the DF-21 fix, in a clean clone under the project folder,
from 20:56:22 to 23:45:24 UTC on 2026-12-26 (2 h 49 min). Sign-off's
``lock`` check ran and passed at both levels. Eighteen of its 21 steps
passed:

==================== ======================================================
Step                 Result
==================== ======================================================
Partition sign-off   SIGNOFF PASS, 27 passed; setup +56.7 ps, hold +3.3 ps
Top sign-off         SIGNOFF OPEN, 28 passed, the die-area goal open;
                     setup +27.8 ps, hold +4.2 ps, cell area 3,433.8 um2
Flat timing          fail: shift hold -3.7 ps at FF (18 endpoints)
Clock report         pass: core_clk skew 81.4 ps at SS and 48.1 ps at FF,
                     insertion 496.9 and 298.6 ps, port registers within
                     23.2 and 17.1 ps
Lane skew            pass: at most 30.6 ps at SS and 17.0 ps at FF
Top utilization      fail: 37.9% against 56%
Timed rate switch    fail: shortest pulse 1.4847 ns at SS in the top run
Other steps          pass: scan flush, four-state runs of the RTL and the
                     netlists, hand-off views and every bad input
==================== ======================================================

Its flat timing miss led to section 3. Rel-2 is not a release.

5. Mutants of the Partition's Run
=================================

Release 1.0's partition run left three mutants alive. Each was made by
hand, in every lane, and simulated with the bench:

- ``u_training.prbs_q`` with the lane reset term stuck at 0 keeps the
  PRBS-15 pattern running through a lane reset. The training run now
  resets port 0's lanes in the middle of the pattern and expects it to
  start again from the seed (specification, section 6.8); it fails on
  the mutant at 10,353 ns and adds about 0.01 s. Rel-3 catches it.
- ``u_control.start_seen_q`` stuck at 0 holds ``rel_start_out`` high
  for the whole request instead of one lane clock. No top output shows
  it, because port control drops the request before any lane can leave
  its hold: every top output matched a copy of the unmutated design
  edge for edge in all 19 runs. The reset probe of ``tb/run_bench.sh``
  now checks the strobe's length and fails on the mutant in every run
  that starts a port, but it reaches inside the design, so sign-off's
  bench cannot use it, and the mutant survives sign-off's check.
- ``u_fifo.write_at_start_q`` stuck at 0 ends the write side's hold one
  core cycle later when a hold request ends before the hold handshake.
  The one case found (``lane_reset_sweep`` seed 1, reset at T+25)
  stretches to 13 cycles across a lane clock handover, and every top
  output stays the same. The specification bounds neither, so no test
  can fail it without copying the RTL's cycle count. It survives.

Rel-3's partition run caught 30 of 30 in the general draw (one proved
equivalent) and 18 of 20 in control logic.
