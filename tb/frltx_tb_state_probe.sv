// ======================================================================
// frltx_tb_state_probe.sv  Port state record on every core edge
// ======================================================================

`timescale 1ns / 1ps

// Bound into the top. It hands the state code that PSTAT.state reads,
// and each lane's fifo_space, to the test on every core_clk edge,
// because a register read takes at least five edges and misses a state
// that lasts one or two. It reaches inside the design, so it stays out
// of the sign-off bench.
module frltx_tb_state_probe (
  input logic            core_clk,
  input logic [2:0]      state0,
  input logic [2:0]      state1,
  input logic [7:0][4:0] fifo_space
);

  import frltx_tb_pkg::*;

  localparam realtime SETTLE = 0.01;

  int edges = 0;

  initial
    frltx_tb_test::state_agents++;

  // Edges are counted from the first, as the bench counts them
  always @(posedge core_clk) begin
    edges++;
    #(SETTLE);
    for (int lane = 0; lane < 8; lane++)
      frltx_tb_test::space_sample(lane, fifo_space[lane]);
    frltx_tb_test::state_sample(0, edges, state0);
    frltx_tb_test::state_sample(1, edges, state1);
  end

endmodule

bind frltx frltx_tb_state_probe u_state_probe (
  .core_clk   (core_clk),
  .state0     (port_state[0]),
  .state1     (port_state[1]),
  .fifo_space (fifo_space)
);
