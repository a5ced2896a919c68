// ======================================================================
// frltx_rate_loop.sv       Data or gap decision for each stripe slot
// ======================================================================

module frltx_rate_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Port state and packer status
  input  logic        run,
  input  logic        fill,
  input  logic        credit,
  input  logic        video_staged,
  input  logic        aux_staged,

  // Rate and fill inputs
  input  logic [23:0] pixel_rate,
  input  logic        video_written,

  // Decision, one-hot or none
  output logic        decision_gap,
  output logic        decision_video,
  output logic        decision_secondary,
  output logic [9:0]  video_fill
);

  localparam logic [26:0] PHASE_MAX = {27{1'b1}};

  logic [26:0] phase;
  logic        last_secondary;

  logic [27:0] phase_sum;
  logic [26:0] phase_kept;
  logic [26:0] phase_taken;
  logic [9:0]  fill_kept;
  logic [9:0]  fill_taken;

  logic        slot;
  logic        fill_high;
  logic        video_due;
  logic        take_secondary;
  logic        take_video;

  // Candidate states for both outcomes, computed before the decision is known
  assign phase_sum   = {1'b0, phase} + {4'd0, pixel_rate};
  assign phase_kept  = phase_sum[27] ? PHASE_MAX : phase_sum[26:0];
  assign phase_taken = phase_kept[26] ? {1'b0, phase_kept[25:0]} : 27'd0;
  assign fill_kept   = video_fill + {9'd0, video_written};
  assign fill_taken  = video_fill + {9'd0, video_written} - 10'd4;

  // The registered decision only selects
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase          <= 27'd0;
      video_fill     <= 10'd0;
      last_secondary <= 1'b0;
    end else begin
      phase      <= decision_video ? phase_taken : phase_kept;
      video_fill <= decision_video ? fill_taken : fill_kept;
      if (decision_video || decision_secondary) begin
        last_secondary <= decision_secondary;
      end
    end
  end

  // A slot never follows a decision, so each decision sees the last one applied
  assign slot           = (run | fill) & credit & ~decision_gap & ~decision_video & ~decision_secondary;
  assign fill_high      = video_fill[9] | (video_fill[8] & video_fill[7]);
  assign video_due      = video_staged & (phase[26] | fill_high);
  assign take_secondary = run & aux_staged & (~last_secondary | ~video_due);
  assign take_video     = run & video_due & ~take_secondary;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      decision_gap       <= 1'b0;
      decision_video     <= 1'b0;
      decision_secondary <= 1'b0;
    end else begin
      decision_gap       <= slot & ~take_secondary & ~take_video;
      decision_video     <= slot & take_video;
      decision_secondary <= slot & take_secondary;
    end
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n)
                   {1'b0, decision_gap} + {1'b0, decision_video} + {1'b0, decision_secondary} <= 2'd1);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) !decision_video || video_fill >= 10'd4);

`endif

endmodule
