// ======================================================================
// frltx_clock_mux.sv       Test mux of scan_clk into a clock root
// ======================================================================

module frltx_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // Kit cells keep the mux a fixed structure that constraints can name
  INVx1_ASAP7_75t_R u_inv (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
