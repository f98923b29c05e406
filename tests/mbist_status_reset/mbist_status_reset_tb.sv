// ======================================================================
// mbist_status_reset_tb.sv
// MBIST_STATUS captured around rst_n after a failed run
// ======================================================================

`timescale 1ns/1ps

module mbist_status_reset_tb;

  localparam real         CLK_PERIOD      = 11.625;
  localparam real         TCK_PERIOD      = 50.0;
  localparam real         TCK_PHASE       = 3.7;
  localparam real         RESET_PHASE     = 0.3;
  localparam logic [31:0] IDCODE_VALUE    = 32'h2FDC00A3;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [11:0] CONTROL_IDLE    = 12'h010;
  localparam logic [11:0] CONTROL_RUN     = 12'h011;
  localparam logic [12:0] STATUS_IDLE     = 13'h0000;
  localparam logic [12:0] STATUS_BUSY     = 13'h0001;
  localparam logic [12:0] STATUS_DONE     = 13'h0002;
  localparam logic [12:0] STATUS_FAILED   = 13'h0046;
  localparam int          RESET_CYCLES    = 4;
  localparam int          CLEAR_CYCLES    = 2048;
  localparam int          CLEAR_SLACK     = 32;
  localparam int          POLL_LIMIT      = 2000;
  localparam int          IDLE_STEPS      = 3;
  localparam int          POINT_CYCLES    = 30000;
  localparam int          POINT_LIMIT     = 1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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
    .ain_valid   (1'b0),
    .ain_data    (40'd0),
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

  // jtag_tck at 20 MHz keeps its own phase against clk
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  int cycle = 0;

  always @(posedge clk) cycle++;

  // ====================================================================
  // TAP driver
  // ====================================================================

  int      errors = 0;
  realtime capture_time;

  function automatic void fail(string message);
    errors++;
    $display("MBIST STATUS RESET ERROR %0.3f ns: %s", $realtime, message);
  endfunction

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

  // Starts and ends in Run-Test/Idle. capture_time is the rising edge
  // that leaves Capture-DR, at which the register takes its value.
  task automatic shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic tdo;

    captured = '0;
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    capture_time = $realtime;
    for (int index = 0; index < length; index++) begin
      tck_step(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
  endtask

  task automatic read_status(output logic [12:0] status);
    logic [31:0] captured;

    shift_dr(13, 32'd0, captured);
    status = captured[12:0];
  endtask

  // ====================================================================
  // Run of bank 3
  // ====================================================================

  // busy may read 0 until the run request has crossed, and must then stay
  // 1 until done reads 1.
  task automatic run_bank3(input int point);
    logic [31:0] captured;
    logic [12:0] status;
    bit          busy_seen;
    int          polls;

    shift_ir(IR_MBIST_CTRL);
    shift_dr(12, {20'd0, CONTROL_IDLE}, captured);
    shift_dr(12, {20'd0, CONTROL_RUN}, captured);
    shift_ir(IR_MBIST_STATUS);
    busy_seen = 0;
    polls = 0;
    forever begin
      read_status(status);
      polls++;
      if (status[1] === 1'b1 || polls >= POLL_LIMIT)
        break;
      if (status === STATUS_BUSY)
        busy_seen = 1;
      else if (status !== STATUS_IDLE || busy_seen)
        fail($sformatf("point %0d: MBIST_STATUS %h during the run", point, status));
    end
    if (status !== STATUS_FAILED)
      fail($sformatf("point %0d: MBIST_STATUS %h after %0d polls, expected %h", point, status, polls,
                     STATUS_FAILED));
    else
      $display("MBIST STATUS RESET point %0d run status %h after %0d polls", point, status, polls);
  endtask

  // ====================================================================
  // Capture around rst_n
  // ====================================================================

  // lead is the time from the fall of rst_n to the Capture-DR edge, and a
  // negative lead puts the fall after it.
  int release_cycle;

  task automatic reset_capture(input int point, input real lead);
    logic [12:0] status;
    logic [12:0] settled;
    logic [12:0] cleared;
    logic        tdo;
    realtime     expected_capture;

    tck_step(1'b0, 1'b0, tdo);
    expected_capture = $realtime + (IDLE_STEPS + 3) * TCK_PERIOD;
    fork
      begin
        #(expected_capture - lead - $realtime);
        rst_n = 1'b0;
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join_none
    repeat (IDLE_STEPS) tck_step(1'b0, 1'b0, tdo);
    read_status(status);
    if (capture_time != expected_capture)
      fail($sformatf("point %0d: Capture-DR at %0.3f ns, expected %0.3f ns", point, capture_time,
                     expected_capture));
    wait fork;

    read_status(settled);

    while (ain_ready !== 1'b1 && cycle - release_cycle < CLEAR_CYCLES + CLEAR_SLACK)
      @(posedge clk);
    if (ain_ready !== 1'b1 || cycle - release_cycle < CLEAR_CYCLES)
      fail($sformatf("point %0d: ain_ready %b %0d cycles after rst_n", point, ain_ready,
                     cycle - release_cycle));
    read_status(cleared);

    $display("MBIST STATUS RESET point %0d lead %0.3f ns capture %h then %h, %h after the clear", point,
             lead, status, settled, cleared);
    if (status === STATUS_DONE)
      fail($sformatf("point %0d: lead %0.3f ns: MBIST_STATUS %h, done without fail", point, lead, status));
    else if (status !== STATUS_FAILED && status !== STATUS_IDLE)
      fail($sformatf("point %0d: lead %0.3f ns: MBIST_STATUS %h, expected %h or %h", point, lead, status,
                     STATUS_FAILED, STATUS_IDLE));
    if (settled !== STATUS_IDLE || cleared !== STATUS_IDLE)
      fail($sformatf("point %0d: lead %0.3f ns: MBIST_STATUS %h and %h after rst_n, expected %h", point,
                     lead, settled, cleared, STATUS_IDLE));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  real leads [$];

  initial begin
    logic [31:0] captured;
    logic        tdo;
    string       path;
    int          file;
    real         lead;

    if (!$value$plusargs("leads=%s", path))
      $fatal(1, "no +leads=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%f", lead) == 1)
      leads.push_back(lead);
    $fclose(file);
    if (leads.size() == 0 || leads.size() > POINT_LIMIT)
      $fatal(1, "%0d leads in %s", leads.size(), path);
    foreach (leads[point])
      if (leads[point] >= (IDLE_STEPS + 2) * TCK_PERIOD)
        $fatal(1, "lead %0.3f ns is longer than the idle steps before Capture-DR", leads[point]);
    $display("MBIST STATUS RESET %0d points from %s", leads.size(), path);

    // Power-on reset of both domains
    repeat (4) @(posedge jtag_tck);
    #(TCK_PERIOD / 4.0);
    jtag_trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * RESET_PHASE);
    rst_n = 1'b1;
    release_cycle = cycle;
    while (ain_ready !== 1'b1 && cycle - release_cycle < CLEAR_CYCLES + CLEAR_SLACK)
      @(posedge clk);
    if (ain_ready !== 1'b1)
      fail("ain_ready not high after the power-on clear");

    tck_step(1'b0, 1'b0, tdo);
    shift_dr(32, 32'd0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));

    foreach (leads[point]) begin
      run_bank3(point);
      reset_capture(point, leads[point]);
    end

    if (errors == 0)
      $display("MBIST STATUS RESET END: pass");
    else
      $display("MBIST STATUS RESET END: %0d errors", errors);
    $finish;
  end

  // Watchdog past every point's run and clear
  initial begin
    wait (leads.size() > 0);
    #((leads.size() + 1) * POINT_CYCLES * CLK_PERIOD);
    $display("MBIST STATUS RESET ERROR: watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
