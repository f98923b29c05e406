// ======================================================================
// slot_sched.sv
// Slot-sample starts, line micro-schedule and memory clears
// ======================================================================

module slot_sched #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Slot-sample starts
  input  logic                  rate,
  input  logic                  cand_valid,
  input  logic [2:0]            cand_slot,
  input  logic [31:0]           cand_left,
  input  logic [31:0]           cand_right,
  output logic                  cand_take,
  input  logic                  can_start,
  output logic [7:0]            slot_busy,

  // Clears and MBIST
  input  logic [7:0]            slot_clear_req,
  input  logic                  rate_clear_req,
  input  logic                  mbist_hold,
  input  logic                  mbist_clear_req,
  output logic                  core_hold,
  output logic                  core_idle,

  // State RAM
  output logic                  state_rd_en,
  output logic [9:0]            state_rd_addr,
  output logic                  state_wr_en,
  output logic [9:0]            state_wr_addr,
  output logic [1:0]            state_wr_src,
  output logic [1:0]            state_wr_lane,
  output logic                  state_wr_zero,

  // Coefficient RAM
  output logic                  coef_rd_en,
  output logic [9:0]            coef_rd_addr,
  output logic                  coef_clear_en,
  output logic [9:0]            coef_clear_addr,
  input  logic [2:0]            cfg_slot,
  output logic                  cfg_allowed,

  // Banks
  input  logic [10:0]           tap_addr,
  output logic [7:0]            bank_en,
  output logic                  bank_we,
  output logic                  bank_zero,
  output logic [10:0]           bank_addr,
  output logic [3:0]            tap_line,

  // Address unit
  output logic                  pos_valid,
  output logic [5:0]            pos_step,
  output logic [8:0]            line_t,
  output logic [2:0]            line_slot,

  // Lanes
  output logic [LANES-1:0]      op_load,
  output logic [LANES-1:0][3:0] a_sel,
  output logic [LANES-1:0][3:0] b_sel,
  output logic [LANES-1:0]      acc_first,
  output logic [LANES-1:0]      acc_next,
  output logic [LANES-1:0]      acc_last,
  output logic [LANES-1:0]      side_en,
  output logic [LANES-1:0]      pgx_en,
  output logic                  mul_en,
  output logic                  sum_en,
  output logic [LANES-1:0]      ld_b1b0,
  output logic [LANES-1:0]      ld_kw,
  output logic [LANES-1:0]      ld_b0p,
  output logic [LANES-1:0]      ld_bpre,
  output logic [LANES-1:0]      ld_y1,
  output logic [LANES-1:0]      ld_y2,
  output logic [LANES-1:0]      ld_z1,
  output logic [LANES-1:0]      ld_z2,
  output logic [LANES-1:0]      ld_ph,
  output logic [31:0]           line_x,

  // Hadamard
  output logic                  had_load,
  output logic [3:0]            had_index,
  output logic [1:0]            had_lane,
  output logic                  had_pass,
  output logic                  had_last,

  // Returns
  output logic                  sum_load,
  output logic                  sum_left,
  output logic                  sum_right,
  output logic                  sum_first,
  output logic [1:0]            sum_lane,
  output logic                  push,
  output logic [2:0]            push_slot,
  output logic                  push_phase
);

  // ====================================================================
  // Line spacing and stages
  // ====================================================================

  // Lines start INTERVAL cycles apart, line i on lane i mod LANES. Every
  // action of a line happens at a fixed stage of its token, which enters
  // stage 0 in the line's first cycle. Stage 8 is the cycle in which the
  // first tap product's operands are in the lane.
  localparam int INTERVAL = (LANES == 3) ? 8 : 9;
  localparam int STAGES   = 35;   // 0 to FINISH_STAGE

  // The tables below are flat vectors of fixed-width entries, listed from
  // the highest index down to index 0.

  // State reads, by word (POS PH X1 X2 Y1 Y2 Z1 Z2), address at this stage.
  // POS is read at stage 0, the birth of the line's token.
  localparam logic [47:0] STATE_RD_STAGE = {6'd13, 6'd17, 6'd6, 6'd7, 6'd11, 6'd10,
                                                6'd12, 6'd0};

  // State writes, by word, address and data at this stage
  localparam logic [47:0] STATE_WR_STAGE = {6'd20, 6'd30, 6'd10, 6'd27, 6'd13, 6'd17,
                                                6'd23, 6'd24};

  // Write data sources
  localparam logic [1:0] SRC_COPY   = 2'd0;
  localparam logic [1:0] SRC_RESULT = 2'd1;
  localparam logic [1:0] SRC_POS    = 2'd2;
  localparam logic [1:0] SRC_PHASE  = 2'd3;
  localparam logic [15:0] STATE_WR_SRC = {SRC_COPY, SRC_RESULT, SRC_COPY, SRC_RESULT,
                                              SRC_COPY, SRC_RESULT, SRC_PHASE, SRC_POS};

  // Coefficient reads, by word, address at this stage
  localparam logic [47:0] COEF_RD_STAGE = {6'd25, 6'd18, 6'd14, 6'd13, 6'd8, 6'd3,
                                               6'd20, 6'd15};

  // Tap k: bank address at BANK_STAGE, read word in the capture register
  // at GATHER_STAGE
  localparam logic [23:0] BANK_STAGE = {6'd9, 6'd6, 6'd5, 6'd4};
  localparam logic [23:0] GATHER_STAGE = {6'd12, 6'd9, 6'd8, 6'd7};

  localparam int POS_STAGE = 3;

  // Lane operand codes, shared with mac_lane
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

  // Product use, three stages after the operand load
  localparam logic [2:0] USE_FIRST = 3'd0;
  localparam logic [2:0] USE_NEXT  = 3'd1;
  localparam logic [2:0] USE_LAST  = 3'd2;
  localparam logic [2:0] USE_SIDE  = 3'd3;
  localparam logic [2:0] USE_PGX   = 3'd4;
  localparam logic [2:0] USE_LEFT  = 3'd5;
  localparam logic [2:0] USE_RIGHT = 3'd6;

  // The eighteen operations of a line: taps, first biquad, modulator,
  // second biquad, input gain product, output gains. The taps go in the
  // order 1, 2, 0, 3, so that c0 and c3 have time for their constant
  // multiply. Their sum is exact in any order, since the four products add
  // up to at most 1.25 in magnitude and never reach the saturation.
  localparam int OPS = 18;
  localparam logic [107:0] OP_STAGE = {6'd29, 6'd28, 6'd24, 6'd23, 6'd22, 6'd21,
                                           6'd20, 6'd19, 6'd18, 6'd17, 6'd16, 6'd15,
                                           6'd14, 6'd13, 6'd12, 6'd9, 6'd8, 6'd7};
  localparam logic [71:0] OP_A = {A_KW_HI, A_CF_LO, A_B0P, A_CF_HI, A_KW_HI, A_CF_LO,
                                       A_KW_HI, A_KW_LO, A_CF_HI, A_B0, A_CF_LO, A_KW_HI,
                                       A_KW_LO, A_B1, A_C3, A_C0, A_C2, A_C1};
  localparam logic [71:0] OP_B = {B_RESULT, B_BYPASS, B_RESULT, B_X, B_Z2, B_Z1,
                                       B_Y2, B_Y1, B_TRI, B_RESULT, B_Y2, B_Y1,
                                       B_STATE, B_STATE, B_TAP, B_TAP, B_TAP, B_TAP};
  localparam logic [53:0] OP_USE = {USE_RIGHT, USE_LEFT, USE_LAST, USE_PGX, USE_NEXT, USE_NEXT,
                                         USE_NEXT, USE_FIRST, USE_SIDE, USE_LAST, USE_NEXT, USE_NEXT,
                                         USE_NEXT, USE_FIRST, USE_LAST, USE_NEXT, USE_NEXT, USE_FIRST};

  // Lane staging loads
  localparam int LD_B1B0_STAGE   = 6;
  localparam logic [23:0] LD_KW_STAGE = {6'd28, 6'd21, 6'd17, 6'd11};
  localparam int LD_B0P_STAGE    = 16;   // also z2
  localparam int LD_BPRE_STAGE   = 18;
  localparam int LD_Y2_STAGE     = 9;
  localparam int LD_Y1_STAGE     = 10;
  localparam int LD_PH_STAGE     = 15;
  localparam int LD_Z1_STAGE     = 20;

  // Hadamard input, passes after the last line, write-back and return
  localparam int H_STAGE      = 29;
  localparam int PASS_STAGE   = 30;
  localparam int LAST_STAGE   = 33;
  localparam int FINISH_STAGE = 34;

  localparam int SLOT_PERIOD = 144;

  // ====================================================================
  // Declarations
  // ====================================================================

  logic [STAGES-3:0]      tok_v;
  logic [STAGES-3:0][3:0] tok_line;
  logic [STAGES-3:0][1:0] tok_lane;
  logic [STAGES-3:0]      tok_ctx;

  logic [1:0]        ctx_active_q;
  logic [2:0]        ctx_slot_q [2];
  logic [8:0]        ctx_t_q [2];
  logic [1:0][31:0]  ctx_x_q;
  logic [1:0]        ctx_phase_q;
  logic              ctx_next_q;

  logic [8:0]        time_q [8];
  logic [7:0]        since_q;

  logic              birth_busy_q;
  logic [3:0]        birth_line_q;
  logic [3:0]        birth_wait_q;
  logic [1:0]        birth_lane_q;
  logic              birth_ctx_q;

  logic              full_pending_q;
  logic              full_coef_q;
  logic              full_running_q;
  logic [10:0]       full_count_q;

  logic [7:0]        clear_pending_q;
  logic              clear_running_q;
  logic [2:0]        clear_slot_q;
  logic [8:0]        clear_bank_q;
  logic              clear_bank_done_q;
  logic [6:0]        clear_state_q;
  logic              clear_state_done_q;

  logic              wb_pending_q;
  logic              wb_ctx_q;
  logic              hold_q;
  logic [7:0]        busy_q;

  logic              start;
  logic              tap_read;
  logic              wb_issue;
  logic              wb_select;
  logic              finish;
  logic              finish_ctx;
  logic              lane_write;

  // ====================================================================
  // Starts
  // ====================================================================

  // Spacings at which a tail of the previous slot-sample would meet the
  // head of the next on a lane or a RAM port. The case list is generated
  // by model/gen_slot_spacing.py from the line program, and make
  // spacing-check compares it with this file.
  function automatic logic spacing_allowed(input logic [7:0] spacing);
    logic allowed;
    allowed = (spacing >= 8'(SLOT_PERIOD));
    if (LANES == 2) begin
      case (spacing)
        8'd145, 8'd146, 8'd147, 8'd148, 8'd149, 8'd150, 8'd152, 8'd155, 8'd157: allowed = 1'b0;
        default: ;
      endcase
    end
    return allowed;
  endfunction

  assign start = cand_valid & can_start & ~hold_q & ~full_pending_q & ~full_running_q
               & spacing_allowed(since_q) & ~ctx_active_q[ctx_next_q];

  assign cand_take = start;

  logic [32:0] pair_sum;
  logic [31:0] pair_left_q;
  logic [31:0] pair_right_q;
  logic        pair_new_q;
  logic        pair_ctx_q;
  logic [8:0]  time_mask;

  // x is formed in the cycle after the start, off the start's timing path
  assign pair_sum  = 33'($signed(pair_left_q)) + 33'($signed(pair_right_q));
  assign time_mask = rate ? 9'h1FF : 9'h0FF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q    <= 8'hFF;
      ctx_next_q <= 1'b0;
    end else begin
      if (start) begin
        since_q    <= 8'd1;
        ctx_next_q <= ~ctx_next_q;
      end else if (since_q != 8'hFF) begin
        since_q <= since_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_new_q <= 1'b0;
    end else begin
      pair_new_q <= start;
    end
  end

  // Start registers
  // A start needs a spacing of at least 144 cycles, so since_q[7] is set
  // in every start cycle and these gates close for the 127 cycles after one.
  logic       start_window;
  logic [4:0] start_clk;
  logic [3:0] x_clk;

  assign start_window = since_q[7] & ~hold_q;

  clk_gate u_cg_start_0 (.clk(clk), .enable(start_window), .scan_en(scan_en), .gclk(start_clk[0]));
  clk_gate u_cg_start_1 (.clk(clk), .enable(start_window), .scan_en(scan_en), .gclk(start_clk[1]));
  clk_gate u_cg_start_2 (.clk(clk), .enable(start_window), .scan_en(scan_en), .gclk(start_clk[2]));
  clk_gate u_cg_start_3 (.clk(clk), .enable(start_window), .scan_en(scan_en), .gclk(start_clk[3]));
  clk_gate u_cg_start_4 (.clk(clk), .enable(start_window), .scan_en(scan_en), .gclk(start_clk[4]));

  always_ff @(posedge start_clk[0]) begin
    if (start) begin
      pair_left_q[15:0] <= cand_left[15:0];
      pair_ctx_q        <= ctx_next_q;
    end
  end

  always_ff @(posedge start_clk[1]) begin
    if (start) begin
      pair_left_q[31:16] <= cand_left[31:16];
    end
  end

  always_ff @(posedge start_clk[2]) begin
    if (start) begin
      pair_right_q[15:0] <= cand_right[15:0];
    end
  end

  always_ff @(posedge start_clk[3]) begin
    if (start) begin
      pair_right_q[31:16]     <= cand_right[31:16];
      ctx_slot_q[ctx_next_q]  <= cand_slot;
      ctx_phase_q[ctx_next_q] <= rate & time_q[cand_slot][0];
    end
  end

  always_ff @(posedge start_clk[4]) begin
    if (start) begin
      ctx_t_q[ctx_next_q] <= time_q[cand_slot];
    end
  end

  // Input sum x of each context
  for (genvar c = 0; c < 2; c++) begin : g_x
    logic x_load;

    assign x_load = pair_new_q & (pair_ctx_q == 1'(c));

    always_ff @(posedge x_clk[2*c]) begin
      if (x_load) begin
        ctx_x_q[c][15:0] <= pair_sum[16:1];
      end
    end

    always_ff @(posedge x_clk[2*c+1]) begin
      if (x_load) begin
        ctx_x_q[c][31:16] <= pair_sum[32:17];
      end
    end
  end

  clk_gate u_cg_x_0 (.clk(clk), .enable(g_x[0].x_load), .scan_en(scan_en), .gclk(x_clk[0]));
  clk_gate u_cg_x_1 (.clk(clk), .enable(g_x[0].x_load), .scan_en(scan_en), .gclk(x_clk[1]));
  clk_gate u_cg_x_2 (.clk(clk), .enable(g_x[1].x_load), .scan_en(scan_en), .gclk(x_clk[2]));
  clk_gate u_cg_x_3 (.clk(clk), .enable(g_x[1].x_load), .scan_en(scan_en), .gclk(x_clk[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_active_q <= 2'b00;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (start && ctx_next_q == 1'(c)) begin
          ctx_active_q[c] <= 1'b1;
        end else if (wb_issue && wb_select == 1'(c)) begin
          ctx_active_q[c] <= 1'b0;
        end
      end
    end
  end

  // Time index per slot, two slots a gate
  // The full and slot clears zero these registers, so both open the gates.
  logic       time_open;
  logic [3:0] time_clk;

  assign time_open = start_window | full_running_q | clear_running_q;

  clk_gate u_cg_time_0 (.clk(clk), .enable(time_open), .scan_en(scan_en), .gclk(time_clk[0]));
  clk_gate u_cg_time_1 (.clk(clk), .enable(time_open), .scan_en(scan_en), .gclk(time_clk[1]));
  clk_gate u_cg_time_2 (.clk(clk), .enable(time_open), .scan_en(scan_en), .gclk(time_clk[2]));
  clk_gate u_cg_time_3 (.clk(clk), .enable(time_open), .scan_en(scan_en), .gclk(time_clk[3]));

  for (genvar s = 0; s < 8; s++) begin : g_time
    always_ff @(posedge time_clk[s/2] or negedge rst_n) begin
      if (!rst_n) begin
        time_q[s] <= 9'd0;
      end else if (full_running_q) begin
        time_q[s] <= 9'd0;
      end else if (start && cand_slot == 3'(s)) begin
        time_q[s] <= (time_q[s] + 9'd1) & time_mask;
      end else if (clear_running_q && clear_slot_q == 3'(s)
                   && clear_bank_done_q && clear_state_done_q) begin
        time_q[s] <= 9'd0;
      end
    end
  end

  // ====================================================================
  // Line tokens
  // ====================================================================

  logic       birth;
  logic [3:0] birth_line;
  logic [1:0] birth_lane;
  logic       birth_ctx;

  assign birth      = start | (birth_busy_q & (birth_wait_q == 4'd0));
  assign birth_line = start ? 4'd0 : birth_line_q;
  assign birth_lane = start ? 2'd0 : birth_lane_q;
  assign birth_ctx  = start ? ctx_next_q : birth_ctx_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      birth_busy_q <= 1'b0;
      birth_line_q <= 4'd0;
      birth_wait_q <= 4'd0;
      birth_lane_q <= 2'd0;
      birth_ctx_q  <= 1'b0;
    end else begin
      if (start) begin
        birth_busy_q <= 1'b1;
        birth_line_q <= 4'd1;
        birth_wait_q <= 4'(INTERVAL - 1);
        birth_lane_q <= (LANES == 1) ? 2'd0 : 2'd1;
        birth_ctx_q  <= ctx_next_q;
      end else if (birth_busy_q) begin
        if (birth_wait_q != 4'd0) begin
          birth_wait_q <= birth_wait_q - 4'd1;
        end else begin
          birth_wait_q <= 4'(INTERVAL - 1);
          birth_line_q <= birth_line_q + 4'd1;
          birth_lane_q <= (birth_lane_q == 2'(LANES - 1)) ? 2'd0 : birth_lane_q + 2'd1;
          if (birth_line_q == 4'd15) begin
            birth_busy_q <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_v <= '0;
    end else begin
      tok_v <= {tok_v[STAGES-4:0], birth};
    end
  end

  always_ff @(posedge clk) begin
    tok_line[0] <= birth_line;
    tok_lane[0] <= birth_lane;
    tok_ctx[0]  <= birth_ctx;
    for (int k = 1; k < STAGES - 2; k++) begin
      tok_line[k] <= tok_line[k-1];
      tok_lane[k] <= tok_lane[k-1];
      tok_ctx[k]  <= tok_ctx[k-1];
    end
  end

  // ====================================================================
  // Next-cycle view
  // ====================================================================

  // Every control leaves this module from a register. It is decoded one
  // cycle early from the tokens and contexts as they will stand next cycle.
  logic [STAGES-1:0] nv;
  logic [3:0]        nl [STAGES];
  logic [1:0]        nn [STAGES];
  logic              nc [STAGES];
  logic [2:0]        n_slot [2];
  logic [8:0]        n_t [2];

  // Token register k holds stage k + 1; a line is at stage 0 in the cycle
  // of its birth. Only the position read acts at stage 0, straight from the
  // birth, so that a start reads its first position without delay.
  always_comb begin
    nv[0] = 1'b0;
    nl[0] = 4'd0;
    nn[0] = 2'd0;
    nc[0] = 1'b0;
    nv[1] = birth;
    nl[1] = birth_line;
    nn[1] = birth_lane;
    nc[1] = birth_ctx;
    for (int k = 2; k < STAGES; k++) begin
      nv[k] = tok_v[k-2];
      nl[k] = tok_line[k-2];
      nn[k] = tok_lane[k-2];
      nc[k] = tok_ctx[k-2];
    end
    for (int c = 0; c < 2; c++) begin
      if (start && ctx_next_q == 1'(c)) begin
        n_slot[c] = cand_slot;
        n_t[c]    = time_q[cand_slot];
      end else begin
        n_slot[c] = ctx_slot_q[c];
        n_t[c]    = ctx_t_q[c];
      end
    end
  end

  // ====================================================================
  // State RAM
  // ====================================================================

  logic       state_rd_en_d;
  logic [9:0] state_rd_addr_d;
  logic       state_rd_en_q;
  logic [9:0] state_rd_addr_q;
  logic [2:0] birth_slot;

  assign birth_slot    = start ? cand_slot : ctx_slot_q[birth_ctx_q];
  assign state_rd_en   = state_rd_en_q | birth;
  assign state_rd_addr = birth ? {birth_slot, birth_line, 3'd0} : state_rd_addr_q;
  logic       state_wr_en_d;
  logic [9:0] state_wr_addr_d;
  logic [1:0] state_wr_src_d;
  logic [1:0] state_wr_lane_d;
  logic       state_wr_zero_d;

  int state_rd_hits;
  int state_wr_hits;
  int coef_rd_hits;
  int tap_read_hits;
  int lane_op_hits [LANES];

  always_comb begin
    state_rd_en_d   = 1'b0;
    state_rd_addr_d = 10'd0;
    state_rd_hits   = 0;
    for (int w = 1; w < 8; w++) begin
      if (nv[STATE_RD_STAGE[(w)*6 +: 6]]) begin
        state_rd_hits   = state_rd_hits + 1;
        state_rd_en_d   = 1'b1;
        state_rd_addr_d = {n_slot[nc[STATE_RD_STAGE[(w)*6 +: 6]]], nl[STATE_RD_STAGE[(w)*6 +: 6]], 3'(w)};
      end
    end
  end

  logic [9:0] lane_write_addr;

  always_comb begin
    lane_write      = 1'b0;
    lane_write_addr = 10'd0;
    state_wr_src_d  = SRC_COPY;
    state_wr_lane_d = 2'd0;
    state_wr_hits   = 0;
    for (int w = 0; w < 8; w++) begin
      if (nv[STATE_WR_STAGE[(w)*6 +: 6]]) begin
        state_wr_hits   = state_wr_hits + 1;
        lane_write      = 1'b1;
        lane_write_addr = {n_slot[nc[STATE_WR_STAGE[(w)*6 +: 6]]], nl[STATE_WR_STAGE[(w)*6 +: 6]], 3'(w)};
        state_wr_src_d  = STATE_WR_SRC[(w)*2 +: 2];
        state_wr_lane_d = nn[STATE_WR_STAGE[(w)*6 +: 6]];
      end
    end
  end

  // Clears write zero in free port B cycles
  logic full_state_write;
  logic state_clear_write;

  assign full_state_write  = full_running_q & ~full_count_q[10];
  assign state_clear_write = clear_running_q & ~clear_state_done_q & ~lane_write
                           & ~full_running_q;

  always_comb begin
    state_wr_en_d   = lane_write | full_state_write | state_clear_write;
    state_wr_zero_d = ~lane_write;
    if (lane_write) begin
      state_wr_addr_d = lane_write_addr;
    end else if (full_state_write) begin
      state_wr_addr_d = full_count_q[9:0];
    end else begin
      state_wr_addr_d = {clear_slot_q, clear_state_q};
    end
  end

  // ====================================================================
  // Coefficient RAM
  // ====================================================================

  logic       coef_rd_en_d;
  logic [9:0] coef_rd_addr_d;

  always_comb begin
    coef_rd_en_d   = 1'b0;
    coef_rd_addr_d = 10'd0;
    coef_rd_hits   = 0;
    for (int w = 0; w < 8; w++) begin
      if (nv[COEF_RD_STAGE[(w)*6 +: 6]]) begin
        coef_rd_hits   = coef_rd_hits + 1;
        coef_rd_en_d   = 1'b1;
        coef_rd_addr_d = {n_slot[nc[COEF_RD_STAGE[(w)*6 +: 6]]], nl[COEF_RD_STAGE[(w)*6 +: 6]], 3'(w)};
      end
    end
  end

  // A queued write waits while a slot-sample of its slot runs
  assign cfg_allowed = ~full_pending_q & ~full_running_q
                     & ~(ctx_active_q[0] && ctx_slot_q[0] == cfg_slot)
                     & ~(ctx_active_q[1] && ctx_slot_q[1] == cfg_slot);

  // ====================================================================
  // Banks
  // ====================================================================

  logic [3:0]  read_line;
  logic [3:0]  tap_line_d;
  logic        wb_ready;
  logic [7:0]  bank_en_d;
  logic        bank_we_d;
  logic        bank_zero_d;
  logic        bank_tap_d;
  logic [10:0] bank_addr_d;
  logic        bank_tap_q;
  logic [10:0] bank_addr_q;
  logic [10:0] wb_addr;
  logic [10:0] clear_addr;
  logic        bank_clear_write;

  always_comb begin
    tap_read  = 1'b0;
    read_line = 4'd0;
    tap_read_hits = 0;
    for (int k = 0; k < 4; k++) begin
      if (nv[BANK_STAGE[(k)*6 +: 6]]) begin
        tap_read_hits = tap_read_hits + 1;
        tap_read  = 1'b1;
        read_line = nl[BANK_STAGE[(k)*6 +: 6]];
      end
    end
  end

  always_comb begin
    tap_line_d = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (nv[GATHER_STAGE[(k)*6 +: 6]]) begin
        tap_line_d = nl[GATHER_STAGE[(k)*6 +: 6]];
      end
    end
  end

  // The last line reaches FINISH_STAGE with the Hadamard output in its
  // registers. The write-back takes that cycle, or the first later one
  // without a tap read, at most three cycles on.
  assign finish     = nv[FINISH_STAGE] & (nl[FINISH_STAGE] == 4'd15);
  assign finish_ctx = nc[FINISH_STAGE];
  assign wb_ready   = finish | wb_pending_q;
  assign wb_issue   = wb_ready & ~tap_read;

  assign wb_select = finish ? finish_ctx : wb_ctx_q;
  assign wb_addr   = rate ? {ctx_slot_q[wb_select][1:0], ctx_t_q[wb_select]}
                          : {ctx_slot_q[wb_select], ctx_t_q[wb_select][7:0]};
  assign clear_addr = rate ? {clear_slot_q[1:0], clear_bank_q}
                           : {clear_slot_q, clear_bank_q[7:0]};

  assign bank_clear_write = clear_running_q & ~clear_bank_done_q & ~tap_read
                          & ~wb_ready & ~full_running_q;

  always_comb begin
    bank_en_d   = 8'd0;
    bank_we_d   = 1'b0;
    bank_zero_d = 1'b0;
    bank_tap_d  = 1'b0;
    bank_addr_d = 11'd0;
    if (tap_read) begin
      bank_en_d[read_line[3:1]] = 1'b1;
      bank_tap_d                = 1'b1;
    end else if (wb_ready) begin
      bank_en_d   = 8'hFF;
      bank_we_d   = 1'b1;
      bank_addr_d = wb_addr;
    end else if (full_running_q) begin
      bank_en_d   = 8'hFF;
      bank_we_d   = 1'b1;
      bank_zero_d = 1'b1;
      bank_addr_d = full_count_q;
    end else if (bank_clear_write) begin
      bank_en_d   = 8'hFF;
      bank_we_d   = 1'b1;
      bank_zero_d = 1'b1;
      bank_addr_d = clear_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pending_q <= 1'b0;
      wb_ctx_q     <= 1'b0;
    end else begin
      if (finish) begin
        wb_ctx_q <= finish_ctx;
      end
      wb_pending_q <= wb_ready & tap_read;
    end
  end

  // Tap reads take the address unit's register, other accesses this one
  assign bank_addr = bank_tap_q ? tap_addr : bank_addr_q;

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [LANES-1:0]      op_load_d;
  logic [LANES-1:0][3:0] a_sel_d;
  logic [LANES-1:0][3:0] b_sel_d;
  logic [LANES-1:0]      acc_first_d;
  logic [LANES-1:0]      acc_next_d;
  logic [LANES-1:0]      acc_last_d;
  logic [LANES-1:0]      side_en_d;
  logic [LANES-1:0]      pgx_en_d;
  logic [LANES-1:0]      ld_b1b0_d;
  logic [LANES-1:0]      ld_kw_d;
  logic [LANES-1:0]      ld_b0p_d;
  logic [LANES-1:0]      ld_bpre_d;
  logic [LANES-1:0]      ld_y1_d;
  logic [LANES-1:0]      ld_y2_d;
  logic [LANES-1:0]      ld_z1_d;
  logic [LANES-1:0]      ld_ph_d;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      op_load_d[l]   = 1'b0;
      a_sel_d[l]     = A_C0;
      b_sel_d[l]     = B_TAP;
      acc_first_d[l] = 1'b0;
      acc_next_d[l]  = 1'b0;
      acc_last_d[l]  = 1'b0;
      side_en_d[l]   = 1'b0;
      pgx_en_d[l]    = 1'b0;
      lane_op_hits[l] = 0;
      for (int p = 0; p < OPS; p++) begin
        if (nv[OP_STAGE[(p)*6 +: 6]] && nn[OP_STAGE[(p)*6 +: 6]] == 2'(l)) begin
          lane_op_hits[l] = lane_op_hits[l] + 1;
          op_load_d[l] = 1'b1;
          a_sel_d[l]   = OP_A[(p)*4 +: 4];
          b_sel_d[l]   = OP_B[(p)*4 +: 4];
        end
        if (nv[OP_STAGE[(p)*6 +: 6] + 3] && nn[OP_STAGE[(p)*6 +: 6] + 3] == 2'(l)) begin
          case (OP_USE[(p)*3 +: 3])
            USE_FIRST: acc_first_d[l] = 1'b1;
            USE_NEXT:  acc_next_d[l]  = 1'b1;
            USE_LAST:  acc_last_d[l]  = 1'b1;
            USE_SIDE:  side_en_d[l]   = 1'b1;
            USE_PGX:   pgx_en_d[l]    = 1'b1;
            default:   ;
          endcase
        end
      end
    end
  end

  function automatic logic mine(input logic valid, input logic [1:0] lane, input int l);
    return valid && lane == 2'(l);
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ld_b1b0_d[l] = mine(nv[LD_B1B0_STAGE], nn[LD_B1B0_STAGE], l);
      ld_kw_d[l]   = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (mine(nv[LD_KW_STAGE[(k)*6 +: 6]], nn[LD_KW_STAGE[(k)*6 +: 6]], l)) begin
          ld_kw_d[l] = 1'b1;
        end
      end
      ld_b0p_d[l]  = mine(nv[LD_B0P_STAGE], nn[LD_B0P_STAGE], l);
      ld_bpre_d[l] = mine(nv[LD_BPRE_STAGE], nn[LD_BPRE_STAGE], l);
      ld_y1_d[l]   = mine(nv[LD_Y1_STAGE], nn[LD_Y1_STAGE], l);
      ld_y2_d[l]   = mine(nv[LD_Y2_STAGE], nn[LD_Y2_STAGE], l);
      ld_z1_d[l]   = mine(nv[LD_Z1_STAGE], nn[LD_Z1_STAGE], l);
      ld_ph_d[l]   = mine(nv[LD_PH_STAGE], nn[LD_PH_STAGE], l);
    end
  end

  // ====================================================================
  // Hadamard and returns
  // ====================================================================

  logic had_pass_d;

  always_comb begin
    had_pass_d = 1'b0;
    for (int k = PASS_STAGE; k <= LAST_STAGE; k++) begin
      if (nv[k] && nl[k] == 4'd15) begin
        had_pass_d = 1'b1;
      end
    end
  end

  logic sum_left_d;
  logic sum_right_d;

  assign sum_left_d  = nv[OP_STAGE[96 +: 6] + 3];
  assign sum_right_d = nv[OP_STAGE[102 +: 6] + 3];

  // ====================================================================
  // Control registers
  // ====================================================================

  // Enables take a reset, addresses and selects do not need one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_rd_en_q <= 1'b0;
      state_wr_en <= 1'b0;
      coef_rd_en  <= 1'b0;
      coef_clear_en <= 1'b0;
      bank_en     <= 8'd0;
      bank_we     <= 1'b0;
      op_load     <= '0;
      mul_en      <= 1'b0;
      sum_en      <= 1'b0;
      acc_first   <= '0;
      acc_next    <= '0;
      acc_last    <= '0;
      side_en     <= '0;
      pgx_en      <= '0;
      ld_b1b0     <= '0;
      ld_kw       <= '0;
      ld_b0p      <= '0;
      ld_bpre     <= '0;
      ld_y1       <= '0;
      ld_y2       <= '0;
      ld_z1       <= '0;
      ld_ph       <= '0;
      had_pass    <= 1'b0;
      had_last    <= 1'b0;
    end else begin
      state_rd_en_q <= state_rd_en_d;
      state_wr_en   <= state_wr_en_d;
      coef_rd_en    <= coef_rd_en_d;
      coef_clear_en <= full_running_q & full_coef_q & ~full_count_q[10];
      bank_en       <= bank_en_d;
      bank_we       <= bank_we_d;
      op_load       <= op_load_d;
      mul_en        <= |op_load;
      sum_en        <= mul_en;
      acc_first     <= acc_first_d;
      acc_next      <= acc_next_d;
      acc_last      <= acc_last_d;
      side_en       <= side_en_d;
      pgx_en        <= pgx_en_d;
      ld_b1b0       <= ld_b1b0_d;
      ld_kw         <= ld_kw_d;
      ld_b0p        <= ld_b0p_d;
      ld_bpre       <= ld_bpre_d;
      ld_y1         <= ld_y1_d;
      ld_y2         <= ld_y2_d;
      ld_z1         <= ld_z1_d;
      ld_ph         <= ld_ph_d;
      had_pass      <= had_pass_d;
      had_last      <= nv[LAST_STAGE] & (nl[LAST_STAGE] == 4'd15);
    end
  end

  // Strobes that equal a token stage or another strobe are taken from that
  // register, since synthesis would merge the two.
  assign pos_valid = tok_v[POS_STAGE - 1];
  assign pos_step  = tok_v[POS_STAGE + 5:POS_STAGE];
  assign ld_z2     = ld_b0p;
  assign had_load  = tok_v[H_STAGE - 1];
  assign had_index = tok_line[H_STAGE - 1];
  assign had_lane  = tok_lane[H_STAGE - 1];
  assign push      = had_last;
  assign sum_load  = tok_v[OP_STAGE[96 +: 6] + 2] | tok_v[OP_STAGE[102 +: 6] + 2];
  assign sum_left  = tok_v[OP_STAGE[96 +: 6] + 3];
  assign sum_right = tok_v[OP_STAGE[102 +: 6] + 3];

  always_ff @(posedge clk) begin
    state_rd_addr_q <= state_rd_addr_d;
    state_wr_addr   <= state_wr_addr_d;
    state_wr_src    <= state_wr_src_d;
    state_wr_lane   <= state_wr_lane_d;
    state_wr_zero   <= state_wr_zero_d;
    coef_rd_addr    <= coef_rd_addr_d;
    coef_clear_addr <= full_count_q[9:0];
    bank_zero       <= bank_zero_d;
    bank_tap_q      <= bank_tap_d;
    bank_addr_q     <= bank_addr_d;
    tap_line        <= tap_line_d;
    line_t          <= n_t[nc[POS_STAGE]];
    line_slot       <= n_slot[nc[POS_STAGE]];
    a_sel           <= a_sel_d;
    b_sel           <= b_sel_d;
    line_x          <= ctx_x_q[nc[OP_STAGE[84 +: 6]]];
    sum_first       <= sum_left_d ? (nl[OP_STAGE[96 +: 6] + 3] == 4'd0) : (nl[OP_STAGE[102 +: 6] + 3] == 4'd0);
    sum_lane        <= sum_left_d ? nn[OP_STAGE[96 +: 6] + 3] : nn[OP_STAGE[102 +: 6] + 3];
    push_slot       <= ctx_slot_q[nc[LAST_STAGE]];
    push_phase      <= ctx_phase_q[nc[LAST_STAGE]];
  end

  // ====================================================================
  // Full clear
  // ====================================================================

  // After reset, a rate change and an MBIST run. It waits for running
  // slot-samples and writes zero to every word in 2,048 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_pending_q <= 1'b1;
      full_coef_q    <= 1'b1;
      full_running_q <= 1'b0;
      full_count_q   <= 11'd0;
    end else begin
      if (full_running_q) begin
        full_count_q <= full_count_q + 11'd1;
        if (full_count_q == 11'd2047) begin
          full_running_q <= 1'b0;
        end
      end else if (full_pending_q && ctx_active_q == 2'b00 && !birth_busy_q) begin
        full_pending_q <= 1'b0;
        full_running_q <= 1'b1;
        full_count_q   <= 11'd0;
      end
      if (rate_clear_req) begin
        full_pending_q <= 1'b1;
        full_coef_q    <= 1'b0;
      end
      if (mbist_clear_req) begin
        full_pending_q <= 1'b1;
        full_coef_q    <= 1'b1;
      end
    end
  end

  // ====================================================================
  // Slot clear
  // ====================================================================

  logic [7:0] clear_ready;
  logic [2:0] clear_pick;
  logic       clear_any;
  logic       clear_done;
  logic [9:0] clear_last;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      clear_ready[s] = clear_pending_q[s]
                     & ~(ctx_active_q[0] && ctx_slot_q[0] == 3'(s))
                     & ~(ctx_active_q[1] && ctx_slot_q[1] == 3'(s));
    end
    clear_pick = 3'd0;
    clear_any  = 1'b0;
    for (int s = 7; s >= 0; s--) begin
      if (clear_ready[s]) begin
        clear_pick = 3'(s);
        clear_any  = 1'b1;
      end
    end
  end

  assign clear_done = clear_running_q & clear_bank_done_q & clear_state_done_q;
  assign clear_last = rate ? 10'd511 : 10'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending_q    <= 8'd0;
      clear_running_q    <= 1'b0;
      clear_slot_q       <= 3'd0;
      clear_bank_q       <= 9'd0;
      clear_bank_done_q  <= 1'b0;
      clear_state_q      <= 7'd0;
      clear_state_done_q <= 1'b0;
    end else begin
      if (full_running_q) begin
        clear_pending_q <= 8'd0;
        clear_running_q <= 1'b0;
      end else begin
        if (clear_done) begin
          clear_running_q <= 1'b0;
        end else if (!clear_running_q && clear_any && !full_pending_q) begin
          clear_running_q    <= 1'b1;
          clear_slot_q       <= clear_pick;
          clear_bank_q       <= 9'd0;
          clear_bank_done_q  <= 1'b0;
          clear_state_q      <= 7'd0;
          clear_state_done_q <= 1'b0;
        end
        if (bank_clear_write) begin
          clear_bank_q <= clear_bank_q + 9'd1;
          if ({1'b0, clear_bank_q} == clear_last) begin
            clear_bank_done_q <= 1'b1;
          end
        end
        if (state_clear_write) begin
          clear_state_q <= clear_state_q + 7'd1;
          if (clear_state_q == 7'd127) begin
            clear_state_done_q <= 1'b1;
          end
        end
        clear_pending_q <= clear_pending_q | slot_clear_req;
        if (clear_done) begin
          clear_pending_q[clear_slot_q] <= slot_clear_req[clear_slot_q];
        end
      end
    end
  end

  // ====================================================================
  // Status
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
      busy_q <= 8'd0;
    end else begin
      hold_q <= full_pending_q | full_running_q | rate_clear_req | mbist_clear_req
              | mbist_hold;
      for (int s = 0; s < 8; s++) begin
        busy_q[s] <= (start && cand_slot == 3'(s))
                   | (ctx_active_q[0] && ctx_slot_q[0] == 3'(s) && !(wb_issue && !wb_select))
                   | (ctx_active_q[1] && ctx_slot_q[1] == 3'(s) && !(wb_issue && wb_select))
                   | clear_pending_q[s] | slot_clear_req[s];
      end
    end
  end

  assign core_hold = hold_q;
  assign slot_busy = busy_q;
  // Idle only once the last command has also left the memory registers
  logic       idle_now;
  logic [2:0] idle_q;

  assign idle_now = (ctx_active_q == 2'b00) & ~birth_busy_q & ~full_pending_q
                  & ~full_running_q & (clear_pending_q == 8'd0) & ~clear_running_q
                  & ~mbist_clear_req & ~rate_clear_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 3'b000;
    end else begin
      idle_q <= idle_now ? {idle_q[1:0], 1'b1} : 3'b000;
    end
  end

  assign core_idle = idle_now & idle_q[2];

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(finish && wb_pending_q));
      // At most one line at a time on each port and lane
      assert (state_rd_hits <= 1);
      assert (!(birth && state_rd_en_q));
      assert (state_wr_hits <= 1);
      assert (coef_rd_hits <= 1);
      assert (tap_read_hits <= 1);
      for (int l = 0; l < LANES; l++) begin
        assert (lane_op_hits[l] <= 1);
      end
      // A bank is never read and written in one cycle
      assert (!(tap_read && bank_we_d));
      assert (!(full_running_q && (tap_read || lane_write || coef_rd_en)));
      assert (!(start && birth_busy_q));
    end
  end

endmodule
