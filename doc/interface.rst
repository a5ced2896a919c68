.. ======================================================================
.. interface.rst            Ports, registers and resets seen from outside
.. ======================================================================

======================================
FRL Transmit Adapter (frltx) Interface
======================================

1. Design
=========

The FRL transmit adapter takes two tunnel streams from the USB4 router
on ``core_clk`` and sends each as HDMI FRL traffic on one port of four
lanes. It is set up and watched through one register port on
``core_clk``. Each lane is one copy of the partition ``frltx_lane`` and
drives its own ``phy_data`` bus on a lane clock that it selects from
the two PHY clocks of its port.

This document gives what is seen at the ports and registers of both
levels. How the block produces it is given in the specification.

An edge below is a rising edge of ``core_clk`` unless a lane clock is
named. An edge samples the values that its inputs held before it, and
a register output changes just after the edge that loads it.

2. Ports
========

2.1 Top level
-------------

The top-level ports are listed below. Edges are those of the die.
Every input is sampled by a register in the clock domain named, and
every output comes from a register.

======================= ===== ====== ============ ===========================================
Port                    Dir   Width  Clock        Function
======================= ===== ====== ============ ===========================================
``core_clk``            in    1      (clock)      Core clock, 0.943 ns, north centre
``core_rst_n``          in    1      core_clk     Core reset, active low, north centre
``phy_a_clk0``          in    1      (clock)      Port 0 lane clock, 12 Gb/s mode, 3.000 ns
``phy_a_clk1``          in    1      (clock)      Port 1 lane clock, 12 Gb/s mode, 3.000 ns
``phy_b_clk0``          in    1      (clock)      Port 0 lane clock, 8 Gb/s mode, 4.500 ns
``phy_b_clk1``          in    1      (clock)      Port 1 lane clock, 8 Gb/s mode, 4.500 ns
``phy_rst0_n``          in    1      async        Port 0 lane reset, active low
``phy_rst1_n``          in    1      async        Port 1 lane reset, active low
``tun0_valid``          in    1      core_clk     Port 0 tunnel word valid
``tun0_data``           in    64     core_clk     Port 0 tunnel word
``tun0_ready``          out   1      core_clk     Port 0 tunnel ready
``tun1_valid``          in    1      core_clk     Port 1 tunnel word valid
``tun1_data``           in    64     core_clk     Port 1 tunnel word
``tun1_ready``          out   1      core_clk     Port 1 tunnel ready
``reg_req``             in    1      core_clk     Register request
``reg_we``              in    1      core_clk     Register write, 0 for a read
``reg_addr``            in    10     core_clk     Register word address
``reg_wdata``           in    32     core_clk     Register write data
``reg_ack``             out   1      core_clk     Register acknowledge
``reg_rdata``           out   32     core_clk     Register read data
``reg_irq``             out   1      core_clk     Interrupt, active high
``phy_data0``           out   36     lane 0       Lane 0 characters to the PHY
...                     ...   ...    ...          ...
``phy_data7``           out   36     lane 7       Lane 7 characters to the PHY
``scan_clk``            in    1      (clock)      Scan shift clock, 10 ns
``scan_mode``           in    1      static       Test mode, 0 in the functional modes
``scan_en``             in    1      scan_clk     Scan shift enable
``scan_in``             in    20     scan_clk     Scan chain inputs
``scan_out``            out   20     scan_clk     Scan chain outputs
======================= ===== ====== ============ ===========================================

Scan chains 0 to 15 run through the lanes, two a lane: top chain 2k
is chain 0 of lane k and top chain 2k+1 is chain 1 of lane k. Chains 16
to 19 hold the top's own registers. In the RTL every ``scan_out`` bit
is tied low. Scan insertion on the database stitches the chains and
drives them.

2.2 Clock and reset pins
------------------------

The clock and reset pins are listed below with their periods. The PHY
clocks are asynchronous to ``core_clk``. Both PHY clocks of a port must
run in both functional modes, because each leg of a lane's clock
switch hands over on the edges of its own clock (specification, section
7.1). The minimum reset lengths are given in section 6.3.

