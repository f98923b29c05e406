// ======================================================================
// mbist_clear_tb.sv
// Control registers cleared at the end of an MBIST run
// ======================================================================

`timescale 1ns/1ps

module mbist_clear_tb;

  localparam real         CLK_PERIOD      = 11.625;
  localparam real         TCK_PERIOD      = 50.0;
  localparam real         TCK_PHASE       = 3.7;
  localparam real         RESET_PHASE     = 0.3;
  localparam logic [31:0] IDCODE_VALUE    = 32'h2FDC00A3;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [11:0] CONTROL_IDLE    = 12'h7FE;
  localparam logic [11:0] CONTROL_RUN     = 12'h7FF;
  localparam logic [12:0] STATUS_PASS     = 13'h0002;
  localparam int          CLEAR_CYCLES    = 2048;
  localparam int          CLEAR_SLACK     = 32;
  localparam int          POLL_LIMIT      = 1000;
  localparam int          SETTLE_CYCLES   = 2000;
  localparam int          PAIRS           = 3;

  // Beat kinds and control registers
  localparam logic [4:0]  LEFT            = 5'd0;
  localparam logic [4:0]  RIGHT           = 5'd1;
  localparam logic [4:0]  CFG_ADDR        = 5'd2;
  localparam logic [4:0]  CFG_LO          = 5'd3;
  localparam logic [4:0]  CFG_HI          = 5'd4;
  localparam logic [1:0]  SLOT_EN         = 2'd0;
  localparam logic [1:0]  RATE            = 2'd1;
  localparam logic [1:0]  MUTE            = 2'd2;

  // Line 0 passes its tap at delay 2 straight to both returns, so the third
  // slot-sample after an enable returns the first input through g' x / 4.
  localparam logic [31:0] COEF_ONE        = 32'h2000_0000;
  localparam logic [31:0] COEF_HALF       = 32'h1000_0000;
  localparam logic [31:0] SAMPLE_HALF     = 32'h4000_0000;
  localparam logic [31:0] LEFT_TAIL       = 32'h1000_0000;
  localparam logic [31:0] RIGHT_TAIL      = 32'h0800_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ain_valid = 1'b0;
  logic [39:0] ain_data = 40'd0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  wire         jtag_tdo;
  wire         ain_ready;
  wire         aout_valid;
  wire  [71:0] aout_data;
  wire  [15:0] scan_out;

  fdn_core dut (
    .clk         (clk),
    .scan_clk0   (1'b0),
    .scan_clk1   (1'b0),
    .scan_clk2   (1'b0),
    .scan_clk3   (1'b0),
    .rst_n       (rst_n),
    .ain_valid   (ain_valid),
    .ain_data    (ain_data),
    .ain_ready   (ain_ready),
    .aout_valid  (aout_valid),
    .aout_data   (aout_data),
    .aout_ready  (1'b1),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  int cycle = 0;

  always @(posedge clk) cycle++;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("MBIST CLEAR ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ====================================================================
  // Input stream
  // ====================================================================

  // Beats change at the falling edge of clk, where ain_ready has settled
  // for the next rising edge.
  task automatic send_beat(input logic [2:0] slot, input logic [4:0] kind, input logic [31:0] payload);
    ain_data  = {slot, kind, payload};
    ain_valid = 1'b1;
    while (ain_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ain_valid = 1'b0;
  endtask

  task automatic write_register(input logic [2:0] slot, input logic [1:0] number, input bit value);
    send_beat(slot, CFG_ADDR, {1'b1, 29'd0, number});
    send_beat(slot, CFG_LO, {31'd0, value});
    send_beat(slot, CFG_HI, 32'd0);
  endtask

  task automatic write_coefficient(input logic [2:0] slot, input logic [2:0] word, input logic [31:0] low,
                                   input logic [31:0] high);
    send_beat(slot, CFG_ADDR, {29'd0, word});
    send_beat(slot, CFG_LO, low);
    send_beat(slot, CFG_HI, high);
  endtask

  // g', b0, b0', gl and gr of line 0, the rest left at zero
  task automatic write_line_zero(input logic [2:0] slot);
    write_coefficient(slot, 3'd1, 32'd0, COEF_ONE);
    write_coefficient(slot, 3'd2, COEF_ONE, 32'd0);
    write_coefficient(slot, 3'd4, 32'd0, COEF_ONE);
    write_coefficient(slot, 3'd7, COEF_ONE, COEF_HALF);
  endtask

  task automatic send_pairs(input logic [7:0] slots);
    for (int pair = 0; pair < PAIRS; pair++)
      for (int slot = 0; slot < 8; slot++)
        if (slots[slot]) begin
          send_beat(slot, LEFT, SAMPLE_HALF);
          send_beat(slot, RIGHT, SAMPLE_HALF);
        end
  endtask

  task automatic wait_ready(input string moment);
    int first;

    first = cycle;
    while (ain_ready !== 1'b1 && cycle - first < CLEAR_CYCLES + CLEAR_SLACK)
      @(negedge clk);
    if (ain_ready !== 1'b1)
      fail($sformatf("ain_ready not high %0d cycles after %s", cycle - first, moment));
  endtask

  // ====================================================================
  // Return stream
  // ====================================================================

  // aout_ready is always high, so every cycle with aout_valid is a beat
  logic [71:0] returned [$];

  always @(negedge clk)
    if (rst_n && aout_valid === 1'b1)
      returned.push_back(aout_data);

  // A slot's returns since the last enable, in order. The first two carry
  // zero data and the third the tail values unless the slot is muted.
  task automatic check_slot(input string moment, input int slot, input int expected, input bit rate,
                            input bit muted, input string count_reason, input string mute_reason);
    logic [71:0] beats [16];
    int          count;
    logic [71:0] beat;
    string       phases;
    string       lefts;
    logic [31:0] left;
    logic [31:0] right;
    logic        phase;

    count = 0;
    for (int index = 0; index < returned.size(); index++) begin
      beat = returned[index];
      if (beat[71:69] == slot && count < 16) begin
        beats[count] = beat;
        count++;
      end
    end
    phases = "";
    lefts = "";
    for (int index = 0; index < count; index++) begin
      beat = beats[index];
      phases = {phases, $sformatf("%0d", beat[68])};
      lefts = {lefts, $sformatf(" %h", beat[31:0])};
    end
    if (count == 0) begin
      phases = "none";
      lefts = " none";
    end
    $display("MBIST CLEAR slot %0d %s: %0d returns, phases %s, left%s", slot, moment, count, phases,
             lefts);

    if (count != expected)
      fail($sformatf("slot %0d: %0d returns %s, expected %0d %s", slot, count, moment, expected,
                     count_reason));
    for (int index = 0; index < count && index < expected; index++) begin
      beat = beats[index];
      phase = rate & index[0];
      left = muted || index < 2 ? 32'd0 : LEFT_TAIL;
      right = muted || index < 2 ? 32'd0 : RIGHT_TAIL;
      if (beat[68] !== phase)
        fail($sformatf("slot %0d return %0d: phase %b %s, expected %b with RATE %0d", slot, index + 1,
                       beat[68], moment, phase, rate));
      if (beat[67:64] !== 4'd0)
        fail($sformatf("slot %0d return %0d: overflow and zero field %b %s, expected 0000", slot,
                       index + 1, beat[67:64], moment));
      if (beat[31:0] !== left || beat[63:32] !== right)
        fail($sformatf("slot %0d return %0d: left %h right %h %s, expected %h %h %s", slot, index + 1,
                       beat[31:0], beat[63:32], moment, left, right, mute_reason));
    end
  endtask

  // ====================================================================
  // TAP driver
  // ====================================================================

  task automatic tck_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic       tdo;
    logic [3:0] captured;

    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tck_step(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic tdo;

    captured = '0;
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tck_step(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  // A run of all ten memories, polled until done
  task automatic run_mbist();
    logic [31:0] captured;
    int          start;
    int          polls;

    shift_ir(IR_MBIST_CTRL);
    shift_dr(12, {20'd0, CONTROL_IDLE}, captured);
    shift_dr(12, {20'd0, CONTROL_RUN}, captured);
    start = cycle;
    shift_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      shift_dr(13, 32'd0, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < POLL_LIMIT);
    if (captured[12:0] !== STATUS_PASS)
      fail($sformatf("MBIST_STATUS %h after %0d polls, expected %h", captured[12:0], polls, STATUS_PASS));
    else
      $display("MBIST CLEAR run done after %0d cycles, MBIST_STATUS %h", cycle - start, captured[12:0]);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [31:0] captured;
    logic        tdo;

    // Power-on reset of both domains
    repeat (4) @(posedge jtag_tck);
    #(TCK_PERIOD / 4.0);
    jtag_trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * RESET_PHASE);
    rst_n = 1'b1;
    @(negedge clk);
    wait_ready("the power-on reset");

    tck_step(1'b0, 1'b0, tdo);
    shift_dr(32, 32'd0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));

    // Configuration at 96 kHz
    @(negedge clk);
    write_register(3'd0, RATE, 1'b1);
    write_register(3'd0, SLOT_EN, 1'b1);
    write_register(3'd1, SLOT_EN, 1'b1);
    write_register(3'd5, SLOT_EN, 1'b1);
    write_register(3'd1, MUTE, 1'b1);
    write_line_zero(3'd0);
    write_line_zero(3'd1);
    write_line_zero(3'd5);
    returned.delete();
    send_pairs(8'b0010_0011);
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_slot("before the run", 0, PAIRS, 1'b1, 1'b0, "with SLOT_EN set", "unmuted");
    check_slot("before the run", 1, PAIRS, 1'b1, 1'b1, "with SLOT_EN set", "with MUTE set");
    check_slot("before the run", 5, 0, 1'b1, 1'b0, "as slot 5 does not exist with RATE 1", "");

    run_mbist();
    @(negedge clk);
    wait_ready("the run");

    // Configuration after the run, slot 0 left disabled
    write_register(3'd1, SLOT_EN, 1'b1);
    write_register(3'd5, SLOT_EN, 1'b1);
    write_register(3'd6, SLOT_EN, 1'b1);
    write_register(3'd6, MUTE, 1'b1);
    write_line_zero(3'd1);
    write_line_zero(3'd5);
    write_line_zero(3'd6);
    returned.delete();
    send_pairs(8'b0110_0011);
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_slot("after the run", 0, 0, 1'b0, 1'b0, "with SLOT_EN cleared", "");
    check_slot("after the run", 1, PAIRS, 1'b0, 1'b0, "after its enable", "with MUTE cleared");
    check_slot("after the run", 5, PAIRS, 1'b0, 1'b0, "with RATE 0", "unmuted");
    check_slot("after the run", 6, PAIRS, 1'b0, 1'b1, "with RATE 0", "with MUTE set");

    if (errors == 0)
      $display("MBIST CLEAR END: pass");
    else
      $display("MBIST CLEAR END: %0d errors", errors);
    $finish;
  end

  // Watchdog past the clears, the run and both sets of slot-samples
  initial begin
    #(45000 * CLK_PERIOD);
    $display("MBIST CLEAR ERROR: watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
