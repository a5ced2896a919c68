// ======================================================================
// frltx_packer.sv          Stripe builder and lane write registers
// ======================================================================

module frltx_packer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // Decision of the rate loop
  input  logic             decision_gap,
  input  logic             decision_video,
  input  logic             decision_secondary,
  output logic             credit,
  output logic             video_staged,
  output logic             aux_staged,

  // Video buffer reads
  output logic             video_read_room,
  input  logic             video_read_issue,
  input  logic             video_read_valid,
  input  logic [63:0]      video_read_data,

  // Auxiliary buffer reads
  output logic             aux_read_room,
  input  logic             aux_read_issue,
  input  logic             aux_read_valid,
  input  logic [63:0]      aux_read_data,

  // Lane write side
  input  logic [3:0][4:0]  fifo_space,
  output logic [3:0][4:0]  lane_space,
  output logic [3:0]       fifo_wr_en,
  output logic [3:0][71:0] fifo_wr_data,

  // Stripe events
  output logic             video_stripe,
  output logic             secondary_stripe
);

  // A stripe is counted from the edge after its decision until lane_space
  // shows it, four edges after the decision (lane write register, the
  // lane's input and space registers, then lane_space). A longer count
  // hides freed entries and bunches the slots, which starves the video.
  localparam int FLIGHT_CYCLES = 3;

  logic [7:0][63:0] video_stage;
  logic [2:0]       video_index;
  logic             video_head;
  logic [3:0]       video_count;
  logic [3:0]       video_reserved;

  logic [7:0][63:0] aux_stage;
  logic [2:0]       aux_index;
  logic             aux_head;
  logic [3:0]       aux_count;
  logic [3:0]       aux_reserved;

  logic                     stripe;
  logic [FLIGHT_CYCLES-1:0] flight_history;
  logic [1:0]               in_flight;
  logic [3:0]               lane_credit;
  logic [1:0]               kind;
  logic [3:0][63:0]         stripe_words;
  logic [3:0][71:0]         lane_words;
  logic                     credit_at_decision;

  assign stripe = decision_gap | decision_video | decision_secondary;

  // Video staging, two stripes of four words
  always_ff @(posedge clk) begin
    if (video_read_valid) begin
      video_stage[video_index] <= video_read_data;
    end
    if (!rst_n || clear) begin
      video_index    <= 3'd0;
      video_head     <= 1'b0;
      video_count    <= 4'd0;
      video_reserved <= 4'd0;
    end else begin
      if (video_read_valid) begin
        video_index <= video_index + 3'd1;
      end
      if (decision_video) begin
        video_head <= ~video_head;
      end
      video_count    <= video_count + {3'd0, video_read_valid} - {1'b0, decision_video, 2'd0};
      video_reserved <= video_reserved + {3'd0, video_read_issue} - {1'b0, decision_video, 2'd0};
    end
  end

  assign video_read_room = ~video_reserved[3];
  assign video_staged    = video_count[3] | video_count[2];

  // Secondary staging
  always_ff @(posedge clk) begin
    if (aux_read_valid) begin
      aux_stage[aux_index] <= aux_read_data;
    end
    if (!rst_n || clear) begin
      aux_index    <= 3'd0;
      aux_head     <= 1'b0;
      aux_count    <= 4'd0;
      aux_reserved <= 4'd0;
    end else begin
      if (aux_read_valid) begin
        aux_index <= aux_index + 3'd1;
      end
      if (decision_secondary) begin
        aux_head <= ~aux_head;
      end
      aux_count    <= aux_count + {3'd0, aux_read_valid} - {1'b0, decision_secondary, 2'd0};
      aux_reserved <= aux_reserved + {3'd0, aux_read_issue} - {1'b0, decision_secondary, 2'd0};
    end
  end

  assign aux_read_room = ~aux_reserved[3];
  assign aux_staged    = aux_count[3] | aux_count[2];

  // Write credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_space     <= '0;
      flight_history <= '0;
      in_flight      <= 2'd0;
    end else begin
      lane_space     <= fifo_space;
      flight_history <= {flight_history[FLIGHT_CYCLES-2:0], stripe};
      in_flight      <= in_flight + {1'b0, stripe} - {1'b0, flight_history[FLIGHT_CYCLES-1]};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign lane_credit[lane] = lane_space[lane] > {3'd0, in_flight};
  end

  assign credit = &lane_credit;

  // Stripe words, buffer word W to lane W
  assign kind = {decision_secondary, decision_video};

  for (genvar lane = 0; lane < 4; lane++) begin : g_stripe
    always_comb begin
      if (decision_video) begin
        stripe_words[lane] = video_stage[{video_head, 2'(lane)}];
      end else if (decision_secondary) begin
        stripe_words[lane] = aux_stage[{aux_head, 2'(lane)}];
      end else begin
        stripe_words[lane] = 64'd0;
      end
    end
  end

  // Character J of a lane word carries bits 16J+15 to 16J
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_word
    for (genvar character = 0; character < 4; character++) begin : g_character
      assign lane_words[lane][18*character +: 18] = {kind, stripe_words[lane][16*character +: 16]};
    end
  end

  // Lane write registers
  always_ff @(posedge clk) begin
    if (stripe) begin
      fifo_wr_data <= lane_words;
    end
    if (!rst_n) begin
      fifo_wr_en       <= 4'd0;
      video_stripe     <= 1'b0;
      secondary_stripe <= 1'b0;
    end else begin
      fifo_wr_en       <= {4{stripe}};
      video_stripe     <= decision_video;
      secondary_stripe <= decision_secondary;
    end
  end

  // Credit and staging rules
  always_ff @(posedge clk) begin
    credit_at_decision <= credit;
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n) !stripe || credit_at_decision);

  // The count is exact when fifo_space falls by one only on the edge at
  // which a stripe leaves it. A hold takes fifo_space to zero instead.
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n)
                     fifo_space[lane] == 5'd0 || fifo_space[lane] >= lane_space[lane] ||
                     (flight_history[FLIGHT_CYCLES-1] && fifo_space[lane] == lane_space[lane] - 5'd1));
  end

  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) !decision_video || video_staged);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) !decision_secondary || aux_staged);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) video_reserved <= 4'd8);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) aux_reserved <= 4'd8);

`endif

endmodule
