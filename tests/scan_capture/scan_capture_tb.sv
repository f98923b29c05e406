// ======================================================================
// scan_capture_tb.sv
// Scan load, one capture edge and unload on the netlist
// ======================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int  CHAINS       = 16;
  localparam int  GROUPS       = 4;
  localparam real PERIOD       = 40.0;
  localparam real STAGGER      = 2.5;
  localparam int  MAX_LENGTH   = 512;
  localparam int  MAX_PATTERNS = 16;

  logic        clk = 1'b0;
  logic [3:0]  scan_clk = 4'd0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ain_ready;
  wire         aout_valid;
  wire  [71:0] aout_data;
  wire         jtag_tdo;

  // The TAP is held in reset, because it is not scanned.
  fdn_core dut (
    .clk         (clk),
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
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_trst_n (1'b0),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Chains
  // ====================================================================

  int length [CHAINS];
  int group [CHAINS];
  int longest = 0;

  task automatic read_chains(input string path);
    string line;
    int    file;
    int    chain;
    int    chain_group;
    int    chain_length;
    int    found;

    found = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_capture: cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d group %d length %d", chain, chain_group, chain_length) == 3) begin
        if (chain < 0 || chain >= CHAINS || chain_group < 0 || chain_group >= GROUPS
            || chain_length < 1 || chain_length > MAX_LENGTH)
          $fatal(1, "scan_capture: bad chain line: %s", line);
        length[chain] = chain_length;
        group[chain] = chain_group;
        longest = chain_length > longest ? chain_length : longest;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "scan_capture: %0d chains in %s, expected %0d", found, path, CHAINS);
  endtask

  // ====================================================================
  // Patterns
  // ====================================================================
  // A line "pattern P chain C BITS" gives the bits that chain C holds
  // after load P, from the element next to scan_in to the last one.

  logic load [MAX_PATTERNS][CHAINS][MAX_LENGTH];
  int   patterns = 0;

  function automatic logic bit_of(byte character);
    case (character)
      "0":     return 1'b0;
      "1":     return 1'b1;
      "z", "Z": return 1'bz;
      default: return 1'bx;
    endcase
  endfunction

  task automatic read_patterns(input string path);
    string line;
    string bits;
    int    file;
    int    pattern;
    int    chain;
    int    seen [MAX_PATTERNS];

    for (int index = 0; index < MAX_PATTERNS; index++)
      seen[index] = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_capture: cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "pattern %d chain %d %s", pattern, chain, bits) != 3)
        continue;
      if (pattern < 0 || pattern >= MAX_PATTERNS || chain < 0 || chain >= CHAINS)
        $fatal(1, "scan_capture: bad pattern line: %s", line);
      if (bits.len() != length[chain])
        $fatal(1, "scan_capture: pattern %0d chain %0d has %0d bits, the chain %0d", pattern, chain,
               bits.len(), length[chain]);
      for (int position = 0; position < length[chain]; position++)
        load[pattern][chain][position] = bit_of(bits[position]);
      seen[pattern]++;
      patterns = pattern + 1 > patterns ? pattern + 1 : patterns;
    end
    $fclose(file);
    if (patterns == 0)
      $fatal(1, "scan_capture: no pattern in %s", path);
    for (int index = 0; index < patterns; index++)
      if (seen[index] != CHAINS)
        $fatal(1, "scan_capture: pattern %0d has %0d chain lines, expected %0d", index, seen[index], CHAINS);
  endtask

  // ====================================================================
  // Shift
  // ====================================================================
  // Every group gets the same number of edges, the longest chain's length,
  // and a shorter chain takes filler bits first, which fall off its end.
  // Group g rises at g x 2.5 ns in each 40 ns period. scan_in changes and
  // scan_out is read at the falling edge of the chain's group clock.

  logic unload [CHAINS][MAX_LENGTH];

  function automatic logic next_in(int pattern, int chain, int edge_index);
    int position = longest - 1 - edge_index;
    if (pattern < 0 || position < 0 || position >= length[chain])
      return 1'b0;
    return load[pattern][chain][position];
  endfunction

  // Sample k of an unload is the element k places from the chain's end.
  task automatic sample_out(int chain, int sample);
    if (sample < length[chain])
      unload[chain][length[chain] - 1 - sample] = scan_out[chain];
  endtask

  task automatic shift_group(int g, int pattern, int edge_index);
    #(STAGGER * g);
    scan_clk[g] = 1'b1;
    #(PERIOD / 2.0);
    scan_clk[g] = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (group[chain] != g)
        continue;
      sample_out(chain, edge_index + 1);
      scan_in[chain] = next_in(pattern, chain, edge_index + 1);
    end
  endtask

  // Loads pattern P (none for -1) while the previous capture leaves.
  task automatic shift_pass(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sample_out(chain, 0);
      scan_in[chain] = next_in(pattern, chain, 0);
    end
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      fork
        shift_group(0, pattern, edge_index);
        shift_group(1, pattern, edge_index);
        shift_group(2, pattern, edge_index);
        shift_group(3, pattern, edge_index);
      join
      #(PERIOD - PERIOD / 2.0 - STAGGER * (GROUPS - 1));
    end
  endtask

  // ====================================================================
  // Capture
  // ====================================================================
  // scan_en falls one period after the last shift edge, clk rises one
  // period later, and scan_en rises again one period after that. scan_in
  // is low over the capture edge.

  task automatic capture();
    scan_in = '0;
    #(PERIOD);
    scan_en = 1'b0;
    #(PERIOD);
    clk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
    #(PERIOD / 2.0);
    scan_en = 1'b1;
    #(PERIOD);
  endtask

  task automatic print_response(int pattern);
    string bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int position = 0; position < length[chain]; position++)
        bits = {bits, $sformatf("%b", unload[chain][position])};
      $display("response %0d chain %0d %s", pattern, chain, bits);
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_capture: no +chains=FILE");
    read_chains(path);
    if (!$value$plusargs("patterns=%s", path))
      $fatal(1, "scan_capture: no +patterns=FILE");
    read_patterns(path);
    $display("scan_capture: %0d patterns, %0d shift edges a load at %0.1f ns, clocks %0.1f ns apart",
             patterns, longest, PERIOD, STAGGER);

    #(PERIOD);
    shift_pass(0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      capture();
      shift_pass(pattern + 1 < patterns ? pattern + 1 : -1);
      print_response(pattern);
    end
    $display("scan_capture: done at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
