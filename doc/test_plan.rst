.. ======================================================================
.. test_plan.rst            Bench runs that cover the requirements
.. ======================================================================

======================================
FRL Transmit Adapter (frltx) Test Plan
======================================

1. Testbench
============

The self-checking top-level testbench drives the ports of ``frltx`` and
checks what it sees against the specification and the interface
document. A run is named by its plusargs (``test=NAME``, ``seed=N``), and
a run without a seed uses seed 1. ``tb/run_bench.sh`` builds the bench
with Verilator and runs every run named here. Sign-off's bench check runs
the first eleven runs of ``tb/run_bench.sh`` at the ports alone.
``tb/run_bench.sh`` also binds two agents into every lane: the lane skew
agent and the reset probe. They reach inside the design, so the runs that
need them stay out of sign-off's bench.

Some checks hold in every run. The tunnel sources and the register master
fail a run when ``tunN_ready`` or ``reg_ack`` is high at an edge from K+3
to M+3 of a core reset (interface document, section 6.1). The reset probe
checks each partition's ``fifo_space``, ``ctl_lane_ready``,
``ctl_overflow`` and ``ctl_underrun`` while the partition sees a reset
(interface document, sections 6.1 and 6.2). After a core reset it checks that
``ctl_lane_ready`` stays 0 until the partition samples ``ctl_flush`` low;
on release 1.0's RTL this check failed in all 11 runs of the reset test
matrix (the first failure: lane 4 ready at 42.656 ns), and it passes on
the RTL with the fix of design review DF-21. It also checks that each lane
sends 36'h0 from the seventh lane clock edge after edge K+3, and from the
first lane clock edge after ``phy_rstN_n`` falls, until its port starts
again, and that each lane's ``rel_start_out`` is high for one lane clock
(specification, section 6.3). The RTL's assertions on the lane FIFO pointers are on in every
run.

2. Resets
=========

The reset requirements and the runs that cover them are listed below.

=== ============================================ ================================ ============================================
No. Requirement                                  Runs                             Checked
=== ============================================ ================================ ============================================
1   Each reset alone (``core_rst_n``,            ``test=core_reset``;             Both ports under traffic. The core reset
    ``phy_rst0_n``, ``phy_rst1_n``) asserted in  ``test=lane_reset``;             meets full lane FIFOs, and Stop with empty
    mid-traffic, with correct traffic after it   ``test=reset_min`` seeds 1 and 2 ones. Each lane reset meets Run and Stop.
                                                                                  After each, every register, the restart at
                                                                                  the rate in use and the traffic that follows
                                                                                  are checked word for word. The other port
                                                                                  loses nothing
2   A tunnel word on each port, a register read  ``test=reset_access``            Six resets: the core reset and each lane
    and a register write in the first cycle                                       reset, each once with a read and once with
    after each reset ends                                                         a write. After a lane reset both ports take
                                                                                  their word at the first edge F, and the
                                                                                  request first sampled at F has its
                                                                                  acknowledge raised at F+2. After a core
                                                                                  reset the request and the words wait from
                                                                                  edge M. The request is served from M+3, the
                                                                                  write enables port 0, and each port takes
                                                                                  its word at A+3, where A raises its enabling
                                                                                  write's acknowledge
3   Every reset at its minimum length, alone and ``test=reset_power_up`` seed 1   Power-up from random registers (seed 1) and
    together, from a random start state          (random), seed 1 with            from all ones (seed 2), both resets at their
                                                 ``power_up_ready=1`` and seed 2  minimum length together, then every register
                                                 (all ones);                      value. Then eight resets at minimum length
                                                 ``test=reset_core_first`` seeds  (core, each lane reset, all together) from
                                                 1 and 2;                         random rates and traffic, and the traffic
                                                 ``test=reset_min`` seeds 1 and 2 after each. With ``power_up_ready=1`` the
                                                                                  core reset's synchronizer and the stage
                                                                                  after it start in reset and both ports'
                                                                                  ready registers start high, so the ready
                                                                                  outputs are high before the first edge; the
                                                                                  run fails if they are not, and each must be
                                                                                  low in the core reset's window (row 5).
                                                                                  ``test=reset_core_first`` powers
                                                                                  up every lane with its underrun flag set,
                                                                                  its read side not held and its clock switch
                                                                                  between legs, so that its lane clock first
                                                                                  runs once the switch hands over to phy_a
                                                                                  (4.2 to 6.4 ns in with seed 1), and port 0's
                                                                                  flags clear at 21.4 ns. The core reset is low
                                                                                  from power-up for 16 cycles, and the lane
                                                                                  resets are low for 18 ns from 21.1 ns, after
                                                                                  it. ``IRQ_STATUS`` and ``PSTAT`` must then
                                                                                  read 0, and the run fails if no lane's flag
                                                                                  is still set when the core reset ends. The
                                                                                  sweeps below also use the minimum lengths
