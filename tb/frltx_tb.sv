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
  // Power-up state of test=reset_core_first
  // ----------------------------------------------------------------------

  // Every lane starts with its underrun flag set and its read side not
  // held, and with its clock switch between legs: both legs off, leg a
  // not yet requested and the select still seen as phy_b. Its lane clock
  // then first runs once the switch hands over to phy_a, and the read
  // side takes the hold of the core reset and clears the flag about when
  // the partition's core reset ends or later (seed 1: the lane clocks of
  // ports 0 and 1 first rise at 6.4 and 4.2 ns, and the flags clear at
  // 21.4 and 16.2 ns). The lane reset's synchronizer and the hold's
  // synchronizer start released, as phy_rstN_n is high from power-up
  // (frltx_tb_bus.sv). The values are written into the design's registers
  // before the first clock edge, as a power-up state, and the design
  // changes them from there. The count of flags still set when the core
  // reset ends tells the test whether the run tests anything, and the
  // reset runs' bad input clears the flags (+power_up_flag=0) to see the
  // test fail on that count.
`define FRLTX_TB_POWER_UP_LANE(LANE) \
    dut.LANE.u_clock_switch.enable_a_q                   = 1'b0; \
    dut.LANE.u_clock_switch.enable_b_q                   = 1'b0; \
    dut.LANE.u_clock_switch.request_a_q                  = 1'b0; \
    dut.LANE.u_clock_switch.u_sync_select_a.first_stage  = 1'b1; \
    dut.LANE.u_clock_switch.u_sync_select_a.second_stage = 1'b1; \
    dut.LANE.u_clock_switch.u_sync_enable_b.first_stage  = 1'b0; \
    dut.LANE.u_clock_switch.u_sync_enable_b.second_stage = 1'b0; \
    dut.LANE.u_reset_sync_lane.first_stage               = 1'b1; \
    dut.LANE.u_reset_sync_lane.second_stage              = 1'b1; \
    dut.LANE.u_fifo.u_sync_write_hold.first_stage        = 1'b0; \
    dut.LANE.u_fifo.u_sync_write_hold.second_stage       = 1'b0; \
    dut.LANE.u_fifo.read_held_q                          = 1'b0; \
    dut.LANE.u_control.underrun_q                        = power_up_flag;
`define FRLTX_TB_FLAG(LANE) int'(dut.LANE.u_control.underrun_q === 1'b1)

  initial begin
    string test_name = "";
    int    power_up_flag_value = 1;
    logic  power_up_flag;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("power_up_flag=%d", power_up_flag_value));
    power_up_flag = power_up_flag_value != 0;
    if (test_name == "reset_core_first") begin
      #(0.05);
      `FRLTX_TB_POWER_UP_LANE(u_lane0)
      `FRLTX_TB_POWER_UP_LANE(u_lane1)
      `FRLTX_TB_POWER_UP_LANE(u_lane2)
      `FRLTX_TB_POWER_UP_LANE(u_lane3)
      `FRLTX_TB_POWER_UP_LANE(u_lane4)
      `FRLTX_TB_POWER_UP_LANE(u_lane5)
      `FRLTX_TB_POWER_UP_LANE(u_lane6)
      `FRLTX_TB_POWER_UP_LANE(u_lane7)
      @(posedge bus.core_rst_n);
      frltx_tb_test::power_up_flags_at_release =
        `FRLTX_TB_FLAG(u_lane0) + `FRLTX_TB_FLAG(u_lane1) + `FRLTX_TB_FLAG(u_lane2) +
        `FRLTX_TB_FLAG(u_lane3) + `FRLTX_TB_FLAG(u_lane4) + `FRLTX_TB_FLAG(u_lane5) +
        `FRLTX_TB_FLAG(u_lane6) + `FRLTX_TB_FLAG(u_lane7);
    end
  end

`undef FRLTX_TB_POWER_UP_LANE
`undef FRLTX_TB_FLAG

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
