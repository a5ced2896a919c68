// ======================================================================
// frltx_lane_tb.sv         Self-checking bench of the lane partition
// ======================================================================

`timescale 1ns / 1ps

module frltx_lane_tb;

  import frltx_lane_tb_pkg::*;

  localparam int      DEPTH        = 27;
  localparam realtime PHY_A_PERIOD = 3.000;
  localparam realtime PHY_B_PERIOD = 4.500;
  localparam realtime WATCHDOG     = 60000.0;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic    core_clk  = 0;
  logic    phy_a_clk = 0;
  logic    phy_b_clk = 0;
  realtime core_period = 0.943;

  initial begin
    real     period = 0.943;
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period));
    core_period = period;
    high        = $floor(period * 500.0) / 1000.0;
    low         = period - high;
    #(0.211);
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(low);
    end
  end

  // The two PHY clocks never have an edge at the same time
  initial begin
    #(0.37);
    forever begin
      phy_a_clk = 1;
      #(PHY_A_PERIOD / 2);
      phy_a_clk = 0;
      #(PHY_A_PERIOD / 2);
    end
  end

  initial begin
    #(1.13);
    forever begin
      phy_b_clk = 1;
      #(PHY_B_PERIOD / 2);
      phy_b_clk = 0;
      #(PHY_B_PERIOD / 2);
    end
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        core_rst_n    = 0;
  logic        phy_rst_n     = 0;
  logic        fifo_wr_en    = 0;
  logic [71:0] fifo_wr_data  = '0;
  logic [4:0]  fifo_space;
  logic [2:0]  ctl_lane_id   = '0;
  logic        ctl_rate_sel  = 0;
  logic        ctl_flush     = 1;
  logic        ctl_train_en  = 0;
  logic [1:0]  ctl_train_sel = '0;
  logic        ctl_start_req = 0;
  logic        ctl_lane_ready;
  logic        ctl_overflow;
  logic        ctl_underrun;
  logic        rel_start_out;
  logic        rel_start_in;
  logic [35:0] phy_data;
  logic [1:0]  scan_out;

  // The top loops the strobe back; the collision run drives it itself
  logic        rel_loopback = 1;
  logic        rel_forced   = 0;

  assign rel_start_in = rel_loopback ? rel_start_out : rel_forced;

  frltx_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .phy_a_clk      (phy_a_clk),
    .phy_b_clk      (phy_b_clk),
    .phy_rst_n      (phy_rst_n),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_space     (fifo_space),
    .ctl_lane_id    (ctl_lane_id),
    .ctl_rate_sel   (ctl_rate_sel),
    .ctl_flush      (ctl_flush),
    .ctl_train_en   (ctl_train_en),
    .ctl_train_sel  (ctl_train_sel),
    .ctl_start_req  (ctl_start_req),
    .ctl_lane_ready (ctl_lane_ready),
    .ctl_overflow   (ctl_overflow),
    .ctl_underrun   (ctl_underrun),
    .rel_start_out  (rel_start_out),
    .rel_start_in   (rel_start_in),
    .phy_data       (phy_data),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Failures
  // ----------------------------------------------------------------------

  int failures = 0;
  bit checks_on = 0;

  // The bad input expects the release and the overflow one edge late
  int shift = 0;
  int release_clocks = RELEASE_CLOCKS;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG));
  end

  // ----------------------------------------------------------------------
  // Lane clock
  // ----------------------------------------------------------------------

  // The lane clock is the PHY clock that the bench last selected, once
  // the lane reports ready. While it is not known, outputs may change on
  // either PHY clock and the lane monitor pauses.
  bit      lane_sel   = 0;
  bit      lane_known = 0;
  realtime edge_a_time = -1.0;
  realtime edge_b_time = -1.0;

  always @(posedge phy_a_clk)
    edge_a_time = $realtime;

  always @(posedge phy_b_clk)
    edge_b_time = $realtime;

  function automatic realtime lane_period();
    return lane_sel ? PHY_B_PERIOD : PHY_A_PERIOD;
  endfunction

  // A gate netlist's flops switch output_delay after their clock
  real     output_delay = 0.0;

  initial
    void'($value$plusargs("output_delay_ns=%f", output_delay));

  function automatic bit on_edge(realtime since_edge);
    realtime error = since_edge - output_delay;
    return error < 0.0005 && error > -0.0005;
  endfunction

  always @(phy_data or rel_start_out) begin
    bit on_a;
    bit on_b;
    on_a = edge_a_time >= 0.0 && on_edge($realtime - edge_a_time);
    on_b = edge_b_time >= 0.0 && on_edge($realtime - edge_b_time);
    if (checks_on) begin
      if (lane_known && !(lane_sel ? on_b : on_a))
        fail($sformatf("rate: lane outputs changed off a rising edge of %s, the selected lane clock",
                       lane_sel ? "phy_b_clk" : "phy_a_clk"));
      else if (!lane_known && !on_a && !on_b)
        fail("rate: lane outputs changed off every PHY clock edge");
    end
  end

  // ----------------------------------------------------------------------
  // Release strobe
  // ----------------------------------------------------------------------

  int      strobes_due = 0;
  realtime strobe_deadline = 0.0;
  int      strobes_seen = 0;
  int      strobes_in_hold = 0;
  int      releases = 0;
  bit      strobe_ignored = 0;
  bit      rel_before = 0;
  bit      rel_force_request = 0;

  function automatic void start_rose();
    if (checks_on) begin
      strobes_due++;
      strobe_deadline = $realtime + core_period + 6 * lane_period();
    end
  endfunction

  // ----------------------------------------------------------------------
  // Receiver
  // ----------------------------------------------------------------------

  typedef enum {RX_IDLE, RX_ARMED, RX_BLOCK} rx_t;
  typedef enum {TRAIN_OFF, TRAIN_STARTING, TRAIN_ON, TRAIN_ENDING, TRAIN_RESTARTING} train_t;

  rx_t         rx_state = RX_IDLE;
  int          rx_countdown = 0;
  int          rx_position = 0;
  bit          rx_first = 0;
  logic [15:0] rx_scrambler;
  logic [7:0]  rx_remainder [4][4];
  bit          rx_word_head = 0;
  logic [71:0] rx_word;
  int          rx_blocks = 0;
  int          rx_words = 0;
  int          rx_gaps = 0;
  int          rx_hidden = 0;

  train_t      train_state = TRAIN_OFF;
  int          train_wait = 0;
  logic [1:0]  train_select = 0;
  logic [14:0] train_prbs;
  int          train_words = 0;

  realtime     lane_reset_fall = 0.0;
  bit          lane_reset_seen = 0;
  int          core_reset_edges = 0;
  event        lane_sampled;

  // ----------------------------------------------------------------------
  // Core side record
  // ----------------------------------------------------------------------

  // Inputs as the rising edge samples them
  int          core_edge = 0;
  realtime     core_edge_time = 0.0;
  bit          sampled_rst_n = 0;
  bit          sampled_flush = 1;
  bit          sampled_write = 0;
  logic [71:0] sampled_data;
  bit          sampled_start = 0;
  bit          sampled_lane_reset = 1;
  realtime     start_change_time = 0.0;

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
    sampled_rst_n  = core_rst_n;
    sampled_flush  = ctl_flush;
    sampled_write  = fifo_wr_en;
    sampled_data   = fifo_wr_data;
    sampled_lane_reset = !phy_rst_n && (output_delay == 0.0 || $realtime - lane_reset_fall >= output_delay);
    if (ctl_start_req != sampled_start) begin
      start_change_time = $realtime;
      if (ctl_start_req)
        start_rose();
    end
    sampled_start = ctl_start_req;
  end

  // ----------------------------------------------------------------------
  // Expected FIFO words
  // ----------------------------------------------------------------------

  typedef struct {
    logic [71:0] word;
    realtime     time_written;
  } entry_t;

  entry_t expected [$];

  // ----------------------------------------------------------------------
  // Holds
  // ----------------------------------------------------------------------

  typedef enum {CAUSE_CORE, CAUSE_LANE, CAUSE_FLUSH} cause_t;
  typedef enum {READ_FREE, READ_HELD, READ_UNDECIDED} read_t;

  bit      held = 1;
  cause_t  hold_cause = CAUSE_CORE;
  int      hold_first_edge = -10;
  int      release_edge = -10;
  realtime hold_time = 0.0;
  bit      hold_active = 1;
  bit      hold_requested = 1;
  bit      ready_fell = 1;
  bit      ready_up = 0;
  int      holds_ended = 0;
  realtime core_reset_time = -1.0;

  // A read side is surely held once a hold input has stood long enough
  // to cross, and free once the lane reports ready outside any hold
  function automatic read_t read_state();
    if (!held && !hold_requested && ready_up && ctl_lane_ready)
      return READ_FREE;
    if (held && hold_active && $realtime - hold_time >= 3 * core_period + 4 * lane_period() &&
        (hold_cause != CAUSE_FLUSH || ready_fell))
      return READ_HELD;
    return READ_UNDECIDED;
  endfunction

  // ----------------------------------------------------------------------
  // Writer
  // ----------------------------------------------------------------------

  typedef enum {WRITE_OFF, WRITE_FEED, WRITE_SPARSE, WRITE_FLOOD} write_mode_t;

  write_mode_t write_mode = WRITE_OFF;
  int          write_budget = -1;
  int          words_accepted = 0;
  int          words_dropped_full = 0;
  int          words_dropped_held = 0;

  // FEED writes at edge X only when fifo_space after X cannot be 0, as
  // the packer does, and SPARSE in one cycle of five on average. FLOOD
  // ignores fifo_space.
  function automatic void writer(int space_after, int accepted_now);
    bit write = 0;
    if (write_budget != 0) begin
      if (write_mode == WRITE_FEED)
        write = space_after - accepted_now >= 1;
      else if (write_mode == WRITE_SPARSE)
        write = space_after - accepted_now >= 1 && random_next() % 5 == 0;
      else if (write_mode == WRITE_FLOOD)
        write = 1;
    end
    if (write && write_budget > 0)
      write_budget--;
    fifo_wr_en   = write;
    fifo_wr_data = random_fifo_word();
  endfunction

  // ----------------------------------------------------------------------
  // Core side checks
  // ----------------------------------------------------------------------

  event        core_sampled;
  int          space_before = 0;
  int          accepted_before = 0;
  bit          unheld_before = 0;
  bit          drop_flagged = 0;
  bit          drop_flagged_late = 0;
  bit          overflow_model = 0;
  bit          overflow_before = 0;
  bit          underrun_before = 0;
  int          coincident_steps = 0;
  int          overflow_rises = 0;
  int          underrun_rises = 0;

  // Underrun record, written by the lane monitor
  realtime     gap_request_time = -1000.0;
  realtime     underrun_due_time = -1.0;
  realtime     underrun_rise_time = -1.0;

  always @(negedge core_clk) begin
    core_sample();
    -> core_sampled;
  end

  function automatic void core_sample();
    int   space = int'(fifo_space);
    bit   ready = ctl_lane_ready;
    bit   overflow = ctl_overflow;
    bit   underrun = ctl_underrun;
    int   accepted_now = 0;
    bit   flagged_now = 0;

    if (checks_on) begin
      hold_active = !sampled_rst_n || sampled_flush || sampled_lane_reset;

      // Hold entry
      if (!held && hold_active) begin
        held            = 1;
        hold_cause      = !sampled_rst_n ? CAUSE_CORE : sampled_lane_reset ? CAUSE_LANE : CAUSE_FLUSH;
        hold_first_edge = hold_cause == CAUSE_FLUSH ? core_edge : core_edge - 1;
        hold_time       = core_edge_time;
        ready_fell      = !ready;
        release_edge    = -10;
      end
      if (held && !hold_active && release_edge < 0)
        release_edge = core_edge;
      else if (hold_active)
        release_edge = -10;
      if (!sampled_rst_n && core_reset_time < 0.0)
        core_reset_time = core_edge_time;

      // Resets
      if (!sampled_rst_n && (space != 0 || ready || overflow || underrun))
        fail($sformatf("status: in a core reset fifo_space %0d, ctl_lane_ready %0d, ctl_overflow %0d, ctl_underrun %0d, expected all 0",
                       space, ready, overflow, underrun));
      if (sampled_lane_reset && ready)
        fail("status: ctl_lane_ready high in a lane reset");

      // Write side hold and its end. In a flush alone fifo_space shows the
      // depth once both sides are held, and 0 again from the edge after
      // the one that samples the flush low, until the write side restarts.
      if (held && !hold_active && release_edge >= 0 && core_edge >= release_edge + 1 &&
          core_edge >= hold_first_edge + 2 && space != 0) begin
        if (space != DEPTH)
          fail($sformatf("status: fifo_space is %0d when the write side leaves its hold, expected the depth %0d", space, DEPTH));
        if (overflow || underrun)
          fail($sformatf("collision: ctl_overflow %0d and ctl_underrun %0d at the end of a hold, expected 0", overflow, underrun));
        if (lane_known && rx_state != RX_IDLE && train_state == TRAIN_OFF)
          fail("status: the lane still sends blocks when its write side leaves the hold");
        rx_state        = RX_IDLE;
        held            = 0;
        hold_requested  = !core_rst_n || ctl_flush || !phy_rst_n;
        ready_up        = 0;
        overflow_model  = 0;
        core_reset_time = -1.0;
        expected.delete();
        holds_ended++;
      end else if (held && core_edge >= hold_first_edge + 1 && space != 0) begin
        if (space != DEPTH || !sampled_rst_n || (!hold_active && core_edge > release_edge))
          fail($sformatf("collision: fifo_space is %0d in a write-side hold, expected 0 from the edge after the first that samples it, or the depth once both sides are held",
                         space));
        else if ($realtime - hold_time < lane_period() + 2 * core_period)
          fail("status: fifo_space shows the depth before the read side can have taken the hold");
      end

      // Lane ready
      if (held) begin
        if (ready && core_edge >= hold_first_edge + 1)
          fail("status: ctl_lane_ready high while the write side is held");
        if (!ready)
          ready_fell = 1;
      end else if (ready) begin
        ready_up = 1;
      end else if (ready_up && !hold_requested) begin
        fail("status: ctl_lane_ready fell with no hold or reset");
      end

      // Accepted and dropped writes
      if (sampled_write) begin
        if (held && core_edge > hold_first_edge) begin
          words_dropped_held++;
        end else if (space != 0) begin
          expected.push_back('{word: sampled_data, time_written: core_edge_time});
          accepted_now = 1;
          words_accepted++;
        end else begin
          flagged_now = 1;
          words_dropped_full++;
        end
      end

      // Free entries outside holds
      if (!held && unheld_before) begin
        int step = space - space_before + accepted_before;
        if (space > DEPTH)
          fail($sformatf("status: fifo_space %0d above the depth %0d", space, DEPTH));
        if (step < 0 || step > 1)
          fail($sformatf("collision: fifo_space went from %0d to %0d with %0d word written, expected a change of -%0d or %0d",
                         space_before, space, accepted_before, accepted_before, 1 - accepted_before));
        if (accepted_before == 1 && step == 1)
          coincident_steps++;
      end

      // Overflow
      if (!sampled_rst_n) begin
        overflow_model = 0;
      end else if (held && core_edge >= hold_first_edge + 2) begin
        if (overflow)
          fail("collision: ctl_overflow high while the write side is held");
        overflow_model = 0;
      end else if (held && core_edge == hold_first_edge + 1 && hold_cause != CAUSE_FLUSH) begin
        overflow_model = overflow;
      end else begin
        overflow_model = overflow_model || (shift ? drop_flagged_late : drop_flagged);
        if (overflow != overflow_model)
          fail(overflow ? "status: ctl_overflow rose with no write to a full FIFO" :
               drop_flagged ? "collision: ctl_overflow did not rise at the edge after a write with no free entry" :
               "status: ctl_overflow fell outside a write-side hold");
      end
      if (overflow && !overflow_before)
        overflow_rises++;

      // Underrun: sticky, raised by a gap word sent while requested
      if (underrun && !underrun_before) begin
        underrun_rises++;
        if (read_state() == READ_HELD)
          fail("collision: ctl_underrun rose while the read side is held");
        if ($realtime - gap_request_time > 12 * core_period)
          underrun_rise_time = $realtime;
      end
      if (!underrun && underrun_before && !held && !hold_requested)
        fail("status: ctl_underrun fell outside a hold");
      if (underrun_rise_time >= 0.0 && gap_request_time >= underrun_rise_time - 12 * core_period)
        underrun_rise_time = -1.0;
      if (underrun_rise_time >= 0.0 && $realtime > underrun_rise_time + 3.5 * lane_period())
        fail("status: ctl_underrun rose with no gap word on phy_data while ctl_start_req was high");
      if (underrun_due_time >= 0.0 && $realtime > underrun_due_time) begin
        if (!underrun && !held && !hold_requested)
          fail("status: ctl_underrun not set after a gap word sent while ctl_start_req was high");
        underrun_due_time = -1.0;
      end

      unheld_before   = !held;
      space_before    = space;
      accepted_before = accepted_now;
      drop_flagged_late = drop_flagged;
      drop_flagged    = flagged_now;
      overflow_before = overflow;
      underrun_before = underrun;
    end

    writer(space, accepted_now);
  endfunction

  function automatic logic [35:0] pattern_word(logic [1:0] select, inout logic [14:0] state);
    case (select)
      2'd0:    return PATTERN_LOW;
      2'd1:    return PATTERN_CLOCK;
      2'd2:    return prbs_word(state);
      default: return lane_marker(ctl_lane_id);
    endcase
  endfunction

  function automatic void rs_feed(logic [15:0] first, logic [15:0] second);
    logic [7:0] bytes [4] = '{first[15:8], first[7:0], second[15:8], second[7:0]};
    for (int codeword = 0; codeword < 4; codeword++) begin
      logic [7:0] feedback = bytes[codeword] ^ rx_remainder[codeword][3];
      rx_remainder[codeword][3] = rx_remainder[codeword][2] ^ gf_multiply(feedback, 8'd15);
      rx_remainder[codeword][2] = rx_remainder[codeword][1] ^ gf_multiply(feedback, 8'd54);
      rx_remainder[codeword][1] = rx_remainder[codeword][0] ^ gf_multiply(feedback, 8'd120);
      rx_remainder[codeword][0] = gf_multiply(feedback, 8'd64);
    end
  endfunction

  // Line characters of a FIFO word's characters 2h and 2h+1 as sent
  function automatic logic [35:0] word_line(logic [71:0] word, int half, logic [15:0] state_first,
                                            logic [15:0] state_second);
    logic [17:0] first  = word[36 * half +: 18];
    logic [17:0] second = word[36 * half + 18 +: 18];
    return {line_encode(second[17:16], second[15:0] ^ state_second),
            line_encode(first[17:16], first[15:0] ^ state_first)};
  endfunction

  // Whether ctl_start_req, as the lane saw it at a fetch, is known
  function automatic int request_at_fetch(realtime fetch_time);
    if (fetch_time - start_change_time < core_period + 4 * lane_period())
      return -1;
    return int'(sampled_start);
  endfunction

  function automatic void block_clock(logic [35:0] data, bit visible);
    logic [35:0] want;
    logic [15:0] state_second = scrambler_advance(rx_scrambler);
    realtime     gap_window = core_period + 7 * lane_period();

    // Block start
    if (rx_position == 0) begin
      want = {line_encode(KIND_CONTROL, BLOCK_START_1), line_encode(KIND_CONTROL, BLOCK_START_0)};
      if (visible && data != want) begin
        if (rx_first)
          fail($sformatf("release: phy_data is %09h %0d lane clocks after the edge that samples rel_start_in, expected the block start %09h",
                         data, release_clocks, want));
        else
          fail($sformatf("block: phy_data is %09h at clock 0 of a block, expected the block start %09h", data, want));
      end
      rx_first     = 0;
      rx_scrambler = scrambler_seed(ctl_lane_id);
      for (int codeword = 0; codeword < 4; codeword++)
        for (int degree = 0; degree < 4; degree++)
          rx_remainder[codeword][degree] = '0;
      rs_feed(BLOCK_START_0, BLOCK_START_1);
      rx_blocks++;
      return;
    end

    // Parity
    if (rx_position > PAYLOAD_LAST) begin
      int index = rx_position - PAYLOAD_LAST - 1;
      want = {line_encode(KIND_CONTROL, {rx_remainder[2][3 - index], rx_remainder[3][3 - index]}),
              line_encode(KIND_CONTROL, {rx_remainder[0][3 - index], rx_remainder[1][3 - index]})};
      if (visible && data != want)
        fail($sformatf("block: parity clock %0d is %09h, expected %09h", rx_position, data, want));
      return;
    end

    // Payload, a FIFO word over two clocks from an odd clock
    if (rx_position % 2 == 1) begin
      bit          have_head = expected.size() > 0;
      logic [35:0] head_line = have_head ? word_line(expected[0].word, 0, rx_scrambler, state_second) : '0;
      logic [35:0] gap_line  = word_line('0, 0, rx_scrambler, state_second);
      if (visible ? (have_head && data == head_line) : have_head) begin
        rx_word_head = 1;
        rx_word      = expected[0].word;
      end else if (!visible || data == gap_line) begin
        int request = request_at_fetch($realtime - 2.5 * lane_period());
        if (have_head && $realtime - expected[0].time_written > gap_window)
          fail($sformatf("block: gap word at clock %0d while the FIFO holds a word written %0.1f ns before",
                         rx_position, $realtime - expected[0].time_written));
        rx_word_head = 0;
        rx_word      = '0;
        rx_gaps++;
        if (request != 0)
          gap_request_time = $realtime;
        if (request == 1 && underrun_due_time < 0.0 && !ctl_underrun)
          underrun_due_time = $realtime + 4 * core_period;
      end else begin
        fail($sformatf("block: payload clock %0d is %09h, expected %09h (FIFO word %0d of the block) or the gap %09h",
                       rx_position, data, head_line, (rx_position - 1) / 2, gap_line));
      end
      want = word_line(rx_word, 0, rx_scrambler, state_second);
    end else begin
      want = word_line(rx_word, 1, rx_scrambler, state_second);
      if (visible && data != want)
        fail($sformatf("block: payload clock %0d is %09h, expected characters 2 and 3 of the FIFO word, %09h",
                       rx_position, data, want));
      if (rx_word_head) begin
        void'(expected.pop_front());
        rx_words++;
      end
    end
    rs_feed(want[15:0], want[33:18]);
    rx_scrambler = scrambler_advance(state_second);
  endfunction

  function automatic void receive(logic [35:0] data, bit visible);
    bit may_stop = held || hold_requested;
    case (rx_state)
      RX_IDLE: begin
        if (visible && data != '0)
          fail(strobe_ignored ?
               $sformatf("collision: phy_data is %09h after a strobe sampled while the read side is held, expected 36'h0", data) :
               $sformatf("block: phy_data is %09h while the lane is not released, expected 36'h0", data));
      end
      RX_ARMED: begin
        rx_countdown--;
        if (rx_countdown > 0) begin
          if (visible && data != '0)
            fail($sformatf("release: phy_data is %09h %0d lane clock after the edge that samples rel_start_in, expected 36'h0 until clock %0d",
                           data, release_clocks - rx_countdown, release_clocks));
        end else begin
          rx_state    = RX_BLOCK;
          rx_position = 0;
          block_clock(data, visible);
        end
      end
      RX_BLOCK: begin
        if (may_stop && visible && data == '0) begin
          rx_state = RX_IDLE;
        end else begin
          rx_position = rx_position == BLOCK_CLOCKS - 1 ? 0 : rx_position + 1;
          block_clock(data, visible);
        end
      end
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Lane monitor
  // ----------------------------------------------------------------------

  always @(negedge phy_a_clk) begin
    if (lane_known && !lane_sel) begin
      lane_sample();
      -> lane_sampled;
    end
  end

  always @(negedge phy_b_clk) begin
    if (lane_known && lane_sel) begin
      lane_sample();
      -> lane_sampled;
    end
  end

  function automatic void lane_sample();
    logic [35:0] data = phy_data;
    bit          strobe = rel_start_out;
    realtime     edge_time = lane_sel ? edge_b_time : edge_a_time;
    bit          visible = 1;
    bit          in_reset = 0;
    bit          sampled_next;

    if (checks_on) begin

      // Lane reset: 36'h0 from the first lane clock edge after the fall,
      // or the next one in a netlist, when the fall comes within the
      // reset synchronizer's clear time before it
      if (!phy_rst_n && edge_time > lane_reset_fall && (output_delay == 0.0 || edge_time - lane_reset_fall >= output_delay)) begin
        in_reset = 1;
        if (data != '0 || strobe)
          fail($sformatf("status: phy_data %09h and rel_start_out %0d in a lane reset, expected 0", data, strobe));
        if (!lane_reset_seen) begin
          lane_reset_seen = 1;
          rx_state = RX_IDLE;
          if (train_state != TRAIN_OFF)
            train_state = ctl_train_en ? TRAIN_RESTARTING : TRAIN_OFF;
          train_wait = 10;
        end
      end else if (phy_rst_n) begin
        lane_reset_seen = 0;
      end

      // Core reset: 36'h0 from the seventh lane clock edge after it
      if (core_reset_time >= 0.0 && edge_time > core_reset_time) begin
        core_reset_edges++;
        if (core_reset_edges >= 7 && data != '0 && train_state == TRAIN_OFF)
          fail($sformatf("status: phy_data is %09h at lane clock edge %0d after the core reset, expected 36'h0 from the seventh",
                         data, core_reset_edges));
        if (core_reset_edges >= 7 && train_state == TRAIN_OFF)
          rx_state = RX_IDLE;
      end else begin
        core_reset_edges = 0;
      end

      // Release strobe, one lane clock per rise of the request
      if (strobe && rel_before)
        fail("release: rel_start_out high for more than one lane clock");
      if (strobe && !rel_before) begin
        strobes_seen++;
        if (strobes_due == 0)
          fail("release: rel_start_out rose with no rise of ctl_start_req");
        else
          strobes_due--;
      end
      if (strobes_due > 0 && $realtime > strobe_deadline)
        fail("release: no rel_start_out within 6 lane clocks of a rise of ctl_start_req");

      // Training patterns
      if (!in_reset) begin
        logic [14:0] state;
        logic [35:0] word;
        if (skew_on) begin
          setting_sample(data, edge_time);
          visible = 0;
        end
        case (train_state)
          TRAIN_STARTING, TRAIN_RESTARTING: begin
            state = prbs_seed(ctl_lane_id);
            word  = pattern_word(train_select, state);
            if (data == word) begin
              train_state = TRAIN_ON;
              train_prbs  = state;
              visible     = 0;
            end else if (--train_wait < 0) begin
              fail($sformatf("training: pattern %0d from its seed not on phy_data %s, got %09h, expected %09h",
                             train_select, train_state == TRAIN_STARTING ? "within 6 lane clocks of ctl_train_en" :
                             "within 10 lane clocks of the end of the lane reset", data, word));
            end else if (train_state == TRAIN_RESTARTING) begin
              visible = 0;
              if (data != '0)
                fail($sformatf("training: phy_data is %09h after the lane reset, expected 36'h0 or the pattern from its seed %09h",
                               data, word));
            end
          end
          TRAIN_ON: begin
            word = pattern_word(train_select, train_prbs);
            if (data != word)
              fail($sformatf("training: phy_data is %09h, expected word %0d of pattern %0d, %09h",
                             data, train_words, train_select, word));
            visible = 0;
          end
          TRAIN_ENDING: begin
            state = train_prbs;
            word  = pattern_word(train_select, state);
            if (data == word) begin
              train_prbs = state;
              visible    = 0;
              if (--train_wait < 0)
                fail("training: pattern still on phy_data 6 lane clocks after ctl_train_en fell");
            end else begin
              train_state = TRAIN_OFF;
            end
          end
          default: ;
        endcase
        if (!visible)
          train_words++;
        if (!visible)
          rx_hidden++;
        receive(data, visible);
      end

      // Strobe for the next edge, from the loop or from the bench
      if (rel_loopback) begin
        sampled_next = strobe;
      end else begin
        rel_forced        = rel_force_request;
        rel_force_request = 0;
        sampled_next      = rel_forced;
      end
      if (sampled_next && rx_state == RX_IDLE) begin
        read_t read = read_state();
        if (in_reset || read == READ_HELD) begin
          strobes_in_hold++;
          strobe_ignored = 1;
        end else if (read == READ_FREE) begin
          rx_state       = RX_ARMED;
          rx_countdown   = release_clocks + 1;
          rx_first       = 1;
          strobe_ignored = 0;
          releases++;
        end else begin
          fail("bench: a release strobe falls at an undecided time");
        end
      end
    end
    rel_before = strobe;
  endfunction

  // ----------------------------------------------------------------------
  // Training bus skew
  // ----------------------------------------------------------------------

  // The crossing constraints bound each bit of the training bus only to
  // one core period, so the bench delays the change of every bit at the
  // training module's inputs by itself: it forces the old value at the
  // core edge and releases it, which returns the net to its driver. When
  // a lane clock edge lies within reach, the changed bits arrive on both
  // sides of it, 100 ps before and 50 ps after. Only the RTL has these
  // nets, so the runner defines TRAINING_BUS_SKEW for RTL builds alone,
  // and other builds check the same changes in zero delay.
  localparam int BUS_STEPS = 11;

  bit         skew_on = 0;
  logic [2:0] bus_before = '0;
  int         bus_step = -1;
  bit         bus_rate = 0;
  int         bus_changes = 0;
  int         bus_splits [2][BUS_STEPS];

  function automatic realtime next_lane_edge(realtime after);
    realtime edge_time = lane_sel ? edge_b_time : edge_a_time;
    while (edge_time <= after)
      edge_time += lane_period();
    return edge_time;
  endfunction

`ifdef TRAINING_BUS_SKEW

  task automatic bus_bit_late(int index, logic value, realtime delay);
    case (index)
      0:       force dut.train_select[0] = value;
      1:       force dut.train_select[1] = value;
      default: force dut.train_enable = value;
    endcase
    #(delay);
    case (index)
      0:       release dut.train_select[0];
      1:       release dut.train_select[1];
      default: release dut.train_enable;
    endcase
  endtask

  task automatic skew_bus(logic [2:0] bus_old, logic [2:0] bus_new, realtime edge_time);
    realtime    lane_edge = next_lane_edge(edge_time);
    realtime    gap       = lane_edge - edge_time;
    logic [2:0] changed   = bus_old ^ bus_new;
    logic [2:0] early     = '0;
    bit         split     = lane_known && gap > 0.110 && gap < core_period - 0.060 && $countones(changed) >= 2;
    while (split && (early == '0 || early == changed))
      early = 3'(random_next()) & changed;
    bus_changes++;
    if (split && bus_step >= 0)
      bus_splits[bus_rate][bus_step]++;
    for (int index = 0; index < 3; index++) begin
      realtime arrival;
      if (!changed[index])
        continue;
      if (split)
        arrival = early[index] ? lane_edge - 0.100 : lane_edge + 0.050;
      else
        arrival = edge_time + random_range(2, int'((core_period - 0.060) * 1000.0)) / 1000.0;
      fork
        bus_bit_late(index, bus_old[index], arrival - $realtime);
      join_none
    end
  endtask

  always @(posedge core_clk) begin
    realtime    edge_time;
    logic [2:0] bus;
    edge_time = $realtime;
    #(0.001);
    bus = {dut.train_enable, dut.train_select};
    if (skew_on && bus != bus_before)
      skew_bus(bus_before, bus, edge_time);
    bus_before = bus;
  end

`endif

  // ----------------------------------------------------------------------
  // Training setting changes
  // ----------------------------------------------------------------------

  // A setting is {ctl_train_en, ctl_train_sel}. During a change each lane
  // clock sends a word of the old setting or of the new one, and once the
  // new one has appeared the old one never returns. The new one must be
  // on phy_data by the fifth lane clock edge after the core edge that
  // follows the input register's sample.
  typedef enum {CHANGE_SETTLED, CHANGE_PENDING} change_t;

  change_t     change_state = CHANGE_SETTLED;
  logic [2:0]  setting_old = '0;
  logic [2:0]  setting_new = '0;
  realtime     change_time = 0.0;
  int          change_edges = 0;
  int          setting_changes = 0;
  bit          prbs_running = 0;
  logic [35:0] prbs_last = '0;

  // The 36 bits of a PRBS-15 word obey b[n] = b[n-15] ^ b[n-14]
  function automatic bit prbs_window(logic [35:0] word);
    for (int n = 15; n < 36; n++)
      if (word[n] != (word[n - 15] ^ word[n - 14]))
        return 0;
    return 1;
  endfunction

  function automatic logic [35:0] prbs_after(logic [35:0] word);
    logic [14:0] state;
    for (int k = 0; k < 15; k++)
      state[k] = word[35 - k];
    return prbs_word(state);
  endfunction

  // 36'h0 with training off, else the select's pattern. A PRBS word
  // continues the last one, or starts from the seed when training was off.
  function automatic bit setting_word(logic [2:0] setting, logic [35:0] data, bit from_off);
    logic [14:0] state = prbs_seed(ctl_lane_id);
    if (!setting[2])
      return data == '0;
    case (setting[1:0])
      2'd0:    return data == PATTERN_LOW;
      2'd1:    return data == PATTERN_CLOCK;
      2'd3:    return data == lane_marker(ctl_lane_id);
      default: begin
        if (from_off)
          return data == prbs_word(state);
        return prbs_running ? data == prbs_after(prbs_last) : prbs_window(data);
      end
    endcase
  endfunction

  function automatic string setting_name(logic [2:0] setting);
    return setting[2] ? $sformatf("select %0d", setting[1:0]) : $sformatf("off (select %0d)", setting[1:0]);
  endfunction

  function automatic void setting_sample(logic [35:0] data, realtime edge_time);
    logic [2:0] sent = setting_new;
    if (change_state == CHANGE_PENDING) begin
      if (edge_time > change_time + 0.0005)
        change_edges++;
      if (setting_word(setting_new, data, !setting_old[2])) begin
        change_state = CHANGE_SETTLED;
      end else if (setting_word(setting_old, data, 0)) begin
        sent = setting_old;
        if (change_edges >= 5)
          fail($sformatf("training: phy_data still sends %s at lane clock edge %0d of the change to %s",
                         setting_name(setting_old), change_edges, setting_name(setting_new)));
      end else begin
        fail($sformatf("training: phy_data is %09h at lane clock edge %0d of the change from %s to %s, a word of neither",
                       data, change_edges, setting_name(setting_old), setting_name(setting_new)));
      end
    end else if (!setting_word(setting_new, data, 0)) begin
      fail($sformatf("training: phy_data is %09h while %s stands", data, setting_name(setting_new)));
    end
    prbs_running = sent == 3'b110;
    prbs_last    = data;
  endfunction

  // ----------------------------------------------------------------------
  // Sequencer steps
  // ----------------------------------------------------------------------

  task automatic core_step(int cycles = 1);
    repeat (cycles) @(core_sampled);
  endtask

  task automatic lane_step(int clocks = 1);
    repeat (clocks) @(lane_sampled);
  endtask

  task automatic wait_ready(bit level, int limit, string message);
    int count = 0;
    while (ctl_lane_ready !== level) begin
      core_step();
      if (++count > limit)
        fail(message);
    end
  endtask

  // A strobe counts as one in a hold once the read side is surely held
  // and the lane has stopped sending blocks
  task automatic wait_lane_held(int limit);
    int count = 0;
    while (read_state() != READ_HELD || rx_state != RX_IDLE) begin
      core_step();
      if (++count > limit)
        fail("bench: the lane is not surely held in the hold");
    end
  endtask

  task automatic wait_space(int level, int limit, string message);
    int count = 0;
    while (fifo_space > level) begin
      core_step();
      if (++count > limit)
        fail(message);
    end
  endtask

  task automatic wait_blocks(int count);
    int target = rx_blocks + count;
    int limit  = (count + 1) * BLOCK_CLOCKS + 40;
    while (rx_blocks < target) begin
      lane_step();
      if (--limit < 0)
        fail($sformatf("block: fewer than %0d blocks within %0d lane clocks", count, (count + 1) * BLOCK_CLOCKS + 40));
    end
  endtask

  task automatic request_hold();
    hold_requested = 1;
    ctl_flush      = 1;
    ctl_start_req  = 0;
  endtask

  // ----------------------------------------------------------------------
  // Port control, as the top drives the lane
  // ----------------------------------------------------------------------

  // Flush, rate select once the lane is not ready, 16 cycles, then Wait
  // ready. Fill writes at least fill words before the request rises.
  task automatic port_open(bit rate);
    request_hold();
    wait_ready(0, 200, "status: ctl_lane_ready did not fall in the flush");
    if (ctl_rate_sel != rate) begin
      lane_known   = 0;
      ctl_rate_sel = rate;
    end
    core_step(16);
    ctl_flush = 0;
    wait_ready(1, 600, "status: ctl_lane_ready did not rise after the flush");
    lane_sel   = rate;
    lane_known = 1;
  endtask

  task automatic port_start(bit rate, int fill = 4, int budget = -1);
    port_open(rate);
    write_budget = budget;
    write_mode   = WRITE_FEED;
    wait_space(DEPTH - fill, 200, "status: fifo_space did not fall as the FIFO filled");
    ctl_start_req = 1;
    core_step(32);
  endtask

  // Stop: no writes, the FIFO drains with gap words and no flag
  task automatic port_stop();
    int count = 0;
    ctl_start_req = 0;
    write_mode    = WRITE_OFF;
    while (fifo_space != DEPTH || expected.size() != 0) begin
      core_step();
      if (++count > 4000)
        fail("status: fifo_space did not return to the depth as the FIFO drained");
    end
    core_step(64);
    request_hold();
  endtask

  task automatic power_up();
    core_rst_n    = 0;
    phy_rst_n     = 0;
    ctl_flush     = 1;
    ctl_start_req = 0;
    ctl_rate_sel  = 0;
    ctl_train_en  = 0;
    ctl_train_sel = 0;
    repeat (20) @(negedge core_clk);
    checks_on = 1;
    core_step();
    core_rst_n = 1;
    phy_rst_n  = 1;
    lane_sel   = 0;
    lane_known = 1;
  endtask

  // Core reset as the top applies it: its lane controls return to their
  // reset values with it. A word is written in the first cycle after it.
  task automatic core_reset(int cycles, bit access);
    core_step();
    core_reset_begin();
    core_step(cycles);
    core_rst_n = 1;
    if (access)
      fifo_wr_en = 1;
  endtask

  task automatic core_reset_begin();
    hold_requested = 1;
    core_rst_n     = 0;
    ctl_flush      = 1;
    ctl_start_req  = 0;
    ctl_train_en   = 0;
    ctl_train_sel  = 0;
    write_mode     = WRITE_OFF;
    if (ctl_rate_sel)
      lane_known = 0;
    ctl_rate_sel = 0;
    if (train_state != TRAIN_OFF)
      train_end();
  endtask

  // Lane reset from any phase, with the top's move to Flush once the
  // lane stops reporting ready
  task automatic lane_reset(realtime length, bit access, bit with_core = 0);
    realtime fall;
    core_step();
    if (!with_core)
      #(random_range(0, 800) / 1000.0);
    hold_requested  = 1;
    phy_rst_n       = 0;
    fall            = $realtime;
    lane_reset_fall = fall;
    if (with_core) begin
      core_reset_begin();
      core_step(16);
      core_rst_n = 1;
    end else begin
      wait_ready(0, 4, "status: ctl_lane_ready did not fall in the lane reset");
      core_step(2);
      request_hold();
      write_mode = WRITE_OFF;
    end
    while ($realtime < fall + length)
      core_step();
    phy_rst_n = 1;
    if (access)
      fifo_wr_en = 1;
  endtask

  task automatic train_begin(logic [1:0] select);
    ctl_train_sel = select;
    core_step(4);
    lane_step(3);
    ctl_train_en = 1;
    train_select = select;
    train_state  = TRAIN_STARTING;
    train_wait   = 6;
    train_words  = 0;
  endtask

  task automatic train_end();
    ctl_train_en = 0;
    train_state  = TRAIN_ENDING;
    train_wait   = 6;
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Release, blocks, stop, and an underrun with the request high
  task automatic run_release(int seed);
    bit rate = seed % 2 == 0;
    power_up();
    port_start(rate);
    wait_blocks(3);
    port_stop();
    if (ctl_underrun)
      fail("status: ctl_underrun set by gap words sent after ctl_start_req fell");

    port_start(rate, 4, random_range(4, 12));
    wait_blocks(1);
    if (!ctl_underrun)
      fail("status: ctl_underrun not set after the FIFO ran empty with ctl_start_req high");
    port_stop();

    port_start(rate);
    wait_blocks(2);
    port_stop();
    core_step(64);
    if (releases != 3 || strobes_seen != 3)
      fail($sformatf("release: %0d releases and %0d strobes, expected 3 of each", releases, strobes_seen));
  endtask

  // Each reset alone and together, at its minimum length, in traffic
  task automatic run_holds(int seed);
    bit rate = seed % 2 == 0;
    power_up();
    for (int index = 0; index < 3; index++) begin
      bit now = index == 1 ? !rate : rate;
      port_start(now);
      lane_step(random_range(0, 300));
      core_reset(index == 0 ? 16 : random_range(16, 40), 1);
      port_start(now);
      lane_step(random_range(0, 300));
      lane_reset(index == 0 ? 18.0 : 18.0 + random_range(0, 20), 1);
      port_start(now);
      lane_step(random_range(0, 300));
      lane_reset(index == 0 ? 18.0 : 18.0 + random_range(0, 20), 1, 1);
    end

    // A second lane reset in the hold that the first one left
    port_start(!rate);
    lane_step(random_range(0, 300));
    lane_reset(18.0, 0);
    core_step(random_range(0, 30));
    lane_reset(18.0, 1);

    port_start(rate);
    wait_blocks(1);
    port_stop();
    core_step(64);
    if (holds_ended != 11 || words_dropped_held < 8 || releases != 11)
      fail($sformatf("bench: %0d holds ended, %0d words dropped in holds, %0d releases; expected 11, at least 8 and 11",
                     holds_ended, words_dropped_held, releases));
  endtask

  // Collisions at the partition's ports
  task automatic run_collisions(int seed);
    int count_before;
    power_up();

    // A FIFO filled from empty, then writes with no free entry
    port_open(0);
    write_budget = DEPTH + 3;
    write_mode   = WRITE_FLOOD;
    core_step(DEPTH + 8);
    if (!ctl_overflow || words_accepted != DEPTH || words_dropped_full != 3)
      fail($sformatf("collision: %0d words written and %0d dropped, ctl_overflow %0d; expected %0d, 3 and 1",
                     words_accepted, words_dropped_full, ctl_overflow, DEPTH));

    // Writes during the hold drop without a flag; the hold clears it
    request_hold();
    write_budget = -1;
    core_step(10);
    wait_ready(0, 200, "status: ctl_lane_ready did not fall in the flush");
    count_before = words_dropped_held;
    core_step(30);
    write_mode = WRITE_OFF;
    if (words_dropped_held - count_before < 30)
      fail("bench: fewer than 30 writes in the hold");

    // The released FIFO holds only the words written after the hold.
    // Sparse writes then meet read pointer steps.
    port_start(0, 16);
    write_mode = WRITE_SPARSE;
    wait_blocks(2);
    write_mode = WRITE_FEED;
    if (coincident_steps < 10)
      fail($sformatf("collision: only %0d writes met a read pointer step in one cycle and left fifo_space as it was", coincident_steps));

    // ctl_start_req during a hold: a strobe that the held lane ignores
    port_stop();
    wait_ready(0, 200, "status: ctl_lane_ready did not fall in the flush");
    wait_lane_held(200);
    count_before        = strobes_in_hold;
    ctl_start_req = 1;
    core_step(40);
    if (strobes_in_hold != count_before + 1)
      fail("collision: no release strobe for ctl_start_req raised in a hold");
    ctl_flush = 0;
    wait_ready(1, 600, "status: ctl_lane_ready did not rise after the flush");
    write_mode = WRITE_FEED;
    lane_step(100);
    ctl_start_req = 0;
    core_step(40);
    ctl_start_req = 1;
    core_step(32);
    wait_blocks(1);

    // rel_start_in in a hold is ignored; a later strobe releases
    port_stop();
    wait_ready(0, 200, "status: ctl_lane_ready did not fall in the flush");
    wait_lane_held(200);
    rel_loopback = 0;
    count_before       = strobes_in_hold;
    rel_force_request = 1;
    lane_step(4);
    if (strobes_in_hold != count_before + 1)
      fail("bench: the forced strobe did not fall in the hold");
    ctl_flush = 0;
    wait_ready(1, 600, "status: ctl_lane_ready did not rise after the flush");
    write_mode = WRITE_FEED;
    lane_step(random_range(20, 60));
    rel_force_request = 1;
    lane_step(4);
    wait_blocks(1);
    port_stop();
    lane_step(4);
    rel_loopback = 1;
    core_step(64);
    if (releases != 3)
      fail($sformatf("release: %0d releases, expected 3", releases));
  endtask

  // Rate select both ways, with the lane clock following
  task automatic run_rates(int seed);
    bit rate = seed % 2 == 0;
    power_up();
    port_start(rate);
    wait_blocks(2);
    port_stop();
    port_start(!rate);
    wait_blocks(2);
    port_stop();
    port_start(rate);
    wait_blocks(1);
    port_stop();

    // A rate change in Wait ready restarts the flush, here while the
    // switch still hands over to the first new rate
    for (int index = 0; index < 4; index++) begin
      wait_ready(0, 200, "status: ctl_lane_ready did not fall in the flush");
      lane_known   = 0;
      ctl_rate_sel = !ctl_rate_sel;
      core_step(16);
      ctl_flush = 0;
      core_step(random_range(0, 12));
      request_hold();
    end
    port_start(!ctl_rate_sel);
    wait_blocks(1);
    port_stop();
    core_step(64);
    if (releases != 4)
      fail($sformatf("release: %0d releases, expected 4", releases));
  endtask

  // Patterns in every state: held, released, across a release and
  // through a lane reset
  task automatic run_training(int seed);
    logic [1:0] select = 2'(random_range(0, 3));
    power_up();
    for (int index = 0; index < 4; index++) begin
      train_begin(select + 2'(index));
      lane_step(random_range(10, 40));
      train_end();
      lane_step(10);
    end

    port_start(0);
    lane_step(random_range(0, 200));
    train_begin(2);
    lane_step(random_range(260, 400));
    train_end();
    wait_blocks(1);
    for (int index = 0; index < 3; index++) begin
      train_begin(index == 2 ? 3 : index);
      lane_step(random_range(20, 100));
      train_end();
      lane_step(20);
    end
    port_stop();

    train_begin(3);
    lane_step(10);
    port_start(0);
    lane_step(random_range(20, 300));
    train_end();
    wait_blocks(1);

    train_begin(2);
    lane_step(random_range(20, 60));
    lane_reset(18.0, 0);
    lane_step(random_range(20, 60));
    train_end();
    port_start(0);
    wait_blocks(1);
    port_stop();
    core_step(64);
  endtask

  // Training bus changes in an idle lane at both rates. Each round visits
  // every step of the cycle, from the last setting to the next, with the
  // lane clock phase of the sampling edge swept over the rounds.
  localparam logic [2:0] SETTING_CYCLE [BUS_STEPS] = '{3'b101, 3'b110, 3'b101, 3'b100, 3'b111, 3'b100,
                                                      3'b001, 3'b110, 3'b011, 3'b100, 3'b010};
  localparam int         PHASES = 16;

  task automatic change_setting(logic [2:0] setting, realtime gap_wanted);
    int count = 0;
    core_step();
    while (count < 200) begin
      realtime sample_time = core_edge_time + core_period;
      realtime gap         = next_lane_edge(sample_time) - sample_time;
      if (gap > gap_wanted - 0.100 && gap < gap_wanted + 0.100)
        break;
      core_step();
      count++;
    end
    setting_old  = setting_new;
    setting_new  = setting;
    setting_changes++;
    change_time  = core_edge_time + 2 * core_period;
    change_edges = 0;
    change_state = CHANGE_PENDING;
    {ctl_train_en, ctl_train_sel} = setting;
    while (change_state == CHANGE_PENDING)
      lane_step();
    lane_step(random_range(2, 6));
  endtask

  task automatic run_train_skew(int seed);
    bit first_rate = seed % 2 == 0;
    power_up();
    skew_on = 1;
    for (int pass = 0; pass < 2; pass++) begin
      bus_rate = pass == 0 ? first_rate : !first_rate;
      port_open(bus_rate);
      bus_step = -1;
      change_setting(SETTING_CYCLE[BUS_STEPS - 1], 0.0);
      for (int round = 0; round < PHASES; round++) begin
        for (int step = 0; step < BUS_STEPS; step++) begin
          bus_step = step;
          change_setting(SETTING_CYCLE[step], ((round * 7 + step * 5) % PHASES + 0.5) / PHASES * lane_period());
        end
      end
    end
    core_step(64);
    $display("lane bench: %0d training setting changes", setting_changes);
`ifdef TRAINING_BUS_SKEW
    $display("lane bench: %0d changes of the training bus, %0d split by a lane clock edge",
             bus_changes, bus_splits.sum() with (item.sum()));
    for (int rate = 0; rate < 2; rate++)
      for (int step = 0; step < BUS_STEPS; step++)
        if ($countones(SETTING_CYCLE[step] ^ SETTING_CYCLE[(step + BUS_STEPS - 1) % BUS_STEPS]) >= 2 &&
            bus_splits[rate][step] == 0)
          fail($sformatf("bench: no change of step %0d at rate %0d was split by a lane clock edge", step, rate));
`endif
  endtask

  `include "frltx_lane_tb_restart.svh"

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  initial begin
    string test = "release";
    int    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift=%d", shift));
    release_clocks = RELEASE_CLOCKS + shift;
    random_seed(seed);
    ctl_lane_id = 3'(seed * 3 + 2);
    case (test)
      "release":    run_release(seed);
      "holds":      run_holds(seed);
      "collisions": run_collisions(seed);
      "rates":      run_rates(seed);
      "training":   run_training(seed);
      "train_skew": run_train_skew(seed);
      "restart":    run_restart(seed);
      default:      fail($sformatf("bench: unknown test %s", test));
    endcase
    if (strobes_due != 0 || underrun_rise_time >= 0.0 || underrun_due_time >= 0.0)
      fail("bench: a strobe or an underrun check is still open at the end");
    $display("lane bench: %s seed %0d, %0d blocks, %0d words, %0d gap words, %0d hidden clocks, %0d releases, %0d strobes (%0d in holds), %0d holds",
             test, seed, rx_blocks, rx_words, rx_gaps, rx_hidden, releases, strobes_seen, strobes_in_hold, holds_ended);
    $display("lane bench: %0d words written, %0d dropped full, %0d dropped in holds, %0d writes met a read, %0d overflow and %0d underrun rises",
             words_accepted, words_dropped_full, words_dropped_held, coincident_steps, overflow_rises, underrun_rises);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