4   A reset in each cycle of a transfer between  ``test=core_reset_sweep`` seeds  One reset in each core cycle from before the
    clocks: both FIFO pointer crossings, the     1 and 2;                         first crossing of a port start to after the
    release strobe, lane ready and the rate      ``test=lane_reset_sweep`` seeds  last (section 2.1). After each, the port
    select handshake                             1 and 2                          restarts, carries traffic and stops, and
                                                                                  every cycle of every crossing must have met
                                                                                  a reset
5   No port accepts a transfer while the logic   Every run                        The checks on ``tunN_ready`` and ``reg_ack``
    behind it is in reset                                                         above
=== ============================================ ================================ ============================================

The power-up runs also set the simulator's start fill:
``+verilator+rand+reset+2 +verilator+seed+1`` for both runs of seed 1
and ``+verilator+rand+reset+1`` for seed 2 of ``test=reset_power_up``,
and ``+verilator+rand+reset+2`` with ``+verilator+seed`` equal to the
seed for ``test=reset_core_first``. A power-up run that starts from
zeros fails, because every lane output is then 0 before its first edge.
The fill depends on the build of the bench as well as the seed, so a
change to the bench can move a run to another start state. The state
that ``power_up_ready=1`` writes is written by the bench
(``tb/frltx_tb_power_up.sv``), since a random fill reaches it only by
chance. Without its reset value the ready register stays high into the
core reset's window only from this start, with ready high and the core
reset's two synchronizer stages and the stage after them low. From any
other start the synchronized reset lowers ready through
``handshake_enable`` by edge K+2, as it does at every later core reset,
where ``handshake_enable`` falls one edge before the logic reset acts.

The reset probe learns a lane FIFO's depth from the most space that the
lane shows while the bench checks, from 10 ns on, when the core reset
has cleared the FIFO. Before that the pointers may hold any power-up
value and show more space than the FIFO has.

2.1 Reset sweeps
----------------

Seed 1 starts port 0 from Off at 12 Gb/s to 8 Gb/s, and seed 2 starts
port 1 from 8 Gb/s to 12 Gb/s. The lane reset sweeps reset the started
port's lanes. Each start begins 9000 core cycles (8487 ns) after the one
before it, when ``core_clk`` and both PHY clocks are back at the same
phases, so every start repeats the reference start edge for edge up to
its reset. The run fails when a start does not.

The reset is asserted at edge T plus an offset, where T is the edge at
which the enabling write takes effect, and the offset steps by one core
cycle. A core reset reaches the logic at edge K+3, and a lane reset at
once. The probe times each crossing at the port's first lane, as listed
below. The cycles are those of the reference start.

=============== ============================= ========================================== ====== ======
Crossing        Launch                        Arrival                                    Seed 1 Seed 2
=============== ============================= ========================================== ====== ======
Rate select     New ``ctl_rate_sel`` sampled  New leg of the clock switch enabled        19     19
Lane ready      ``ctl_flush`` sampled low     ``ctl_lane_ready`` rises                   19     15
Write pointer   First ``fifo_wr_en`` sampled  One core cycle and three lane clocks later 15     10
Release strobe  ``ctl_start_req`` sampled     First block start on ``phy_data``          23     16
Read pointer    Two lane clocks after         Four lane clocks and four core cycles      13     10
                ``rel_start_out``             after ``rel_start_out``
=============== ============================= ========================================== ====== ======

2.2 Bad inputs
--------------

``tb/run_reset_bad_input.sh`` passes only when each of these runs fails
on its own check: ``test=reset_access`` expecting every edge one later
(``access_shift=1``), ``test=reset_power_up`` started from zeros,
``test=reset_core_first`` with no lane underrun flag set at power-up
(``power_up_flag=0``), ``test=core_reset_sweep`` cut off after 40
offsets (``sweep_offsets=40``), and ``test=reset_power_up`` seed 1 with
``power_up_ready=1`` built on a copy of the RTL in which
``frltx_ingress`` gives ``tun_ready`` no reset value. That run must
fail on the tunnel source's check that ``tunN_ready`` is low in the
core reset's window; the script stops if the copy does not hold the
fault.

