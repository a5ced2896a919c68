// ======================================================================
// frltx_tb_test_restart.svh  Enable written before the port reaches Off
// ======================================================================

  // ----------------------------------------------------------------------
  // enable_restart: a disable cuts the tunnel stream, and the enable comes
  // in Run's first 32 cycles, in Stop or near the end of Stop
  // ----------------------------------------------------------------------

  localparam int CUT_RUN      = 0;
  localparam int CUT_STOP     = 1;
  localparam int CUT_STOP_END = 2;
  localparam int CUT_CASES    = 3;

  // Edges from Run to the disable, and from the disable to the enable
  localparam int RESTART_DISABLE_EDGE  = 7;
  localparam int RESTART_SPACING_LEAST = 5;
  localparam int RESTART_RUN_LAST      = RUN_LEAST_CYCLES + 1;

  // Edges from the last stripe on the pins to the end of Stop, and the
  // sweep of the enable across that end
  localparam int RESTART_END_FIRST = 30;
  localparam int RESTART_END_LAST  = 53;

  // A restart discards at most what a port accepts with its drain stopped
  localparam int HELD_VIDEO_STRIPES_MOST     = (VIDEO_ACCEPTED_LEAST + READY_LAG_WORDS) / 4;
  localparam int HELD_SECONDARY_STRIPES_MOST = (AUXILIARY_ACCEPTED_LEAST + READY_LAG_WORDS) / 4;

  // Packets before a cut carry this rate, and those after it another
  localparam logic [23:0] RESTART_RATE = 24'hF00000;

  int restart_rounds [CUT_CASES];
  int restart_video_cuts [CUT_CASES];
  int restart_tail_cuts [CUT_CASES];
  int restart_confirmed [CUT_CASES];
  int restart_near_end;
  bit cut_video;
  bit cut_tail;

  function string cut_name(int cut);
    case (cut)
      CUT_RUN:  return "Run";
      CUT_STOP: return "Stop";
      default:  return "the end of Stop";
    endcase
  endfunction

  function string stripe_kind(int index);
    if (index == 0)
      return "video";
    return "secondary";
  endfunction

  // Returns just after the given edge, or at once if it has passed
  task wait_for_edge(int edge_number);
    while (bus.core_edges < edge_number) begin
      @(posedge bus.core_clk);
      #(STEP);
    end
  endtask

  // Writes PCTRL.enable of port 0 and gives the edge at which it applies.
  // Ready falls at A+2 of a disable, so the source is told of it after
  // that edge unless the port has been enabled again.
  task write_enable(bit enable, output int applied);
    pctrl[0][0] = enable;
    if (enable)
      traffic[0].enabled = 1;
    reg_write(port_address(0, PCTRL), 32'(pctrl[0]));
    applied = register_port.ack_edge - 1;
    if (!enable)
      fork
        begin
          wait_for_edge(applied + 2);
          if (!pctrl[0][0])
            traffic[0].enabled = 0;
        end
      join_none
  endtask

  // A packet of either kind first, then a timestamp of the round's rate,
  // then both kinds, so that stripes of each kind follow a restart
  function void queue_restart_traffic(int words, logic [23:0] rate);
    frltx_tb_port_traffic source = traffic[0];
    int                   target = source.queue.size() + words;
    int                   first = random_range(0, 2);

    if (first == 0)
      source.send_packet(HEADER_VIDEO, random_range(1, 255));
    else if (first == 1)
      source.send_packet(HEADER_SECONDARY, 4 * random_range(1, 63));
    source.send_packet(HEADER_TIMESTAMP, 0, rate);
    while (source.queue.size() < target) begin
      if (random_range(0, 1) == 0)
        source.send_packet(HEADER_VIDEO, random_range(1, 255));
      else
        source.send_packet(HEADER_SECONDARY, 4 * random_range(1, 63));
    end
    source.send_packet(HEADER_SECONDARY, 4 * random_range(1, 4));
    source.send_packet(HEADER_VIDEO, random_range(4, 255));
  endfunction

  // The port discards the words that it holds at the enable
  // (specification, section 8). The model drops the cut packet and the
  // words short of a stripe, and the lanes may skip the stripes that the
  // packer had not written, once and at the same stripe on every lane.
  function void discard_held();
    frltx_tb_port_scoreboard board = scoreboards[0];

    cut_video = board.remaining > 0 && board.payload_kind == HEADER_VIDEO;
    cut_tail  = board.remaining > 0 && board.payload_kind == HEADER_SECONDARY &&
                board.staged[1].size() != 0;
    $display("%0.3f ns: cut with %0d words of a packet of kind %0d left, %0d video and %0d secondary words short of a stripe",
             $realtime, board.remaining, board.remaining > 0 ? board.payload_kind : 0,
             board.staged[0].size(), board.staged[1].size());
    for (int k = 0; k < 2; k++)
      board.staged[k].delete();
    board.remaining = 0;
    board.allow_loss();
  endfunction

  // The tunnel words stop after the last one that the disable lets
  // through, at edge A+2, and the next ones wait for the enable
  task cut_stream(int applied, logic [23:0] rate);
    fork
      begin
        wait_for_edge(applied + 2);
        traffic[0].flush();
        discard_held();
        queue_restart_traffic(400, rate);
      end
    join_none
  endtask

  function void count_round(int cut, bit met);
    restart_rounds[cut]++;
    restart_confirmed[cut]  += met;
    restart_video_cuts[cut] += cut_video;
    restart_tail_cuts[cut]  += cut_tail;
  endfunction

  // Packets after the enable arrive whole and in order, the skipped
  // stripes were never written, and RATE and FILL follow the new packets
  task check_restart(string what);
    frltx_tb_port_scoreboard board = scoreboards[0];

    wait_drained(0, 20000, what);
    for (int k = 0; k < 2; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        board.loss_allowed[k][lane] = 0;
        if (board.loss_start[k][lane] != board.loss_start[k][0] ||
            board.loss_count[k][lane] != board.loss_count[k][0])
          fail($sformatf("port 0 lane %0d skipped %0d %s stripes from %0d, lane 0 %0d from %0d (%s)",
                         lane, board.loss_count[k][lane], stripe_kind(k),
                         board.loss_start[k][lane], board.loss_count[k][0], board.loss_start[k][0],
                         what));
      end
      if (board.loss_count[k][0] > (k ? HELD_SECONDARY_STRIPES_MOST : HELD_VIDEO_STRIPES_MOST))
        fail($sformatf("port 0 skipped %0d %s stripes, more than its buffers hold (%s)",
                       board.loss_count[k][0], stripe_kind(k), what));
      board.stripes[k] -= board.loss_count[k][0];
      for (int lane = 0; lane < 4; lane++)
        board.consumed[k][lane] -= board.loss_count[k][lane];
    end
    check_port_registers(0, what);
  endtask

  // Run from Off, a disable at the given edge of Run and an enable at the
  // given edge, or as soon after it as the register port allows
  task restart_in_run(int disable_edge, int enable_edge, logic [23:0] rate);
    int          cut = CUT_RUN;
    int          irq_before;
    int          run_edge;
    int          applied;
    int          enabled_edge;
    int          read_edge;
    logic [31:0] status;
    string       what;

    queue_restart_traffic(600, RESTART_RATE);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1 << IRQ_RELEASED);
    irq_before = register_port.irq_rise_edge;
    write_enable(1, applied);
    while (register_port.irq_rise_edge == irq_before) begin
      if (bus.core_edges - applied > 4000) begin
        fail("port 0 did not reach Run");
        return;
      end
      @(posedge bus.core_clk);
      #(STEP);
    end

    // Released bit at T+1, reg_irq at T+2, sampled at T+3
    run_edge = register_port.irq_rise_edge - 3;
    wait_for_edge(run_edge + disable_edge - 4);
    write_enable(0, applied);
    if (applied != run_edge + disable_edge)
      fail($sformatf("the disable applied at edge %0d of Run, %0d was asked for", applied - run_edge,
                     disable_edge));
    cut_stream(applied, rate);
    wait_for_edge(run_edge + enable_edge - 4);
    write_enable(1, enabled_edge);
    if (enabled_edge - run_edge >= RUN_LEAST_CYCLES)
      cut = CUT_STOP;
    what = $sformatf("disable at edge %0d of Run, enable at edge %0d", applied - run_edge,
                     enabled_edge - run_edge);
    $display("%0.3f ns: %s", $realtime, what);

    // Run goes on when the enable meets its first 32 cycles, and Stop
    // lasts at least 64 cycles
    read_at(0, PSTAT, status, read_edge);
    if (cut == CUT_RUN && status[2:0] != 3'(STATE_RUN))
      fail($sformatf("PSTAT %08h after a %s", status, what));
    if (cut == CUT_STOP && status[2:0] != 3'(STATE_STOP))
      fail($sformatf("PSTAT %08h after a %s", status, what));
    count_round(cut, 1);
    if (cut == CUT_STOP)
      wait_state(0, STATE_RUN, 4000, what);
    check_restart(what);
    disable_port(0);
  endtask

  // Run with a video backlog, so that the lane FIFOs hold data stripes
  // when the disable moves the port to Stop. The enable follows the
  // disable (CUT_STOP), or the last stripe on the pins (CUT_STOP_END), by
  // the given edges.
  task restart_in_stop(int cut, int enable_edge, logic [23:0] rate);
    int          applied;
    int          enabled_edge;
    int          last_edge;
    int          read_edge;
    int          state_edge [2];
    logic [31:0] status [2];
    logic [31:0] video;
    logic [31:0] secondary;
    string       what;

    queue_restart_traffic(1500, RESTART_RATE);
    #(800.0);
    write_enable(0, applied);
    cut_stream(applied, rate);
    if (cut == CUT_STOP) begin
      wait_for_edge(applied + enable_edge - 4);
      what = $sformatf("enable %0d edges after a disable in Run", enable_edge);
    end else begin
      wait_state(0, STATE_STOP, 200, "disable");
      reg_read(port_address(0, VSTRIPES), video);
      reg_read(port_address(0, ASTRIPES), secondary);
      while (scoreboards[0].consumed[0][0] < int'(video) ||
             scoreboards[0].consumed[1][0] < int'(secondary)) begin
        if (bus.core_edges - applied > 3000) begin
          fail("port 0: the stripes written before Stop did not arrive");
          return;
        end
        @(posedge bus.core_clk);
        #(STEP);
      end
      last_edge = bus.core_edges;
      wait_for_edge(last_edge + enable_edge - 4);
    end
    write_enable(1, enabled_edge);
    if (cut == CUT_STOP_END)
      what = $sformatf("enable %0d edges after the last stripe in Stop", enabled_edge - last_edge);
    $display("%0.3f ns: %s, at edge %0d of the disable", $realtime, what, enabled_edge - applied);

    // The state after the enable tells whether it met Stop, and the next
    // state how close to its end
    for (int index = 0; index < 2; index++) begin
      read_at(0, PSTAT, status[index], read_edge);
      state_edge[index] = read_edge - 2;
    end
    count_round(cut, status[0][2:0] == 3'(STATE_STOP));
    if (status[0][2:0] == 3'(STATE_STOP)) begin
      if (status[1][2:0] != 3'(STATE_STOP)) begin
        restart_near_end++;
        $display("%0.3f ns: the enable met Stop %0d to %0d edges before its end", $realtime,
                 state_edge[0] - enabled_edge, state_edge[1] - enabled_edge);
      end
    end
    wait_state(0, STATE_RUN, 4000, what);
    check_restart(what);
  endtask

  task test_enable_restart();
    int round = 0;

    start_port(1, 0);
    traffic[1].idle_percent = 30;
    traffic[1].send_traffic(1500, RATE_FULL);
    for (int cut = 0; cut < CUT_CASES; cut++) begin
      restart_rounds[cut]     = 0;
      restart_video_cuts[cut] = 0;
      restart_tail_cuts[cut]  = 0;
      restart_confirmed[cut]  = 0;
    end
    restart_near_end = 0;

    // Run's first 32 cycles at 8 Gb/s, the disable early or late
    pctrl[0][1] = 1;
    lane_status[0].set_rate(1);
    lane_status[0].end_previous_rate($realtime);
    traffic[0].idle_percent = 10;
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1 << IRQ_RELEASED);
    for (int enable_edge = RESTART_DISABLE_EDGE + RESTART_SPACING_LEAST;
         enable_edge <= RESTART_RUN_LAST; enable_edge++) begin
      round++;
      restart_in_run(enable_edge % 2 ? enable_edge - RESTART_SPACING_LEAST : RESTART_DISABLE_EDGE,
                     enable_edge, RESTART_RATE + 24'(round));
    end
    reg_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // Stop, from its first cycles on, then across its end
    start_port(0, 1);
    for (int enable_edge = RESTART_SPACING_LEAST; enable_edge < 200; enable_edge += 45) begin
      round++;
      restart_in_stop(CUT_STOP, enable_edge, RESTART_RATE + 24'(round));
    end
    for (int enable_edge = RESTART_END_FIRST; enable_edge <= RESTART_END_LAST; enable_edge++) begin
      round++;
      restart_in_stop(CUT_STOP_END, enable_edge, RESTART_RATE + 24'(round));
    end

    for (int cut = 0; cut < CUT_CASES; cut++) begin
      $display("restart in %s: %0d rounds, %0d met it, %0d cut video packets, %0d cut secondary packets short of a stripe",
               cut_name(cut), restart_rounds[cut], restart_confirmed[cut], restart_video_cuts[cut],
               restart_tail_cuts[cut]);
      if (restart_confirmed[cut] == 0 || restart_video_cuts[cut] == 0 || restart_tail_cuts[cut] == 0)
        fail($sformatf("no restart in %s met it with a cut video packet and with a cut secondary packet short of a stripe",
                       cut_name(cut)));
    end
    $display("restart near the end of Stop: %0d rounds", restart_near_end);
    if (restart_near_end == 0)
      fail("no enable met Stop in its last edges");
    irq_expected[IRQ_RELEASED] = 1;
    traffic[0].send_packet(HEADER_TIMESTAMP, 0, RATE_FULL);
    traffic[0].send_traffic(300, RATE_FULL);
    finish_ports("after the restarts");
  endtask
