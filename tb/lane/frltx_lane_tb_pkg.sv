// ======================================================================
// frltx_lane_tb_pkg.sv     Line formats for the partition bench
// ======================================================================

`timescale 1ns / 1ps

package frltx_lane_tb_pkg;

  // ----------------------------------------------------------------------
  // Formats
  // ----------------------------------------------------------------------

  localparam logic [1:0]  KIND_GAP       = 2'b00;
  localparam logic [1:0]  KIND_VIDEO     = 2'b01;
  localparam logic [1:0]  KIND_SECONDARY = 2'b10;
  localparam logic [1:0]  KIND_CONTROL   = 2'b11;

  localparam int          BLOCK_CLOCKS   = 255;
  localparam int          PAYLOAD_LAST   = 250;
  localparam logic [15:0] BLOCK_START_0  = 16'h5C7E;
  localparam logic [15:0] BLOCK_START_1  = 16'hA381;
  localparam int          RELEASE_CLOCKS = 2;

  localparam logic [35:0] PATTERN_LOW    = 36'h00003FFFF;
  localparam logic [35:0] PATTERN_CLOCK  = 36'hAAAAAAAAA;

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------

  // Own generator, so that a seed gives the same run from any start state
  int unsigned random_state = 32'h2545F491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h2545F491;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // A FIFO word of four characters of one data kind, as the packer writes
  function automatic logic [71:0] random_fifo_word();
    logic [1:0]  kind = random_next() % 2 ? KIND_VIDEO : KIND_SECONDARY;
    logic [71:0] word;
    for (int index = 0; index < 4; index++)
      word[18 * index +: 18] = {kind, 16'(random_next())};
    return word;
  endfunction

  // ----------------------------------------------------------------------
  // Scrambler, Reed-Solomon and line code
  // ----------------------------------------------------------------------

  function automatic logic [15:0] scrambler_seed(logic [2:0] lane_id);
    return {lane_id, 13'h1D0F};
  endfunction

  function automatic logic [15:0] scrambler_advance(logic [15:0] state);
    for (int step = 0; step < 16; step++)
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
    return state;
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = '0;
    for (int index = 0; index < 8; index++) begin
      if (b[index])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [17:0] line_encode(logic [1:0] kind, logic [15:0] body);
    return {kind[1] ^ (^body[15:8]), kind[0] ^ (^body[7:0]), body};
  endfunction

  // ----------------------------------------------------------------------
  // Training patterns
  // ----------------------------------------------------------------------

  function automatic logic [14:0] prbs_seed(logic [2:0] lane_id);
    return {1'b1, lane_id, 11'h5A5};
  endfunction

  function automatic logic [35:0] prbs_word(inout logic [14:0] state);
    logic [35:0] word;
    logic        feedback;
    for (int step = 0; step < 36; step++) begin
      feedback   = state[14] ^ state[13];
      state      = {state[13:0], feedback};
      word[step] = feedback;
    end
    return word;
  endfunction

  function automatic logic [35:0] lane_marker(logic [2:0] lane_id);
    logic [17:0] marker = {2'b11, 13'h1E35, lane_id};
    return {~marker, marker};
  endfunction

endpackage
