// ======================================================================
// frltx_tb_port_monitor.sv  Receiver and checks of one port's four lanes
// ======================================================================

`timescale 1ns / 1ps

module frltx_tb_port_monitor #(
  parameter int PORT = 0
) (
  input  logic         phy_a_clk,
  input  logic         phy_b_clk,
  input  logic         phy_rst_n,
  input  logic         checking,
  input  logic [143:0] phy_data
);

  import frltx_tb_pkg::*;

  frltx_tb_lane_decoder decoders [4];

  // Lane clock: the one whose edge last changed phy_data
  bit          clock_is_b = 0;
  realtime     last_edge_a = -1.0;
  realtime     last_edge_b = -1.0;

  // Full drain windows on lane 0
  bit          window_open = 0;
  int          window_words = 0;
  bit          trace = 0;
  logic [1:0]  last_data_kind = KIND_GAP;
  int          last_gap_words = 0;

  // Lane words before the last change
  logic [143:0] previous_data = '0;

  initial begin
    trace = $test$plusargs($sformatf("trace_port%0d", PORT));
    for (int lane = 0; lane < 4; lane++)
      decoders[lane] = new($sformatf("lane %0d", 4 * PORT + lane), 3'(4 * PORT + lane));
  end

  // ----------------------------------------------------------------------
  // Sampling on the lane clock
  // ----------------------------------------------------------------------

  always @(posedge phy_a_clk) begin
    last_edge_a = $realtime;
    if (checking)
      lane_status[PORT].lane_clock_edge(0);
    if (!clock_is_b && checking)
      sample(lane_status[PORT]);
  end

  always @(posedge phy_b_clk) begin
    last_edge_b = $realtime;
    if (checking)
      lane_status[PORT].lane_clock_edge(1);
    if (clock_is_b && checking)
      sample(lane_status[PORT]);
  end

  // Every lane output is a register on the lane clock. A lane reset may
  // clear it at once, since that reset is asserted asynchronously.
  always @(phy_data) begin
    if ($realtime == last_edge_a)
      clock_is_b = 0;
    else if ($realtime == last_edge_b)
      clock_is_b = 1;
    else if (checking && !(phy_data == '0 && !phy_rst_n))
      fail($sformatf("port %0d phy_data changed away from a lane clock edge", PORT));

    // First word of each idle lane
    if (checking)
      for (int lane = 0; lane < 4; lane++)
        if (previous_data[36 * lane +: 36] == '0 && lane_word(lane) != '0)
          lane_status[PORT].first_word(lane, clock_is_b);
    previous_data = phy_data;
  end

  // ----------------------------------------------------------------------
  // Checks of one lane clock
  // ----------------------------------------------------------------------

  function automatic logic [35:0] lane_word(int lane);
    return phy_data[36 * lane +: 36];
  endfunction

  function automatic bit training(frltx_tb_lane_status status);
    int matching = 0;

    if (status.training_mode == status.TRAINING_OFF)
      return 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane_word(lane) == status.training_next[lane])
        matching++;
    if (matching != 0 && matching != 4)
      fail($sformatf("port %0d: only %0d lanes send training word %0d", PORT, matching,
                     status.training_words));
    if (matching == 4) begin
      if (status.training_mode == status.TRAINING_WAIT)
        status.training_mode = status.TRAINING_ON;
      status.advance_training();
      return 1;
    end
    if (status.training_mode == status.TRAINING_ON)
      fail($sformatf("port %0d: training word %0d is %09h, expected %09h", PORT,
                     status.training_words, lane_word(0), status.training_next[0]));

    // Training has ended, so the lanes continue in the middle of a block
    if (status.training_mode == status.TRAINING_LEAVING) begin
      status.training_mode = status.TRAINING_OFF;
      for (int lane = 0; lane < 4; lane++)
        decoders[lane].start_resync();
    end
    return 0;
  endfunction

  function automatic void sample(frltx_tb_lane_status status);
    bit was_idle = !decoders[0].in_block;
    bit gap_word = 0;

    status.samples++;

    // Lane reset
    if (status.zero_countdown == 0) begin
      if (phy_data != '0)
        fail($sformatf("port %0d sends %036h during its lane reset", PORT, phy_data));
    end else if (status.zero_countdown > 0)
      status.zero_countdown--;

    if (training(status))
      return;

    if (status.drop_block || $realtime < status.quiet_until) begin
      status.drop_block = 0;
      for (int lane = 0; lane < 4; lane++)
        decoders[lane].start_resync();
      if ($realtime < status.quiet_until) begin
        status.idle = 0;
        return;
      end
    end

    // Four lanes
    for (int lane = 0; lane < 4; lane++) begin
      decoders[lane].push(lane_word(lane));
      if (decoders[lane].word_valid)
        scoreboards[PORT].check(lane, decoders[lane].word_kind, decoders[lane].word_data);
    end
    for (int lane = 1; lane < 4; lane++)
      if (decoders[lane].in_block != decoders[0].in_block ||
          decoders[lane].position != decoders[0].position ||
          decoders[lane].resync   != decoders[0].resync)
        fail($sformatf("port %0d lane %0d is at block clock %0d, lane 0 at %0d",
                       PORT, lane, decoders[lane].in_block ? decoders[lane].position : -1,
                       decoders[0].in_block ? decoders[0].position : -1));

    // Releases
    status.idle = !decoders[0].in_block && !decoders[0].resync;
    if (decoders[0].started) begin
      status.block_starts++;
      if (was_idle) begin
        status.record_release(clock_is_b);
        if (!status.rate_allowed(clock_is_b))
          fail($sformatf("port %0d started on phy_%s_clk, its rate selects phy_%s_clk", PORT,
                         clock_is_b ? "b" : "a", status.expect_b ? "b" : "a"));
      end
    end

    // Full drain: no gap and no two secondary stripes in a row, from the
    // given number of lane words after the first data word on. A released
    // FIFO has many free entries, which the packer fills faster than it
    // stages video, so the first stripes may have gaps between them.
    gap_word       = decoders[0].gap_words != last_gap_words;
    if (trace && (gap_word || decoders[0].word_valid || decoders[0].started || decoders[0].truncated))
      $display("%0.3f port %0d lane 0 clock %0d: %s", $realtime, PORT, decoders[0].position - 1,
               decoders[0].started ? "block start" : decoders[0].truncated ? "stop" : gap_word ?
               "gap" : decoders[0].word_kind == KIND_VIDEO ? "video" : "secondary");
    last_gap_words = decoders[0].gap_words;
    if (!status.forbid_gap && !status.forbid_double_secondary) begin
      window_open  = 0;
      window_words = 0;
    end
    if (window_open && (gap_word || decoders[0].word_valid))
      window_words++;
    if (decoders[0].word_valid) begin
      if (window_words > status.window_delay && status.forbid_double_secondary &&
          decoders[0].word_kind == KIND_SECONDARY && last_data_kind == KIND_SECONDARY)
        fail($sformatf("port %0d sends two secondary stripes in a row while video is due", PORT));
      last_data_kind = decoders[0].word_kind;
      status.data_words++;
      window_open = status.forbid_gap || status.forbid_double_secondary;
    end
    if (gap_word) begin
      status.gap_words++;
      if (window_words > status.window_delay && status.forbid_gap)
        fail($sformatf("port %0d sends a gap word while video is due", PORT));
    end
  endfunction

endmodule
