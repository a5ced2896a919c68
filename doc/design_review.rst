.. ======================================================================
.. design_review.rst        Review findings of the plan and their cover
.. ======================================================================

==============
Design Review
==============

The plan was reviewed against the requirements before design work
began, and again by a second reading of the plan. Each finding below
names the failing case, its severity, the change made, and the test or
run that covers it. Bench runs are named by their plusargs
(``test=NAME``). Where a cover is not yet in place, the row says so.

1. Plan Review
==============

The findings of the first review are listed below.

====== ========================================== ======== ================================================ ==========================================
Item   Failing case                               Severity Fix                                              Cover
====== ========================================== ======== ================================================ ==========================================
DR-1   A switch or lane reset finishes later in   serious  Each lane reports on ``ctl_lane_ready`` that it  Bench ``test=skewed_release``: 24 releases
       one lane, and a release strobe from lane            has settled its switch and left reset and hold.  after rate switches both ways and lane
       0 alone leaves that lane stopped                    Port control raises the start request only when  resets under traffic on both ports, with
                                                           all four report it                               each lane's switch completion and reset
                                                                                                            release held 0 to 2 lane clocks by a bench
                                                                                                            agent bound into the lanes. The four lanes
                                                                                                            send their first released character on one
                                                                                                            edge. ``make skewed-release`` also fails
                                                                                                            the run with lane 3 a lane clock late. The
                                                                                                            agent reaches inside the lanes, so the run
                                                                                                            stays out of sign-off's bench
DR-2   A reset of one domain alone moves one      serious  A reset of either domain holds both pointers of  Bench ``test=lane_reset`` and
       FIFO pointer by several Gray steps                  all four FIFOs of the port at the window start   ``test=core_reset`` (FIFO full and empty,
                                                           until both sides are released. The write-side    no stripe lost or duplicated after the
                                                           hold lasts until the read side has seen it       restart). RTL assertion of one-bit steps
DR-3   Ready and acknowledge complete a transfer  serious  Ready and acknowledge fall one edge before the   Bench ``test=core_reset`` and
       on the edge at which reset clears the               logic reset (section 9.1 of the specification),  ``test=reset_min``: no transfer completes
       skid register                                       so no transfer completes in reset                once the domain is in reset
DR-4   In scan shift the partition's registers    serious  scan_clk enters every clock root through a test  ``signoff run --early`` in scan_shift at
       and its clock switch have no clock                  mux at the top. The partition's scan_shift SDC   both levels. ``make scan-sim-lane`` and
                                                           creates scan_clk on its three clock ports        ``make scan-sim-top`` flush every chain
DR-5   The throughput figure cannot reach 1000    serious  Ready falls at a reserve of R = 8 free words     Bench ``test=workload`` prints
       as first defined                                    (R_AUX = 8). The figure is taken over a burst    ``FIGURE ingress_words_per_kcycle`` and
                                                           of 400 words into an empty buffer                checks for loss at the reserve
DR-6   Sign-off's port-register window (5% of     serious  Port registers of each clock have a design       Sign-off's clocks check at both levels and
       the period) is tighter than 100 ps skew             target of 30 ps about the mean, on one balanced  ``make clock-report`` on the routed
                                                           branch                                           layout
DR-7   Insertion near 595 ps leaves half of the   serious  The tree is designed for about 450 ps, and skew  ``make clock-report`` (flat, with and
       skew budget to derates                              is measured without derates                      without derates) on the routed layout
DR-8   The 1.5 ns pulse limit equals phy_a's half minor    The pulse check runs in zero-delay simulation    Probe ``tb/probe/run_rate_probe.sh``:
       period                                              with exact input clocks                          shortest phase 1.500 ns. Timed run ``make
                                                                                                            rate-switch-timed`` on the routed netlists
                                                                                                            with SDF: 1.4867 ns at SS and 1.4953 ns at
                                                                                                            FF (top run, release 1.6, run rel-18), a
                                                                                                            listed miss
