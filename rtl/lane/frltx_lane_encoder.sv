// ======================================================================
// frltx_lane_encoder.sv    16b/18b line code of two characters
// ======================================================================

module frltx_lane_encoder (
  input  logic [35:0] characters,
  output logic [35:0] line
);

  function automatic logic [17:0] encode(input logic [17:0] character);
    logic [1:0]  kind;
    logic [15:0] body;
    kind = character[17:16];
    body = character[15:0];
    encode = {kind[1] ^ (^body[15:8]), kind[0] ^ (^body[7:0]), body};
  endfunction

  assign line[17:0]  = encode(characters[17:0]);
  assign line[35:18] = encode(characters[35:18]);

endmodule