2.3 Four-state runs
-------------------

``tb/probe/run_xstate.sh`` starts the RTL in Icarus with every register
at X, Icarus's power-up value, applies the resets and a few register
accesses, and fails on any X at the outputs from 60 ns on: the port
ready and interrupt outputs and ``reg_rdata`` under ``reg_ack`` at every
core edge (3,227 edges), and the 288 ``phy_data`` bits at every PHY
clock edge. ``tb/probe/run_xstate_netlist.sh`` (``make xstate-netlist``)
runs the same bench on the routed top netlist with the partition's
netlist in its eight copies, the kit's cell models in zero delay and the
SRAMs' behavioural models. Its bad input
(``tb/probe/run_xstate_netlist_bad_input.sh``, ``make
test-xstate-netlist``) writes a partition netlist whose output register
``u_output/phy_data[0]`` takes its own QN, so that no reset reaches it,
and passes only when the run fails on ``phy_data``. On release 1.0's
netlists the run passed in 217 s and the bad input failed at 61.87 ns;
in release 1.1's run rel-3 they gave 318 s and 61.87 ns. In release
1.4's run rel-8 and release 1.5's run rel-9 the run failed with 68
unknown ``phy_data`` bits of port 0 at the first block's parity
(release 1.5 record, section 4), and the bad input failed as it must.
``scripts/rs_restart_proof.py`` (``make rs-restart-proof``) proves on
the partition netlist, with Yosys's SAT solver, that at a feed with the
restart the next Reed-Solomon remainders do not depend on the present
ones, which shows those unknown bits to be the simulation's pessimism.
It also solves its constraints alone, which must find a model, and its
bad input (``make test-rs-restart-proof``) leaves the restart free and
passes only when the proof fails on a counterexample. CI runs both on
the synthesized partition netlist, and ``make signoff`` on the routed
one; run rp-1 ran them on rel-9's routed netlist.
An X that does not reach an output is not seen, with one exception: the
partition's lane control holds an immediate check, outside synthesis,
that stops the RTL run on an unknown load of the training handshake
once the lane reset has acted, since Icarus takes an unknown ``if`` as
false and the RTL then hides an unknown that the netlist keeps.

2.4 Port restarts
-----------------

The runs below restart a port while its lanes are still leaving an
earlier hold (specification, sections 6.2, 6.9 and 8). A state probe,
bound into the top, samples ``PSTAT.state`` and each lane's
``fifo_space`` at every core edge, since a register read misses states
of one cycle. It reaches inside the design, so these runs stay out of
sign-off's bench.

=========================== ================================================================
Run                         Sequence and checks
=========================== ================================================================
``test=flush_restart``      An enable at 8 Gb/s, a disable as Wait ready begins and an
                            enable 5 cycles later, and a rate change undone 12 to 26 cycles
                            after the enable, in both directions (33 starts)
``test=flush_sweep``        A disable and an enable at every start from the fifth cycle of
                            the first Flush to the third of Wait ready, with every gap from
                            5 to 20 cycles, at 8 and 12 Gb/s (546 starts)
``test=lane_restart``       A lane reset of 18 ns in Run with traffic, then the other rate
                            written at every edge from 8 before the end of the reset to 16
                            after, in both directions, and a disable with an enable at 8
                            Gb/s over the same edges (75 lane resets)
``test=enable_restart``     A disable that cuts a video and a secondary packet, undone by an
                            enable at edges 12 to 33 of Run, 5 to 185 edges into Stop, and
                            over the end of Stop (51 rounds)
=========================== ================================================================

Each start must pass Off, Flush, Wait ready, Fill and Run once, with no
lane-lost bit, every FIFO holding 1 to D - 4 free entries at the move
into Run, Run at least 32 cycles long, and every stripe delivered in
order. Each lane reset must lose the lanes once, restart once, stay in
Run for 3,000 cycles and deliver its traffic, with at most a FIFO of
stripes plus five lost. After an enable that finds the port outside Off,
the first word accepted is a header, later packets arrive in order and
correctly framed, ``RATE`` follows a new timestamp and ``FILL`` drains.

