// ======================================================================
// scan_shift_timed_tb.sv
// Staggered shift through every chain, timed netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_timed_tb;

  localparam int  CHAINS     = 16;
  localparam int  GROUPS     = 4;
  localparam real PERIOD     = 40.0;
  localparam real STAGGER    = 2.5;
  localparam int  MAX_LENGTH = 2048;

  logic [3:0]  scan_clk = 4'd0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ain_ready;
  wire         aout_valid;
  wire  [71:0] aout_data;
  wire         jtag_tdo;

  fdn_core dut (
    .clk         (1'b0),
    .scan_clk0   (scan_clk[0]),
    .scan_clk1   (scan_clk[1]),
    .scan_clk2   (scan_clk[2]),
    .scan_clk3   (scan_clk[3]),
    .rst_n       (1'b1),
    .ain_valid   (1'b0),
    .ain_data    (40'd0),
    .ain_ready   (ain_ready),
    .aout_valid  (aout_valid),
    .aout_data   (aout_data),
    .aout_ready  (1'b0),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b0),
    .jtag_tdi    (1'b0),
    .jtag_trst_n (1'b0),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Chains
  // ====================================================================

  int length [CHAINS];
  int group [CHAINS];
  int cycles = 0;

  initial begin
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_group;
    int    chain_length;
    int    found;
    int    longest;

    found = 0;
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
      group[index] = -1;
    end
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift_timed: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift_timed: cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d group %d length %d", chain, chain_group, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || chain_group < 0 || chain_group >= GROUPS
            || chain_length < 1 || chain_length > MAX_LENGTH)
          $fatal(1, "scan_shift_timed: bad chain line: %s", line);
        length[chain] = chain_length;
        group[chain] = chain_group;
        longest = chain_length > longest ? chain_length : longest;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "scan_shift_timed: %0d chains in %s, expected %0d", found, path, CHAINS);
    cycles = 3 * longest;
  end

  // ====================================================================
  // Staggered shift clocks
  // ====================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : g_clock
    initial begin
      #(PERIOD + STAGGER * g);
      forever begin
        scan_clk[g] = 1'b1;
        #(PERIOD / 2.0);
        scan_clk[g] = 1'b0;
        #(PERIOD / 2.0);
      end
    end
  end

  // ====================================================================
  // Shift and compare
  // ====================================================================
  // Bit n of a chain's pattern enters at rising edge n of its group clock
  // and must reach scan_out after edge n + length - 1. Inputs change and
  // outputs are read at the falling edge of the group clock.

  logic [3*MAX_LENGTH-1:0] pattern [CHAINS];
  int   checked [CHAINS];
  int   errors [CHAINS];
  int   edges [GROUPS];
  bit   done [GROUPS];
  real  output_settle [CHAINS];
  realtime last_output [CHAINS];

  initial begin
    logic [31:0] lfsr;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      lfsr = 32'h5EED_0000 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
      checked[chain] = 0;
      errors[chain] = 0;
      output_settle[chain] = 0.0;
      last_output[chain] = 0.0;
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Latest output change after its group's rising edge, the margin left
  // to the sampling point.
  for (genvar c = 0; c < CHAINS; c++) begin : g_output
    always @(scan_out[c]) last_output[c] = $realtime;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_shift
    initial begin
      realtime rise;

      edges[g] = 0;
      done[g] = 0;
      #2;
      while (edges[g] < cycles) begin
        @(posedge scan_clk[g]);
        rise = $realtime;
        @(negedge scan_clk[g]);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (group[chain] != g)
            continue;
          if (last_output[chain] > rise && last_output[chain] - rise > output_settle[chain])
            output_settle[chain] = last_output[chain] - rise;
          if (edges[g] >= length[chain] - 1) begin
            checked[chain]++;
            if (scan_out[chain] !== pattern[chain][edges[g] - length[chain] + 1]) begin
              if (errors[chain] < 4)
                $display("scan_shift_timed: chain %0d after edge %0d: scan_out %b, expected %b",
                         chain, edges[g], scan_out[chain], pattern[chain][edges[g] - length[chain] + 1]);
              errors[chain]++;
            end
          end
          if (edges[g] + 1 < cycles)
            scan_in[chain] = pattern[chain][edges[g] + 1];
        end
        edges[g]++;
      end
      done[g] = 1;
    end
  end

  // ====================================================================
  // Result
  // ====================================================================

  initial begin
    int failures;

    #2;
    wait (done[0] && done[1] && done[2] && done[3]);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %2d group %0d length %4d: %5d bits checked, %0d wrong, scan_out settles %0.3f ns after the edge",
               chain, group[chain], length[chain], checked[chain], errors[chain], output_settle[chain]);
      if (errors[chain] != 0 || checked[chain] < 2 * length[chain])
        failures++;
    end
    if (failures != 0)
      $display("SCAN SHIFT TIMED FAIL: %0d chains", failures);
    else
      $display("SCAN SHIFT TIMED PASS: %0d chains, %0d shift cycles at %0.1f ns, clocks %0.1f ns apart",
               CHAINS, cycles, PERIOD, STAGGER);
    $finish;
  end

endmodule
