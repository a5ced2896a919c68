// ======================================================================
// frltx_tb_lane_status.svh  Lane observations and checks set by the tests
// ======================================================================

class frltx_tb_lane_status;

  int          port = 0;

  // Observations
  bit          idle = 1;
  int          samples = 0;
  int          releases = 0;
  int          block_starts = 0;
  int          gap_words = 0;
  int          data_words = 0;

  // Releases in order, with the lane clock that carried each
  bit          release_on_b [$];
  realtime     release_time [$];

  // Checks that the tests switch. A rate change that meets the first 32
  // cycles of Run waits for their end, so one more release may come on
  // the old lane clock. The test sets the end of that allowance once it
  // knows the edge at which the change took effect.
  bit          expect_b = 0;
  bit          previous_b = 0;
  realtime     previous_until = 0.0;
  bit          forbid_gap = 0;
  bit          forbid_double_secondary = 0;
  int          window_delay = 0;
  int          zero_countdown = -1;

  // Training
  localparam int TRAINING_OFF     = 0;
  localparam int TRAINING_WAIT    = 1;
  localparam int TRAINING_ON      = 2;
  localparam int TRAINING_LEAVING = 3;

  int          training_mode = 0;
  logic [1:0]  training_select;
  logic [14:0] prbs_state [4];
  logic [35:0] training_next [4];
  int          training_words = 0;

  function new(int port);
    this.port = port;
  endfunction

  function void set_rate(bit rate);
    if (rate != expect_b) begin
      previous_b     = expect_b;
      previous_until = 1.0e12;
    end
    expect_b = rate;
  endfunction

  function void end_previous_rate(realtime end_time);
    previous_until = end_time;
  endfunction

  function void record_release(bit clock_is_b);
    releases++;
    release_on_b.push_back(clock_is_b);
    release_time.push_back($realtime);
  endfunction

  function bit rate_allowed(bit clock_is_b);
    return clock_is_b == expect_b || clock_is_b == previous_b && $realtime < previous_until;
  endfunction

  function void start_training(logic [1:0] select);
    training_select = select;
    training_mode   = TRAINING_WAIT;
    training_words  = 0;
    for (int lane = 0; lane < 4; lane++) begin
      prbs_state[lane] = prbs_seed(3'(4 * port + lane));
      case (select)
        2'd0:    training_next[lane] = TRAINING_LOW;
        2'd1:    training_next[lane] = TRAINING_CLOCK;
        2'd2:    training_next[lane] = prbs_word(prbs_state[lane]);
        default: training_next[lane] = lane_marker(3'(4 * port + lane));
      endcase
    end
  endfunction

  function void advance_training();
    if (training_select == 2'd2)
      for (int lane = 0; lane < 4; lane++)
        training_next[lane] = prbs_word(prbs_state[lane]);
    training_words++;
  endfunction

  function void stop_training();
    training_mode = TRAINING_LEAVING;
  endfunction

  // The specification leaves open what a lane sends between a core reset
  // and its stop, and the lane clock may move to phy_a meanwhile, so the
  // monitor drops the block that is under way. A start request that was
  // crossing into the lanes when the reset reached them can still release
  // them for a few lane clocks, so nothing is taken from the lanes until
  // the seventh lane clock edge after edge K+3. With a switch from phy_b
  // to phy_a on the way that edge comes at most 40 ns after the reset is
  // asserted.
  localparam realtime CORE_RESET_QUIET = 50.0;

  bit          drop_block = 0;
  realtime     quiet_until = 0.0;

  function void core_reset_asserted();
    drop_block  = 1;
    quiet_until = $realtime + CORE_RESET_QUIET;
  endfunction

  // A lane reset clears the lanes from the second lane clock edge on
  function void lane_reset_asserted();
    zero_countdown = 2;
  endfunction

  function void lane_reset_released();
    zero_countdown = -1;
  endfunction

  // ----------------------------------------------------------------------
  // Release latency
  // ----------------------------------------------------------------------

  // Recent edges of each PHY clock, index 0 phy_a and 1 phy_b, and the
  // first word that each lane sends once the test has armed the record
  localparam int      EDGES_KEPT = 64;
  localparam realtime SAME_TIME  = 0.0005;

  realtime     recent_edges [2][$];
  bit          latency_armed = 0;
  realtime     first_word_time [4];
  bit          first_word_on_b [4];

  function void lane_clock_edge(bit on_b);
    recent_edges[on_b].push_back($realtime);
    if (recent_edges[on_b].size() > EDGES_KEPT)
      void'(recent_edges[on_b].pop_front());
  endfunction

  function void arm_release_latency();
    latency_armed = 1;
    for (int lane = 0; lane < 4; lane++) begin
      first_word_time[lane] = -1.0;
      first_word_on_b[lane] = 0;
    end
  endfunction

  function void first_word(int lane, bit on_b);
    if (!latency_armed || first_word_time[lane] >= 0.0)
      return;
    first_word_time[lane] = $realtime;
    first_word_on_b[lane] = on_b;
  endfunction

  function bit all_first_words();
    for (int lane = 0; lane < 4; lane++)
      if (first_word_time[lane] < 0.0)
        return 0;
    return 1;
  endfunction

  // Edges of the given clock after the reference time, up to and
  // including the given edge. An edge at the reference time itself cannot
  // capture what that time launched, so it is not counted.
  function int clocks_after(realtime reference, realtime last_edge, bit on_b);
    int clocks = 0;
    if (recent_edges[on_b].size() == 0 || recent_edges[on_b][0] > reference)
      return -1;
    foreach (recent_edges[on_b][i])
      if (recent_edges[on_b][i] > reference + SAME_TIME &&
          recent_edges[on_b][i] < last_edge + SAME_TIME)
        clocks++;
    return clocks;
  endfunction

endclass
