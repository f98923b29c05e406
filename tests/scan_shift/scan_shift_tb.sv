// ======================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  GROUPS     = 4;
  localparam real PERIOD     = 40.0;
  localparam real STAGGER    = 2.5;
  localparam int  MAX_LENGTH = 2048;

  logic        clk;
  logic [3:0]  scan_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        ain_ready;
  logic        aout_valid;
  logic [71:0] aout_data;
  logic        jtag_tdo;

  fdn_core dut (
    .clk         (clk),
    .scan_clk0   (scan_clk[0]),
    .scan_clk1   (scan_clk[1]),
    .scan_clk2   (scan_clk[2]),
    .scan_clk3   (scan_clk[3]),
    .rst_n       (rst_n),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Chain map
  // ====================================================================

  // The stitching report gives each chain as "chain C group G length L".
  int length [CHAINS];
  int group  [CHAINS];
  int cycles;

  initial begin
    string  path;
    string  line;
    int     file;
    int     chain;
    int     chain_group;
    int     chain_length;
    int     found;
    int     longest;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      group[i]  = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    found   = 0;
    longest = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d group %d length %d", chain, chain_group, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || chain_group < 0 || chain_group >= GROUPS || chain_length < 1 || chain_length > MAX_LENGTH) begin
          $fatal(1, "scan_shift: bad chain line: %s", line);
        end
        length[chain] = chain_length;
        group[chain]  = chain_group;
        longest       = chain_length > longest ? chain_length : longest;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan_shift: %0d chains in %s, expected %0d", found, path, CHAINS);
    end

    // Two chain lengths of random bits behind the longest chain
    cycles = 3 * longest;
  end

  // ====================================================================
  // Clocks and test controls
  // ====================================================================

  // scan_clk<g> rises at g x 2.5 ns in every 40 ns period
  initial begin
    clk       = 1'b0;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_clk  = 4'd0;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_clock
    initial begin
      #(STAGGER * g + PERIOD);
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

  // Chain c takes bit n of its pattern at rising edge n of its group clock,
  // and that bit must reach scan_out[c] after edge n + length - 1. Inputs
  // change and outputs are read at the falling edge, mid-cycle.
  logic pattern [CHAINS][];
  int   checked [CHAINS];
  int   errors  [CHAINS];
  int   edges   [GROUPS];
  logic [31:0] lfsr [CHAINS];
  logic done [GROUPS];

  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      lfsr[c]    = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));
      for (int n = 0; n < cycles; n++) begin
        lfsr[c]       = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c][n] = lfsr[c][0];
      end
      checked[c] = 0;
      errors[c]  = 0;
      scan_in[c] = pattern[c][0];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_shift
    initial begin
      edges[g] = 0;
      done[g]  = 1'b0;
      #2;
      while (edges[g] < cycles) begin
        @(posedge scan_clk[g]);
        @(negedge scan_clk[g]);
        for (int c = 0; c < CHAINS; c++) begin
          if (group[c] == g) begin
            if (edges[g] >= length[c] - 1) begin
              checked[c]++;
              if (scan_out[c] !== pattern[c][edges[g] - length[c] + 1]) begin
                if (errors[c] < 4) begin
                  $display("scan_shift: chain %0d after edge %0d: scan_out %b, expected %b",
                           c, edges[g], scan_out[c], pattern[c][edges[g] - length[c] + 1]);
                end
                errors[c]++;
              end
            end
            if (edges[g] + 1 < cycles) begin
              scan_in[c] = pattern[c][edges[g] + 1];
            end
          end
        end
        edges[g]++;
      end
      done[g] = 1'b1;
    end
  end

  // ====================================================================
  // Waveform
  // ====================================================================

  // +vcd=FILE dumps the last +vcd_cycles=N shift cycles of group 0 (256
  // by default). The dump runs to the end of the simulation, because
  // $dumpoff has no effect in this simulator. The window may not start
  // before every chain holds pattern bits.
  initial begin
    string vcd_path;
    int    vcd_cycles;

    if ($value$plusargs("vcd=%s", vcd_path)) begin
      vcd_cycles = 256;
      void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
      #2;
      if (vcd_cycles < 1 || 3 * vcd_cycles > 2 * cycles) begin
        $fatal(1, "scan_shift: +vcd_cycles=%0d outside 1 to %0d", vcd_cycles, 2 * cycles / 3);
      end
      wait (edges[0] == cycles - vcd_cycles);
      $dumpfile(vcd_path);
      $dumpvars(1, dut);
      $display("scan_shift: dumping %0d shift cycles to %s from %0t", vcd_cycles, vcd_path, $realtime);
    end
  end

  // ====================================================================
  // Result
  // ====================================================================

  initial begin
    int failures;
    wait (done[0] && done[1] && done[2] && done[3]);
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %2d group %0d length %4d: %5d bits checked, %0d wrong",
               c, group[c], length[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] < 2 * length[c]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $fatal(1, "scan_shift: %0d chains failed", failures);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD);
    $finish;
  end

endmodule
