// ======================================================================
// fdn_core_xcheck_tb.sv
// Four-state check of control outputs after reset
// ======================================================================
`timescale 1ns/1ps

module fdn_core_xcheck_tb;

  localparam real CLK_HALF = 5.8125;
  localparam real TCK_HALF = 25.0;
  localparam int  CHECK_CYCLES = 2600;

  logic        clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_n;
  logic        jtag_trst_n;
  logic        ain_valid;
  logic [39:0] ain_data;
  logic        ain_ready;
  logic        aout_valid;
  logic [71:0] aout_data;
  logic        aout_ready;
  logic        jtag_tdo;
  logic [15:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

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
    .aout_ready  (aout_ready),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  int errors = 0;

  // Control outputs must be 0 or 1 in every cycle once the resets have acted.
  // The reduction XOR stands in for $isunknown, which Icarus gets wrong on a
  // concatenation.
  task automatic check_known(input int cycle);
    if ((^{ain_ready, aout_valid, jtag_tdo, scan_out}) === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("XCHECK FAIL cycle %0d: ain_ready=%b aout_valid=%b jtag_tdo=%b scan_out=%h",
                 cycle, ain_ready, aout_valid, jtag_tdo, scan_out);
    end
    if (aout_valid === 1'b1 && (^aout_data) === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("XCHECK FAIL cycle %0d: aout_data=%h while valid", cycle, aout_data);
    end
  endtask

  initial begin
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    ain_valid   = 1'b0;
    ain_data    = '0;
    aout_ready  = 1'b1;

    // Minimum reset lengths
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge jtag_tck);
    jtag_trst_n = 1'b1;

    // Synchronizer release
    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known(cycle);
    end

    if (errors == 0)
      $display("XCHECK PASS %0d cycles", CHECK_CYCLES);
    else
      $display("XCHECK FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
