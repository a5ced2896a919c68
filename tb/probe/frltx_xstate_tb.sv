// ======================================================================
// frltx_xstate_tb.sv       Four-state check of the outputs after reset
// ======================================================================

`timescale 1ns / 1ps

module frltx_xstate_tb;

  localparam realtime CORE_PERIOD  = 0.943;
  localparam realtime PHY_A_PERIOD = 3.000;
  localparam realtime PHY_B_PERIOD = 4.500;
  localparam realtime RESET_TIME   = 40.0;
  localparam realtime CHECK_FROM   = 60.0;
  localparam realtime RUN_TIME     = 3000.0;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  reg core_clk   = 1'b0;
  reg phy_a_clk0 = 1'b0;
  reg phy_a_clk1 = 1'b0;
  reg phy_b_clk0 = 1'b0;
  reg phy_b_clk1 = 1'b0;
  reg core_rst_n = 1'b0;
  reg phy_rst0_n = 1'b0;
  reg phy_rst1_n = 1'b0;

  initial
    forever begin
      #(0.472);
      core_clk = 1'b1;
      #(CORE_PERIOD - 0.472);
      core_clk = 1'b0;
    end

  initial begin
    #(0.37);
    forever #(PHY_A_PERIOD / 2) phy_a_clk0 = !phy_a_clk0;
  end

  initial begin
    #(1.21);
    forever #(PHY_A_PERIOD / 2) phy_a_clk1 = !phy_a_clk1;
  end

  initial begin
    #(1.13);
    forever #(PHY_B_PERIOD / 2) phy_b_clk0 = !phy_b_clk0;
  end

  initial begin
    #(2.87);
    forever #(PHY_B_PERIOD / 2) phy_b_clk1 = !phy_b_clk1;
  end

  // A run with +no_reset leaves every reset inactive from the start, which
  // the check must report.
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      phy_rst0_n = 1'b1;
      phy_rst1_n = 1'b1;
    end
    #(RESET_TIME);
    core_rst_n = 1'b1;
    phy_rst0_n = 1'b1;
    phy_rst1_n = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  reg          reg_req   = 1'b0;
  reg          reg_we    = 1'b0;
  reg  [9:0]   reg_addr  = 10'h0;
  reg  [31:0]  reg_wdata = 32'h0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_irq;
  wire         tun0_ready;
  wire         tun1_ready;
  wire [35:0]  phy_data [0:7];
  wire [19:0]  scan_out;

  frltx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .phy_a_clk0 (phy_a_clk0),
    .phy_a_clk1 (phy_a_clk1),
    .phy_b_clk0 (phy_b_clk0),
    .phy_b_clk1 (phy_b_clk1),
    .phy_rst0_n (phy_rst0_n),
    .phy_rst1_n (phy_rst1_n),
    .tun0_valid (1'b0),
    .tun0_data  (64'h0),
    .tun0_ready (tun0_ready),
    .tun1_valid (1'b0),
    .tun1_data  (64'h0),
    .tun1_ready (tun1_ready),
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

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  integer failures = 0;
  integer checked  = 0;

  task report_unknown(input [8*24-1:0] name, input integer width, input [63:0] value);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("XSTATE FAIL at %0.3f ns: %0s is %0h", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk)
    if ($realtime > CHECK_FROM) begin
      checked = checked + 1;
      if (^tun0_ready === 1'bx)
        report_unknown("tun0_ready", 1, tun0_ready);
      if (^tun1_ready === 1'bx)
        report_unknown("tun1_ready", 1, tun1_ready);
      if (^reg_ack === 1'bx)
        report_unknown("reg_ack", 1, reg_ack);
      if (^reg_irq === 1'bx)
        report_unknown("reg_irq", 1, reg_irq);
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        report_unknown("reg_rdata", 32, reg_rdata);
    end

  integer lane;

  always @(posedge phy_a_clk0 or posedge phy_b_clk0)
    if ($realtime > CHECK_FROM)
      for (lane = 0; lane < 4; lane = lane + 1)
        if (^phy_data[lane] === 1'bx)
          report_unknown("phy_data of port 0", 36, phy_data[lane]);

  always @(posedge phy_a_clk1 or posedge phy_b_clk1)
    if ($realtime > CHECK_FROM)
      for (lane = 4; lane < 8; lane = lane + 1)
        if (^phy_data[lane] === 1'bx)
          report_unknown("phy_data of port 1", 36, phy_data[lane]);

  // ----------------------------------------------------------------------
  // Register accesses after the reset
  // ----------------------------------------------------------------------

  integer waited;

  task access(input write, input [9:0] address, input [31:0] data);
    begin
      @(posedge core_clk);
      #(0.2);
      reg_req   = 1'b1;
      reg_we    = write;
      reg_addr  = address;
      reg_wdata = data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 20) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      #(0.2);
      reg_req = 1'b0;
      @(posedge core_clk);
    end
  endtask

  initial begin
    #(CHECK_FROM + 10.0);
    access(1'b1, 10'h002, 32'h000000FF);
    access(1'b1, 10'h010, 32'h00000001);
    access(1'b1, 10'h020, 32'h00000003);
    access(1'b0, 10'h001, 32'h0);
    #(RUN_TIME);
    access(1'b0, 10'h011, 32'h0);
    access(1'b0, 10'h021, 32'h0);
    if (failures == 0 && checked > 0)
      $display("XSTATE PASS: %0d core edges checked", checked);
    else
      $display("XSTATE FAIL: %0d unknown outputs in %0d core edges", failures, checked);
    $finish;
  end

endmodule