DR-9   One 4:1 bank mux cannot sit beside four    minor    A 2:1 stage per mirrored pair and a final 2:1    Placed timing of the SRAM read path and the
       banks                                               and read register in the near column             top's congestion map
DR-10  The 40/60 split does not add up on lane    minor    The partition's phy_data budget is derived from  ``signoff run`` at both levels and
       clock ports                                         the top's pin budget. rel_start is split 30,     ``make flat-timing``
                                                           40 and 30 percent
DR-11  The top's utilization was misquoted        minor    26% is stated with the cause. 56% cannot be met  The project's utilization script on the
                                                           with legal SRAM orientations                     routed top (``make utilization-top``), and
                                                                                                            the floorplan record
DR-12  Ports without a budget in some mode are    minor    In scan_shift every port is timed at 4.0 ns.     ``signoff run --early`` in every mode at
       unconstrained                                       Scan ports have functional-mode budgets          both levels
====== ========================================== ======== ================================================ ==========================================

2. Second Reading
=================

The cases below came from a second reading of the plan and the
requirements.

====== ========================================== ======== ================================================ ==========================================
Item   Failing case                               Severity Fix                                              Cover
====== ========================================== ======== ================================================ ==========================================
SR-1   An asynchronously forced ready or          serious  The core reset is synchronized for both edges.   Bench ``test=core_reset`` and
       acknowledge can fall inside the router's            Ready and acknowledge fall from registers one    ``test=reset_min``, which assert reset at
       setup window while the router runs                  edge before the logic reset                      every offset within a core cycle
SR-2   A core reset alone lets the start          serious  The start request also needs every lane FIFO to  Bench ``test=core_reset``: four lanes start
       request rise with empty FIFOs, and one              hold at least 4 words, and every read side to    with data present and in step
       lane starts a word behind                           report that it left both resets
SR-3   The top's IR analysis has no current for   serious  Each partition's power from its own workload     Sign-off's ir check at the top, which adds
       the eight partitions                                run is applied at its supply pins                each partition's own run's power
SR-4   A full auxiliary buffer blocks the video   serious  A secondary stripe goes ahead of video whenever  Bench ``test=rates`` fills the auxiliary
       that would let the packer proceed                   the last data stripe was not secondary, and      buffer mid-line with the video buffer empty
                                                           ahead of every gap
====== ========================================== ======== ================================================ ==========================================

3. Findings During Design
=========================

The cases below were found while the specification was written.

====== ========================================== ======== ================================================ ==========================================
Item   Failing case                               Severity Fix                                              Cover
====== ========================================== ======== ================================================ ==========================================
DF-1   A lane reset gates both switch legs off,   serious  The switch resets to its phy_a leg               Bench ``test=lane_reset``
       so the lane logic gets no clock to reset
DF-2   Lane ready computed on the lane clock      serious  Lane ready is computed in the core domain from   Bench ``test=rate_switch``
       cannot fall while that clock is stopped             synchronized copies of its conditions
DF-3   A flush during Fill discards data          minor    Fill writes gap stripes only                     Bench ``test=rate_switch``
       stripes
DF-4   A flush at a rate change discards the      minor    Stop drains the FIFOs before Flush, so a rate    Bench ``test=rate_switch``: no stripe lost
       stripes in the lane FIFOs                           change loses nothing
DF-5   A secondary packet whose length is not a   minor    Such a header is a header error and its words    Bench ``test=rates``
       multiple of 4 leaves a partial stripe               are discarded
DF-6   A flush that meets lane clocks stopped by  serious  After a flush, lane ready also waits for the     Bench ``test=states`` on seeds 1 to 7
       a switch reaches the read side late, and            write side to restart
       the port enters Fill with no space
DF-7   A rate change on the edge that enters Run  serious  Run lasts at least 32 cycles, and a change that  Bench ``test=states``
       drops the start request before any lane             arrives earlier waits for their end
       sees it, and Stop then waits forever
