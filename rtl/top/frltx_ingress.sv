// ======================================================================
// frltx_ingress.sv         Tunnel input stage and buffer reserve
// ======================================================================

module frltx_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_enable,
  input  logic        accepting,
  input  logic        clear,

  // Tunnel port
  input  logic        tun_valid,
  input  logic [63:0] tun_data,
  output logic        tun_ready,

  // Accepted word
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_counted,

  // Buffer use
  input  logic        video_skip,
  input  logic        aux_skip,
  input  logic        video_read,
  input  logic        aux_read
);

  localparam logic [9:0] VIDEO_LIMIT = 10'd504;
  localparam logic [6:0] AUX_LIMIT   = 7'd56;

  logic        valid_in;
  logic        ready_seen;
  logic [9:0]  video_used;
  logic [6:0]  aux_used;
  logic [1:0]  video_release;
  logic [1:0]  aux_release;
  logic        room;

  // Input registers
  always_ff @(posedge clk) begin
    word_data <= tun_data;
    if (!rst_n) begin
      valid_in   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_in   <= tun_valid;
      ready_seen <= tun_ready;
    end
  end

  assign word_valid = valid_in & ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_counted <= 1'b0;
    end else begin
      word_counted <= word_valid;
    end
  end

  // Buffer use, counted from the first register of each word
  assign video_release = {1'b0, video_skip} + {1'b0, video_read};
  assign aux_release   = {1'b0, aux_skip} + {1'b0, aux_read};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      video_used <= 10'd0;
      aux_used   <= 7'd0;
    end else begin
      video_used <= video_used + {9'd0, word_valid} - {8'd0, video_release};
      aux_used   <= aux_used + {6'd0, word_valid} - {5'd0, aux_release};
    end
  end

  // Ready register. The counts that a clear empties give room at once.
  assign room = ((video_used < VIDEO_LIMIT) & (aux_used < AUX_LIMIT)) | clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tun_ready <= 1'b0;
    end else begin
      tun_ready <= handshake_enable & accepting & room;
    end
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  // Reserve covers every word in flight
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) video_used <= 10'd512);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) aux_used <= 7'd64);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear)
                   {8'd0, video_release} <= video_used + {9'd0, word_valid});
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear)
                   {5'd0, aux_release} <= aux_used + {6'd0, word_valid});

`endif

endmodule
