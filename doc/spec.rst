.. ======================================================================
.. spec.rst                 FRL transmit adapter specification
.. ======================================================================

=====================================
FRL Transmit Adapter (frltx)
=====================================

1. Design
=========

The FRL transmit adapter takes two DisplayPort streams that the USB4
router tunnels to it and sends each as HDMI fixed-rate-link (FRL)
traffic on one HDMI port of four lanes. It is built in ASAP7 with
``core_clk`` at 0.943 ns (1.06 GHz).

Each port has a tunnel ingress stage, a decapsulator, a video elastic
buffer of 512 x 64 bits in four SRAM banks, an auxiliary buffer of
64 x 64 bits in one SRAM, an FRL packer, a rate loop and a port
controller. These sit in the top level ``frltx``. Each of the eight
lanes is one copy of the hardened partition ``frltx_lane`` (instances
``u_lane0`` to ``u_lane7``). Lanes 0 to 3 serve port 0 and lanes 4 to 7
serve port 1.

The character, block, header, scrambler, line code and training
formats in this document are the project's own. The Reed-Solomon code
is the one given in HDMI Intel FPGA IP User Guide, section Reed-Solomon
(RS) Forward Error Correction (FEC) Generation and Insertion. The
design does not claim conformance to the licensed HDMI specification.

The following table lists the two levels with their sizes. The
partition was first planned at 20,000 cells. At the largest accepted
FIFO depth it holds less than half of that, so its planned size is
corrected to the placed figure. The whole design then holds about
97,000 placed cells.

======== ============== ======= =========== ===============================
Level    Module         Copies  First plan  Placed, run place-2
======== ============== ======= =========== ===============================
Top      ``frltx``      1       18,000      21,861 of its own
Lane     ``frltx_lane`` 8       20,000      9,435 each at depth 27
======== ============== ======= =========== ===============================

1.1 Parameters
--------------

The lane FIFO depth is the only parameter. It is set once in
``frltx_lane`` and is never overridden by an instance.

=================== ======= ========= ======================================
Parameter           Default Range     Use
=================== ======= ========= ======================================
``LANE_FIFO_DEPTH`` 27      16 to 27  Entries of 72 bits in each lane FIFO
=================== ======= ========= ======================================

1.2 RTL Freeze
--------------

The RTL and the design descriptions were frozen at commit 3c19d4c,
after the first routed runs of both levels had called for no further
change to them. An RTL change after the freeze must name its reason in
its commit message: a report, a review finding or a failing test.

2. Ports
========

The ports of both levels are listed in the interface document, section 2.

3. Tunnel Ingress and Decapsulation
===================================

3.1 Transfer
------------

The transfer and ready rules of the tunnel ports are given in the
interface document, section 3.

3.2 Tunnel packets
------------------

The tunnel stream is a sequence of packets. Each packet is one header
word followed by L payload words. The first word accepted after a core
reset, or after the port is enabled, is a header. The header layout is
the project's own and is given below.

============ ========= ===================================================
Bits         Field     Meaning
============ ========= ===================================================
[63:60]      kind      1 video, 2 secondary data, 3 timestamp
[59:56]      (spare)   Ignored
[55:48]      length    L, the payload words that follow, 0 to 255
[47:24]      (spare)   Ignored
[23:0]       value     Timestamp: pixel rate, see section 5.2
============ ========= ===================================================

The decapsulator handles each kind as follows.

============ ==============================================================
Kind         Handling
============ ==============================================================
Video        The L payload words are written in order into the video buffer.
Secondary    L must be a multiple of 4. The L words are written in order
             into the auxiliary buffer. Audio samples and InfoFrames both
             travel as secondary data.
Timestamp    ``value`` becomes the port's pixel rate (``RATE`` register and
             rate loop) at the edge after the header is accepted. Payload
             words, if any, are discarded.
Other        Header error. The L payload words are discarded.
============ ==============================================================

A secondary header whose length is not a multiple of 4 is also a
header error, and its L words are discarded. Each header error
increments ``HDRERR`` and sets the port's header error interrupt.
Words that are discarded are still accepted and counted in ``WORDS``.

4. Buffers
==========

4.1 Video buffer
----------------

Each port has a video buffer of 512 words of 64 bits, built from four
``fakeregfile_128x64`` banks. Word address A (0 to 511, modulo 512)
lies in bank A[1:0] at row A[8:2]. One word can be written and one read
in every cycle. A read is issued to one bank. Its data passes a 2:1
selection between the two banks of each mirrored pair, then a 2:1
selection between the pairs, and is registered. A word is never read
before the cycle after the one in which it is written.

4.2 Auxiliary buffer
--------------------

Each port has an auxiliary buffer of 64 words of 64 bits in one
``fakeregfile_64x64``. It holds secondary data in arrival order.

4.3 SRAM wrappers
-----------------

Both SRAMs are used through the wrappers ``frltx_sram_128x64`` and
``frltx_sram_64x64``. Each SRAM has a read port (``rclk``, ``ren_in``,
``raddr_in``, ``rdata_out``) and a write port (``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``, ``wmask_in``), both on ``core_clk``. A read
returns the word at ``raddr_in`` after the rising edge at which
``ren_in`` is high, and holds it until the next read. A write stores
``wdata_in`` at ``waddr_in`` in the bits where ``wmask_in`` is high. The
project's behavioural model of each macro follows these rules. The
design never reads and writes one address at the same edge.

5. Packer and Rate Loop
=======================

5.1 Stripes and characters
--------------------------

A character is 18 bits, the 2-bit kind in bits [17:16] and the
16-bit body in bits [15:0]. The kinds are listed below.

