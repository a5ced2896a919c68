// ======================================================================
// frltx_tb_test_flush.svh  Port restarts after flushes and lane resets
// ======================================================================

  // ----------------------------------------------------------------------
  // State record of the state probe (tb/frltx_tb_state_probe.sv)
  // ----------------------------------------------------------------------

  static int         state_agents = 0;
  static int         state_edge = 0;
  static logic [2:0] state_now [2];
  static int         state_since [2];
  static int         state_space [8];
  static int         state_space_most [8];

  // Port control takes D as the largest fifo_space seen, and so does this
  static function void space_sample(int lane, logic [4:0] space);
    state_space[lane] = int'(space);
    if (int'(space) > state_space_most[lane])
      state_space_most[lane] = int'(space);
  endfunction

  static function void state_sample(int port, int edge_number, logic [2:0] code);
    state_edge = edge_number;
    if (code !== state_now[port]) begin
      state_now[port]   = code;
      state_since[port] = edge_number;
    end
  endfunction

  function string state_name(int state);
    case (state)
      STATE_OFF:   return "Off";
      STATE_FLUSH: return "Flush";
      STATE_WAIT:  return "Wait";
      STATE_FILL:  return "Fill";
      STATE_RUN:   return "Run";
      STATE_STOP:  return "Stop";
      default:     return "?";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Restart checks on every core edge
  // ----------------------------------------------------------------------

  // The master presents a request at the edge after its call and the
  // write applies two edges after the first that samples it, so a call
  // just after edge N applies at N+4. Back to back writes therefore
  // apply at least 5 edges apart.
  localparam int      WRITE_LEAD         = 4;
  localparam int      WRITE_GAP_LEAST    = 5;
  localparam realtime WRITE_CALL_DELAY   = 0.3;

  // A rate change moves Wait ready or Fill to Flush at the edge after it
  // applies. Two more edges are allowed for it, and a Fill that leaves for
  // Flush outside them has lost a lane.
  localparam int      RATE_RESTART_EDGES = 3;

  // Fill ends with at least 4 words in every lane FIFO. The FIFOs are not
  // read before the release, and a FIFO that shows 0 has a stopped write
  // side, since Fill writes far fewer than D words.
  localparam int      FILL_LEAST_WORDS   = 4;

  localparam int      FLUSH_RUN_WINDOW   = 400;
  localparam int      LANE_RUN_WINDOW    = 3000;
  localparam int      STABLE_RUN_LIMIT   = 20000;

  int    restart_losses [2];
  int    restart_losses_allowed [2];
  int    restart_run_entry [2];
  int    restart_runs_after_write [2];
  int    restart_last_write [2];
  int    restart_last_rate_write [2];
  int    restart_off_edge [2];
  int    restart_wait_edge [2];
  int    restart_changes [2];
  string restart_history [2];
  string restart_case [2];

  function void restart_begin(int port, int losses_allowed, string what);
    restart_losses[port]           = 0;
    restart_losses_allowed[port]   = losses_allowed;
    restart_runs_after_write[port] = 0;
    restart_changes[port]          = 0;
    restart_history[port]          = $sformatf("%s@%0d", state_name(state_now[port]),
                                               state_since[port]);
    restart_case[port]             = what;
  endfunction

  function void restart_fail(int port, string message);
    fail($sformatf("port %0d: %s (%s; states %s)", port, message, restart_case[port],
                   restart_history[port]));
  endfunction

  // Section 8 of the specification: Fill ends with 4 words in every FIFO,
  // no lane is lost without a lane reset, Run lasts at least 32 cycles,
  // and Wait ready leaves for Flush only on a rate change. Stop moves to
  // Flush on any change with enable set.
  function void restart_transition(int port, int from, int to, int edge_number);
    bit rate_restart = restart_last_rate_write[port] < edge_number &&
                       restart_last_rate_write[port] >= edge_number - RATE_RESTART_EDGES;

    restart_changes[port]++;
    restart_history[port] = {restart_history[port], $sformatf(" %s@%0d", state_name(to),
                                                              edge_number)};
    if (from == STATE_RUN && edge_number - restart_run_entry[port] < RUN_LEAST_CYCLES)
      restart_fail(port, $sformatf("Run lasted %0d cycles, at least %0d are due",
                                   edge_number - restart_run_entry[port], RUN_LEAST_CYCLES));
    if (from == STATE_FILL && to == STATE_RUN) begin
      bit    short = 0;
      string spaces = "";
      string depths = "";
      for (int lane = 4 * port; lane < 4 * port + 4; lane++) begin
        short |= state_space[lane] == 0 ||
                 state_space[lane] > state_space_most[lane] - FILL_LEAST_WORDS;
        spaces = {spaces, lane == 4 * port ? "" : ", ", $sformatf("%0d", state_space[lane])};
        depths = {depths, lane == 4 * port ? "" : ", ", $sformatf("%0d", state_space_most[lane])};
      end
      if (short)
        restart_fail(port, $sformatf("Run begins at edge %0d with fifo_space %s in lanes %0d to %0d of depth %s, so a FIFO holds fewer than %0d words",
                                     edge_number, spaces, 4 * port, 4 * port + 3, depths,
                                     FILL_LEAST_WORDS));
    end
    if (to == STATE_RUN) begin
      restart_run_entry[port] = edge_number;
      if (edge_number > restart_last_write[port])
        restart_runs_after_write[port]++;
    end
    if (to == STATE_OFF)
      restart_off_edge[port] = edge_number;
    if (to == STATE_WAIT)
      restart_wait_edge[port] = edge_number;
    if (to != STATE_FLUSH)
      return;

    if (from == STATE_WAIT && !rate_restart)
      restart_fail(port, $sformatf("Wait ready to Flush at edge %0d with no rate change",
                                   edge_number));
    else if (from == STATE_RUN || from == STATE_FILL && !rate_restart) begin
      restart_losses[port]++;
      if (restart_losses[port] > restart_losses_allowed[port])
        restart_fail(port, $sformatf("%s to Flush at edge %0d, lane lost %0d times after %0d lane resets",
                                     state_name(from), edge_number, restart_losses[port],
                                     restart_losses_allowed[port]));
    end
  endfunction

  task watch_restarts(int port);
    logic [2:0] previous = state_now[port];
    forever begin
      @(posedge bus.core_clk);
      #(STEP);
      if (state_now[port] !== previous)
        restart_transition(port, int'(previous), int'(state_now[port]), state_since[port]);
      previous = state_now[port];
    end
  endtask

  task restart_watch_start();
    if (state_agents != 1) begin
      fail($sformatf("%0d state probes are bound, 1 is needed (tb/frltx_tb_state_probe.sv)",
                     state_agents));
      return;
    end
    @(posedge bus.core_clk);
    #(STEP);
    if (state_edge != bus.core_edges)
      fail($sformatf("the state probe counts edge %0d at bench edge %0d", state_edge,
                     bus.core_edges));
    for (int port = 0; port < 2; port++) begin
      restart_last_write[port]      = -1;
      restart_last_rate_write[port] = -100;
      restart_off_edge[port]        = -1;
      restart_wait_edge[port]       = -1;
      restart_run_entry[port]       = state_since[port];
      restart_begin(port, 0, "start");
    end
    fork
      watch_restarts(0);
      watch_restarts(1);
    join_none
  endtask

  // ----------------------------------------------------------------------
  // Writes at a given edge
  // ----------------------------------------------------------------------

  task wait_edge(int edge_number);
    while (bus.core_edges < edge_number) begin
      @(posedge bus.core_clk);
      #(STEP);
    end
  endtask

  task write_at(int port, logic [4:0] value, int apply_edge);
    bit rate_changed;

    if (bus.core_edges >= apply_edge - WRITE_LEAD) begin
      restart_fail(port, $sformatf("PCTRL write for edge %0d called at edge %0d", apply_edge,
                                   bus.core_edges));
      return;
    end
    wait_edge(apply_edge - WRITE_LEAD);
    #(WRITE_CALL_DELAY - STEP);
    if (register_port.busy)
      restart_fail(port, $sformatf("register port busy at edge %0d", bus.core_edges));

    rate_changed = value[1] != pctrl[port][1];
    pctrl[port]  = value;
    if (value[0])
      traffic[port].enabled = 1;
    lane_status[port].set_rate(value[1]);
    restart_last_write[port]       = apply_edge;
    restart_runs_after_write[port] = 0;
    if (rate_changed)
      restart_last_rate_write[port] = apply_edge;
    reg_write(port_address(port, PCTRL), 32'(value));
    if (register_port.ack_edge - 1 != apply_edge)
      restart_fail(port, $sformatf("PCTRL write applied at edge %0d, expected %0d",
                                   register_port.ack_edge - 1, apply_edge));
    if (rate_changed)
      lane_status[port].end_previous_rate(register_port.ack_time - bus.core_period +
                                          old_release_ns(port));

    // Ready falls at edge A+2 of a disable
    if (!value[0]) begin
      wait_edge(apply_edge + 2);
      if (!pctrl[port][0])
        traffic[port].enabled = 0;
    end
  endtask

  task wait_stable_run(int port, int window);
    int start = bus.core_edges;
    while (!(state_now[port] == STATE_RUN && bus.core_edges - state_since[port] >= window)) begin
      if (bus.core_edges - start > STABLE_RUN_LIMIT) begin
        restart_fail(port, $sformatf("not %0d cycles in Run within %0d cycles, %0d state changes",
                                     window, STABLE_RUN_LIMIT, restart_changes[port]));
        return;
      end
      @(posedge bus.core_clk);
      #(STEP);
    end
    if (restart_runs_after_write[port] > 1)
      restart_fail(port, $sformatf("Run entered %0d times after the last PCTRL write, once at most",
                                   restart_runs_after_write[port]));
  endtask

  // Lane lost only where a lane reset was applied, and no overflow or
  // underrun
  task check_lane_events(int port, bit lost_expected);
    logic [31:0] status;
    reg_read(ADDRESS_IRQ_STATUS, status);
    if (status[IRQ_LANE_LOST + port] != lost_expected)
      restart_fail(port, $sformatf("IRQ_STATUS %08h, lane lost %0d expected", status,
                                   lost_expected));
    if (status[IRQ_LANE_FAULT + port])
      restart_fail(port, $sformatf("IRQ_STATUS %08h, lane fault with no overflow or underrun due",
                                   status));
    if (status[IRQ_LANE_LOST + port])
      clear_lane_lost(port);
    irq_expected[IRQ_RELEASED + port] = 1;
  endtask

  // ----------------------------------------------------------------------
  // Start from Off with writes in its first Flush
  // ----------------------------------------------------------------------

  // Kind 0 is the enable alone, at edge A, and F0 = A+1 is the edge at
  // which the port enters Flush. Kind 1 disables at F0+first and enables
  // again second cycles later. Kind 2 writes the other rate at A+first
  // and the first rate again at the least gap.
  localparam int FLUSH_PLAIN   = 0;
  localparam int FLUSH_DISABLE = 1;
  localparam int FLUSH_RATE    = 2;

  int flush_starts = 0;
  int flush_enable_edge = -1;

  task flush_start(int port, bit rate, int kind, int first, int second, string what);
    logic [4:0] enable = {3'b000, rate, 1'b1};
    logic [4:0] change = kind == FLUSH_DISABLE ? {3'b000, rate, 1'b0} : {3'b000, !rate, 1'b1};
    int         enable_edge;
    int         change_edge;
    int         undo_edge;

    if (state_now[port] != STATE_OFF || !lane_status[port].idle)
      restart_fail(port, "the port is not Off and idle before its start");
    restart_begin(port, 0, what);
    enable_edge = bus.core_edges + 2 + WRITE_LEAD;
    change_edge = enable_edge + first + (kind == FLUSH_DISABLE ? 1 : 0);
    undo_edge   = change_edge + (kind == FLUSH_DISABLE ? second : WRITE_GAP_LEAST);
    flush_enable_edge = enable_edge;
    fork
      write_at(port, enable, enable_edge);
      if (kind != FLUSH_PLAIN)
        write_at(port, change, change_edge);
      if (kind != FLUSH_PLAIN)
        write_at(port, enable, undo_edge);
    join

    // Words from here on must all arrive
    traffic[port].idle_percent = 10;
    traffic[port].send_traffic(80, RATE_FULL, 15, 0);
    wait_stable_run(port, FLUSH_RUN_WINDOW);
    wait_drained(port, 4000, what);
    check_lane_events(port, 0);
    check_rate_in_use(port);
    disable_port(port);
    flush_starts++;
  endtask

  // Case A: the disable meets the first edge of Wait ready, at which
  // ctl_flush falls, and the enable follows at the least gap. A plain
  // start at 8 Gb/s gives that edge.
  task test_flush_restart();
    int wait_offset;

    restart_watch_start();
    flush_start(0, 1, FLUSH_PLAIN, 0, 0, "8 Gb/s");
    wait_offset = restart_wait_edge[0] - flush_enable_edge - 1;
    $display("flush_restart: %s", restart_history[0]);
    flush_start(0, 0, FLUSH_PLAIN, 0, 0, "12 Gb/s");
    flush_start(0, 1, FLUSH_DISABLE, wait_offset, WRITE_GAP_LEAST,
                $sformatf("8 Gb/s, disable at F0+%0d as Wait ready begins, enable at F0+%0d",
                          wait_offset, wait_offset + WRITE_GAP_LEAST));
    $display("flush_restart: %s", restart_history[0]);

    // Rate changed and undone at the least gap, in both directions, so
    // that every start switches the lane clock
    for (int offset = 12; offset <= 26; offset++)
      for (int rate = 0; rate < 2; rate++)
        flush_start(0, rate, FLUSH_RATE, offset, 0,
                    $sformatf("%0d Gb/s, other rate at A+%0d, undone at A+%0d", rate ? 8 : 12,
                              offset, offset + WRITE_GAP_LEAST));
    $display("flush_restart: %0d starts", flush_starts);
    check_irq_status("after the restarted flushes");
  endtask

  // Disable and enable over the first Flush at every start and gap, at
  // 8 and 12 Gb/s in turn, so that every start switches the lane clock.
  // The starts run from the earliest write to a few cycles into Wait
  // ready, as plain starts at both rates give it.
  localparam int FLUSH_GAP_MOST   = 20;
  localparam int FLUSH_PAST_WAIT  = 3;

  task test_flush_sweep();
    int last = 0;

    restart_watch_start();
    for (int rate = 1; rate >= 0; rate--) begin
      flush_start(0, rate, FLUSH_PLAIN, 0, 0, $sformatf("%0d Gb/s", rate ? 8 : 12));
      if (restart_wait_edge[0] - flush_enable_edge - 1 > last)
        last = restart_wait_edge[0] - flush_enable_edge - 1;
    end
    last += FLUSH_PAST_WAIT;
    $display("flush_sweep: disables from F0+%0d to F0+%0d, gaps from %0d to %0d", WRITE_GAP_LEAST - 1,
             last, WRITE_GAP_LEAST, FLUSH_GAP_MOST);
    for (int first = WRITE_GAP_LEAST - 1; first <= last; first++)
      for (int gap = WRITE_GAP_LEAST; gap <= FLUSH_GAP_MOST; gap++)
        for (int rate = 1; rate >= 0; rate--)
          flush_start(0, rate, FLUSH_DISABLE, first, gap,
                      $sformatf("%0d Gb/s, disable at F0+%0d, enable at F0+%0d", rate ? 8 : 12,
                                first, first + gap));
    $display("flush_sweep: %0d starts", flush_starts);
    check_irq_status("after the disables in the first flush");
  endtask

  // ----------------------------------------------------------------------
  // Lane reset in Run with a write near its end
  // ----------------------------------------------------------------------

  // R is the first edge after phy_rst0_n rises. Kind 0 writes the other
  // rate at R+offset, kind 1 a disable there and an enable at the least
  // gap. The tunnel queue is empty from the reset to the writes, so that
  // the disable cuts no packet, and the buffers still feed the lanes.
  localparam int      LANE_RATE          = 0;
  localparam int      LANE_REENABLE      = 1;
  localparam realtime LANE_RESET_OFFSET  = 0.3;

  int lane_restarts = 0;

  function string edge_text(string reference, int offset);
    if (offset < 0)
      return $sformatf("%s%0d", reference, offset);
    return $sformatf("%s+%0d", reference, offset);
  endfunction

  task count_lost_stripes(int port, string what);
    logic [31:0] value;
    int          lost;
    for (int k = 0; k < 2; k++) begin
      reg_read(port_address(port, k == 0 ? VSTRIPES : ASTRIPES), value);
      lost = int'(value) - scoreboards[port].stripes[k];
      if (lost < 0 || lost > LOST_STRIPES_MOST)
        restart_fail(port, $sformatf("%s reads %0d, %0d stripes more than the lanes delivered, expected 0 to %0d (%s)",
                                     k == 0 ? "VSTRIPES" : "ASTRIPES", value, lost, LOST_STRIPES_MOST, what));
      scoreboards[port].stripes[k] += lost;
      for (int lane = 0; lane < 4; lane++)
        scoreboards[port].consumed[k][lane] += lost;
    end
  endtask

  task lane_reset_restart(int port, int kind, int offset, string what);
    bit rate = pctrl[port][1];
    bit off_reached;
    int reset_edge;
    int release_edge;
    int write_edge;

    clear_lane_lost(port);
    traffic[port].idle_percent = 0;
    traffic[port].send_traffic(600, RATE_FULL, 15, 0);
    wait_accepted(port, 4000, what);
    scoreboards[port].allow_loss();
    restart_begin(port, 1, what);

    reset_edge = bus.core_edges + 1;
    wait_edge(reset_edge);
    #(LANE_RESET_OFFSET - STEP);
    release_edge = reset_edge + int'($ceil((LANE_RESET_OFFSET + PHY_RESET_TIME) / bus.core_period));
    write_edge   = release_edge + offset;
    fork
      begin
        lane_reset(port, PHY_RESET_TIME);
        if (bus.core_edges != release_edge - 1)
          restart_fail(port, $sformatf("the lane reset ended after edge %0d, expected %0d",
                                       bus.core_edges, release_edge - 1));
      end
      write_at(port, kind == LANE_RATE ? {3'b000, !rate, 1'b1} : {3'b000, rate, 1'b0}, write_edge);
      if (kind == LANE_REENABLE)
        write_at(port, {3'b000, rate, 1'b1}, write_edge + WRITE_GAP_LEAST);
    join

    // A disable that reached Off discarded what the port held. The stripes
    // that the lane reset lost in the lane FIFOs had been written, so
    // VSTRIPES and ASTRIPES may count up to a FIFO of stripes more than
    // the lanes delivered
    off_reached = kind == LANE_REENABLE && restart_off_edge[port] > write_edge;
    if (off_reached)
      scoreboards[port].disable_port();

    traffic[port].idle_percent = 20;
    traffic[port].send_traffic(1500, RATE_FULL, 15, 0);
    wait_stable_run(port, LANE_RUN_WINDOW);
    if (restart_losses[port] != 1)
      restart_fail(port, $sformatf("lane lost %0d times after one lane reset",
                                   restart_losses[port]));
    check_lane_events(port, 1);
    wait_drained(port, 6000, what);
    scoreboards[port].end_loss(LOST_STRIPES_MOST);
    if (off_reached)
      count_lost_stripes(port, what);
    check_rate_in_use(port);
    lane_restarts++;
  endtask

  // Case B: rate changed at every cycle from 8 before the end of the lane
  // reset to 16 after, from 8 to 12 Gb/s and back, then a disable and an
  // enable at once at 8 Gb/s
  task test_lane_restart();
    restart_watch_start();
    start_port(0, 1);
    for (int offset = -8; offset <= 16; offset++)
      for (int rate = 1; rate >= 0; rate--)
        lane_reset_restart(0, LANE_RATE, offset,
                           $sformatf("lane reset in Run at %0d Gb/s, other rate at %s", rate ? 8 : 12,
                                     edge_text("R", offset)));
    for (int offset = -8; offset <= 16; offset++)
      lane_reset_restart(0, LANE_REENABLE, offset,
                         $sformatf("lane reset in Run at 8 Gb/s, disable at %s, enable at %s",
                                   edge_text("R", offset), edge_text("R", offset + WRITE_GAP_LEAST)));
    $display("lane_restart: %0d lane resets", lane_restarts);
    stop_traffic();
    wait_drained(0, 30000, "after the lane reset restarts");
    check_port_registers(0, "after the lane reset restarts");
    check_irq_status("after the lane reset restarts");
  endtask
