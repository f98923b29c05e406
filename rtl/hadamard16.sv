// ======================================================================
// hadamard16.sv
// Sixteen-point Hadamard transform over four butterfly passes
// ======================================================================

module hadamard16 (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              load,
  input  logic [3:0]        index,
  input  logic signed [34:0] h,

  input  logic              pass,
  input  logic              last,
  output logic [15:0][31:0] w,
  output logic              clipped
);

  logic signed [38:0] sum_q [16];
  logic signed [38:0] butterfly [16];
  logic signed [36:0] scaled [16];
  logic [31:0] saturated [16];
  logic [15:0] clip;

  // ====================================================================
  // One rank of eight butterflies
  // ====================================================================

  // Constant geometry: butterfly j reads registers 2j and 2j + 1 and
  // writes j and j + 8, so four passes leave e in natural order.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      butterfly[j]     = sum_q[2*j] + sum_q[2*j+1];
      butterfly[j + 8] = sum_q[2*j] - sum_q[2*j+1];
    end
  end

  // ====================================================================
  // Scale by 1/4 and saturate
  // ====================================================================

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      scaled[j] = 37'((butterfly[j] + 39'sd2) >>> 2);
      if (scaled[j] > 37'sh0_7FFF_FFFF) begin
        saturated[j] = 32'h7FFF_FFFF;
        clip[j]      = 1'b1;
      end else if (scaled[j] < -37'sh0_8000_0000) begin
        saturated[j] = 32'h8000_0000;
        clip[j]      = 1'b1;
      end else begin
        saturated[j] = scaled[j][31:0];
        clip[j]      = 1'b0;
      end
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        sum_q[j] <= 39'd0;
      end
    end else begin
      if (load) begin
        sum_q[index] <= {{4{h[34]}}, h};
      end else if (pass && last) begin
        for (int j = 0; j < 16; j++) begin
          sum_q[j] <= {{7{saturated[j][31]}}, saturated[j]};
        end
      end else if (pass) begin
        for (int j = 0; j < 16; j++) begin
          sum_q[j] <= butterfly[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      w[j] = sum_q[j][31:0];
    end
  end

  // Registered here, beside the sums, because the flag crosses the die to
  // out_tx. Valid in the cycle after the last pass.
  always_ff @(posedge clk) begin
    clipped <= pass & last & (|clip);
  end

endmodule