=============== ========= ================= ==================================================
Pin             Period    Modes             Use
=============== ========= ================= ==================================================
``core_clk``    0.943 ns  func_12g, func_8g Core logic, tunnel and register ports
``phy_a_clk0``  3.000 ns  func_12g, func_8g Lanes of port 0 while ``PCTRL.rate`` is 0
``phy_a_clk1``  3.000 ns  func_12g, func_8g Lanes of port 1 while ``PCTRL.rate`` is 0
``phy_b_clk0``  4.500 ns  func_12g, func_8g Lanes of port 0 while ``PCTRL.rate`` is 1
``phy_b_clk1``  4.500 ns  func_12g, func_8g Lanes of port 1 while ``PCTRL.rate`` is 1
``scan_clk``    10.0 ns   scan_shift        Every clock root, through the test muxes. Held
                                            low in the functional modes
``core_rst_n``  (reset)   all               Core reset, synchronized to ``core_clk`` for both
                                            edges
``phy_rst0_n``  (reset)   all               Lane reset of port 0, asserted asynchronously and
                                            released through a synchronizer in each lane
``phy_rst1_n``  (reset)   all               Lane reset of port 1, as ``phy_rst0_n``
=============== ========= ================= ==================================================

In scan_shift the test muxes pass ``scan_clk`` to every clock root, so
``core_clk`` and the PHY clock pins are not used.

2.3 Lane partition
------------------

The ports of ``frltx_lane`` are listed below. Every input and output on
``core_clk`` except ``core_rst_n`` is registered at the partition edge.
``core_rst_n`` acts directly as the synchronous reset of the
partition's ``core_clk`` registers. Status outputs on ``core_clk`` are
synchronized inside the partition.

======================= ===== ====== ============ ===========================================
Port                    Dir   Width  Clock        Function
======================= ===== ====== ============ ===========================================
``core_clk``            in    1      (clock)      Core clock
``core_rst_n``          in    1      core_clk     Core reset from the top, already synchronized
``phy_a_clk``           in    1      (clock)      12 Gb/s lane clock of the port
``phy_b_clk``           in    1      (clock)      8 Gb/s lane clock of the port
``phy_rst_n``           in    1      async        Lane reset of the port, active low
``fifo_wr_en``          in    1      core_clk     Lane FIFO write
``fifo_wr_data``        in    72     core_clk     Lane FIFO word, four characters
``fifo_space``          out   5      core_clk     Free FIFO entries seen by the write side
``ctl_lane_id``         in    3      static       Lane number 0 to 7, tied at the top
``ctl_rate_sel``        in    1      core_clk     Lane clock select, 0 phy_a, 1 phy_b
``ctl_flush``           in    1      core_clk     Hold both FIFO pointers at their start
``ctl_train_en``        in    1      core_clk     Send training patterns
``ctl_train_sel``       in    2      core_clk     Training pattern
``ctl_start_req``       in    1      core_clk     Release request of the port
``ctl_lane_ready``      out   1      core_clk     Switch settled, lane out of reset and hold
``ctl_overflow``        out   1      core_clk     Sticky: a write found the FIFO full
``ctl_underrun``        out   1      core_clk     Sticky: a read found the FIFO empty
``rel_start_out``       out   1      lane         Release strobe, used from lanes 0 and 4
``rel_start_in``        in    1      lane         Release strobe of the port
``phy_data``            out   36     lane         Two characters per lane clock
``scan_mode``           in    1      static       Test mode
``scan_en``             in    1      (scan)       Scan shift enable
``scan_in``             in    2      (scan)       Scan chain inputs
``scan_out``            out   2      (scan)       Scan chain outputs
======================= ===== ====== ============ ===========================================

In the RTL the scan outputs are tied low. Scan insertion on the
database stitches the chains and drives them.

3. Tunnel Ports
===============

3.1 Transfer
------------

A word is transferred at every ``core_clk`` edge at which ``tunN_valid``
and ``tunN_ready`` are both high. ``tunN_ready`` comes from a register
and does not depend on ``tunN_valid``. The source may raise or drop
``tunN_valid`` at any edge, and may change ``tunN_data`` whenever no
transfer takes place. The words form the tunnel packets of the
specification, section 3.2.

The two tunnel ports are independent. Neither waits for the other, and
the words of one port never reach the lanes of the other.

3.2 Ready
---------

