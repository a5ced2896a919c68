// ======================================================================
// frltx_lane_framer.sv     Character blocks from FIFO words and parity
// ======================================================================

module frltx_lane_framer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        released,
  input  logic [7:0]  position,
  input  logic        word_fetch,
  input  logic        read_empty,
  input  logic [71:0] read_data,
  output logic        scrambler_restart,
  output logic        scrambler_advance,
  output logic        scramble,
  output logic [15:0] body_first,
  output logic [15:0] body_second,
  input  logic [15:0] scrambled_first,
  input  logic [15:0] scrambled_second,
  output logic        rs_restart,
  output logic        rs_feed,
  output logic        rs_shift,
  output logic [31:0] message,
  input  logic [31:0] parity,
  output logic [35:0] characters,
  output logic        characters_valid
);

  localparam logic [1:0]  KIND_CONTROL  = 2'b11;
  localparam logic [15:0] BLOCK_START_0 = 16'h5C7E;
  localparam logic [15:0] BLOCK_START_1 = 16'hA381;
  localparam logic [7:0]  PAYLOAD_LAST  = 8'd250;

  logic        block_start;
  logic        parity_clock;
  logic [71:0] word_q;
  logic [35:0] payload_pair;
  logic [17:0] character_first;
  logic [17:0] character_second;
  logic [35:0] characters_q;
  logic        characters_valid_q;

  assign block_start  = (position == 8'd0);
  assign parity_clock = (position > PAYLOAD_LAST);

  // ----------------------------------------------------------------------
  // Payload
  // ----------------------------------------------------------------------

  // An empty FIFO gives a gap word, kind 0 and body 0 before scrambling
  always_ff @(posedge lane_clk) begin
    if (word_fetch)
      word_q <= read_empty ? 72'd0 : read_data;
  end

  assign payload_pair = position[0] ? word_q[35:0] : word_q[71:36];
  assign body_first   = block_start ? BLOCK_START_0 : payload_pair[15:0];
  assign body_second  = block_start ? BLOCK_START_1 : payload_pair[33:18];

  assign scramble          = !block_start && !parity_clock;
  assign scrambler_restart = !released || block_start;
  assign scrambler_advance = released && scramble;

  // ----------------------------------------------------------------------
  // Parity
  // ----------------------------------------------------------------------

  assign message    = {scrambled_first, scrambled_second};
  assign rs_restart = block_start;
  assign rs_feed    = released && !parity_clock;
  assign rs_shift   = released && parity_clock;

  // ----------------------------------------------------------------------
  // Character register
  // ----------------------------------------------------------------------

  always_comb begin
    if (parity_clock) begin
      character_first  = {KIND_CONTROL, parity[31:16]};
      character_second = {KIND_CONTROL, parity[15:0]};
    end else if (block_start) begin
      character_first  = {KIND_CONTROL, scrambled_first};
      character_second = {KIND_CONTROL, scrambled_second};
    end else begin
      character_first  = {payload_pair[17:16], scrambled_first};
      character_second = {payload_pair[35:34], scrambled_second};
    end
  end

  always_ff @(posedge lane_clk) begin
    characters_q <= {character_second, character_first};
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n)
      characters_valid_q <= 1'b0;
    else
      characters_valid_q <= released;
  end

  assign characters       = characters_q;
  assign characters_valid = characters_valid_q;

endmodule
