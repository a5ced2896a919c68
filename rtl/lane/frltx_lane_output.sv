// ======================================================================
// frltx_lane_output.sv     PHY output register of two line characters
// ======================================================================

module frltx_lane_output (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        training_active,
  input  logic [35:0] pattern,
  input  logic        characters_valid,
  input  logic [35:0] line,
  output logic [35:0] phy_data
);

  logic [35:0] phy_data_q;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n)
      phy_data_q <= 36'd0;
    else if (training_active)
      phy_data_q <= pattern;
    else if (characters_valid)
      phy_data_q <= line;
    else
      phy_data_q <= 36'd0;
  end

  assign phy_data = phy_data_q;

endmodule
