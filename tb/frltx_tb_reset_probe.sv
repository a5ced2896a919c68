// ======================================================================
// frltx_tb_reset_probe.sv  Partition port record and reset checks
// ======================================================================

`timescale 1ns / 1ps

// Bound into every lane. It records, for the first lane of each port,
// the edges at which the partition takes each step of a port start, and
// checks the partition's outputs against the interface document,
// sections 6.1 and 6.2, while a reset is applied. It also checks that the
// release strobe lasts one lane clock, which the top's pins do not show.
// It reaches inside the design, so it stays out of the sign-off bench.
module frltx_tb_reset_probe (
  input logic [2:0]  lane_id,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        phy_rst_n,
  input logic        lane_clk,
  input logic        fifo_wr_en,
  input logic [4:0]  fifo_space,
  input logic        ctl_rate_sel,
  input logic        ctl_flush,
  input logic        ctl_train_en,
  input logic        ctl_start_req,
  input logic        ctl_lane_ready,
  input logic        ctl_overflow,
  input logic        ctl_underrun,
  input logic        rel_start_out,
  input logic [35:0] phy_data,
  input logic        enable_a,
  input logic        enable_b
);

  import frltx_tb_pkg::*;

  localparam realtime SETTLE = 0.01;

  int      port;
  bit      first_lane;
  bit      sampled_rate_sel = 0;
  bit      sampled_flush = 0;
  bit      sampled_start = 0;
  bit      write_armed = 0;
  bit      core_low_before = 0;
  int      core_zero_count = -1;
  realtime core_zero_from = 0.0;
  bit      lane_zero_armed = 0;
  bit      core_flush_armed = 0;
  realtime lane_zero_from = 0.0;

  // Before its first lane clock edge a lane's output register shows its
  // start value, which tells a run from a random start
  initial begin
    #(0.001);
    port       = int'(lane_id) / 4;
    first_lane = lane_id % 4 == 0;
    frltx_tb_test::probe_agents++;
    #(frltx_tb_test::PROBE_START_TIME);
    if (phy_data != '0)
      frltx_tb_test::probe_random_start = 1;
  end

  function automatic void record(int kind);
    if (first_lane && frltx_tb_test::probe_time[port][kind] < 0.0)
      frltx_tb_test::probe_time[port][kind] = $realtime;
  endfunction

  // ----------------------------------------------------------------------
  // Port start, as the partition samples it
  // ----------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (ctl_rate_sel !== sampled_rate_sel)
      record(frltx_tb_test::PROBE_RATE_SEL);
    if (!ctl_flush && sampled_flush) begin
      record(frltx_tb_test::PROBE_FLUSH_FALL);
      write_armed = 1;
    end
    if (fifo_wr_en && write_armed && core_rst_n) begin
      record(frltx_tb_test::PROBE_FIRST_WRITE);
      write_armed = 0;
    end
    if (ctl_start_req && !sampled_start)
      record(frltx_tb_test::PROBE_START_REQUEST);
    if (!core_rst_n && !core_low_before)
      record(frltx_tb_test::PROBE_CORE_RESET);
    sampled_rate_sel = ctl_rate_sel;
    sampled_flush    = ctl_flush;
    sampled_start    = ctl_start_req;
    core_low_before  = !core_rst_n;
  end

  always @(posedge ctl_lane_ready)
    record(frltx_tb_test::PROBE_READY_RISE);

  always @(posedge rel_start_out)
    record(frltx_tb_test::PROBE_RELEASE_STROBE);

  always @(posedge enable_a)
    record(frltx_tb_test::PROBE_ENABLE_A);

  always @(posedge enable_b)
    record(frltx_tb_test::PROBE_ENABLE_B);

  always @(phy_data)
    if (phy_data != '0)
      record(frltx_tb_test::PROBE_BLOCK_START);

  // ----------------------------------------------------------------------
  // Outputs in reset
  // ----------------------------------------------------------------------

  // Status outputs are 0 from the first edge that samples the
  // partition's core_rst_n low, and ready from the first edge after
  // phy_rst_n falls, for as long as the reset is seen. In a lane reset
  // space is 0, or the depth once the FIFO's sides are both held. The
  // depth is the most space seen while the probe checks, since before the
  // first reset has cleared the FIFO its pointers may hold any power-up
  // value and show more space than it has.
  int space_most = 0;

  always @(posedge core_clk) begin
    bit core_low;
    bit lane_low;
    core_low = !core_rst_n;
    lane_low = !phy_rst_n;
    #(SETTLE);
    if (frltx_tb_test::probe_checking && int'(fifo_space) > space_most)
      space_most = int'(fifo_space);
    if (frltx_tb_test::probe_checking) begin
      if (core_low && (fifo_space != 5'd0 || ctl_lane_ready || ctl_overflow || ctl_underrun))
        fail($sformatf("lane %0d: space %0d, ready %0b, overflow %0b, underrun %0b after an edge that samples its core_rst_n low",
                       lane_id, fifo_space, ctl_lane_ready, ctl_overflow, ctl_underrun));
      if (lane_low && ((fifo_space != 5'd0 && int'(fifo_space) != space_most) || ctl_lane_ready))
        fail($sformatf("lane %0d: space %0d, ready %0b after a core_clk edge with phy_rst_n low",
                       lane_id, fifo_space, ctl_lane_ready));
    end
  end

  // After a core reset the port is Off and its lanes stay flushed, so
  // ready stays 0 until the partition samples ctl_flush low
  always @(posedge core_clk) begin
    bit flush_seen_low;
    flush_seen_low = core_rst_n && !ctl_flush;
    if (!core_rst_n)
      core_flush_armed = 1;
    #(SETTLE);
    if (flush_seen_low)
      core_flush_armed = 0;
    if (frltx_tb_test::probe_checking && core_flush_armed && core_rst_n && ctl_lane_ready)
      fail($sformatf("lane %0d: ready %0b after its core reset and before ctl_flush falls",
                     lane_id, ctl_lane_ready));
  end

  // A lane sends 36'h0 from the seventh lane clock edge after the edge
  // that first samples its core_rst_n low, and from the first lane clock
  // edge after phy_rst_n falls, until its port starts again.
  always @(posedge core_clk) begin
    if (!core_rst_n && core_zero_count < 0) begin
      core_zero_count = 0;
      core_zero_from  = $realtime;
    end
    if (core_rst_n && (ctl_start_req || ctl_train_en))
      core_zero_count = -1;
    if (phy_rst_n && (ctl_start_req || ctl_train_en))
      lane_zero_armed = 0;
  end

  always @(negedge phy_rst_n) begin
    lane_zero_armed = 1;
    lane_zero_from  = $realtime;
  end

  always @(posedge lane_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    #(SETTLE);
    if (core_zero_count >= 0 && core_zero_count < frltx_tb_test::PROBE_CORE_ZERO_EDGE &&
        edge_time > core_zero_from)
      core_zero_count++;
    if (frltx_tb_test::probe_checking && phy_data != '0) begin
      if (core_zero_count >= frltx_tb_test::PROBE_CORE_ZERO_EDGE)
        fail($sformatf("lane %0d sends %09h at lane clock edge %0d or later after its core reset",
                       lane_id, phy_data, frltx_tb_test::PROBE_CORE_ZERO_EDGE));
      if (lane_zero_armed && edge_time > lane_zero_from)
        fail($sformatf("lane %0d sends %09h after a lane clock edge that follows the fall of phy_rst_n",
                       lane_id, phy_data));
    end
  end

  // ----------------------------------------------------------------------
  // Release strobe
  // ----------------------------------------------------------------------

  // The strobe is high for one lane clock per rise of the synchronized
  // request (specification, section 6.3). The top reads only lane 0's and
  // lane 4's, and a released lane ignores it, so a longer strobe is seen
  // here alone.
  bit strobe_before = 0;

  always @(posedge lane_clk) begin
    #(SETTLE);
    if (frltx_tb_test::probe_checking && rel_start_out && strobe_before)
      fail($sformatf("lane %0d: rel_start_out is high for a second lane clock", lane_id));
    strobe_before = rel_start_out;
  end

endmodule

bind frltx_lane frltx_tb_reset_probe u_reset_probe (
  .lane_id        (ctl_lane_id),
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .phy_rst_n      (phy_rst_n),
  .lane_clk       (lane_clk),
  .fifo_wr_en     (fifo_wr_en),
  .fifo_space     (fifo_space),
  .ctl_rate_sel   (ctl_rate_sel),
  .ctl_flush      (ctl_flush),
  .ctl_train_en   (ctl_train_en),
  .ctl_start_req  (ctl_start_req),
  .ctl_lane_ready (ctl_lane_ready),
  .ctl_overflow   (ctl_overflow),
  .ctl_underrun   (ctl_underrun),
  .rel_start_out  (rel_start_out),
  .phy_data       (phy_data),
  .enable_a       (enable_a),
  .enable_b       (enable_b)
);
