// ======================================================================
// frltx_lane_control.sv    Lane release, block counter and status
// ======================================================================

module frltx_lane_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       lane_reset_core_n,
  input  logic       ctl_rate_sel,
  input  logic       ctl_flush,
  input  logic       ctl_train_en,
  input  logic [1:0] ctl_train_sel,
  input  logic       ctl_start_req,
  output logic       rate_select,
  output logic       flush,
  output logic       train_enable,
  output logic [1:0] train_select,
  output logic       train_offer,
  input  logic       train_taken,
  input  logic       enable_a,
  input  logic       enable_b,
  input  logic       read_held_core,
  input  logic       overflow_event,
  input  logic       write_stopped,
  output logic       ctl_lane_ready,
  output logic       ctl_overflow,
  output logic       ctl_underrun,

  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic       read_held,
  input  logic       read_empty,
  input  logic       rel_start_in,
  output logic       rel_start_out,
  output logic       released,
  output logic [7:0] position,
  output logic       word_fetch
);

  localparam logic [7:0] POSITION_LAST  = 8'd254;
  localparam logic [7:0] FETCH_LAST     = 8'd248;

  logic       rate_select_q;
  logic       flush_q;
  logic       train_enable_q;
  logic [1:0] train_select_q;
  logic [2:0] train_held_q;
  logic       train_offer_q;
  logic       train_resend_q;
  logic       train_taken_core;
  logic       train_load;
  logic       start_request_q;
  logic       switch_a_core;
  logic       switch_b_core;
  logic       switch_settled;
  logic       lane_ready_q;
  logic       overflow_q;
  logic       underrun_core;
  logic       underrun_core_q;

  logic       start_seen;
  logic       start_seen_q;
  logic       rel_start_out_q;
  logic       released_q;
  logic [7:0] position_q;
  logic       underrun_q;

  // ----------------------------------------------------------------------
  // Partition input registers
  // ----------------------------------------------------------------------

  // The flush resets high, so the write side's hold never sees a gap
  // between the end of the core reset and the first ctl_flush sample.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rate_select_q   <= 1'b0;
      flush_q         <= 1'b1;
      train_enable_q  <= 1'b0;
      train_select_q  <= 2'd0;
      start_request_q <= 1'b0;
    end else begin
      rate_select_q   <= ctl_rate_sel;
      flush_q         <= ctl_flush;
      train_enable_q  <= ctl_train_en;
      train_select_q  <= ctl_train_sel;
      start_request_q <= ctl_start_req;
    end
  end

  assign rate_select  = rate_select_q;
  assign flush        = flush_q;

  // ----------------------------------------------------------------------
  // Training setting handshake
  // ----------------------------------------------------------------------

  // Enable and select cross as one held word, loaded only once the lane
  // has taken the last one. A core reset must not change the word while a
  // lane registers it, so only the lane reset restarts the handshake and
  // clears the word, and after either reset the setting is sent once more.
  frltx_sync_bit u_sync_train_taken (
    .clk (core_clk),
    .d   (train_taken),
    .q   (train_taken_core)
  );

  assign train_load = lane_reset_core_n && (train_taken_core == train_offer_q) &&
                      (({train_enable_q, train_select_q} != train_held_q) || (train_resend_q && core_rst_n));

  always_ff @(posedge core_clk) begin
    if (!lane_reset_core_n)
      train_offer_q <= 1'b0;
    else if (train_load)
      train_offer_q <= !train_offer_q;
  end

  always_ff @(posedge core_clk) begin
    if (!lane_reset_core_n)
      train_held_q <= 3'd0;
    else if (train_load)
      train_held_q <= {train_enable_q, train_select_q};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !lane_reset_core_n)
      train_resend_q <= 1'b1;
    else if (train_load)
      train_resend_q <= 1'b0;
  end

  assign train_enable = train_held_q[2];
  assign train_select = train_held_q[1:0];
  assign train_offer  = train_offer_q;

  // ----------------------------------------------------------------------
  // Lane status
  // ----------------------------------------------------------------------

  frltx_sync_bit u_sync_switch_a (
    .clk (core_clk),
    .d   (enable_a),
    .q   (switch_a_core)
  );

  frltx_sync_bit u_sync_switch_b (
    .clk (core_clk),
    .d   (enable_b),
    .q   (switch_b_core)
  );

  frltx_sync_bit u_sync_underrun (
    .clk (core_clk),
    .d   (underrun_q),
    .q   (underrun_core)
  );

  // Ready waits for the write side to restart after the read side has
  // taken the latest hold, so a read side that leaves an earlier hold,
  // or sees a hold late behind a stopped lane clock, is never reported
  // ready. It is 0 while the flush is sampled high. Both lane flags are
  // reported only while the write side runs. The read side clears its
  // underrun flag while it is held, and the write side restarts only
  // after the read side has left the latest hold, so a flag that the lane
  // raised before that hold, such as its power-up value behind a lane
  // clock that has not yet run, never reaches the port's status.
  assign switch_settled = rate_select_q ? (switch_b_core && !switch_a_core)
                                        : (switch_a_core && !switch_b_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_ready_q    <= 1'b0;
      overflow_q      <= 1'b0;
      underrun_core_q <= 1'b0;
    end else begin
      lane_ready_q    <= lane_reset_core_n && !read_held_core && switch_settled && !flush_q && !write_stopped;
      overflow_q      <= !write_stopped && (overflow_q || overflow_event);
      underrun_core_q <= !write_stopped && underrun_core;
    end
  end

  assign ctl_lane_ready = lane_ready_q;
  assign ctl_overflow   = overflow_q;
  assign ctl_underrun   = underrun_core_q;

  // ----------------------------------------------------------------------
  // Release strobe
  // ----------------------------------------------------------------------

  frltx_sync_bit u_sync_start_request (
    .clk (lane_clk),
    .d   (start_request_q),
    .q   (start_seen)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      start_seen_q    <= 1'b0;
      rel_start_out_q <= 1'b0;
    end else begin
      start_seen_q    <= start_seen;
      rel_start_out_q <= start_seen && !start_seen_q;
    end
  end

  assign rel_start_out = rel_start_out_q;

  // ----------------------------------------------------------------------
  // Release and block counter
  // ----------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || read_held) begin
      released_q <= 1'b0;
      position_q <= 8'd0;
    end else if (released_q) begin
      position_q <= (position_q == POSITION_LAST) ? 8'd0 : position_q + 8'd1;
    end else if (rel_start_in) begin
      released_q <= 1'b1;
    end
  end

  assign released = released_q;
  assign position = position_q;
  // A word is fetched one lane clock before its first two characters go out
  assign word_fetch = released_q && !position_q[0] && (position_q <= FETCH_LAST);

  // ----------------------------------------------------------------------
  // Underrun
  // ----------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || read_held)
      underrun_q <= 1'b0;
    else if (word_fetch && read_empty && start_seen)
      underrun_q <= 1'b1;
  end

`ifndef SYNTHESIS

  // Checks begin once the lane reset has acted, since a simulation may
  // start from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge core_clk)
    if (!lane_reset_core_n)
      checks_enabled <= 1'b1;

  // The handshake loads a known word: an unknown load would leave the
  // offer and the lane's taken copy unknown from then on. An immediate
  // check, so that the four-state run in Icarus makes it too.
  always_ff @(posedge core_clk)
    if (checks_enabled && lane_reset_core_n)
      assert (!$isunknown(train_load))
        else $error("training handshake load is unknown");

`endif

endmodule