DF-8   The scan chains were stitched by location  serious  Chains keep the flops behind one clock gate      Lane clock tree run: hold buffers fell
       across the FIFO's 27 gated clock branches,          together, in the order of their first flop along from 1,517 to 245. Sign-off's slack check
       and each shift link between two branches            the row walk                                     in scan_shift
       missed hold
DF-9   The tree builder took the partitions'      serious  The partitions' core_clk pins get a matched      Top clock tree log (trunk rounds). ``make
       internal latency from their timing view             buffer tree of their own, and the register trunk clock-report`` on the routed layout
       and delayed the top's registers to 935 ps           is delayed until the two arrive within 10 ps
DF-10  SRAMs hung on the register tree's leaves   serious  The SRAMs get a clock branch of their own from   Top clock tree run: hold buffers fell from
       were clocked 90 ps after the registers              the root, ahead of the register trunk            3,599 to 815. Sign-off's slack check at
       that write them, and their 50 ps input                                                               the top
       hold took 3,600 buffers that crowded the
       SRAM columns
DF-11  A simulation that starts from all ones     serious  Each module's assertions wait until its reset    Sign-off's gatesim check at the partition:
       fires the RTL assertions before the                 has been seen. The checks stand outside          22 of 22 runs pass
       synchronized reset has acted, so every              synthesis
       gate-level run fails
DF-12  The register files' M4 pins stood 18 nm    serious  Each SRAM is placed with its pin centres on the  Scratch route of route-6e's database with
       off the M4 tracks, and detailed routing             M4 and M5 tracks, moving it by less than a       the SRAMs on the grid: no DRT-0255. The
       found no path to some of them (DRT-0255)            pitch                                            top's detailed routing (open until it
                                                                                                            completes)
DF-13  The top's PHY clock muxes stood 60 um from minor    Each mux stands beside its south pin and drives  Top clock tree log: 100 to 128 ps against
       their south pins, and the tree builder's            a matched binary tree of three buffers           118 to 165 ps (derated). ``make
       trees reached the partitions at 118 to                                                               lane-skew`` on the routed layout (not yet
       165 ps (derated)                                                                                     run)
DF-14  The flow read each mode's SDC before it    serious  Each stage estimates or extracts its parasitics  Scratch timing of route-8's repaired
       estimated the parasitics, so the ports'             first and reads the SDC after them, as sign-off  database, func_12g at global route:
       reference register was chosen on timing             does; global routing reads the clocks alone      -84.0 ps with the SDC first, -75.8 ps
       without wires: at global route it stood             before it routes                                 with the parasitics first. Run route-10
       about 90 ps after the mean clock arrival                                                             to global route in the new order.
       at the slow corner, so input paths read                                                              Sign-off on a routed top (open)
       too late and output paths too early
DF-15  Port 0's packer stood in two parts, one    serious  The auxiliary SRAM stands on the near pair's     Route-8's wires over a far bank: 367 on
       beyond all its SRAMs, and the auxiliary             inner side, cells are kept out of the strip      M6. Route-11: 19 router markers after 49
       buffer's read data came from the outermost          beside pin-less SRAM edges, the tunnel pins      passes, none on M6 (route-8: 308 after
       SRAM, so 367 nets crossed a far bank on             stand between the auxiliary buffers, and M6      12, mostly M6 shorts)
       M6, the one east-west layer over an SRAM,           is derated by 30% at global route
       and the detailed router left M6 shorts
       there
DF-16  The top's SRAM grid, M5 straps of 0.12 um  serious  Each SRAM has five M5 pairs and M7 pairs of its  Sign-off's ir check: route-11f 21.1% on
       at 5.4 um joined to M6 only at the near             own, the core's M6 crosses the near pairs, and   VDD and 19.6% on VSS; route-14 1.39% and
       pairs' end bands, drops 148 mV at a near            M8 and M9 run at 5.4 and 10.8 um (route-14).     2.09%; route-16 1.06% and 0.93%
       bank and 26 to 38 mV at a far bank;                 Each logic column between SRAMs that holds rows  (estimates: SRAM power from Liberty plus 4
       route-14 then dropped 2.09% on VSS at two           gets two M5 pairs of its own (closure record,    mW)
       clock buffers 3.6 um along the rails from           section 3)
       the nearest M5 stripe
