// ======================================================================
// frltx_lane_clock_switch.sv  Glitch-free select of the two PHY clocks
// ======================================================================

module frltx_lane_clock_switch (
  input  logic phy_a_clk,
  input  logic phy_b_clk,
  input  logic phy_rst_n,
  input  logic select,
  input  logic scan_mode,
  output logic lane_clk,
  output logic enable_a,
  output logic enable_b
);

  logic reset_a_n;
  logic reset_b_n;
  logic select_a;
  logic select_b;
  logic enable_b_seen_a;
  logic enable_a_seen_b;
  logic request_a_q;
  logic request_b_q;
  logic enable_a_q;
  logic enable_b_q;
  logic gate_enable_a;
  logic gate_enable_b;
  logic gated_a;
  logic gated_b;

  // ----------------------------------------------------------------------
  // Leg a
  // ----------------------------------------------------------------------

  frltx_reset_sync u_reset_sync_a (
    .clk       (phy_a_clk),
    .rst_n_in  (phy_rst_n),
    .rst_n_out (reset_a_n)
  );

  frltx_sync_bit u_sync_select_a (
    .clk (phy_a_clk),
    .d   (select),
    .q   (select_a)
  );

  frltx_sync_bit u_sync_enable_b (
    .clk (phy_a_clk),
    .d   (enable_b_q),
    .q   (enable_b_seen_a)
  );

  // The lane reset acts on the request register at a rising edge, so the
  // lane logic still gets one edge of the old clock, which clears it,
  // before that leg is shut off at its falling edge.
  always_ff @(posedge phy_a_clk) begin
    if (!reset_a_n)
      request_a_q <= 1'b1;
    else
      request_a_q <= !select_a;
  end

  always_ff @(negedge phy_a_clk) begin
    enable_a_q <= request_a_q && !enable_b_seen_a;
  end

  // ----------------------------------------------------------------------
  // Leg b
  // ----------------------------------------------------------------------

  frltx_reset_sync u_reset_sync_b (
    .clk       (phy_b_clk),
    .rst_n_in  (phy_rst_n),
    .rst_n_out (reset_b_n)
  );

  frltx_sync_bit u_sync_select_b (
    .clk (phy_b_clk),
    .d   (select),
    .q   (select_b)
  );

  frltx_sync_bit u_sync_enable_a (
    .clk (phy_b_clk),
    .d   (enable_a_q),
    .q   (enable_a_seen_b)
  );

  always_ff @(posedge phy_b_clk) begin
    if (!reset_b_n)
      request_b_q <= 1'b0;
    else
      request_b_q <= select_b;
  end

  always_ff @(negedge phy_b_clk) begin
    enable_b_q <= request_b_q && !enable_a_seen_b;
  end

  // ----------------------------------------------------------------------
  // Kit gates
  // ----------------------------------------------------------------------

  assign gate_enable_a = enable_a_q || scan_mode;
  assign gate_enable_b = enable_b_q && !scan_mode;

  AND2x2_ASAP7_75t_R u_gate_a (
    .A (phy_a_clk),
    .B (gate_enable_a),
    .Y (gated_a)
  );

  AND2x2_ASAP7_75t_R u_gate_b (
    .A (phy_b_clk),
    .B (gate_enable_b),
    .Y (gated_b)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A (gated_a),
    .B (gated_b),
    .Y (lane_clk)
  );

  assign enable_a = enable_a_q;
  assign enable_b = enable_b_q;

endmodule
