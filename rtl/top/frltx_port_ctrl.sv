// ======================================================================
// frltx_port_ctrl.sv       Port state, rate switch and release request
// ======================================================================

module frltx_port_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  // Port control register
  input  logic            enable,
  input  logic            rate,
  input  logic            train_en,
  input  logic [1:0]      train_sel,

  // Lane status
  input  logic [3:0]      ctl_lane_ready,
  input  logic [3:0]      ctl_overflow,
  input  logic [3:0]      ctl_underrun,
  input  logic [3:0][4:0] lane_space,

  // Lane control
  output logic            ctl_rate_sel,
  output logic            ctl_flush,
  output logic            ctl_train_en,
  output logic [1:0]      ctl_train_sel,
  output logic            ctl_start_req,

  // Port state
  output logic [2:0]      state,
  output logic            clear,
  output logic            accepting,
  output logic            run,
  output logic            fill,
  output logic [3:0]      lane_ready,
  output logic [3:0]      lane_overflow,
  output logic [3:0]      lane_underrun,

  // Interrupt events
  output logic            released,
  output logic            lane_fault,
  output logic            lane_lost
);

  localparam logic [2:0] STATE_OFF   = 3'd0;
  localparam logic [2:0] STATE_FLUSH = 3'd1;
  localparam logic [2:0] STATE_WAIT  = 3'd2;
  localparam logic [2:0] STATE_FILL  = 3'd3;
  localparam logic [2:0] STATE_RUN   = 3'd4;
  localparam logic [2:0] STATE_STOP  = 3'd5;

  localparam logic [6:0] FLUSH_CYCLES = 7'd16;
  localparam logic [6:0] STOP_CYCLES  = 7'd64;

  // A flush reaches lane_space three cycles after ctl_flush rises, through
  // the partition's input register, its fifo_space register and the
  // packer's lane_space register. Flush reads lane_space from then on.
  localparam logic [6:0] FLUSH_SEEN_CYCLES = 7'd3;

  // Run lasts at least 32 cycles (30.2 ns) so that the release request
  // reaches every lane at 4.500 ns. It needs about 25: the lane's input
  // register, two synchronizer stages plus one lane clock of sampling
  // uncertainty, the rel_start_out register, and the released register
  // of the four lanes. A shorter Run can leave the lanes unreleased, and
  // then Stop never sees them empty.
  localparam logic [6:0] RUN_DWELL_CYCLES = 7'd32;

  logic [2:0]      next_state;
  logic [6:0]      wait_count;
  logic            settled;
  logic [3:0]      overflow_seen;
  logic [3:0]      underrun_seen;
  logic [3:0][4:0] lane_depth;

  logic            all_ready;
  logic            all_held;
  logic            rate_change;
  logic [3:0]      lane_held;
  logic [3:0]      lane_filled;
  logic [3:0]      lane_empty;
  logic            lost;
  logic            dwelt;

  // Lane status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready    <= 4'd0;
      lane_overflow <= 4'd0;
      lane_underrun <= 4'd0;
      overflow_seen <= 4'd0;
      underrun_seen <= 4'd0;
    end else begin
      lane_ready    <= ctl_lane_ready;
      lane_overflow <= ctl_overflow;
      lane_underrun <= ctl_underrun;
      overflow_seen <= lane_overflow;
      underrun_seen <= lane_underrun;
    end
  end

  // The FIFO depth is set in the lane alone, so it is taken as the
  // largest fifo_space seen. It is known once the flushed FIFOs open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_depth <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_space[lane] > lane_depth[lane]) begin
          lane_depth[lane] <= lane_space[lane];
        end
      end
    end
  end

  // In a flush, a lane shows fifo_space above 0 once both sides of its
  // FIFO have taken the hold. Outside a flush, 0 is also what a stopped
  // write side shows, so Fill never counts it as filled.
  for (genvar lane = 0; lane < 4; lane++) begin : g_level
    assign lane_held[lane]   = lane_space[lane] != 5'd0;
    assign lane_filled[lane] = lane_held[lane] && ({1'b0, lane_space[lane]} + 6'd4 <= {1'b0, lane_depth[lane]});
    assign lane_empty[lane]  = lane_space[lane] == lane_depth[lane];
  end

  assign all_ready   = &lane_ready;
  assign all_held    = &lane_held;
  assign rate_change = rate != ctl_rate_sel;
  assign lost        = ~all_ready & ((state == STATE_FILL) | (state == STATE_RUN) | (state == STATE_STOP));
  assign dwelt       = wait_count == RUN_DWELL_CYCLES - 7'd1;

  // State transitions
  always_comb begin
    next_state = state;
    case (state)
      STATE_OFF: begin
        if (enable) begin
          next_state = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        if (!enable) begin
          next_state = STATE_OFF;
        end else if (settled && !rate_change && wait_count == FLUSH_CYCLES - 7'd1) begin
          next_state = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (!enable) begin
          next_state = STATE_OFF;
        end else if (rate_change) begin
          next_state = STATE_FLUSH;
        end else if (all_ready) begin
          next_state = STATE_FILL;
        end
      end
      STATE_FILL: begin
        if (!enable) begin
          next_state = STATE_OFF;
        end else if (rate_change || lost) begin
          next_state = STATE_FLUSH;
        end else if (&lane_filled) begin
          next_state = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (lost) begin
          next_state = STATE_FLUSH;
        end else if (dwelt && (!enable || rate_change)) begin
          next_state = STATE_STOP;
        end
      end
      STATE_STOP: begin
        if (lost || (settled && wait_count == STOP_CYCLES - 7'd1)) begin
          next_state = enable ? STATE_FLUSH : STATE_OFF;
        end
      end
      default: begin
        next_state = STATE_OFF;
      end
    endcase
  end

  // Flush waits for every lane to take the hold, Stop for every FIFO to
  // drain. In Flush a new rate restarts the 16 cycles. In Run the count
  // stops at the end of the dwell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_OFF;
      wait_count   <= 7'd0;
      settled      <= 1'b0;
      ctl_rate_sel <= 1'b0;
    end else begin
      state <= next_state;
      if (next_state != state) begin
        wait_count  <= 7'd0;
        settled     <= 1'b0;
      end else if (state == STATE_FLUSH) begin
        if (settled && rate_change) begin
          ctl_rate_sel <= rate;
          wait_count   <= 7'd0;
        end else if (settled || wait_count != FLUSH_SEEN_CYCLES) begin
          wait_count <= wait_count + 7'd1;
        end else if (all_held) begin
          settled      <= 1'b1;
          ctl_rate_sel <= rate;
          wait_count   <= 7'd0;
        end
      end else if (state == STATE_STOP) begin
        if (settled) begin
          wait_count <= wait_count + 7'd1;
        end else if (&lane_empty) begin
          settled <= 1'b1;
        end
      end else if (state == STATE_RUN && !dwelt) begin
        wait_count <= wait_count + 7'd1;
      end
    end
  end

  // Lane control and port state registers. An enable that finds the
  // tunnel port closed clears the port as Off does, for a disable undone
  // before Off may have cut a packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_flush     <= 1'b1;
      ctl_start_req <= 1'b0;
      ctl_train_en  <= 1'b0;
      ctl_train_sel <= 2'd0;
      clear         <= 1'b1;
      accepting     <= 1'b0;
      run           <= 1'b0;
      fill          <= 1'b0;
      released      <= 1'b0;
      lane_fault    <= 1'b0;
      lane_lost     <= 1'b0;
    end else begin
      ctl_flush     <= (next_state == STATE_OFF) | (next_state == STATE_FLUSH);
      ctl_start_req <= next_state == STATE_RUN;
      ctl_train_en  <= train_en;
      ctl_train_sel <= train_sel;
      clear         <= (next_state == STATE_OFF) | (enable & ~accepting);
      accepting     <= enable & (next_state != STATE_OFF);
      run           <= next_state == STATE_RUN;
      fill          <= next_state == STATE_FILL;
      released      <= (next_state == STATE_RUN) & (state != STATE_RUN);
      lane_fault    <= |((lane_overflow & ~overflow_seen) | (lane_underrun & ~underrun_seen));
      lane_lost     <= lost;
    end
  end

`ifndef SYNTHESIS

  // Checks begin once the reset has acted, since a simulation may start
  // from any register state.
  logic checks_enabled = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checks_enabled <= 1'b1;

  // The packer's credit keeps every write clear of a full FIFO
  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n) lane_overflow == 4'd0);

  // Only a lost lane ends the release request before the dwell. The
  // count below only feeds this check.
  logic [6:0] request_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || !ctl_start_req) begin
      request_cycles <= 7'd0;
    end else if (request_cycles != RUN_DWELL_CYCLES) begin
      request_cycles <= request_cycles + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_enabled || !rst_n || lane_lost)
                   ctl_start_req || request_cycles == 7'd0 || request_cycles == RUN_DWELL_CYCLES);

`endif

endmodule
