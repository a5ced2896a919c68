// ======================================================================
// frltx_aux_buffer.sv      Auxiliary buffer for secondary data
// ======================================================================

module frltx_aux_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Write side
  input  logic        write_valid,
  input  logic [63:0] write_data,

  // Read side
  input  logic        read_room,
  output logic        read_issue,
  output logic        read_issued,
  output logic        read_valid,
  output logic [63:0] read_data,

  // Words written and not yet sent
  input  logic        stripe_sent,
  output logic [6:0]  words
);

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;

  logic        sram_write;
  logic [5:0]  write_row;
  logic [63:0] sram_write_data;
  logic        sram_read;
  logic [5:0]  read_row;

  assign read_issue = (stored != 7'd0) & read_room;

  // Pointers and stored words
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 7'd0;
      words         <= 7'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + {6'd0, write_valid} - {6'd0, read_issue};
      words  <= words + {6'd0, write_valid} - {4'd0, stripe_sent, 2'd0};
    end
  end

  // SRAM input registers
  always_ff @(posedge clk) begin
    write_row       <= write_pointer;
    sram_write_data <= write_data;
    read_row        <= read_pointer;
    if (!rst_n || clear) begin
      sram_write <= 1'b0;
      sram_read  <= 1'b0;
    end else begin
      sram_write <= write_valid;
      sram_read  <= read_issue;
    end
  end

  assign read_issued = sram_read;

  frltx_sram_64x64 u_sram (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (sram_write),
    .write_address (write_row),
    .write_data    (sram_write_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sram_read;
    end
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n)
                   !(sram_read && sram_write && read_row == write_row));
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) stored <= 7'd64);

`endif

endmodule