====== =========== =============================================
Kind   Name        Body
====== =========== =============================================
2'b00  Gap         16'h0000 before scrambling
2'b01  Video       16 bits of a video word
2'b10  Secondary   16 bits of a secondary word
2'b11  Control     Block start and parity characters (lane only)
====== =========== =============================================

The packer writes one stripe at a time: one 72-bit word into each of
the port's four lane FIFOs in the same cycle. A stripe carries four
buffer words, one per lane, or is a gap stripe. Buffer word W of a
stripe (W = 0 to 3, in buffer order) goes to the port's lane W. A
72-bit lane word holds four characters. Character J (J = 0 to 3) lies in
bits [18J+17:18J] and carries bits [16J+15:16J] of its buffer word, so
character 0 is sent first. All four characters of a lane word have the
kind of the stripe.

A video stripe takes the next four video words in buffer order. A
secondary stripe takes the next four secondary words. A gap stripe
holds sixteen gap characters. As a result, lane W of a port carries
the video words 4n+W and the secondary words 4n+W of its port, each in
order, with gap characters between them.

The packer never writes a lane FIFO that has no free entry. It counts
each stripe as in flight for exactly 3 cycles after its write register,
until the top's registered copy of ``fifo_space`` shows it. A
write to a full FIFO would be dropped by the lane and flagged in
``ctl_overflow``.

5.2 Rate loop
-------------

The timestamp value is the pixel rate P as video words per core cycle
in units of 2^-24. The rate loop keeps a phase accumulator in the same
units, 27 bits wide, and the video fill F, the words that are written
and not yet sent in a stripe, staged words included. The pixel rate
is kept across Off and is cleared only by a core reset. The phase is
cleared in Off, by an enable that applies before Off (section 8) and by
a core reset, and gains P in every other state.

Each cycle the rate loop registers one decision for the next stripe
slot. A slot exists when the port is in Run, the packer has write
credit, and no decision was registered in the previous cycle, so each
decision sees the one before it applied. That allows one stripe every
two cycles, against the 0.16 that the drain needs. In Fill every slot is a gap stripe, and in the other states the
packer does not write. The decision is made in this order:

1. Secondary, when four secondary words are staged and either the last
   data stripe was not secondary or video is not due.
2. Video, when video is due: four video words are staged, and the
   phase is at least 4.0 words (2^26) or F is at least 384.
3. Gap, otherwise.

Every cycle the phase gains P and saturates at 2^27 - 1. A video stripe
takes 2^26 from the gained value, or clears it when that value is below
2^26. A secondary or gap
stripe leaves it alone. Both candidate next values of the phase and of
F are computed every cycle, and the registered decision selects one,
so the decision reaches both within two core cycles. The phase
saturates while no slot comes, and the longest wait is the five lane
clocks of each block that read no FIFO word. Once P is high enough to
reach the cap in that wait, video leaves below P, and the fill rule
then holds F near 384, so video leaves as fast as it arrives.

The secondary rule lets the auxiliary buffer drain even mid-line and
while the rate loop chooses gaps, so a full auxiliary buffer never
blocks the video behind it. The fill rule lets video drain when no
timestamp has arrived.

6. Lane Partition
=================

6.1 Lane FIFO
-------------

Each lane has a FIFO of ``LANE_FIFO_DEPTH`` (D) words of 72 bits in
flip-flops, written on ``core_clk`` and read on the lane clock. Both
pointers count modulo 2D through the indices S to S+2D-1 of the
reflected Gray code of the smallest power-of-two length P not below
2D, with S = (P - 2D)/2. The window is symmetric about the middle of the
code, so the wrap from S+2D-1 to S also changes one bit. For D = 24,
P = 64 and the indices run from 8 to 55. Each pointer crosses to the
other side through a two-stage synchronizer.

``fifo_space`` is D minus the fill seen by the write side, registered.
While the write side is held it is 0, except that in a flush or a lane
reset it shows D once both sides have taken the hold (section 6.2). A
write with no free entry is dropped and sets the sticky
``ctl_overflow``.

6.2 Holds and resets across the FIFO
------------------------------------

The write side is held while the partition's ``core_rst_n`` is low,
while ``ctl_flush`` is high, and while the lane reset is active as seen
through a synchronizer. The read side is held while the lane reset is
active and while the write side's hold, seen through a synchronizer, is
high. A held side takes no transfer and treats its copy of the other pointer
as S. The write side's hold is a four-phase handshake with the read
side: the write pointer returns to S only once the read side is held,
and the write side stays stopped, with ``fifo_space`` at 0, until the
read side has left its hold. After a lane reset alone, the read side
stays held until it sees the write pointer back at S. No hold is ever
too short to cross. A request for a hold is kept until the read side
has taken it, so a request that ends while the write side still waits
for the read side to leave an earlier hold gets a full hold too.

The hold is taken once the write side's hold, its echo and the read
side's hold, the last two through synchronizers, are all seen high. In
a flush or a lane reset, ``fifo_space`` then shows D, and it returns to
0 at the edge after the one that samples the end of the request.
Port control reads this as the lane having taken the hold.
Outside these holds each pointer changes by at most one bit per clock
of its own side, the read pointer as seen on the core side changes by
at most one bit per core clock, and the write pointer as seen on the
lane side moves forward by at most D and stays in the window. The RTL
asserts all three.

A read side hold clears the release, the block counter and the lane's
underrun flag. ``ctl_overflow`` and ``ctl_underrun`` are 0 while the
write side is held, and the write side stays held until the read side
has left the hold, so both show only what the lane raised after it took
the latest hold. A lane's power-up flag behind a lane clock that has
not yet run is therefore never shown.

6.3 Release
-----------

