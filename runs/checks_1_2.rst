.. ======================================================================
.. checks_1_2.rst           Checks on release 1.2's layouts
.. ======================================================================

===============================
Checks on Release 1.2's Layouts
===============================

The runs below judge release 1.2's layouts (run rel-4) again, with
checks that the release did not have. None of them changes a layout
stage, so rel-4's layouts and sign-off figures stand. They ran on
2026-12-27 in rel-4's folder or in folders of their own.

The commits that added these checks (885d8c4, 8f0e9af and 2f599dd)
give ``make signoff`` three more steps (``lane_bench_netlist``,
``handoff_compare`` and its bad input), and it now writes the early
models as well. ``make signoff`` has not run in full with them, so the
figures of those steps come from the runs below, which ran the same
make targets on rel-4's layouts (lb-2, and ho-3 with hc-4).

1. Sampled DRC: Draws 3 and 4
=============================

Sign-off's deck runs on 80 of the top's 396 windows in each run. Runs
drc-3 and drc-4 ran ``signoff run signoff/frltx.toml --only drc --seed
3`` and ``--seed 4`` at 8 jobs each, one after the other, in rel-4's
folder on rel-4's GDS, each with its own ``--out``, from 09:14 to 10:02
UTC. Both gave ``PASS drc 3 of 3 items passed`` with no violation:

====== ======= ============================================
Run    Time, s Markers in rules that stock blocks break too
====== ======= ============================================
drc-3  1,543   83,773 in 21 rules
drc-4  1,328   85,490 in 20 rules
====== ======= ============================================

The draw favours windows that hold more wires, so the draws overlap.
The report names no window, so each window was located from the shapes
of its file under ``drc/`` by a script outside the project. Two draws
shared 46 to 51 of their windows, and the four draws (rel-4's, drc-2,
drc-3 and drc-4) cover about 135 of the 396 windows: about 100 of the
198 in the north strip and about 35 in the partition row, whose cells
the partition's own sign-off checks on every window. These window
counts are estimates from the shapes and were not read from the tool.

2. Partition Bench
==================

The partition bench (test plan, section 4) drives ``frltx_lane`` at its
own ports and is sign-off's extra bench of the partition from commit
885d8c4. Run lb-1 ran ``signoff run signoff/frltx_lane.toml --only
lock,design,bench,coverage,mutants -j 4`` with that commit's files:

========= ======= ================================================================
Check     Time, s Result
========= ======= ================================================================
lock      0       2 of 2 locked files unchanged
design    33      14 of 14
bench     215     16 of 16, the top-level bench alone, which sign-off's bench check
                  runs
coverage  212     100% of 259 lines and 97 branches
mutants   308     30 of 30 (1 proved equivalent) and 19 of 20 in control logic
========= ======= ================================================================

Release 1.2's partition run caught 18 of 20 control mutants. Of its two
survivors, ``u_control.start_seen_q`` stuck at 0 is now caught by the
partition bench (``frltx_lane_tb.test=collisions,seed=1``), and
``u_fifo.write_at_start_q`` stuck at 0 survives, because the documents
leave free the cycle at which a hold ends. Sign-off notes that the
design's own bench alone gives 90% in control, which is what binds at a
release, since an extra bench does not count there.

Each check of the bench was seen to fail on a copy of the RTL with one
fault written in by hand (test plan, section 4.1). One of them moved
``ctl_overflow``'s clear after a full write at the first edge of a
flush one edge earlier, which the interface document did not decide. It
now gives the outcome (section 7.2) and the bench checks it.

Run lb-2 ran the bench on rel-4's routed partition netlist with the cell
models of the scan flush (``make lane-bench-netlist`` at commit
8f0e9af). The build took 4 min 19 s, and all 10 runs passed in 84.1 s,
with both bad inputs failing on their own checks. Its first attempt
failed ``test=holds`` seed 2:

::

   BENCH FAIL at 1817.843 ns: status: in a lane reset fifo_space 0 and ctl_lane_ready 1, expected 0

``phy_rst_n`` fell 14 ps before the ``core_clk`` edge at 1817.372 ns, and
the netlist's reset synchronizer cleared 20 ps after the fall, so the
status outputs fell one edge later than the interface document then
stated. The document now gives that case (section 6.2), and the bench
allows the later edge in a netlist alone. The partition bench has not
run with the layout's delays.

3. Hand-off Models against Their Levels in Full
===============================================

``make handoff-compare`` times each level in each mode at SS and FF
twice: its hand-off model in a wrapper under the hand-off SDC, and the
level in full with its SPEF (the top flat, with every lane's netlist and
SPEF). It compares the worst setup and hold slack at every boundary pin
and fails where the model is more than 5 ps optimistic. The hand-off
SDC's port budgets count from registers inside the level, so the model
session takes their clock arrivals from the reference session. All runs
below used rel-4's databases and 6 sessions of 1 thread.

Run hc-1 judged run ho-1's models (commit 40c8b10), with one Liberty file
for each mode and corner. It took 5 min 5 s and failed 2,377 checks,
passing 112:

