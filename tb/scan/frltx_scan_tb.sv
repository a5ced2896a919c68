// ======================================================================
// frltx_scan_tb.sv         Scan flush through every chain of a netlist
// ======================================================================

`timescale 1ns / 1ps

module frltx_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif

  localparam realtime PERIOD       = 10.0;
  localparam realtime DRIVE_AT     = 1.0;
  localparam realtime RISE_AT      = 5.0;
  localparam realtime SAMPLE_AT    = 9.0;
  localparam int      MAX_CYCLES   = 8192;
  localparam int      LEADING_BITS = 16;
  localparam int      MARGIN       = 64;
  localparam int      SHOWN        = 5;

  // ----------------------------------------------------------------------
  // Test pins
  // ----------------------------------------------------------------------

  reg               scan_clk  = 1'b0;
  reg               scan_mode = 1'b1;
  reg               scan_en   = 1'b1;
  reg               reset_n   = 1'b1;
  reg  [CHAINS-1:0] scan_in   = '0;
  wire [CHAINS-1:0] scan_out;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  // The functional clock pins are held low, since the test muxes pass
  // scan_clk to every clock root.
`ifdef SCAN_TOP
  frltx dut (
    .core_clk   (1'b0),
    .core_rst_n (reset_n),
    .phy_a_clk0 (1'b0),
    .phy_a_clk1 (1'b0),
    .phy_b_clk0 (1'b0),
    .phy_b_clk1 (1'b0),
    .phy_rst0_n (reset_n),
    .phy_rst1_n (reset_n),
    .tun0_valid (1'b0),
    .tun0_data  (64'h0),
    .tun0_ready (),
    .tun1_valid (1'b0),
    .tun1_data  (64'h0),
    .tun1_ready (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (),
    .reg_rdata  (),
    .reg_irq    (),
    .phy_data0  (),
    .phy_data1  (),
    .phy_data2  (),
    .phy_data3  (),
    .phy_data4  (),
    .phy_data5  (),
    .phy_data6  (),
    .phy_data7  (),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // Alone, the lane takes scan_clk on all three clock pins, as the top's
  // test muxes give it.
  frltx_lane dut (
    .core_clk       (scan_clk),
    .core_rst_n     (reset_n),
    .phy_a_clk      (scan_clk),
    .phy_b_clk      (scan_clk),
    .phy_rst_n      (reset_n),
    .fifo_wr_en     (1'b0),
    .fifo_wr_data   (72'h0),
    .fifo_space     (),
    .ctl_lane_id    (3'd0),
    .ctl_rate_sel   (1'b0),
    .ctl_flush      (1'b0),
    .ctl_train_en   (1'b0),
    .ctl_train_sel  (2'd0),
    .ctl_start_req  (1'b0),
    .ctl_lane_ready (),
    .ctl_overflow   (),
    .ctl_underrun   (),
    .rel_start_out  (),
    .rel_start_in   (1'b0),
    .phy_data       (),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------

  integer length   [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  bit     pattern  [0:CHAINS-1][0:MAX_CYCLES-1];
  integer checked  [0:CHAINS-1];
  integer wrong    [0:CHAINS-1];
  integer unknown  [0:CHAINS-1];
  integer failures = 0;

  task automatic fail(input string message);
    $display("SCAN FAIL  %s", message);
    failures = failures + 1;
  endtask

  task automatic read_table(output integer longest);
    string  path;
    integer file;
    integer count;
    integer index;
    integer flops;
    integer invert;
    integer rows;

    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = -1;
    longest = 0;
    rows    = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    forever begin
      count = $fscanf(file, "%d %d %d\n", index, flops, invert);
      if (count == -1)
        break;
      if (count != 3) begin
        fail($sformatf("%s: unparsed row after %0d rows", path, rows));
        break;
      end
      if (index < 0 || index >= CHAINS || length[index] != -1 || flops < 1 || invert < 0 || invert > 1) begin
        fail($sformatf("%s: bad row %0d %0d %0d", path, index, flops, invert));
        break;
      end
      length[index]   = flops;
      inverted[index] = invert;
      if (flops > longest)
        longest = flops;
      rows = rows + 1;
    end
    $fclose(file);

    if (rows != CHAINS)
      fail($sformatf("%s holds %0d chains, the design has %0d", path, rows, CHAINS));
  endtask

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------

  // Each chain gets 0011 repeated, then PRBS-31 from a seed of its own.
  task automatic make_patterns(input integer cycles);
    bit [30:0] state;
    bit        feedback;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2A5C_1F37 ^ (chain * 31'h0101_0421);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < LEADING_BITS) begin
          pattern[chain][cycle] = cycle[1];
        end else begin
          feedback = state[30] ^ state[27];
          state    = {state[29:0], feedback};
          pattern[chain][cycle] = feedback;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Flush
  // ----------------------------------------------------------------------

  // Scan flops have no reset, so the reset pins must not change what the
  // chains shift. The stream, longer than twice the longest chain, runs
  // its first half with every reset pin released and its second half
  // with every reset pin asserted.
  initial begin
    integer longest;
    integer cycles;
    integer half;
    integer source;
    bit     expected;

    read_table(longest);
    cycles = 2 * (longest + MARGIN);
    half   = cycles / 2;
    if (failures == 0 && cycles > MAX_CYCLES)
      fail($sformatf("%0d cycles exceed the bench's %0d", cycles, MAX_CYCLES));

    if (failures == 0) begin
      make_patterns(cycles);
      for (int chain = 0; chain < CHAINS; chain++) begin
        checked[chain] = 0;
        wrong[chain]   = 0;
        unknown[chain] = 0;
      end

      for (int cycle = 0; cycle < cycles; cycle++) begin
        #(DRIVE_AT);
        if (cycle == half)
          reset_n = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle];

        #(RISE_AT - DRIVE_AT);
        scan_clk = 1'b1;

        // After rising edge cycle + 1, the chain's last flop holds the
        // bit that went in length - 1 edges earlier.
        #(SAMPLE_AT - RISE_AT);
        for (int chain = 0; chain < CHAINS; chain++) begin
          source = cycle + 1 - length[chain];
          if (source >= 0) begin
            expected = pattern[chain][source] ^ inverted[chain][0];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              if ($isunknown(scan_out[chain]))
                unknown[chain] = unknown[chain] + 1;
              else
                wrong[chain] = wrong[chain] + 1;
              if (wrong[chain] + unknown[chain] <= SHOWN)
                $display("SCAN MISMATCH  chain %0d edge %0d bit %0d expected %b got %b",
                         chain, cycle + 1, source, expected, scan_out[chain]);
            end
          end
        end

        #(PERIOD - SAMPLE_AT);
        scan_clk = 1'b0;
      end

      // Summary
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN CHAIN  %0d flops %0d inverted %0d checked %0d wrong %0d unknown %0d",
                 chain, length[chain], inverted[chain], checked[chain], wrong[chain], unknown[chain]);
        if (checked[chain] <= length[chain])
          fail($sformatf("chain %0d: %0d bits checked, not more than its %0d flops",
                         chain, checked[chain], length[chain]));
        if (wrong[chain] != 0 || unknown[chain] != 0)
          fail($sformatf("chain %0d: %0d wrong and %0d unknown bits at scan_out",
                         chain, wrong[chain], unknown[chain]));
      end
    end

    if (failures == 0)
      $display("SCAN PASS  %0d chains, %0d edges", CHAINS, cycles);
    else
      $display("SCAN FAIL  %0d failures", failures);
    $finish;
  end

endmodule
