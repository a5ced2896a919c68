// ======================================================================
// frltx_tb_test.svh        Test sequences of the top-level testbench
// ======================================================================

class frltx_tb_test;

  // ----------------------------------------------------------------------
  // Register map and port states
  // ----------------------------------------------------------------------

  localparam logic [9:0]  ADDRESS_ID         = 10'h000;
  localparam logic [9:0]  ADDRESS_IRQ_STATUS = 10'h001;
  localparam logic [9:0]  ADDRESS_IRQ_ENABLE = 10'h002;
  localparam logic [9:0]  ADDRESS_SCRATCH    = 10'h003;
  localparam logic [31:0] ID_VALUE           = 32'h46524C54;

  localparam int PCTRL    = 0;
  localparam int PSTAT    = 1;
  localparam int FILL     = 2;
  localparam int RATE     = 3;
  localparam int WORDS    = 4;
  localparam int HDRERR   = 5;
  localparam int VSTRIPES = 6;
  localparam int ASTRIPES = 7;

  localparam int STATE_OFF   = 0;
  localparam int STATE_FLUSH = 1;
  localparam int STATE_WAIT  = 2;
  localparam int STATE_FILL  = 3;
  localparam int STATE_RUN   = 4;
  localparam int STATE_STOP  = 5;

  localparam int IRQ_RELEASED     = 0;
  localparam int IRQ_HEADER_ERROR = 2;
  localparam int IRQ_LANE_FAULT   = 4;
  localparam int IRQ_LANE_LOST    = 6;

  // ----------------------------------------------------------------------
  // Limits of the specification and of the bench
  // ----------------------------------------------------------------------

  localparam realtime     PHY_A_PERIOD             = 3.000;
  localparam realtime     PHY_B_PERIOD             = 4.500;
  localparam int          CORE_RESET_CYCLES        = 16;
  localparam realtime     PHY_RESET_TIME           = 18.0;
  localparam int          VIDEO_ACCEPTED_LEAST     = 512;
  localparam int          AUXILIARY_ACCEPTED_LEAST = 64;
  localparam int          READY_LAG_WORDS          = 2;
  localparam int          FIFO_DEPTH_MOST          = 27;
  localparam int          LOST_STRIPES_MOST        = FIFO_DEPTH_MOST + 5;
  localparam int          RUN_LEAST_CYCLES         = 32;
  localparam int          STOP_CYCLES              = 64;
  localparam int          FLUSH_CYCLES             = 16;
  localparam int          RELEASE_LATENCY          = 2;
  localparam int          CROSSING_CLOCKS          = 4;
  localparam realtime     DRIVE_DELAY              = 0.2;
  localparam realtime     STEP                     = 0.05;
  localparam logic [23:0] RATE_FULL                = 24'hFFFFFF;
  localparam int          WRAP_STOPS               = 80;
  localparam realtime     WRAP_RUN_STEP            = 5.0;
  localparam int          RELEASE_LATENCY_MOST     = 8;
  localparam int          RELEASE_STARTS           = 5;
  localparam realtime     CORE_SLOW_PERIOD         = 7.0;
  localparam realtime     CORE_SLOW_TIME           = 1500.0;

  // ----------------------------------------------------------------------
  // Partition record of the reset probe (tb/frltx_tb_reset_probe.sv)
  // ----------------------------------------------------------------------

  localparam int      PROBE_RATE_SEL       = 0;
  localparam int      PROBE_FLUSH_FALL     = 1;
  localparam int      PROBE_READY_RISE     = 2;
  localparam int      PROBE_FIRST_WRITE    = 3;
  localparam int      PROBE_START_REQUEST  = 4;
  localparam int      PROBE_RELEASE_STROBE = 5;
  localparam int      PROBE_BLOCK_START    = 6;
  localparam int      PROBE_ENABLE_A       = 7;
  localparam int      PROBE_ENABLE_B       = 8;
  localparam int      PROBE_CORE_RESET     = 9;
  localparam int      PROBE_EVENTS         = 10;
  localparam int      PROBE_CORE_ZERO_EDGE = 7;
  localparam realtime PROBE_START_TIME     = 0.1;

  static int      probe_agents = 0;
  static bit      probe_checking = 0;
  static bit      probe_random_start = 0;
  static realtime probe_time [2][PROBE_EVENTS];

  // Lanes whose underrun flag is still set when the core reset ends, in a
  // run that powers up with the flags set (frltx_tb.sv); -1 until counted
  static int      power_up_flags_at_release = -1;

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  virtual frltx_tb_bus bus;
  int                  seed;
  logic [4:0]          pctrl [2];
  logic [7:0]          irq_expected;
  int                  rate_change_edge [2];
  realtime             rate_change_time [2];
  int                  latency_limit;

  function new(virtual frltx_tb_bus bus, int seed);
    this.bus  = bus;
    this.seed = seed;
    for (int port = 0; port < 2; port++) begin
      pctrl[port]            = '0;
      rate_change_edge[port] = -1;
      rate_change_time[port] = 0.0;
    end
    irq_expected  = '0;
    latency_limit = RELEASE_LATENCY_MOST;
  endfunction

  task run(string name);
    realtime limit = test_limit_ns(name);
    if (limit == 0.0) begin
      fail({"unknown test ", name});
      return;
    end
    fork
      begin
        #(limit);
        for (int port = 0; port < 2; port++)
          $display("port %0d: %0d words to send, %0d video and %0d secondary words per lane due, lanes %s, %0d releases",
                   port, traffic[port].queue.size(), scoreboards[port].pending(0),
                   scoreboards[port].pending(1), lane_status[port].idle ? "idle" : "running",
                   lane_status[port].releases);
        fail($sformatf("watchdog: test %s did not finish within %0.0f ns", name, limit));
        $finish;
      end
    join_none

    self_check();
    if (name == "reset_power_up")
      initial_reset_minimum();
    else if (name == "reset_core_first")
      initial_reset_core_first();
    else
      initial_reset();
    run_test(name);

    if (lane_status[0].samples == 0 || lane_status[1].samples == 0)
      fail("the lanes were never sampled");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
  endtask

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  function logic [9:0] port_address(int port, int offset);
    return 10'(16 + 16 * port + offset);
  endfunction

  function bit mapped(logic [9:0] address);
    return address <= 10'h003 || (address >= 10'h010 && address <= 10'h017) ||
           (address >= 10'h020 && address <= 10'h027);
  endfunction

  task reg_write(logic [9:0] address, logic [31:0] data);
    register_port.write(address, data);
  endtask

  task reg_read(logic [9:0] address, output logic [31:0] data);
    register_port.read(address, data);
  endtask

  task reg_expect(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, value, expected));
  endtask

  task set_port(int port, bit enable, bit rate, bit train_enable = 0,
                logic [1:0] train_select = 2'd0);
    bit rate_changed = rate != lane_status[port].expect_b;

    pctrl[port] = {train_select, train_enable, rate, enable};
    if (enable)
      traffic[port].enabled = 1;
    lane_status[port].set_rate(rate);
    reg_write(port_address(port, PCTRL), 32'(pctrl[port]));

    // The write takes effect at the edge that raises reg_ack, one before
    // the edge that samples it
    if (rate_changed) begin
      rate_change_edge[port] = register_port.ack_edge - 1;
      rate_change_time[port] = register_port.ack_time - bus.core_period;
      lane_status[port].end_previous_rate(rate_change_time[port] + old_release_ns(port));
    end
    if (!enable) begin
      repeat (3) @(posedge bus.core_clk);
      traffic[port].enabled = 0;
    end
  endtask

  task read_state(int port, output int state, output logic [31:0] status);
    reg_read(port_address(port, PSTAT), status);
    state = int'(status[2:0]);
  endtask

  task wait_state(int port, int state, int limit_cycles, string what);
    logic [31:0] status;
    int          now;
    int          start = bus.core_edges;
    forever begin
      read_state(port, now, status);
      if (now == state)
        break;
      if (bus.core_edges - start > limit_cycles) begin
        fail($sformatf("port %0d did not reach state %0d (%s), PSTAT %08h", port, state, what,
                       status));
        break;
      end
    end
  endtask

  task start_port(int port, bit rate);
    set_port(port, 1, rate);
    wait_state(port, STATE_RUN, 4000, "start");
    irq_expected[IRQ_RELEASED + port] = 1;
  endtask

  task start_ports(bit rate0, bit rate1);
    set_port(0, 1, rate0);
    set_port(1, 1, rate1);
    wait_state(0, STATE_RUN, 4000, "start");
    wait_state(1, STATE_RUN, 4000, "start");
    irq_expected[IRQ_RELEASED]     = 1;
    irq_expected[IRQ_RELEASED + 1] = 1;
  endtask

  // Header errors set their bit whenever the scoreboard saw one
  task check_irq_status(string what);
    for (int port = 0; port < 2; port++)
      if (scoreboards[port].header_error_event)
        irq_expected[IRQ_HEADER_ERROR + port] = 1;
    reg_expect(ADDRESS_IRQ_STATUS, 32'(irq_expected), what);
  endtask

  // ----------------------------------------------------------------------
  // Restart bounds
  // ----------------------------------------------------------------------

  // A change that meets the first 32 cycles of Run takes effect at their
  // end, by which time the lanes are released. Their block start follows
  // L_REL lane clocks later and is sampled at the next lane clock.
  function realtime old_release_ns(int port);
    realtime old_period = pctrl[port][1] ? PHY_A_PERIOD : PHY_B_PERIOD;
    return RUN_LEAST_CYCLES * bus.core_period + (RELEASE_LATENCY + 1) * old_period;
  endfunction

  // From the move into Run to the block start on the pins
  function realtime release_ns();
    return RUN_LEAST_CYCLES * bus.core_period + (RELEASE_LATENCY + 1) * PHY_B_PERIOD;
  endfunction

  // From a rate change to Run at the new rate, with full lane FIFOs and
  // every lane clock taken at 4.500 ns. Core cycles: the rest of Run, the
  // wait in Stop, Flush, four gap stripes of Fill at one every two cycles
  // with their three cycles of credit, three crossings into the core
  // (FIFO empty, lanes not ready, lanes ready) and one register at each
  // end of four core_clk ports. Lane clocks: the drain of a full FIFO, at
  // two a word and five a block for its start and parity, and four
  // crossings into the lanes (hold, both switch legs, hold release).
  function realtime restart_ns();
    int core_cycles = RUN_LEAST_CYCLES + STOP_CYCLES + FLUSH_CYCLES + 2 * 4 + 3 +
                      3 * CROSSING_CLOCKS + 2 * 4;
    int lane_clocks = 2 * FIFO_DEPTH_MOST + 5 + 4 * CROSSING_CLOCKS;
    return core_cycles * bus.core_period + lane_clocks * PHY_B_PERIOD;
  endfunction

  // ----------------------------------------------------------------------
  // Traffic and waits
  // ----------------------------------------------------------------------

  task wait_accepted(int port, int limit_ns, string what);
    realtime start = $realtime;
    while (!traffic[port].empty()) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("port %0d: %0d words still wait for ready (%s)", port,
                       traffic[port].queue.size(), what));
        return;
      end
      #(10.0);
    end
  endtask

  task wait_drained(int port, int limit_ns, string what);
    realtime start = $realtime;
    while (!(traffic[port].empty() && scoreboards[port].drained())) begin
      if ($realtime - start > limit_ns) begin
        show_port(port);
        fail($sformatf("port %0d: %0d video and %0d secondary words per lane not seen (%s)",
                       port, scoreboards[port].pending(0), scoreboards[port].pending(1), what));
        return;
      end
      #(10.0);
    end
    scoreboards[port].check_consumed_equal();
  endtask

  task show_port(int port);
    logic [31:0] value [8];
    for (int offset = PCTRL; offset <= ASTRIPES; offset++)
      reg_read(port_address(port, offset), value[offset]);
    $display("port %0d: PCTRL %08h PSTAT %08h FILL %08h RATE %08h WORDS %08h HDRERR %08h VSTRIPES %08h ASTRIPES %08h",
             port, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
    $display("port %0d: the bench expects FILL %0d, WORDS %0d, VSTRIPES %0d, ASTRIPES %0d, %0d video stripes received",
             port, scoreboards[port].video_fill(), scoreboards[port].words, scoreboards[port].stripes[0],
             scoreboards[port].stripes[1], scoreboards[port].consumed[0][0]);
  endtask

  task wait_both_drained(int limit_ns, string what);
    fork
      wait_drained(0, limit_ns, what);
      wait_drained(1, limit_ns, what);
    join
  endtask

  task wait_idle(int port, int limit_ns, string what);
    realtime start = $realtime;
    while (!lane_status[port].idle) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("port %0d lanes did not stop (%s)", port, what));
        return;
      end
      #(1.0);
    end
  endtask

  // The drained port's registers against the scoreboard
  task check_port_registers(int port, string what);
    frltx_tb_port_scoreboard board = scoreboards[port];
    reg_expect(port_address(port, PSTAT), {24'h0, 4'hF, pctrl[port][1], 3'(STATE_RUN)},
               $sformatf("PSTAT %0d %s", port, what));
    reg_expect(port_address(port, FILL),
               {9'h0, 7'(board.staged[1].size()), 6'h0, 10'(board.video_fill())},
               $sformatf("FILL %0d %s", port, what));
    reg_expect(port_address(port, RATE), {8'h0, board.rate}, $sformatf("RATE %0d %s", port, what));
    reg_expect(port_address(port, WORDS), 32'(board.words), $sformatf("WORDS %0d %s", port, what));
    reg_expect(port_address(port, HDRERR), 32'(board.header_errors),
               $sformatf("HDRERR %0d %s", port, what));
    reg_expect(port_address(port, VSTRIPES), 32'(board.stripes[0]),
               $sformatf("VSTRIPES %0d %s", port, what));
    reg_expect(port_address(port, ASTRIPES), 32'(board.stripes[1]),
               $sformatf("ASTRIPES %0d %s", port, what));
  endtask

  task check_reset_values(string what);
    reg_expect(ADDRESS_ID, ID_VALUE, {"ID ", what});
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, {"IRQ_STATUS ", what});
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", what});
    reg_expect(ADDRESS_SCRATCH, 32'h0, {"SCRATCH ", what});
    for (int port = 0; port < 2; port++)
      for (int offset = PCTRL; offset <= ASTRIPES; offset++)
        reg_expect(port_address(port, offset), 32'h0, $sformatf("port %0d register %0d %s", port,
                                                                 offset, what));
    if (bus.reg_irq !== 1'b0)
      fail({"reg_irq is high after a reset ", what});
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // Starts a new record of both ports once their lanes have stopped
  task forget_ports();
    for (int port = 0; port < 2; port++) begin
      traffic[port].flush();
      scoreboards[port] = new(port);
      pctrl[port]       = '0;
    end
    irq_expected = '0;
  endtask

  // Low for exactly the given number of core_clk edges, asserted at the
  // given time after an edge. The request of the given kind tests the
  // register port across the reset: 1 held across its end, 2 presented at
  // the first live edge, 3 first sampled at edge K and held across it.
  task core_reset(int edges, realtime offset, int request = 0);
    logic [31:0] value;
    int          release_edge;
    bit          held_done = 0;

    // Request first sampled at edge K
    if (request == 3)
      fork
        begin
          logic [31:0] held_value;
          reg_read(ADDRESS_ID, held_value);
          if (held_value !== ID_VALUE)
            fail($sformatf("ID read first sampled at edge K of a core reset returns %08h",
                           held_value));
          held_done = 1;
        end
      join_none

    @(posedge bus.core_clk);
    #(offset);
    bus.core_rst_n = 0;
    for (int port = 0; port < 2; port++) begin
      traffic[port].enabled = 0;
      lane_status[port].core_reset_asserted();
    end
    $display("core reset from %0.3f ns for %0d edges", $realtime, edges);
    if (request == 1)
      fork
        begin
          logic [31:0] held_value;
          repeat (3) @(posedge bus.core_clk);
          reg_read(ADDRESS_ID, held_value);
          if (held_value !== ID_VALUE)
            fail($sformatf("ID read across the end of a core reset returns %08h", held_value));
          held_done = 1;
        end
      join_none
    repeat (edges) @(posedge bus.core_clk);
    #(offset);
    bus.core_rst_n = 1;
    release_edge   = bus.core_edges + 1;

    if (request == 2) begin
      wait (bus.core_edges == release_edge + 1);
      reg_read(ADDRESS_ID, value);
      if (register_port.first_edge_of_last != release_edge + 3)
        fail($sformatf("the request after the core reset was first sampled at edge M+%0d",
                       register_port.first_edge_of_last - release_edge));
      if (value !== ID_VALUE)
        fail($sformatf("ID read at the first live edge after a core reset returns %08h", value));
    end
    if (request == 1 || request == 3) begin
      wait (held_done);
      if (register_port.first_edge_of_last != release_edge + 3)
        fail($sformatf("the request held across the core reset was served from edge M+%0d",
                       register_port.first_edge_of_last - release_edge));
    end
    for (int port = 0; port < 2; port++)
      wait_idle(port, 200, "core reset");
    forget_ports();
  endtask

  task lane_reset(int port, realtime low_time);
    $display("lane reset of port %0d from %0.3f ns for %0.3f ns", port, $realtime, low_time);
    lane_status[port].lane_reset_asserted();
    if (port == 0)
      bus.phy_rst0_n = 0;
    else
      bus.phy_rst1_n = 0;
    #(low_time);
    if (port == 0)
      bus.phy_rst0_n = 1;
    else
      bus.phy_rst1_n = 1;
    lane_status[port].lane_reset_released();
  endtask

  // Waits for a lane clock edge of the port's current lane clock
  task lane_edge(int port);
    if (port == 0 && !pctrl[0][1] || port == 1 && !pctrl[1][1]) begin
      if (port == 0)
        @(posedge bus.phy_a_clk0);
      else
        @(posedge bus.phy_a_clk1);
    end else begin
      if (port == 0)
        @(posedge bus.phy_b_clk0);
      else
        @(posedge bus.phy_b_clk1);
    end
  endtask

  function realtime lane_period(int port);
    return pctrl[port][1] ? PHY_B_PERIOD : PHY_A_PERIOD;
  endfunction

  // ----------------------------------------------------------------------
  // Self-check of the bench decoder against the model
  // ----------------------------------------------------------------------

  task self_check();
    logic [67:0]          block [0:511];
    logic [63:0]          training [0:255];
    frltx_tb_lane_decoder decoder;
    logic [2:0]           lane_id;
    int                   words;
    logic [14:0]          state;
    logic [35:0]          corrupted;

    $readmemh("tests/cases/golden_block.hex", block);
    $readmemh("tests/cases/golden_training.hex", training);
    if (block[1 + BLOCK_WORDS + BLOCK_CLOCKS] != {4'h0, END_MARKER})
      fail("tests/cases/golden_block.hex is missing or incomplete");
    if (training[8 * 17] != END_MARKER)
      fail("tests/cases/golden_training.hex is missing or incomplete");

    // Two golden blocks back to back, then a stop
    lane_id = 3'(block[0]);
    decoder = new("golden block", lane_id);
    words   = 0;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++)
      for (int clock = 0; clock < BLOCK_CLOCKS; clock++) begin
        decoder.push(block[1 + BLOCK_WORDS + clock][35:0]);
        if (decoder.word_valid) begin
          while (block[1 + words % BLOCK_WORDS][65:64] == KIND_GAP)
            words++;
          if ({2'b00, decoder.word_kind, decoder.word_data} != block[1 + words % BLOCK_WORDS])
            fail($sformatf("golden block word %0d decodes to %0d %016h", words,
                           decoder.word_kind, decoder.word_data));
          words++;
        end
      end
    decoder.push('0);
    if (decoder.complete_blocks != 2 || decoder.errors != 0 || decoder.in_block)
      fail("the bench decoder does not accept the golden block");

    // Every single bit error in the golden block must be seen
    decoder.quiet = 1;
    for (int clock = 0; clock < BLOCK_CLOCKS; clock += 17) begin
      for (int bit_index = 0; bit_index < 36; bit_index += 7) begin
        decoder.errors = 0;
        for (int i = 0; i < BLOCK_CLOCKS; i++) begin
          corrupted = block[1 + BLOCK_WORDS + i][35:0];
          if (i == clock)
            corrupted[bit_index] = !corrupted[bit_index];
          decoder.push(corrupted);
        end
        decoder.push('0);
        if (decoder.errors == 0)
          fail($sformatf("the bench decoder misses bit %0d flipped at block clock %0d",
                         bit_index, clock));
      end
    end

    // Training words
    for (int index = 0; index < 8 * 16; index++) begin
      if (index % 16 == 0)
        state = prbs_seed(3'(index / 16));
      if (prbs_word(state) != training[17 * (index / 16) + index % 16][35:0])
        fail($sformatf("PRBS-15 word %0d of lane %0d differs from the model", index % 16,
                       index / 16));
      if (index % 16 == 15 && lane_marker(3'(index / 16)) != training[17 * (index / 16) + 16][35:0])
        fail($sformatf("lane marker of lane %0d differs from the model", index / 16));
    end
  endtask

  // ----------------------------------------------------------------------
  // Start of every run
  // ----------------------------------------------------------------------

  // The first register request is presented so that the first edge that
  // samples it is the first live edge after the reset, M+3.
  //
  // The start may be in any register state, so the lane outputs are checked
  // only once the lane resets have been held for their minimum length.
  // Until then a lane clock switch may still be handing over to phy_a, with
  // its lane clock stopped and the output register at its start value.
  task initial_reset();
    logic [31:0] value;
    int          release_edge;

    #(10.0);
    bus.checking   = 1;
    probe_checking = 1;
    #(PHY_RESET_TIME - 10.0);
    bus.lane_checking = 1;
    #(30.0 - PHY_RESET_TIME);
    bus.phy_rst0_n = 1;
    bus.phy_rst1_n = 1;
    @(posedge bus.core_clk);
    #(0.3);
    bus.core_rst_n = 1;
    release_edge   = bus.core_edges + 1;
    wait (bus.core_edges == release_edge + 1);
    reg_read(ADDRESS_ID, value);
    if (register_port.first_edge_of_last != release_edge + 3)
      fail($sformatf("the first request was sampled at edge M+%0d",
                     register_port.first_edge_of_last - release_edge));
    if (value !== ID_VALUE)
      fail($sformatf("ID read at the first live edge after reset returns %08h", value));
  endtask

  // Power-up from a random register state, with every reset low from the
  // start for exactly its minimum length. The simulator fills the
  // registers (+verilator+rand+reset+2, or +1 for all ones), and the reset
  // probe sees the lane outputs before their first edge. A run that starts
  // from zeros cannot test this, so it fails.
  task initial_reset_minimum();
    logic [31:0] value;
    int          release_edge;
    realtime     core_offset = 0.1 + 0.1 * (seed % 7);

    #(2 * PROBE_START_TIME);
    if (probe_agents != 8)
      fail($sformatf("%0d reset probes are bound, 8 are needed (tb/frltx_tb_reset_probe.sv)",
                     probe_agents));
    else if (!probe_random_start)
      fail("every lane output is 0 before its first edge, so the registers did not start from a random state");

    #(10.0 - $realtime);
    bus.checking   = 1;
    probe_checking = 1;
    wait (bus.core_edges == CORE_RESET_CYCLES);
    #(core_offset);
    bus.core_rst_n = 1;
    release_edge   = bus.core_edges + 1;
    $display("power-up: core_rst_n low for %0d edges, released at %0.3f ns", CORE_RESET_CYCLES,
             $realtime);
    if (register_port.edge_count != CORE_RESET_CYCLES || traffic[0].edge_count != CORE_RESET_CYCLES)
      fail("the bench's edge count does not start at the first core_clk edge");
    fork
      begin
        #(PHY_RESET_TIME - $realtime);
        bus.lane_checking = 1;
        bus.phy_rst0_n    = 1;
        bus.phy_rst1_n    = 1;
        $display("power-up: phy_rst0_n and phy_rst1_n low for %0.3f ns", $realtime);
      end
    join_none
    wait (bus.core_edges == release_edge + 1);
    reg_read(ADDRESS_ID, value);
    if (register_port.first_edge_of_last != release_edge + 3)
      fail($sformatf("the first request was sampled at edge M+%0d",
                     register_port.first_edge_of_last - release_edge));
    if (value !== ID_VALUE)
      fail($sformatf("ID read at the first live edge after reset returns %08h", value));
  endtask

  // Power-up with the core reset first. core_rst_n is low from power-up
  // for its minimum length, and the lane resets are high at power-up and
  // then low for their minimum length from CORE_FIRST_PHY_RESET_START,
  // after the core reset has ended. The bench starts every lane with its
  // underrun flag set and its clock switch with both legs off
  // (frltx_tb.sv), so a lane clock first runs once its switch hands over
  // to phy_a, and the read side takes the hold of the core reset late.
  // Interface, section 4.3: no lane has been released since the core
  // reset, so IRQ_STATUS and the lane flags of PSTAT must read 0. A run
  // in which no flag is still set when the core reset ends tests nothing,
  // so it fails.
  localparam realtime CORE_FIRST_PHY_RESET_START = 21.1;

  task initial_reset_core_first();
    logic [31:0] value;
    int          release_edge;
    realtime     core_offset = 0.1 + 0.1 * (seed % 7);

    #(2 * PROBE_START_TIME);
    if (probe_agents != 8)
      fail($sformatf("%0d reset probes are bound, 8 are needed (tb/frltx_tb_reset_probe.sv)",
                     probe_agents));

    #(10.0 - $realtime);
    bus.checking   = 1;
    probe_checking = 1;
    wait (bus.core_edges == CORE_RESET_CYCLES);
    #(core_offset);
    bus.core_rst_n = 1;
    release_edge   = bus.core_edges + 1;
    #(0.001);
    $display("power-up: core_rst_n low for %0d edges, released at %0.3f ns, %0d lane underrun flags still set",
             CORE_RESET_CYCLES, $realtime, power_up_flags_at_release);
    if (power_up_flags_at_release <= 0)
      fail("no lane's underrun flag was still set when the core reset ended, so the run tests nothing");
    fork
      begin
        #(CORE_FIRST_PHY_RESET_START - $realtime);
        bus.phy_rst0_n = 0;
        bus.phy_rst1_n = 0;
        #(PHY_RESET_TIME);
        bus.lane_checking = 1;
        bus.phy_rst0_n    = 1;
        bus.phy_rst1_n    = 1;
        $display("power-up: phy_rst0_n and phy_rst1_n low from %0.3f to %0.3f ns",
                 CORE_FIRST_PHY_RESET_START, $realtime);
      end
    join_none
    wait (bus.core_edges == release_edge + 1);
    reg_read(ADDRESS_ID, value);
    if (register_port.first_edge_of_last != release_edge + 3)
      fail($sformatf("the first request was sampled at edge M+%0d",
                     register_port.first_edge_of_last - release_edge));
    if (value !== ID_VALUE)
      fail($sformatf("ID read at the first live edge after reset returns %08h", value));
    wait (bus.phy_rst0_n && bus.phy_rst1_n && bus.lane_checking);
    repeat (20) @(posedge bus.core_clk);
  endtask

  function realtime test_limit_ns(string name);
    case (name)
      "workload":         return 40000.0;
      "registers":        return 30000.0;
      "rate_switch":      return 120000.0;
      "core_reset":       return 30000.0;
      "lane_reset":       return 30000.0;
      "reset_min":        return 60000.0;
      "training":         return 20000.0;
      "rates":            return 40000.0;
      "states":           return 60000.0;
      "release":          return 60000.0;
      "skewed_release":   return 80000.0;
      "reset_access":     return 40000.0;
      "reset_power_up":   return 60000.0;
      "reset_core_first": return 60000.0;
      "core_reset_sweep": return 1000000.0;
      "lane_reset_sweep": return 1000000.0;
      "flush_restart":    return 200000.0;
      "flush_sweep":      return 2000000.0;
      "lane_restart":     return 1000000.0;
      "enable_restart":   return 200000.0;
      default:            return 0.0;
    endcase
  endfunction

  task run_test(string name);
    case (name)
      "workload":         test_workload();
      "registers":        test_registers();
      "rate_switch":      test_rate_switch();
      "core_reset":       test_core_reset();
      "lane_reset":       test_lane_reset();
      "reset_min":        test_reset_min();
      "training":         test_training();
      "rates":            test_rates();
      "states":           test_states();
      "release":          test_release();
      "skewed_release":   test_skewed_release();
      "reset_access":     test_reset_access();
      "reset_power_up":   test_reset_power_up();
      "reset_core_first": test_reset_power_up();
      "core_reset_sweep": test_reset_sweep(0);
      "lane_reset_sweep": test_reset_sweep(1);
      "flush_restart":    test_flush_restart();
      "flush_sweep":      test_flush_sweep();
      "lane_restart":     test_lane_restart();
      "enable_restart":   test_enable_restart();
      default:            fail({"unknown test ", name});
    endcase
  endtask

  // ----------------------------------------------------------------------
  // Common steps
  // ----------------------------------------------------------------------

  // Returns just after the given edge, before the bench drives
  task wait_until_edge(int edge_number, string what);
    if (bus.core_edges >= edge_number)
      fail($sformatf("edge %0d for %s has passed, now at %0d", edge_number, what, bus.core_edges));
    while (bus.core_edges < edge_number) begin
      @(posedge bus.core_clk);
      #(STEP);
    end
  endtask

  task wait_releases(int port, int releases, int limit_ns, string what);
    realtime start = $realtime;
    while (lane_status[port].releases < releases) begin
      if ($realtime - start > limit_ns) begin
        show_port(port);
        fail($sformatf("port %0d lanes did not restart (%s)", port, what));
        return;
      end
      #(10.0);
    end
  endtask

  task stop_traffic();
    for (int port = 0; port < 2; port++)
      traffic[port].idle_percent = 0;
  endtask

  task finish_ports(string what);
    stop_traffic();
    wait_both_drained(30000, what);
    check_port_registers(0, what);
    check_port_registers(1, what);
    check_irq_status(what);
  endtask

  // Reads the rate in use and checks it against the request
  task check_rate_in_use(int port);
    logic [31:0] status;
    reg_read(port_address(port, PSTAT), status);
    if (status[3] != pctrl[port][1] || status[2:0] != 3'(STATE_RUN) || status[7:4] != 4'hF)
      fail($sformatf("port %0d PSTAT is %08h after a start at rate %0d", port, status,
                     pctrl[port][1]));
  endtask

  // A read soon after a rate change shows whether it met Run: the port is
  // then in Run or Stop at the old rate, and Stop lasts at least 64
  // cycles. A change that meets Flush, Wait ready or Fill restarts Flush.
  task rate_change_met_run(int port, output bit met_run);
    logic [31:0] status;
    int          read_edge;

    read_at(port, PSTAT, status, read_edge);
    if (read_edge - 1 - rate_change_edge[port] >= STOP_CYCLES)
      fail($sformatf("port %0d: PSTAT was read %0d edges after the rate change, too late to tell the state it met",
                     port, read_edge - 1 - rate_change_edge[port]));
    met_run = (status[2:0] == 3'(STATE_RUN) || status[2:0] == 3'(STATE_STOP)) &&
              status[3] != pctrl[port][1];
  endtask

  // The restart is the first release on the new lane clock. A change that
  // met Run may be followed by one release on the old lane clock first.
  task wait_rate_restart(int port, int releases_before, bit met_run, realtime start,
                         string what);
    frltx_tb_lane_status status = lane_status[port];
    bit                  rate = pctrl[port][1];
    logic [31:0]         value;
    int                  read_edge;
    int                  state;
    int                  index;
    int                  old_releases = 0;
    realtime             run_time;

    forever begin
      read_at(port, PSTAT, value, read_edge);
      state = int'(value[2:0]);
      run_time = register_port.ack_time - bus.core_period;
      if (state == STATE_RUN && value[3] == rate)
        break;
      if (run_time - start > restart_ns()) begin
        show_port(port);
        fail($sformatf("port %0d not in Run at rate %0d %0.1f ns after the rate change (%s), limit %0.1f ns",
                       port, rate, run_time - start, what, restart_ns()));
        return;
      end
    end

    index = releases_before;
    forever begin
      while (index < status.release_on_b.size() && status.release_on_b[index] != rate) begin
        old_releases++;
        index++;
      end
      if (index < status.release_on_b.size())
        break;
      if ($realtime - run_time > release_ns()) begin
        fail($sformatf("port %0d lanes not released on the new lane clock %0.1f ns after Run (%s)",
                       port, $realtime - run_time, what));
        return;
      end
      #(0.5);
    end
    if (old_releases > (met_run ? 1 : 0))
      fail($sformatf("port %0d released %0d times on the old lane clock after a rate change that %s Run (%s)",
                     port, old_releases, met_run ? "met" : "did not meet", what));
    $display("port %0d restart at rate %0d: Run after %0.1f ns, release after %0.1f ns, %0d old releases, limits %0.1f and %0.1f ns",
             port, rate, run_time - start, status.release_time[index] - start, old_releases,
             restart_ns(), release_ns());
    if (status.release_time[index] - run_time > release_ns())
      fail($sformatf("port %0d lanes released %0.1f ns after Run (%s)", port,
                     status.release_time[index] - run_time, what));
    check_rate_in_use(port);
    irq_expected[IRQ_RELEASED + port] = 1;
  endtask

  task switch_rate(int port, bit rate);
    int releases = lane_status[port].releases;
    bit met_run;
    set_port(port, 1, rate);
    rate_change_met_run(port, met_run);
    wait_rate_restart(port, releases, met_run, rate_change_time[port], "rate switch");
  endtask

  task disable_port(int port);
    set_port(port, 0, pctrl[port][1]);
    traffic[port].flush();
    wait_state(port, STATE_OFF, 6000, "disable");
    wait_idle(port, 1000, "disable");
    scoreboards[port].disable_port();
    reg_expect(port_address(port, VSTRIPES), 32'(scoreboards[port].stripes[0]),
               "VSTRIPES after a disable");
    reg_expect(port_address(port, ASTRIPES), 32'(scoreboards[port].stripes[1]),
               "ASTRIPES after a disable");
    reg_expect(port_address(port, FILL), 32'h0, "FILL of a disabled port");
    reg_expect(port_address(port, PSTAT), {28'h0, pctrl[port][1], 3'(STATE_OFF)},
               "PSTAT of a disabled port");
  endtask

  // Stripes lost in the lane FIFOs show only when later stripes of the
  // same kind arrive, so both kinds follow a lane reset.
  task send_after_loss(int port);
    traffic[port].send_packet(HEADER_SECONDARY, 4 * random_range(1, 3));
    traffic[port].send_packet(HEADER_VIDEO, 4 * random_range(1, 8));
  endtask

  // A video backlog in Stop lets the bench see the moment at which the
  // lane FIFOs are empty: the packer has stopped, and the last video
  // stripe that VSTRIPES counts has reached the pins.
  task stop_with_empty_fifos(int port);
    logic [31:0] video;
    logic [31:0] secondary;
    realtime     start;

    traffic[port].idle_percent = 0;
    if (traffic[port].queue.size() < 1200)
      traffic[port].send_traffic(1200, RATE_FULL, 0, 0);
    #(600.0);
    set_port(port, 1, !pctrl[port][1]);
    wait_state(port, STATE_STOP, 200, "stop");
    reg_read(port_address(port, VSTRIPES), video);
    reg_read(port_address(port, ASTRIPES), secondary);
    start = $realtime;
    while (scoreboards[port].consumed[0][0] < int'(video) ||
           scoreboards[port].consumed[1][0] < int'(secondary)) begin
      if ($realtime - start > 2000.0) begin
        fail($sformatf("port %0d: the stripes written before Stop did not arrive", port));
        return;
      end
      #(0.5);
    end
  endtask

  // ----------------------------------------------------------------------
  // workload: throughput figure, then sustained traffic
  // ----------------------------------------------------------------------

  task load_burst(int port, ref logic [63:0] words [$]);
    logic [63:0] memory [0:1023];
    int          count;
    $readmemh($sformatf("tests/cases/burst_port%0d.hex", port), memory);
    count = int'(memory[0]);
    if (count > 1000 || memory[count + 1] != END_MARKER) begin
      fail($sformatf("tests/cases/burst_port%0d.hex is missing or incomplete", port));
      return;
    end
    for (int i = 1; i <= count; i++)
      words.push_back(memory[i]);
  endtask

  task test_workload();
    logic [63:0] words0 [$];
    logic [63:0] words1 [$];
    logic [63:0] expected [0:4095];
    int          figure [2];
    int          cycles;
    int          index;
    int          base;
    int          port;
    int          lane;
    logic [31:0] value;
    logic [31:0] mask;

    load_burst(0, words0);
    load_burst(1, words1);
    $readmemh("tests/cases/burst_expected.hex", expected);

    start_ports(0, 1);

    // Burst into the empty buffers, both ports from the same edge
    @(posedge bus.core_clk);
    #(STEP);
    for (port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 0;
      traffic[port].measuring    = 1;
    end
    traffic[0].queue = words0;
    traffic[1].queue = words1;
    wait_accepted(0, 5000, "burst");
    wait_accepted(1, 5000, "burst");
    for (port = 0; port < 2; port++) begin
      traffic[port].measuring = 0;
      cycles = traffic[port].last_accept_edge - traffic[port].first_valid_edge + 1;
      figure[port] = 1000 * traffic[port].measured_words / cycles;
      $display("port %0d burst: %0d words in %0d cycles", port, traffic[port].measured_words,
               cycles);
    end
    $display("FIGURE ingress_words_per_kcycle %0d", figure[0] < figure[1] ? figure[0] : figure[1]);

    // Lane contents and registers against the model
    wait_both_drained(20000, "burst");
    index = 32;
    for (lane = 0; lane < 8; lane++) begin
      port = lane / 4;
      for (int kind = 0; kind < 2; kind++) begin
        if (scoreboards[port].formed[kind][lane % 4].size() != int'(expected[2 * lane + kind]))
          fail($sformatf("lane %0d carried %0d %s words, the model %0d", lane,
                         scoreboards[port].formed[kind][lane % 4].size(),
                         kind ? "secondary" : "video", expected[2 * lane + kind]));
        for (int i = 0; i < int'(expected[2 * lane + kind]); i++)
          if (i < scoreboards[port].formed[kind][lane % 4].size() &&
              scoreboards[port].formed[kind][lane % 4][i] != expected[index + i])
            fail($sformatf("lane %0d %s word %0d is %016h, the model has %016h", lane,
                           kind ? "secondary" : "video", i,
                           scoreboards[port].formed[kind][lane % 4][i], expected[index + i]));
        index += int'(expected[2 * lane + kind]);
      end
    end
    if (expected[index] != END_MARKER)
      fail("tests/cases/burst_expected.hex is missing or incomplete");
    for (port = 0; port < 2; port++) begin
      base = 16 + 8 * port;
      for (int offset = PSTAT; offset <= ASTRIPES; offset++)
        reg_expect(port_address(port, offset), 32'(expected[base + offset - PSTAT]),
                   $sformatf("port %0d register %0d after the burst, against the model", port,
                             offset));
      mask = 32'h55 << port;
      reg_read(ADDRESS_IRQ_STATUS, value);
      if ((value & mask) != 32'(expected[base + 7]))
        fail($sformatf("IRQ_STATUS %08h after the burst, the model has %08h for port %0d",
                       value, expected[base + 7], port));
    end
    irq_expected = 8'h0F;

    // Sustained traffic into the reserve
    for (port = 0; port < 2; port++) begin
      traffic[port].ready_low_edges = 0;
      traffic[port].send_traffic(port == 0 ? 2000 : 1500, RATE_FULL, 10, 1);
    end
    wait_accepted(0, 10000, "sustained traffic");
    wait_accepted(1, 10000, "sustained traffic");
    for (port = 0; port < 2; port++)
      if (traffic[port].ready_low_edges == 0)
        fail($sformatf("port %0d never reached its reserve under sustained traffic", port));
    finish_ports("after sustained traffic");
  endtask

  // ----------------------------------------------------------------------
  // registers: every register, the interrupt and the register port
  // ----------------------------------------------------------------------

  task write_and_check_irq(logic [9:0] address, logic [31:0] data, bit irq_after,
                                     string what);
    bit irq_before = bus.reg_irq;
    int rises  = register_port.irq_rise_edge;
    int falls  = register_port.irq_fall_edge;
    int change;

    reg_write(address, data);
    repeat (3) @(posedge bus.core_clk);
    #(STEP);
    if (bus.reg_irq !== irq_after)
      fail($sformatf("reg_irq is %0b after %s", bus.reg_irq, what));
    else if (irq_after != irq_before) begin
      change = irq_after ? register_port.irq_rise_edge : register_port.irq_fall_edge;
      if (change != register_port.ack_edge + 1)
        fail($sformatf("reg_irq changed %0d edges after the acknowledge of %s, expected 1",
                       change - register_port.ack_edge, what));
    end else if (register_port.irq_rise_edge != rises || register_port.irq_fall_edge != falls)
      fail($sformatf("reg_irq pulsed after %s", what));
  endtask

  task test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    logic [9:0]  address;
    bit          tested [int];

    check_reset_values("after the first reset");

    // Read-write registers and their widths
    foreach (patterns[i]) begin
      reg_write(ADDRESS_SCRATCH, patterns[i]);
      reg_expect(ADDRESS_SCRATCH, patterns[i], "SCRATCH");
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write(ADDRESS_SCRATCH, 32'h1 << bit_index);
      reg_expect(ADDRESS_SCRATCH, 32'h1 << bit_index, "SCRATCH walking one");
    end
    reg_write(ADDRESS_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h000000FF, "IRQ_ENABLE width");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0000005A);
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h0000005A, "IRQ_ENABLE");
    for (int port = 0; port < 2; port++) begin
      reg_write(port_address(port, PCTRL), 32'hFFFFFFE0);
      reg_expect(port_address(port, PCTRL), 32'h0, "PCTRL upper bits");
      reg_write(port_address(port, PCTRL), 32'h0000001A);
      reg_expect(port_address(port, PCTRL), 32'h0000001A, "PCTRL rate and pattern");
      reg_write(port_address(port, PCTRL), 32'h00000012);
      reg_expect(port_address(port, PCTRL), 32'h00000012, "PCTRL rate and pattern");
    end

    // Read-only registers ignore writes
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_IRQ_STATUS, 32'hFFFFFFFF);
    for (int port = 0; port < 2; port++)
      for (int offset = PSTAT; offset <= ASTRIPES; offset++)
        reg_write(port_address(port, offset), 32'hFFFFFFFF);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of ones");
    for (int port = 0; port < 2; port++)
      for (int offset = PSTAT; offset <= ASTRIPES; offset++)
        reg_expect(port_address(port, offset), 32'h0, $sformatf("port %0d read-only register %0d",
                                                                port, offset));

    // Unlisted addresses, each one bit away from a listed one
    reg_write(ADDRESS_SCRATCH, 32'hC3A55A3C);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h000000A5);
    for (int listed = 0; listed < 1024; listed++) begin
      if (!mapped(10'(listed)))
        continue;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        address = 10'(listed) ^ (10'h1 << bit_index);
        if (mapped(address) || tested.exists(int'(address)))
          continue;
        tested[int'(address)] = 1;
        reg_write(address, random_next());
        reg_expect(address, 32'h0, "unlisted address");
      end
    end
    reg_expect(ADDRESS_SCRATCH, 32'hC3A55A3C, "SCRATCH after writes to unlisted addresses");
    reg_expect(ADDRESS_IRQ_ENABLE, 32'h000000A5, "IRQ_ENABLE after writes to unlisted addresses");
    reg_expect(port_address(0, PCTRL), 32'h00000012, "PCTRL 0 after writes to unlisted addresses");
    reg_expect(port_address(1, PCTRL), 32'h00000012, "PCTRL 1 after writes to unlisted addresses");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after writes to unlisted addresses");

    // A master that holds the request after the acknowledge
    register_port.hold_edges = 4;
    reg_write(ADDRESS_SCRATCH, 32'h0BADF00D);
    reg_expect(ADDRESS_SCRATCH, 32'h0BADF00D, "SCRATCH read with a held request");
    register_port.hold_edges = 0;
    reg_expect(ADDRESS_SCRATCH, 32'h0BADF00D, "SCRATCH after held requests");
    for (int port = 0; port < 2; port++)
      reg_write(port_address(port, PCTRL), 32'h0);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);

    test_interrupts();

    // Core resets with a request held across the end and one at M+3
    core_reset(CORE_RESET_CYCLES + 4, 0.3, 1);
    check_reset_values("after a core reset with a request held across it");
    core_reset(CORE_RESET_CYCLES, 0.6, 2);
    check_reset_values("after a core reset with a request at the first live edge");
    core_reset(CORE_RESET_CYCLES, 0.3, 3);
    check_reset_values("after a core reset with a request first sampled at edge K");
  endtask

  task test_interrupts();
    int          event_delay;
    int          write_delay;
    int          event_edge;
    int          header_edge;
    int          request_edge;
    int          releases;
    logic [31:0] value;

    // Released: both ports move to Run with every enable bit clear
    start_ports(0, 1);
    check_irq_status("after both ports were released");
    if (bus.reg_irq !== 1'b0)
      fail("reg_irq is high with IRQ_ENABLE clear");
    write_and_check_irq(ADDRESS_IRQ_ENABLE, 32'h01, 1, "enabling bit 0");
    write_and_check_irq(ADDRESS_IRQ_ENABLE, 32'h02, 1, "enabling bit 1 alone");
    write_and_check_irq(ADDRESS_IRQ_ENABLE, 32'hFC, 0, "enabling the clear bits");
    write_and_check_irq(ADDRESS_IRQ_ENABLE, 32'h03, 1, "enabling bits 0 and 1");
    write_and_check_irq(ADDRESS_IRQ_STATUS, 32'hFC, 1, "writing ones to clear bits");
    write_and_check_irq(ADDRESS_IRQ_STATUS, 32'h01, 1, "clearing bit 0");
    irq_expected[IRQ_RELEASED] = 0;
    check_irq_status("after clearing bit 0");
    write_and_check_irq(ADDRESS_IRQ_STATUS, 32'h00, 1, "writing zero to IRQ_STATUS");
    write_and_check_irq(ADDRESS_IRQ_STATUS, 32'h02, 0, "clearing bit 1");
    irq_expected[IRQ_RELEASED + 1] = 0;
    check_irq_status("after clearing bit 1");

    // Header error: the delays from the header to the status bit and from
    // the request to the write, measured once
    reg_write(ADDRESS_IRQ_ENABLE, 32'h04);
    traffic[0].idle_percent = 0;
    wait_until_edge(bus.core_edges + 2, "header error");
    traffic[0].send_packet(4'h0, 0);
    header_edge = bus.core_edges + 1;
    repeat (20) @(posedge bus.core_clk);
    #(STEP);
    if (traffic[0].last_accept_edge != header_edge)
      fail("the header error was not accepted at once");
    if (!bus.reg_irq)
      fail("reg_irq did not rise after a header error");
    event_delay = register_port.irq_rise_edge - 2 - header_edge;
    reg_write(ADDRESS_IRQ_STATUS, 32'h04);
    write_delay = register_port.ack_edge - 1 - register_port.first_edge_of_last;
    $display("header error sets IRQ_STATUS %0d edges after acceptance, a write takes effect %0d edges after its request is sampled",
             event_delay, write_delay);

    // W1C at the edge before, at and after the one that sets the bit
    for (int offset = -1; offset <= 1; offset++) begin
      event_edge   = bus.core_edges + 20;
      header_edge  = event_edge - event_delay;
      request_edge = event_edge + offset - write_delay;
      fork
        begin
          wait_until_edge(header_edge - 1, "collision header");
          traffic[0].send_packet(4'h0, 0);
        end
        begin
          wait_until_edge(request_edge - 2, "collision write");
          reg_write(ADDRESS_IRQ_STATUS, 32'h04);
        end
      join
      repeat (4) @(posedge bus.core_clk);
      if (traffic[0].last_accept_edge != header_edge ||
          register_port.ack_edge - 1 != event_edge + offset)
        fail($sformatf("collision %0d: header at %0d and write at %0d, planned %0d and %0d",
                       offset, traffic[0].last_accept_edge, register_port.ack_edge - 1,
                       header_edge, event_edge + offset));
      reg_read(ADDRESS_IRQ_STATUS, value);
      if (value[IRQ_HEADER_ERROR] != (offset <= 0))
        fail($sformatf("IRQ_STATUS bit 2 is %0b after a clear %0d edges from the header error",
                       value[IRQ_HEADER_ERROR], offset));
      if (value[IRQ_HEADER_ERROR])
        reg_write(ADDRESS_IRQ_STATUS, 32'h04);
    end
    scoreboards[0].header_error_event = 0;
    reg_expect(port_address(0, HDRERR), 32'd4, "HDRERR after four header errors");

    // Lane lost: a lane reset of port 1 in Run
    write_and_check_irq(ADDRESS_IRQ_ENABLE, 32'h80, 0, "enabling lane lost 1");
    releases = lane_status[1].releases;
    lane_edge(1);
    #(1.1);
    lane_reset(1, 25.0);
    wait_releases(1, releases + 1, 4000, "lane lost");
    wait_state(1, STATE_RUN, 2000, "lane lost");
    if (!bus.reg_irq)
      fail("reg_irq is low after a lane reset in Run with lane lost enabled");
    irq_expected[IRQ_LANE_LOST + 1] = 1;
    irq_expected[IRQ_RELEASED + 1]  = 1;
    check_irq_status("after a lane reset of port 1");
    write_and_check_irq(ADDRESS_IRQ_STATUS, 32'h82, 0, "clearing lane lost 1");
    irq_expected = '0;

    // Lane faults need an underrun or an overflow, which no input within
    // the specification's operating conditions produces, since in Run the
    // packer keeps every lane FIFO written. Their enables alone must not
    // raise reg_irq.
    write_and_check_irq(ADDRESS_IRQ_ENABLE, 32'h30, 0, "enabling lane faults");
    finish_ports("after the interrupt tests");
  endtask

  // ----------------------------------------------------------------------
  // rate_switch: both directions under traffic, on one port and on both
  // ----------------------------------------------------------------------

  task test_rate_switch();
    int          state;
    logic [31:0] status;

    start_ports(0, 1);
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 20;
      traffic[port].send_traffic(1200, 24'hA00000);
    end
    #(1500.0);
    switch_rate(0, 1);
    switch_rate(1, 0);
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(800, 24'hA00000);
    #(500.0);
    fork
      switch_rate(0, 0);
      switch_rate(1, 1);
    join

    // A rate change in Flush, Wait ready or Fill restarts the flush
    set_port(0, 1, 1);
    forever begin
      read_state(0, state, status);
      if (state == STATE_FLUSH || state == STATE_WAIT)
        break;
    end
    switch_rate(0, 0);

    // Disable under traffic, then start again. The video buffer must
    // start empty, so the first words after the start are new ones.
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(600, 24'hA00000);
    #(800.0);
    for (int port = 0; port < 2; port++) begin
      disable_port(port);
      start_port(port, 0);
      traffic[port].send_traffic(600, 24'hA00000);
    end

    drains_at_every_index();
    finish_ports("after the rate switches");
  endtask

  // Each stop of port 1 follows a run 5 ns longer than the one before,
  // about 0.8 FIFO reads at 12 Gb/s, so over the sweep the drain in Stop
  // ends at every index of the pointer window. The one that ends at the
  // window start just after a wrap must leave the FIFO empty, and the
  // lanes must then send gap characters only.
  task drains_at_every_index();
    traffic[1].idle_percent = 0;
    for (int stop = 0; stop < WRAP_STOPS; stop++) begin
      traffic[1].send_traffic(1200, RATE_FULL, 15, 0);
      #(300.0 + WRAP_RUN_STEP * stop);
      disable_port(1);
      start_port(1, 0);
    end
    traffic[1].send_traffic(300, RATE_FULL);
  endtask

  // ----------------------------------------------------------------------
  // core_reset: alone in mid-traffic, lane FIFOs full and empty
  // ----------------------------------------------------------------------

  task test_core_reset();
    start_ports(0, 1);
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 0;
      traffic[port].send_traffic(3000, RATE_FULL);
    end
    #(2000.0);

    // FIFOs full, transfers under way, and a register request held across
    // the end of the reset
    core_reset(CORE_RESET_CYCLES + 3, 0.3, 1);
    check_reset_values("after a core reset in Run");
    start_ports(1, 0);
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(500, RATE_FULL);
    finish_ports("after a core reset in Run");

    // FIFOs of port 0 empty in Stop
    stop_with_empty_fifos(0);
    core_reset(CORE_RESET_CYCLES, 0.5, 2);
    check_reset_values("after a core reset in Stop");
    start_ports(0, 1);
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(500, RATE_FULL);
    finish_ports("after a core reset in Stop");
  endtask

  // ----------------------------------------------------------------------
  // lane_reset: each port alone, FIFOs full and empty
  // ----------------------------------------------------------------------

  task lane_reset_in_run(int port, realtime low_time, realtime offset);
    int releases = lane_status[port].releases;
    int received;
    int received_secondary;

    scoreboards[port].allow_loss();
    lane_edge(port);
    #(offset);
    lane_reset(port, low_time);
    wait_releases(port, releases + 1, 4000, "lane reset in Run");
    wait_state(port, STATE_RUN, 2000, "lane reset in Run");
    send_after_loss(port);
    irq_expected[IRQ_LANE_LOST + port] = 1;
    irq_expected[IRQ_RELEASED + port]  = 1;
    received           = scoreboards[port].consumed[0][0];
    received_secondary = scoreboards[port].consumed[1][0];
    while (scoreboards[port].consumed[0][0] < received + 8 ||
           scoreboards[port].consumed[1][0] == received_secondary && scoreboards[port].pending(1) > 0)
      #(20.0);
    scoreboards[port].end_loss(LOST_STRIPES_MOST);
    $display("port %0d lost %0d video and %0d secondary stripes in its lane FIFOs", port,
             scoreboards[port].lost_stripes(0), scoreboards[port].lost_stripes(1));
  endtask

  task clear_lane_lost(int port);
    logic [31:0] status;
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << (IRQ_LANE_LOST + port));
    reg_read(ADDRESS_IRQ_STATUS, status);
    if (status[IRQ_LANE_LOST + port])
      fail($sformatf("IRQ_STATUS %08h: lane lost %0d did not clear", status, port));
    irq_expected[IRQ_LANE_LOST + port] = 0;
  endtask

  task lane_reset_in_stop(int port);
    int          releases = lane_status[port].releases;
    logic [31:0] status;

    // Lane lost is still set from the reset in Run
    clear_lane_lost(port);

    stop_with_empty_fifos(port);
    reg_read(port_address(port, PSTAT), status);
    if (status[2:0] != 3'(STATE_STOP))
      fail($sformatf("port %0d left Stop before its lane reset, PSTAT %08h", port, status));
    lane_reset(port, 25.0);
    wait_releases(port, releases + 1, 4000, "lane reset in Stop");
    wait_state(port, STATE_RUN, 2000, "lane reset in Stop");
    check_rate_in_use(port);

    irq_expected[IRQ_RELEASED + port]  = 1;
    irq_expected[IRQ_LANE_LOST + port] = 1;
    reg_read(ADDRESS_IRQ_STATUS, status);
    if (!status[IRQ_LANE_LOST + port])
      fail($sformatf("IRQ_STATUS %08h: no lane lost %0d after a lane reset in Stop", status, port));
  endtask

  task test_lane_reset();
    start_ports(0, 1);
    reg_write(ADDRESS_SCRATCH, 32'h5EC00DE5);
    reg_write(ADDRESS_IRQ_ENABLE, 32'hC0);
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 10;
      traffic[port].send_traffic(1500, RATE_FULL);
    end
    #(1500.0);

    lane_reset_in_run(0, 40.0, 1.0);
    lane_reset_in_run(1, 30.0, 2.7);
    if (!bus.reg_irq)
      fail("reg_irq is low after lane resets in Run");
    lane_reset_in_stop(0);
    lane_reset_in_stop(1);

    reg_expect(ADDRESS_SCRATCH, 32'h5EC00DE5, "SCRATCH after lane resets");
    reg_expect(ADDRESS_IRQ_ENABLE, 32'hC0, "IRQ_ENABLE after lane resets");
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(400, RATE_FULL);
    finish_ports("after lane resets");
  endtask

  // ----------------------------------------------------------------------
  // reset_min: minimum lengths, alone and together, at every offset
  // ----------------------------------------------------------------------

  task all_resets(realtime offset);
    @(posedge bus.core_clk);
    #(offset);
    for (int port = 0; port < 2; port++) begin
      traffic[port].enabled = 0;
      lane_status[port].lane_reset_asserted();
      lane_status[port].core_reset_asserted();
    end
    bus.core_rst_n = 0;
    $display("all resets from %0.3f ns", $realtime);
    bus.phy_rst0_n = 0;
    bus.phy_rst1_n = 0;
    #(CORE_RESET_CYCLES * bus.core_period);
    bus.core_rst_n = 1;
    #(PHY_RESET_TIME - CORE_RESET_CYCLES * bus.core_period);
    bus.phy_rst0_n = 1;
    bus.phy_rst1_n = 1;
    for (int port = 0; port < 2; port++) begin
      lane_status[port].lane_reset_released();
      wait_idle(port, 200, "all resets");
    end
    forget_ports();
  endtask

  task test_reset_min();
    int      kind;
    realtime fraction;
    int      releases;

    for (int iteration = 0; iteration < 8; iteration++) begin
      kind     = (iteration + seed) % 4;
      fraction = (2 * iteration + seed % 2 + 0.5) / 16.0;

      // Random start state
      if (!pctrl[0][0])
        start_ports(random_range(0, 1), random_range(0, 1));
      for (int port = 0; port < 2; port++) begin
        traffic[port].idle_percent = random_range(0, 40);
        traffic[port].send_traffic(random_range(50, 500), 24'(random_range(24'h400000, 24'hFFFFFF)));
      end
      #(random_range(100, 1200) * 1.0);
      $display("reset_min: iteration %0d, reset kind %0d, offset %0.3f of a period", iteration,
               kind, fraction);

      case (kind)
        0: begin
          core_reset(CORE_RESET_CYCLES, fraction * bus.core_period + 0.013, 0);
          check_reset_values("after a core reset of minimum length");
        end
        1, 2: begin
          releases = lane_status[kind - 1].releases;
          scoreboards[kind - 1].allow_loss();
          lane_edge(kind - 1);
          #(fraction * lane_period(kind - 1) + 0.011);
          lane_reset(kind - 1, PHY_RESET_TIME);
          wait_releases(kind - 1, releases + 1, 4000, "lane reset of minimum length");
          send_after_loss(kind - 1);
          irq_expected[IRQ_LANE_LOST + kind - 1] = 1;
          irq_expected[IRQ_RELEASED + kind - 1]  = 1;
          wait_drained(kind - 1, 10000, "lane reset of minimum length");
          scoreboards[kind - 1].end_loss(LOST_STRIPES_MOST);
        end
        default: begin
          all_resets(fraction * bus.core_period + 0.017);
          check_reset_values("after all resets of minimum length");
        end
      endcase
    end

    if (!pctrl[0][0])
      start_ports(random_range(0, 1), random_range(0, 1));
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(300, RATE_FULL);
    finish_ports("after resets of minimum length");
  endtask

  // ----------------------------------------------------------------------
  // training: four patterns on both ports, released and off, and the
  // PRBS-15 pattern through a lane reset
  // ----------------------------------------------------------------------

  task wait_training(int port, int mode, int words, int limit_ns, string what);
    realtime start = $realtime;
    while (lane_status[port].training_mode != mode || lane_status[port].training_words < words) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("port %0d: %s (training state %0d after %0d words)", port, what,
                       lane_status[port].training_mode, lane_status[port].training_words));
        return;
      end
      #(5.0);
    end
  endtask

  task test_training();
    int starts [2];

    start_ports(0, 1);
    for (int select = 0; select < 4; select++) begin
      for (int port = 0; port < 2; port++) begin
        lane_status[port].start_training(2'(select));
        set_port(port, 1, pctrl[port][1], 1, 2'(select));
      end
      for (int port = 0; port < 2; port++)
        wait_training(port, frltx_tb_lane_status::TRAINING_ON, 24, 1000,
                      $sformatf("training pattern %0d did not appear", select));
      for (int port = 0; port < 2; port++) begin
        starts[port] = lane_status[port].block_starts;
        set_port(port, 1, pctrl[port][1], 0, 2'(select));
        lane_status[port].stop_training();
      end
      for (int port = 0; port < 2; port++) begin
        wait_training(port, frltx_tb_lane_status::TRAINING_OFF, 0, 1000,
                      $sformatf("training pattern %0d did not end", select));
        while (lane_status[port].block_starts < starts[port] + 2)
          #(20.0);
      end
    end

    // Training of a port that is off
    disable_port(1);
    lane_status[1].start_training(2'd2);
    set_port(1, 0, 1, 1, 2'd2);
    wait_training(1, frltx_tb_lane_status::TRAINING_ON, 40, 1000, "training of a port that is off");
    set_port(1, 0, 1, 0, 2'd2);
    lane_status[1].stop_training();
    wait_training(1, frltx_tb_lane_status::TRAINING_OFF, 0, 1000, "training of a port that is off");
    wait_idle(1, 100, "after training of a port that is off");

    // Lane reset in the middle of a pattern. The reset clears the lane's
    // PRBS-15 generator, so the pattern after it starts again from the seed.
    disable_port(0);
    lane_status[0].start_training(2'd2);
    set_port(0, 0, 0, 1, 2'd2);
    wait_training(0, frltx_tb_lane_status::TRAINING_ON, 40, 1000, "PRBS-15 pattern before a lane reset");
    lane_edge(0);
    #(1.0);
    lane_status[0].stop_training();
    lane_reset(0, PHY_RESET_TIME);
    lane_status[0].start_training(2'd2);
    wait_training(0, frltx_tb_lane_status::TRAINING_ON, 40, 1000,
                  "PRBS-15 pattern did not start again from its seed after a lane reset");
    set_port(0, 0, 0, 0, 2'd2);
    lane_status[0].stop_training();
    wait_training(0, frltx_tb_lane_status::TRAINING_OFF, 0, 1000, "PRBS-15 pattern after a lane reset");
    wait_idle(0, 100, "after training through a lane reset");

    start_port(0, 0);
    start_port(1, 1);
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(600, RATE_FULL);
    finish_ports("after training");
  endtask

  // ----------------------------------------------------------------------
  // rates: reserves, full drain at both rates, pixel rate, fill rule,
  // header errors and the auxiliary buffer
  // ----------------------------------------------------------------------

  task read_at(int port, int offset, output logic [31:0] value, output int edge_number);
    reg_read(port_address(port, offset), value);
    edge_number = register_port.ack_edge;
  endtask

  task close_drain_window(int port);
    while (scoreboards[port].pending(0) > 40 || !traffic[port].empty())
      #(10.0);
    lane_status[port].forbid_gap              = 0;
    lane_status[port].forbid_double_secondary = 0;
  endtask

  // Video words accepted at the reserve with valid held high and nothing
  // drained: the 512th video word, then the two words that the ready lag
  // still lets through, counted if they are video
  function int video_at_reserve(int port, int first);
    int          video = 0;
    int          remaining = 0;
    bit          in_video = 0;
    logic [63:0] word;

    for (int index = first; index < traffic[port].queue.size(); index++) begin
      word = traffic[port].queue[index];
      if (remaining == 0) begin
        in_video  = word[63:60] == HEADER_VIDEO;
        remaining = int'(word[55:48]);
      end else begin
        remaining--;
        if (in_video)
          video++;
        if (video == VIDEO_ACCEPTED_LEAST && in_video) begin
          for (int lag = 1; lag <= READY_LAG_WORDS; lag++) begin
            word = traffic[port].queue[index + lag];
            if (remaining == 0) begin
              in_video  = word[63:60] == HEADER_VIDEO;
              remaining = int'(word[55:48]);
            end else begin
              remaining--;
              video += in_video;
            end
          end
          return video;
        end
      end
    end
    return -1;
  endfunction

  task test_rates();
    logic [31:0] value;
    logic [31:0] stripes_start [2];
    logic [31:0] stripes_end [2];
    int          edge_start [2];
    int          edge_end [2];
    int          expected_stripes;
    int          stripes_before [2];
    logic [23:0] measured_rate [2] = '{24'h400000, 24'h200000};
    int          ready_low [2];
    int          accepted;
    int          fill_rule_fill [2];
    int          fill_rule_stripes [2];
    int          reserve_first [2];
    int          reserve_video [2];

    // Reserves: lanes held in reset, so nothing drains
    for (int port = 0; port < 2; port++)
      lane_status[port].lane_reset_asserted();
    bus.phy_rst0_n = 0;
    bus.phy_rst1_n = 0;
    set_port(0, 1, 0);
    set_port(1, 1, 1);
    wait_state(0, STATE_WAIT, 400, "lanes in reset");
    wait_state(1, STATE_WAIT, 400, "lanes in reset");
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 0;
      reserve_first[port] = traffic[port].queue.size();
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
      for (int i = 0; i < 9; i++)
        traffic[port].send_packet(HEADER_VIDEO, 64);
      for (int i = 0; i < 6; i++) begin
        traffic[port].send_packet(HEADER_SECONDARY, 8);
        traffic[port].send_packet(HEADER_VIDEO, 64);
      end
      reserve_video[port] = video_at_reserve(port, reserve_first[port]);
    end
    repeat (700) @(posedge bus.core_clk);
    for (int port = 0; port < 2; port++)
      traffic[port].ready_low_edges = 0;
    repeat (100) @(posedge bus.core_clk);
    for (int port = 0; port < 2; port++)
      ready_low[port] = traffic[port].ready_low_edges;
    for (int port = 0; port < 2; port++) begin
      accepted = scoreboards[port].words_of(0);
      if (accepted != reserve_video[port] || reserve_video[port] < 0)
        fail($sformatf("port %0d accepted %0d video words with the drain stopped, expected %0d",
                       port, accepted, reserve_video[port]));
      if (ready_low[port] != 100)
        fail($sformatf("tun%0d_ready was high at %0d of 100 edges at the video reserve", port,
                       100 - ready_low[port]));
      reg_expect(port_address(port, FILL), 32'(accepted), "FILL at the video reserve");
      $display("port %0d accepted %0d video words at its reserve", port, accepted);
    end

    // Full drain at both rates: no gap, and secondary stripes alternate
    for (int port = 0; port < 2; port++) begin
      lane_status[port].forbid_gap              = 1;
      lane_status[port].forbid_double_secondary = 1;
      lane_status[port].window_delay            = 2 * FIFO_DEPTH_MOST;
    end
    bus.phy_rst0_n = 1;
    bus.phy_rst1_n = 1;
    for (int port = 0; port < 2; port++)
      lane_status[port].lane_reset_released();
    fork
      close_drain_window(0);
      close_drain_window(1);
    join
    irq_expected = 8'h03;
    stop_traffic();
    wait_both_drained(10000, "full drain");
    check_port_registers(0, "after the full drain");
    check_port_registers(1, "after the full drain");

    // Auxiliary buffer filled mid-line while the video buffer is empty
    for (int port = 0; port < 2; port++) begin
      traffic[port].ready_low_edges = 0;
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, 24'h100000);
      for (int i = 0; i < 40; i++)
        traffic[port].send_packet(HEADER_SECONDARY, 8);
    end
    wait_accepted(0, 4000, "secondary data with an empty video buffer");
    wait_accepted(1, 4000, "secondary data with an empty video buffer");
    for (int port = 0; port < 2; port++)
      if (traffic[port].ready_low_edges == 0)
        fail($sformatf("port %0d: the auxiliary buffer never reached its reserve", port));
    wait_both_drained(10000, "secondary data");

    // Auxiliary reserve, with the lanes of port 1 in reset
    lane_status[1].lane_reset_asserted();
    bus.phy_rst1_n = 0;
    wait_state(1, STATE_WAIT, 400, "lanes of port 1 in reset");
    for (int i = 0; i < 10; i++)
      traffic[1].send_packet(HEADER_SECONDARY, 8);
    repeat (200) @(posedge bus.core_clk);
    traffic[1].ready_low_edges = 0;
    repeat (100) @(posedge bus.core_clk);
    accepted = scoreboards[1].words_of(1) - 4 * scoreboards[1].consumed[1][0];
    if (accepted < AUXILIARY_ACCEPTED_LEAST || accepted > AUXILIARY_ACCEPTED_LEAST + READY_LAG_WORDS)
      fail($sformatf("port 1 accepted %0d secondary words with the drain stopped, expected %0d to %0d",
                     accepted, AUXILIARY_ACCEPTED_LEAST, AUXILIARY_ACCEPTED_LEAST + READY_LAG_WORDS));
    if (traffic[1].ready_low_edges != 100)
      fail($sformatf("tun1_ready was high at %0d of 100 edges at the auxiliary reserve",
                     100 - traffic[1].ready_low_edges));
    reg_expect(port_address(1, FILL), accepted << 16, "FILL at the auxiliary reserve");
    $display("port 1 accepted %0d secondary words at its reserve", accepted);
    bus.phy_rst1_n = 1;
    lane_status[1].lane_reset_released();
    irq_expected[IRQ_LANE_LOST + 1] = 1;
    wait_both_drained(10000, "secondary data after the lane reset");

    // Pixel rate below the drain, with the fill kept under 384 words
    for (int port = 0; port < 2; port++) begin
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, measured_rate[port]);
      for (int i = 0; i < 7 - port; i++)
        traffic[port].send_packet(HEADER_VIDEO, 50);
    end
    repeat (150) @(posedge bus.core_clk);
    for (int port = 0; port < 2; port++)
      read_at(port, VSTRIPES, stripes_start[port], edge_start[port]);
    repeat (900) @(posedge bus.core_clk);
    for (int port = 0; port < 2; port++) begin
      read_at(port, VSTRIPES, stripes_end[port], edge_end[port]);
      expected_stripes = int'((longint'(edge_end[port] - edge_start[port]) *
                               longint'(measured_rate[port])) >> 26);
      if (int'(stripes_end[port] - stripes_start[port]) < expected_stripes - 2 ||
          int'(stripes_end[port] - stripes_start[port]) > expected_stripes + 2)
        fail($sformatf("port %0d sent %0d video stripes in %0d cycles at pixel rate %06h, expected %0d",
                       port, stripes_end[port] - stripes_start[port],
                       edge_end[port] - edge_start[port], measured_rate[port], expected_stripes));
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
    end
    wait_both_drained(10000, "pixel rate");

    // Fill rule: with a zero pixel rate video leaves only while 384 words
    // or more wait
    for (int port = 0; port < 2; port++) begin
      stripes_before[port] = scoreboards[port].stripes[0];
      fill_rule_fill[port] = scoreboards[port].video_fill() + 400;
      fill_rule_stripes[port] = 0;
      while (fill_rule_fill[port] >= 384) begin
        fill_rule_fill[port] -= 4;
        fill_rule_stripes[port]++;
      end
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, 24'h0);
      for (int i = 0; i < 8; i++)
        traffic[port].send_packet(HEADER_VIDEO, 50);
    end
    wait_accepted(0, 2000, "fill rule");
    wait_accepted(1, 2000, "fill rule");
    #(1500.0);
    for (int port = 0; port < 2; port++) begin
      if (scoreboards[port].consumed[0][0] != stripes_before[port] + fill_rule_stripes[port])
        fail($sformatf("port %0d sent %0d video stripes with no pixel rate, expected %0d",
                       port, scoreboards[port].consumed[0][0] - stripes_before[port],
                       fill_rule_stripes[port]));
      reg_expect(port_address(port, FILL), 32'(fill_rule_fill[port]), "FILL after the fill rule");
      reg_expect(port_address(port, VSTRIPES), 32'(stripes_before[port] + fill_rule_stripes[port]),
                 "VSTRIPES after the fill rule");
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
    end
    wait_both_drained(10000, "fill rule");

    // Header errors of every kind, between good packets
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 30;
      for (int kind = 0; kind < 16; kind++) begin
        if (kind == HEADER_VIDEO || kind == HEADER_SECONDARY || kind == HEADER_TIMESTAMP)
          continue;
        traffic[port].send_packet(4'(kind), kind % 4);
        traffic[port].send_packet(HEADER_VIDEO, 12);
      end
      for (int length = 1; length < 8; length++)
        if (length % 4 != 0)
          traffic[port].send_packet(HEADER_SECONDARY, length);
      traffic[port].send_packet(HEADER_TIMESTAMP, 3, RATE_FULL);
      traffic[port].send_packet(HEADER_SECONDARY, 4);
      traffic[port].send_packet(HEADER_VIDEO, 24);
    end
    irq_expected[IRQ_HEADER_ERROR]     = 1;
    irq_expected[IRQ_HEADER_ERROR + 1] = 1;
    finish_ports("after header errors");
  endtask

  // ----------------------------------------------------------------------
  // states: disable, rate change and lane loss in every state of a start
  // ----------------------------------------------------------------------

  // The action comes the given number of edges after the enable, or after
  // the end of a lane reset that held the port in Wait ready, so that a
  // sweep of delays meets Flush, Wait ready, Fill and Run.
  task state_action(int action, bit after_lane_reset, int delay);
    int          releases;
    bit          rate = pctrl[0][1];
    logic [31:0] status;
    int          state;
    bit          met_run = 0;
    realtime     restart_start = 0.0;

    // Data stripes in the lane FIFOs when a rate change meets Run
    if (action == 1) begin
      traffic[0].send_packet(HEADER_VIDEO, 4 * random_range(2, 6));
      traffic[0].send_packet(HEADER_SECONDARY, 4);
    end

    lane_status[0].lane_reset_asserted();
    bus.phy_rst0_n = 0;
    set_port(0, 1, rate);
    if (after_lane_reset) begin
      wait_state(0, STATE_WAIT, 400, "lanes in reset");
      if (action == 1)
        clear_lane_lost(0);
      @(posedge bus.core_clk);
      #(0.3);
      bus.phy_rst0_n = 1;
      lane_status[0].lane_reset_released();
    end
    releases = lane_status[0].releases;
    repeat (delay) @(posedge bus.core_clk);
    read_state(0, state, status);
    $display("%0.3f ns: action %0d in state %0d, rate %0d", $realtime, action, state, rate);

    case (action)
      0: begin
        set_port(0, 0, rate);
        wait_state(0, STATE_OFF, 3000, "disable during a start");
        wait_idle(0, 1000, "disable during a start");
        scoreboards[0].disable_port();
      end
      1: begin
        set_port(0, 1, !rate);
        rate_change_met_run(0, met_run);
        restart_start = rate_change_time[0];
        if (!after_lane_reset) begin
          if (met_run)
            fail("port 0 reached Run with its lanes in reset");
          wait_state(0, STATE_WAIT, 400, "rate change with the lanes in reset");
          reg_read(port_address(0, PSTAT), status);
          if (status[3] != !rate)
            fail($sformatf("PSTAT %08h after a rate change in state %0d", status, state));
          clear_lane_lost(0);
        end
      end
      default: begin
        scoreboards[0].allow_loss();
        lane_reset(0, PHY_RESET_TIME + 2.0);
      end
    endcase

    if (bus.phy_rst0_n === 1'b0) begin
      bus.phy_rst0_n = 1;
      lane_status[0].lane_reset_released();
      restart_start = $realtime;
    end
    if (action == 1) begin
      wait_rate_restart(0, releases, met_run, restart_start, "rate change in a start");

      // No lane reset since the clear, so no lane may stop reporting ready
      reg_read(ADDRESS_IRQ_STATUS, status);
      if (status[IRQ_LANE_LOST])
        fail($sformatf("IRQ_STATUS %08h: lane lost 0 after a rate change in state %0d with no lane reset",
                       status, state));
    end else if (pctrl[0][0]) begin
      wait_releases(0, releases + 1, 6000, "start after an action in a start");
      wait_state(0, STATE_RUN, 2000, "start after an action in a start");
      check_rate_in_use(0);
    end
    if (pctrl[0][0]) begin
      traffic[0].send_packet(HEADER_VIDEO, 4 * random_range(1, 6));
      traffic[0].send_packet(HEADER_SECONDARY, 4);
      wait_drained(0, 4000, "traffic after an action in a start");
      if (action == 2)
        scoreboards[0].end_loss(LOST_STRIPES_MOST);
    end

    // Whether a lane loss counts as lost depends on the state it met
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_LANE_LOST);
    irq_expected[IRQ_LANE_LOST] = 0;
    irq_expected[IRQ_RELEASED]  = pctrl[0][0] || irq_expected[IRQ_RELEASED];
  endtask

  task test_states();
    start_port(1, 1);
    traffic[1].idle_percent = 30;
    traffic[1].send_traffic(1500, RATE_FULL);
    traffic[0].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
    for (int action = 0; action < 3; action++)
      for (int delay = 0; delay < 24; delay += 3)
        state_action(action, 0, delay);
    for (int action = 0; action < 3; action++)
      for (int delay = 0; delay < 60; delay += 4)
        state_action(action, 1, delay);
    if (!pctrl[0][0])
      start_port(0, 0);
    traffic[0].send_traffic(300, RATE_FULL);
    finish_ports("after actions in every state");
  endtask

  // ----------------------------------------------------------------------
  // release: latency to the pins at both rates, and released lanes that
  // find their FIFOs empty
  // ----------------------------------------------------------------------

  // The port's released event is its move into Run at edge T. With only
  // that port's released interrupt enabled, reg_irq rises at edge T+2 and
  // is first sampled high at edge T+3. The lane's own release, the edge
  // that samples rel_start_in, lies inside the block, so the count starts
  // at edge T and includes the crossing of the request into the lane clock.
  task measure_release(int port, bit rate, int delay, inout int most, inout int least);
    frltx_tb_lane_status status = lane_status[port];
    int                  rises;
    realtime             start;
    realtime             run_time;
    int                  clocks [4];

    reg_write(ADDRESS_IRQ_STATUS, 32'hFF);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1 << (IRQ_RELEASED + port));
    rises = register_port.irq_rise_edge;
    if (bus.reg_irq !== 1'b0)
      fail("reg_irq is high before a start with only its released interrupt enabled");

    repeat (delay) @(posedge bus.core_clk);
    status.arm_release_latency();
    set_port(port, 1, rate);
    start = $realtime;
    while (register_port.irq_rise_edge == rises) begin
      if ($realtime - start > 4000.0) begin
        fail($sformatf("port %0d: no released interrupt after a start at rate %0d", port, rate));
        return;
      end
      @(posedge bus.core_clk);
    end
    run_time = register_port.irq_rise_time - 3 * bus.core_period;
    while (!status.all_first_words()) begin
      if ($realtime - start > 4000.0) begin
        fail($sformatf("port %0d: a lane sent nothing after a start at rate %0d", port, rate));
        return;
      end
      #(1.0);
    end
    status.latency_armed = 0;

    for (int lane = 0; lane < 4; lane++) begin
      clocks[lane] = status.clocks_after(run_time, status.first_word_time[lane], rate);
      if (status.first_word_on_b[lane] != rate)
        fail($sformatf("lane %0d started on phy_%s_clk at rate %0d", 4 * port + lane,
                       status.first_word_on_b[lane] ? "b" : "a", rate));
      if (clocks[lane] < 1 || clocks[lane] > latency_limit)
        fail($sformatf("lane %0d sent its first word %0d lane clocks after the move into Run, limit %0d",
                       4 * port + lane, clocks[lane], latency_limit));
      if (clocks[lane] != clocks[0])
        fail($sformatf("lane %0d sent its first word %0d lane clocks after the move into Run, lane %0d after %0d",
                       4 * port + lane, clocks[lane], 4 * port, clocks[0]));
    end
    $display("port %0d at rate %0d: block start on lanes %0d to %0d at lane clock %0d after the move into Run",
             port, rate, 4 * port, 4 * port + 3, clocks[0]);
    most  = clocks[0] > most ? clocks[0] : most;
    least = clocks[0] < least ? clocks[0] : least;

    check_rate_in_use(port);
    disable_port(port);
  endtask

  // A released lane that finds its FIFO empty while it sees the start
  // request sends gap words in place of the missing ones and flags an
  // underrun. The flags stay set until a hold, and their rise is a lane
  // fault. The core clock is slowed to 7 ns for this, so the packer's
  // stripe every two core cycles falls behind an 8 Gb/s lane's read
  // every two lane clocks. It stays faster than a read pointer moves,
  // which the FIFO's crossing needs.
  task lanes_underrun();
    logic [31:0] status;
    int          gaps_before [2];

    start_ports(1, 1);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h30);
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 0;
      traffic[port].send_traffic(400, RATE_FULL);
    end
    #(300.0);
    for (int port = 0; port < 2; port++) begin
      reg_read(port_address(port, PSTAT), status);
      if (status[15:8] != 8'h0)
        fail($sformatf("port %0d PSTAT is %08h before the core clock is slowed", port, status));
      gaps_before[port] = lane_status[port].gap_words;
    end

    $display("core clock at %0.1f ns for %0.1f ns from %0.3f ns", CORE_SLOW_PERIOD, CORE_SLOW_TIME,
             $realtime);
    bus.core_stretch = CORE_SLOW_PERIOD - bus.core_period;
    #(CORE_SLOW_TIME);
    bus.core_stretch = 0.0;
    for (int port = 0; port < 2; port++)
      if (lane_status[port].gap_words == gaps_before[port])
        fail($sformatf("port %0d sent no gap word while the core clock was slow", port));

    // Every lane underran, and nothing else changed
    repeat (8) @(posedge bus.core_clk);
    for (int port = 0; port < 2; port++)
      reg_expect(port_address(port, PSTAT), {16'h0, 4'hF, 4'h0, 4'hF, pctrl[port][1], 3'(STATE_RUN)},
                 $sformatf("PSTAT %0d after the slow core clock", port));
    irq_expected[IRQ_LANE_FAULT]     = 1;
    irq_expected[IRQ_LANE_FAULT + 1] = 1;
    check_irq_status("after the slow core clock");
    if (bus.reg_irq !== 1'b1)
      fail("reg_irq is low after lane faults with their interrupts enabled");

    // The flags stay high, so a cleared fault is not raised again
    write_and_check_irq(ADDRESS_IRQ_STATUS, 32'h30, 0, "clearing the lane faults");
    irq_expected[IRQ_LANE_FAULT]     = 0;
    irq_expected[IRQ_LANE_FAULT + 1] = 0;
    stop_traffic();
    wait_both_drained(10000, "traffic across the underrun");
    for (int port = 0; port < 2; port++) begin
      reg_read(port_address(port, PSTAT), status);
      if (status[15:12] != 4'hF)
        fail($sformatf("port %0d PSTAT is %08h, the underrun flags did not stay set", port, status));
    end
    check_irq_status("with the underrun flags still set");

    // A restart holds the FIFOs, which clears the flags
    for (int port = 0; port < 2; port++) begin
      disable_port(port);
      start_port(port, port);
      traffic[port].send_traffic(300, RATE_FULL);
    end
    finish_ports("after the underrun");
  endtask

  task test_release();
    int most [2][2];
    int least [2][2];

    // A tighter limit is the bad input that the latency check must fail on
    void'($value$plusargs("release_latency_most=%d", latency_limit));

    for (int rate = 0; rate < 2; rate++)
      for (int port = 0; port < 2; port++) begin
        most[port][rate]  = -1;
        least[port][rate] = 1000;
        for (int start = 0; start < RELEASE_STARTS; start++)
          measure_release(port, rate, start, most[port][rate], least[port][rate]);
      end
    for (int port = 0; port < 2; port++) begin
      for (int rate = 0; rate < 2; rate++)
        $display("port %0d at rate %0d: block start %0d to %0d lane clocks after the move into Run over %0d starts",
                 port, rate, least[port][rate], most[port][rate], RELEASE_STARTS);
      $display("FIGURE release_latency_port%0d_lane_clocks %0d", port,
               most[port][0] > most[port][1] ? most[port][0] : most[port][1]);
    end
    reg_write(ADDRESS_IRQ_STATUS, 32'hFF);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);
    irq_expected = '0;

    lanes_underrun();
  endtask

  // ----------------------------------------------------------------------
  // skewed_release: rate switches and lane resets with the four lanes'
  // switch completion and lane reset release held apart
  // ----------------------------------------------------------------------

  // Holds that the lane agent applies (tb/frltx_tb_lane_skew.sv). A hold
  // of N keeps a synchronizer output at its old value for N more edges of
  // its clock, and -1 leaves it alone.
  localparam int      SKEW_TO_A         = 0;
  localparam int      SKEW_TO_B         = 1;
  localparam int      SKEW_RESET        = 2;
  localparam int      SKEW_RELEASE      = 3;
  localparam int      SKEW_KINDS        = 4;
  localparam int      SKEW_MOST         = 2;
  localparam int      SKEW_ROUNDS       = 3;
  localparam realtime SKEW_RESTART_TIME = 4000.0;
  localparam realtime POLL_STEP         = 0.25;
  localparam realtime SAME_TIME         = 0.0005;

  static int      skew_agents = 0;
  static event    skew_armed;
  static int      skew_hold [8][SKEW_KINDS];
  static int      skew_held [8][SKEW_KINDS];
  static realtime skew_enable_time [8][2];

  bit             skew_seen [8][3][SKEW_MOST + 1];
  int             late_lane = -1;
  int             skewed_releases = 0;

  function string skew_name(int kind);
    case (kind)
      SKEW_TO_A:  return "switch to phy_a";
      SKEW_TO_B:  return "switch to phy_b";
      SKEW_RESET: return "lane reset release";
      default:    return "release";
    endcase
  endfunction

  // Each lane's hold turns over 0, 1 and 2 from one round to the next, so
  // that over three rounds every lane takes every value of each kind, and
  // every event holds the lanes of its port by all three values.
  function int skew_pattern(int index, int round, int port, int shift);
    return int'($unsigned(seed + index + round + port + shift) % (SKEW_MOST + 1));
  endfunction

  function void arm_skews(int port, int kind, int round, bit with_switch_to_b);
    int lane;
    for (lane = 0; lane < 8; lane++)
      for (int k = 0; k < SKEW_KINDS; k++) begin
        skew_hold[lane][k] = -1;
        skew_held[lane][k] = -1;
      end
    for (int index = 0; index < 4; index++) begin
      lane = 4 * port + index;
      skew_enable_time[lane][SKEW_TO_A] = -1.0;
      skew_enable_time[lane][SKEW_TO_B] = -1.0;
      skew_hold[lane][kind]             = skew_pattern(index, round, port, 0);
      if (with_switch_to_b)
        skew_hold[lane][SKEW_TO_B] = skew_pattern(index, round, port, 1);
      if (lane == late_lane)
        skew_hold[lane][SKEW_RELEASE] = 1;
    end
    ->skew_armed;
  endfunction

  // Every armed hold was applied, and the new leg of each switch started
  // its clock the armed number of lane clocks after the earliest lane
  task check_skews(int port, string what);
    int      lane;
    int      hold;
    realtime period;
    realtime start;
    realtime offset;

    for (int index = 0; index < 4; index++) begin
      lane = 4 * port + index;
      for (int kind = 0; kind < SKEW_KINDS; kind++) begin
        hold = skew_hold[lane][kind];
        if (hold < 0)
          continue;
        if (skew_held[lane][kind] != hold)
          fail($sformatf("lane %0d: the %s was armed to be held %0d lane clocks, but its synchronizer did not change (%s)",
                         lane, skew_name(kind), hold, what));
        else if (kind != SKEW_RELEASE)
          skew_seen[lane][kind][hold] = 1;
      end
    end

    for (int kind = SKEW_TO_A; kind <= SKEW_TO_B; kind++) begin
      if (skew_hold[4 * port][kind] < 0)
        continue;
      period = kind == SKEW_TO_B ? PHY_B_PERIOD : PHY_A_PERIOD;
      start  = skew_enable_time[4 * port][kind] - skew_hold[4 * port][kind] * period;
      for (int index = 1; index < 4; index++) begin
        lane   = 4 * port + index;
        offset = skew_enable_time[lane][kind] - skew_hold[lane][kind] * period - start;
        if (skew_enable_time[lane][kind] < 0.0 || offset > SAME_TIME || offset < -SAME_TIME)
          fail($sformatf("lane %0d: %s enabled at %0.3f ns, lane %0d at %0.3f ns, with holds of %0d and %0d lane clocks (%s)",
                         lane, skew_name(kind), skew_enable_time[lane][kind], 4 * port,
                         skew_enable_time[4 * port][kind], skew_hold[lane][kind],
                         skew_hold[4 * port][kind], what));
      end
    end
  endtask

  function string skew_text(int port);
    string text = "";
    for (int kind = 0; kind < SKEW_KINDS; kind++) begin
      if (skew_hold[4 * port][kind] < 0)
        continue;
      text = {text, text == "" ? "" : ", ", skew_name(kind)};
      for (int index = 0; index < 4; index++)
        text = {text, $sformatf(" %0d", skew_hold[4 * port + index][kind])};
    end
    return text;
  endfunction

  // All four lanes of the port must send their first released character
  // on one lane clock edge of the port's rate. The lanes are polled every
  // 0.25 ns, well inside a lane clock, so a lane that starts an edge
  // later, or not at all, has not started when the first one is seen.
  task expect_one_edge(int port, string what);
    frltx_tb_lane_status status = lane_status[port];
    realtime             start = $realtime;
    int                  first = -1;

    while (first < 0) begin
      for (int lane = 0; lane < 4; lane++)
        if (status.first_word_time[lane] >= 0.0 && first < 0)
          first = lane;
      if (first >= 0)
        break;
      if ($realtime - start > SKEW_RESTART_TIME) begin
        fail($sformatf("port %0d lanes did not restart within %0.0f ns (%s)", port,
                       SKEW_RESTART_TIME, what));
        return;
      end
      #(POLL_STEP);
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (status.first_word_time[lane] < 0.0)
        fail($sformatf("port %0d lanes did not start on one lane clock edge (%s): lane %0d sent its first released character at %0.3f ns, lane %0d had sent none by then",
                       port, what, 4 * port + first, status.first_word_time[first], 4 * port + lane));
      else if (status.first_word_time[lane] - status.first_word_time[first] > SAME_TIME ||
               status.first_word_time[first] - status.first_word_time[lane] > SAME_TIME)
        fail($sformatf("port %0d lanes did not start on one lane clock edge (%s): lane %0d at %0.3f ns, lane %0d at %0.3f ns",
                       port, what, 4 * port + first, status.first_word_time[first], 4 * port + lane,
                       status.first_word_time[lane]));
      else if (status.first_word_on_b[lane] != pctrl[port][1])
        fail($sformatf("lane %0d started on phy_%s_clk at rate %0d (%s)", 4 * port + lane,
                       status.first_word_on_b[lane] ? "b" : "a", pctrl[port][1], what));
    end
    status.latency_armed = 0;
    skewed_releases++;
    $display("port %0d %s: lanes %0d to %0d held %s lane clocks, first released characters at %0.3f ns",
             port, what, 4 * port, 4 * port + 3, skew_text(port), status.first_word_time[first]);
  endtask

  task keep_traffic(int port);
    if (traffic[port].queue.size() < 400)
      traffic[port].send_traffic(800, 24'hA00000);
  endtask

  task skewed_switch(int port, int round);
    bit    rate = !pctrl[port][1];
    string what = $sformatf("switch to rate %0d in round %0d", rate, round);

    keep_traffic(port);
    arm_skews(port, rate ? SKEW_TO_B : SKEW_TO_A, round, 0);
    lane_status[port].arm_release_latency();
    fork
      expect_one_edge(port, what);
      switch_rate(port, rate);
    join
    check_skews(port, what);
  endtask

  // At 8 Gb/s the lane reset also moves the switch to phy_a and back
  task skewed_lane_reset(int port, int round);
    bit      rate = pctrl[port][1];
    string   what = $sformatf("lane reset at rate %0d in round %0d", rate, round);
    realtime low_time = PHY_RESET_TIME + random_range(0, 20);
    realtime offset = 0.1 * random_range(1, 29);

    keep_traffic(port);
    arm_skews(port, SKEW_RESET, round, rate);
    lane_status[port].arm_release_latency();
    fork
      expect_one_edge(port, what);
      lane_reset_in_run(port, low_time, offset);
    join
    check_skews(port, what);
    check_rate_in_use(port);
  endtask

  task test_skewed_release();
    // One lane that takes the strobe a lane clock late is the bad input
    // that the assertion must fail on
    void'($value$plusargs("skew_late_lane=%d", late_lane));

    if (skew_agents != 8) begin
      fail($sformatf("%0d lane skew agents are bound, 8 are needed (tb/frltx_tb_lane_skew.sv)",
                     skew_agents));
      return;
    end

    start_ports(0, 0);
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 20;
      traffic[port].send_traffic(1200, 24'hA00000);
    end
    #(1500.0);

    for (int round = 0; round < SKEW_ROUNDS; round++)
      for (int port = 0; port < 2; port++) begin
        skewed_switch(port, round);
        skewed_lane_reset(port, round);
        skewed_switch(port, round);
        skewed_lane_reset(port, round);
      end

    for (int lane = 0; lane < 8; lane++)
      for (int kind = SKEW_TO_A; kind <= SKEW_RESET; kind++)
        for (int hold = 0; hold <= SKEW_MOST; hold++)
          if (!skew_seen[lane][kind][hold])
            fail($sformatf("lane %0d never had its %s held %0d lane clocks", lane, skew_name(kind),
                           hold));
    $display("skewed_release: %0d releases, all four lanes of the port on one lane clock edge, with every lane held 0 to %0d lane clocks at each of %s, %s and %s",
             skewed_releases, SKEW_MOST, skew_name(SKEW_TO_A), skew_name(SKEW_TO_B),
             skew_name(SKEW_RESET));
    $display("FIGURE skewed_releases %0d", skewed_releases);

    finish_ports("after the skewed releases");
  endtask

  // ----------------------------------------------------------------------
  // reset_access: tunnel words and a register access in the first cycle
  // after each reset ends
  // ----------------------------------------------------------------------

  localparam logic [31:0] ACCESS_PATTERN = 32'hC0DE5EED;
  localparam int          ACCESS_LATENCY = 3;

  // A wrong expectation that the access checks must fail on
  int access_shift = 0;

  // Edge of the first word that the port accepts from now on
  task first_accept(int port, output int edge_number);
    longint accepted = traffic[port].accepted;
    realtime start = $realtime;
    edge_number = -1;
    while (traffic[port].accepted == accepted) begin
      if ($realtime - start > 2000.0) begin
        fail($sformatf("port %0d accepted no tunnel word after the reset", port));
        return;
      end
      @(posedge bus.core_clk);
      #(STEP);
    end
    edge_number = traffic[port].last_accept_edge;
  endtask

  task check_access(int first_edge, string what);
    if (register_port.first_edge_of_last != first_edge + access_shift)
      fail($sformatf("the register request %0s was served as first sampled at edge %0d, expected %0d",
                     what, register_port.first_edge_of_last, first_edge + access_shift));
    if (register_port.ack_edge != first_edge + ACCESS_LATENCY + access_shift)
      fail($sformatf("the register request %0s was acknowledged at edge %0d, expected %0d",
                     what, register_port.ack_edge, first_edge + ACCESS_LATENCY + access_shift));
  endtask

  // The core reset is released just after edge M-1, with a new packet at
  // the head of each tunnel port and a register request in place for edge
  // M, the first edge that samples core_rst_n high. The sources hold their
  // first word from M on. The block serves the request as first sampled
  // at edge M+3. The write enables port 0, and a port's ready rises two
  // edges after its enabling write takes effect.
  task core_reset_access(bit write);
    logic [31:0] value;
    int          release_edge;
    int          enable_ack [2];
    int          accept_edge [2];
    string       what = write ? "(a write)" : "(a read)";

    reg_write(ADDRESS_SCRATCH, ACCESS_PATTERN);
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent = 10;
      traffic[port].send_traffic(600, RATE_FULL);
    end
    #(800.0);

    @(posedge bus.core_clk);
    #(0.3);
    bus.core_rst_n = 0;
    for (int port = 0; port < 2; port++) begin
      traffic[port].enabled = 0;
      lane_status[port].core_reset_asserted();
    end
    $display("core reset from %0.3f ns for %0d edges, %0s at the first edge after it", $realtime,
             CORE_RESET_CYCLES, write ? "a write" : "a read");
    repeat (CORE_RESET_CYCLES - 1) @(posedge bus.core_clk);
    #(STEP);
    fork
      if (write)
        set_port(0, 1, 0);
      else
        reg_read(ADDRESS_SCRATCH, value);
    join_none
    @(posedge bus.core_clk);
    #(STEP);
    bus.core_rst_n = 1;
    release_edge   = bus.core_edges + 1;
    forget_ports();
    for (int port = 0; port < 2; port++) begin
      traffic[port].idle_percent      = 0;
      traffic[port].swap_when_blocked = 0;
      traffic[port].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
      traffic[port].send_packet(HEADER_VIDEO, 16);
      traffic[port].send_packet(HEADER_SECONDARY, 8);
    end

    accept_edge = '{-2, -2};
    fork
      first_accept(0, accept_edge[0]);
      first_accept(1, accept_edge[1]);
    join_none
    wait (register_port.ack_edge > release_edge);
    check_access(release_edge + 3, {"held from the first edge after a core reset ", what});
    if (write) begin
      enable_ack[0] = register_port.ack_edge;
      reg_expect(port_address(0, PCTRL), 32'h1, "PCTRL 0 written in the first cycle after a core reset");
    end else begin
      if (value !== 32'h0)
        fail($sformatf("SCRATCH read in the first cycle after a core reset returns %08h", value));
      set_port(0, 1, 0);
      enable_ack[0] = register_port.ack_edge;
    end
    set_port(1, 1, 1);
    enable_ack[1] = register_port.ack_edge;
    wait (accept_edge[0] != -2 && accept_edge[1] != -2);

    // Ready rises at edge A+2 after the write's acknowledge rises at A,
    // so the word held since edge M is first taken at A+3.
    for (int port = 0; port < 2; port++)
      if (accept_edge[port] != enable_ack[port] + 2 + access_shift)
        fail($sformatf("port %0d took the word offered since the end of a core reset at edge %0d, expected %0d",
                       port, accept_edge[port], enable_ack[port] + 2 + access_shift));
    for (int port = 0; port < 2; port++)
      traffic[port].swap_when_blocked = 1;
    wait_state(0, STATE_RUN, 4000, "start after a core reset");
    wait_state(1, STATE_RUN, 4000, "start after a core reset");
    irq_expected[IRQ_RELEASED]     = 1;
    irq_expected[IRQ_RELEASED + 1] = 1;
    wait_both_drained(10000, "first words after a core reset");
  endtask

  // The lane reset is released just after edge F-1, with both tunnel
  // ports offering words and a register request in place for edge F. The
  // lane reset touches neither port, so both take their word at F and the
  // request is served as first sampled there.
  task lane_reset_access(int port, bit write);
    logic [31:0] value;
    logic [31:0] pattern = ACCESS_PATTERN ^ 32'(port + 2 * write);
    bit          served = 0;
    int          release_edge;
    int          releases = lane_status[port].releases;
    string       what = $sformatf("in the first cycle after a lane reset of port %0d (%0s)", port,
                                  write ? "a write" : "a read");

    reg_write(ADDRESS_SCRATCH, pattern);
    for (int index = 0; index < 2; index++) begin
      traffic[index].idle_percent = 0;
      traffic[index].send_traffic(300, RATE_FULL);
    end
    #(100.0);

    scoreboards[port].allow_loss();
    lane_edge(port);
    #(1.3);
    lane_status[port].lane_reset_asserted();
    if (port == 0)
      bus.phy_rst0_n = 0;
    else
      bus.phy_rst1_n = 0;
    $display("lane reset of port %0d from %0.3f ns, %0s at the first edge after it", port,
             $realtime, write ? "a write" : "a read");
    #(PHY_RESET_TIME);
    @(posedge bus.core_clk);
    #(STEP);
    fork
      begin
        if (write)
          reg_write(ADDRESS_SCRATCH, ~pattern);
        else
          reg_read(ADDRESS_SCRATCH, value);
        served = 1;
      end
    join_none
    @(posedge bus.core_clk);
    #(0.3);
    if (port == 0)
      bus.phy_rst0_n = 1;
    else
      bus.phy_rst1_n = 1;
    lane_status[port].lane_reset_released();
    release_edge = bus.core_edges + 1;

    wait_until_edge(release_edge, "first edge after a lane reset");
    for (int index = 0; index < 2; index++)
      if (traffic[index].last_accept_edge != release_edge + access_shift)
        fail($sformatf("port %0d took no tunnel word at the first edge after a lane reset of port %0d (last at %0d, expected %0d)",
                       index, port, traffic[index].last_accept_edge, release_edge + access_shift));
    wait (served);
    check_access(release_edge, what);
    if (write)
      reg_expect(ADDRESS_SCRATCH, ~pattern, {"SCRATCH written ", what});
    else if (value !== pattern)
      fail($sformatf("SCRATCH read %0s returns %08h, expected %08h", what, value, pattern));

    wait_releases(port, releases + 1, 4000, "lane reset with an access");
    wait_state(port, STATE_RUN, 2000, "lane reset with an access");
    irq_expected[IRQ_LANE_LOST + port] = 1;
    irq_expected[IRQ_RELEASED + port]  = 1;
    send_after_loss(port);
    wait_both_drained(10000, "traffic after a lane reset with an access");
    scoreboards[port].end_loss(LOST_STRIPES_MOST);
  endtask

  task test_reset_access();
    void'($value$plusargs("access_shift=%d", access_shift));

    start_ports(0, 1);
    for (int port = 0; port < 2; port++) begin
      lane_reset_access(port, 0);
      lane_reset_access(port, 1);
    end
    core_reset_access(0);
    core_reset_access(1);
    for (int port = 0; port < 2; port++)
      traffic[port].send_traffic(300, RATE_FULL);
    finish_ports("after resets with an access in their first cycle");
  endtask

  // ----------------------------------------------------------------------
  // reset_power_up: minimum resets from a random register state, then
  // minimum resets alone and together from random traffic
  // ----------------------------------------------------------------------

  task test_reset_power_up();
    check_reset_values("after the power-up reset of minimum length");
    test_reset_min();
  endtask

  // ----------------------------------------------------------------------
  // core_reset_sweep, lane_reset_sweep: a reset in every cycle of the
  // transfers between clocks in a port start
  // ----------------------------------------------------------------------

  // A start from Off at the other rate crosses between the clocks in this
  // order: the new rate select into both legs of each lane's clock
  // switch, the end of the flush into the lane and lane ready back, the
  // first FIFO writes into the lane, the start request into the lane and
  // the release strobe to the four lanes, and the first FIFO reads back
  // into the core. Each is timed at the port's first lane, from the edge
  // that launches it to the edge at which it arrives. Where the ports do
  // not show the arrival, it is the launch plus its register and
  // synchronizer stages, with one more clock of the receiving side.
  localparam int      CROSS_RATE_SELECT  = 0;
  localparam int      CROSS_LANE_READY   = 1;
  localparam int      CROSS_WRITE        = 2;
  localparam int      CROSS_RELEASE      = 3;
  localparam int      CROSS_READ         = 4;
  localparam int      CROSSINGS          = 5;
  localparam int      CROSS_CYCLES_MOST  = 64;
  localparam int      SWEEP_FIRST        = -2;
  localparam int      SWEEP_PAST         = 3;
  localparam realtime SAME_EDGE          = 0.001;

  // core_clk, phy_a and phy_b come back to the same phases every 9000
  // core cycles (8487 ns), so starts on that grid repeat the same
  // crossings, cycle for cycle, up to the reset.
  localparam int      SWEEP_PERIOD_EDGES = 9000;

  bit      sweep_hit [CROSSINGS][CROSS_CYCLES_MOST];
  int      sweep_before [CROSSINGS];
  int      sweep_after [CROSSINGS];
  int      sweep_cycles [CROSSINGS];
  realtime sweep_launch [CROSSINGS];
  realtime sweep_reference [PROBE_EVENTS];
  realtime sweep_reference_trigger = -1.0;
  int      sweep_base = -1;
  int      sweep_iterations = 0;

  // A sweep cut short is the bad input that the cover check must fail on
  int      sweep_offsets = 1000;

  function string crossing_name(int crossing);
    case (crossing)
      CROSS_RATE_SELECT: return "rate select";
      CROSS_LANE_READY:  return "lane ready";
      CROSS_WRITE:       return "write pointer";
      CROSS_RELEASE:     return "release strobe";
      default:           return "read pointer";
    endcase
  endfunction

  // Launch and arrival of a crossing in a record, -1 where not seen
  function void crossing_span(int crossing, bit rate, realtime record [PROBE_EVENTS],
                              output realtime launch, output realtime finish);
    realtime lane = rate ? PHY_B_PERIOD : PHY_A_PERIOD;
    launch = -1.0;
    finish = -1.0;
    case (crossing)
      CROSS_RATE_SELECT: begin
        launch = record[PROBE_RATE_SEL];
        finish = record[rate ? PROBE_ENABLE_B : PROBE_ENABLE_A];
      end
      CROSS_LANE_READY: begin
        launch = record[PROBE_FLUSH_FALL];
        finish = record[PROBE_READY_RISE];
      end
      CROSS_WRITE: begin
        launch = record[PROBE_FIRST_WRITE];
        if (launch >= 0.0)
          finish = launch + bus.core_period + 3 * lane;
      end
      CROSS_RELEASE: begin
        launch = record[PROBE_START_REQUEST];
        finish = record[PROBE_BLOCK_START];
      end
      // The first FIFO read comes with the block start, L_REL lane clocks
      // after the edge that takes the strobe, and its pointer then passes
      // two core stages and the space register
      default: begin
        if (record[PROBE_RELEASE_STROBE] >= 0.0) begin
          launch = record[PROBE_RELEASE_STROBE] + 2 * lane;
          finish = record[PROBE_RELEASE_STROBE] + 4 * lane + 4 * bus.core_period;
        end
      end
    endcase
  endfunction

  function int core_cycles(realtime span);
    return int'($floor((span + SAME_EDGE) / bus.core_period));
  endfunction

  // A reset that reaches a register at the edge at which the crossing
  // would load it stops the crossing, so cycle n of a crossing (from 0)
  // ends at the edge n+1 core cycles after the launch. A crossing that
  // ends between edges is counted in the core edges that it spans.
  function int cycle_index(realtime span);
    return int'($ceil((span - SAME_EDGE) / bus.core_period)) - 1;
  endfunction

  // Where the reset met each crossing: before its launch, after its
  // arrival, or in flight, with the core cycles since the launch
  function void sweep_classify(int kind, int offset, bit rate, realtime record [PROBE_EVENTS],
                               realtime trigger_time, realtime reset_time);
    realtime launch;
    realtime finish;
    int      cycle;
    string   text = "";

    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      crossing_span(crossing, rate, record, launch, finish);
      if (launch < 0.0 || launch >= reset_time - SAME_EDGE) begin
        sweep_before[crossing]++;
        text = {text, $sformatf(", %0s before", crossing_name(crossing))};
      end else if (finish >= 0.0 && finish < reset_time - SAME_EDGE) begin
        sweep_after[crossing]++;
      end else begin
        cycle = cycle_index(reset_time - launch);
        if (cycle < CROSS_CYCLES_MOST)
          sweep_hit[crossing][cycle] = 1;
        text = {text, $sformatf(", %0s cycle %0d", crossing_name(crossing), cycle)};
      end
    end
    sweep_iterations++;
    $display("sweep: %0s reset at T%0s%0d reaches the port at T+%0.3f ns%0s", kind ? "lane" : "core",
             offset < 0 ? "" : "+", offset, reset_time - trigger_time, text);
  endfunction

  // One start of the port from Off at its parked rate to the given rate.
  // The enabling write takes effect at edge T, and the reset (kind 0 the
  // core reset, 1 the port's lane reset, -1 none) is asserted just after
  // edge T+offset. The record holds what the port's first lane did
  // before the reset reached it: a core reset at edge K+3, with K the
  // first edge that samples it low, and a lane reset at once.
  task sweep_start(int port, int kind, int offset, bit rate, output realtime record [PROBE_EVENTS],
                   output realtime trigger_time, output realtime reset_time,
                   output int releases);
    int call_edge;
    int trigger_edge;

    @(posedge bus.core_clk);
    #(STEP);
    if (sweep_base < 0)
      sweep_base = bus.core_edges + 1;
    call_edge = sweep_base;
    while (call_edge <= bus.core_edges)
      call_edge += SWEEP_PERIOD_EDGES;
    wait_until_edge(call_edge, "sweep start");
    trigger_edge = call_edge + 4;
    for (int index = 0; index < PROBE_EVENTS; index++)
      probe_time[port][index] = -1.0;
    reset_time = -1.0;
    releases   = lane_status[port].releases;

    fork
      set_port(port, 1, rate);
      begin
        wait_until_edge(trigger_edge, "sweep trigger");
        trigger_time = $realtime - STEP;
      end
      if (kind == 0) begin
        wait_until_edge(trigger_edge + offset - 1, "sweep core reset");
        fork
          core_reset(CORE_RESET_CYCLES, 0.3, 0);
          begin
            wait_until_edge(trigger_edge + offset + 4, "sweep core reset arrival");
            reset_time = $realtime - STEP;
            record     = probe_time[port];
            releases   = lane_status[port].releases;
            if (probe_time[port][PROBE_CORE_RESET] < reset_time - SAME_EDGE ||
                probe_time[port][PROBE_CORE_RESET] > reset_time + SAME_EDGE)
              fail($sformatf("lane %0d first sampled its core_rst_n low at %0.3f ns, edge K+3 is at %0.3f ns",
                             4 * port, probe_time[port][PROBE_CORE_RESET], reset_time));
          end
        join
      end else if (kind == 1) begin
        wait_until_edge(trigger_edge + offset, "sweep lane reset");
        #(0.4);
        reset_time = $realtime;
        record     = probe_time[port];
        releases   = lane_status[port].releases;
        lane_reset(port, PHY_RESET_TIME);
      end
    join

    if (register_port.first_edge_of_last != call_edge + 2)
      fail($sformatf("the enabling write was first sampled at edge %0d, expected %0d",
                     register_port.first_edge_of_last, call_edge + 2));
    if (kind < 0) begin
      wait_releases(port, releases + 1, 4000, "sweep reference start");
      record = probe_time[port];
    end
    for (int index = 0; index < PROBE_EVENTS; index++)
      if (reset_time >= 0.0 && record[index] >= reset_time - SAME_EDGE)
        record[index] = -1.0;
  endtask

  // A timestamp and one packet of each kind must reach the lanes whole
  task sweep_traffic(int port, string what);
    traffic[port].idle_percent = 0;
    traffic[port].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
    traffic[port].send_packet(HEADER_VIDEO, 4 * random_range(1, 4));
    traffic[port].send_packet(HEADER_SECONDARY, 4);
    wait_drained(port, 4000, what);
  endtask

  // One reset in one start, then the port must run and carry traffic, and
  // is parked again: Off, with its lanes on the parked rate's clock
  task sweep_iteration(int port, int kind, int offset, bit rate, bit park_rate,
                       output realtime record [PROBE_EVENTS], output realtime trigger_time);
    realtime     reset_time;
    int          releases;
    string       what = $sformatf("%0s reset at T%0s%0d", kind == 0 ? "core" : kind == 1 ? "lane" :
                                  "no", offset < 0 ? "" : "+", offset);

    sweep_start(port, kind, offset, rate, record, trigger_time, reset_time, releases);
    if (kind >= 0) begin
      for (int index = 0; index < PROBE_EVENTS; index++)
        if (index != PROBE_CORE_RESET && record[index] >= 0.0 &&
            (record[index] - trigger_time > sweep_reference[index] - sweep_reference_trigger + SAME_EDGE ||
             record[index] - trigger_time < sweep_reference[index] - sweep_reference_trigger - SAME_EDGE))
          fail($sformatf("the start with a %0s did not repeat the reference start: probe event %0d at T+%0.3f ns, not T+%0.3f ns",
                         what, index, record[index] - trigger_time,
                         sweep_reference[index] - sweep_reference_trigger));
      sweep_classify(kind, offset, rate, record, trigger_time, reset_time);
    end

    if (kind == 0) begin
      check_reset_values({"after a ", what});
      start_port(port, park_rate);
      sweep_traffic(port, {"traffic after a ", what});
    end else begin
      wait_releases(port, releases + 1, 4000, what);
      wait_state(port, STATE_RUN, 2000, what);
      check_rate_in_use(port);
      sweep_traffic(port, {"traffic after a ", what});
      if (rate != park_rate) begin
        disable_port(port);
        start_port(port, park_rate);
      end
    end
    disable_port(port);
    reg_write(ADDRESS_IRQ_STATUS, 32'hFF);
    irq_expected = '0;
  endtask

  task test_reset_sweep(int kind);
    int      port = (seed - 1) % 2;
    bit      park_rate = port;
    bit      rate = !port;
    realtime reference [PROBE_EVENTS];
    realtime record [PROBE_EVENTS];
    realtime trigger_time;
    realtime launch;
    realtime finish;
    int      last_offset = 0;
    int      offset;
    string   text;

    void'($value$plusargs("sweep_offsets=%d", sweep_offsets));
    if (probe_agents != 8) begin
      fail($sformatf("%0d reset probes are bound, 8 are needed (tb/frltx_tb_reset_probe.sv)",
                     probe_agents));
      return;
    end
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      sweep_before[crossing] = 0;
      sweep_after[crossing]  = 0;
      for (int cycle = 0; cycle < CROSS_CYCLES_MOST; cycle++)
        sweep_hit[crossing][cycle] = 0;
    end

    // Park the port, then one start without a reset for the timeline.
    // The first edges after a core reset release the hold of every lane
    // FIFO once more, so the start waits for them.
    #(300.0);
    if (park_rate) begin
      start_port(port, park_rate);
      disable_port(port);
    end
    sweep_iteration(port, -1, 0, rate, park_rate, reference, trigger_time);
    sweep_reference         = reference;
    sweep_reference_trigger = trigger_time;
    text = "";
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      crossing_span(crossing, rate, reference, launch, finish);
      if (launch < 0.0 || finish < launch) begin
        fail($sformatf("the %0s crossing was not seen in a start of port %0d", crossing_name(crossing),
                       port));
        return;
      end
      sweep_launch[crossing] = launch - trigger_time;
      sweep_cycles[crossing] = core_cycles(finish - launch);
      if (core_cycles(finish - trigger_time) > last_offset)
        last_offset = core_cycles(finish - trigger_time);
      text = {text, $sformatf(", %0s from T+%0.3f ns for %0d core cycles", crossing_name(crossing),
                              sweep_launch[crossing], sweep_cycles[crossing])};
    end
    $display("sweep: port %0d from rate %0d to %0d%0s", port, park_rate, rate, text);

    // Every offset from before the first launch to after the last arrival
    for (offset = SWEEP_FIRST; offset <= last_offset + SWEEP_PAST && offset < sweep_offsets; offset++)
      sweep_iteration(port, kind, offset, rate, park_rate, record, trigger_time);

    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      text = "";
      for (int cycle = 0; cycle < sweep_cycles[crossing]; cycle++)
        if (!sweep_hit[crossing][cycle])
          text = {text, $sformatf(" %0d", cycle)};
      if (text != "")
        fail($sformatf("no %0s reset met the %0s crossing in its core cycles%0s", kind ? "lane" : "core",
                       crossing_name(crossing), text));
      if (sweep_before[crossing] == 0 || sweep_after[crossing] == 0)
        fail($sformatf("the %0s resets did not start before the %0s crossing and end after it",
                       kind ? "lane" : "core", crossing_name(crossing)));
      $display("sweep: %0s crossing of %0d core cycles, %0s resets before it %0d, in each cycle %0s, after it %0d",
               crossing_name(crossing), sweep_cycles[crossing], kind ? "lane" : "core",
               sweep_before[crossing], text == "" ? "yes" : "no", sweep_after[crossing]);
    end
    $display("FIGURE reset_sweep_iterations %0d", sweep_iterations);

    start_ports(0, 1);
    for (int index = 0; index < 2; index++)
      traffic[index].send_traffic(300, RATE_FULL);
    finish_ports("after the reset sweep");
  endtask

  `include "frltx_tb_test_flush.svh"
  `include "frltx_tb_test_restart.svh"

endclass