========== ========== ====== ================ ====================== ====================
Level      Mode       Corner Setup optimism   Hold optimism          Setup pessimism
========== ========== ====== ================ ====================== ====================
Lane       func_12g   SS     3.9              25.4 ``fifo_space[3]`` 2.4
Lane       func_12g   FF     2.4              12.4 ``fifo_space[4]`` 2.1
Lane       scan_shift SS     3.0              25.4 ``fifo_space[3]`` 10.7
Top        func_12g   SS     2.4              36.9 ``scan_out[6]``   2.2
Top        scan_shift SS     4.3              52.0 ``phy_data1[33]`` 12.4
Top        scan_shift FF     2.4              28.0 ``phy_data1[31]`` 9.5
========== ========== ====== ================ ====================== ====================

Setup optimism is that of pins outside ``set_max_delay``; those pins
are covered below. Every output was optimistic in hold. A Liberty arc
has one delay for both analyses, and the models' clock-to-output tables
follow the latest path. At ``fifo_space[2]`` of the lane at SS, for
example, the model's hold arrival was 377.5 ps against 352.5 ps in
full.

Each model now has an early twin (``LEVEL_MODE_CORNER_early.lib``) for
the early analysis (``read_liberty -min``), whose clock-to-output tables
are moved, at each clock slew, by the earliest less the latest arrival
without derates (commit 2f599dd). Run ho-2 wrote the 18 early models
from ho-1's models with that commit's scripts, in sessions of 2 threads,
5 or 6 side by side (25 to 63 s each). The top's first early models
still read the lanes' single views, and run hc-2 then left the top 22.8
ps optimistic at ``scan_out[10]`` (SS) and 23.9 ps at ``phy_data1[33]``
in scan_shift, the lanes' own spread. The partition's views for the top
therefore got early twins as well, written in the same session as each
view. Written again from rel-4's partition database at 4 threads, the
three late views have the same arcs and values as rel-4's (within
0.0001 ps), in another order. The top's early models were written again
with them, and run hc-3 judged the result:

========== ========== ====== ================ ====================== ================ ================
Level      Mode       Corner Setup optimism   Hold optimism          Setup pessimism  Hold pessimism
========== ========== ====== ================ ====================== ================ ================
Lane       func_12g   SS     3.9              4.1                    2.4              1.7
Lane       func_12g   FF     2.4              2.5                    2.1              1.8
Lane       func_8g    SS     4.8              5.1 ``phy_data[22]``   3.9              3.3
Lane       func_8g    FF     3.1              3.2                    3.2              3.0
Lane       scan_shift SS     3.0              3.3                    10.7             10.0
Lane       scan_shift FF     1.3              1.4                    4.6              4.3
Top        func_12g   SS     2.4              3.5                    2.2              0.1
Top        func_12g   FF     1.7              1.3                    0.6              0.5
Top        func_8g    SS     2.4              3.6                    2.4              0.1
Top        func_8g    FF     1.7              1.6                    0.8              0.5
Top        scan_shift SS     4.3              3.8                    12.4             2.5
Top        scan_shift FF     2.4              1.7                    9.5              1.4
========== ========== ====== ================ ====================== ================ ================

Hc-3 passed 131 checks and failed 37, all in the lane's func_8g model at
SS: its hold at the 36 ``phy_data`` pins and ``rel_start_out`` is 5.0 to
5.1 ps optimistic. The offset is the same at every pin of that clock.
The worst hold paths to ``phy_data[22]``
read as follows (ps, derated):

======================================= ============= ==============
Part                                    Model session Level in full
======================================= ============= ==============
Driving cell to the ``phy_b_clk`` pin   19.2          22.8
Slew at the pin                         46.8          48.8
Clock pin to ``phy_data[22]``           348.5         339.8
Arrival                                 367.7         362.6
======================================= ============= ==============

The early model's arc reads 8.7 ps above the level's own path, and in
setup the late model reads about 7.5 ps above it as well, which the
3.6 ps shorter driving cell delay of the lumped pin only partly hides
(3.9 ps of pessimism there). A session of the level alone with the
early session's SDC, no derates and an ideal ramp of 46.8 ps at
``phy_b_clk`` gives 366.9 ps to ``phy_data[22]`` on the earliest path,
which is what the early table holds (348.5 / 0.95). With the SDC's
``BUFx4_ASAP7_75t_R`` driving the pin's wiring, the path from the pin is
357.7 ps without derates. The tables are thus measured as intended, and
the difference lies in how the driving cell and the wire into the level
share the delay, which a model with one capacitance at the pin cannot
follow. The item stands in ``signoff/pending``.

The pins under ``set_max_delay`` (``ctl_lane_id``, the reset ports) are
listed and not judged. The SDC bounds them from the port, while the
model's arc is a check against its clock pin, so the model reads 82 to
436 ps more setup slack there (``core_rst_n`` of the top). The bad
inputs of ``make test-handoff-compare`` failed on their own lines: a
setup arc shifted 20 ps, a model without ``ctl_flush``, the late model
read as the early one, and a missing session.

