// ======================================================================
// spacing_allowed_bad.sv
// Wrong start-spacing list for make spacing-check
// ======================================================================
// make spacing-check SLOT_SCHED=tests/cases/slot_spacing_bad/spacing_allowed_bad.sv
// must fail, because 8'd151 stands where the line program gives 8'd152.

module spacing_allowed_bad #(
  parameter int LANES = 2
) (
  input  logic [7:0] spacing,
  output logic       allowed_out
);

  localparam int SLOT_PERIOD = 144;

  function automatic logic spacing_allowed(input logic [7:0] spacing);
    logic allowed;
    allowed = (spacing >= 8'(SLOT_PERIOD));
    if (LANES == 2) begin
      case (spacing)
        8'd145, 8'd146, 8'd147, 8'd148, 8'd149, 8'd150, 8'd151, 8'd155, 8'd157: allowed = 1'b0;
        default: ;
      endcase
    end
    return allowed;
  endfunction

  assign allowed_out = spacing_allowed(spacing);

endmodule