The lane synchronizes ``ctl_start_req`` into the lane clock and drives
``rel_start_out`` high for one lane clock when the synchronized request
rises. The top connects ``rel_start_out`` of lane 0 to ``rel_start_in``
of lanes 0 to 3 and that of lane 4 to lanes 4 to 7, so the strobe
reaches the four lanes of a port on the same lane clock edge. A lane is
released at the first edge that samples ``rel_start_in`` high while its
read side is not held. It stays released until a hold.

The first block start characters appear on ``phy_data`` exactly
L_REL = 2 lane clocks after the edge that samples ``rel_start_in``
(the limit is 8). The latency is the same on every
lane, because the partition is one layout.

6.4 Character blocks
--------------------

A released lane sends character blocks of 510 characters, 255 lane
clocks, back to back. Lane clock n of a block (n = 0 to 254) carries
two characters as listed below.

============ =========================================================
Clocks       Characters
============ =========================================================
0            Block start: control characters 16'h5C7E, then 16'hA381
1 to 250     Payload: characters 0 and 1 of a FIFO word at odd n, and
             characters 2 and 3 of the same word at the next clock
251 to 254   Parity: eight control characters
============ =========================================================

A block carries 125 FIFO words. If the FIFO is empty when a word is
due, the lane sends four gap characters in its place and leaves its
read pointer. That sets the sticky ``ctl_underrun`` when
``ctl_start_req``, as seen in the lane, is high. A port that is being
stopped drains its FIFOs that way without flagging them.

6.5 Scrambler
-------------