2.5 Not run
-----------

The reset test matrix's runs have not been run on a netlist, and
sign-off's bench check does not run them.

3. Collisions
=============

The collision bench (``tb/frltx_tb_collisions.sv``) is a short directed
bench of its own, with a build of its own. ``tb/run_bench.sh`` runs it
as the run ``collisions`` after the runs above whenever it is given no
run list. It drives the top's ports alone, with the lanes held in
reset, so port 0 waits in Wait ready with its tunnel port open. It
checks the following outcomes of the interface document, section 7.1,
each at the edge that the document gives:

- a request seen at one edge alone, with ``reg_addr`` taken at edge E
  and ``reg_we`` and ``reg_wdata`` at edge E+1, and its acknowledge
  sampled at edge E+3;
- reads of ``WORDS``, ``HDRERR`` and ``IRQ_STATUS`` with a tunnel word
  (a timestamp or a header error) transferred from edge E-3 to edge
  E+1, and a second read of ``IRQ_STATUS`` that returns the same value;
- a write that clears ``PCTRL.enable`` with ``tun0_valid`` held high:
  the last word at edge A+2, and ``WORDS`` equal to the words
  transferred; then a write that sets it: words from edge A+3;
- ``HDRERR`` held at 16'hFFFF after 65,538 header errors, with one more
  error still setting its ``IRQ_STATUS`` bit.

Its bad input is the same bench expecting every boundary one edge, or
one count, later (``+shift=1``). ``tb/run_bench.sh`` lists it as
``collisions,shift=1`` and counts it as passed only when it fails on one
of these checks.

The collision bench has not been run on a netlist, and sign-off's bench
check does not run it.

4. Partition Bench
==================

The partition bench (``tb/lane/frltx_lane_tb.sv``) drives one
``frltx_lane`` as the top drives each of its eight copies and sees its
ports alone. It runs ``core_clk`` at 0.943 ns, ``phy_a_clk`` at 3.000 ns
and ``phy_b_clk`` at 4.500 ns, applies both resets at their minimum
lengths, writes the FIFO only where ``fifo_space`` leaves a free entry,
as the packer does, and drives the lane controls in the order of port
control (specification, section 8), with ``rel_start_out`` looped back to
``rel_start_in``. It decodes every ``phy_data`` word with the block
layout, scrambler, Reed-Solomon parity and line code of the
specification, sections 6.4 to 6.7, and compares each payload word with
the words that the FIFO accepted. The depth D is taken as 27, the default
of the specification, section 1.1.

Sign-off's coverage and mutant checks of the partition run it as an extra
bench of ``signoff/frltx_lane.toml``. Sign-off's bench check runs the
top-level bench alone. ``tb/lane/run_lane_bench.sh`` builds the bench with
Verilator and runs the same runs, in under one second together.

The checks below hold in every run. A failure message begins with the
name of its check.

========= ========================================================================= ================
Check     Requirement                                                               Document
========= ========================================================================= ================
release   ``rel_start_out`` is high for exactly one lane clock, once for each rise  Spec 6.3
          of ``ctl_start_req`` and within 6 lane clocks of it. After the edge
          that samples ``rel_start_in``, ``phy_data`` is 36'h0 for two lane
          clocks and then shows the block start (L_REL = 2). A strobe sampled
          while the read side is held releases nothing
block     Block start every 255 lane clocks, then 125 FIFO words in the order       Spec 6.4 to 6.7
          written, each character scrambled and line coded, then the eight parity
          characters of the four codewords. 36'h0 while the lane is not
          released. A gap word only while the FIFO can be empty, that is when
          no word is waiting or the oldest was written less than one
          ``core_clk`` cycle and 7 lane clocks before
status    ``fifo_space``, ``ctl_lane_ready``, ``ctl_overflow`` and                  Interface 6.1,
          ``ctl_underrun`` at 0 from the first edge that samples ``core_rst_n``     6.2; spec 6.1,
          low, and ``ctl_lane_ready`` from the first edge after ``phy_rst_n``       6.2, 6.4, 6.9
          falls or after the one that first samples a flush. In a hold
          ``fifo_space`` is 0 or, once the hold can have crossed and while no
          core reset is sampled, D. ``phy_data`` at 36'h0 from the first lane clock
          edge after ``phy_rst_n`` falls and from the seventh after a core reset
          (12 Gb/s). ``fifo_space`` returns to D at the end of each hold, and to
          D once the FIFO has drained. ``ctl_lane_ready`` stays 0 until the write
          side restarts. ``ctl_underrun`` rises only with a gap word sent while
          ``ctl_start_req`` is high, and does rise then. Both flags stay set
          outside holds
