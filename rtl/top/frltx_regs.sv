// ======================================================================
// frltx_regs.sv            Register port, registers and interrupt
// ======================================================================

module frltx_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_enable,

  // Register port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_irq,

  // Port control fields
  output logic [1:0]       port_enable,
  output logic [1:0]       port_rate,
  output logic [1:0]       port_train_en,
  output logic [1:0][1:0]  port_train_sel,

  // Port status
  input  logic [1:0][2:0]  port_state,
  input  logic [1:0]       rate_in_use,
  input  logic [1:0][3:0]  lane_ready,
  input  logic [1:0][3:0]  lane_overflow,
  input  logic [1:0][3:0]  lane_underrun,
  input  logic [1:0][9:0]  video_fill,
  input  logic [1:0][6:0]  aux_words,
  input  logic [1:0][23:0] pixel_rate,

  // Port events
  input  logic [1:0]       word_counted,
  input  logic [1:0]       header_error,
  input  logic [1:0]       video_stripe,
  input  logic [1:0]       secondary_stripe,
  input  logic [1:0]       released,
  input  logic [1:0]       lane_fault,
  input  logic [1:0]       lane_lost
);

  localparam int REGISTERS = 20;

  localparam logic [31:0] ID_VALUE = 32'h46524C54;

  localparam int INDEX_ID         = 0;
  localparam int INDEX_IRQ_STATUS = 1;
  localparam int INDEX_IRQ_ENABLE = 2;
  localparam int INDEX_SCRATCH    = 3;
  localparam int INDEX_PORT       = 4;

  localparam int OFFSET_PCTRL    = 0;
  localparam int OFFSET_PSTAT    = 1;
  localparam int OFFSET_FILL     = 2;
  localparam int OFFSET_RATE     = 3;
  localparam int OFFSET_WORDS    = 4;
  localparam int OFFSET_HDRERR   = 5;
  localparam int OFFSET_VSTRIPES = 6;
  localparam int OFFSET_ASTRIPES = 7;

  logic                           request;
  logic                           write;
  logic [9:0]                     address;
  logic [31:0]                    write_data;
  logic                           armed;
  logic                           access;
  logic [REGISTERS-1:0]           select;

  logic [7:0]                     irq_status;
  logic [7:0]                     irq_enable;
  logic [31:0]                    scratch;
  logic [1:0][4:0]                port_control;
  logic [1:0][31:0]               words;
  logic [1:0][15:0]               header_errors;
  logic [1:0][31:0]               video_stripes;
  logic [1:0][31:0]               secondary_stripes;

  logic                           start;
  logic [REGISTERS-1:0]           next_select;
  logic [REGISTERS-1:0]           write_strobe;
  logic [REGISTERS-1:0][31:0]     register_value;
  logic [31:0]                    read_value;
  logic [7:0]                     irq_set;
  logic [7:0]                     irq_clear;

  // Input registers
  always_ff @(posedge clk) begin
    address    <= reg_addr;
    write_data <= reg_wdata;
    if (!rst_n) begin
      request <= 1'b0;
      write   <= 1'b0;
    end else begin
      request <= reg_req;
      write   <= reg_we;
    end
  end

  // Address decode, port P registers at 0x010 + 0x010 x P
  for (genvar index = 0; index < REGISTERS; index++) begin : g_decode
    localparam int         PORT    = (index - INDEX_PORT) / 8;
    localparam int         OFFSET  = (index - INDEX_PORT) % 8;
    localparam logic [9:0] ADDRESS = (index < INDEX_PORT) ? 10'(index) : 10'(16 + 16*PORT + OFFSET);
    assign next_select[index] = address == ADDRESS;
  end

  // A request is taken once, then ignored until reg_req is seen low
  assign start = request & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed  <= 1'b1;
      access <= 1'b0;
      select <= '0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (!request) begin
        armed <= 1'b1;
      end
      access <= start;
      select <= next_select;
    end
  end

  assign write_strobe = {REGISTERS{access & write}} & select;

  // Interrupt status, a new event wins over a clear in the same cycle
  assign irq_set   = {lane_lost, lane_fault, header_error, released};
  assign irq_clear = write_strobe[INDEX_IRQ_STATUS] ? write_data[7:0] : 8'd0;

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status   <= 8'd0;
      irq_enable   <= 8'd0;
      scratch      <= 32'd0;
      port_control <= '0;
      reg_irq      <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      reg_irq    <= |(irq_status & irq_enable);
      if (write_strobe[INDEX_IRQ_ENABLE]) begin
        irq_enable <= write_data[7:0];
      end
      if (write_strobe[INDEX_SCRATCH]) begin
        scratch <= write_data;
      end
      for (int port = 0; port < 2; port++) begin
        if (write_strobe[INDEX_PORT + 8*port + OFFSET_PCTRL]) begin
          port_control[port] <= write_data[4:0];
        end
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_control
    assign port_enable[port]    = port_control[port][0];
    assign port_rate[port]      = port_control[port][1];
    assign port_train_en[port]  = port_control[port][2];
    assign port_train_sel[port] = port_control[port][4:3];
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words             <= '0;
      header_errors     <= '0;
      video_stripes     <= '0;
      secondary_stripes <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        words[port]             <= words[port] + {31'd0, word_counted[port]};
        video_stripes[port]     <= video_stripes[port] + {31'd0, video_stripe[port]};
        secondary_stripes[port] <= secondary_stripes[port] + {31'd0, secondary_stripe[port]};
        if (header_error[port] && header_errors[port] != 16'hFFFF) begin
          header_errors[port] <= header_errors[port] + 16'd1;
        end
      end
    end
  end

  // Read values
  always_comb begin
    register_value                     = '0;
    register_value[INDEX_ID]           = ID_VALUE;
    register_value[INDEX_IRQ_STATUS]   = {24'd0, irq_status};
    register_value[INDEX_IRQ_ENABLE]   = {24'd0, irq_enable};
    register_value[INDEX_SCRATCH]      = scratch;
    for (int port = 0; port < 2; port++) begin
      register_value[INDEX_PORT + 8*port + OFFSET_PCTRL]    = {27'd0, port_control[port]};
      register_value[INDEX_PORT + 8*port + OFFSET_PSTAT]    = {16'd0, lane_underrun[port], lane_overflow[port],
                                                               lane_ready[port], rate_in_use[port], port_state[port]};
      register_value[INDEX_PORT + 8*port + OFFSET_FILL]     = {9'd0, aux_words[port], 6'd0, video_fill[port]};
      register_value[INDEX_PORT + 8*port + OFFSET_RATE]     = {8'd0, pixel_rate[port]};
      register_value[INDEX_PORT + 8*port + OFFSET_WORDS]    = words[port];
      register_value[INDEX_PORT + 8*port + OFFSET_HDRERR]   = {16'd0, header_errors[port]};
      register_value[INDEX_PORT + 8*port + OFFSET_VSTRIPES] = video_stripes[port];
      register_value[INDEX_PORT + 8*port + OFFSET_ASTRIPES] = secondary_stripes[port];
    end
  end

  always_comb begin
    read_value = 32'd0;
    for (int index = 0; index < REGISTERS; index++) begin
      read_value = read_value | ({32{select[index]}} & register_value[index]);
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= access & handshake_enable;
      reg_rdata <= (access & ~write) ? read_value : 32'd0;
    end
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n) (select & (select - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n) !(access && start));

`endif

endmodule