Payload characters are scrambled. Control characters are not. The
scrambler is a 16-bit LFSR with the polynomial x^16 + x^5 + x^4 + x^3 + 1
in Galois form: one step is ``l = {l[14:0], 1'b0} ^ (l[15] ? 16'h0039 :
16'h0000)``. A payload character's body is XORed with the state, and
the state then takes 16 steps. Character 0 of a lane clock therefore
uses the state S and character 1 the state after 16 steps. The state is
loaded with ``{ctl_lane_id, 13'h1D0F}`` at block start, so each block
is scrambled from the same seed and each lane from its own.

6.6 Reed-Solomon parity
-----------------------

The lane computes four interleaved RS(255,251) codewords over GF(2^8)
with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator
x^4 + 15x^3 + 54x^2 + 120x + 64. The message of a block is its first 502
characters (block start and scrambled payload), taken as bytes in the
order sent: at lane clock n, byte 4n is bits [15:8] of character 0,
then bits [7:0] of character 0, bits [15:8] and [7:0] of character 1.
Byte k goes to codeword k mod 4, so each codeword receives 251 bytes,
first byte as the highest power. The parity of a codeword is the
remainder of the message times x^4 divided by the generator, with
coefficients r3, r2, r1, r0. At lane clock 251 + i (i = 0 to 3),
character 0 is ``{r(3-i) of codeword 0, r(3-i) of codeword 1}`` and
character 1 is ``{r(3-i) of codeword 2, r(3-i) of codeword 3}``.

6.7 Line code
-------------

The 16b/18b encoder turns each character into an 18-bit line character
L. The body goes out unchanged in L[15:0]. Each kind bit is sent as the
parity of one half of the character: L[17] = kind[1] ^ (^L[15:8]) and
L[16] = kind[0] ^ (^L[7:0]). A receiver recovers the kind from the
parity of each 9-bit half, and a single-bit error in a half is seen as
a change of kind.

6.8 Output and training
-----------------------

``phy_data[17:0]`` carries the first line character of a lane clock
and ``phy_data[35:18]`` the second. A lane that is neither released nor
training sends 36'h0.

While ``ctl_train_en`` is high, as seen in the lane, the lane sends the
training pattern chosen by ``ctl_train_sel`` in place of everything
else. Its data path continues, and the characters that it reads are
not sent. The patterns are the project's own.

====== =================================================================
Select Pattern on ``phy_data`` each lane clock
====== =================================================================
0      36'h00003FFFF (low-frequency square wave)
1      36'hAAAAAAAAA (clock pattern)
2      PRBS-15, below
3      Lane marker: ``{~M, M}`` with M = ``{2'b11, 13'h1E35, ctl_lane_id}``
====== =================================================================

The PRBS-15 generator holds a 15-bit state s and takes 36 steps per lane
clock. One step computes b = s[14] ^ s[13] and sets s = {s[13:0], b}.
The bit of step i (i = 0 to 35) goes to ``phy_data[i]``. The state is
loaded with ``{1'b1, ctl_lane_id, 11'h5A5}`` on every lane clock on which
training is off, so a pattern starts from the seed. A lane reset loads
the seed too, so after it the pattern starts again from the seed while
training stays on.

The partition's input registers of ``ctl_train_en`` and ``ctl_train_sel``
load a held copy of both, which crosses into the lane clock domain with a
toggle handshake. A new copy is loaded only when the lane has taken the
previous one, so the copy is stable whenever the lane registers it, and
the lane changes enable and select together at one lane clock edge. Each
lane clock therefore sends a word of the old setting or of the new one.
After a lane reset the lane keeps training off until it has taken the
copy that the core side sends again once the reset has ended.

A setting that the input registers sample at ``core_clk`` edge K is
loaded at edge K+1 when the handshake is idle, and reaches ``phy_data``
at the fourth or fifth rising lane clock edge after edge K+1. The
handshake time, from a load until the handshake is idle again, is at most
four lane clocks and five ``core_clk`` cycles (16.7 ns at 12 Gb/s,
22.7 ns at 8 Gb/s). A setting sampled before then waits, and the lane is
then sent the setting that the input registers hold when its handshake
becomes idle, so a setting that stands for a shorter time can be skipped.

Each lane of a port has its own handshake. Settings sampled at least one
handshake time apart reach the four lanes of a port at most one lane
clock apart. Settings that follow each other faster can reach the lanes
at different times, and a lane can skip one that another lane sends, but
every lane sends the last setting at most nine lane clocks and five
``core_clk`` cycles after the edge that samples it.

6.9 Lane status
---------------

``ctl_lane_ready`` is high when the clock switch has settled on the
clock that ``ctl_rate_sel`` selects, the lane reset is released, the
partition samples ``ctl_flush`` low, and the write side has restarted
after the read side took the latest hold (section 6.2). It is 0 while
``ctl_flush`` is sampled high. A read side that is still leaving an
earlier hold, or that sees a hold late behind a stopped lane clock, is
therefore never reported ready. Ready is computed from synchronized
copies of these conditions in the core domain, so it is valid while the
lane clock is stopped during a switch.

7. Clocks
=========

7.1 Clock switch
----------------

Each lane selects its lane clock through its own glitch-free switch,
``frltx_lane_clock_switch``, instance ``u_clock_switch``. Each leg has an
enable register in its own clock domain, clocked on the falling edge
behind a two-stage synchronizer, and a kit AND gate (``u_gate_a``,
``u_gate_b``). An OR gate (``u_or``) joins the legs and its output is
the lane clock root. A leg's enable rises only after the other leg's
enable, seen through its synchronizer, has fallen, so no output pulse
is shorter than the shorter half period of the two input clocks. After
the lane reset the switch runs on its phy_a leg, so the lane logic is
clocked during reset. While ``scan_mode`` is high the switch is forced
to its phy_a leg.

In the layout ``u_or`` is the SLVT flavour of the kit's OR2x2, which the
partition's ECO stage gives it on the routed database (the same
footprint and pins, so no wire changes): the RVT OR2x2 falls 3 to 9 ps
slower than it rises at the edges that it sees there, and the SLVT one
0 to 3 ps, and the difference shortens the lane clock's low phase
(section 7.3).

7.2 Test clock muxes
--------------------

At the top, ``scan_clk`` enters every clock root through a test mux
selected by ``scan_mode``: one at the ``core_clk`` entry and one at each
PHY clock pin. The muxes are the wrapper ``frltx_clock_mux``.

7.3 Timed rate switch
---------------------

The pulse and restart requirements of the clock switch are checked in a
timed simulation of the routed netlists (``make rate-switch-timed``).
OpenSTA writes the SDF of a corner from the final SPEF with the Liberty
of that corner alone. The simulation takes the late delays at SS and
the early delays at FF. The cell models are generated from the same
Liberty, with one module path for each delay arc, so that every arc in
the SDF has a path to annotate. The PHY clocks at the die pins are
exact: 3.000 and 4.500 ns with a 50% duty cycle and no jitter.

Two runs are made at each corner. The top run simulates the routed top
netlist with the routed partition netlist in each of its eight places,
annotated from one SDF of the whole design. The partition run places the
routed partition, with its own SDF, in each of the eight places under
the RTL top. The RTL top has no delays, its test clock muxes included,
so its outputs to a partition are made to reach the partition pins
0.40 ns after the ``core_clk`` edge, inside the partition's input
budget, and the release strobe from lane 0 reaches the other lanes of
the port without delay.

Both runs play the same sequence on both ports at once, with tunnel
traffic on both ports throughout. Port 0 starts at 12 Gb/s and port 1 at
8 Gb/s, so each step switches the two ports in opposite directions.

==== ============= ============================================================
Step State         Action
==== ============= ============================================================
1    Idle          Both ports enabled from reset. Port 1 moves to phy_b
2, 3 Data          Rate changed in Run, both ways
4, 5 Training      Rate changed in Run with the PRBS-15 pattern on, both ways.
                   The pattern then ends
6, 7 Idle          Port disabled to Off, then enabled at the other rate, both
                   ways
8    Data          Rate changed in Run. The lane reset of each port is
                   asserted for 20 ns, 21.0 ns (port 0) and 18.0 ns (port 1)
                   after ``ctl_rate_sel`` changes at the port's first lane.
                   Port 0's reset then falls just after its new leg has
                   started (17.96 ns after the change in zero delay), and
                   port 1's while both legs are off. The run fails if a
                   reset meets another state of the legs
==== ============= ============================================================

**Pulse.** A pulse is measured at the output pin Y of the kit OR gate
``u_or`` of each lane's switch (``u_laneN/u_clock_switch/u_or/Y``, the
root of the lane clock). From 40 ns after both resets are released to
the end of the run, every change of the pin is timed to 1 fs, and the
time between two successive changes is one high or one low pulse. Each
pulse must be at least 1.5 ns long. A module path in the simulator
drops any pulse that is shorter than its own delay, so a runt made at
the gates could vanish before it reaches Y. The same measurement is
therefore also made, without delay, on the OR of the two input pins of
``u_or`` and on the AND-OR of the four input pins of ``u_gate_a`` and
``u_gate_b``, as the routed wires deliver them. A pulse during which,
or in the 5 ns before which, either gate's enable pin changes is
counted at a handover, and any other pulse between handovers.

**Restart.** After each release, the restart of a lane is the time at
which its ``phy_data`` die pin first shows the two block start
characters. It is assigned to the last rising edge, at or before that
time, of the port's PHY clock pin in use. The four lanes of a port must
be assigned the same edge at every restart. In training the pattern
hides the block start, so the first block start after the pattern ends
stands for the restarts of steps 4 and 5. The run also lists the first
edge of the new leg at each switch output. That edge may differ between
lanes, because each lane synchronizes its select by itself.

