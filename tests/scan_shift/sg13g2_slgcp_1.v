// ======================================================================
// sg13g2_slgcp_1.v
// Clock gate model for the scan shift testbench
// ======================================================================

// The cell's Liberty view describes it as a clock-gating state table, which
// the Liberty reader turns into no model, so its function is given here.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
