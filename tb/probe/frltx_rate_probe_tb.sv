// ======================================================================
// frltx_rate_probe_tb.sv   Clock switch pulses and release latency probe
// ======================================================================

`timescale 1ns / 1ps

module frltx_rate_probe_tb;

  localparam realtime CORE_HIGH      = 0.471;
  localparam realtime CORE_LOW       = 0.472;
  localparam realtime PULSE_LEAST    = 1.5;
  localparam int      LATENCY_MOST   = 8;
  localparam int      SWITCHES       = 4;
  localparam realtime RUN_LIMIT      = 40000.0;

  // ----------------------------------------------------------------------
  // Clocks, exactly 3.000 and 4.500 ns unless a bad input is asked for
  // ----------------------------------------------------------------------

  real     phy_a_period = 3.000;
  real     phy_b_period = 4.500;
  logic    core_clk   = 0;
  logic    phy_a_clk0 = 0;
  logic    phy_a_clk1 = 0;
  logic    phy_b_clk0 = 0;
  logic    phy_b_clk1 = 0;
  logic    core_rst_n = 0;
  logic    phy_rst0_n = 0;
  logic    phy_rst1_n = 0;

  initial begin
    void'($value$plusargs("phy_a_period_ns=%f", phy_a_period));
    void'($value$plusargs("phy_b_period_ns=%f", phy_b_period));
  end

  initial begin
    #(0.211);
    forever begin
      core_clk = 1;
      #(CORE_HIGH);
      core_clk = 0;
      #(CORE_LOW);
    end
  end

  initial begin
    #(0.37);
    forever begin
      phy_a_clk0 = 1;
      #(phy_a_period / 2);
      phy_a_clk0 = 0;
      #(phy_a_period / 2);
    end
  end

  initial begin
    #(1.21);
    forever begin
      phy_a_clk1 = 1;
      #(phy_a_period / 2);
      phy_a_clk1 = 0;
      #(phy_a_period / 2);
    end
  end

  initial begin
    #(1.13);
    forever begin
      phy_b_clk0 = 1;
      #(phy_b_period / 2);
      phy_b_clk0 = 0;
      #(phy_b_period / 2);
    end
  end

  initial begin
    #(2.87);
    forever begin
      phy_b_clk1 = 1;
      #(phy_b_period / 2);
      phy_b_clk1 = 0;
      #(phy_b_period / 2);
    end
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        tun_valid [2];
  logic [63:0] tun_data [2];
  logic        tun_ready [2];
  logic        reg_req   = 0;
  logic        reg_we    = 0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [35:0] phy_data [8];
  logic [19:0] scan_out;

  frltx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .phy_a_clk0 (phy_a_clk0),
    .phy_a_clk1 (phy_a_clk1),
    .phy_b_clk0 (phy_b_clk0),
    .phy_b_clk1 (phy_b_clk1),
    .phy_rst0_n (phy_rst0_n),
    .phy_rst1_n (phy_rst1_n),
    .tun0_valid (tun_valid[0]),
    .tun0_data  (tun_data[0]),
    .tun0_ready (tun_ready[0]),
    .tun1_valid (tun_valid[1]),
    .tun1_data  (tun_data[1]),
    .tun1_ready (tun_ready[1]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .phy_data0  (phy_data[0]),
    .phy_data1  (phy_data[1]),
    .phy_data2  (phy_data[2]),
    .phy_data3  (phy_data[3]),
    .phy_data4  (phy_data[4]),
    .phy_data5  (phy_data[5]),
    .phy_data6  (phy_data[6]),
    .phy_data7  (phy_data[7]),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // Lane clocks and release strobes inside the partitions
  logic [7:0] lane_clk;
  logic [7:0] rel_start_in;

  assign lane_clk     = {dut.u_lane7.lane_clk, dut.u_lane6.lane_clk, dut.u_lane5.lane_clk,
                         dut.u_lane4.lane_clk, dut.u_lane3.lane_clk, dut.u_lane2.lane_clk,
                         dut.u_lane1.lane_clk, dut.u_lane0.lane_clk};
  assign rel_start_in = {dut.u_lane7.rel_start_in, dut.u_lane6.rel_start_in,
                         dut.u_lane5.rel_start_in, dut.u_lane4.rel_start_in,
                         dut.u_lane3.rel_start_in, dut.u_lane2.rel_start_in,
                         dut.u_lane1.rel_start_in, dut.u_lane0.rel_start_in};

  // ----------------------------------------------------------------------
  // Checks per lane
  // ----------------------------------------------------------------------

  int      failures;
  realtime shortest [8];
  int      latency [8][$];
  realtime start_time [8][$];

  function automatic logic [17:0] control(logic [15:0] body);
    return {~(^body[15:8]), ~(^body[7:0]), body};
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("PROBE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    realtime last_edge = -1.0;
    int      edges_since = -1;

    // Every high and low phase of the lane clock, after the resets
    always @(lane_clk[lane]) begin
      if (last_edge >= 0.0 && core_rst_n && $realtime - last_edge < shortest[lane])
        shortest[lane] = $realtime - last_edge;
      if (last_edge >= 0.0 && core_rst_n && $realtime - last_edge < PULSE_LEAST - 0.0005)
        fail($sformatf("lane %0d clock pulse of %0.3f ns", lane, $realtime - last_edge));
      last_edge = $realtime;
    end

    // Lane clocks from the edge that samples the release strobe
    always @(posedge lane_clk[lane]) begin
      if (edges_since >= 0)
        edges_since++;
      if (rel_start_in[lane] && edges_since < 0)
        edges_since = 0;
      if (edges_since > 4 * LATENCY_MOST) begin
        fail($sformatf("lane %0d sends no block start after its release", lane));
        edges_since = -1;
      end
    end

    // The block start shows after the edge that launched it
    always @(negedge lane_clk[lane])
      if (edges_since > 0 && phy_data[lane] == {control(16'hA381), control(16'h5C7E)}) begin
        latency[lane].push_back(edges_since);
        start_time[lane].push_back($realtime);
        edges_since = -1;
      end
  end

  // ----------------------------------------------------------------------
  // Register port and tunnel traffic
  // ----------------------------------------------------------------------

  task automatic access(bit write, logic [9:0] address, logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge core_clk);
    #(0.2);
    reg_req   = 1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do
      @(posedge core_clk);
    while (!reg_ack);
    read_data = reg_rdata;
    #(0.2);
    reg_req = 0;
    @(posedge core_clk);
  endtask

  task automatic write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic wait_run(int port, bit rate);
    logic [31:0] status;
    int          polls = 0;
    do begin
      access(0, 10'(16 + 16 * port + 1), '0, status);
      polls++;
    end while ((status[2:0] != 3'd4 || status[3] != rate) && polls < 2000);
    if (polls >= 2000)
      fail($sformatf("port %0d did not run at rate %0d, PSTAT %08h", port, rate, status));
  endtask

  // Video packets of 32 words with a full pixel rate
  int unsigned words_sent [2];

  for (genvar port = 0; port < 2; port++) begin : g_source
    always @(posedge core_clk) begin
      if (tun_valid[port] && tun_ready[port])
        words_sent[port]++;
      #(0.2);
      tun_valid[port] = core_rst_n;
      if (words_sent[port] == 0)
        tun_data[port] = {4'd3, 4'd0, 8'd0, 24'd0, 24'hFFFFFF};
      else if (words_sent[port] % 33 == 1)
        tun_data[port] = {4'd1, 4'd0, 8'd32, 48'd0};
      else
        tun_data[port] = {32'(port), 32'(words_sent[port])};
    end
  end

  // ----------------------------------------------------------------------
  // Rate switches under traffic
  // ----------------------------------------------------------------------

  initial begin
    #(RUN_LIMIT);
    fail("the probe did not finish");
    $display("PROBE FAIL");
    $finish;
  end

  initial begin
    bit          rate [2];
    realtime     least = 1000.0;

    rate = '{0, 1};
    tun_valid = '{0, 0};
    tun_data  = '{64'h0, 64'h0};
    for (int lane = 0; lane < 8; lane++)
      shortest[lane] = 1000.0;
    #(30.0);
    phy_rst0_n = 1;
    phy_rst1_n = 1;
    #(0.5);
    core_rst_n = 1;
    #(10.0);
    write(10'h010, {30'h0, rate[0], 1'b1});
    write(10'h020, {30'h0, rate[1], 1'b1});
    wait_run(0, rate[0]);
    wait_run(1, rate[1]);
    for (int round = 0; round < SWITCHES; round++) begin
      #(500.0);
      for (int port = 0; port < 2; port++) begin
        rate[port] = !rate[port];
        write(10'(16 + 16 * port), {30'h0, rate[port], 1'b1});
      end
      wait_run(0, rate[0]);
      wait_run(1, rate[1]);
    end
    #(500.0);

    // Every release: latency, the same on all four lanes, at the same time
    for (int lane = 0; lane < 8; lane++) begin
      if (latency[lane].size() != SWITCHES + 1)
        fail($sformatf("lane %0d started %0d times, expected %0d", lane, latency[lane].size(),
                       SWITCHES + 1));
      foreach (latency[lane][i]) begin
        if (latency[lane][i] > LATENCY_MOST)
          fail($sformatf("lane %0d start %0d: %0d lane clocks from release to block start",
                         lane, i, latency[lane][i]));
        if (i < latency[lane - lane % 4].size() &&
            (latency[lane][i] != latency[lane - lane % 4][i] ||
             start_time[lane][i] != start_time[lane - lane % 4][i]))
          fail($sformatf("lane %0d start %0d: %0d lane clocks at %0.3f ns, lane %0d %0d at %0.3f ns",
                         lane, i, latency[lane][i], start_time[lane][i], lane - lane % 4,
                         latency[lane - lane % 4][i], start_time[lane - lane % 4][i]));
      end
      if (shortest[lane] < least)
        least = shortest[lane];
      $display("lane %0d: %0d starts, release to block start %0d lane clocks, shortest clock pulse %0.3f ns",
               lane, latency[lane].size(), latency[lane].size() > 0 ? latency[lane][0] : -1,
               shortest[lane]);
    end
    if (words_sent[0] < 1000 || words_sent[1] < 1000)
      fail($sformatf("only %0d and %0d tunnel words were sent", words_sent[0], words_sent[1]));
    if (failures == 0)
      $display("PROBE PASS: %0d rate switches per port, shortest lane clock pulse %0.3f ns",
               SWITCHES, least);
    else
      $display("PROBE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
