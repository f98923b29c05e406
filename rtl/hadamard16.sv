// ======================================================================
// hadamard16.sv
// Sixteen-point Hadamard transform over four butterfly passes
// ======================================================================

module hadamard16 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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
  logic [31:0] scaled [16];
  logic [15:0] clip;
  logic        done_q;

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
  // Registers
  // ====================================================================

  // All four passes store the full 39-bit sums. The last pass does not
  // scale or saturate on its way into the registers: the add, the
  // rounding and the range check in one cycle missed setup at the slow
  // corner by 0.93 ns.
  logic signed [38:0] h_wide;

  assign h_wide = 39'(h);

  // Two gates a register, open for its own load and for every pass
  for (genvar j = 0; j < 16; j++) begin : g_sum
    logic       write;
    logic       open;
    logic [1:0] sum_clk;
    logic [38:0] next;

    assign write = load & (index == 4'(j));
    assign open  = write | pass;
    assign next  = load ? h_wide : butterfly[j];

    clk_gate u_cg_sum_0 (.clk(clk), .enable(open), .scan_en(scan_en), .gclk(sum_clk[0]));
    clk_gate u_cg_sum_1 (.clk(clk), .enable(open), .scan_en(scan_en), .gclk(sum_clk[1]));

    always_ff @(posedge sum_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        sum_q[j][19:0] <= 20'd0;
      end else if (write || (pass && !load)) begin
        sum_q[j][19:0] <= next[19:0];
      end
    end

    always_ff @(posedge sum_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        sum_q[j][38:20] <= 19'd0;
      end else if (write || (pass && !load)) begin
        sum_q[j][38:20] <= next[38:20];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= pass & last;
    end
  end

  // ====================================================================
  // Scale by 1/4 and saturate on the way out
  // ====================================================================

  // w = sat_32((e + 2) >>> 2). Only bits 33 to 2 of e + 2 reach w, and
  // e + 2 carries into bit 2 exactly when bit 1 of e is set, so the
  // rounding is a 32-bit increment. The range checks compare e itself:
  // (e + 2) >>> 2 > 2^31 - 1 when e >= 2^33 - 2, and
  // (e + 2) >>> 2 < -2^31 when e < -2^33 - 2.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      scaled[j] = sum_q[j][33:2] + 32'(sum_q[j][1]);
      if (sum_q[j] >= 39'sh2_0000_0000 - 39'sd2) begin
        w[j]    = 32'h7FFF_FFFF;
        clip[j] = 1'b1;
      end else if (sum_q[j] < -39'sh2_0000_0000 - 39'sd2) begin
        w[j]    = 32'h8000_0000;
        clip[j] = 1'b1;
      end else begin
        w[j]    = scaled[j];
        clip[j] = 1'b0;
      end
    end
  end

  // Valid in the cycle after the last pass, when w holds the result.
  assign clipped = done_q & (|clip);

endmodule
