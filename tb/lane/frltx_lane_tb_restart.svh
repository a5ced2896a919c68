// ======================================================================
// frltx_lane_tb_restart.svh  Core reset during a lane clock switch
// ======================================================================

  // ----------------------------------------------------------------------
  // Ready after a core reset
  // ----------------------------------------------------------------------

  localparam int      RESTART_DELAY_FIRST = 5;
  localparam int      RESTART_DELAY_LAST  = 13;
  localparam int      RESTART_VARIANTS    = 3;
  localparam realtime RESTART_SETTLE      = 0.1;

  bit    restart_checking = 0;
  bit    restart_armed = 0;
  int    restart_first_edge = 0;
  int    restart_release_edge = -1;
  int    restart_resets = 0;
  string restart_case = "";

  // From the first edge that samples core_rst_n low until the partition
  // samples ctl_flush low, ctl_lane_ready is 0 (interface, section 6.1).
  // The check runs before the core side checks of the same edge.
  always @(posedge core_clk) begin
    bit reset_low;
    bit flush_low;
    bit first;
    reset_low = !core_rst_n;
    flush_low = core_rst_n && !ctl_flush;
    first     = reset_low && !restart_armed;
    if (reset_low)
      restart_armed = 1;
    if (flush_low)
      restart_armed = 0;
    #(RESTART_SETTLE);
    if (first) begin
      restart_first_edge   = core_edge;
      restart_release_edge = -1;
      restart_resets++;
    end
    if (restart_armed && !reset_low && restart_release_edge < 0)
      restart_release_edge = core_edge;
    if (checks_on && restart_checking && restart_armed && ctl_lane_ready)
      fail(restart_release_edge < 0 ?
           $sformatf("restart: ctl_lane_ready high at edge K+%0d of a core reset (%s)",
                     core_edge - restart_first_edge, restart_case) :
           $sformatf("restart: ctl_lane_ready high at edge M+%0d after a core reset, before the partition samples ctl_flush low (%s)",
                     core_edge - restart_release_edge, restart_case));
  end

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  // The lane is idle and ready with ctl_flush low when ctl_rate_sel
  // changes, and delay cycles later a core reset of the minimum length
  // begins, with ctl_flush high from then on. Variant 0 switches from 0 to
  // 1 and returns the select to 0 with the reset, as the top does,
  // variant 1 keeps it at 1, and variant 2 switches from 1 to 0.
  task automatic run_restart(int seed);
    bit rate = seed % 2 == 0;
    power_up();
    restart_checking = 1;
    for (int variant = 0; variant < RESTART_VARIANTS; variant++)
      for (int delay = RESTART_DELAY_FIRST; delay <= RESTART_DELAY_LAST; delay++) begin
        bit from = variant == 2;
        restart_case = $sformatf("ctl_rate_sel %0d to %0d %0d cycles before the reset", from, !from,
                                 delay);
        if (variant == 0)
          restart_case = {restart_case, ", 0 in the reset"};
        port_open(from);
        core_step(random_range(2, 20));

        // Ready falls while the switch hands over
        hold_requested = 1;
        lane_known     = 0;
        ctl_rate_sel   = !from;
        core_step(delay);
        core_reset_begin();
        if (variant == 1)
          ctl_rate_sel = 1;
        core_step(16);
        core_rst_n = 1;
        core_step(random_range(0, 10));
      end

    port_start(rate);
    wait_blocks(1);
    port_stop();
    core_step(64);
    if (restart_resets != RESTART_VARIANTS * (RESTART_DELAY_LAST - RESTART_DELAY_FIRST + 1) + 1)
      fail($sformatf("bench: %0d core resets seen, expected %0d", restart_resets,
                     RESTART_VARIANTS * (RESTART_DELAY_LAST - RESTART_DELAY_FIRST + 1) + 1));
  endtask