DF-17  From a random start the partitions' lane   serious  Fixed in the bench and one assertion, with no    The RTL bench from random starts (all 12
       clock stops during the lane reset and the           change to the design. The bench checks the lane  tests from all ones and seeds 1 to 40)
       output holds a stale word into the check            outputs once the lane resets have been low for   passes; sign-off's gatesim on route-11f's
       window; a power-up pulse on the                     their minimum length (interface 6.2 and 6.3),    netlists passes 22 of 22 (commit f0d55fc)
       synchronized reset enables the FIFO                 and the FIFO's write-pointer checks start at the
       assertions early                                    first pointer restart, since a core reset does
                                                           not clear the write pointer
DF-18  The top's clock nets, routed on M6 and M7  serious  Clock nets route on M4 to M7, and each branch    Global route: the top's registers spread
       only, took detours over the SRAMs at                buffer further than 15 um from the centre of its over 83.7 ps (run ck-2) and 130 ps
       global route, and twelve leaves of port             loads moves there once the tree is built. The    (route-16) against 147.9. make clock-
       1's packer arrived 130 ps after the rest            partition trunk that then clocked partitions 4   report: skew 187.4 ps at SS on route-16,
       (skew 159.7 ps against 100)                         to 7 about 80 ps late is DF-23, and the crowded  58.0 ps on route-18
                                                           rows under the SRAMs DF-24
DF-19  The leaf split left a clock buffer without minor    A leaf buffer whose sinks are all slow moves     ``check_clock_buffer_loads`` fails on
       load, whose net had no parasitics, and              among them, and the clock tree, global route and route-14's global-route database;
       three timing runs failed on it                      finish stages stop on any clock buffer without   route-16's lane skew, clock report and
                                                           load                                             flat timing runs find every driver
                                                                                                            annotated
DF-20  The partition's shift constraints take its serious  Closed in release 1.1. A 30 ps budget as source  make flat-timing: rel-1 -32.8 ps at SS
       three clock pins as one, and the FIFO               latency in the partition's sign-off constraints  (576) and -31.7 ps at FF (634); rel-2 -3.7
       entries' paths are never repaired in                was built (run lane-16) and taken back, since    ps at FF (18, all FIFO entry 26 to the
       shift; flat timing missed shift hold by             sign-off charged it to every input path. The PHY framer); rel-3 FLAT PASS, shift hold +3.7
       34.3 ps at FF (route-14), by 32.8 ps at SS          muxes take scan_clk from the partition trunk     ps at SS and +6.6 ps at FF. make clock-
       and 31.7 ps at FF (route-18, rel-1) and by          over the port's partitions (trial sh-1), so a    report measures the budget at the pins:
       3.7 ps at FF (rel-2)                                partition's three pins share about 223 ps of     17.4 to 23.2 ps at SS and 6.4 to 9.9 ps at
                                                           path. The partition's shift repair has a second  FF (run cr-1 on rel-3's databases); at the
                                                           pass in which core_clk and the PHY pins are      cells behind them 26.0 to 31.8 and 12.9 to
                                                           clocks of their own, paths between them take 40  16.6 ps (release 1.2 record, section 3)
                                                           ps of hold uncertainty (the SDC's 10 ps plus the
                                                           30 ps budget) and the clock gates' test enable
                                                           is held at 0, so that the entries are timed
                                                           (specification, section 14)
