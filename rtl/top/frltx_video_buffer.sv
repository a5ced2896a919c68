// ======================================================================
// frltx_video_buffer.sv    Video elastic buffer in four SRAM banks
// ======================================================================

module frltx_video_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Write side
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        written,

  // Read side
  input  logic        read_room,
  output logic        read_issue,
  output logic        read_issued,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic [8:0]       write_pointer;
  logic [8:0]       read_pointer;
  logic [9:0]       stored;

  logic [3:0]       bank_write;
  logic [6:0]       write_row;
  logic [63:0]      bank_write_data;
  logic [3:0]       bank_read;
  logic [6:0]       read_row;
  logic [1:0]       issued_bank;
  logic             pair_select;
  logic             final_select;
  logic             data_due;

  logic [3:0][63:0] bank_data;
  logic [63:0]      first_pair;
  logic [63:0]      second_pair;

  assign read_issue = (stored != 10'd0) & read_room;

  // Pointers and stored words
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      stored        <= 10'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored + {9'd0, write_valid} - {9'd0, read_issue};
    end
  end

  // SRAM input registers
  always_ff @(posedge clk) begin
    write_row       <= write_pointer[8:2];
    bank_write_data <= write_data;
    read_row        <= read_pointer[8:2];
    issued_bank     <= read_pointer[1:0];
    if (!rst_n || clear) begin
      bank_write <= 4'd0;
      bank_read  <= 4'd0;
    end else begin
      bank_write <= {4{write_valid}} & (4'd1 << write_pointer[1:0]);
      bank_read  <= {4{read_issue}} & (4'd1 << read_pointer[1:0]);
    end
  end

  assign written     = |bank_write;
  assign read_issued = |bank_read;

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    frltx_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (bank_read[bank]),
      .read_address  (read_row),
      .read_data     (bank_data[bank]),
      .write_enable  (bank_write[bank]),
      .write_address (write_row),
      .write_data    (bank_write_data)
    );
  end

  // Bank selects follow the read by one edge
  always_ff @(posedge clk) begin
    pair_select  <= issued_bank[0];
    final_select <= issued_bank[1];
    if (!rst_n || clear) begin
      data_due <= 1'b0;
    end else begin
      data_due <= read_issued;
    end
  end

  // Only the two 2:1 stages sit between the macros and the read register
  assign first_pair  = pair_select ? bank_data[1] : bank_data[0];
  assign second_pair = pair_select ? bank_data[3] : bank_data[2];

  always_ff @(posedge clk) begin
    read_data <= final_select ? second_pair : first_pair;
    if (!rst_n || clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= data_due;
    end
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  // A row is never read at the edge that writes it
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n)
                   !((bank_read & bank_write) != 4'd0 && read_row == write_row));
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || clear) stored <= 10'd512);

`endif

endmodule