Run ho-3 then built the views as ``make signoff`` does, in a clean
checkout of commit 2da976e (whose scripts are 2f599dd's) with rel-4's
layouts copied into its ``build/``: ``make abstract-lane`` (the three
partition views and their early twins, 21 min at 4 threads, one corner
after another) and ``make handoff`` (72 min 23 s, 6 sessions of 2
threads, beside a CI run for its first 8 min). Its models have the same
arcs and values as ho-1's and its early models as ho-2's (within 0.0001
ps), and its SDC files equal ho-1's. Run hc-4, ``make handoff-compare``
on them (4 min 17 s), gave hc-3's figures line for line, 131 checks
passed and 37 failed, and ``make test-handoff-compare`` passed (37 s).
``make test-handoff`` passed as well (12 min 30 s), its new bad input,
an early model with no model beside it, failing on ``no late model``.

Not run: the typical corner, and the top's own flow and sign-off with
the lanes' early views. The top's sign-off
reads one view of the partition for each corner, so its hold at the
partition's outputs is up to 25.4 ps optimistic at SS (hc-1, lane).
Flat timing with every lane's netlist and SPEF covers those paths, and
it passed in rel-4 (hold at least +3.7 ps).

Runs hc-5 and hc-6 followed on the same layouts with the hand-off SDC
changed (commit 74307e6).

Run hc-5 judged the fix. The hand-off SDC now keeps
``BUFx4_ASAP7_75t_R`` on the data inputs only (``[all_inputs
-no_clocks]``) and gives every clock port an ideal ramp of 40 ps
(``set_input_transition``), which is how the models' clock tables are
measured. The model sessions leave the ramp out, so each model is still
written at zero clock slew and the tables add the slew of each row. The
changed SDC step wrote the six hand-off SDC files again on rel-4's
layouts, into a copy of ho-3's views (61 s, 4 sessions of 1 thread).
They differ from ho-3's only in ``-no_clocks`` and the new ramp, and
their registers at the mean clock arrival are the same. The lane's
func_8g model at SS and its early twin, written again from the new SDC
(4 min 35 s at 2 threads), have the same arcs and values as ho-3's, with
two scalar arcs of ``phy_rst_n`` in another order. Hc-5 therefore read
ho-3's models. ``make handoff-compare`` took 4 min 55 s with 4 sessions
of 1 thread and passed every check. The count is 12 above hc-4's,
because each case now also checks the clock slews::

  PASS  frltx_lane func_8g slow hold optimism: 0.8 ps at fifo_wr_data[24], within 5 ps
  PASS  frltx_lane func_8g slow clock slews: 3 clock pins within 0.5 ps of the reference
  144 checks passed, 0 failed
  HANDOFF COMPARE PASS

At ``phy_data[22]`` in func_8g at SS, the model now gives 237.7 ps of
hold slack against 237.6 ps in full (hc-4: 257.7 against 252.6 ps). The
worst optimism of each level and mode at SS, in ps:

========== ========== ============== ============== ============== ==============
Level      Mode       Setup, hc-4    Setup, hc-5    Hold, hc-4     Hold, hc-5
========== ========== ============== ============== ============== ==============
Lane       func_12g   3.9            0.0            4.1            0.8
Lane       func_8g    4.8            0.0            5.1            0.8
Lane       scan_shift 3.0            0.0            3.3            0.8
Top        func_12g   2.4            2.0            3.5            3.6
Top        func_8g    2.4            2.0            3.6            3.7
Top        scan_shift 4.3            3.9            3.8            3.6
========== ========== ============== ============== ============== ==============

At FF, hc-5 gives at most 0.5 ps at the lane and 2.0 ps at the top. The
largest pessimism is now 12.7 ps (setup at the top's ``phy_data1[2]``
in scan_shift at SS, hc-4 12.4 ps), and 0.5 ps at the lane (hc-4 10.7
ps in scan_shift). The check now also fails where a clock pin's slew
differs by more than 0.5 ps between the two sessions. Every clock pin
in hc-5 differs by 0.0 ps.

Run hc-6 gave both hand-off checks their bad inputs. Its first try of
``make test-handoff-compare`` stopped at the shifted setup arc. That arc
still failed, but at 19.9 ps, because the unchanged model now reads
0.1 ps pessimistic at ``fifo_wr_en`` and the expected line began at
20 ps. The line now takes 10 to 29.9 ps. Run again, it passed in 56 s.
Every bad input failed on its own line, including the new one, the
hand-off SDC with the driving cell on the clock ports again. That case
gave hc-4's func_12g figures at SS line for line (hold optimism 4.1 ps)
and failed on the clock slews, for example::

  FAIL  frltx_lane func_12g slow clock slew at phy_a_clk: 52.4 / 43.0 ps (rise / fall) in the model session, 56.9 / 47.6 ps in the reference

``make test-handoff`` passed in 8 min 56 s at 2 threads on rel-4's lane
database, with its new case, a driving cell on a clock port in the SDC
step, failing on ``off the clock ports``. Not run: a full ``make
handoff`` with the change (only the SDC step and one lane model were
written again), the typical corner, and the top's own models written
again.
