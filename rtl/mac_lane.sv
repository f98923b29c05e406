// ======================================================================
// mac_lane.sv
// Pipelined multiply-accumulate lane with operand staging
// ======================================================================

module mac_lane (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               op_load,
  input  logic [3:0]         a_sel,
  input  logic [3:0]         b_sel,
  input  logic               acc_first,
  input  logic               acc_next,
  input  logic               acc_last,
  input  logic               side_en,
  input  logic               pgx_en,

  input  logic               ld_b1b0,
  input  logic               ld_kw,
  input  logic               ld_b0p,
  input  logic               ld_bpre,
  input  logic               ld_y1,
  input  logic               ld_y2,
  input  logic               ld_z1,
  input  logic               ld_z2,
  input  logic               ld_ph,

  input  logic [31:0]        tap,
  input  logic [31:0]        c0,
  input  logic [31:0]        c1,
  input  logic [31:0]        c2,
  input  logic [31:0]        c3,
  input  logic [63:0]        coef_data,
  input  logic [31:0]        state_data,
  input  logic [31:0]        x,

  output logic [31:0]        result,
  output logic signed [47:0] product,
  output logic [31:0]        pos_next,
  output logic [31:0]        ph_next,
  output logic signed [34:0] h
);

  // Operand codes, shared with slot_sched
  localparam logic [3:0] A_C0     = 4'd0;
  localparam logic [3:0] A_C1     = 4'd1;
  localparam logic [3:0] A_C2     = 4'd2;
  localparam logic [3:0] A_C3     = 4'd3;
  localparam logic [3:0] A_B1     = 4'd4;
  localparam logic [3:0] A_B0     = 4'd5;
  localparam logic [3:0] A_B0P    = 4'd6;
  localparam logic [3:0] A_KW_LO  = 4'd7;
  localparam logic [3:0] A_KW_HI  = 4'd8;
  localparam logic [3:0] A_CF_LO  = 4'd9;
  localparam logic [3:0] A_CF_HI  = 4'd10;

  localparam logic [3:0] B_TAP    = 4'd0;
  localparam logic [3:0] B_STATE  = 4'd1;
  localparam logic [3:0] B_Y1     = 4'd2;
  localparam logic [3:0] B_Y2     = 4'd3;
  localparam logic [3:0] B_Z1     = 4'd4;
  localparam logic [3:0] B_Z2     = 4'd5;
  localparam logic [3:0] B_RESULT = 4'd6;
  localparam logic [3:0] B_TRI    = 4'd7;
  localparam logic [3:0] B_X      = 4'd8;
  localparam logic [3:0] B_BYPASS = 4'd9;

  // ====================================================================
  // Arithmetic helpers
  // ====================================================================

  // Saturation of a 49-bit sum from its two top bits
  function automatic logic signed [47:0] sat48(input logic signed [48:0] value);
    logic signed [47:0] clipped;
    if (value[48] != value[47]) begin
      clipped = {value[48], {47{~value[48]}}};
    end else begin
      clipped = value[47:0];
    end
    return clipped;
  endfunction

  // sat_32((a + 2^12) >>> 13)
  function automatic logic [31:0] round32(input logic signed [47:0] value);
    logic signed [48:0] biased;
    logic [35:0]        shifted;
    logic [31:0]        clipped;
    biased  = 49'(value) + 49'sd4096;
    shifted = 36'(biased >>> 13);
    if (shifted[35:31] != {5{shifted[35]}}) begin
      clipped = {shifted[35], {31{~shifted[35]}}};
    end else begin
      clipped = shifted[31:0];
    end
    return clipped;
  endfunction

  // ====================================================================
  // Operand staging
  // ====================================================================

  logic [31:0] b1_q;
  logic [31:0] b0_q;
  logic [63:0] kw_q;
  logic [31:0] b0p_q;
  logic [31:0] bpre_q;
  logic [31:0] y1_q;
  logic [31:0] y2_q;
  logic [31:0] z1_q;
  logic [31:0] z2_q;
  logic [31:0] ph_q;

  always_ff @(posedge clk) begin
    if (ld_b1b0) begin
      b0_q <= coef_data[31:0];
      b1_q <= coef_data[63:32];
    end
    if (ld_kw) begin
      kw_q <= coef_data;
    end
    if (ld_b0p) begin
      b0p_q <= coef_data[63:32];
    end
    if (ld_bpre) begin
      bpre_q <= coef_data[31:0];
    end
    if (ld_y1) begin
      y1_q <= state_data;
    end
    if (ld_y2) begin
      y2_q <= state_data;
    end
    if (ld_z1) begin
      z1_q <= state_data;
    end
    if (ld_z2) begin
      z2_q <= state_data;
    end
    if (ld_ph) begin
      ph_q <= state_data;
    end
  end

  // Triangle of the phase
  logic [31:0] tri_fold;
  logic [31:0] triangle;

  assign tri_fold = {ph_q[30:0], 1'b0} ^ 32'h8000_0000;
  assign triangle = ph_q[31] ? ~tri_fold : tri_fold;

  // ====================================================================
  // Operand registers
  // ====================================================================

  logic signed [47:0] acc_q;
  logic [31:0]        bypass;
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic [31:0]        a_q;
  logic [31:0]        b_q;

  assign bypass = round32(acc_q);

  always_comb begin
    case (a_sel)
      A_C0:    operand_a = c0;
      A_C1:    operand_a = c1;
      A_C2:    operand_a = c2;
      A_C3:    operand_a = c3;
      A_B1:    operand_a = b1_q;
      A_B0:    operand_a = b0_q;
      A_B0P:   operand_a = b0p_q;
      A_KW_LO: operand_a = kw_q[31:0];
      A_KW_HI: operand_a = kw_q[63:32];
      A_CF_LO: operand_a = coef_data[31:0];
      A_CF_HI: operand_a = coef_data[63:32];
      default: operand_a = 32'd0;
    endcase
  end

  always_comb begin
    case (b_sel)
      B_TAP:    operand_b = tap;
      B_STATE:  operand_b = state_data;
      B_Y1:     operand_b = y1_q;
      B_Y2:     operand_b = y2_q;
      B_Z1:     operand_b = z1_q;
      B_Z2:     operand_b = z2_q;
      B_RESULT: operand_b = result;
      B_TRI:    operand_b = triangle;
      B_X:      operand_b = x;
      B_BYPASS: operand_b = bypass;
      default:  operand_b = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      a_q <= operand_a;
      b_q <= operand_b;
    end
  end

  // ====================================================================
  // Multiplier, 16 x 16 partial products then their sum
  // ====================================================================

  logic signed [31:0] pp_hh_q;
  logic signed [32:0] pp_hl_q;
  logic signed [32:0] pp_lh_q;
  logic [15:0]        pp_ll_q;

  always_ff @(posedge clk) begin
    pp_hh_q <= $signed(a_q[31:16]) * $signed(b_q[31:16]);
    pp_hl_q <= $signed(a_q[31:16]) * $signed({1'b0, b_q[15:0]});
    pp_lh_q <= $signed({1'b0, a_q[15:0]}) * $signed(b_q[31:16]);
    pp_ll_q <= 16'((32'(a_q[15:0]) * 32'(b_q[15:0])) >> 16);
  end

  // (a * b) >>> 16, exact in 48 bits
  always_ff @(posedge clk) begin
    product <= (48'(pp_hh_q) <<< 16) + 48'(pp_hl_q) + 48'(pp_lh_q) + 48'(pp_ll_q);
  end

  // ====================================================================
  // Accumulator, side results and rounding
  // ====================================================================

  logic               round_q;
  logic signed [47:0] side_q;
  logic signed [34:0] pgx_q;

  // The accumulate loop is one 48-bit add with saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q   <= 48'sd0;
      round_q <= 1'b0;
    end else begin
      if (acc_first) begin
        acc_q <= product;
      end else if (acc_next || acc_last) begin
        acc_q <= sat48(49'(acc_q) + 49'(product));
      end
      round_q <= acc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (round_q) begin
      result <= bypass;
    end
    if (side_en) begin
      side_q <= sat48((49'($signed(bpre_q)) <<< 13) + 49'(product));
    end
    if (pgx_en) begin
      pgx_q <= 35'((49'(product) + 49'sd4096) >>> 13);
    end
  end

  assign pos_next = side_q[46:15];
  assign ph_next  = ph_q + coef_data[31:0];
  // h = r35(sat_48((f << 13) + p)) with p = mul(g', x). Since f << 13 has
  // no bits below 13, this is f + ((p + 2^12) >>> 13), with the second term
  // formed when p is ready. abs(p) < 2^46 and abs(f << 13) <= 2^44, so
  // neither saturation can act.
  assign h        = 35'($signed(result)) + pgx_q;

endmodule
