// ======================================================================
// frltx_lane_rs.sv         Four interleaved RS(255,251) parity encoders
// ======================================================================

module frltx_lane_rs (
  input  logic        lane_clk,
  input  logic        restart,
  input  logic        feed,
  input  logic        shift,
  input  logic [31:0] message,
  output logic [31:0] parity
);

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;
  localparam logic [7:0] GENERATOR_3      = 8'd15;
  localparam logic [7:0] GENERATOR_2      = 8'd54;
  localparam logic [7:0] GENERATOR_1      = 8'd120;
  localparam logic [7:0] GENERATOR_0      = 8'd64;

  function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ term;
      term = {term[6:0], 1'b0} ^ (term[7] ? FIELD_POLYNOMIAL[7:0] : 8'h00);
    end
    field_multiply = product;
  endfunction

  // Codeword k takes message byte k, highest byte first
  genvar codeword;
  generate
    for (codeword = 0; codeword < 4; codeword++) begin : g_codeword
      logic [7:0] remainder_q [4];
      logic [7:0] start [4];
      logic [7:0] feedback;

      always_comb begin
        for (int i = 0; i < 4; i++)
          start[i] = restart ? 8'h00 : remainder_q[i];
      end

      assign feedback = message[31 - 8 * codeword -: 8] ^ start[3];

      always_ff @(posedge lane_clk) begin
        if (feed) begin
          remainder_q[3] <= start[2] ^ field_multiply(feedback, GENERATOR_3);
          remainder_q[2] <= start[1] ^ field_multiply(feedback, GENERATOR_2);
          remainder_q[1] <= start[0] ^ field_multiply(feedback, GENERATOR_1);
          remainder_q[0] <= field_multiply(feedback, GENERATOR_0);
        end else if (shift) begin
          remainder_q[3] <= remainder_q[2];
          remainder_q[2] <= remainder_q[1];
          remainder_q[1] <= remainder_q[0];
          remainder_q[0] <= 8'h00;
        end
      end

      assign parity[31 - 8 * codeword -: 8] = remainder_q[3];
    end
  endgenerate

endmodule