The simulator cannot take every delay in the SDF as written. The table
below lists each case and how it was handled.

============================== ===============================================
Delay                          Handling
============================== ===============================================
Conditional delays (COND)      Icarus ignores the condition. Each path takes
                               its unconditional delay, or else the largest
                               (SS) or smallest (FF) of its conditional ones
Timing checks                  Not simulated. Setup, hold and pulse width
                               checks are sign-off's static timing
Register files                 Behavioural model without delays. The
                               Liberty has a typical view only, and the wires
                               at their pins are left out (at most 84 ps)
Wires through a module port    A wire that crosses a partition boundary, or
                               comes from a pin of the simulated design, is
                               added to the delays of the paths from the pin
                               that it feeds, because Icarus cannot place a
                               wire delay on a net through a module port
Wires to ``scan_mode`` inputs  The wires into the clock gates' SE pins cross
of the clock gates             the boundary into a pin without a path and
                               are left out (at most 213 ps). ``scan_mode``
                               is constant in the functional runs
Wires from tie cells           Left out. Their nets are constant
Wires to die pins              Left out, at most 2 ps
Escaped names                  Replaced by plain identifiers in a copy of
                               each netlist and in the SDF
============================== ===============================================

The runs of release 1.6 (run rel-18) are listed below. Each pulse
figure is the shortest over all eight lanes.

========= ====== ===================== ===================== =================== ============
Run       Corner Shortest high, ns     Shortest low, ns      Restarts on one     Result
                 (handover / between)  (handover / between)  edge
========= ====== ===================== ===================== =================== ============
Partition SS     1.5039 / 1.5039       1.4961 / 1.4961       all, both ports     FAIL
Partition FF     1.5007 / 1.5007       1.4993 / 1.4993       all, both ports     FAIL
Top       SS     1.5122 / 1.5122       1.4867 / 1.4867       all, both ports     FAIL
Top       FF     1.5045 / 1.5045       1.4953 / 1.4953       all, both ports     FAIL
========= ====== ===================== ===================== =================== ============

No pulse at a handover is shorter than the pulses between handovers.
The low phase of phy_a misses 1.5 ns in steady running, by the
difference between the rise and fall delays of the cells from the PHY
clock pin to Y. Static timing of the routed partition at SS, with the
pin driven by a 10 ps edge, gives the fall at Y 4.38 ps after the
rise: 2.86 ps in ``clkbuf_0_phy_a_clk`` and
2.14 ps in ``clkbuf_1_0__f_phy_a_clk`` (BUFx12f LVT, the tree builder's
buffers between the pin and ``u_gate_a``), -0.38 ps in ``u_gate_a``
(AND2x2 RVT) and -0.25 ps in ``u_or`` (OR2x2 SLVT), and 1.70 ps in all
at FF. The top run adds the top's
PHY clock path, whose test clock mux (AO22x2) gave 7.5 ps and whose
clock buffers about 1 ps in route-16's top run. With an input clock of
exactly 50% duty cycle, any path whose rise and fall delays differ makes
one phase shorter than 1.5 ns, so the requirement cannot be met as
written at 12 Gb/s.

The four lanes of a port restart on one edge at every restart of every
run. Up to route-18, port 0 restarted twice in step 8, and the run
counted the second restart as a miss. The cause was in the bench: its
reset task waited on ``@(rate_sel[4 * port])``, and Icarus does not
wake on a bit picked by an automatic argument, so both ports' tasks
woke on port 1's change. Port 0's reset then fell in Run, about 37 ns
after its first restart, and the port restarted again, as section 8
requires of a lane that stops being ready in Run. The task now watches
the whole vector and compares the port's bit. With port 0's reset swept
from 0 to 150 ns after the change in 1.5 ns steps in zero delay, every
reset up to the first block character at the pins gave one restart,
and every later one two, each on one edge for the four lanes. The
shortest-pulse miss stands in ``signoff/pending`` under
``rate_switch_timed``.

The top run reads its SDF in one file for the top and one for each
partition, each annotated in its own scope, because Icarus searches a
scope by name one entry at a time. With one file for the whole design
the annotation had not reached half of it after 25 minutes. With the
four runs side by side on one thread each, a top run took 23 to 32
minutes, of which 21 to 30 minutes were annotation and simulation, and
a partition run 10 to 15 minutes.

8. Port Control
===============

Each port has a controller with the states listed below. The state is
readable in ``PSTAT``.

====== ============ ========================================================
Code   State        Action
====== ============ ========================================================
0      Off          Lane FIFOs flushed, buffers and decapsulator cleared,
                    ``tunN_ready`` low
1      Flush        ``ctl_flush`` high. Waits until every lane has taken
                    the hold (``fifo_space`` above 0, read from the
                    fourth cycle of Flush on), then drives the new
                    ``ctl_rate_sel``, waits 16 cycles and releases the
                    flush
2      Wait ready   Waits until all four lanes report ready
3      Fill         Packer writes gap stripes only. Waits until every
                    lane FIFO holds at least 4 words (``fifo_space``
                    from 1 to D - 4, since a stopped write side shows
                    0)
4      Run          ``ctl_start_req`` high, packer writes every kind.
                    Lasts at least 32 cycles
5      Stop         ``ctl_start_req`` low, packer stopped. Waits until
                    every lane FIFO is empty and 64 more cycles pass, so
                    that the last stripe has left the lanes
====== ============ ========================================================

