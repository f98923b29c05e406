// ======================================================================
// mbist_reset_tb.sv
// rst_n cutting an MBIST run of all ten memories
// ======================================================================

`timescale 1ns/1ps

module mbist_reset_tb #(
  parameter int LANES = 2
);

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
  localparam logic [12:0] STATUS_IDLE     = 13'h0000;
  localparam logic [12:0] STATUS_PASS     = 13'h0002;
  localparam int          RESET_CYCLES    = 4;
  localparam int          CLEAR_CYCLES    = 2048;
  localparam int          CLEAR_SLACK     = 32;
  localparam int          START_LIMIT     = 40;
  localparam int          RUN_LIMIT       = 26000;
  localparam int          CHECK_EDGES     = 32;
  localparam int          PORTS           = 11;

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

  fdn_core #(
    .LANES (LANES)
  ) dut (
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

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  int cycle = 0;

  always @(posedge clk) cycle++;

  // ====================================================================
  // Model select checks
  // ====================================================================

  // The SRAM models judge a change of BIST_EN only after 32 edges of the
  // port's clock, so every port must have had them before rst_n cuts a run.
  int port_edges [PORTS];

  always @(*) begin
    port_edges[0]  = dut.u_bank0.u_ram.u_core.g_port[0].edges;
    port_edges[1]  = dut.u_bank1.u_ram.u_core.g_port[0].edges;
    port_edges[2]  = dut.u_bank2.u_ram.u_core.g_port[0].edges;
    port_edges[3]  = dut.u_bank3.u_ram.u_core.g_port[0].edges;
    port_edges[4]  = dut.u_bank4.u_ram.u_core.g_port[0].edges;
    port_edges[5]  = dut.u_bank5.u_ram.u_core.g_port[0].edges;
    port_edges[6]  = dut.u_bank6.u_ram.u_core.g_port[0].edges;
    port_edges[7]  = dut.u_bank7.u_ram.u_core.g_port[0].edges;
    port_edges[8]  = dut.u_coef.u_ram.u_core.g_port[0].edges;
    port_edges[9]  = dut.u_state.u_ram.u_core.g_port[0].edges;
    port_edges[10] = dut.u_state.u_ram.u_core.g_port[1].edges;
  end

  function automatic string port_name(int index);
    if (index < 8)
      return $sformatf("u_bank%0d port A", index);
    if (index == 8)
      return "u_coef port A";
    return index == 9 ? "u_state port A" : "u_state port B";
  endfunction

  // ====================================================================
  // TAP driver
  // ====================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("MBIST RESET ERROR %0.3f ns: %s", $realtime, message);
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

  // Ends in Run-Test/Idle just after the rising edge of Update-DR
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

  task automatic read_status(input string moment, input logic [12:0] expected);
    logic [31:0] captured;

    shift_ir(IR_MBIST_STATUS);
    shift_dr(13, 32'd0, captured);
    if (captured[12:0] !== expected)
      fail($sformatf("MBIST_STATUS %h %s, expected %h", captured[12:0], moment, expected));
    else
      $display("MBIST RESET status %h %s", captured[12:0], moment);
  endtask

  // ====================================================================
  // Memory clear
  // ====================================================================

  // ain_ready must stay low for the clear and rise within a few cycles of
  // its 2,048, counted from the first rising clk edge with rst_n high.
  task automatic wait_clear(input string moment);
    int first;

    @(posedge clk);
    first = cycle;
    while (ain_ready !== 1'b1 && cycle - first < CLEAR_CYCLES + CLEAR_SLACK)
      @(posedge clk);
    if (ain_ready !== 1'b1)
      fail($sformatf("ain_ready not high %0d cycles after %s", cycle - first, moment));
    else if (cycle - first < CLEAR_CYCLES)
      fail($sformatf("ain_ready high %0d cycles after %s, before the clear of %0d", cycle - first,
                     moment, CLEAR_CYCLES));
    else
      $display("MBIST RESET ain_ready high %0d cycles after %s", cycle - first, moment);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    logic [31:0] captured;
    logic        tdo;
    int          reset_at;
    int          start;
    int          ready_low;

    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    if (reset_at > 0)
      $display("MBIST RESET LANES %0d, rst_n %0d cycles after the run starts", LANES, reset_at);
    else
      $display("MBIST RESET LANES %0d, run without reset", LANES);

    // Power-on reset of both domains
    repeat (4) @(posedge jtag_tck);
    #(TCK_PERIOD / 4.0);
    jtag_trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * RESET_PHASE);
    rst_n = 1'b1;
    wait_clear("power-on reset");

    tck_step(1'b0, 1'b0, tdo);
    shift_dr(32, 32'd0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));

    // Run of all ten memories
    shift_ir(IR_MBIST_CTRL);
    shift_dr(12, {20'd0, CONTROL_IDLE}, captured);
    shift_dr(12, {20'd0, CONTROL_RUN}, captured);
    start = cycle;

    while (ain_ready !== 1'b0 && cycle - start < START_LIMIT)
      @(posedge clk);
    ready_low = cycle - start;
    if (ain_ready !== 1'b0)
      fail($sformatf("ain_ready still high %0d cycles after the run was started", ready_low));

    if (reset_at == 0) begin
      while (ain_ready !== 1'b1 && cycle - start < RUN_LIMIT)
        @(posedge clk);
      if (ain_ready !== 1'b1)
        fail($sformatf("the run has not ended %0d cycles after its start", cycle - start));
      else
        $display("MBIST RESET run of %0d cycles with ain_ready low from cycle %0d to %0d", cycle - start,
                 ready_low, cycle - start);
      read_status("after the run", STATUS_PASS);
    end else begin
      while (cycle - start < reset_at)
        @(posedge clk);
      #(CLK_PERIOD * RESET_PHASE);
      if (ain_ready !== 1'b0)
        fail($sformatf("the run has ended before cycle %0d", reset_at));
      for (int index = 0; index < PORTS; index++)
        if (port_edges[index] < CHECK_EDGES)
          fail($sformatf("the select check of %s is not live, %0d edges", port_name(index),
                         port_edges[index]));
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD * RESET_PHASE);
      rst_n = 1'b1;
      $display("MBIST RESET rst_n low from cycle %0d for %0d cycles", reset_at, RESET_CYCLES);
      wait_clear("rst_n");
      read_status("after rst_n", STATUS_IDLE);
    end

    repeat (16) @(posedge clk);
    if (errors == 0)
      $display("MBIST RESET END: pass");
    else
      $display("MBIST RESET END: %0d errors", errors);
    $finish;
  end

  // Watchdog past a run, its clear and the clear after reset
  initial begin
    #(40000 * CLK_PERIOD);
    $display("MBIST RESET ERROR: watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
