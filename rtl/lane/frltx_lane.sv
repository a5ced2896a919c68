// ======================================================================
// frltx_lane.sv            FRL lane partition
// ======================================================================

module frltx_lane #(
  parameter int LANE_FIFO_DEPTH = 27
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        phy_a_clk,
  input  logic        phy_b_clk,
  input  logic        phy_rst_n,
  input  logic        fifo_wr_en,
  input  logic [71:0] fifo_wr_data,
  output logic [4:0]  fifo_space,
  input  logic [2:0]  ctl_lane_id,
  input  logic        ctl_rate_sel,
  input  logic        ctl_flush,
  input  logic        ctl_train_en,
  input  logic [1:0]  ctl_train_sel,
  input  logic        ctl_start_req,
  output logic        ctl_lane_ready,
  output logic        ctl_overflow,
  output logic        ctl_underrun,
  output logic        rel_start_out,
  input  logic        rel_start_in,
  output logic [35:0] phy_data,
  input  logic        scan_mode,
  // Scan enable and inputs reach the flops only once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Scan chains are stitched on the database, which drives these ports
  assign scan_out = 2'b00;

  // ----------------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------------

  logic        lane_clk;
  logic        lane_rst_n;
  logic        lane_reset_core_n;
  logic        enable_a;
  logic        enable_b;

  logic        rate_select;
  logic        flush;
  logic        train_enable;
  logic [1:0]  train_select;
  logic        train_offer;
  logic        train_taken;

  logic        overflow_event;
  logic        write_stopped;
  logic        read_held_core;
  logic        read_held;
  logic        read_empty;
  logic [71:0] read_data;

  logic        released;
  logic [7:0]  position;
  logic        word_fetch;

  logic        scrambler_restart;
  logic        scrambler_advance;
  logic        scramble;
  logic [15:0] body_first;
  logic [15:0] body_second;
  logic [15:0] scrambled_first;
  logic [15:0] scrambled_second;
  logic        rs_restart;
  logic        rs_feed;
  logic        rs_shift;
  logic [31:0] message;
  logic [31:0] parity;
  logic [35:0] characters;
  logic        characters_valid;
  logic [35:0] line;
  logic        training_active;
  logic [35:0] pattern;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  frltx_lane_clock_switch u_clock_switch (
    .phy_a_clk (phy_a_clk),
    .phy_b_clk (phy_b_clk),
    .phy_rst_n (phy_rst_n),
    .select    (rate_select),
    .scan_mode (scan_mode),
    .lane_clk  (lane_clk),
    .enable_a  (enable_a),
    .enable_b  (enable_b)
  );

  frltx_reset_sync u_reset_sync_lane (
    .clk       (lane_clk),
    .rst_n_in  (phy_rst_n),
    .rst_n_out (lane_rst_n)
  );

  frltx_reset_sync u_reset_sync_lane_core (
    .clk       (core_clk),
    .rst_n_in  (phy_rst_n),
    .rst_n_out (lane_reset_core_n)
  );

  // ----------------------------------------------------------------------
  // Control and status
  // ----------------------------------------------------------------------

  frltx_lane_control u_control (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_reset_core_n (lane_reset_core_n),
    .ctl_rate_sel      (ctl_rate_sel),
    .ctl_flush         (ctl_flush),
    .ctl_train_en      (ctl_train_en),
    .ctl_train_sel     (ctl_train_sel),
    .ctl_start_req     (ctl_start_req),
    .rate_select       (rate_select),
    .flush             (flush),
    .train_enable      (train_enable),
    .train_select      (train_select),
    .train_offer       (train_offer),
    .train_taken       (train_taken),
    .enable_a          (enable_a),
    .enable_b          (enable_b),
    .read_held_core    (read_held_core),
    .overflow_event    (overflow_event),
    .write_stopped     (write_stopped),
    .ctl_lane_ready    (ctl_lane_ready),
    .ctl_overflow      (ctl_overflow),
    .ctl_underrun      (ctl_underrun),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .read_held         (read_held),
    .read_empty        (read_empty),
    .rel_start_in      (rel_start_in),
    .rel_start_out     (rel_start_out),
    .released          (released),
    .position          (position),
    .word_fetch        (word_fetch)
  );

  // ----------------------------------------------------------------------
  // Lane FIFO
  // ----------------------------------------------------------------------

  frltx_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH)
  ) u_fifo (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane_reset_core_n (lane_reset_core_n),
    .scan_mode         (scan_mode),
    .write_enable      (fifo_wr_en),
    .write_data        (fifo_wr_data),
    .flush             (flush),
    .space             (fifo_space),
    .overflow_event    (overflow_event),
    .write_stopped     (write_stopped),
    .read_held_core    (read_held_core),
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .read_request      (word_fetch),
    .read_empty        (read_empty),
    .read_data         (read_data),
    .read_held         (read_held)
  );

  // ----------------------------------------------------------------------
  // Character path
  // ----------------------------------------------------------------------

  frltx_lane_framer u_framer (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .released          (released),
    .position          (position),
    .word_fetch        (word_fetch),
    .read_empty        (read_empty),
    .read_data         (read_data),
    .scrambler_restart (scrambler_restart),
    .scrambler_advance (scrambler_advance),
    .scramble          (scramble),
    .body_first        (body_first),
    .body_second       (body_second),
    .scrambled_first   (scrambled_first),
    .scrambled_second  (scrambled_second),
    .rs_restart        (rs_restart),
    .rs_feed           (rs_feed),
    .rs_shift          (rs_shift),
    .message           (message),
    .parity            (parity),
    .characters        (characters),
    .characters_valid  (characters_valid)
  );

  frltx_lane_scrambler u_scrambler (
    .lane_clk         (lane_clk),
    .lane_id          (ctl_lane_id),
    .restart          (scrambler_restart),
    .advance          (scrambler_advance),
    .scramble         (scramble),
    .body_first       (body_first),
    .body_second      (body_second),
    .scrambled_first  (scrambled_first),
    .scrambled_second (scrambled_second)
  );

  frltx_lane_rs u_rs (
    .lane_clk (lane_clk),
    .restart  (rs_restart),
    .feed     (rs_feed),
    .shift    (rs_shift),
    .message  (message),
    .parity   (parity)
  );

  frltx_lane_encoder u_encoder (
    .characters (characters),
    .line       (line)
  );

  // ----------------------------------------------------------------------
  // Training and output
  // ----------------------------------------------------------------------

  frltx_lane_training u_training (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .lane_id      (ctl_lane_id),
    .train_enable (train_enable),
    .train_select (train_select),
    .train_offer  (train_offer),
    .train_taken  (train_taken),
    .active       (training_active),
    .pattern      (pattern)
  );

  frltx_lane_output u_output (
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .training_active  (training_active),
    .pattern          (pattern),
    .characters_valid (characters_valid),
    .line             (line),
    .phy_data         (phy_data)
  );

endmodule