``tunN_ready`` is high when the port is enabled (``PCTRL.enable``), the
core domain is out of reset, the video buffer has more than R = 8 free
words and the auxiliary buffer has more than R_AUX = 8 free words. A
word joins these counts at the edge after it is accepted, so up to two
words beyond the reserve can still be accepted. The packer stages 8
video and 8 secondary words outside the SRAMs. With the drain stopped a
port therefore accepts 512 to 514 video words and 64 to 66 secondary
words in all, and the SRAMs never hold more than 506 and 58. A port
accepts one word per core cycle until a reserve is reached.

No accepted word is dropped for want of room. Words that a port still
holds when it reaches Off after a disable are discarded, and so are the
words that it still holds when an enable applies before it has reached
Off, with the tail of any packet that the disable cut (specification,
section 8). A core reset discards all held words.

Let A be the edge that raises the acknowledge of a ``PCTRL`` write.
When the write sets ``enable``, ``tunN_ready`` rises at edge A+2 if the
buffers have room. When it clears ``enable``, ``tunN_ready`` falls at
edge A+2, so words can still be accepted at edges A+1 and A+2. When
the disable finds the port in Flush, Wait ready or Fill, which move to
Off at edge A+1, these words are counted in ``WORDS`` and discarded
undecoded, so they change neither ``RATE`` nor ``HDRERR``.

4. Register Port
================

4.1 Protocol
------------

A request starts when ``reg_req`` rises, with ``reg_we``, ``reg_addr``
and ``reg_wdata`` valid. The master holds all four until the edge at
which it samples ``reg_ack`` high, and then keeps ``reg_req`` low for at
least one edge before the next request. The block ignores ``reg_req``
after an acknowledge until it has sampled it low.

Let E be the first edge that samples the request. ``reg_ack`` is raised
at edge E+2, so the master samples it high at edge E+3, and it is high
for exactly one cycle. The latency is the same for every address and
does not depend on tunnel or lane traffic. With ``reg_req`` low for one
edge between requests, the next request is first sampled at edge E+5.

A write takes effect at edge E+2, the edge that raises ``reg_ack``. A
read returns the register's value as it stands after edge E+1, one edge
before ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high and is 0 with the acknowledge of a write. While ``reg_ack`` is low,
``reg_rdata`` is 0, except in the one cycle of a read acknowledge that
a core reset withholds (section 6.1).

The block samples ``reg_addr`` at edge E and ``reg_we`` and
``reg_wdata`` at edge E+1, and ignores them at every other edge. A
request that is withdrawn after edge E is therefore still served, with
``reg_we`` and ``reg_wdata`` as they stood at edge E+1. This lies
outside the protocol and is given for the checkers of a master.

4.2 Register map
----------------

Addresses are word addresses. Unlisted addresses read 0 and ignore
writes. Port P registers lie at 0x010 + 0x010 x P. The registers are
listed below.

========= ============ ==== ================================================
Address   Name         Type Fields
========= ============ ==== ================================================
0x000     ID           RO   32'h46524C54
0x001     IRQ_STATUS   W1C  [0] port 0 released, [1] port 1 released,
                            [2] port 0 header error, [3] port 1 header error,
                            [4] port 0 lane fault, [5] port 1 lane fault,
                            [6] port 0 lane lost, [7] port 1 lane lost
0x002     IRQ_ENABLE   RW   [7:0], one per IRQ_STATUS bit
0x003     SCRATCH      RW   [31:0]
+0x0      PCTRL        RW   [0] enable, [1] rate (0 12 Gb/s, 1 8 Gb/s),
                            [2] train_en, [4:3] train_sel
+0x1      PSTAT        RO   [2:0] state, [3] rate in use, [7:4] lane ready,
                            [11:8] lane overflow, [15:12] lane underrun
+0x2      FILL         RO   [9:0] video fill F, [22:16] secondary words
                            written and not yet sent
+0x3      RATE         RO   [23:0] last timestamp value
+0x4      WORDS        RO   [31:0] tunnel words accepted, wrapping
+0x5      HDRERR       RO   [15:0] header errors, saturating
+0x6      VSTRIPES     RO   [31:0] video stripes written, wrapping
+0x7      ASTRIPES     RO   [31:0] secondary stripes written, wrapping
========= ============ ==== ================================================

