// ======================================================================
// frltx_tb_register_master.sv  Register port protocol checks
// ======================================================================

`timescale 1ns / 1ps

module frltx_tb_register_master (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        checking,
  input logic        reg_req,
  input logic [9:0]  reg_addr,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        reg_irq
);

  import frltx_tb_pkg::*;

  localparam int ACK_LIMIT = 4;

  frltx_tb_reset_tracker tracker = new();
  realtime               edge_time = 0.0;
  logic                  sampled_irq = 0;

  always @(posedge core_clk) begin
    frltx_tb_register_port port;
    port = register_port;
    port.edge_count++;
    edge_time = $realtime;
    tracker.update(core_rst_n);

    if (checking) begin
      if (reg_irq !== sampled_irq) begin
        if (reg_irq) begin
          port.irq_rise_edge = port.edge_count;
          port.irq_rise_time = $realtime;
        end else
          port.irq_fall_edge = port.edge_count;
      end

      if (reg_ack) begin
        if (tracker.window)
          fail("reg_ack high while the core is in reset");
        if (!port.waiting)
          fail($sformatf("reg_ack high with no open request (address %03h)", reg_addr));
        else if (port.first_edge < 0 || port.edge_count == port.first_edge)
          fail("reg_ack high before the request was sampled");
        else begin
          if (port.writing && reg_rdata != '0)
            fail($sformatf("reg_rdata is %08h with the acknowledge of a write", reg_rdata));
          port.captured_rdata     = reg_rdata;
          port.last_latency       = port.edge_count - port.first_edge;
          port.first_edge_of_last = port.first_edge;
          port.ack_edge           = port.edge_count;
          port.ack_time           = $realtime;
          port.waiting            = 0;
          port.ack_count++;
        end
      end else if (port.waiting && tracker.live && port.first_edge >= 0 &&
                   port.edge_count - port.first_edge >= ACK_LIMIT)
        fail($sformatf("no reg_ack within %0d edges of the request to %03h", ACK_LIMIT, reg_addr));

      if (port.waiting && reg_req && tracker.live && port.first_edge < 0)
        port.first_edge = port.edge_count;
      if (port.waiting && !tracker.live)
        port.first_edge = -1;
    end
    sampled_irq = reg_irq;
  end

  // Outputs of the block come from registers on core_clk
  always @(reg_ack or reg_rdata or reg_irq)
    if (checking && $realtime != edge_time)
      fail("a register port output changed between core_clk edges");

endmodule
