// ======================================================================
// frltx_decap.sv           Tunnel packet parser of one port
// ======================================================================

module frltx_decap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Accepted word, whose spare header fields are ignored
  input  logic        word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Routing
  output logic        video_write,
  output logic        aux_write,
  output logic        video_skip,
  output logic        aux_skip,

  // Timestamp and errors
  output logic [23:0] pixel_rate,
  output logic        header_error
);

  localparam logic [3:0] KIND_VIDEO     = 4'd1;
  localparam logic [3:0] KIND_SECONDARY = 4'd2;
  localparam logic [3:0] KIND_TIMESTAMP = 4'd3;

  typedef enum logic [1:0] {
    ROUTE_DISCARD = 2'd0,
    ROUTE_VIDEO   = 2'd1,
    ROUTE_AUX     = 2'd2
  } route_t;

  logic       header_due;
  route_t     route;
  logic [7:0] remaining;

  logic [3:0] kind;
  logic [7:0] length;
  logic       header;
  logic       payload;
  logic       kind_video;
  logic       kind_secondary;
  logic       kind_timestamp;
  logic       length_aligned;
  logic       bad_header;
  route_t     next_route;

  // Header fields
  assign kind           = word_data[63:60];
  assign length         = word_data[55:48];
  assign header         = word_valid & ~clear & header_due;
  assign payload        = word_valid & ~clear & ~header_due;
  assign kind_video     = kind == KIND_VIDEO;
  assign kind_secondary = kind == KIND_SECONDARY;
  assign kind_timestamp = kind == KIND_TIMESTAMP;
  assign length_aligned = length[1:0] == 2'b00;
  assign bad_header     = ~kind_video & ~(kind_secondary & length_aligned) & ~kind_timestamp;

  always_comb begin
    if (kind_video) begin
      next_route = ROUTE_VIDEO;
    end else if (kind_secondary && length_aligned) begin
      next_route = ROUTE_AUX;
    end else begin
      next_route = ROUTE_DISCARD;
    end
  end

  // Payload routing
  assign video_write = payload & (route == ROUTE_VIDEO);
  assign aux_write   = payload & (route == ROUTE_AUX);

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      header_due <= 1'b1;
      route      <= ROUTE_DISCARD;
      remaining  <= 8'd0;
    end else if (header) begin
      header_due <= length == 8'd0;
      route      <= next_route;
      remaining  <= length;
    end else if (payload) begin
      header_due <= remaining == 8'd1;
      remaining  <= remaining - 8'd1;
    end
  end

  // Words that leave the count of the other buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      video_skip   <= 1'b0;
      aux_skip     <= 1'b0;
      header_error <= 1'b0;
    end else begin
      video_skip   <= word_valid & ~clear & ~video_write;
      aux_skip     <= word_valid & ~clear & ~aux_write;
      header_error <= header & bad_header;
    end
  end

  // Pixel rate is kept when the port is cleared, as the RATE register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_rate <= 24'd0;
    end else if (header && kind_timestamp) begin
      pixel_rate <= word_data[23:0];
    end
  end

endmodule
