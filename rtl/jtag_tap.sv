// ======================================================================
// jtag_tap.sv
// IEEE 1149.1 test access port with MBIST registers
// ======================================================================

module jtag_tap (
  input  logic       jtag_tck,
  input  logic       jtag_trst_n,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,

  output logic       mbist_run,
  output logic [9:0] mbist_sel,
  input  logic       mbist_busy,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  input  logic [9:0] mbist_fail_mem
);

  // ====================================================================
  // Controller states and instructions
  // ====================================================================

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  INSTR_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  INSTR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE         = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE       = 32'h2FDC00A3;

  // ====================================================================
  // Reset
  // ====================================================================

  logic tap_rst_n;

  reset_sync u_rst_sync (
    .clk        (jtag_tck),
    .rst_n      (jtag_trst_n),
    .test_mode  (1'b0),
    .rst_sync_n (tap_rst_n)
  );

  // ====================================================================
  // Controller
  // ====================================================================

  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The controller takes jtag_trst_n directly, so that it follows jtag_tms
  // from the first rising edge after release. The other registers leave
  // reset two edges later, before any capture or update can reach them.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ====================================================================
  // Instruction register
  // ====================================================================

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift_q <= 4'd0;
      ir_q       <= INSTR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q       <= INSTR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:         ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q       <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  logic select_idcode;
  logic select_control;
  logic select_status;

  assign select_idcode  = (ir_q == INSTR_IDCODE);
  assign select_control = (ir_q == INSTR_MBIST_CTRL);
  assign select_status  = (ir_q == INSTR_MBIST_STATUS);

  // ====================================================================
  // Status crossing
  // ====================================================================

  logic        busy_sync;
  logic        done_sync;
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [9:0]  fail_mem_q;
  logic [12:0] status;

  sync_2ff u_sync_busy (
    .clk   (jtag_tck),
    .rst_n (tap_rst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  sync_2ff u_sync_done (
    .clk   (jtag_tck),
    .rst_n (tap_rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // The fail flags are taken one edge after the synchronised done rises and
  // held while it stays high; done reads 1 from that edge. rst_n leaves
  // them as they are in the core clock, and they change there only at the
  // next run's first read element, 2,055 clk cycles or more after its
  // start, so they are stable when taken while a jtag_tck period is under
  // 7.9 us. Flags and done clear when the synchronised done
  // falls, so the status never pairs done with flags of another moment.
  // busy takes the same extra edge, so that it falls as done rises.
  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy_sync;
    end
  end

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      done_q     <= 1'b0;
      fail_q     <= 1'b0;
      fail_mem_q <= 10'd0;
    end else if (!done_sync) begin
      done_q     <= 1'b0;
      fail_q     <= 1'b0;
      fail_mem_q <= 10'd0;
    end else if (!done_q) begin
      done_q     <= 1'b1;
      fail_q     <= mbist_fail;
      fail_mem_q <= mbist_fail_mem;
    end
  end

  assign status = {fail_mem_q, fail_q, done_q, busy_q};

  // ====================================================================
  // Data registers
  // ====================================================================

  logic [31:0] dr_shift_q;
  logic [10:0] control_q;

  always_ff @(posedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift_q <= 32'd0;
      control_q  <= 11'd0;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: begin
          control_q <= 11'd0;
        end
        CAPTURE_DR: begin
          if (select_idcode) begin
            dr_shift_q <= IDCODE_VALUE;
          end else if (select_control) begin
            dr_shift_q <= {21'd0, control_q};
          end else if (select_status) begin
            dr_shift_q <= {19'd0, status};
          end else begin
            dr_shift_q <= 32'd0;
          end
        end
        SHIFT_DR: begin
          if (select_idcode) begin
            dr_shift_q <= {jtag_tdi, dr_shift_q[31:1]};
          end else if (select_control) begin
            dr_shift_q[11:0] <= {jtag_tdi, dr_shift_q[11:1]};
          end else if (select_status) begin
            dr_shift_q[12:0] <= {jtag_tdi, dr_shift_q[12:1]};
          end else begin
            dr_shift_q[0] <= jtag_tdi;
          end
        end
        UPDATE_DR: begin
          if (select_control) begin
            control_q <= dr_shift_q[10:0];
          end
        end
        default: ;
      endcase
    end
  end

  assign mbist_run = control_q[0];
  assign mbist_sel = control_q[10:1];

  // ====================================================================
  // Test data out
  // ====================================================================

  logic tdo_q;

  always_ff @(negedge jtag_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign jtag_tdo = tdo_q;

endmodule