Setting ``PCTRL.enable`` moves Off to Flush. Flush reads
``fifo_space`` only from its fourth cycle, when the flush has passed
the partition's input register, its ``fifo_space`` register and the
packer's copy, so neither the clock switch nor the release of the flush
comes before every lane has taken the hold of this flush. A lane that
is not ready for an earlier reason, such as the end of an earlier hold,
a lane reset or a clock hand-over, does not count. In Run, a change of
``PCTRL.rate`` moves to Stop and then Flush, and clearing
``PCTRL.enable`` moves to Stop and then Off. Run keeps
``ctl_start_req`` high for at least 32 cycles, so that the request
reaches the slowest lane clock and the lanes are released (about 25
cycles at 4.500 ns). A rate change or disable that arrives earlier takes
effect when those cycles end, as ``PCTRL`` then stands, so a change
that is undone within them leaves the port in Run. In Flush, Wait ready and
Fill, which hold no data stripes, a rate change restarts Flush and a
disable moves to Off. A lane that stops reporting
ready in Fill, Run or Stop (a lane reset) moves the port to Flush at
once, and sets the lane-lost interrupt. A disabled port then moves on
to Off at the next edge, except from Fill and Stop, which move to Off
directly. The stripes in the lane FIFOs are then
lost, and the stripes that follow the restart are the packer's next
ones, in order and the same on all four lanes. A rate change or a
disable loses no stripe.

Stop ends as ``PCTRL`` then stands, in Flush when ``PCTRL.enable`` is 1
and in Off when it is 0. A Stop that a rate change began therefore ends
in Flush also when the rate has been set back, and a Stop that a
disable began ends in Flush when the port has been enabled again.

A disable closes the tunnel port at once (interface document, section
3.2), so it can cut a packet. The words that the port holds when it
reaches Off are discarded. An enable that applies before the port has
reached Off, in Run's first 32 cycles or in Stop, discards the words
that the port still holds in the same way. At edge A+2 of the enabling
write (interface document, section 3.2) the decapsulator, both buffers,
the packer's staged words and the rate loop's fill and phase are
cleared as in Off, and the first word accepted after that edge is a
header. The tail of the cut packet is discarded with them, so a
secondary packet cut 1 to 3 words into a stripe shifts no later
secondary stripe and waits for no further secondary data. The stripes
that the packer has written into the lane FIFOs by edge A+2 are sent.
Run goes on, and Stop ends in Flush. The pixel rate is kept.

The top does not see D. Port control takes D as the largest
``fifo_space`` that a lane has reported since the core reset, which is
the value that an idle FIFO shows once its holds are released.

9. Resets
=========

9.1 Core reset
--------------

The core reset as the ports see it is given in the interface document,
section 6.1. ``core_rst_n`` passes two synchronizer stages on
``core_clk`` for both edges, so ports change only at clock edges. The
ready and acknowledge outputs take their reset from the second stage,
and one more register stage resets the core logic and drives the
partitions' ``core_rst_n``, so the logic is cleared one edge after
ready and acknowledge fall.

A core reset alone clears both ports to Off and empties all buffers.
The lanes see their write side held and hold their read sides. The lane
resets and the clock switches are not affected, except that
``ctl_rate_sel`` returns to 0 and the switches move to phy_a.

9.2 Lane reset
--------------

The lane reset as the ports see it is given in the interface document,
section 6.2. ``phy_rstN_n`` is asserted asynchronously and released
through a synchronizer in each lane, and separately in each leg of the
clock switch. A lane reset alone clears the lane logic and both FIFO
pointers of the port's four lanes. The core side of each FIFO is held
once it sees the reset, and the port controller restarts the port as in
section 8.

9.3 Minimum reset length
------------------------

The minimum length of each reset is given in the interface document,
section 6.3.

10. Registers
=============

The register port and the register map are given in the interface
document, section 4.

11. Throughput
==============

The drain of one port at 12 Gb/s is 4 lanes x 2 characters x 333.33 MHz
x 500/510 = 2.61 G payload characters per second, or 0.616 video words
per core cycle. At 8 Gb/s it is two thirds of that. The ingress accepts
one word per core cycle until a reserve is reached. The workload run of
the top-level testbench prints ``FIGURE ingress_words_per_kcycle N``,
1000 times the words accepted divided by the core cycles from the first
valid to the last acceptance, over a burst of 400 back-to-back words of
mixed tunnel packets into an empty buffer while the port runs. The
specification requires 1000.

12. Power
=========

Static IR drop is at most 3% of the supply on each rail, shared as 2.0%
at the top and 1.0% in a partition, because the drops of the two
levels add. The partition's grid ends in M5 straps that are its supply
pins. The top joins them with M6 straps and carries its grid to M8 and
M9, where the chip's grid feeds it. Each SRAM is taken at its Liberty
power at the workload activity (5.8 mW) plus 4 mW, 9.8 mW in all, so
each SRAM has its own straps on M5 and M7.

The top's IR analysis must carry the current of all eight partitions.
Each partition's power comes from its own analysis with the workload
activity of the top-level testbench, and is applied at that
partition's supply pins. The analysis fails when a partition has no
power value. The top's own analysis alone would load the grid with
less than a quarter of the design's cells and miss the drop that the
partitions' FIFO write sides cause at 1.06 GHz.

13. Floorplan
=============

13.1 Targets
------------

The die is a rectangle of about 3:1. The eight partitions sit in one
row along the south edge, in lane order, at 62% utilization, with
channels of at most 10 um between them. The north strip holds the top's
logic and the ten SRAMs, flush with the north edge, in the kit's R0,
MX, MY or R180 orientations, each pair's pin edges facing a shared logic
column. The tunnel and register pins stand on the north edge, the PHY
pins on the south edge. The locked limits add a goal of at most
32,200 um2 for the die.

13.2 Smallest die
-----------------

