// ======================================================================
// addr_unit.sv
// Tap addresses and Lagrange coefficients from the line position
// ======================================================================

module addr_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pos_valid,
  input  logic [5:0]  step,
  input  logic [31:0] pos,
  input  logic [8:0]  t,
  input  logic [2:0]  slot,
  input  logic        rate,

  output logic [10:0] tap_addr,
  output logic [31:0] c0,
  output logic [31:0] c1,
  output logic [31:0] c2,
  output logic [31:0] c3
);

  // ====================================================================
  // Step pipeline
  // ====================================================================

  // pos_valid starts one line; step[k] is its token k + 1 cycles later,
  // taken from slot_sched's token register of that stage. Lines come at
  // least eight cycles apart, so the shared multipliers and coefficient
  // registers are free again before the next one, and m_q holds its line's
  // fraction through every step.

  // ====================================================================
  // Position clamp and tap index
  // ====================================================================

  logic signed [31:0] position;
  logic signed [31:0] low_limit;
  logic signed [31:0] high_limit;
  logic [31:0]        clamped;
  logic [8:0]         delay;
  logic [15:0]        fraction;
  logic [8:0]         index;
  logic [8:0]         index_q;
  logic [8:0]         index_mask;
  logic [8:0]         mask;
  logic [1:0]         slot_high_q;
  logic               slot_low_q;
  logic               rate_q;
  logic [15:0]        m_q;
  logic               position_clk;

  assign position   = $signed(pos);
  assign low_limit  = 32'sd131072;
  assign high_limit = rate ? 32'sh01FD_FFFF : 32'sh00FD_FFFF;
  assign index_mask = rate ? 9'h1FF : 9'h0FF;
  assign mask       = {rate_q, 8'hFF};

  always_comb begin
    if (position < low_limit) begin
      clamped = low_limit;
    end else if (position > high_limit) begin
      clamped = high_limit;
    end else begin
      clamped = position;
    end
  end

  assign delay    = clamped[24:16];
  assign fraction = clamped[15:0];

  // Tap k reads index t - (D - 1 + k); index holds tap 0
  assign index = (t - delay + 9'd1) & index_mask;

  function automatic logic [10:0] bank_address(input logic [8:0] tap_index,
                                               input logic [1:0] slot_high,
                                               input logic slot_low,
                                               input logic mode);
    logic [10:0] address;
    if (mode) begin
      address = {slot_high, tap_index};
    end else begin
      address = {slot_high, slot_low, tap_index[7:0]};
    end
    return address;
  endfunction

  // Taps leave in the order 1, 2, 0, 3
  logic [8:0] index_next;

  always_comb begin
    if (step[4]) begin
      index_next = (index_q - 9'd3) & mask;
    end else if (step[1]) begin
      index_next = index_q;
    end else begin
      index_next = (index_q - 9'd2) & mask;
    end
  end

  clk_gate u_cg_position (.clk(clk), .enable(pos_valid), .scan_en(scan_en), .gclk(position_clk));

  always_ff @(posedge position_clk) begin
    if (pos_valid) begin
      m_q         <= fraction;
      slot_high_q <= rate ? slot[1:0] : slot[2:1];
      slot_low_q  <= slot[0];
      rate_q      <= rate;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid) begin
      index_q  <= index;
      tap_addr <= bank_address((index - 9'd1) & index_mask, rate ? slot[1:0] : slot[2:1],
                               slot[0], rate);
    end else if (step[0] || step[1] || step[4]) begin
      tap_addr <= bank_address(index_next, slot_high_q, slot_low_q, rate_q);
    end
  end

  // ====================================================================
  // Lagrange products
  // ====================================================================

  // With s = m^2 and mc = m - 2^17:
  //   Q0 = s*mc - 2^16*m*mc   Q1 = s*mc - 2^32*mc
  //   Q2 = s*mc + 2^16*m*mc   Q3 = m*s - 2^32*m
  // s*mc and m*s are each formed from the two 16-bit halves of s, on one
  // pair of multipliers used in two successive cycles.
  //
  // Registers hold only bits that no other register holds. m*mc = s - 2^17*m,
  // so s and m*mc agree in bits 16 to 0, where bit 1 is 0 and bit 0 is m[0].
  // m*mc lies in (-2^32, 0], and the halves' products in 34 bits.
  logic signed [17:0] mc;
  logic [31:0]        square;
  logic signed [35:0] p2;
  logic [31:17]       square_q;
  logic [32:2]        p2_q;
  logic [16:0]        half_b_q;
  logic signed [17:0] half_b;
  logic signed [33:0] half_high;
  logic signed [33:0] half_low;
  logic signed [33:0] half_high_q;
  logic signed [33:0] half_low_q;
  logic signed [50:0] halves_sum;
  logic [1:0]         square_clk;
  logic               factor_clk;
  logic [3:0]         halves_clk;
  logic [31:0]        square_next;
  logic signed [35:0] p2_next;

  assign mc          = $signed({2'b10, m_q});
  assign square_next = m_q * m_q;
  assign p2_next     = $signed({2'b00, m_q}) * mc;
  assign square      = {square_q, p2_q[16:2], 1'b0, m_q[0]};
  assign p2          = {{3{p2_q[32]}}, p2_q, 1'b0, m_q[0]};

  clk_gate u_cg_square_0 (.clk(clk), .enable(step[0]), .scan_en(scan_en), .gclk(square_clk[0]));
  clk_gate u_cg_square_1 (.clk(clk), .enable(step[0]), .scan_en(scan_en), .gclk(square_clk[1]));

  always_ff @(posedge square_clk[0]) begin
    if (step[0]) begin
      square_q    <= square_next[31:17];
      p2_q[32:25] <= p2_next[32:25];
    end
  end

  always_ff @(posedge square_clk[1]) begin
    if (step[0]) begin
      p2_q[24:2] <= p2_next[24:2];
    end
  end

  // The second factor is registered a cycle ahead, so that no select lies
  // between a register and the two multipliers (mc in step 1, m in step 2).
  // Its bit 16 is 0 in both.
  assign half_b = $signed({half_b_q[16], 1'b0, half_b_q[15:0]});

  clk_gate u_cg_factor (.clk(clk), .enable(step[0] | step[1]), .scan_en(scan_en), .gclk(factor_clk));

  always_ff @(posedge factor_clk) begin
    if (step[0]) begin
      half_b_q <= {mc[17], mc[15:0]};
    end else if (step[1]) begin
      half_b_q <= {1'b0, m_q};
    end
  end

  assign half_high = 34'($signed({1'b0, square[31:16]}) * half_b);
  assign half_low  = 34'($signed({1'b0, square[15:0]}) * half_b);

  clk_gate u_cg_halves_0 (.clk(clk), .enable(step[1] | step[2]), .scan_en(scan_en), .gclk(halves_clk[0]));
  clk_gate u_cg_halves_1 (.clk(clk), .enable(step[1] | step[2]), .scan_en(scan_en), .gclk(halves_clk[1]));
  clk_gate u_cg_halves_2 (.clk(clk), .enable(step[1] | step[2]), .scan_en(scan_en), .gclk(halves_clk[2]));
  clk_gate u_cg_halves_3 (.clk(clk), .enable(step[1] | step[2]), .scan_en(scan_en), .gclk(halves_clk[3]));

  always_ff @(posedge halves_clk[0]) if (step[1] || step[2]) half_high_q[16:0]  <= half_high[16:0];
  always_ff @(posedge halves_clk[1]) if (step[1] || step[2]) half_high_q[33:17] <= half_high[33:17];
  always_ff @(posedge halves_clk[2]) if (step[1] || step[2]) half_low_q[16:0]   <= half_low[16:0];
  always_ff @(posedge halves_clk[3]) if (step[1] || step[2]) half_low_q[33:17]  <= half_low[33:17];

  assign halves_sum = (51'(half_high_q) <<< 16) + 51'(half_low_q);

  // ====================================================================
  // Coefficients
  // ====================================================================

  // c1 and -Q0 come straight from the halves of s * mc, Q3 from those of
  // m * s one cycle later. The constant 21845 = 85 * 257 is applied in two
  // cycles on one shared pair of adders, to -Q0 and then to Q3.
  // -Q0 and p1 agree in bit 0 and c1 and p1 in bits 11 to 0 of c1, which
  // are kept once. -Q0 and Q3 fit in 51 bits, 85 times either in 58, and
  // c0 and c3 in 31.
  logic signed [67:0] q1;
  logic signed [67:0] q_neg0;
  logic signed [67:0] q_neg2;
  logic signed [67:0] q3;
  logic [50:1]        p1_q;
  logic signed [50:0] p1;
  logic signed [50:0] q_neg0_q;
  logic signed [50:0] q3_q;
  logic [31:12]       c1_q;
  logic signed [67:0] times85_in;
  logic signed [67:0] times85;
  logic signed [57:0] times85_q;
  logic signed [67:0] times21845;
  logic [6:0]         second_clk;
  logic [4:0]         third_clk;
  logic [2:0]         times85_clk;
  logic [2:0]         coefficient_clk;
  logic [30:0]        c0_q;
  logic [30:0]        c3_q;
  logic [31:0]        c0_next;
  logic [31:0]        c1_next;
  logic [31:0]        c2_next;

  assign q1     = (68'(half_high_q) <<< 16) + 68'(half_low_q) - (68'(mc) <<< 32);
  assign q_neg0 = (68'(p2) <<< 16) - (68'(half_high_q) <<< 16) - 68'(half_low_q);
  assign q_neg2 = -(68'(p1) + (68'(p2) <<< 16));
  assign q3     = (68'(half_high_q) <<< 16) + 68'(half_low_q) - 68'({m_q, 32'd0});

  assign p1 = $signed({p1_q, q_neg0_q[0]});
  assign c1 = {c1_q, p1_q[31:20]};

  assign c1_next = 32'(q1 >>> 20);
  assign c2_next = 32'(q_neg2 >>> 20);
  assign c0_next = 32'(times21845 >>> 36);

  assign times85_in = step[4] ? 68'(q3_q) : 68'(q_neg0_q);
  assign times85    = (times85_in <<< 6) + (times85_in <<< 4) + (times85_in <<< 2) + times85_in;
  assign times21845 = (68'(times85_q) <<< 8) + 68'(times85_q);

  // Step 2
  clk_gate u_cg_p1_0     (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[0]));
  clk_gate u_cg_p1_1     (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[1]));
  clk_gate u_cg_p1_2     (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[2]));
  clk_gate u_cg_q0_0     (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[3]));
  clk_gate u_cg_q0_1     (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[4]));
  clk_gate u_cg_q0_2     (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[5]));
  clk_gate u_cg_c1       (.clk(clk), .enable(step[2]), .scan_en(scan_en), .gclk(second_clk[6]));

  always_ff @(posedge second_clk[0]) if (step[2]) p1_q[17:1]      <= halves_sum[17:1];
  always_ff @(posedge second_clk[1]) if (step[2]) p1_q[34:18]     <= halves_sum[34:18];
  always_ff @(posedge second_clk[2]) if (step[2]) p1_q[50:35]     <= halves_sum[50:35];
  always_ff @(posedge second_clk[3]) if (step[2]) q_neg0_q[16:0]  <= q_neg0[16:0];
  always_ff @(posedge second_clk[4]) if (step[2]) q_neg0_q[33:17] <= q_neg0[33:17];
  always_ff @(posedge second_clk[5]) if (step[2]) q_neg0_q[50:34] <= q_neg0[50:34];
  always_ff @(posedge second_clk[6]) if (step[2]) c1_q            <= c1_next[31:12];

  // Step 3
  clk_gate u_cg_c2_0     (.clk(clk), .enable(step[3]), .scan_en(scan_en), .gclk(third_clk[0]));
  clk_gate u_cg_c2_1     (.clk(clk), .enable(step[3]), .scan_en(scan_en), .gclk(third_clk[1]));
  clk_gate u_cg_q3_0     (.clk(clk), .enable(step[3]), .scan_en(scan_en), .gclk(third_clk[2]));
  clk_gate u_cg_q3_1     (.clk(clk), .enable(step[3]), .scan_en(scan_en), .gclk(third_clk[3]));
  clk_gate u_cg_q3_2     (.clk(clk), .enable(step[3]), .scan_en(scan_en), .gclk(third_clk[4]));

  always_ff @(posedge third_clk[0]) if (step[3]) c2[15:0]    <= c2_next[15:0];
  always_ff @(posedge third_clk[1]) if (step[3]) c2[31:16]   <= c2_next[31:16];
  always_ff @(posedge third_clk[2]) if (step[3]) q3_q[16:0]  <= q3[16:0];
  always_ff @(posedge third_clk[3]) if (step[3]) q3_q[33:17] <= q3[33:17];
  always_ff @(posedge third_clk[4]) if (step[3]) q3_q[50:34] <= q3[50:34];

  // Steps 3 and 4
  clk_gate u_cg_times85_0 (.clk(clk), .enable(step[3] | step[4]), .scan_en(scan_en), .gclk(times85_clk[0]));
  clk_gate u_cg_times85_1 (.clk(clk), .enable(step[3] | step[4]), .scan_en(scan_en), .gclk(times85_clk[1]));
  clk_gate u_cg_times85_2 (.clk(clk), .enable(step[3] | step[4]), .scan_en(scan_en), .gclk(times85_clk[2]));

  always_ff @(posedge times85_clk[0]) if (step[3] || step[4]) times85_q[19:0]  <= times85[19:0];
  always_ff @(posedge times85_clk[1]) if (step[3] || step[4]) times85_q[38:20] <= times85[38:20];
  always_ff @(posedge times85_clk[2]) if (step[3] || step[4]) times85_q[57:39] <= times85[57:39];

  // Steps 4 and 5, three gates shared by c0 and c3
  clk_gate u_cg_coefficient_0 (.clk(clk), .enable(step[4] | step[5]), .scan_en(scan_en), .gclk(coefficient_clk[0]));
  clk_gate u_cg_coefficient_1 (.clk(clk), .enable(step[4] | step[5]), .scan_en(scan_en), .gclk(coefficient_clk[1]));
  clk_gate u_cg_coefficient_2 (.clk(clk), .enable(step[4] | step[5]), .scan_en(scan_en), .gclk(coefficient_clk[2]));

  always_ff @(posedge coefficient_clk[0]) begin
    if (step[4]) begin
      c0_q[20:0] <= c0_next[20:0];
    end
  end

  always_ff @(posedge coefficient_clk[1]) begin
    if (step[4]) begin
      c0_q[30:21] <= c0_next[30:21];
    end
    if (step[5]) begin
      c3_q[10:0] <= c0_next[10:0];
    end
  end

  always_ff @(posedge coefficient_clk[2]) begin
    if (step[5]) begin
      c3_q[30:11] <= c0_next[30:11];
    end
  end

  assign c0 = {c0_q[30], c0_q};
  assign c3 = {c3_q[30], c3_q};

endmodule