DF-21  After a core reset ``ctl_lane_ready`` was  minor    Closed in release 1.1. The register resets to 1, Reset probe: ready must stay 0 after a
       high for about 7 cycles while the port was          so the hold stays on through the release         core reset until the partition samples
       Off or flushing: the partition's input              (``rtl/lane/frltx_lane_control.sv``), and the    ctl_flush low; it failed all 11 runs of
       register of ``ctl_flush`` reset to 0, so            partition was hardened again (rel-3)             the reset test matrix on release 1.0's RTL
       in the first cycle after the release the                                                             and passes with the fix, with every run of
       write side's hold request dropped and its                                                            tb/run_bench.sh and the four-state run;
       hold handshake ran once                                                                              rel-3's partition sign-off, gate-level
                                                                                                            simulation and four-state run of the
                                                                                                            netlists pass
DF-22  The die-area goal of 32,200 um2 cannot be  minor    Open: the smallest die of about 3:1 is derived   Floorplan attempts fl-1 to fl-5 at global
       met with a 33.6 um SRAM strip, one row of           in section 13 of the specification (over 33,800  route (closure record, section 1)
       partitions at 62% and a die of about 3:1            um2); the outline keeps 4.32 um channels, and
                                                           from route-18 on 24 rows under the SRAMs
                                                           (DF-24): 38,029.3 um2 in release 1.6 (run
                                                           rel-18)
DF-23  North of the partitions the global router  serious  The trunk stands south of the partitions: a      Global route: the eight pins within 2.8 ps
       took the partition trunk's branches 150 um          buffer under each partition's clock pin, whose   (ck-7) and 1.4 ps (route-18). make clock-
       round by the south rows, and clocked                wire runs north over the partition on M6 and M7, report on route-18: lane clock insertion
       partitions 4 to 7 up to 80 ps late                  a binary tree with repeaters every 42 um at      332.5 to 337.0 ps at SS
       (route-16); repeaters and one row did not           most, and a feed down the centre channel
       help (ck-4 to ck-6)                                 (specification, section 14)
DF-24  With 12 rows between the partitions and    serious  24 rows there (die 328.32 x 115.83 um, 2.9%      Global route: registers within 34.5 ps at
       the SRAMs, where the packers' lane-write            more); the die-area goal moves further out of    SS (ck-9, route-18). make clock-report on
       nets run east-west, the global router               reach (DF-22)                                    route-18: core_clk skew 58.0 ps at SS and
       detoured the clock nets there, and the                                                               40.9 ps at FF, insertion 472.5 ps
       top's registers spread over 165 ps or more
       at global route (ck-4 to ck-8)
DF-25  The 216 port registers hung on the shared  serious  A branch of their own from the root, built by    make clock-report on route-18: within 22.3
       tree, up to 58.3 ps after the mean                  the tree builder and balanced to the other       ps of their mean at SS and 16.0 ps at FF
       (route-16, extracted); sign-off read 54.8           registers' mean (DR-6)                           (target 30); sign-off's port skew on
       ps against 47.2                                                                                      route-18 (closure record, section 11)
DF-26  In shift the PHY clock pins reached the    serious  Buffers on each PHY clock mux's scan_clk input,  The tree stage's rounds on placement
       partitions 40 to 90 ps before core_clk at           which only shift uses, bring each port's PHY     parasitics (route-18: 1.5 to 3.5 ps
       SS (route-16), which the partition's shift          pins to its partitions' mean core_clk            apart). make flat-timing on route-18:
       constraints take as one clock (DF-20)                                                                shift hold -32.8 ps at SS, now only on the
                                                                                                            FIFO paths of DF-20
