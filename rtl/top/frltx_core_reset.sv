// ======================================================================
// frltx_core_reset.sv      Core reset synchronizer and release order
// ======================================================================

module frltx_core_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic handshake_enable,
  output logic logic_rst_n,
  output logic lane_rst_n
);

  logic synchronized_n;

  // Both edges pass two stages, so the ports only change at clock edges
  frltx_sync_bit u_sync_core_reset (
    .clk (clk),
    .d   (core_rst_n),
    .q   (synchronized_n)
  );

  assign handshake_enable = synchronized_n;

  // One more stage clears the logic an edge after ready and acknowledge
  always_ff @(posedge clk) begin
    logic_rst_n <= synchronized_n;
    lane_rst_n  <= synchronized_n;
  end

endmodule
