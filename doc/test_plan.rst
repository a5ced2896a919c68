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
    together, from a random start state          (random) and seed 2 (all ones);  from all ones (seed 2), both resets at their
                                                 ``test=reset_min`` seeds 1 and 2 minimum length together, then every register
                                                                                  value. Then eight resets at minimum length
                                                                                  (core, each lane reset, all together) from
                                                                                  random rates and traffic, and the traffic
                                                                                  after each. The sweeps below also use the
                                                                                  minimum lengths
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
``+verilator+rand+reset+2 +verilator+seed+1`` for seed 1 and
``+verilator+rand+reset+1`` for seed 2. A power-up run that starts from
zeros fails, because every lane output is then 0 before its first edge.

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
(``access_shift=1``), ``test=reset_power_up`` started from zeros, and
``test=core_reset_sweep`` cut off after 40 offsets (``sweep_offsets=40``).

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
in release 1.1's run rel-3 they gave 318 s and 61.87 ns.
An X that does not reach an output is not seen.

2.4 Not run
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
