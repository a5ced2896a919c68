// ======================================================================
// frltx.sv                 FRL transmit adapter, top level
// ======================================================================

module frltx (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // PHY clocks and resets
  input  logic        phy_a_clk0,
  input  logic        phy_a_clk1,
  input  logic        phy_b_clk0,
  input  logic        phy_b_clk1,
  input  logic        phy_rst0_n,
  input  logic        phy_rst1_n,

  // Tunnel ingress
  input  logic        tun0_valid,
  input  logic [63:0] tun0_data,
  output logic        tun0_ready,
  input  logic        tun1_valid,
  input  logic [63:0] tun1_data,
  output logic        tun1_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // PHY lanes
  output logic [35:0] phy_data0,
  output logic [35:0] phy_data1,
  output logic [35:0] phy_data2,
  output logic [35:0] phy_data3,
  output logic [35:0] phy_data4,
  output logic [35:0] phy_data5,
  output logic [35:0] phy_data6,
  output logic [35:0] phy_data7,

  // Test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 16 to 19 are stitched through the top's registers on the database
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic                   core_clock;
  logic [1:0]             phy_a_clock;
  logic [1:0]             phy_b_clock;
  logic [1:0]             phy_rst_n;

  logic                   handshake_enable;
  logic                   logic_rst_n;
  logic                   lane_rst_n;

  logic [1:0]             tun_valid;
  logic [1:0][63:0]       tun_data;
  logic [1:0]             tun_ready;

  logic [1:0]             port_enable;
  logic [1:0]             port_rate;
  logic [1:0]             port_train_en;
  logic [1:0][1:0]        port_train_sel;
  logic [1:0][2:0]        port_state;
  logic [1:0]             rate_in_use;
  logic [1:0][3:0]        lane_ready;
  logic [1:0][3:0]        lane_overflow;
  logic [1:0][3:0]        lane_underrun;
  logic [1:0][9:0]        video_fill;
  logic [1:0][6:0]        aux_words;
  logic [1:0][23:0]       pixel_rate;
  logic [1:0]             word_counted;
  logic [1:0]             header_error;
  logic [1:0]             video_stripe;
  logic [1:0]             secondary_stripe;
  logic [1:0]             released;
  logic [1:0]             lane_fault;
  logic [1:0]             lane_lost;

  logic [7:0]             fifo_wr_en;
  logic [7:0][71:0]       fifo_wr_data;
  logic [7:0][4:0]        fifo_space;
  logic [1:0]             ctl_rate_sel;
  logic [1:0]             ctl_flush;
  logic [1:0]             ctl_train_en;
  logic [1:0][1:0]        ctl_train_sel;
  logic [1:0]             ctl_start_req;
  logic [7:0]             ctl_lane_ready;
  logic [7:0]             ctl_overflow;
  logic [7:0]             ctl_underrun;
  // Only lanes 0 and 4 release their port, so six strobes stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             rel_start_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][35:0]       phy_data;
  logic [7:0][1:0]        lane_scan_out;

  // ====================================================================
  // Clocks and core reset
  // ====================================================================

  frltx_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  frltx_clock_mux u_phy_a_clock_mux0 (
    .clk       (phy_a_clk0),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (phy_a_clock[0])
  );

  frltx_clock_mux u_phy_a_clock_mux1 (
    .clk       (phy_a_clk1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (phy_a_clock[1])
  );

  frltx_clock_mux u_phy_b_clock_mux0 (
    .clk       (phy_b_clk0),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (phy_b_clock[0])
  );

  frltx_clock_mux u_phy_b_clock_mux1 (
    .clk       (phy_b_clk1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (phy_b_clock[1])
  );

  frltx_core_reset u_core_reset (
    .clk              (core_clock),
    .core_rst_n       (core_rst_n),
    .handshake_enable (handshake_enable),
    .logic_rst_n      (logic_rst_n),
    .lane_rst_n       (lane_rst_n)
  );

  assign phy_rst_n = {phy_rst1_n, phy_rst0_n};

  // ====================================================================
  // Registers
  // ====================================================================

  frltx_regs u_regs (
    .clk              (core_clock),
    .rst_n            (logic_rst_n),
    .handshake_enable (handshake_enable),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .port_enable      (port_enable),
    .port_rate        (port_rate),
    .port_train_en    (port_train_en),
    .port_train_sel   (port_train_sel),
    .port_state       (port_state),
    .rate_in_use      (rate_in_use),
    .lane_ready       (lane_ready),
    .lane_overflow    (lane_overflow),
    .lane_underrun    (lane_underrun),
    .video_fill       (video_fill),
    .aux_words        (aux_words),
    .pixel_rate       (pixel_rate),
    .word_counted     (word_counted),
    .header_error     (header_error),
    .video_stripe     (video_stripe),
    .secondary_stripe (secondary_stripe),
    .released         (released),
    .lane_fault       (lane_fault),
    .lane_lost        (lane_lost)
  );

  // ====================================================================
  // Ports
  // ====================================================================

  assign tun_valid  = {tun1_valid, tun0_valid};
  assign tun_data   = {tun1_data, tun0_data};
  assign tun0_ready = tun_ready[0];
  assign tun1_ready = tun_ready[1];

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic        word_valid;
    logic [63:0] word_data;
    logic        video_write;
    logic        aux_write;
    logic        video_skip;
    logic        aux_skip;
    logic        video_written;
    logic        video_read_room;
    logic        video_read_issue;
    logic        video_read_issued;
    logic        video_read_valid;
    logic [63:0] video_read_data;
    logic        aux_read_room;
    logic        aux_read_issue;
    logic        aux_read_issued;
    logic        aux_read_valid;
    logic [63:0] aux_read_data;
    logic        decision_gap;
    logic        decision_video;
    logic        decision_secondary;
    logic        credit;
    logic        video_staged;
    logic        aux_staged;
    logic        clear;
    logic        accepting;
    logic        run;
    logic        fill;

    logic [3:0][4:0]  lane_space;
    logic [3:0]       port_wr_en;
    logic [3:0][71:0] port_wr_data;

    frltx_ingress u_ingress (
      .clk              (core_clock),
      .rst_n            (logic_rst_n),
      .handshake_enable (handshake_enable),
      .accepting        (accepting),
      .clear            (clear),
      .tun_valid        (tun_valid[port]),
      .tun_data         (tun_data[port]),
      .tun_ready        (tun_ready[port]),
      .word_valid       (word_valid),
      .word_data        (word_data),
      .word_counted     (word_counted[port]),
      .video_skip       (video_skip),
      .aux_skip         (aux_skip),
      .video_read       (video_read_issued),
      .aux_read         (aux_read_issued)
    );

    frltx_decap u_decap (
      .clk          (core_clock),
      .rst_n        (logic_rst_n),
      .clear        (clear),
      .word_valid   (word_valid),
      .word_data    (word_data),
      .video_write  (video_write),
      .aux_write    (aux_write),
      .video_skip   (video_skip),
      .aux_skip     (aux_skip),
      .pixel_rate   (pixel_rate[port]),
      .header_error (header_error[port])
    );

    frltx_video_buffer u_video_buffer (
      .clk         (core_clock),
      .rst_n       (logic_rst_n),
      .clear       (clear),
      .write_valid (video_write),
      .write_data  (word_data),
      .written     (video_written),
      .read_room   (video_read_room),
      .read_issue  (video_read_issue),
      .read_issued (video_read_issued),
      .read_valid  (video_read_valid),
      .read_data   (video_read_data)
    );

    // Secondary words leave the count at the stripe's write edge, as video
    // words leave the fill, so that no stripe written before a clear in
    // Run is taken off after it
    frltx_aux_buffer u_aux_buffer (
      .clk         (core_clock),
      .rst_n       (logic_rst_n),
      .clear       (clear),
      .write_valid (aux_write),
      .write_data  (word_data),
      .read_room   (aux_read_room),
      .read_issue  (aux_read_issue),
      .read_issued (aux_read_issued),
      .read_valid  (aux_read_valid),
      .read_data   (aux_read_data),
      .stripe_sent (decision_secondary),
      .words       (aux_words[port])
    );

    frltx_rate_loop u_rate_loop (
      .clk                (core_clock),
      .rst_n              (logic_rst_n),
      .clear              (clear),
      .run                (run),
      .fill               (fill),
      .credit             (credit),
      .video_staged       (video_staged),
      .aux_staged         (aux_staged),
      .pixel_rate         (pixel_rate[port]),
      .video_written      (video_written),
      .decision_gap       (decision_gap),
      .decision_video     (decision_video),
      .decision_secondary (decision_secondary),
      .video_fill         (video_fill[port])
    );

    frltx_packer u_packer (
      .clk                (core_clock),
      .rst_n              (logic_rst_n),
      .clear              (clear),
      .decision_gap       (decision_gap),
      .decision_video     (decision_video),
      .decision_secondary (decision_secondary),
      .credit             (credit),
      .video_staged       (video_staged),
      .aux_staged         (aux_staged),
      .video_read_room    (video_read_room),
      .video_read_issue   (video_read_issue),
      .video_read_valid   (video_read_valid),
      .video_read_data    (video_read_data),
      .aux_read_room      (aux_read_room),
      .aux_read_issue     (aux_read_issue),
      .aux_read_valid     (aux_read_valid),
      .aux_read_data      (aux_read_data),
      .fifo_space         (fifo_space[4*port +: 4]),
      .lane_space         (lane_space),
      .fifo_wr_en         (port_wr_en),
      .fifo_wr_data       (port_wr_data),
      .video_stripe       (video_stripe[port]),
      .secondary_stripe   (secondary_stripe[port])
    );

    assign fifo_wr_en[4*port +: 4]   = port_wr_en;
    assign fifo_wr_data[4*port +: 4] = port_wr_data;

    frltx_port_ctrl u_port_ctrl (
      .clk            (core_clock),
      .rst_n          (logic_rst_n),
      .enable         (port_enable[port]),
      .rate           (port_rate[port]),
      .train_en       (port_train_en[port]),
      .train_sel      (port_train_sel[port]),
      .ctl_lane_ready (ctl_lane_ready[4*port +: 4]),
      .ctl_overflow   (ctl_overflow[4*port +: 4]),
      .ctl_underrun   (ctl_underrun[4*port +: 4]),
      .lane_space     (lane_space),
      .ctl_rate_sel   (ctl_rate_sel[port]),
      .ctl_flush      (ctl_flush[port]),
      .ctl_train_en   (ctl_train_en[port]),
      .ctl_train_sel  (ctl_train_sel[port]),
      .ctl_start_req  (ctl_start_req[port]),
      .state          (port_state[port]),
      .clear          (clear),
      .accepting      (accepting),
      .run            (run),
      .fill           (fill),
      .lane_ready     (lane_ready[port]),
      .lane_overflow  (lane_overflow[port]),
      .lane_underrun  (lane_underrun[port]),
      .released       (released[port]),
      .lane_fault     (lane_fault[port]),
      .lane_lost      (lane_lost[port])
    );

    assign rate_in_use[port] = ctl_rate_sel[port];

  end

  // ====================================================================
  // Lanes
  // ====================================================================

  frltx_lane u_lane0 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[0]),
    .phy_b_clk      (phy_b_clock[0]),
    .phy_rst_n      (phy_rst_n[0]),
    .fifo_wr_en     (fifo_wr_en[0]),
    .fifo_wr_data   (fifo_wr_data[0]),
    .fifo_space     (fifo_space[0]),
    .ctl_lane_id    (3'd0),
    .ctl_rate_sel   (ctl_rate_sel[0]),
    .ctl_flush      (ctl_flush[0]),
    .ctl_train_en   (ctl_train_en[0]),
    .ctl_train_sel  (ctl_train_sel[0]),
    .ctl_start_req  (ctl_start_req[0]),
    .ctl_lane_ready (ctl_lane_ready[0]),
    .ctl_overflow   (ctl_overflow[0]),
    .ctl_underrun   (ctl_underrun[0]),
    .rel_start_out  (rel_start_out[0]),
    .rel_start_in   (rel_start_out[0]),
    .phy_data       (phy_data[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (lane_scan_out[0])
  );

  frltx_lane u_lane1 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[0]),
    .phy_b_clk      (phy_b_clock[0]),
    .phy_rst_n      (phy_rst_n[0]),
    .fifo_wr_en     (fifo_wr_en[1]),
    .fifo_wr_data   (fifo_wr_data[1]),
    .fifo_space     (fifo_space[1]),
    .ctl_lane_id    (3'd1),
    .ctl_rate_sel   (ctl_rate_sel[0]),
    .ctl_flush      (ctl_flush[0]),
    .ctl_train_en   (ctl_train_en[0]),
    .ctl_train_sel  (ctl_train_sel[0]),
    .ctl_start_req  (ctl_start_req[0]),
    .ctl_lane_ready (ctl_lane_ready[1]),
    .ctl_overflow   (ctl_overflow[1]),
    .ctl_underrun   (ctl_underrun[1]),
    .rel_start_out  (rel_start_out[1]),
    .rel_start_in   (rel_start_out[0]),
    .phy_data       (phy_data[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (lane_scan_out[1])
  );

  frltx_lane u_lane2 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[0]),
    .phy_b_clk      (phy_b_clock[0]),
    .phy_rst_n      (phy_rst_n[0]),
    .fifo_wr_en     (fifo_wr_en[2]),
    .fifo_wr_data   (fifo_wr_data[2]),
    .fifo_space     (fifo_space[2]),
    .ctl_lane_id    (3'd2),
    .ctl_rate_sel   (ctl_rate_sel[0]),
    .ctl_flush      (ctl_flush[0]),
    .ctl_train_en   (ctl_train_en[0]),
    .ctl_train_sel  (ctl_train_sel[0]),
    .ctl_start_req  (ctl_start_req[0]),
    .ctl_lane_ready (ctl_lane_ready[2]),
    .ctl_overflow   (ctl_overflow[2]),
    .ctl_underrun   (ctl_underrun[2]),
    .rel_start_out  (rel_start_out[2]),
    .rel_start_in   (rel_start_out[0]),
    .phy_data       (phy_data[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (lane_scan_out[2])
  );

  frltx_lane u_lane3 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[0]),
    .phy_b_clk      (phy_b_clock[0]),
    .phy_rst_n      (phy_rst_n[0]),
    .fifo_wr_en     (fifo_wr_en[3]),
    .fifo_wr_data   (fifo_wr_data[3]),
    .fifo_space     (fifo_space[3]),
    .ctl_lane_id    (3'd3),
    .ctl_rate_sel   (ctl_rate_sel[0]),
    .ctl_flush      (ctl_flush[0]),
    .ctl_train_en   (ctl_train_en[0]),
    .ctl_train_sel  (ctl_train_sel[0]),
    .ctl_start_req  (ctl_start_req[0]),
    .ctl_lane_ready (ctl_lane_ready[3]),
    .ctl_overflow   (ctl_overflow[3]),
    .ctl_underrun   (ctl_underrun[3]),
    .rel_start_out  (rel_start_out[3]),
    .rel_start_in   (rel_start_out[0]),
    .phy_data       (phy_data[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (lane_scan_out[3])
  );

  frltx_lane u_lane4 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[1]),
    .phy_b_clk      (phy_b_clock[1]),
    .phy_rst_n      (phy_rst_n[1]),
    .fifo_wr_en     (fifo_wr_en[4]),
    .fifo_wr_data   (fifo_wr_data[4]),
    .fifo_space     (fifo_space[4]),
    .ctl_lane_id    (3'd4),
    .ctl_rate_sel   (ctl_rate_sel[1]),
    .ctl_flush      (ctl_flush[1]),
    .ctl_train_en   (ctl_train_en[1]),
    .ctl_train_sel  (ctl_train_sel[1]),
    .ctl_start_req  (ctl_start_req[1]),
    .ctl_lane_ready (ctl_lane_ready[4]),
    .ctl_overflow   (ctl_overflow[4]),
    .ctl_underrun   (ctl_underrun[4]),
    .rel_start_out  (rel_start_out[4]),
    .rel_start_in   (rel_start_out[4]),
    .phy_data       (phy_data[4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (lane_scan_out[4])
  );

  frltx_lane u_lane5 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[1]),
    .phy_b_clk      (phy_b_clock[1]),
    .phy_rst_n      (phy_rst_n[1]),
    .fifo_wr_en     (fifo_wr_en[5]),
    .fifo_wr_data   (fifo_wr_data[5]),
    .fifo_space     (fifo_space[5]),
    .ctl_lane_id    (3'd5),
    .ctl_rate_sel   (ctl_rate_sel[1]),
    .ctl_flush      (ctl_flush[1]),
    .ctl_train_en   (ctl_train_en[1]),
    .ctl_train_sel  (ctl_train_sel[1]),
    .ctl_start_req  (ctl_start_req[1]),
    .ctl_lane_ready (ctl_lane_ready[5]),
    .ctl_overflow   (ctl_overflow[5]),
    .ctl_underrun   (ctl_underrun[5]),
    .rel_start_out  (rel_start_out[5]),
    .rel_start_in   (rel_start_out[4]),
    .phy_data       (phy_data[5]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (lane_scan_out[5])
  );

  frltx_lane u_lane6 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[1]),
    .phy_b_clk      (phy_b_clock[1]),
    .phy_rst_n      (phy_rst_n[1]),
    .fifo_wr_en     (fifo_wr_en[6]),
    .fifo_wr_data   (fifo_wr_data[6]),
    .fifo_space     (fifo_space[6]),
    .ctl_lane_id    (3'd6),
    .ctl_rate_sel   (ctl_rate_sel[1]),
    .ctl_flush      (ctl_flush[1]),
    .ctl_train_en   (ctl_train_en[1]),
    .ctl_train_sel  (ctl_train_sel[1]),
    .ctl_start_req  (ctl_start_req[1]),
    .ctl_lane_ready (ctl_lane_ready[6]),
    .ctl_overflow   (ctl_overflow[6]),
    .ctl_underrun   (ctl_underrun[6]),
    .rel_start_out  (rel_start_out[6]),
    .rel_start_in   (rel_start_out[4]),
    .phy_data       (phy_data[6]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (lane_scan_out[6])
  );

  frltx_lane u_lane7 (
    .core_clk       (core_clock),
    .core_rst_n     (lane_rst_n),
    .phy_a_clk      (phy_a_clock[1]),
    .phy_b_clk      (phy_b_clock[1]),
    .phy_rst_n      (phy_rst_n[1]),
    .fifo_wr_en     (fifo_wr_en[7]),
    .fifo_wr_data   (fifo_wr_data[7]),
    .fifo_space     (fifo_space[7]),
    .ctl_lane_id    (3'd7),
    .ctl_rate_sel   (ctl_rate_sel[1]),
    .ctl_flush      (ctl_flush[1]),
    .ctl_train_en   (ctl_train_en[1]),
    .ctl_train_sel  (ctl_train_sel[1]),
    .ctl_start_req  (ctl_start_req[1]),
    .ctl_lane_ready (ctl_lane_ready[7]),
    .ctl_overflow   (ctl_overflow[7]),
    .ctl_underrun   (ctl_underrun[7]),
    .rel_start_out  (rel_start_out[7]),
    .rel_start_in   (rel_start_out[4]),
    .phy_data       (phy_data[7]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (lane_scan_out[7])
  );

  // ====================================================================
  // Outputs
  // ====================================================================

  assign phy_data0 = phy_data[0];
  assign phy_data1 = phy_data[1];
  assign phy_data2 = phy_data[2];
  assign phy_data3 = phy_data[3];
  assign phy_data4 = phy_data[4];
  assign phy_data5 = phy_data[5];
  assign phy_data6 = phy_data[6];
  assign phy_data7 = phy_data[7];

  // The top's own chains are stitched and driven by scan insertion
  assign scan_out = {4'd0, lane_scan_out};

endmodule