collision The outcomes of the interface document, section 7.2, listed below         Interface 7.2
rate      ``phy_data`` and ``rel_start_out`` change only at a rising edge of the    Spec 6.8, 7.1
          PHY clock that ``ctl_rate_sel`` selects, once the lane reports ready
training  The pattern, from its seed, within 6 lane clocks of ``ctl_train_en``      Spec 6.8
          rising and every lane clock after, and gone within 6 lane clocks of it
          falling. After a lane reset in the PRBS-15 pattern, the pattern starts
          again from its seed within 10 lane clocks. The block data that the
          pattern hid runs on, and the first characters after it are checked
========= ========================================================================= ================

The collision check covers the interface document's section 7.2, in the
order in which ``test=collisions`` meets the cases:

- a write with no free entry, from a FIFO filled from empty: D words
  written, the next three dropped, and ``ctl_overflow`` high from edge
  X+1;
- writes in a write-side hold, each dropped without a flag, with
  ``fifo_space`` at 0 from the edge after the first that samples the hold,
  and no word of the hold seen on ``phy_data`` after it. A write with no
  free entry at the first edge of a flush still sets ``ctl_overflow`` at
  the next edge, and the flag is 0 from the edge after that;
- writes in the same cycle as a read pointer step, in a start with writes
  in one cycle of five on average, which must leave ``fifo_space`` as it
  was at least 10 times in each run;
- ``ctl_start_req`` raised in a flush, whose strobe is sent and ignored,
  so the lane stays idle until the request falls and rises again;
- ``rel_start_in`` driven by the bench in a flush, which releases nothing,
  and a later strobe, which releases with L_REL = 2.

``ctl_underrun`` meeting a hold is checked in ``test=release``, whose
second start sets it.

The runs are listed below. The runs with seed 1 start at 12 Gb/s and
those with seed 2 at 8 Gb/s, except ``collisions`` and ``training``,
which run at 12 Gb/s. The lane number is 3 times the seed plus 2, modulo 8.

=========================== ================================================================
Run                         Sequence
=========================== ================================================================
``test=release``            Three starts. The first sends three blocks with the FIFO fed and
seeds 1 and 2               stops, draining the FIFO with gap words and no flag. The second
                            writes 4 to 12 words only, so its gap words set
                            ``ctl_underrun``, which the next flush clears. The third sends
                            two blocks
``test=holds``              Three rounds of a core reset, a lane reset and both resets
seeds 1 and 2               together in traffic, at a random block position and lane clock
                            phase, the middle round at the other rate. Each reset is at its
                            minimum length in the first round, and up to 24 core cycles or
                            20 ns longer in the others. A lane reset ends at the first
                            falling ``core_clk`` edge after its length. A word is written in
                            the first cycle after each reset ends. Then two lane resets in
                            one hold
``test=collisions``         The collision cases above
seeds 1 and 2
``test=rates``              Starts at one rate, the other and the first again, each with
seeds 1 and 2               blocks. Then four rate changes, each restarting the flush while
                            the clock switch still hands over, and a start at the last rate
``test=training``           Each pattern while the lane is held, PRBS-15 across a block
seeds 1 and 2               boundary and the other three patterns while released, a release
                            hidden by the lane marker pattern, and a lane reset in the
                            PRBS-15 pattern
``test=train_skew``         Training settings changed 176 times at each rate (select 1 to 2,
seeds 1 and 2               2 to 1, 1 to 0, 0 to 3, 3 to 0, and an enable with a new select
                            both ways), the lane clock phase swept over 16 rounds. Each
                            changed bit reaches the training module after its own delay of
                            under one core period, placed 100 ps before and 50 ps after a
                            lane clock edge. Every lane clock must send a word of the old
                            or the new setting, never the old once the new has appeared,
                            and the new by the fifth lane clock edge
``test=restart``            Case of a rate change followed 5 to 13 core cycles later by a
seed 1                      core reset of 16 cycles, with ``ctl_flush`` high from the
                            reset on, both directions of the change. ``ctl_lane_ready``
                            must stay 0 from the first edge that samples the reset until the
                            partition samples ``ctl_flush`` low
