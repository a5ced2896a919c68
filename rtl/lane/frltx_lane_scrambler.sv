// ======================================================================
// frltx_lane_scrambler.sv  Payload scrambler, 16-bit Galois LFSR
// ======================================================================

module frltx_lane_scrambler (
  input  logic        lane_clk,
  input  logic [2:0]  lane_id,
  input  logic        restart,
  input  logic        advance,
  input  logic        scramble,
  input  logic [15:0] body_first,
  input  logic [15:0] body_second,
  output logic [15:0] scrambled_first,
  output logic [15:0] scrambled_second
);

  localparam logic [15:0] FEEDBACK = 16'h0039;

  logic [15:0] state_q;
  logic [15:0] state_half;

  function automatic logic [15:0] advance_state(input logic [15:0] state, input int steps);
    logic [15:0] result;
    result = state;
    for (int i = 0; i < steps; i++)
      result = {result[14:0], 1'b0} ^ (result[15] ? FEEDBACK : 16'h0000);
    advance_state = result;
  endfunction

  assign state_half = advance_state(state_q, 16);

  always_ff @(posedge lane_clk) begin
    if (restart)
      state_q <= {lane_id, 13'h1D0F};
    else if (advance)
      state_q <= advance_state(state_q, 32);
  end

  assign scrambled_first  = scramble ? (body_first ^ state_q) : body_first;
  assign scrambled_second = scramble ? (body_second ^ state_half) : body_second;

endmodule
