// ======================================================================
// mac_lane.sv
// Pipelined multiply-accumulate lane with operand staging
// ======================================================================

module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               op_load,
  input  logic [3:0]         a_sel,
  input  logic [3:0]         b_sel,
  input  logic               acc_first,
  input  logic               acc_next,
  input  logic               acc_last,
  input  logic               side_en,
  input  logic               pgx_en,
  input  logic               mul_en,
  input  logic               sum_en,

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

  logic [3:0] b1b0_clk;
  logic [3:0] kw_clk;
  logic [1:0] b0p_clk;
  logic [1:0] bpre_clk;
  logic [1:0] y1_clk;
  logic [1:0] y2_clk;
  logic [1:0] z1_clk;
  logic [1:0] z2_clk;
  logic [1:0] phase_clk;

  clk_gate u_cg_b1b0_0  (.clk(clk), .enable(ld_b1b0), .scan_en(scan_en), .gclk(b1b0_clk[0]));
  clk_gate u_cg_b1b0_1  (.clk(clk), .enable(ld_b1b0), .scan_en(scan_en), .gclk(b1b0_clk[1]));
  clk_gate u_cg_b1b0_2  (.clk(clk), .enable(ld_b1b0), .scan_en(scan_en), .gclk(b1b0_clk[2]));
  clk_gate u_cg_b1b0_3  (.clk(clk), .enable(ld_b1b0), .scan_en(scan_en), .gclk(b1b0_clk[3]));
  clk_gate u_cg_kw_0    (.clk(clk), .enable(ld_kw),   .scan_en(scan_en), .gclk(kw_clk[0]));
  clk_gate u_cg_kw_1    (.clk(clk), .enable(ld_kw),   .scan_en(scan_en), .gclk(kw_clk[1]));
  clk_gate u_cg_kw_2    (.clk(clk), .enable(ld_kw),   .scan_en(scan_en), .gclk(kw_clk[2]));
  clk_gate u_cg_kw_3    (.clk(clk), .enable(ld_kw),   .scan_en(scan_en), .gclk(kw_clk[3]));
  clk_gate u_cg_b0p_0   (.clk(clk), .enable(ld_b0p),  .scan_en(scan_en), .gclk(b0p_clk[0]));
  clk_gate u_cg_b0p_1   (.clk(clk), .enable(ld_b0p),  .scan_en(scan_en), .gclk(b0p_clk[1]));
  clk_gate u_cg_bpre_0  (.clk(clk), .enable(ld_bpre), .scan_en(scan_en), .gclk(bpre_clk[0]));
  clk_gate u_cg_bpre_1  (.clk(clk), .enable(ld_bpre), .scan_en(scan_en), .gclk(bpre_clk[1]));
  clk_gate u_cg_y1_0    (.clk(clk), .enable(ld_y1),   .scan_en(scan_en), .gclk(y1_clk[0]));
  clk_gate u_cg_y1_1    (.clk(clk), .enable(ld_y1),   .scan_en(scan_en), .gclk(y1_clk[1]));
  clk_gate u_cg_y2_0    (.clk(clk), .enable(ld_y2),   .scan_en(scan_en), .gclk(y2_clk[0]));
  clk_gate u_cg_y2_1    (.clk(clk), .enable(ld_y2),   .scan_en(scan_en), .gclk(y2_clk[1]));
  clk_gate u_cg_z1_0    (.clk(clk), .enable(ld_z1),   .scan_en(scan_en), .gclk(z1_clk[0]));
  clk_gate u_cg_z1_1    (.clk(clk), .enable(ld_z1),   .scan_en(scan_en), .gclk(z1_clk[1]));
  clk_gate u_cg_z2_0    (.clk(clk), .enable(ld_z2),   .scan_en(scan_en), .gclk(z2_clk[0]));
  clk_gate u_cg_z2_1    (.clk(clk), .enable(ld_z2),   .scan_en(scan_en), .gclk(z2_clk[1]));
  clk_gate u_cg_phase_0 (.clk(clk), .enable(ld_ph),   .scan_en(scan_en), .gclk(phase_clk[0]));
  clk_gate u_cg_phase_1 (.clk(clk), .enable(ld_ph),   .scan_en(scan_en), .gclk(phase_clk[1]));

  always_ff @(posedge b1b0_clk[0]) if (ld_b1b0) b0_q[15:0]  <= coef_data[15:0];
  always_ff @(posedge b1b0_clk[1]) if (ld_b1b0) b0_q[31:16] <= coef_data[31:16];
  always_ff @(posedge b1b0_clk[2]) if (ld_b1b0) b1_q[15:0]  <= coef_data[47:32];
  always_ff @(posedge b1b0_clk[3]) if (ld_b1b0) b1_q[31:16] <= coef_data[63:48];

  always_ff @(posedge kw_clk[0]) if (ld_kw) kw_q[15:0]  <= coef_data[15:0];
  always_ff @(posedge kw_clk[1]) if (ld_kw) kw_q[31:16] <= coef_data[31:16];
  always_ff @(posedge kw_clk[2]) if (ld_kw) kw_q[47:32] <= coef_data[47:32];
  always_ff @(posedge kw_clk[3]) if (ld_kw) kw_q[63:48] <= coef_data[63:48];

  always_ff @(posedge b0p_clk[0])  if (ld_b0p)  b0p_q[15:0]   <= coef_data[47:32];
  always_ff @(posedge b0p_clk[1])  if (ld_b0p)  b0p_q[31:16]  <= coef_data[63:48];
  always_ff @(posedge bpre_clk[0]) if (ld_bpre) bpre_q[15:0]  <= coef_data[15:0];
  always_ff @(posedge bpre_clk[1]) if (ld_bpre) bpre_q[31:16] <= coef_data[31:16];

  always_ff @(posedge y1_clk[0])    if (ld_y1) y1_q[15:0]  <= state_data[15:0];
  always_ff @(posedge y1_clk[1])    if (ld_y1) y1_q[31:16] <= state_data[31:16];
  always_ff @(posedge y2_clk[0])    if (ld_y2) y2_q[15:0]  <= state_data[15:0];
  always_ff @(posedge y2_clk[1])    if (ld_y2) y2_q[31:16] <= state_data[31:16];
  always_ff @(posedge z1_clk[0])    if (ld_z1) z1_q[15:0]  <= state_data[15:0];
  always_ff @(posedge z1_clk[1])    if (ld_z1) z1_q[31:16] <= state_data[31:16];
  always_ff @(posedge z2_clk[0])    if (ld_z2) z2_q[15:0]  <= state_data[15:0];
  always_ff @(posedge z2_clk[1])    if (ld_z2) z2_q[31:16] <= state_data[31:16];
  always_ff @(posedge phase_clk[0]) if (ld_ph) ph_q[15:0]  <= state_data[15:0];
  always_ff @(posedge phase_clk[1]) if (ld_ph) ph_q[31:16] <= state_data[31:16];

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

  logic [3:0] operand_clk;

  clk_gate u_cg_operand_0 (.clk(clk), .enable(op_load), .scan_en(scan_en), .gclk(operand_clk[0]));
  clk_gate u_cg_operand_1 (.clk(clk), .enable(op_load), .scan_en(scan_en), .gclk(operand_clk[1]));
  clk_gate u_cg_operand_2 (.clk(clk), .enable(op_load), .scan_en(scan_en), .gclk(operand_clk[2]));
  clk_gate u_cg_operand_3 (.clk(clk), .enable(op_load), .scan_en(scan_en), .gclk(operand_clk[3]));

  always_ff @(posedge operand_clk[0]) if (op_load) a_q[15:0]  <= operand_a[15:0];
  always_ff @(posedge operand_clk[1]) if (op_load) a_q[31:16] <= operand_a[31:16];
  always_ff @(posedge operand_clk[2]) if (op_load) b_q[15:0]  <= operand_b[15:0];
  always_ff @(posedge operand_clk[3]) if (op_load) b_q[31:16] <= operand_b[31:16];

  // ====================================================================
  // Multiplier, 16 x 16 partial products then their sum
  // ====================================================================

  logic signed [31:0] pp_hh_q;
  logic signed [31:0] pp_hl_q;
  logic signed [31:0] pp_lh_q;
  logic [15:0]        pp_ll_q;
  logic signed [31:0] hh;
  logic signed [31:0] hl;
  logic signed [31:0] lh;
  logic [15:0]        ll;
  logic signed [47:0] product_sum;
  logic [6:0]         partial_clk;
  logic [1:0]         product_clk;

  // A signed half times an unsigned half fits in 32 bits
  assign hh = $signed(a_q[31:16]) * $signed(b_q[31:16]);
  assign hl = 32'($signed(a_q[31:16]) * $signed({1'b0, b_q[15:0]}));
  assign lh = 32'($signed({1'b0, a_q[15:0]}) * $signed(b_q[31:16]));
  assign ll = 16'((32'(a_q[15:0]) * 32'(b_q[15:0])) >> 16);

  // mul_en and sum_en are the operand load one and two cycles on, from
  // slot_sched. Between operations both stages hold.
  clk_gate u_cg_partial_0 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[0]));
  clk_gate u_cg_partial_1 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[1]));
  clk_gate u_cg_partial_2 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[2]));
  clk_gate u_cg_partial_3 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[3]));
  clk_gate u_cg_partial_4 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[4]));
  clk_gate u_cg_partial_5 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[5]));
  clk_gate u_cg_partial_6 (.clk(clk), .enable(mul_en), .scan_en(scan_en), .gclk(partial_clk[6]));

  always_ff @(posedge partial_clk[0]) if (mul_en) pp_hh_q[15:0]  <= hh[15:0];
  always_ff @(posedge partial_clk[1]) if (mul_en) pp_hh_q[31:16] <= hh[31:16];
  always_ff @(posedge partial_clk[2]) if (mul_en) pp_hl_q[15:0]  <= hl[15:0];
  always_ff @(posedge partial_clk[3]) if (mul_en) pp_hl_q[31:16] <= hl[31:16];
  always_ff @(posedge partial_clk[4]) if (mul_en) pp_lh_q[15:0]  <= lh[15:0];
  always_ff @(posedge partial_clk[5]) if (mul_en) pp_lh_q[31:16] <= lh[31:16];
  always_ff @(posedge partial_clk[6]) if (mul_en) pp_ll_q        <= ll;

  // (a * b) >>> 16, exact in 48 bits
  assign product_sum = (48'(pp_hh_q) <<< 16) + 48'(pp_hl_q) + 48'(pp_lh_q) + 48'(pp_ll_q);

  clk_gate u_cg_product_0 (.clk(clk), .enable(sum_en), .scan_en(scan_en), .gclk(product_clk[0]));
  clk_gate u_cg_product_1 (.clk(clk), .enable(sum_en), .scan_en(scan_en), .gclk(product_clk[1]));

  always_ff @(posedge product_clk[0]) if (sum_en) product[23:0]  <= product_sum[23:0];
  always_ff @(posedge product_clk[1]) if (sum_en) product[47:24] <= product_sum[47:24];

  // ====================================================================
  // Accumulator, side results and rounding
  // ====================================================================

  logic               round_q;
  logic [31:0]        side_q;
  logic signed [34:0] pgx_q;

  logic       acc_en;
  logic [1:0] acc_clk;
  logic [1:0] result_clk;
  logic [1:0] side_clk;
  logic [1:0] pgx_clk;

  assign acc_en = acc_first | acc_next | acc_last;

  clk_gate u_cg_acc_0    (.clk(clk), .enable(acc_en),  .scan_en(scan_en), .gclk(acc_clk[0]));
  clk_gate u_cg_acc_1    (.clk(clk), .enable(acc_en),  .scan_en(scan_en), .gclk(acc_clk[1]));
  clk_gate u_cg_result_0 (.clk(clk), .enable(round_q), .scan_en(scan_en), .gclk(result_clk[0]));
  clk_gate u_cg_result_1 (.clk(clk), .enable(round_q), .scan_en(scan_en), .gclk(result_clk[1]));
  clk_gate u_cg_side_0   (.clk(clk), .enable(side_en), .scan_en(scan_en), .gclk(side_clk[0]));
  clk_gate u_cg_side_1   (.clk(clk), .enable(side_en), .scan_en(scan_en), .gclk(side_clk[1]));
  clk_gate u_cg_pgx_0    (.clk(clk), .enable(pgx_en),  .scan_en(scan_en), .gclk(pgx_clk[0]));
  clk_gate u_cg_pgx_1    (.clk(clk), .enable(pgx_en),  .scan_en(scan_en), .gclk(pgx_clk[1]));

  // The accumulate loop is one 48-bit add with saturation
  logic signed [47:0] acc_next_value;

  assign acc_next_value = acc_first ? product : sat48(49'(acc_q) + 49'(product));

  always_ff @(posedge acc_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      acc_q[23:0] <= 24'd0;
    end else if (acc_en) begin
      acc_q[23:0] <= acc_next_value[23:0];
    end
  end

  always_ff @(posedge acc_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      acc_q[47:24] <= 24'd0;
    end else if (acc_en) begin
      acc_q[47:24] <= acc_next_value[47:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_q <= 1'b0;
    end else begin
      round_q <= acc_last;
    end
  end

  logic signed [47:0] side_value;
  logic signed [34:0] pgx_value;

  assign side_value = sat48((49'($signed(bpre_q)) <<< 13) + 49'(product));
  assign pgx_value  = 35'((49'(product) + 49'sd4096) >>> 13);

  always_ff @(posedge result_clk[0]) if (round_q) result[15:0]  <= bypass[15:0];
  always_ff @(posedge result_clk[1]) if (round_q) result[31:16] <= bypass[31:16];
  always_ff @(posedge side_clk[0])   if (side_en) side_q[15:0]  <= side_value[30:15];
  always_ff @(posedge side_clk[1])   if (side_en) side_q[31:16] <= side_value[46:31];
  always_ff @(posedge pgx_clk[0])    if (pgx_en)  pgx_q[16:0]   <= pgx_value[16:0];
  always_ff @(posedge pgx_clk[1])    if (pgx_en)  pgx_q[34:17]  <= pgx_value[34:17];

  // Only bits 46 to 15 of the side result are kept
  assign pos_next = side_q;
  assign ph_next  = ph_q + coef_data[31:0];
  // h = r35(sat_48((f << 13) + p)) with p = mul(g', x). Since f << 13 has
  // no bits below 13, this is f + ((p + 2^12) >>> 13), with the second term
  // formed when p is ready. abs(p) < 2^46 and abs(f << 13) <= 2^44, so
  // neither saturation can act.
  assign h        = 35'($signed(result)) + pgx_q;

endmodule