=========================== ================================================================

``test=train_skew`` models the skew of the crossing by forcing the net
between the partition's control and training modules, so its runs
through ``tb/lane/run_lane_bench.sh`` alone carry the skew. Sign-off's
coverage and mutant runs build the bench without it and check the same
changes at zero delay, and the gate netlist run leaves ``train_skew``
out.

``tb/lane/run_lane_bench.sh`` also runs two bad inputs when it is given
no run list, and counts each as passed only when it fails on its own
check: ``test=release`` expecting the block start one lane clock late
(``shift=1``), which fails on the release check, and ``test=collisions``
expecting ``ctl_overflow`` one edge late (``shift=1``), which fails on the
status check.

4.1 Faults
----------

Each check was seen to fail on a copy of the RTL with one fault written
in by hand. The copies are not kept. The table below lists each fault,
the runs of the ten that fail on it, and the first failure.

============================================ =========== ===========================================
Fault                                        Runs failed First failure
============================================ =========== ===========================================
``u_control.start_seen_q`` stuck at 0        10          release: ``rel_start_out`` high for more
                                                         than one lane clock
Lane released one lane clock after the edge  10          release: no block start 2 lane clocks
that samples ``rel_start_in``                            after that edge
Halves of each FIFO word sent in swapped     10          block: payload clock 1
order
Reed-Solomon generator coefficient 15 made   10          block: parity clock 251
14
``ctl_overflow`` not cleared by a hold       2           collision: ``ctl_overflow`` high while the
                                                         write side is held
Underrun flagged without the request         10          status: ``ctl_underrun`` rose with no gap
                                                         word while requested
``fifo_space`` cleared one edge late in a    10          collision: ``fifo_space`` not 0 in a
hold                                                     write-side hold
``ctl_lane_ready`` not waiting for the write 2           status: ``ctl_lane_ready`` high while the
side's restart                                           write side is held
A write and a read step in one cycle count   8           status: ``fifo_space`` not back at D after
as a write alone                                         the FIFO drained
A strobe in a hold releases the lane         2           collision: ``phy_data`` after a strobe
                                                         sampled in a hold
Leg b of the clock switch gated from         5           rate: lane outputs changed off a rising
``phy_a_clk``                                            edge of ``phy_b_clk``
PRBS-15 state not loaded by a lane reset     2           training: pattern not from its seed after
                                                         the lane reset
``ctl_overflow`` cleared at the edge after   2           status: ``ctl_overflow`` fell outside a
the first of a flush, where a write with                 write-side hold
no free entry sampled at that first edge
sets it
``u_fifo.write_at_start_q`` kept at 0        0           None, see section 4.2
between restarts
============================================ =========== ===========================================

4.2 Not checked
---------------

The partition bench does not check the following:

- the word that the first edge of a write-side hold still writes, because
  the hold returns both FIFO pointers to the start before the lane can
  read it;
- a hold that begins at the lane clock edge that samples ``rel_start_in``;
- ``ctl_overflow`` at edge F+1 after a write with no free entry sampled at
  the first edge F of a hold that a core reset or a lane reset begins.
  The bench infers F for these holds, so it accepts either value at F+1
  and requires 0 from edge F+2. For a flush it checks the outcome of the
  interface document, section 7.2;
- the cycle at which a hold ends, which the documents leave free. With
  ``u_fifo.write_at_start_q`` stuck at 0, the write side's hold ends one
  core cycle later after a lane reset that ends before the hold handshake,
  and every run still passes;
- ``ctl_rate_sel`` changed outside a flush, which the top never does;
- the earliest lane clock edge at which a new training setting appears,
  settings changed faster than the handshake takes them, and how far
  apart the lanes of a port take a setting, since the bench holds one
  lane.

4.3 Gate Netlist
----------------

``make lane-bench-netlist`` runs the same runs and bad inputs on the
routed partition netlist (``NETLIST`` of ``tb/lane/run_lane_bench.sh``),
with the cell models of the scan flush, in which every flop switches
20 ps after its clock and every gate has no delay. The bench then takes
the lane outputs 20 ps after the selected lane clock edge. It is a step
of ``make signoff``.

A lane reset whose fall leads a clock edge by less than a flop's clear
time takes effect one edge later (interface document, section 6.2). In
the netlist the bench allows the later edge in that case alone.
