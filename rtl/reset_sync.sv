// ======================================================================
// reset_sync.sv
// Reset synchronizer with test mode bypass
// ======================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_q1;
  logic stage_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q1 <= 1'b0;
      stage_q2 <= 1'b0;
    end else begin
      stage_q1 <= 1'b1;
      stage_q2 <= stage_q1;
    end
  end

  // Scan drives the reset pin directly in test mode
  assign rst_sync_n = test_mode ? rst_n : stage_q2;

endmodule
