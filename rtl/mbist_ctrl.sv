// ======================================================================
// mbist_ctrl.sv
// March C- memory test controller
// ======================================================================

module mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             run_async,
  input  logic [9:0]       sel_async,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [9:0]       fail_mem,

  input  logic             core_idle,
  output logic             mbist_hold,
  output logic             memory_clock_on,
  output logic             mbist_clear_req,
  output logic             disable_all,

  output logic             bist_en,
  output logic [9:0]       bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [10:0]      bist_addr,
  output logic             bist_din_ones,

  input  logic [7:0][63:0] bank_rd_q,
  input  logic [63:0]      coef_rd_q,
  input  logic [31:0]      state_rd_q
);

  // ====================================================================
  // States
  // ====================================================================

  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    ENABLE,
    GUARD_IN,
    MARCH,
    GUARD_OUT,
    DISABLE,
    CLEAR,
    CLEAR_START,
    CLEAR_END
  } state_t;

  localparam logic [10:0] LAST_ADDR = 11'd2047;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;

  state_t      state_q;
  logic [1:0]  settle_q;
  logic [9:0]  select_q;
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [9:0]  fail_mem_q;
  logic        clear_req_q;

  logic        bist_en_q;
  logic        bist_en_last_q;
  logic [9:0]  bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [10:0] bist_addr_q;
  logic        bist_din_ones_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic        clear_fails;
  logic        set_fail;

  // ====================================================================
  // Run request crossing
  // ====================================================================

  logic       run_sync;
  logic [1:0] primed_q;
  logic       run_prev_q;
  logic       run_rise;

  sync_2ff u_sync_run (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_async),
    .q     (run_sync)
  );

  // The previous run level stays 1 until the synchronizer has filled, so
  // that a run bit left at 1 in the TAP starts no run after a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed_q   <= 2'b00;
      run_prev_q <= 1'b1;
    end else begin
      primed_q   <= {primed_q[0], 1'b1};
      run_prev_q <= primed_q[1] ? run_sync : 1'b1;
    end
  end

  assign run_rise = run_sync & ~run_prev_q;

  // ====================================================================
  // March sequence
  // ====================================================================

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        last_op;
  logic [2:0]  next_element;
  logic        next_phase;
  logic [10:0] next_addr;
  logic        next_write;
  logic        next_ones;
  logic [9:0]  next_men;

  assign two_ops      = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_address = descending ? (bist_addr_q == 11'd0) : (bist_addr_q == LAST_ADDR);
  assign last_op      = (element_q == LAST_ELEMENT) & last_address;

  always_comb begin
    next_element = element_q;
    next_phase   = 1'b0;
    next_addr    = bist_addr_q;
    if (two_ops && !phase_q) begin
      next_phase = 1'b1;
    end else if (!last_address) begin
      next_addr = descending ? bist_addr_q - 11'd1 : bist_addr_q + 11'd1;
    end else begin
      next_element = element_q + 3'd1;
      next_addr    = (next_element == 3'd3 || next_element == 3'd4) ? LAST_ADDR : 11'd0;
    end
  end

  always_comb begin
    next_write = (next_element == 3'd0) | ((next_element != LAST_ELEMENT) & next_phase);
    if (next_write) begin
      next_ones = (next_element == 3'd1) | (next_element == 3'd3);
    end else begin
      next_ones = (next_element == 3'd2) | (next_element == 3'd4);
    end
  end

  // Coefficient and state RAMs hold 1024 words
  assign next_men = {select_q[9:8] & {2{~next_addr[10]}}, select_q[7:0]};

  // ====================================================================
  // Control
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      settle_q    <= 2'd0;
      select_q    <= 10'd0;
      busy_q      <= 1'b0;
      done_q      <= 1'b0;
      clear_req_q <= 1'b0;
      element_q   <= 3'd0;
      phase_q     <= 1'b0;
    end else begin
      clear_req_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (run_rise) begin
            select_q <= sel_async;
            busy_q   <= 1'b1;
            done_q   <= 1'b0;
            settle_q <= 2'd0;
            state_q  <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else if (core_idle) begin
            state_q <= ENABLE;
          end
        end
        ENABLE: begin
          state_q <= GUARD_IN;
        end
        GUARD_IN: begin
          element_q <= 3'd0;
          phase_q   <= 1'b0;
          state_q   <= MARCH;
        end
        MARCH: begin
          if (last_op) begin
            state_q <= GUARD_OUT;
          end else begin
            element_q <= next_element;
            phase_q   <= next_phase;
          end
        end
        GUARD_OUT: begin
          state_q <= DISABLE;
        end
        DISABLE: begin
          settle_q <= 2'd0;
          state_q  <= CLEAR;
        end
        CLEAR: begin
          // Wait for the compare pipeline, then request the final clear
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else begin
            clear_req_q <= 1'b1;
            state_q     <= CLEAR_START;
          end
        end
        CLEAR_START: begin
          if (!core_idle) begin
            state_q <= CLEAR_END;
          end
        end
        CLEAR_END: begin
          if (core_idle) begin
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // BIST bus
  // ====================================================================

  // Enables clear synchronously and bist_en_q only once they are low, so a
  // reset never moves A_BIST_EN during an access. bist_en_last_q keeps the
  // memory clocks running for one edge after bist_en_q falls.
  always_ff @(posedge clk) begin
    bist_en_last_q <= bist_en_q;
    if (!rst_n) begin
      bist_men_q <= 10'd0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      if (bist_men_q == 10'd0) begin
        bist_en_q <= 1'b0;
      end
    end else begin
      if (state_q == ENABLE) begin
        bist_en_q <= 1'b1;
      end else if (state_q == GUARD_OUT) begin
        bist_en_q <= 1'b0;
      end
      if (state_q == GUARD_IN) begin
        bist_men_q <= select_q;
        bist_wen_q <= 1'b1;
        bist_ren_q <= 1'b0;
      end else if (state_q == MARCH && !last_op) begin
        bist_men_q <= next_men;
        bist_wen_q <= next_write;
        bist_ren_q <= ~next_write;
      end else begin
        bist_men_q <= 10'd0;
        bist_wen_q <= 1'b0;
        bist_ren_q <= 1'b0;
      end
    end
  end

  // Address and data drive macro pins and take no reset
  always_ff @(posedge clk) begin
    if (state_q == MARCH) begin
      bist_addr_q     <= next_addr;
      bist_din_ones_q <= next_ones;
    end else begin
      bist_addr_q     <= 11'd0;
      bist_din_ones_q <= 1'b0;
    end
  end

  assign bist_en       = bist_en_q;
  assign bist_men      = bist_men_q;
  assign bist_wen      = bist_wen_q;
  assign bist_ren      = bist_ren_q;
  assign bist_addr     = bist_addr_q;
  assign bist_din_ones = bist_din_ones_q;

  // ====================================================================
  // Read compare
  // ====================================================================

  logic [9:0] compare_q1;
  logic [9:0] compare_q2;
  logic       expect_q1;
  logic       expect_q2;
  logic [9:0] mismatch;
  logic [9:0] mismatch_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mismatch[b] = bank_rd_q[b] != {64{expect_q2}};
    end
    mismatch[8] = coef_rd_q != {64{expect_q2}};
    mismatch[9] = state_rd_q != {32{expect_q2}};
  end

  // Flags from the last run stay until the next run's first read element,
  // long after done has fallen in the TAP.
  assign clear_fails = (state_q == MARCH) & (element_q == 3'd0) & (next_element == 3'd1);
  assign set_fail    = (state_q == CLEAR) & (settle_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q1 <= 10'd0;
      compare_q2 <= 10'd0;
      expect_q1  <= 1'b0;
      expect_q2  <= 1'b0;
      mismatch_q <= 10'd0;
    end else begin
      compare_q1 <= bist_men_q & {10{bist_ren_q}};
      compare_q2 <= compare_q1;
      expect_q1  <= bist_din_ones_q;
      expect_q2  <= expect_q1;
      mismatch_q <= compare_q2 & mismatch;
    end
  end

  // The fail flags take no reset, so that rst_n never changes them: the TAP
  // holds the flags that it took while done is high, and done, which rst_n
  // clears, masks them there. They change only between the next run's
  // first read element and its end.
  always_ff @(posedge clk) begin
    if (clear_fails) begin
      fail_q     <= 1'b0;
      fail_mem_q <= 10'd0;
    end else begin
      if (set_fail) begin
        fail_q <= |fail_mem_q;
      end
      fail_mem_q <= fail_mem_q | mismatch_q;
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  assign busy            = busy_q;
  assign done            = done_q;
  assign fail            = fail_q;
  assign fail_mem        = fail_mem_q;
  // The core is held for exactly the busy time of a run
  assign mbist_hold      = busy_q;
  // The memory clocks run through a run, while A_BIST_EN is high and for
  // one edge after it falls. rst_n clears busy_q at once but bist_men_q only
  // at its first clk edge and bist_en_q at its second, so each memory sees
  // an edge with both enables low before and after every change of
  // A_BIST_EN, also when rst_n cuts a run.
  assign memory_clock_on = busy_q | bist_en_q | bist_en_last_q;
  assign mbist_clear_req = clear_req_q;
  assign disable_all     = clear_req_q;

endmodule
