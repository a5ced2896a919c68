// ======================================================================
// frltx_rate_switch_checks.svh  Pulse, restart and scenario of the run
// ======================================================================

  int failures;
  int pulse_failures;

  function automatic logic [17:0] control(logic [15:0] body);
    return {~(^body[15:8]), ~(^body[7:0]), body};
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures - pulse_failures <= 40)
      $display("TIMED FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // ----------------------------------------------------------------------
  // Pulses at each switch
  // ----------------------------------------------------------------------

  // Three views of every switch: the OR cell's output pin as simulated
  // with its SDF delays, and two zero-delay views of its input pins.
  // A delay path rejects any pulse shorter than its own delay, so a runt
  // at the gates would vanish from the output pin; the input views still
  // show it.
  localparam int VIEWS = 3;
  localparam realtime SETTLE = 100.0;
  localparam realtime HANDOVER_WINDOW = 5.0;

  bit      measuring;
  wire [LANES-1:0] or_inputs   = or_a | or_b;
  wire [LANES-1:0] gate_inputs = (gate_a_clock & gate_a_enable) | (gate_b_clock & gate_b_enable);

  string   view_name [VIEWS] = '{"u_clock_switch/u_or/Y", "u_or inputs A|B", "u_gate_a/u_gate_b inputs"};
  realtime least [VIEWS][LANES][2][2];
  int      pulses [VIEWS][LANES];
  int      unknown [LANES];
  realtime enable_change [LANES];

  initial
    for (int v = 0; v < VIEWS; v++)
      for (int lane = 0; lane < LANES; lane++)
        for (int level = 0; level < 2; level++)
          for (int window = 0; window < 2; window++)
            least[v][lane][level][window] = 1.0e9;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pulse
    always @(gate_a_enable[lane] or gate_b_enable[lane])
      enable_change[lane] = $realtime;

    for (genvar v = 0; v < VIEWS; v++) begin : g_view
      wire     value = v == 0 ? switch_out[lane] : v == 1 ? or_inputs[lane] : gate_inputs[lane];
      realtime last = -1.0;
      realtime width;
      int      window;
      logic    level;

      always @(value or measuring) begin
        if (!measuring) begin
          last = -1.0;
        end else if (value !== 1'b0 && value !== 1'b1) begin
          if (v == 0)
            unknown[lane]++;
          if (v == 0 && unknown[lane] <= 3)
            fail($sformatf("lane %0d switch output is unknown", lane));
          last = -1.0;
        end else if (value !== level) begin
          if (last >= 0.0) begin
            width  = $realtime - last;
            window = enable_change[lane] >= last - HANDOVER_WINDOW && enable_change[lane] <= $realtime;
            pulses[v][lane]++;
            if (width < least[v][lane][level][window])
              least[v][lane][level][window] = width;
            if (width < pulse_least - 0.0000005) begin
              failures++;
              pulse_failures++;
              if (pulse_failures <= 24)
                $display("TIMED FAIL at %0.3f ns: lane %0d %s %s pulse of %0.4f ns %s", $realtime, lane, view_name[v],
                         level ? "high" : "low", width, window ? "at a handover" : "between handovers");
            end
          end
          last = $realtime;
        end
        level = value;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Restarts
  // ----------------------------------------------------------------------

  localparam int STEPS = 16;

  bit      rate [PORTS];
  int      step_index [PORTS];
  int      step_state [PORTS][STEPS];
  bit      step_rate [PORTS][STEPS];

  // Source edge of the port's clock in use: count and time since it
  function automatic int source_edge(int port);
    return rate[port] ? edges_b[port] : edges_a[port];
  endfunction

  function automatic realtime source_after(int port);
    return $realtime - (rate[port] ? last_b[port] : last_a[port]);
  endfunction

  bit      pending [LANES];
  int      starts [LANES];
  int      start_edge [LANES][STEPS];
  realtime start_after [LANES][STEPS];
  int      start_step [LANES][STEPS];
  int      leg_target [LANES];
  int      legs [LANES];
  int      leg_edge [LANES][STEPS];
  realtime leg_after [LANES][STEPS];
  int      leg_step [LANES][STEPS];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_restart
    always @(posedge rel_start_in[lane])
      pending[lane] = 1;

    // First character of a block after the release, at the die pin
    always @(phy_data[lane])
      if (pending[lane] && phy_data[lane] === {control(16'hA381), control(16'h5C7E)}) begin
        if (starts[lane] < STEPS) begin
          start_edge[lane][starts[lane]]  = source_edge(lane / 4);
          start_after[lane][starts[lane]] = source_after(lane / 4);
          start_step[lane][starts[lane]]  = step_index[lane / 4];
        end
        starts[lane]++;
        pending[lane] = 0;
      end

    // First edge of the new leg at the switch output after a request
    always @(posedge switch_out[lane])
      if (leg_target[lane] >= 0 && (leg_target[lane] ? or_b[lane] : or_a[lane]) === 1'b1) begin
        if (legs[lane] < STEPS) begin
          leg_edge[lane][legs[lane]]  = source_edge(lane / 4);
          leg_after[lane][legs[lane]] = source_after(lane / 4);
          leg_step[lane][legs[lane]]  = step_index[lane / 4];
        end
        legs[lane]++;
        leg_target[lane] = -1;
      end
  end

  initial
    for (int lane = 0; lane < LANES; lane++)
      leg_target[lane] = -1;

  // ----------------------------------------------------------------------
  // Register port and tunnel traffic
  // ----------------------------------------------------------------------

  task automatic access(bit write, logic [9:0] address, logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    reg_req   = 1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do
      @(posedge sample_clk);
    while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(DRIVE_DELAY - SAMPLE_OFFSET);
    reg_req = 0;
    @(posedge core_clk);
  endtask

  task automatic write(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic read_state(int port, output logic [31:0] status);
    access(0, 10'(16 + 16 * port + 1), '0, status);
  endtask

  task automatic wait_state(int port, logic [2:0] state, bit check_rate);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_state(port, status);
      polls++;
    end while ((status[2:0] !== state || (check_rate && status[3] !== rate[port])) && polls < POLL_LIMIT);
    if (polls >= POLL_LIMIT)
      fail($sformatf("port %0d did not reach state %0d at rate %0d, PSTAT %08h", port, state, rate[port], status));
  endtask

  task automatic control_port(int port, bit enable, bit train, bit switching);
    if (switching)
      for (int lane = 4 * port; lane < 4 * port + 4; lane++)
        leg_target[lane] = rate[port];
    write(10'(16 + 16 * port), {27'h0, 2'd2, train, rate[port], enable});
  endtask

  // Video packets of 32 words with a full pixel rate
  int unsigned words_sent [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_source
    always @(posedge sample_clk) begin
      if (tun_valid[port] === 1'b1 && tun_ready[port] === 1'b1)
        words_sent[port]++;
      #(DRIVE_DELAY - SAMPLE_OFFSET);
      tun_valid[port] = core_rst_n;
      if (words_sent[port] == 0)
        tun_data[port] = {4'd3, 4'd0, 8'd0, 24'd0, 24'hFFFFFF};
      else if (words_sent[port] % 33 == 1)
        tun_data[port] = {4'd1, 4'd0, 8'd32, 48'd0};
      else
        tun_data[port] = {32'(port), 32'(words_sent[port])};
    end
  end

  // ----------------------------------------------------------------------
  // Scenario
  // ----------------------------------------------------------------------

  localparam int IDLE = 0, DATA = 1, TRAINING = 2, RESET = 3;

  function automatic string step_text(int port, int step);
    string state;
    case (step_state[port][step])
      IDLE:     state = "idle";
      DATA:     state = "data";
      TRAINING: state = "training";
      default:  state = "data, lane reset";
    endcase
    return $sformatf("%0d %s %s", step, state, step_rate[port][step] ? "12G to 8G" : "8G to 12G");
  endfunction

  task automatic name_step(int state);
    for (int port = 0; port < PORTS; port++) begin
      step_index[port]++;
      step_state[port][step_index[port]] = state;
      step_rate[port][step_index[port]]  = rate[port];
      $display("TIMED STEP  %0.1f ns  port %0d  %s", $realtime, port, step_text(port, step_index[port]));
    end
    $fflush();
  endtask

  task automatic toggle_rates();
    for (int port = 0; port < PORTS; port++)
      rate[port] = !rate[port];
  endtask

  task automatic wait_run_both();
    wait_state(0, 3'd4, 1);
    wait_state(1, 3'd4, 1);
  endtask

  // Port 0's lane reset falls just after the new leg of every lane of
  // the port has started (17.96 ns after the change in zero delay), and
  // port 1's inside the handover, after the old leg has stopped and
  // before the new one starts. The run fails if a reset meets another
  // state, so that a change of delays cannot move the case unseen.
  realtime reset_delay [PORTS] = '{21.0, 18.0};
  bit      reset_in_new_leg [PORTS] = '{1, 0};

  // Icarus does not wake on a bit picked by an automatic argument: with
  // @(rate_sel[4 * port]) both ports' copies woke on port 1's change, so
  // port 0's reset fell in Run, after its restart. The whole vector is
  // watched and the port's bit compared.
  task automatic reset_in_handover(int port);
    logic old_select;
    old_select = rate_sel[4 * port];
    do
      @(rate_sel);
    while (rate_sel[4 * port] === old_select);
    $display("TIMED NOTE  port %0d ctl_rate_sel changed at %0.3f ns", port, $realtime);
    #(reset_delay[port]);
    $display("TIMED NOTE  port %0d lane reset at %0.3f ns, enables a %b b %b", port, $realtime,
             {enable_a[4 * port + 3], enable_a[4 * port + 2], enable_a[4 * port + 1], enable_a[4 * port]},
             {enable_b[4 * port + 3], enable_b[4 * port + 2], enable_b[4 * port + 1], enable_b[4 * port]});
    begin
      logic [3:0] leg_a, leg_b, new_leg, old_leg;
      leg_a   = {enable_a[4 * port + 3], enable_a[4 * port + 2], enable_a[4 * port + 1], enable_a[4 * port]};
      leg_b   = {enable_b[4 * port + 3], enable_b[4 * port + 2], enable_b[4 * port + 1], enable_b[4 * port]};
      new_leg = rate_sel[4 * port] ? leg_b : leg_a;
      old_leg = rate_sel[4 * port] ? leg_a : leg_b;
      if (old_leg !== 4'b0000 || new_leg !== (reset_in_new_leg[port] ? 4'b1111 : 4'b0000))
        fail($sformatf("port %0d lane reset met old leg %b and new leg %b, expected %s", port, old_leg,
                       new_leg, reset_in_new_leg[port] ? "the new leg started" : "both legs stopped"));
    end
    phy_rst_n[port] = 0;
    #(LANE_RESET);
    phy_rst_n[port] = 1;
  endtask

  initial begin
    #(run_limit);
    fail("the run did not finish");
    $display("TIMED FAIL  run limit of %0.1f ns reached", run_limit);
    $finish;
  end

  int expected_starts;
  int last_step = STEPS;

  // A shorter run, for the bad inputs, ends after a given step
  task automatic step_done();
    expected_starts++;
    #(SETTLE);
    if (step_index[0] >= last_step) begin
      report();
      $finish;
    end
  endtask

  // The first block start of every lane, or a time-out
  task automatic wait_starts();
    realtime limit;
    bit      all;
    limit = $realtime + 2500.0;
    do begin
      #(10.0);
      all = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (starts[lane] < expected_starts + 1)
          all = 0;
    end while (!all && $realtime < limit);
  endtask

  initial begin
    void'($value$plusargs("last_step=%d", last_step));
    rate = '{0, 1};
    tun_valid = '{0, 0};
    tun_data  = '{64'h0, 64'h0};

    // Resets: the lane resets at their minimum with the clocks running
    #(60.0);
    phy_rst_n = '1;
    #(0.5);
    core_rst_n = 1;
    #(40.0);
    measuring = 1;

    // Start from reset (idle), port 1 moving to phy_b
    name_step(IDLE);
    control_port(0, 1, 0, 1);
    control_port(1, 1, 0, 1);
    wait_run_both();
    step_done();

    // Data, both ways
    repeat (2) begin
      toggle_rates();
      name_step(DATA);
      control_port(0, 1, 0, 1);
      control_port(1, 1, 0, 1);
      wait_run_both();
      step_done();
    end

    // Training, both ways. The pattern hides the block start, so the
    // first one after the pattern ends stands for the second switch.
    control_port(0, 1, 1, 0);
    control_port(1, 1, 1, 0);
    #(SETTLE);
    repeat (2) begin
      toggle_rates();
      name_step(TRAINING);
      control_port(0, 1, 1, 1);
      control_port(1, 1, 1, 1);
      wait_run_both();
      #(SETTLE);
    end
    control_port(0, 1, 0, 0);
    control_port(1, 1, 0, 0);
    wait_starts();
    expected_starts++;

    // Idle: the port is stopped, and the new rate is taken at enable
    repeat (2) begin
      control_port(0, 0, 0, 0);
      control_port(1, 0, 0, 0);
      wait_state(0, 3'd0, 0);
      wait_state(1, 3'd0, 0);
      toggle_rates();
      name_step(IDLE);
      control_port(0, 1, 0, 1);
      control_port(1, 1, 0, 1);
      wait_run_both();
      step_done();
    end

    // Data with a lane reset inside the handover
    toggle_rates();
    name_step(RESET);
    fork
      reset_in_handover(0);
      reset_in_handover(1);
      begin
        control_port(0, 1, 0, 1);
        control_port(1, 1, 0, 1);
      end
    join
    wait_run_both();
    step_done();

    report();
    $finish;
  end

  // ----------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------

  task automatic report();
    realtime overall [VIEWS];

    for (int v = 0; v < VIEWS; v++) begin
      overall[v] = 1.0e9;
      for (int lane = 0; lane < LANES; lane++) begin
        $display("TIMED PULSE  lane %0d  %-26s  %6d pulses  high %7.4f / %7.4f ns  low %7.4f / %7.4f ns  (at handover / between)",
                 lane, view_name[v], pulses[v][lane],
                 least[v][lane][1][1], least[v][lane][1][0], least[v][lane][0][1], least[v][lane][0][0]);
        for (int level = 0; level < 2; level++)
          for (int window = 0; window < 2; window++)
            if (least[v][lane][level][window] < overall[v])
              overall[v] = least[v][lane][level][window];
        if (pulses[v][lane] < 1000)
          fail($sformatf("lane %0d %s: only %0d pulses measured", lane, view_name[v], pulses[v][lane]));
      end
    end

    for (int lane = 0; lane < LANES; lane++)
      if (starts[lane] != expected_starts)
        fail($sformatf("lane %0d sent %0d first block characters, expected %0d", lane, starts[lane],
                       expected_starts));

    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < starts[4 * port] && i < STEPS; i++) begin
        string line;
        bit    same;
        line = "";
        same = 1;
        for (int lane = 4 * port; lane < 4 * port + 4; lane++) begin
          line = {line, $sformatf("  lane %0d edge %0d +%0.3f", lane, start_edge[lane][i], start_after[lane][i])};
          if (i >= starts[lane] || start_edge[lane][i] != start_edge[4 * port][i]
              || start_step[lane][i] != start_step[4 * port][i])
            same = 0;
        end
        $display("TIMED RESTART  port %0d  step %-28s %s  %s", port, step_text(port, start_step[4 * port][i]),
                 line, same ? "same edge" : "DIFFERENT EDGES");
        if (!same)
          fail($sformatf("port %0d restart %0d: the four lanes restart on different lane clocks", port, i));
      end
      for (int i = 0; i < legs[4 * port] && i < STEPS; i++) begin
        string line;
        line = "";
        for (int lane = 4 * port; lane < 4 * port + 4; lane++)
          line = {line, $sformatf("  lane %0d edge %0d +%0.3f", lane, leg_edge[lane][i], leg_after[lane][i])};
        $display("TIMED NEW LEG  port %0d  step %-28s %s", port, step_text(port, leg_step[4 * port][i]), line);
      end
    end

    if (words_sent[0] < 500 || words_sent[1] < 500)
      fail($sformatf("only %0d and %0d tunnel words were sent", words_sent[0], words_sent[1]));

    for (int v = 0; v < VIEWS; v++)
      $display("TIMED FIGURE  shortest pulse %-26s %0.4f ns", view_name[v], overall[v]);
    $display("TIMED FIGURE  words sent %0d and %0d, restarts per lane %0d, run %0.1f ns",
             words_sent[0], words_sent[1], expected_starts, $realtime);
    $display("TIMED FIGURE  pulses shorter than %0.3f ns: %0d", pulse_least, pulse_failures);
    if (failures == 0)
      $display("TIMED PASS  shortest switch output pulse %0.4f ns against %0.3f ns, every restart on one edge",
               overall[0], pulse_least);
    else
      $display("TIMED FAIL  %0d failures", failures);
  endtask
