// ======================================================================
// frltx_tb_reset_tracker.svh  Core reset windows counted in core_clk edges
// ======================================================================

// With K the first edge that samples core_rst_n low and M the first edge
// that samples it high again, edges K+3 to M+3 must see tunN_ready and
// reg_ack low, and the core is live again from edge M+3. A low run of
// fewer than three edges has no stated effect and opens no window.
class frltx_tb_reset_tracker;

  int low_run = 0;
  int high_run = 1000;
  int previous_low_run = 0;
  bit window = 0;
  bit live = 1;
  int resets = 0;

  function void update(logic reset_n);
    if (!reset_n) begin
      if (low_run == 0)
        resets++;
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0)
        previous_low_run = low_run;
      low_run = 0;
      high_run++;
    end
    window = (!reset_n && low_run >= 4) ||
             (reset_n && high_run <= 4 && previous_low_run >= 3);
    live   = !((!reset_n && low_run >= 4) ||
               (reset_n && high_run <= 3 && previous_low_run >= 3));
  endfunction

endclass
