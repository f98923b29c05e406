// ======================================================================
// fdn_core.sv
// Feedback delay network reverb core, top level
// ======================================================================

module fdn_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic        rst_n,

  input  logic        ain_valid,
  input  logic [39:0] ain_data,
  output logic        ain_ready,

  output logic        aout_valid,
  output logic [71:0] aout_data,
  input  logic        aout_ready,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ====================================================================
  // Clocks and reset
  // ====================================================================

  // Group 0: lanes, Hadamard, state RAM. Group 1: banks 1-3. Group 2: banks
  // 5-7. Group 3: address unit, scheduler, streams, coefficient RAM, MBIST,
  // banks 0 and 4. The borders are set by flip-flop count, so that every
  // group holds a whole number of equal scan chains.
  logic [3:0] clk_grp;
  logic [3:0] scan_clk;
  logic       shift;
  logic       rst_core_n;

  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};
  assign shift    = test_mode & scan_en;

  for (genvar g = 0; g < 4; g++) begin : g_clk
    clk_mux u_clk_mux (
      .clk0    (clk),
      .clk1    (scan_clk[g]),
      .sel     (shift),
      .clk_out (clk_grp[g])
    );
  end

  reset_sync u_rst_sync (
    .clk        (clk_grp[3]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ====================================================================
  // Declarations
  // ====================================================================

  logic                  core_hold;
  logic                  core_idle;
  logic [7:0]            slot_busy;
  logic                  cand_valid;
  logic [2:0]            cand_slot;
  logic [31:0]           cand_left;
  logic [31:0]           cand_right;
  logic                  cand_take;
  logic                  cfg_valid;
  logic [2:0]            cfg_slot;
  logic [6:0]            cfg_addr;
  logic [63:0]           cfg_data;
  logic                  cfg_take;
  logic                  cfg_allowed;
  logic [7:0]            slot_en;
  logic                  rate;
  logic [7:0]            mute;
  logic [7:0]            slot_clear_req;
  logic                  rate_clear_req;

  logic                  mbist_run;
  logic [9:0]            mbist_sel;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic                  mbist_fail;
  logic [9:0]            mbist_fail_mem;
  logic                  mbist_hold;
  logic                  memory_clock_on;
  logic                  mbist_clear_req;
  logic                  disable_all;
  logic                  bist_en;
  logic [9:0]            bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [10:0]           bist_addr;
  logic                  bist_din_ones;
  logic [7:0][63:0]      bank_rd_q;
  logic [63:0]           coef_rd_q;
  logic [31:0]           state_rd_q;

  logic                  state_rd_en;
  logic [9:0]            state_rd_addr;
  logic [31:0]           state_rd_data;
  logic                  state_wr_en;
  logic [9:0]            state_wr_addr;
  logic [1:0]            state_wr_src;
  logic [1:0]            state_wr_lane;
  logic                  state_wr_zero;
  logic [31:0]           state_wr_data;

  logic                  coef_rd_en;
  logic [9:0]            coef_rd_addr;
  logic                  coef_clear_en;
  logic [9:0]            coef_clear_addr;
  logic [63:0]           coef_rd_data;

  logic [10:0]           tap_addr;
  logic [7:0]            bank_en;
  logic                  bank_we;
  logic                  bank_zero;
  logic [10:0]           bank_addr;
  logic [3:0]            tap_line;
  logic [7:0][63:0]      bank_rd_data;
  logic [7:0][63:0]      bank_wdata;
  logic [31:0]           tap;

  logic                  pos_valid;
  logic [5:0]            pos_step;
  logic [8:0]            line_t;
  logic [2:0]            line_slot;
  logic [31:0]           c0;
  logic [31:0]           c1;
  logic [31:0]           c2;
  logic [31:0]           c3;

  logic [LANES-1:0]      op_load;
  logic [LANES-1:0][3:0] a_sel;
  logic [LANES-1:0][3:0] b_sel;
  logic [LANES-1:0]      acc_first;
  logic [LANES-1:0]      acc_next;
  logic [LANES-1:0]      acc_last;
  logic [LANES-1:0]      side_en;
  logic [LANES-1:0]      pgx_en;
  logic                  mul_en;
  logic                  sum_en;
  logic [LANES-1:0]      ld_b1b0;
  logic [LANES-1:0]      ld_kw;
  logic [LANES-1:0]      ld_b0p;
  logic [LANES-1:0]      ld_bpre;
  logic [LANES-1:0]      ld_y1;
  logic [LANES-1:0]      ld_y2;
  logic [LANES-1:0]      ld_z1;
  logic [LANES-1:0]      ld_z2;
  logic [LANES-1:0]      ld_ph;
  logic [31:0]           line_x;
  logic [31:0]           lane_result [LANES];
  logic signed [47:0]    lane_product [LANES];
  logic [31:0]           lane_pos [LANES];
  logic [31:0]           lane_ph [LANES];
  logic signed [34:0]    lane_h [LANES];

  logic                  had_load;
  logic [3:0]            had_index;
  logic [1:0]            had_lane;
  logic                  had_pass;
  logic                  had_last;
  logic [15:0][31:0]     had_w;
  logic                  had_clipped;

  logic                  sum_load;
  logic                  sum_left;
  logic                  sum_right;
  logic                  sum_first;
  logic [1:0]            sum_lane;
  logic                  push;
  logic [2:0]            push_slot;
  logic                  push_phase;
  logic                  can_start;

  // ====================================================================
  // Input stream
  // ====================================================================

  ain_rx u_ain_rx (
    .clk            (clk_grp[3]),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .ain_valid      (ain_valid),
    .ain_data       (ain_data),
    .ain_ready      (ain_ready),
    .core_hold      (core_hold),
    .disable_all    (disable_all),
    .slot_busy      (slot_busy),
    .cand_valid     (cand_valid),
    .cand_slot      (cand_slot),
    .cand_left      (cand_left),
    .cand_right     (cand_right),
    .cand_take      (cand_take),
    .cfg_valid      (cfg_valid),
    .cfg_slot       (cfg_slot),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_take       (cfg_take),
    .slot_en        (slot_en),
    .rate           (rate),
    .mute           (mute),
    .slot_clear_req (slot_clear_req),
    .rate_clear_req (rate_clear_req)
  );

  // ====================================================================
  // Scheduler
  // ====================================================================

  slot_sched #(
    .LANES (LANES)
  ) u_slot_sched (
    .clk             (clk_grp[3]),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .rate            (rate),
    .cand_valid      (cand_valid),
    .cand_slot       (cand_slot),
    .cand_left       (cand_left),
    .cand_right      (cand_right),
    .cand_take       (cand_take),
    .can_start       (can_start),
    .slot_busy       (slot_busy),
    .slot_clear_req  (slot_clear_req),
    .rate_clear_req  (rate_clear_req),
    .mbist_hold      (mbist_hold),
    .mbist_clear_req (mbist_clear_req),
    .core_hold       (core_hold),
    .core_idle       (core_idle),
    .state_rd_en     (state_rd_en),
    .state_rd_addr   (state_rd_addr),
    .state_wr_en     (state_wr_en),
    .state_wr_addr   (state_wr_addr),
    .state_wr_src    (state_wr_src),
    .state_wr_lane   (state_wr_lane),
    .state_wr_zero   (state_wr_zero),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_addr    (coef_rd_addr),
    .coef_clear_en   (coef_clear_en),
    .coef_clear_addr (coef_clear_addr),
    .cfg_slot        (cfg_slot),
    .cfg_allowed     (cfg_allowed),
    .tap_addr        (tap_addr),
    .bank_en         (bank_en),
    .bank_we         (bank_we),
    .bank_zero       (bank_zero),
    .bank_addr       (bank_addr),
    .tap_line        (tap_line),
    .pos_valid       (pos_valid),
    .pos_step        (pos_step),
    .line_t          (line_t),
    .line_slot       (line_slot),
    .op_load         (op_load),
    .a_sel           (a_sel),
    .b_sel           (b_sel),
    .acc_first       (acc_first),
    .acc_next        (acc_next),
    .acc_last        (acc_last),
    .side_en         (side_en),
    .pgx_en          (pgx_en),
    .mul_en          (mul_en),
    .sum_en          (sum_en),
    .ld_b1b0         (ld_b1b0),
    .ld_kw           (ld_kw),
    .ld_b0p          (ld_b0p),
    .ld_bpre         (ld_bpre),
    .ld_y1           (ld_y1),
    .ld_y2           (ld_y2),
    .ld_z1           (ld_z1),
    .ld_z2           (ld_z2),
    .ld_ph           (ld_ph),
    .line_x          (line_x),
    .had_load        (had_load),
    .had_index       (had_index),
    .had_lane        (had_lane),
    .had_pass        (had_pass),
    .had_last        (had_last),
    .sum_load        (sum_load),
    .sum_left        (sum_left),
    .sum_right       (sum_right),
    .sum_first       (sum_first),
    .sum_lane        (sum_lane),
    .push            (push),
    .push_slot       (push_slot),
    .push_phase      (push_phase)
  );

  // ====================================================================
  // Address unit
  // ====================================================================

  addr_unit u_addr_unit (
    .clk       (clk_grp[3]),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .pos_valid (pos_valid),
    .step      (pos_step),
    .pos       (state_rd_data),
    .t         (line_t),
    .slot      (line_slot),
    .rate      (rate),
    .tap_addr  (tap_addr),
    .c0        (c0),
    .c1        (c1),
    .c2        (c2),
    .c3        (c3)
  );

  // ====================================================================
  // Coefficient and state RAMs
  // ====================================================================

  coef_ram u_coef (
    .clk           (clk_grp[3]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .rd_en         (coef_rd_en),
    .rd_addr       (coef_rd_addr),
    .clear_en      (coef_clear_en),
    .clear_addr    (coef_clear_addr),
    .rd_data       (coef_rd_data),
    .cfg_valid     (cfg_valid),
    .cfg_allowed   (cfg_allowed),
    .cfg_slot      (cfg_slot),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_take      (cfg_take),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[8]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[9:0]),
    .bist_din_ones (bist_din_ones),
    .rd_q          (coef_rd_q)
  );

  always_comb begin
    if (state_wr_zero) begin
      state_wr_data = 32'd0;
    end else begin
      case (state_wr_src)
        2'd0:    state_wr_data = state_rd_data;
        2'd1:    state_wr_data = lane_result[state_wr_lane];
        2'd2:    state_wr_data = lane_pos[state_wr_lane];
        default: state_wr_data = lane_ph[state_wr_lane];
      endcase
    end
  end

  state_ram u_state (
    .clk           (clk_grp[0]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .rd_en         (state_rd_en),
    .rd_addr       (state_rd_addr),
    .rd_data       (state_rd_data),
    .wr_en         (state_wr_en),
    .wr_addr       (state_wr_addr),
    .wr_data       (state_wr_data),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[9]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[9:0]),
    .bist_din_ones (bist_din_ones),
    .rd_q          (state_rd_q)
  );

  // ====================================================================
  // Delay line banks
  // ====================================================================

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_wdata[k] = bank_zero ? 64'd0 : {had_w[2*k+1], had_w[2*k]};
    end
  end

  delay_bank u_bank0 (
    .clk           (clk_grp[3]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[0]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[0]),
    .rd_data       (bank_rd_data[0]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[0]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[0])
  );

  delay_bank u_bank1 (
    .clk           (clk_grp[1]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[1]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[1]),
    .rd_data       (bank_rd_data[1]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[1]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[1])
  );

  delay_bank u_bank2 (
    .clk           (clk_grp[1]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[2]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[2]),
    .rd_data       (bank_rd_data[2]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[2]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[2])
  );

  delay_bank u_bank3 (
    .clk           (clk_grp[1]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[3]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[3]),
    .rd_data       (bank_rd_data[3]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[3]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[3])
  );

  delay_bank u_bank4 (
    .clk           (clk_grp[3]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[4]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[4]),
    .rd_data       (bank_rd_data[4]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[4]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[4])
  );

  delay_bank u_bank5 (
    .clk           (clk_grp[2]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[5]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[5]),
    .rd_data       (bank_rd_data[5]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[5]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[5])
  );

  delay_bank u_bank6 (
    .clk           (clk_grp[2]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[6]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[6]),
    .rd_data       (bank_rd_data[6]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[6]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[6])
  );

  delay_bank u_bank7 (
    .clk           (clk_grp[2]),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .cmd_en        (bank_en[7]),
    .cmd_we        (bank_we),
    .cmd_addr      (bank_addr),
    .cmd_wdata     (bank_wdata[7]),
    .rd_data       (bank_rd_data[7]),
    .bist_en       (bist_en),
    .bist_hold     (memory_clock_on),
    .bist_men      (bist_men[7]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_ones (bist_din_ones),
    .rd_q          (bank_rd_q[7])
  );

  tap_gather u_tap_gather (
    .bank_data (bank_rd_data),
    .line      (tap_line),
    .tap       (tap)
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane u_lane (
      .clk        (clk_grp[0]),
      .rst_n      (rst_core_n),
      .scan_en    (scan_en),
      .op_load    (op_load[l]),
      .a_sel      (a_sel[l]),
      .b_sel      (b_sel[l]),
      .acc_first  (acc_first[l]),
      .acc_next   (acc_next[l]),
      .acc_last   (acc_last[l]),
      .side_en    (side_en[l]),
      .pgx_en     (pgx_en[l]),
      .mul_en     (mul_en),
      .sum_en     (sum_en),
      .ld_b1b0    (ld_b1b0[l]),
      .ld_kw      (ld_kw[l]),
      .ld_b0p     (ld_b0p[l]),
      .ld_bpre    (ld_bpre[l]),
      .ld_y1      (ld_y1[l]),
      .ld_y2      (ld_y2[l]),
      .ld_z1      (ld_z1[l]),
      .ld_z2      (ld_z2[l]),
      .ld_ph      (ld_ph[l]),
      .tap        (tap),
      .c0         (c0),
      .c1         (c1),
      .c2         (c2),
      .c3         (c3),
      .coef_data  (coef_rd_data),
      .state_data (state_rd_data),
      .x          (line_x),
      .result     (lane_result[l]),
      .product    (lane_product[l]),
      .pos_next   (lane_pos[l]),
      .ph_next    (lane_ph[l]),
      .h          (lane_h[l])
    );
  end

  // ====================================================================
  // Hadamard and returns
  // ====================================================================

  hadamard16 u_hadamard (
    .clk     (clk_grp[0]),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .load    (had_load),
    .index   (had_index),
    .h       (lane_h[had_lane]),
    .pass    (had_pass),
    .last    (had_last),
    .w       (had_w),
    .clipped (had_clipped)
  );

  out_tx u_out_tx (
    .clk          (clk_grp[3]),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .reserve      (cand_take),
    .can_start    (can_start),
    .sum_load     (sum_load),
    .sum_left     (sum_left),
    .sum_right    (sum_right),
    .sum_first    (sum_first),
    .product      (lane_product[sum_lane]),
    .push         (push),
    .push_slot    (push_slot),
    .push_phase   (push_phase),
    .push_clipped (had_clipped),
    .mute         (mute),
    .aout_valid   (aout_valid),
    .aout_data    (aout_data),
    .aout_ready   (aout_ready)
  );

  // ====================================================================
  // Test access and MBIST
  // ====================================================================

  jtag_tap u_jtag_tap (
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .mbist_run      (mbist_run),
    .mbist_sel      (mbist_sel),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_fail_mem (mbist_fail_mem)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk             (clk_grp[3]),
    .rst_n           (rst_core_n),
    .run_async       (mbist_run),
    .sel_async       (mbist_sel),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_mem        (mbist_fail_mem),
    .core_idle       (core_idle),
    .mbist_hold      (mbist_hold),
    .memory_clock_on (memory_clock_on),
    .mbist_clear_req (mbist_clear_req),
    .disable_all     (disable_all),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din_ones   (bist_din_ones),
    .bank_rd_q       (bank_rd_q),
    .coef_rd_q       (coef_rd_q),
    .state_rd_q      (state_rd_q)
  );

endmodule
