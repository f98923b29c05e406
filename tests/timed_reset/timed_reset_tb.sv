// ======================================================================
// timed_reset_tb.sv
// Reset asserted just after a memory write edge, timed netlist
// ======================================================================

`timescale 1ns/1ps

// ======================================================================
// Macro port monitor
// ======================================================================

module timed_port_monitor #(
  parameter int    INDEX     = 0,
  parameter string NAME      = "",
  parameter int    ADDR_BITS = 11,
  parameter int    DATA_BITS = 64
) (
  input wire                 clk,
  input wire                 men,
  input wire                 wen,
  input wire                 ren,
  input wire [ADDR_BITS-1:0] addr,
  input wire [DATA_BITS-1:0] din,
  input wire [DATA_BITS-1:0] bm
);

  localparam int GROUPS = 6;

  real     setup_ns [GROUPS];
  real     hold_ns  [GROUPS];
  realtime last_change [GROUPS];
  bit      checked [GROUPS];
  realtime edge_time = -1.0e9;
  int      setup_violations = 0;
  int      hold_violations = 0;
  int      unknown_edges = 0;
  int      access_edges = 0;
  bit      triggered = 0;

  logic [ADDR_BITS-1:0] edge_addr;
  logic [DATA_BITS-1:0] edge_din;
  realtime              now;

  function automatic string group_name(int group);
    case (group)
      0:       return "ADDR";
      1:       return "DIN";
      2:       return "BM";
      3:       return "MEN";
      4:       return "WEN";
      default: return "REN";
    endcase
  endfunction

  // ====================================================================
  // Timing windows from the SDF
  // ====================================================================

  initial begin
    string path;
    string macro;
    string port;
    string group;
    real   setup;
    real   hold;
    int    file;
    int    found;

    found = 0;
    for (int index = 0; index < GROUPS; index++) begin
      setup_ns[index] = -1.0;
      hold_ns[index] = -1.0;
      last_change[index] = -1.0e9;
      checked[index] = 0;
    end
    if (!$value$plusargs("windows=%s", path))
      $fatal(1, "%s: no +windows=FILE", NAME);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "%s: cannot open %s", NAME, path);
    while ($fscanf(file, "%s %s %s %f %f\n", macro, port, group, setup, hold) == 5) begin
      if ({macro, ".", port} != NAME)
        continue;
      for (int index = 0; index < GROUPS; index++) begin
        if (group_name(index) == group) begin
          setup_ns[index] = setup;
          hold_ns[index] = hold;
          found++;
        end
      end
    end
    $fclose(file);
    if (found != GROUPS)
      $fatal(1, "%s: %0d of %0d timing windows in %s", NAME, found, GROUPS, path);
  end

  // ====================================================================
  // Changes
  // ====================================================================

  function automatic void note_change(int group, logic [DATA_BITS-1:0] value);
    realtime changed = $realtime;

    last_change[group] = changed;
    if (timed_reset_tb.armed && checked[group] && changed - edge_time < hold_ns[group]) begin
      hold_violations++;
      timed_reset_tb.window_violation(NAME, group_name(group), "hold", edge_time, changed - edge_time,
                                      hold_ns[group], hold_violations);
    end
    timed_reset_tb.log_change(NAME, group_name(group), 64'(value));
  endfunction

  always @(addr) note_change(0, DATA_BITS'(addr));
  always @(din)  note_change(1, din);
  always @(bm)   note_change(2, bm);
  always @(men)  note_change(3, DATA_BITS'(men));
  always @(wen)  note_change(4, DATA_BITS'(wen));
  always @(ren)  note_change(5, DATA_BITS'(ren));

  // ====================================================================
  // Access edges
  // ====================================================================

  // Checks follow the macro's setup and hold conditions: enables when MEN
  // is high, address on a read or write, data and mask on a write.
  always @(posedge clk) begin
    now = $realtime;
    edge_time = now;
    checked[3] = (men === 1'b1);
    checked[4] = checked[3];
    checked[5] = checked[3];
    checked[0] = checked[3] && (wen === 1'b1 || ren === 1'b1);
    checked[1] = checked[3] && wen === 1'b1;
    checked[2] = checked[1];

    if (timed_reset_tb.armed && checked[3]) begin
      access_edges++;
      if ($isunknown(wen) || $isunknown(ren) || (checked[0] && $isunknown(addr))
          || (checked[1] && ($isunknown(din) || $isunknown(bm)))) begin
        unknown_edges++;
        if (unknown_edges <= 3)
          $display("UNKNOWN %s at %0.3f ns: wen %b ren %b address %h data %h mask %h", NAME, now, wen, ren, addr, din, bm);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (timed_reset_tb.armed && checked[group] && now - last_change[group] < setup_ns[group]) begin
        setup_violations++;
        timed_reset_tb.window_violation(NAME, group_name(group), "setup", now, last_change[group] - now,
                                        setup_ns[group], setup_violations);
      end
    end

    edge_addr = addr;
    edge_din = din & bm;
    if (!triggered && checked[1] && !$isunknown(edge_din) && edge_din != '0) begin
      triggered = 1;
      timed_reset_tb.write_edge(INDEX, 64'(edge_addr), 64'(edge_din));
    end
  end

  function automatic void report();
    $display("PORT %-16s access edges %0d, setup %0d, hold %0d, unknown %0d",
             NAME, access_edges, setup_violations, hold_violations, unknown_edges);
  endfunction

endmodule

// ======================================================================
// Testbench
// ======================================================================

module timed_reset_tb;

  localparam int PORTS         = 11;
  localparam int CLEAR_LIMIT   = 3000;
  localparam int TRAFFIC_LIMIT = 6000;
  localparam int RETURN_LIMIT  = 400;
  localparam int RESET_CYCLES  = 4;
  localparam int STIM_DEPTH    = 1 << 14;

  // ====================================================================
  // Ports
  // ====================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ain_valid = 1'b0;
  logic [39:0] ain_data = '0;
  wire         ain_ready;
  wire         aout_valid;
  wire  [71:0] aout_data;
  wire         jtag_tdo;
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
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_trst_n (1'b0),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Settings
  // ====================================================================

  real   period_ns       = 11.625;
  real   reset_at_ns     = -1.0;
  string target          = "u_bank0.u_ram.A";
  string test_name       = "workload";
  int    slot            = 0;
  bit    reference       = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_at_ns=%f", reset_at_ns));
    void'($value$plusargs("target=%s", target));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("slot=%d", slot));
    reference = $test$plusargs("reference");
  end

  // ====================================================================
  // Clock and failures
  // ====================================================================

  int cycle = 0;
  int errors = 0;
  bit armed = 0;
  realtime last_clock_edge = 0.0;

  initial begin
    #1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clock_edge = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    $display("TIMED FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ====================================================================
  // Macro monitors
  // ====================================================================

  timed_port_monitor #(.INDEX(0), .NAME("u_bank0.u_ram.A")) bank0 (
    .clk (dut.\u_bank0.u_ram .A_CLK), .men (dut.\u_bank0.u_ram .A_MEN), .wen (dut.\u_bank0.u_ram .A_WEN),
    .ren (dut.\u_bank0.u_ram .A_REN), .addr (dut.\u_bank0.u_ram .A_ADDR), .din (dut.\u_bank0.u_ram .A_DIN),
    .bm (dut.\u_bank0.u_ram .A_BM));
  timed_port_monitor #(.INDEX(1), .NAME("u_bank1.u_ram.A")) bank1 (
    .clk (dut.\u_bank1.u_ram .A_CLK), .men (dut.\u_bank1.u_ram .A_MEN), .wen (dut.\u_bank1.u_ram .A_WEN),
    .ren (dut.\u_bank1.u_ram .A_REN), .addr (dut.\u_bank1.u_ram .A_ADDR), .din (dut.\u_bank1.u_ram .A_DIN),
    .bm (dut.\u_bank1.u_ram .A_BM));
  timed_port_monitor #(.INDEX(2), .NAME("u_bank2.u_ram.A")) bank2 (
    .clk (dut.\u_bank2.u_ram .A_CLK), .men (dut.\u_bank2.u_ram .A_MEN), .wen (dut.\u_bank2.u_ram .A_WEN),
    .ren (dut.\u_bank2.u_ram .A_REN), .addr (dut.\u_bank2.u_ram .A_ADDR), .din (dut.\u_bank2.u_ram .A_DIN),
    .bm (dut.\u_bank2.u_ram .A_BM));
  timed_port_monitor #(.INDEX(3), .NAME("u_bank3.u_ram.A")) bank3 (
    .clk (dut.\u_bank3.u_ram .A_CLK), .men (dut.\u_bank3.u_ram .A_MEN), .wen (dut.\u_bank3.u_ram .A_WEN),
    .ren (dut.\u_bank3.u_ram .A_REN), .addr (dut.\u_bank3.u_ram .A_ADDR), .din (dut.\u_bank3.u_ram .A_DIN),
    .bm (dut.\u_bank3.u_ram .A_BM));
  timed_port_monitor #(.INDEX(4), .NAME("u_bank4.u_ram.A")) bank4 (
    .clk (dut.\u_bank4.u_ram .A_CLK), .men (dut.\u_bank4.u_ram .A_MEN), .wen (dut.\u_bank4.u_ram .A_WEN),
    .ren (dut.\u_bank4.u_ram .A_REN), .addr (dut.\u_bank4.u_ram .A_ADDR), .din (dut.\u_bank4.u_ram .A_DIN),
    .bm (dut.\u_bank4.u_ram .A_BM));
  timed_port_monitor #(.INDEX(5), .NAME("u_bank5.u_ram.A")) bank5 (
    .clk (dut.\u_bank5.u_ram .A_CLK), .men (dut.\u_bank5.u_ram .A_MEN), .wen (dut.\u_bank5.u_ram .A_WEN),
    .ren (dut.\u_bank5.u_ram .A_REN), .addr (dut.\u_bank5.u_ram .A_ADDR), .din (dut.\u_bank5.u_ram .A_DIN),
    .bm (dut.\u_bank5.u_ram .A_BM));
  timed_port_monitor #(.INDEX(6), .NAME("u_bank6.u_ram.A")) bank6 (
    .clk (dut.\u_bank6.u_ram .A_CLK), .men (dut.\u_bank6.u_ram .A_MEN), .wen (dut.\u_bank6.u_ram .A_WEN),
    .ren (dut.\u_bank6.u_ram .A_REN), .addr (dut.\u_bank6.u_ram .A_ADDR), .din (dut.\u_bank6.u_ram .A_DIN),
    .bm (dut.\u_bank6.u_ram .A_BM));
  timed_port_monitor #(.INDEX(7), .NAME("u_bank7.u_ram.A")) bank7 (
    .clk (dut.\u_bank7.u_ram .A_CLK), .men (dut.\u_bank7.u_ram .A_MEN), .wen (dut.\u_bank7.u_ram .A_WEN),
    .ren (dut.\u_bank7.u_ram .A_REN), .addr (dut.\u_bank7.u_ram .A_ADDR), .din (dut.\u_bank7.u_ram .A_DIN),
    .bm (dut.\u_bank7.u_ram .A_BM));
  timed_port_monitor #(.INDEX(8), .NAME("u_coef.u_ram.A"), .ADDR_BITS(10)) coef (
    .clk (dut.\u_coef.u_ram .A_CLK), .men (dut.\u_coef.u_ram .A_MEN), .wen (dut.\u_coef.u_ram .A_WEN),
    .ren (dut.\u_coef.u_ram .A_REN), .addr (dut.\u_coef.u_ram .A_ADDR), .din (dut.\u_coef.u_ram .A_DIN),
    .bm (dut.\u_coef.u_ram .A_BM));
  timed_port_monitor #(.INDEX(9), .NAME("u_state.u_ram.A"), .ADDR_BITS(10), .DATA_BITS(32)) state_a (
    .clk (dut.\u_state.u_ram .A_CLK), .men (dut.\u_state.u_ram .A_MEN), .wen (dut.\u_state.u_ram .A_WEN),
    .ren (dut.\u_state.u_ram .A_REN), .addr (dut.\u_state.u_ram .A_ADDR), .din (dut.\u_state.u_ram .A_DIN),
    .bm (dut.\u_state.u_ram .A_BM));
  timed_port_monitor #(.INDEX(10), .NAME("u_state.u_ram.B"), .ADDR_BITS(10), .DATA_BITS(32)) state_b (
    .clk (dut.\u_state.u_ram .B_CLK), .men (dut.\u_state.u_ram .B_MEN), .wen (dut.\u_state.u_ram .B_WEN),
    .ren (dut.\u_state.u_ram .B_REN), .addr (dut.\u_state.u_ram .B_ADDR), .din (dut.\u_state.u_ram .B_DIN),
    .bm (dut.\u_state.u_ram .B_BM));

  string port_names [PORTS];

  initial begin
    port_names[0]  = bank0.NAME;
    port_names[1]  = bank1.NAME;
    port_names[2]  = bank2.NAME;
    port_names[3]  = bank3.NAME;
    port_names[4]  = bank4.NAME;
    port_names[5]  = bank5.NAME;
    port_names[6]  = bank6.NAME;
    port_names[7]  = bank7.NAME;
    port_names[8]  = coef.NAME;
    port_names[9]  = state_a.NAME;
    port_names[10] = state_b.NAME;
  end

  // ====================================================================
  // Memory contents
  // ====================================================================

  longint unsigned sums [10];

  `define TIMED_SUM(ARRAY, WORDS, INDEX) \
    begin \
      sums[INDEX] = 0; \
      for (int word = 0; word < WORDS; word++) \
        sums[INDEX] = sums[INDEX] * 1000003 + ($isunknown(ARRAY[word]) ? 64'hDEAD : 64'(ARRAY[word])); \
    end

  task automatic memory_sums();
    `TIMED_SUM(dut.\u_bank0.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 0)
    `TIMED_SUM(dut.\u_bank1.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 1)
    `TIMED_SUM(dut.\u_bank2.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 2)
    `TIMED_SUM(dut.\u_bank3.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 3)
    `TIMED_SUM(dut.\u_bank4.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 4)
    `TIMED_SUM(dut.\u_bank5.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 5)
    `TIMED_SUM(dut.\u_bank6.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 6)
    `TIMED_SUM(dut.\u_bank7.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 2048, 7)
    `TIMED_SUM(dut.\u_coef.u_ram .i_SRAM_1P_behavioral_bm_bist.memory, 1024, 8)
    `TIMED_SUM(dut.\u_state.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr, 1024, 9)
  endtask

  function automatic logic [63:0] stored_word(int port, int address);
    case (port)
      0:  return dut.\u_bank0.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      1:  return dut.\u_bank1.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      2:  return dut.\u_bank2.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      3:  return dut.\u_bank3.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      4:  return dut.\u_bank4.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      5:  return dut.\u_bank5.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      6:  return dut.\u_bank6.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      7:  return dut.\u_bank7.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      8:  return dut.\u_coef.u_ram .i_SRAM_1P_behavioral_bm_bist.memory[address];
      10: return 64'(dut.\u_state.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      default: return 'x;
    endcase
  endfunction

  // ====================================================================
  // Target edge
  // ====================================================================
  // Every port's first write of nonzero data opens a log window of one
  // period, so one reference run serves every target. The reset run
  // asserts rst_n after its own target's edge.

  realtime     window_open [PORTS];
  logic [63:0] edge_addr [PORTS];
  logic [63:0] edge_data [PORTS];
  int          target_port = -1;
  realtime     target_time = -1.0;

  initial
    for (int port = 0; port < PORTS; port++)
      window_open[port] = -1.0e9;

  function automatic void write_edge(int port, logic [63:0] address, logic [63:0] data);
    window_open[port] = $realtime;
    edge_addr[port] = address;
    edge_data[port] = data;
    $display("EDGE %s at %0.3f ns, cycle %0d, address %0h, data %h", port_names[port], $realtime, cycle,
             address, data);
    if (port_names[port] == target) begin
      target_port = port;
      target_time = $realtime;
    end
  endfunction

  // Contents of every memory and the written word, just before the edge
  // that follows a port's first write.
  for (genvar port = 0; port < PORTS; port++) begin : g_contents
    initial begin
      wait (window_open[port] > 0.0);
      #(window_open[port] + period_ns - 0.05 - $realtime);
      memory_sums();
      foreach (sums[index])
        $display("MEMSUM %s | %0d %h", port_names[port], index, sums[index]);
      if (port != 9 && stored_word(port, int'(edge_addr[port])) !== edge_data[port])
        fail($sformatf("%s word %0h holds %h, the write at the edge was %h", port_names[port], edge_addr[port],
                       stored_word(port, int'(edge_addr[port])), edge_data[port]));
      else if (port != 9)
        $display("WORD %s address %0h holds the written %h", port_names[port], edge_addr[port], edge_data[port]);
    end
  end

  function automatic void log_change(string name, string group, logic [63:0] value);
    for (int port = 0; port < PORTS; port++)
      if ($realtime - window_open[port] < period_ns)
        $display("CHANGE %s | %s %s %0d ps %h", port_names[port], name, group,
                 longint'(($realtime - window_open[port]) * 1000.0), value);
  endfunction

  // Violations are listed at the target edges and for the first few edges
  // of each port, and counted everywhere.
  function automatic void window_violation(string name, string group, string kind, realtime edge_at,
                                           realtime offset, real limit, int count);
    bit listed = count <= 3;

    for (int port = 0; port < PORTS; port++)
      listed |= edge_at >= window_open[port] && edge_at - window_open[port] < period_ns;
    if (listed)
      $display("WINDOW %s %s %s at the edge of %0.3f ns, change at %0.3f ns, limit %0.3f ns",
               name, group, kind, edge_at, offset, limit);
  endfunction

  // ====================================================================
  // Stimulus
  // ====================================================================
  // The beats of one slot and the frame waits are taken from a vector
  // file, and the beats of other slots are left out. Inputs change drive_ns
  // after each clk edge at the pin, once the clock latency is measured.

  logic [63:0] stim [STIM_DEPTH];
  real         drive_ns = -1.0;
  int          beats_sent = 0;
  bit          stimulus_done = 0;
  bit          traffic_ended = 0;

  task automatic offer_beat(logic [39:0] beat);
    ain_data = beat;
    ain_valid = 1'b1;
    do @(posedge clk); while (ain_ready !== 1'b1);
    #(drive_ns);
    ain_valid = 1'b0;
    beats_sent++;
  endtask

  task automatic run_stimulus();
    int frame_length = 0;
    int frame_origin = -1;

    for (int index = 0; index < STIM_DEPTH && stim[index] !== 'x; index++) begin
      logic [63:0] word;
      word = stim[index];
      case (word[63:56])
        8'h00: if (int'(word[39:37]) == slot) offer_beat(word[39:0]);
        8'h01: repeat (int'(word[55:40])) @(posedge clk);
        8'h05: begin
          if (frame_origin < 0) begin
            frame_length = int'(word[55:40]);
            frame_origin = cycle + 1;
          end else begin
            while ((cycle + 1 - frame_origin) % frame_length != 0)
              @(posedge clk);
            #(drive_ns);
          end
        end
        8'h06, 8'h09: ;
        8'hFF: break;
        default: begin
          fail($sformatf("stimulus op %h is not supported by this bench", word[63:56]));
          break;
        end
      endcase
    end
    stimulus_done = 1;
  endtask

  // ====================================================================
  // Returns
  // ====================================================================
  // The first return of the slot in the reference run against the vectors,
  // so the traffic before the reset is known to be right.

  logic [95:0] expected [1024];
  bit          return_checked = 0;

  always @(posedge clk) begin
    if (reference && !return_checked && aout_valid === 1'b1) begin
      return_checked = 1;
      for (int index = 0; index < 1024; index++) begin
        if (expected[index] !== 'x && int'(expected[index][71:69]) == slot) begin
          if ((aout_data & {3'b111, expected[index][81:80], 67'h7_FFFF_FFFF_FFFF_FFFF})
              !== (expected[index][71:0] & {3'b111, expected[index][81:80], 67'h7_FFFF_FFFF_FFFF_FFFF}))
            fail($sformatf("first return of slot %0d is %h, expected %h", slot, aout_data, expected[index][71:0]));
          else
            $display("RETURN slot %0d matches the vectors: %h", slot, aout_data);
          break;
        end
      end
    end
  end

  // ====================================================================
  // Reset
  // ====================================================================
  // The reset time is absolute, taken from the reference run's edge, so
  // that it can also fall before the edge.

  realtime reset_time = -1.0;

  initial begin
    #0;
    if (!reference) begin
      if (reset_at_ns <= 0.0) begin
        fail("no +reset_at_ns for the reset run");
      end else begin
        #(reset_at_ns);
        rst_n = 1'b0;
        reset_time = $realtime;
      end
    end
  end

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    int start;

    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = 'x;
    for (int index = 0; index < 1024; index++)
      expected[index] = 'x;
    #0;
    $readmemh({"tests/cases/vectors/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/vectors/", test_name, ".exp.hex"}, expected);
    if (stim[0] === 'x)
      fail($sformatf("no stimulus for test %s", test_name));

    // power-on reset
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    // clock latency to the macros, seen in the clear after reset
    @(posedge dut.\u_bank0.u_ram .A_CLK);
    drive_ns = $realtime - last_clock_edge + 1.0;
    $display("CLOCK latency to u_bank0.u_ram %0.3f ns, inputs change %0.3f ns after clk", drive_ns - 1.0, drive_ns);

    start = cycle;
    while (ain_ready !== 1'b1 && cycle - start < CLEAR_LIMIT)
      @(posedge clk);
    if (ain_ready !== 1'b1)
      fail("ain_ready never rose after reset");
    $display("CLEAR ended at cycle %0d", cycle);
    armed = 1;
    #(drive_ns);

    fork
      run_stimulus();
      begin
        repeat (TRAFFIC_LIMIT) @(posedge clk);
        traffic_ended = 1;
      end
    join_none
    wait (target_time >= 0.0 || stimulus_done || traffic_ended);
    if (target_time < 0.0)
      fail($sformatf("no nonzero write on %s in the traffic (%0d beats)", target, beats_sent));

    if (target_time >= 0.0) begin
      // past the contents check before the next edge
      #(target_time + period_ns - 0.1 - $realtime);
      if (!reference) begin
        if (reset_time < 0.0)
          fail("rst_n was not asserted before the next edge");
        else
          $display("RESET asserted at %0.3f ns, %0.3f ns after the %s edge", reset_time,
                   reset_time - target_time, target);
      end
      #0.1;
      if (reference) begin
        start = cycle;
        while (!return_checked && cycle - start < RETURN_LIMIT)
          @(posedge clk);
        if (!return_checked)
          fail("no return within the traffic");
      end else begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
      end
    end

    bank0.report();
    bank1.report();
    bank2.report();
    bank3.report();
    bank4.report();
    bank5.report();
    bank6.report();
    bank7.report();
    coef.report();
    state_a.report();
    state_b.report();
    if (reference)
      $display("RUN reference, %0d beats, ended at cycle %0d, %0d errors", beats_sent, cycle, errors);
    else
      $display("RUN reset, %0d beats, ended at cycle %0d, %0d errors", beats_sent, cycle, errors);
    $finish;
  end

endmodule
