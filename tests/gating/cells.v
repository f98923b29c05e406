// ======================================================================
// cells.v
// Kit cell models and stubs for the gating check
// ======================================================================

`ifdef GATING_STUBS

(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sg13g2_mux2_1 (input A0, input A1, input S, output X);
endmodule

`else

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

module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule

`endif