Each quantity below is in um. With partitions of width w and height h
(w h fixed by the partition's cells and taps at 62%), channels c_i,
edge margins e_x and e_s, SRAMs of height H and r strip rows of
0.27 um, the die is

    W = 8 w + (c_1 + ... + c_7) + 2 e_x
    D = e_s + h + H + 0.27 r, rounded up to a row, plus 1.08

The SRAMs may not be turned a quarter, so H is 33.6 whatever the logic
needs. Channels and edge margins are whole steps of 0.432 um, so that
the partitions' pins stay on the site and M5 track grids.

``scripts/die_bounds.py`` evaluates these for the partition's cells and
taps at RTL freeze (1,547.3 um2) and prints the table below. The first
part lets the partition's outline follow the die, and picks the outline
nearest 3:1; the last column gives the smallest die of any aspect. The
second part keeps the partition as built (36.720 x 72.400 um).

======= ====== ====== ==== ================= ================= =======
Channel Edge x Edge s Rows Partition          Die at about 3:1  um2
======= ====== ====== ==== ================= ================= =======
4.320   2.160  2.160  24   37.584 x 70.24    335.23 x 113.67   38,106
4.320   2.160  2.160  12   37.584 x 70.24    335.23 x 110.43   37,020
4.320   2.160  2.160  4    36.720 x 72.40    328.32 x 110.43   36,256
2.160   1.296  2.160  12   38.880 x 68.08    328.75 x 108.27   35,594
2.160   1.296  2.160  4    37.584 x 70.24    318.38 x 108.27   34,471
1.296   0.864  1.080  4    38.880 x 68.08    321.84 x 105.03   33,803
======= ====== ====== ==== ================= ================= =======

Any aspect allows about 28,100 to 33,600 um2, but only as a square or a
die taller than it is wide. At about 3:1, even with channels of 1.3 um,
which hold no cell between the partitions' halos, and four strip rows,
which hold none under the SRAMs' halos, the die stays above 33,800 um2.
The goal of 32,200 um2 is therefore out of reach under the targets of
section 13.1: the 33.6 um SRAM height, taken whole into every outline,
and the single row of partitions that sets the width leave no 3:1
outline that small.

======= ====== ====== ==== ========================= =======
Channel Edge x Edge s Rows Die, partition as built   um2
======= ====== ====== ==== ========================= =======
4.320   2.160  2.160  24   328.32 x 115.83 (2.83:1)  38,029
4.320   2.160  2.160  12   328.32 x 112.59 (2.92:1)  36,966
4.320   2.160  2.160  4    328.32 x 110.43 (2.97:1)  36,256
2.160   1.296  2.160  12   311.47 x 112.59 (2.77:1)  35,069
2.160   1.296  2.160  4    311.47 x 110.43 (2.82:1)  34,396
1.296   0.864  1.080  4    304.56 x 109.35 (2.79:1)  33,304
======= ====== ====== ==== ========================= =======

The partition is built on the outline of the second part. Its flow
settings fix it at 36.720 x 72.400 um instead of solving it from the
synthesized netlist, so that the die does not move with the netlist's
area, and the floorplan stage stops if the netlist and its taps fill
the core to other than 62% within one point. In release 1.6 (runs
rel-10 and rel-16, which share the floorplan) they fill 61.6% of it
(1,540.7 of 2,501.9 um2). The target check of each level
(``make check-lane``, ``make check-top``) compares the partition's
outline and the top's die with the table of section 13.3, and fails on
the partition at 37.584 x 70.240 um (``make test-check-targets``).

13.3 Floorplan as built
-----------------------

The floorplan attempts of the closure record (fl-1 to fl-5) tried a
shorter strip, narrower channels and a taller partition. Each either
overflowed at global route, moved the die away from 3:1, or spread the
top's clock, so the outline keeps the partition as built and 4.32 um
channels. The strip was 12 rows taller than the SRAMs up to route-17;
with 12 rows the global router detoured the clock nets into and along
the rows under the SRAMs, which the packers' lane-write nets fill, and
the top's registers spread over 165 ps or more at global route. With 24
rows (trial ck-9 of the closure record, section 9) they spread over
34.5 ps, for 2.9% more die area, and from route-18 on the strip has 24:

================================ =============================================
Item                             As built
================================ =============================================
Die                              328.32 x 115.83 um, 2.83:1, 38,029.3 um2
Partitions                       36.720 x 72.400 um at x = 2.16 + 41.04 i um,
                                 y = 2.16 um, R0, lane order west to east
Outline and utilization          the partition's outline is fixed in its flow
                                 settings, and its netlist and taps fill 61.6%
                                 of its core at the floorplan and 71.0%
                                 routed; the top fills 37.9% of the die
                                 outside the partitions, routed (release 1.6,
                                 run rel-18)
Channels, edge margins           4.32 um; 2.16 um at west, east and south
North strip                      33.6 um SRAMs flush with the core's north
                                 edge, 24 rows under them
SRAMs of each port               far pair, near pair and auxiliary SRAM, each
                                 pair mirrored about a 6.48 um logic column,
                                 4.32 um between pairs; port 1 mirrors port 0
                                 about the die's middle
Keep-outs                        the strip beside SRAM edges without pins, and
                                 a 0.54 um halo round every macro
Pins                             tunnel, register, clock, reset and test pins
                                 at the north edge's middle; phy_data straight
                                 below each partition's own pins; each port's
                                 PHY clocks and reset in the channel at the
                                 middle of its partitions
Supply grid                      M1 and M2 rails; M5 pairs at 5.4 um, and two
                                 pairs in each logic column; M6 at 5.4 um
                                 landing on the partitions' M5 straps; M7 at
                                 10.8 um; each SRAM its own M5 and M7 pairs; M8
                                 at 5.4 um and M9, the block's supply pins, at
                                 10.8 um
Grid below the partitions        each M5 pair in the rows below the partitions
                                 moved in 0.144 um steps to stand 0.144 um
                                 clear of every partition and die pin on the
                                 south edge, and at most 6.48 um apart; the M6
                                 pair there at least 0.5 um below the
                                 partitions' edge
================================ =============================================

14. Clocks at the Top
=====================

``core_clk`` enters at the north edge's middle and passes the test
clock mux. From the mux:

- the SRAM branch: one BUFx12f beside the root, one per port, and one
  beside each SRAM's clock pins, ahead of the register trunk (design
  review DF-10);