DF-27  The ECO stage routed the whole database    serious  One mode a session on each corner's SPEF, no     Route-16e (the stage's own figures, read
       anew and lost the repairs (339 hold                 buffer taken out, only the touched nets' wires   as sign-off reads them); route-18's ECO
       misses), an incremental route stopped at            taken out and routed. On route-18 the repairs    stages and sign-off (closure record,
       GRT-0703, and the stage's own extraction            ended at 284 router markers and are off by       section 11)
       read 28 ps of setup that sign-off did not           default; slew misses take the SLVT flavour of
                                                           their driver, and a marker on a long supply
                                                           strap cuts a gap in it
DF-28  The timed rate switch counted a second     minor    The task watches the whole rate-select vector    Zero-delay sweep of port 0's reset from 0
       restart of port 0: its reset task waited            and compares the port's bit; port 0's reset      to 150 ns (101 runs): one restart up to
       on a bit picked by an automatic argument,           falls 21.0 ns after its change, just after its   the first block character, two after it.
       Icarus woke both ports' tasks on port 1's           new leg starts, and the run fails if a reset     make rate-switch-timed in rel-1: 7
       change, and port 0's lane reset fell in             meets another state of the legs. The design is   restarts per lane at both levels and
       Run after its restart                               unchanged                                        corners, each on one edge (release record,
                                                                                                            section 6)
DF-29  The hand-off timing models kept            serious  Closed in release 1.2. A second session of each  make handoff at commit 40c8b10 (run ho-1):
       write_timing_model's single value for each          model measures every setup and hold arc over     every measured arc written in all 18
       setup and hold arc, taken at zero clock             three clock and six data slews with the derates, models; make test-handoff: a missing model
       slew, the data inputs' driving cell and no          and every clock-to-output arc over the clock     and a model without one setup arc fail on
       derates: at SS the hold arcs were up to             slew, and writes them as tables, with the writer their own messages (release 1.2 record,
       43.1 ps (top) and 25.8 ps (partition)               of the partition's views for the top             section 4)
       short of what the layout needs at small             (flow/slew_tables.tcl). The arcs that only
       slews, and the setup arcs up to 126 ps              set_max_delay bounds keep the single value
       short at 700 ps of data slew
DF-30  The interface document put the partition's minor    The document gives that case one edge later      make lane-bench-netlist on rel-4's routed
       status flags at 0 from the first core_clk           (interface 6.2). The design is unchanged, and    partition (run lb-2): 10 of 10 runs; its
       edge after phy_rst_n falls, which a fall a          the partition bench allows the later edge in a   first attempt failed where phy_rst_n fell
       few ps before the edge cannot meet in a             netlist alone                                    14 ps before an edge (checks record,
       netlist, whose reset synchronizer clears                                                             section 2)
       after its clock-to-output time
DF-31  A Liberty arc has one delay, and the       serious  Open in part. Each hand-off model and each       make handoff-compare (runs hc-1 to hc-4):
       models' clock-to-output arcs follow the             partition view for the top has an early twin,    every pin within 4.8 ps but the lane's
       latest path: at SS the hand-off models              whose clock-to-output arcs follow the earliest   func_8g model at SS, 5.1 ps (pending);
       were up to 25.4 ps (partition) and 52.0 ps          path, for read_liberty -min (commit 2f599dd).    rel-4's flat timing: hold at least +3.7 ps
       (top) optimistic in hold at their outputs,          Sign-off reads one view a corner, so its hold at (checks record, section 3)
       and the top's sign-off reads the                    the partition's outputs stays up to 25.4 ps
       partition's view the same way                       optimistic, and flat timing covers those paths
DF-32  The partition had no bench of its own, so  minor    The partition bench drives frltx_lane at its     Sign-off's function checks of the
       the outcomes at its pins were checked only          ports and decodes phy_data with the              partition (run lb-1): 19 of 20 control
       by RTL assertions, and a release strobe             specification's code, and is sign-off's extra    mutants caught, 18 before; make lane-bench
       held for the whole request survived                 bench of the partition. It found the interface   in CI (checks record, section 2)
       sign-off's mutants                                  document silent on ctl_overflow after a full
                                                           write at a flush's first edge, now stated
DF-33  The top's M5 supply stubs in the rows      serious  The grid stage finds the partitions' south pins  Rel-5's detailed routing: 0 markers after
       below the partitions fell at the grid's             and the die pins below them and moves each stub  5 iterations, where rel-4 kept 18 after
       pitch beside partition pins, and an M6 VSS          pair, with its vias, by 0.144 um steps to stand  64; IR drop 1.06% on VDD and 0.83% on VSS,
       strap crossed the partitions' south edge.           0.144 um clear of every pin, at most 6.48 um     estimates; make test-band-grid (three bad
       Detailed routing of rel-4 left 18 markers           apart. The M6 pair lies at least 0.5 um below    inputs) as a make signoff step (release
       there, which the ECO stage cleared by               the partitions. The trim is gone, and the ECO    1.3 record, section 2)
       taking out the stripe pieces that the               stage stops on any router marker
       markers named, so the grid followed the
       router's failures
DF-34  The top's flow read one partition view a   serious  Open in part. Every stage of the top's flow      make boundary-hold on rel-5's layout (run
       corner, whose clock-to-output follows the           reads the partitions' early views with           bh-4): the flow at most 3.8 ps optimistic
       latest path, so its hold repair and                 read_liberty -min (flow/common.tcl). Sign-off    on the worst 100 boundary paths of each
       reports saw the partition outputs up to             reads the partition's Liberty as given, and flat mode at SS and FF, against 23.7 ps with
       25.4 ps later than they are at SS                   timing stays the check of those paths            the late views alone (bh-2). It fails on
                                                                                                            two pessimistic classes, the scan_out port
                                                                                                            budgets and a partition's own rel_start
                                                                                                            loop (pending, release 1.3 record, section
                                                                                                            3); in rel-8 at most 4.2 ps optimistic,
                                                                                                            with a third pessimistic class of 15
                                                                                                            phy_data paths in shift (release 1.4
                                                                                                            record, section 6)
DF-35  The lane's func_8g hand-off models at SS   minor    Open in part. The hand-off SDC drives each clock make handoff-compare: 144 of 144 on ho-3's
       were 5.0 to 5.1 ps optimistic in hold,              port with a 40 ps ramp and keeps driving cells   models (hc-5), and 143 of 144 in rel-5 and
       since their clock tables assume an ideal            on data inputs. The integration notes state the  144 of 144 in rel-8 (2.5 ps at
       ramp at the clock pin and the hand-off SDC          ramp and the margin of about 9 ps that a driven  phy_rst1_n); in rel-5 the top's scan_shift
       drove it through a BUFx4                            clock pin needs (integration 2.2)                model at SS reads 5.3 ps optimistic in
                                                                                                            setup at phy_rst0_n with 5.2 ns of slack,
                                                                                                            an error of the partition view's arc at
                                                                                                            phy_b_clk inside the top (hc-8), whose
                                                                                                            cause stands; its bad inputs, among them
                                                                                                            the SDC with the driving cell back on the
                                                                                                            clock ports, fail on their own lines
                                                                                                            (hc-6)
DF-36  The README carried the history of closed   minor    The README holds the design, the picture, the    README at this release; history record
       items in long paragraphs, against the               release, the targets table, the open items in a  (runs/history.rst)
       requirements' short README                          line or two, the tools and the use. The history
                                                           moved to a record of its own
DF-37  A Flush that began while the lanes were    serious  A hold request is kept until the read side has   Bench test=flush_restart, test=flush_sweep
       still leaving an earlier hold saw them              taken it, and in a flush or a lane reset         and test=lane_restart, and partition
       ready during the flush, moved the clock             fifo_space shows D once both sides are held.     test=restart, each failing on the RTL
       switch and released the flush before they           ctl_lane_ready is 0 while ctl_flush is sampled   before the fix (test plan, sections 2.4
       had taken its hold. Fill then read the 0            high and rises only after the write side has     and 4)
       of stopped write sides as filled, so the            restarted. Flush reads fifo_space from its
       port lost its lanes in Run, and a lane              fourth cycle and settles once every lane has
       reset followed by a rate change livelocked          taken the hold. Fill needs 1 to D - 4 free
                                                           entries
DF-38  An enable that applied before the port     serious  Such an enable clears the decapsulator, both     Bench test=enable_restart, failing on the
       reached Off, in Run's first 32 cycles or            buffers, the packer's staging and the rate       RTL before the fix (test plan, section
       in Stop, left the decapsulator in a packet          loop's fill and phase at edge A+2, as Off does,  2.4)
       that the disable had cut, so the next               and the held words with the cut tail are
       header was taken as payload and every               discarded (specification, section 8)
       later packet was misframed
DF-39  ctl_train_en and the two bits of           serious  The setting crosses as one held word under a     Partition test=train_skew with the
       ctl_train_sel crossed into the lane clock           toggle handshake, so enable and select change at crossing's skew modelled, failing on the
       through separate synchronizers, so a lane           one lane clock edge. The crossing rows name the  RTL before the fix; sign-off's crossing
       clock edge between their arrivals sent one          handshake's synchronized bits and the held word  check (rel-6 and rel-7); the RTL
       word of a pattern that no select named.             as qualified (specification, section 6.8). The   four-state run's load check, failing on
       The sign-off configuration called them              lane reset clears the held word with the offer   the RTL before the held word's reset, and
       levels held stable across the crossing                                                               the netlist four-state run (rel-7)
DF-40  The documents left open the video rate     minor    Specification, section 5.2, and the interface    The documents
       below P, the phase after Off, the words             document, sections 3.2, 6.2 and 7.2, state them
       accepted at a disable from Flush, Wait
       ready or Fill, the lanes' output after a
       lane reset with training on, and the
       shortest ctl_start_req low time, and the
       interface document's lane reset sentence
       was false while training was on
DF-41  A lane's underrun flag from before the     serious  The core side reports the underrun flag only     Bench test=reset_core_first seeds 1 and
       read side's first hold, such as its                 while the write side runs, as it reports the     2, failing on the RTL before the fix (test
       power-up value behind a lane clock that             overflow flag, so only a flag that the lane      plan, section 2)
       had not yet run, reached PSTAT after a              raised after it took the latest hold is shown
       core reset of minimum length and set the            (interface, sections 4.3 and 6.1). The other
       sticky lane-fault bit of IRQ_STATUS                 lane-to-core crossings are handshakes or are
                                                           read only while the write side runs
DF-42  The partition's floorplan stage solved its minor    The outline is fixed at the plan's 36.720 x      The target check compares the outline and
       outline from each synthesized netlist, and          72.400 um in the partition's settings, and the   the die with the specification, section
       the choice was not monotonic in the                 floorplan stage stops if the netlist and its     13.3, and fails on the partition at 37.584
       netlist's area: a smaller netlist took a            taps fill the core to other than 62% within one  x 70.240 um (``make test-check-targets``,
       wider partition, and the die grew to                point (specification, section 13.2)              CI). Release 1.6 (rel-18): 61.6% at the
       38,105.8 um2                                                                                         floorplan, die 38,029.3 um2
DF-43  The kit's RVT OR2x2 at the clock switch's  minor    The partition's ECO stage gives ``u_or`` the     Static timing of the routed partition at
       output falls 3 to 9 ps slower than it               SLVT flavour on the routed database, and repairs SS: the fall at ``u_or/Y`` 7.41 ps after
       rises at its edges, which shortens the              the shift hold that the earlier lane clock costs the rise before (rel-10), 4.38 ps
       lane clock's low phase                              (specification, section 7.1)                     after (rel-18). ``make
                                                                                                            rate-switch-timed``: 1.4867 ns at SS in
                                                                                                            the top run (1.4835 ns in rel-10)
DF-44  No bench run started a port's ready        minor    The bench run test=reset_power_up seed 1 with    tb/run_reset_bad_input.sh builds the bench
       register high with the core reset in                power_up_ready=1 writes that state into both     on a copy of the RTL without the ready
       force, the one power-up state from which a          ports before the first core_clk edge (test plan, register's reset and passes only when that
       ready register without its reset value              section 2). No RTL changed                       run fails on the reset window check of
       stays high into the core reset's window,                                                             tunN_ready (CI step reset_bad_input)
       so that fault passed every CI run
====== ========================================== ======== ================================================ ==========================================
