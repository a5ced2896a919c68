// ======================================================================
// frltx_lane_training.sv   Link-training patterns of one lane
// ======================================================================

module frltx_lane_training (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [2:0]  lane_id,
  input  logic        train_enable,
  input  logic [1:0]  train_select,
  input  logic        train_offer,
  output logic        train_taken,
  output logic        active,
  output logic [35:0] pattern
);

  localparam logic [35:0] PATTERN_LOW   = 36'h00003FFFF;
  localparam logic [35:0] PATTERN_CLOCK = 36'hAAAAAAAAA;

  logic        offer_seen;
  logic        taken_q;
  logic [2:0]  setting_q;
  logic        enable_seen;
  logic [1:0]  select_seen;
  logic [14:0] prbs_q;
  logic [14:0] prbs_seed;
  logic [35:0] prbs_bits;
  logic [14:0] prbs_next;
  logic [17:0] marker;

  // ----------------------------------------------------------------------
  // Setting capture
  // ----------------------------------------------------------------------

  // The held setting stays unchanged while the synchronized offer differs
  // from the one taken, so enable and select are registered together.
  frltx_sync_bit u_sync_train_offer (
    .clk (lane_clk),
    .d   (train_offer),
    .q   (offer_seen)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      taken_q   <= 1'b0;
      setting_q <= 3'd0;
    end else if (offer_seen != taken_q) begin
      taken_q   <= offer_seen;
      setting_q <= {train_enable, train_select};
    end
  end

  assign train_taken = taken_q;
  assign enable_seen = setting_q[2];
  assign select_seen = setting_q[1:0];

  // ----------------------------------------------------------------------
  // PRBS-15, 36 steps per lane clock
  // ----------------------------------------------------------------------

  assign prbs_seed = {1'b1, lane_id, 11'h5A5};

  always_comb begin
    logic [14:0] state;
    logic        feedback;
    state = prbs_q;
    for (int i = 0; i < 36; i++) begin
      feedback     = state[14] ^ state[13];
      state        = {state[13:0], feedback};
      prbs_bits[i] = feedback;
    end
    prbs_next = state;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || !enable_seen)
      prbs_q <= prbs_seed;
    else
      prbs_q <= prbs_next;
  end

  // ----------------------------------------------------------------------
  // Pattern select
  // ----------------------------------------------------------------------

  assign marker = {2'b11, 13'h1E35, lane_id};

  always_comb begin
    case (select_seen)
      2'd0:    pattern = PATTERN_LOW;
      2'd1:    pattern = PATTERN_CLOCK;
      2'd2:    pattern = prbs_bits;
      default: pattern = {~marker, marker};
    endcase
  end

  assign active = enable_seen;

endmodule
