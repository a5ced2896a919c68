// ======================================================================
// frltx_lane_fifo.sv       Lane FIFO from core_clk to the lane clock
// ======================================================================

module frltx_lane_fifo #(
  parameter int DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_reset_core_n,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [71:0] write_data,
  input  logic        flush,
  output logic [4:0]  space,
  output logic        overflow_event,
  output logic        write_stopped,
  output logic        read_held_core,

  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        read_request,
  output logic        read_empty,
  output logic [71:0] read_data,
  output logic        read_held
);

  // ----------------------------------------------------------------------
  // Gray window
  // ----------------------------------------------------------------------

  localparam int POINTER_BITS  = $clog2(2 * DEPTH);
  localparam int CODE_LENGTH   = 1 << POINTER_BITS;
  localparam int WINDOW_START  = (CODE_LENGTH - 2 * DEPTH) / 2;
  localparam int WINDOW_LAST   = WINDOW_START + 2 * DEPTH - 1;
  localparam int ADDRESS_BITS  = $clog2(DEPTH);

  localparam logic [POINTER_BITS-1:0] INDEX_START = POINTER_BITS'(WINDOW_START);
  localparam logic [POINTER_BITS-1:0] INDEX_LAST  = POINTER_BITS'(WINDOW_LAST);
  localparam logic [POINTER_BITS-1:0] GRAY_START  = INDEX_START ^ (INDEX_START >> 1);
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_LAST = ADDRESS_BITS'(DEPTH - 1);
  localparam logic [4:0]              SPACE_FULL   = 5'(DEPTH);

  function automatic logic [POINTER_BITS-1:0] next_index(input logic [POINTER_BITS-1:0] index);
    next_index = (index == INDEX_LAST) ? INDEX_START : index + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray(input logic [POINTER_BITS-1:0] index);
    gray = index ^ (index >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_index(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] index;
    index[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      index[i] = index[i+1] ^ code[i];
    gray_to_index = index;
  endfunction

  function automatic logic single_step(input logic [POINTER_BITS-1:0] code,
                                       input logic [POINTER_BITS-1:0] code_before);
    logic [POINTER_BITS-1:0] change;
    change      = code ^ code_before;
    single_step = ((change & (change - 1'b1)) == '0);
  endfunction

  function automatic logic in_window(input logic [POINTER_BITS-1:0] code);
    int offset;
    offset    = int'(gray_to_index(code)) - WINDOW_START;
    in_window = (offset >= 0) && (offset < 2 * DEPTH);
  endfunction

  function automatic int forward_distance(input logic [POINTER_BITS-1:0] later,
                                         input logic [POINTER_BITS-1:0] earlier);
    forward_distance = (int'(gray_to_index(later)) - int'(gray_to_index(earlier)) + 2 * DEPTH) % (2 * DEPTH);
  endfunction

  // ----------------------------------------------------------------------
  // Write side registers
  // ----------------------------------------------------------------------

  logic                    write_enable_q;
  logic [71:0]             write_data_q;
  logic                    hold_request;
  logic                    hold_due_q;
  logic                    hold_taken;
  logic                    write_hold_q;
  logic                    write_hold_next;
  logic                    write_hold_echo;
  logic                    stopped_q;
  logic                    stopped_next;
  logic                    write_at_start_q;
  logic                    pointer_restart;
  logic [POINTER_BITS-1:0] write_index_q;
  logic [POINTER_BITS-1:0] write_index_next;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [DEPTH-1:0]        write_slot_q;
  logic                    write;
  logic [4:0]              space_q;
  logic                    space_available;
  logic [POINTER_BITS-1:0] read_gray_core;
  logic [POINTER_BITS-1:0] read_gray_seen_q;
  logic                    read_step;

  // Read side registers
  logic [POINTER_BITS-1:0] write_gray_lane;
  logic                    write_hold_lane;
  logic                    read_held_q;
  logic                    read_held_next;
  logic                    read;
  logic [POINTER_BITS-1:0] read_index_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [ADDRESS_BITS-1:0] read_address_q;

  // Storage
  logic [DEPTH-1:0]        entry_clock;
  logic [71:0]             entry [DEPTH];

  // ----------------------------------------------------------------------
  // Partition input registers
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      write_enable_q <= 1'b0;
    else
      write_enable_q <= write_enable;
  end

  always_ff @(posedge core_clk) begin
    write_data_q <= write_data;
  end

  // ----------------------------------------------------------------------
  // Write side hold
  // ----------------------------------------------------------------------

  // The hold signal to the read side is a four-phase handshake with its
  // echo, so neither phase is ever too short to cross. The write pointer
  // returns to the window start only once the read side is held, and the
  // side stays stopped until the read side has left its hold.
  assign hold_request = !core_rst_n || flush || !lane_reset_core_n;

  // A request is kept until the read side has taken its hold. A request
  // that ends while the write side still waits for the echo of its last
  // hold to fall is therefore never lost.
  assign hold_taken = write_hold_q && write_hold_echo && read_held_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      hold_due_q <= 1'b1;
    else
      hold_due_q <= (hold_due_q || hold_request) && !hold_taken;
  end

  // A core reset raises the hold at once, which also gives the handshake
  // a known start.
  always_comb begin
    write_hold_next = write_hold_q;
    if (!core_rst_n)
      write_hold_next = 1'b1;
    else if ((hold_request || hold_due_q) && !write_hold_echo)
      write_hold_next = 1'b1;
    else if (!hold_request && !hold_due_q && hold_taken && write_at_start_q)
      write_hold_next = 1'b0;
  end

  assign stopped_next    = hold_request || hold_due_q || write_hold_next || write_hold_echo || read_held_core;
  assign pointer_restart = hold_taken;

  always_ff @(posedge core_clk) begin
    write_hold_q <= write_hold_next;
    stopped_q    <= stopped_next;
  end

  frltx_sync_bit u_sync_write_hold_echo (
    .clk (core_clk),
    .d   (write_hold_lane),
    .q   (write_hold_echo)
  );

  frltx_sync_bit u_sync_read_held (
    .clk (core_clk),
    .d   (read_held_q),
    .q   (read_held_core)
  );

  // ----------------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------------

  assign space_available  = (space_q != 5'd0);
  assign write            = write_enable_q && !stopped_q && space_available;
  assign overflow_event   = write_enable_q && !stopped_q && !space_available;
  assign write_index_next = next_index(write_index_q);

  always_ff @(posedge core_clk) begin
    if (pointer_restart) begin
      write_index_q    <= INDEX_START;
      write_gray_q     <= GRAY_START;
      write_slot_q     <= DEPTH'(1);
      write_at_start_q <= 1'b1;
    end else if (write) begin
      write_index_q    <= write_index_next;
      write_gray_q     <= gray(write_index_next);
      write_slot_q     <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      write_at_start_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Free entries
  // ----------------------------------------------------------------------

  // Reads are at least two lane clocks apart, so the synchronized read
  // pointer moves at most one step per core clock and every change is
  // counted as one read.
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_pointer
      frltx_sync_bit u_sync_read_pointer (
        .clk (core_clk),
        .d   (read_gray_q[bit_index]),
        .q   (read_gray_core[bit_index])
      );
    end
  endgenerate

  assign read_step = !stopped_q && (read_gray_core != read_gray_seen_q);

  always_ff @(posedge core_clk) begin
    read_gray_seen_q <= read_gray_core;
  end

  // In a flush or a lane reset the FIFO shows its depth once both sides
  // are held, which is how port control sees that the lane has taken the
  // hold.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && hold_request && hold_taken)
      space_q <= SPACE_FULL;
    else if (stopped_next)
      space_q <= 5'd0;
    else if (stopped_q)
      space_q <= SPACE_FULL;
    else if (write && !read_step)
      space_q <= space_q - 5'd1;
    else if (read_step && !write)
      space_q <= space_q + 5'd1;
  end

  assign space         = space_q;
  assign write_stopped = stopped_q;

  // ----------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ----------------------------------------------------------------------

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot++) begin : g_entry
      frltx_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (write && write_slot_q[slot]),
        .test_enable (scan_mode),
        .gclk        (entry_clock[slot])
      );

      logic [71:0] entry_q;

      always_ff @(posedge entry_clock[slot]) begin
        entry_q <= write_data_q;
      end

      assign entry[slot] = entry_q;
    end
  endgenerate

  // ----------------------------------------------------------------------
  // Read side hold
  // ----------------------------------------------------------------------

  generate
    for (bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_pointer
      frltx_sync_bit u_sync_write_pointer (
        .clk (lane_clk),
        .d   (write_gray_q[bit_index]),
        .q   (write_gray_lane[bit_index])
      );
    end
  endgenerate

  frltx_sync_bit u_sync_write_hold (
    .clk (lane_clk),
    .d   (write_hold_q),
    .q   (write_hold_lane)
  );

  // After a lane reset alone the write pointer may still be away from the
  // window start, so the hold lasts until the write side has moved it back.
  assign read_held_next = write_hold_lane || (read_held_q && (write_gray_lane != GRAY_START));

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n)
      read_held_q <= 1'b1;
    else
      read_held_q <= read_held_next;
  end

  assign read_held = read_held_q;

  // ----------------------------------------------------------------------
  // Read pointer
  // ----------------------------------------------------------------------

  assign read_empty = read_held_q || (write_gray_lane == read_gray_q);
  assign read       = read_request && !read_empty;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n || read_held_next) begin
      read_index_q   <= INDEX_START;
      read_gray_q    <= GRAY_START;
      read_address_q <= '0;
    end else if (read) begin
      read_index_q   <= next_index(read_index_q);
      read_gray_q    <= gray(next_index(read_index_q));
      read_address_q <= (read_address_q == ADDRESS_LAST) ? '0 : read_address_q + 1'b1;
    end
  end

  assign read_data = entry[read_address_q];

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The synchronized read pointer moves by one Gray step at most per core
  // clock. The write pointer can advance several steps per lane clock, so
  // on the read side the check is that it stays in the window and never
  // moves back or by more than the depth. Both sources change one bit per
  // own clock. The registers below only feed these checks.
`ifndef SYNTHESIS

  logic                    stopped_before_q;
  logic                    restart_before_q;
  logic [POINTER_BITS-1:0] write_gray_before_q;
  logic                    read_held_before_q;
  logic [POINTER_BITS-1:0] write_gray_lane_before_q;
  logic [POINTER_BITS-1:0] read_gray_before_q;

  always_ff @(posedge core_clk) begin
    stopped_before_q    <= stopped_q;
    restart_before_q    <= pointer_restart;
    write_gray_before_q <= write_gray_q;
  end

  always_ff @(posedge lane_clk) begin
    read_held_before_q       <= read_held_q;
    write_gray_lane_before_q <= write_gray_lane;
    read_gray_before_q       <= read_gray_q;
  end

  // Checks begin once each side's reset has acted, since a simulation
  // may start from any register state. A core reset does not clear the
  // write pointer, whose index and Gray code can disagree until the hold
  // handshake first restarts it, so the core side waits for that restart.
  logic                    core_checks_enabled = 1'b0;
  logic                    lane_checks_enabled = 1'b0;

  always_ff @(posedge core_clk)
    if (pointer_restart)
      core_checks_enabled <= 1'b1;

  always_ff @(posedge lane_clk)
    if (!lane_rst_n)
      lane_checks_enabled <= 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_checks_enabled && core_rst_n && !stopped_q && !stopped_before_q)
      read_pointer_single_step : assert (single_step(read_gray_core, read_gray_seen_q));
    if (core_checks_enabled && core_rst_n && !restart_before_q)
      write_source_single_step : assert (single_step(write_gray_q, write_gray_before_q));
  end

  always_ff @(posedge lane_clk) begin
    if (lane_checks_enabled && lane_rst_n && !read_held_q && !read_held_before_q)
      write_pointer_forward : assert (in_window(write_gray_lane) &&
                                      forward_distance(write_gray_lane, write_gray_lane_before_q) <= DEPTH);
    if (lane_checks_enabled && lane_rst_n && !read_held_q)
      read_source_single_step : assert (single_step(read_gray_q, read_gray_before_q));
  end

`endif

endmodule
