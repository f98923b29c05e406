// ======================================================================
// bist_final_tb.sv
// MBIST of all ten memories through the TAP
// ======================================================================

`timescale 1ns/1ps

// IDCODE_VALUE is the code of the netlist under test: release 1.0 reads
// 0x1FDC00A3, releases 1.1 and 2.0 0x2FDC00A3 (bist_final.sh sets it).
module bist_final_tb #(
  parameter logic [31:0] IDCODE_VALUE = 32'h2FDC00A3
);

  localparam real         CLK_PERIOD      = 11.625;
  localparam real         TCK_PERIOD      = 50.0;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [10:1] SELECT_ALL      = 10'h3FF;
  localparam int          POLL_LIMIT      = 2000;
  localparam int          MEMORIES        = 10;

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

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // TCK keeps its own phase against clk, as in the bench
  initial begin
    #3.7;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // ====================================================================
  // TAP driver
  // ====================================================================
  // TMS and TDI change on the falling edge of TCK, TDO is sampled on the
  // rising edge.

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BIST FAIL %0.1f ns: %s", $realtime, message);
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

  // The run bit is written low first, so that the second write gives the
  // rising edge that starts a run.
  task automatic mbist_start(input logic [10:1] select);
    logic [31:0] captured;

    shift_ir(IR_MBIST_CTRL);
    shift_dr(12, {20'd0, 1'b0, select, 1'b0}, captured);
    shift_dr(12, {20'd0, 1'b0, select, 1'b1}, captured);
  endtask

  task automatic mbist_poll(output logic [12:0] status, output int polls);
    logic [31:0] captured;
    bit          busy_seen;

    busy_seen = 0;
    polls = 0;
    shift_ir(IR_MBIST_STATUS);
    forever begin
      shift_dr(13, 32'd0, captured);
      status = captured[12:0];
      polls++;
      if ($isunknown(status)) begin
        fail($sformatf("MBIST_STATUS %b holds unknown bits", status));
        break;
      end
      busy_seen |= status[0];
      if (busy_seen && !status[0] && status[1])
        break;
      if (polls >= POLL_LIMIT) begin
        fail($sformatf("no end of the run after %0d polls, status %h", polls, status));
        break;
      end
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  function automatic string memory_name(int index);
    if (index < 8)
      return $sformatf("u_bank%0d", index);
    return index == 8 ? "u_coef" : "u_state";
  endfunction

  initial begin
    logic [31:0] captured;
    logic [12:0] status;
    logic        tdo;
    int          polls;
    realtime     start;

    // Power-on reset of both domains
    #1.0;
    repeat (4) @(posedge jtag_tck);
    #(TCK_PERIOD / 4.0);
    jtag_trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;

    // IDCODE is selected in Test-Logic-Reset
    tck_step(1'b0, 1'b0, tdo);
    shift_dr(32, 32'd0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));
    else
      $display("BIST IDCODE %h", captured);

    start = $realtime;
    mbist_start(SELECT_ALL);
    mbist_poll(status, polls);
    $display("BIST MBIST_STATUS %h after %0d polls, %0.1f us from the start", status, polls,
             ($realtime - start) / 1000.0);

    for (int index = 0; index < MEMORIES; index++)
      $display("MEMORY %-8s %s", memory_name(index), status[3 + index] === 1'b0 ? "pass" : "FAIL");
    if (status[1] !== 1'b1)
      fail("done not set at the end of the run");
    if (status[2] !== |status[12:3])
      fail($sformatf("fail bit %b disagrees with the memory flags %b", status[2], status[12:3]));

    if (errors == 0)
      $display("BIST END: status %h", status);
    else
      $display("BIST END: %0d errors", errors);
    $finish;
  end

  // Watchdog well beyond a run of about 10 x 2,048 cycles and two clears
  initial begin
    #(60000 * CLK_PERIOD);
    $display("BIST FAIL: watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