Every register resets to 0 except ID. Bits outside the listed fields
read 0 and ignore writes. The lane fields of ``PSTAT`` are in lane
order: bit 4 + i, 8 + i and 12 + i belong to lane 4P + i. The
``PSTAT.state`` codes are those of the port controller (specification,
section 8).

``reg_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered. A lane
fault is the rise of any overflow or underrun flag of the port. A
released event is the move of the port into Run.

4.3 Fields
----------

Every field is listed below with its access type, its reset value and
what changes it. RW fields change only by a register write and RO
fields only by the hardware, so ``IRQ_STATUS`` is the one field that
both can change. No field clears on read, and a read changes nothing.
Only a core reset returns the counters and ``RATE`` to 0.

============ ======= ================= ==== ============ ===========================================
Register     Bits    Field             Type Reset        Changed by
============ ======= ================= ==== ============ ===========================================
ID           [31:0]  id                RO   32'h46524C54 Nothing
IRQ_STATUS   [7:0]   event bits        W1C  0            Set by the events of section 4.4, cleared by
                                                         a write of 1
IRQ_ENABLE   [7:0]   enable bits       RW   0            Register write
SCRATCH      [31:0]  scratch           RW   0            Register write
PCTRL        [0]     enable            RW   0            Register write
PCTRL        [1]     rate              RW   0            Register write
PCTRL        [2]     train_en          RW   0            Register write
PCTRL        [4:3]   train_sel         RW   0            Register write
PSTAT        [2:0]   state             RO   0 (Off)      Port controller
PSTAT        [3]     rate in use       RO   0            Port controller, in Flush once every lane
                                                         has taken the hold
PSTAT        [7:4]   lane ready        RO   0            ``ctl_lane_ready`` of each lane
PSTAT        [11:8]  lane overflow     RO   0            ``ctl_overflow`` of each lane. Set when a
                                                         lane FIFO write finds no free entry, 0 while
                                                         the lane's write side is held
PSTAT        [15:12] lane underrun     RO   0            ``ctl_underrun`` of each lane. Set when a
                                                         released lane finds its FIFO empty while it
                                                         sees the start request, 0 while the lane's
                                                         write side is held
FILL         [9:0]   video fill F      RO   0            Up by one for each video word written, down
                                                         by 4 for each video stripe. 0 while the
                                                         port is Off
FILL         [22:16] secondary words   RO   0            Up by one for each secondary word written,
                                                         down by 4 for each secondary stripe. 0
                                                         while the port is Off
RATE         [23:0]  pixel rate        RO   0            Each timestamp header. Kept while the port
                                                         is Off
WORDS        [31:0]  words             RO   0            Each transferred word. Wraps to 0
HDRERR       [15:0]  header errors     RO   0            Each header error. Stays at 16'hFFFF
VSTRIPES     [31:0]  video stripes     RO   0            Each video stripe written. Wraps to 0
ASTRIPES     [31:0]  secondary stripes RO   0            Each secondary stripe written. Wraps to 0
============ ======= ================= ==== ============ ===========================================

A lane's write side is held in Off and Flush, during a core reset and
during its lane reset, and stays held until its read side has taken
that hold and left it. Its read side is held during its lane reset and
while it sees the write side held (specification, section 6.2). The
lane flags are therefore cleared by the port's next start or restart,
and show only what a lane raised after it took the latest hold: a flag
from before the hold of a core reset or lane reset, such as a lane's
power-up value behind a lane clock that has not yet run, is never
shown in ``PSTAT`` and never sets a lane-fault bit.

4.4 Register updates
--------------------

The table below gives the edge at which a register first shows an
event. A read whose request is first sampled at edge E shows the events
that a register has taken up to edge E+1, so ``WORDS`` counts the words
transferred up to edge E-1.

================== ============================================== ==========
Register or output Event                                          Updated at
================== ============================================== ==========
``WORDS``          Tunnel word transferred at edge X              X+2
``HDRERR``         Header error in the word of edge X             X+2
Header error bit   Header error in the word of edge X             X+2
Released bit       ``PSTAT.state`` becomes Run at edge T          T+1
Lane lost bit      ``PSTAT.state`` leaves Fill, Run or Stop for a T+1
                   lost lane at edge T
