// ======================================================================
// frltx_tb_power_up.sv     Power-up state of test=reset_core_first
// ======================================================================

`timescale 1ns / 1ps

// Bound into the bench's top. It writes a power-up state into every lane
// for test=reset_core_first and counts the lane flags that are still set
// when the core reset ends, and with +power_up_ready=1 it writes a
// power-up state into the core reset and both ports' ready registers. It
// reaches inside the design, so it stays out of the sign-off bench, like
// the reset probe.
module frltx_tb_power_up;

  import frltx_tb_pkg::*;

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
    frltx_tb.dut.LANE.u_clock_switch.enable_a_q                   = 1'b0; \
    frltx_tb.dut.LANE.u_clock_switch.enable_b_q                   = 1'b0; \
    frltx_tb.dut.LANE.u_clock_switch.request_a_q                  = 1'b0; \
    frltx_tb.dut.LANE.u_clock_switch.u_sync_select_a.first_stage  = 1'b1; \
    frltx_tb.dut.LANE.u_clock_switch.u_sync_select_a.second_stage = 1'b1; \
    frltx_tb.dut.LANE.u_clock_switch.u_sync_enable_b.first_stage  = 1'b0; \
    frltx_tb.dut.LANE.u_clock_switch.u_sync_enable_b.second_stage = 1'b0; \
    frltx_tb.dut.LANE.u_reset_sync_lane.first_stage               = 1'b1; \
    frltx_tb.dut.LANE.u_reset_sync_lane.second_stage              = 1'b1; \
    frltx_tb.dut.LANE.u_fifo.u_sync_write_hold.first_stage        = 1'b0; \
    frltx_tb.dut.LANE.u_fifo.u_sync_write_hold.second_stage       = 1'b0; \
    frltx_tb.dut.LANE.u_fifo.read_held_q                          = 1'b0; \
    frltx_tb.dut.LANE.u_control.underrun_q                        = power_up_flag;
`define FRLTX_TB_FLAG(LANE) int'(frltx_tb.dut.LANE.u_control.underrun_q === 1'b1)

  // With +power_up_ready=1 the core reset's synchronizer and the stage
  // after it start in reset, as core_rst_n is low from power-up, and each
  // port's ready register starts high. The logic reset then acts from the
  // first core_clk edge, and tunN_ready must be low from edge K+2 until
  // the block is live (interface, section 6.1), whatever its power-up
  // value; the tunnel sources see it from edge K+3. The run checks
  // that both ready outputs are high before the first edge, so that it
  // fails if the state did not take. The reset runs' bad input builds the
  // bench on RTL whose ready register has no reset
  // (tb/run_reset_bad_input.sh) and must see this run fail.
  task automatic power_up_ready();
    frltx_tb.dut.u_core_reset.u_sync_core_reset.first_stage  = 1'b0;
    frltx_tb.dut.u_core_reset.u_sync_core_reset.second_stage = 1'b0;
    frltx_tb.dut.u_core_reset.logic_rst_n                    = 1'b0;
    frltx_tb.dut.g_port[0].u_ingress.tun_ready               = 1'b1;
    frltx_tb.dut.g_port[1].u_ingress.tun_ready               = 1'b1;
    #(0.05);
    if (frltx_tb.tun0_ready !== 1'b1 || frltx_tb.tun1_ready !== 1'b1)
      frltx_tb_pkg::fail("the ready outputs are not high before the first core_clk edge, so the power-up state did not take");
    else
      $display("power-up: tun0_ready and tun1_ready high before the first core_clk edge, the core reset in force");
  endtask

  initial begin
    string test_name = "";
    int    power_up_flag_value = 1;
    int    power_up_ready_value = 0;
    logic  power_up_flag;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("power_up_flag=%d", power_up_flag_value));
    void'($value$plusargs("power_up_ready=%d", power_up_ready_value));
    power_up_flag = power_up_flag_value != 0;
    if (power_up_ready_value != 0) begin
      #(0.05);
      power_up_ready();
    end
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
      @(posedge frltx_tb.bus.core_rst_n);
      frltx_tb_test::power_up_flags_at_release =
        `FRLTX_TB_FLAG(u_lane0) + `FRLTX_TB_FLAG(u_lane1) + `FRLTX_TB_FLAG(u_lane2) +
        `FRLTX_TB_FLAG(u_lane3) + `FRLTX_TB_FLAG(u_lane4) + `FRLTX_TB_FLAG(u_lane5) +
        `FRLTX_TB_FLAG(u_lane6) + `FRLTX_TB_FLAG(u_lane7);
    end
  end

`undef FRLTX_TB_POWER_UP_LANE
`undef FRLTX_TB_FLAG

endmodule

bind frltx_tb frltx_tb_power_up u_power_up ();
