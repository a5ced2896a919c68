// ======================================================================
// frltx_tb_bus.sv          Clocks, resets and register port of the bench
// ======================================================================

`timescale 1ns / 1ps

interface frltx_tb_bus (
  input logic core_clk,
  input logic phy_a_clk0,
  input logic phy_a_clk1,
  input logic phy_b_clk0,
  input logic phy_b_clk1
);

  // Driven by the test
  logic        core_rst_n = 0;
  // The lane resets are low from power-up, except in test=reset_core_first
  logic        phy_rst0_n = $test$plusargs("test=reset_core_first") ? 1'b1 : 1'b0;
  logic        phy_rst1_n = $test$plusargs("test=reset_core_first") ? 1'b1 : 1'b0;
  logic        checking   = 0;
  logic        lane_checking = 0;
  real         core_period  = 0.943;
  realtime     core_stretch = 0.0;

  // Register port
  logic        reg_req   = 0;
  logic        reg_we    = 0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // Core edges, numbered like every bench process numbers them
  int          core_edges = 0;

  always @(posedge core_clk)
    core_edges++;

endinterface
