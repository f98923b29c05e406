// ======================================================================
// addr_unit.sv
// Tap addresses and Lagrange coefficients from the line position
// ======================================================================

module addr_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pos_valid,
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

  // pos_valid starts one line; the steps below follow it cycle by cycle.
  // Lines come at least eight cycles apart, so the shared multipliers and
  // coefficient registers are free again before the next one.
  logic [5:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 6'd0;
    end else begin
      step_q <= {step_q[4:0], pos_valid};
    end
  end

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
  logic [8:0]         mask_q;
  logic [1:0]         slot_high_q;
  logic               slot_low_q;
  logic               rate_q;

  assign position   = $signed(pos);
  assign low_limit  = 32'sd131072;
  assign high_limit = rate ? 32'sh01FD_FFFF : 32'sh00FD_FFFF;
  assign index_mask = rate ? 9'h1FF : 9'h0FF;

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
    if (step_q[4]) begin
      index_next = (index_q - 9'd3) & mask_q;
    end else if (step_q[1]) begin
      index_next = index_q;
    end else begin
      index_next = (index_q - 9'd2) & mask_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_valid) begin
      index_q     <= index;
      mask_q      <= index_mask;
      slot_high_q <= rate ? slot[1:0] : slot[2:1];
      slot_low_q  <= slot[0];
      rate_q      <= rate;
      tap_addr    <= bank_address((index - 9'd1) & index_mask, rate ? slot[1:0] : slot[2:1],
                                  slot[0], rate);
    end else if (step_q[0] || step_q[1] || step_q[4]) begin
      tap_addr    <= bank_address(index_next, slot_high_q, slot_low_q, rate_q);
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
  logic [15:0]        m_q;
  logic signed [17:0] mc_q;
  logic [31:0]        square_q;
  logic signed [35:0] p2_q;
  logic signed [17:0] half_b_q;
  logic signed [34:0] half_high;
  logic signed [34:0] half_low;
  logic signed [34:0] half_high_q;
  logic signed [34:0] half_low_q;
  logic signed [50:0] p1_q;
  logic signed [50:0] halves_sum;

  always_ff @(posedge clk) begin
    if (pos_valid) begin
      m_q  <= fraction;
      mc_q <= $signed({2'b10, fraction});
    end
    if (step_q[0]) begin
      square_q <= m_q * m_q;
      p2_q     <= $signed({2'b00, m_q}) * mc_q;
    end
  end

  // The second factor is registered a cycle ahead, so that no select lies
  // between a register and the two multipliers (mc in step 1, m in step 2).
  always_ff @(posedge clk) begin
    if (step_q[0]) begin
      half_b_q <= mc_q;
    end else if (step_q[1]) begin
      half_b_q <= $signed({2'b00, m_q});
    end
  end

  assign half_high = $signed({1'b0, square_q[31:16]}) * half_b_q;
  assign half_low  = $signed({1'b0, square_q[15:0]}) * half_b_q;

  always_ff @(posedge clk) begin
    if (step_q[1] || step_q[2]) begin
      half_high_q <= half_high;
      half_low_q  <= half_low;
    end
  end

  assign halves_sum = (51'(half_high_q) <<< 16) + 51'(half_low_q);

  // ====================================================================
  // Coefficients
  // ====================================================================

  // c1 and -Q0 come straight from the halves of s * mc, Q3 from those of
  // m * s one cycle later. The constant 21845 = 85 * 257 is applied in two
  // cycles on one shared pair of adders, to -Q0 and then to Q3.
  logic signed [67:0] q1;
  logic signed [67:0] q_neg0;
  logic signed [67:0] q_neg2;
  logic signed [67:0] q3;
  logic signed [67:0] q_neg0_q;
  logic signed [67:0] q3_q;
  logic signed [67:0] times85_in;
  logic signed [67:0] times85;
  logic signed [67:0] times85_q;
  logic signed [67:0] times21845;

  assign q1     = (68'(half_high_q) <<< 16) + 68'(half_low_q) - (68'(mc_q) <<< 32);
  assign q_neg0 = (68'(p2_q) <<< 16) - (68'(half_high_q) <<< 16) - 68'(half_low_q);
  assign q_neg2 = -(68'(p1_q) + (68'(p2_q) <<< 16));
  assign q3     = (68'(half_high_q) <<< 16) + 68'(half_low_q) - 68'({m_q, 32'd0});

  assign times85_in = step_q[4] ? q3_q : q_neg0_q;
  assign times85    = (times85_in <<< 6) + (times85_in <<< 4) + (times85_in <<< 2) + times85_in;
  assign times21845 = (times85_q <<< 8) + times85_q;

  always_ff @(posedge clk) begin
    if (step_q[2]) begin
      p1_q     <= halves_sum;
      q_neg0_q <= q_neg0;
      c1       <= 32'(q1 >>> 20);
    end
    if (step_q[3]) begin
      c2   <= 32'(q_neg2 >>> 20);
      q3_q <= q3;
    end
    if (step_q[3] || step_q[4]) begin
      times85_q <= times85;
    end
    if (step_q[4]) begin
      c0 <= 32'(times21845 >>> 36);
    end
    if (step_q[5]) begin
      c3 <= 32'(times21845 >>> 36);
    end
  end

endmodule