Lane fault bit     An overflow or underrun bit of ``PSTAT`` rises T+2
                   at edge T
``reg_irq``        ``IRQ_STATUS`` or ``IRQ_ENABLE`` changes at    T+1
                   edge T
``PSTAT`` lanes    ``ctl_lane_ready``, ``ctl_overflow`` or        T+1
                   ``ctl_underrun`` of a lane changes at edge T
================== ============================================== ==========

A header error therefore raises an enabled ``reg_irq`` at edge X+3,
and a write that clears the last enabled bit lowers ``reg_irq`` at edge
E+3.

5. Lane Outputs
===============

Each lane drives its ``phy_data`` bus from a register on its lane
clock, two line characters per lane clock. The four lanes of a port
start their character blocks on the same lane clock and carry the
port's stripes in order. The formats are the specification's and are
found in the sections listed below.

================================================ =========================
Item                                             Specification section
================================================ =========================
Stripes, characters and the lane of each word    5.1
Release and its latency to ``phy_data``          6.3
Character blocks and gap words                   6.4
Scrambler                                        6.5
Reed-Solomon parity                              6.6
Line code                                        6.7
Output word, idle value and training patterns    6.8
================================================ =========================

6. Resets
=========

6.1 Core reset
--------------

Let K be the first edge that samples ``core_rst_n`` low and M the first
edge that samples it high again. The ports see the core reset at the
edges listed below.

================== =========================================================
Edge               Seen at the ports
================== =========================================================
K+2                ``tunN_ready`` and ``reg_ack`` are low from this edge
                   until the block is live again. It is the last edge at
                   which a tunnel word can be transferred or a raised
                   ``reg_ack`` sampled. Such a word is lost with the rest
                   of the buffered data
K+3                The block is cleared, and stays cleared at every edge
                   until M+2. Both ports are Off, every register holds
                   its reset value, and ``reg_irq`` and ``reg_rdata`` are 0
M+3                The block is live. ``reg_req`` is sampled again, and
                   ``tunN_ready`` stays low until the port is enabled
                   (section 3.2)
================== =========================================================

A register request first sampled at edge K-1 or earlier is acknowledged
as usual, at edge K+1 at the latest. A request first sampled at edge K
or later is not acknowledged. A write first sampled at edge K can
change its register at edge K+2, and the reset clears it again at edge
K+3. A request that the master still holds at edge M+3 is served as
one first sampled there, with ``reg_ack`` raised at edge M+5.

Every lane sends 36'h0 from the sixth lane clock edge after edge K+3
at the latest, or the seventh if a synchronizer takes one more clock to
resolve, until its port is released again. A training setting that the
partitions loaded at edge K+3 or before and that a lane has not yet
taken is sent first, and that lane then sends 36'h0 at most nine lane
clocks and five ``core_clk`` cycles after edge K+3 (specification,
section 6.8).

At the partition, ``fifo_space``, ``ctl_lane_ready``, ``ctl_overflow``
and ``ctl_underrun`` are 0 from the first edge that samples the
partition's ``core_rst_n`` low. The partition's input register of
``ctl_flush`` holds 1 while its ``core_rst_n`` is low, so the write
side's hold stays on through the release. After the release,
``fifo_space`` stays 0 until both sides of the FIFO have taken the
hold and then shows D while ``ctl_flush`` is sampled high
(specification, section 6.2). ``ctl_lane_ready`` stays 0 until the
partition samples ``ctl_flush`` low and the write side has restarted
after that hold (specification, section 6.9). ``ctl_overflow`` and
``ctl_underrun`` stay 0 until the write side has restarted after that
hold, so neither shows a flag that the lane raised before its read side
took the hold, whatever the lane's state at power-up and however late
its lane clock first runs.

6.2 Lane reset
--------------

The four lanes of port N send 36'h0 from the first lane clock edge
after ``phy_rstN_n`` falls until the lane reset is released in the
lane. Then, once each lane has taken the training setting that the
core side sends again after the reset (specification, section 6.8),
they send the training pattern, from its seed, while
``PCTRL.train_en`` is 1, and otherwise 36'h0 until the port is released
again. The port controller sees the lanes stop reporting ready and
restarts the port as the specification gives in section 8, which
``PSTAT`` shows. In Fill,
Run or Stop this sets the port's lane-lost bit of ``IRQ_STATUS``.

