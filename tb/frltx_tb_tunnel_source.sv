// ======================================================================
// frltx_tb_tunnel_source.sv  Tunnel word source of one port
// ======================================================================

`timescale 1ns / 1ps

module frltx_tb_tunnel_source #(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        checking,
  input  logic        tun_ready,
  output logic        tun_valid,
  output logic [63:0] tun_data
);

  import frltx_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.2;

  frltx_tb_reset_tracker tracker = new();
  realtime               edge_time;

  initial begin
    tun_valid = 0;
    tun_data  = '0;
  end

  always @(posedge core_clk) begin
    frltx_tb_port_traffic source;
    source = traffic[PORT];
    source.edge_count++;
    edge_time = $realtime;
    tracker.update(core_rst_n);

    if (checking) begin
      if (tun_ready && tracker.window)
        fail($sformatf("tun%0d_ready high while the core is in reset", PORT));
      else if (tun_ready && !source.enabled && !(tracker.low_run >= 1 && tracker.low_run <= 3))
        fail($sformatf("tun%0d_ready high while the port is disabled", PORT));
      if (source.measuring && tun_valid && source.first_valid_edge < 0)
        source.first_valid_edge = source.edge_count;
      if (tun_valid && tun_ready) begin
        scoreboards[PORT].accept(tun_data);
        void'(source.queue.pop_front());
        source.accepted++;
        source.last_accept_edge = source.edge_count;
        if (source.measuring)
          source.measured_words++;
      end
      if (!source.empty() && !tun_ready)
        source.ready_low_edges++;
    end

    #(DRIVE_DELAY);
    drive(source);
  end

  // Ready is registered, so its value now is the one that the next edge
  // samples. While it is low no transfer can take place, and the data and
  // valid may carry anything.
  function automatic void drive(frltx_tb_port_traffic source);
    bit offer = !source.empty() && random_range(0, 99) >= source.idle_percent;
    if (offer && (tun_ready || !source.swap_when_blocked || random_next() % 2 == 0)) begin
      tun_valid = 1;
      tun_data  = source.queue[0];
    end else begin
      tun_valid = !tun_ready && source.swap_when_blocked && random_next() % 2 == 0;
      tun_data  = random_word();
    end
  endfunction

  always @(tun_ready)
    if (checking && $realtime != edge_time)
      fail($sformatf("tun%0d_ready changed between core_clk edges", PORT));

endmodule
