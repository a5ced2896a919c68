// ======================================================================
// frltx_tb.sv              Self-checking top-level testbench
// ======================================================================

`timescale 1ns / 1ps

module frltx_tb;

  import frltx_tb_pkg::*;

  localparam realtime PHY_A_PERIOD = 3.000;
  localparam realtime PHY_B_PERIOD = 4.500;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic core_clk   = 0;
  logic phy_a_clk0 = 0;
  logic phy_a_clk1 = 0;
  logic phy_b_clk0 = 0;
  logic phy_b_clk1 = 0;

  frltx_tb_bus bus (
    .core_clk   (core_clk),
    .phy_a_clk0 (phy_a_clk0),
    .phy_a_clk1 (phy_a_clk1),
    .phy_b_clk0 (phy_b_clk0),
    .phy_b_clk1 (phy_b_clk1)
  );

  initial begin
    real     period = 0.943;
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period));
    bus.core_period = period;
    high = $floor(period * 500.0) / 1000.0;
    low  = period - high;
    #(0.211);
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(low + bus.core_stretch);
    end
  end

  // The PHY clocks have fixed, unrelated phases. The a and b clocks of
  // one port never have an edge at the same time.
  initial begin
    #(0.37);
    forever begin
      phy_a_clk0 = 1;
      #(PHY_A_PERIOD / 2);
      phy_a_clk0 = 0;
      #(PHY_A_PERIOD / 2);
    end
  end

  initial begin
    #(1.21);
    forever begin
      phy_a_clk1 = 1;
      #(PHY_A_PERIOD / 2);
      phy_a_clk1 = 0;
      #(PHY_A_PERIOD / 2);
    end
  end

  initial begin
    #(1.13);
    forever begin
      phy_b_clk0 = 1;
      #(PHY_B_PERIOD / 2);
      phy_b_clk0 = 0;
      #(PHY_B_PERIOD / 2);
    end
  end

  initial begin
    #(2.87);
    forever begin
      phy_b_clk1 = 1;
      #(PHY_B_PERIOD / 2);
      phy_b_clk1 = 0;
      #(PHY_B_PERIOD / 2);
    end
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        tun0_valid;
  logic [63:0] tun0_data;
  logic        tun0_ready;
  logic        tun1_valid;
  logic [63:0] tun1_data;
  logic        tun1_ready;
  logic [35:0] phy_data [8];
  logic [19:0] scan_out;

  frltx dut (
    .core_clk   (core_clk),
    .core_rst_n (bus.core_rst_n),
    .phy_a_clk0 (phy_a_clk0),
    .phy_a_clk1 (phy_a_clk1),
    .phy_b_clk0 (phy_b_clk0),
    .phy_b_clk1 (phy_b_clk1),
    .phy_rst0_n (bus.phy_rst0_n),
    .phy_rst1_n (bus.phy_rst1_n),
    .tun0_valid (tun0_valid),
    .tun0_data  (tun0_data),
    .tun0_ready (tun0_ready),
    .tun1_valid (tun1_valid),
    .tun1_data  (tun1_data),
    .tun1_ready (tun1_ready),
    .reg_req    (bus.reg_req),
    .reg_we     (bus.reg_we),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_ack    (bus.reg_ack),
    .reg_rdata  (bus.reg_rdata),
    .reg_irq    (bus.reg_irq),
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
  // Bench processes
  // ----------------------------------------------------------------------

  frltx_tb_register_master u_register_checks (
    .core_clk   (core_clk),
    .core_rst_n (bus.core_rst_n),
    .checking   (bus.checking),
    .reg_req    (bus.reg_req),
    .reg_addr   (bus.reg_addr),
    .reg_ack    (bus.reg_ack),
    .reg_rdata  (bus.reg_rdata),
    .reg_irq    (bus.reg_irq)
  );

  frltx_tb_tunnel_source #(.PORT(0)) u_source0 (
    .core_clk   (core_clk),
    .core_rst_n (bus.core_rst_n),
    .checking   (bus.checking),
    .tun_ready  (tun0_ready),
    .tun_valid  (tun0_valid),
    .tun_data   (tun0_data)
  );

  frltx_tb_tunnel_source #(.PORT(1)) u_source1 (
    .core_clk   (core_clk),
    .core_rst_n (bus.core_rst_n),
    .checking   (bus.checking),
    .tun_ready  (tun1_ready),
    .tun_valid  (tun1_valid),
    .tun_data   (tun1_data)
  );

  frltx_tb_port_monitor #(.PORT(0)) u_monitor0 (
    .phy_a_clk  (phy_a_clk0),
    .phy_b_clk  (phy_b_clk0),
    .phy_rst_n  (bus.phy_rst0_n),
    .checking   (bus.lane_checking),
    .phy_data   ({phy_data[3], phy_data[2], phy_data[1], phy_data[0]})
  );

  frltx_tb_port_monitor #(.PORT(1)) u_monitor1 (
    .phy_a_clk  (phy_a_clk1),
    .phy_b_clk  (phy_b_clk1),
    .phy_rst_n  (bus.phy_rst1_n),
    .checking   (bus.lane_checking),
    .phy_data   ({phy_data[7], phy_data[6], phy_data[5], phy_data[4]})
  );

  // ----------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------

  initial begin
    frltx_tb_test test;
    string        test_name = "workload";
    int           seed = 1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    random_seed(seed);
    for (int port = 0; port < 2; port++) begin
      scoreboards[port] = new(port);
      traffic[port]     = new(port);
      lane_status[port] = new(port);
    end
    register_port = new(bus);
    test = new(bus, seed);
    test.run(test_name);
    $finish;
  end

endmodule