- the partition trunk, south of the partitions (DF-9): a BUFx12f in
  the rows south of each partition, straight below its core_clk pin on
  the north edge, whose wire runs north over the partition on M6 and
  M7; a binary tree of BUFx12f over those eight buffers in the same
  rows, with a repeater on every branch longer than 42 um; and a feed
  from a BUFx12f beside the mux down the centre channel to the tree's
  first buffer. North of the partitions the packers' lane-write nets
  fill the east-west tracks, and the global router took the trunk's
  branches there 150 um round (closure record, section 9);
- the port branch: the registers on tunnel and register port paths
  (216) on a tree of their own, built by the tree builder from a
  BUFx12f on the root net, with buffers ahead of it until its
  registers' mean arrival lies within 8 ps of the other registers' on
  placement parasitics (DR-6);
- the register tree: the tree builder's, over the top's other
  registers, with buffers of 4 to 12 drive; each branch buffer further
  than 15 um from the centre of its loads is moved there (DF-18); the
  sinks of each leaf further than 10 um apart form groups, each with a
  copy of the leaf buffer at its centre; and a leaf whose sinks see
  more than 50 ps of clock slew at the slow corner at global route is
  split or moved among them (DF-19).

The register and port trees' common root is delayed by whole BUFx12f
stages until the top's registers and the partitions' registers (their
pin arrival plus the partition's internal latency from its slow view,
about 160 ps) lie within 10 ps at the tree stage. Clock nets route on
M4 to M7.

Each port's two PHY clocks enter at a south pin in the channel at the
middle of its four partitions, pass a test mux beside the pin, and
reach the four partitions through a binary tree of three BUFx12f
stages 1 um below their pins (DF-13). In scan_shift the PHY clock pins
and core_clk must reach each partition together, since the partition's
shift constraints clock all three with scan_clk: BUFx4f buffers on each
PHY mux's scan_clk input, which only shift uses, bring the mean PHY pin
arrival of its four partitions within half a buffer (9 ps) of their
mean core_clk arrival on placement parasitics. That was release 1.0's
structure. There the two paths part 52 ps from the scan_clk pin, and
with the 5% derates on the roughly 300 ps that each then runs alone,
flat timing misses shift hold inside the partitions (DF-20). From
commit 3c13926 on, the muxes' scan_clk input is taken from the
partition trunk, at the input of the trunk buffer over the port's four
partitions, beside which the muxes stand, as in release 1.1; a partition's three clock
pins then share about 223 ps of path at SS, and trial sh-1 met flat
shift hold by 4.0 ps at SS and 2.0 ps at FF (release record, section 7).

The partition allows the top 30 ps between the scan_clk arrivals at its
core_clk pin and at its PHY clock pins in shift. Its shift hold repair
therefore times every path between the core_clk pin's tree and the PHY
pins' trees with 40 ps of hold uncertainty, the SDC's 10 ps plus that
budget, and paths within one pin's tree with 10 ps. For that pass the
clock gates' test enable is held at 0, so that the FIFO entries behind
the gates are timed as well. The repair, like the partition's sign-off,
takes each pin with its SDC's driving cell and times the partition's
own wiring from the pin to the cells behind it, so the budget holds at
the pins. ``make clock-report`` measures it at the top, without
derates: for each cell that a partition's clock pin drives, the flat
arrival less the cell's arrival in a session of the partition alone
(``scripts/sta/partition_session.tcl``: its scan_shift SDC, the same
corner, its final SPEF), and for each partition the spread of those
differences over its three pins, of the early values and of the late
ones. The spread of the flat arrivals at the cells themselves, which
also counts the partition's own wiring (about 8 ps at SS, the PHY
pins' wires being the longer), is reported beside it.

Measured on release 1.1's extracted layout, which release 1.2's build
(run rel-4) repeats byte for byte (run rel-3, ``make
clock-report``, flat, with every partition's SPEF, propagated arrival
at the register clock pins without derates): core_clk insertion at
most 496.3 ps at SS and 298.1 ps at FF, against 595 ps; skew over every
core_clk register, the partitions' FIFO write sides included, 80.7 ps
at SS and 47.7 ps at FF (with the 5% derates on the unshared path, at
most 126.3 and 75.1 ps), against 100 ps; the port registers within
26.6 ps of their mean at SS and 20.3 ps at FF, against 30 ps; lane
clock insertion to the output registers 332.5 to 343.6 ps at SS. In
shift each partition's three clock pins lie 17.4 to 23.2 ps apart at SS
and 6.4 to 9.9 ps at FF against the 30 ps budget above (run cr-1,
``make clock-report`` on rel-3's databases, and rel-4); at the cells behind them
the spread is 26.0 to 31.8 ps at SS and 12.9 to 16.6 ps at FF, which
rel-3's own clock report judged, from the cells, with lane 4 at SS
1.8 ps over. Release 1.0 (run rel-1, route-18's layout) gave a skew of 58.0
ps at SS. With the shift tap, trial sh-1's tree stage took a thirteenth
trunk round, which put one more buffer ahead of the register tree
(release record, section 7).
