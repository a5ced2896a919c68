// ======================================================================
// frltx_tb_register_port.svh  Register port master of the bench
// ======================================================================

class frltx_tb_register_port;

  localparam realtime DRIVE_DELAY = 0.2;
  localparam realtime STEP        = 0.05;

  virtual frltx_tb_bus bus;

  // Edge record, kept by the checker on every core_clk edge
  int          edge_count = 0;
  int          irq_rise_edge = -1;
  realtime     irq_rise_time = 0.0;
  int          irq_fall_edge = -1;

  // Open request
  bit          waiting = 0;
  bit          writing = 0;
  int          first_edge = -1;
  int          first_edge_of_last = -1;
  int          ack_edge = -1;
  realtime     ack_time = 0.0;
  int          ack_count = 0;
  int          last_latency = 0;
  logic [31:0] captured_rdata = '0;
  int          hold_edges = 0;
  bit          busy = 0;

  function new(virtual frltx_tb_bus bus);
    this.bus = bus;
  endfunction

  function void drive_idle();
    bus.reg_req   = 0;
    bus.reg_we    = random_next() % 2 == 1;
    bus.reg_addr  = 10'(random_next());
    bus.reg_wdata = random_next();
  endfunction

  // The request is driven just after the next edge and first sampled at
  // the edge after that.
  task access(input bit write, input logic [9:0] address, input logic [31:0] data,
              output logic [31:0] read_data);
    int count;

    while (busy)
      @(posedge bus.core_clk);
    busy = 1;
    @(posedge bus.core_clk);
    #(DRIVE_DELAY);
    bus.reg_req   = 1;
    bus.reg_we    = write;
    bus.reg_addr  = address;
    bus.reg_wdata = write ? data : random_next();
    writing       = write;
    first_edge    = -1;
    waiting       = 1;
    count         = ack_count;
    while (ack_count == count) begin
      @(posedge bus.core_clk);
      #(STEP);
    end
    read_data = captured_rdata;

    // A master that keeps the request high must get no second acknowledge
    repeat (hold_edges) @(posedge bus.core_clk);
    #(DRIVE_DELAY - (hold_edges > 0 ? 0.0 : STEP));
    drive_idle();
    busy = 0;
    repeat (random_range(0, 2)) @(posedge bus.core_clk);
  endtask

  task write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task read(input logic [9:0] address, output logic [31:0] data);
    access(0, address, '0, data);
  endtask

endclass