At power-up the registers can hold any value, and the lane clock
switch may have to hand over to phy_a before the lane clock runs. From
power-up the lanes therefore send 36'h0 once ``phy_rstN_n`` has been low
for its minimum length (section 6.3).

``tunN_ready`` is not affected, so the tunnel port goes on accepting
words while its buffers have room. The register port, the written
registers, the counters and the other port are not affected.

At the partition, ``ctl_lane_ready`` is 0 from the first ``core_clk``
edge after ``phy_rst_n`` falls, and so is ``fifo_space`` until both
sides of the FIFO have taken the hold (specification, section 6.2); a
fall that finds the hold of a flush already taken leaves ``fifo_space``
at D. ``ctl_lane_ready`` stays 0 until the lane reset is released and
the write side has restarted. A fall that leads that edge by less than the clear time of the lane reset synchronizer
(its flops' clear-to-output delay) takes effect at the next edge, and
the same holds for ``phy_data`` at the lane clock.

6.3 Minimum reset length
------------------------

The following table gives each reset's minimum length. It covers the
synchronizer stages, the pipelines and the handshakes that the reset
must clear.

================ =========================================================
Reset            Minimum low time
================ =========================================================
``core_rst_n``   16 ``core_clk`` cycles
``phy_rstN_n``   4 cycles of the slower PHY clock (18 ns), with
                 ``core_clk`` running
================ =========================================================

7. Collisions
=============

7.1 Top level
-------------

The cases in which two requests meet on one address or resource are
listed below with their outcome. E is the first edge that samples a
register request, A the edge that raises its acknowledge (E+2), X the
edge of a tunnel transfer, and K and M the reset edges of section 6.1.
The last column names the run of the testbench that checks the outcome
(``collisions`` is the collision bench of the test plan, section 3), or
RTL where the outcome is stated from the RTL and is not tested.

=============================== ======================================================= =====================
Case                            Outcome                                                 Checked by
=============================== ======================================================= =====================
W1C write meets a set           A write of 1 to an ``IRQ_STATUS`` bit applies at edge   ``test=registers``
                                E+2. An event that sets the same bit at that edge wins,
                                and the bit stays set. A bit set at an earlier edge is
                                cleared. A write of 0 changes nothing
Write meets a hardware update   Only ``IRQ_STATUS`` can be changed by both, as in the   ``test=registers``
                                row above. A write to a read-only register or an
                                unlisted address is ignored, so the hardware's value
                                stands, and is acknowledged as any write, with
                                ``reg_rdata`` 0
Read meets an update            The read returns every field as it stands after edge    ``collisions``
                                E+1, so an update at edge E+1 or earlier is seen and a  (``WORDS``,
                                later one is seen by the next read. For a word          ``HDRERR``,
                                transferred at edge X, ``WORDS``, ``HDRERR`` and the    ``IRQ_STATUS``);
                                header error bit are seen when X is at most E-1         RTL for the others
Read of a sticky field          No field clears on read. ``IRQ_STATUS`` bits stay set   ``collisions``,
                                until written with 1, and the lane flags of ``PSTAT``   ``test=release``
                                until the lane's next hold (section 4.3)
``HDRERR`` at its end           ``HDRERR`` stays at 16'hFFFF, and every further header  ``collisions``
                                error still sets its ``IRQ_STATUS`` bit
Counter at its end              ``WORDS``, ``VSTRIPES`` and ``ASTRIPES`` wrap to 0      RTL
Enable write meets an event     Both registers change at the same edge T, and           RTL
                                ``reg_irq`` follows both at edge T+1
``PCTRL`` write in any state    The write applies at edge E+2. From then on the port    ``test=states``
                                controller acts on ``PCTRL`` as it stands, during a
                                rate switch as in any other state, by the rules of the
                                specification, section 8. The state can change at edge
                                E+3 at the earliest. ``train_en`` and ``train_sel``
                                apply in every state
Two register requests           Cannot occur. The protocol allows one request at a      ``test=registers``
                                time, held until its acknowledge. A request still held
                                after its acknowledge is served once
Request withdrawn early         A request seen at edge E alone is served, with          ``collisions``
                                ``reg_ack`` raised at edge E+2 (section 4.1)
Tunnel word as ready falls      Decided by the transfer rule (section 3.1). The edge    ``test=rates``,
                                that lowers ``tunN_ready`` still samples it high, so    ``collisions``
                                the word is transferred. From the next edge the word
                                waits. At the reserve this gives the counts of section
                                3.2. After a write that clears ``enable``, the last
                                word is transferred at edge A+2
Tunnel word while ready is low  No transfer. The word waits, and the source may change  ``test=workload``
                                ``tunN_valid`` and ``tunN_data``
Words on both tunnel ports      Both are transferred at one edge. The ports are         ``test=workload``
                                independent, and each counts in its own ``WORDS``
Core reset and register request A request first sampled at edge K or later gets no      ``test=registers``,
                                acknowledge. If the master still holds it at edge M+3,  ``test=reset_access``
                                it is served after the reset (section 6.1)
Core reset and tunnel word      The word is transferred if the edge is K+2 or earlier,  ``test=core_reset``,
                                and is lost with the rest of the buffered data          ``test=reset_access``
Lane reset and register port    No effect on a register request                         ``test=reset_access``
Lane reset and tunnel word      No effect on the transfer                               ``test=reset_access``
Core reset and lane reset       Each acts as it does alone, and the order of assertion  ``test=reset_min``,
                                and release is free                                     ``test=reset_power_up``
=============================== ======================================================= =====================

The reset runs assert the two resets alone and together. Other overlaps
of a core reset and a lane reset are stated from the RTL.

7.2 Lane partition
------------------

The cases below meet at the partition's ports. The partition bench
(test plan, section 4) drives these ports directly, and its runs are
marked partition below. The top's bench reaches them only through the
top's pins. X is the ``core_clk`` edge that samples ``fifo_wr_en`` at the
partition.

=============================== ======================================================= ===============================
Case                            Outcome                                                 Checked by
=============================== ======================================================= ===============================
Write with no free entry        The word is written when ``fifo_space``, as it stands   partition ``test=collisions``
                                after edge X, is not 0. Otherwise it is dropped and
                                ``ctl_overflow`` rises at edge X+1. The top never
                                writes without a free entry
Write during a write-side hold  Dropped without a flag, whatever ``fifo_space`` shows.  partition ``test=collisions``
                                ``fifo_space`` is 0 from the edge after the one that    and ``test=holds``. RTL for
                                first samples the hold (the first high ``ctl_flush``,   the word sampled at the first
                                for a flush) until both sides have taken it, and a      edge
                                word sampled at that first edge is still written
Write and read in one cycle     A write and a read pointer step seen in the same        partition ``test=collisions``
                                ``core_clk`` cycle leave ``fifo_space`` as it was
Flag meets a hold               The hold wins. ``ctl_overflow`` and ``ctl_underrun``    partition ``test=collisions``
                                are 0 while the write side is held, which lasts until   and ``test=release``. The
                                the read side has left the hold. A write with no free   top's ``test=release`` clears
                                entry sampled at the first edge of a flush counts as    underruns by a restart, and
                                before the hold, so ``ctl_overflow`` is set at the next ``test=reset_core_first``
                                edge and falls at the edge after it                     checks a power-up flag
``rel_start_in`` meets a hold   A strobe sampled while the read side is held is         partition ``test=collisions``.
                                ignored, and the lane stays unreleased until a later    RTL for a hold that begins at
                                strobe. A hold that begins at the same lane clock edge  the same edge
                                wins
``ctl_rate_sel`` changes        The clock switch follows at any time, with no pulse     ``test=rate_switch``,
                                shorter than the shorter half period of the two PHY     ``make probes`` (pulse widths),
                                clocks. The lane clock stops during the hand-over, so   partition ``test=rates``
                                the top changes ``ctl_rate_sel`` only in Flush, once
                                every lane has taken the hold
``ctl_start_req`` during a hold The release strobe is sent, and the held lanes ignore   partition ``test=collisions``
                                it. A new release strobe needs ``ctl_start_req`` low
                                for at least 10 core cycles while the lane clock runs
``ctl_train_en`` in any state   The pattern replaces ``phy_data`` whether the lane is   ``test=training``, partition
                                released or not, and the data path runs on              ``test=training``
=============================== ======================================================= ===============================
