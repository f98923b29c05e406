// ======================================================================
// sync_2ff.sv
// Two-stage synchronizer for a single bit
// ======================================================================

module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= d;
      sync_q2 <= sync_q1;
    end
  end

  assign q = sync_q2;

endmodule
