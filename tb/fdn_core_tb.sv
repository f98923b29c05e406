// ======================================================================
// fdn_core_tb.sv
// Self-checking top-level testbench of fdn_core
// ======================================================================
//
// Stimulus word, eco/vectors/<test>.stim.hex, 64 bits
//   [63:56] op  [55:40] arg  [39:0] data
//   00 BEAT      offer ain_data = data until it is accepted
//   01 IDLE      ain_valid low for arg cycles
//   02 WAITRET   wait until data[31:0] returns have arrived, where every
//                expected entry of an earlier sync number counts as arrived
//   03 RESET     rst_n low for arg cycles, asserted (data[3:0] + 0.5) / 16
//                of a period after a rising edge of clk, with jtag_trst_n
//                low over the same time if data[8]
//   04 AOUTMODE  data[7:0] = 0 ready, 1 random with probability
//                data[15:8] / 256 and seed data[39:16], 2 low for arg cycles
//   05 WAITFRAME wait for the next boundary of arg-cycle frames, counted
//                from the first WAITFRAME
//   06 EXPSYNC   expect only entries of sync number data[7:0] from here on
//   07 JTAG      TAP action data[39:36], in the background if data[35]
//                0 TRST for data[15:0] TCK cycles
//                1 shift IR with data[3:0]
//                2 shift DR of arg bits (1 to 32) with data[31:0]
//                3 MBIST run: write MBIST_CTRL data[11:0] with run set,
//                  poll MBIST_STATUS until done, compare with JTAGEXP
//                4 five TCK cycles with TMS high
//                5 arg TCK cycles in Run-Test/Idle
//               15 wait for the background action
//   08 JTAGEXP   data[31:0] is the value captured by the preceding DR
//                shift (every shifted bit) or the final MBIST_STATUS
//   09 CHECKPT   print arg
//   0A ARMRESET  RESET of arg cycles at phase data[3:0], data[31:16] + 1
//                rising edges of clk after the next Update-DR
//   0B PLACE     offer ain_data = data so that it is accepted arg cycles
//                before the return of the oldest pair of slot data[39:37]
//                still due enters the FIFO, predicted from the latency of
//                the slot's last return into an empty FIFO
//   0C WAITCOEF  wait until a beat offered next is accepted at least arg
//                cycles after the last coefficient CFG_HI was passed on
//   0D WAITSLOT  wait until every pair of slot arg has returned
//   FF END       wait for every expected return, then finish
//
// Expected word, eco/vectors/<test>.exp.hex, 96 bits
//   [95:88] sync  [87:80] flags (0 overflow checked, 1 phase checked,
//   2 optional, 3 muted)  [79:72] distance  [71:0] aout_data
//   An optional entry may be missing and is not counted by WAITRET or END.
//   A nonzero distance is the number of cycles by which the return must
//   enter an empty FIFO after the last MUTE write of its slot is passed on.
// ======================================================================

`timescale 1ns/1ps

module fdn_core_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXP_DEPTH = 1 << 15;
  localparam int FRAME_LIMIT = 1 << 13;

  localparam logic [31:0] IDCODE_VALUE = 32'h2FDC00A3;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam int CLEAR_CYCLES = 2048;
  localparam int CLEAR_SLACK = 18;
  localparam int SLOT_PERIOD = 144;
  localparam int LATENCY_LIMIT = 180;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RUN_LIMIT_CYCLES = 4000000;
  localparam int POLL_LIMIT = 2000;
  localparam string VECTOR_DIR = "eco/vectors/";

  // ====================================================================
  // Ports
  // ====================================================================

  logic clk = 1'b0;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  logic rst_n = 1'b1;
  logic ain_valid = 1'b0;
  logic [39:0] ain_data = '0;
  wire ain_ready;
  wire aout_valid;
  wire [71:0] aout_data;
  logic aout_ready = 1'b1;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b1;
  wire jtag_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  fdn_core dut (
    .clk         (clk),
    .scan_clk0   (scan_clk0),
    .scan_clk1   (scan_clk1),
    .scan_clk2   (scan_clk2),
    .scan_clk3   (scan_clk3),
    .rst_n       (rst_n),
    .ain_valid   (ain_valid),
    .ain_data    (ain_data),
    .ain_ready   (ain_ready),
    .aout_valid  (aout_valid),
    .aout_data   (aout_data),
    .aout_ready  (aout_ready),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  real period_ns = 11.625;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // TCK keeps its own phase, so the two clocks drift against each other
  initial begin
    #3.7;
    forever #25.0 jtag_tck = ~jtag_tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ====================================================================
  // Vectors
  // ====================================================================

  string test_name = "";
  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [95:0] expected [0:EXP_DEPTH-1];
  int stim_count = 0;
  int expected_count = 0;
  int slot_queue [8][$];
  int below_sync [256];
  bit [7:0] current_sync = 0;
  int matched_current = 0;
  int remaining_current = 0;

  // ====================================================================
  // Failures and progress
  // ====================================================================

  int error_count = 0;
  int first_error_cycle = 0;
  int progress_cycle = 0;
  int op_index = 0;
  bit finishing = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error_cycle = cycle;
    if (error_count <= 8)
      $display("BENCH FAIL %0.1f ns, cycle %0d, op %0d: %s", $realtime, cycle, op_index, message);
  endfunction

  function automatic void note_progress();
    progress_cycle = cycle;
  endfunction

  // ====================================================================
  // Port model
  // ====================================================================
  // Enables, rate, pending left words and register packets follow the
  // accepted beats in stream order, so pairs and full clears are known.

  bit slot_enabled [8];
  bit left_pending [8];
  bit rate_96 = 0;
  int packet_state = 0;
  logic [2:0] packet_slot;
  logic [31:0] packet_address;
  logic [31:0] packet_low;

  int pair_edge [$];
  int pair_slot [$];
  int returns_epoch = 0;
  int slot_outstanding [8];
  int beats_accepted = 0;
  int returns_total = 0;

  int clear_from = -1;
  int clear_to = -1;
  int release_cycle = -1;
  bit ready_seen = 1;
  bit mbist_requested = 0;

  // MUTE writes in the order they are passed on, -1 until then
  int mute_slot [$];
  bit mute_value [$];
  int mute_accepted [$];
  int mute_passed [$];
  int coef_accepted = -1;
  int coef_passed = -1;

  // per-slot pair edges and the latency into an empty FIFO
  int slot_pairs [8][$];
  int slot_latency [8];
  bit valid_before = 0;
  bit head_shown = 0;
  int head_first = 0;
  bit head_exact = 0;
  int timed_checked = 0;

  // frame checks
  int frame_length = 0;
  int frame_origin = -1;
  int frame_pairs [FRAME_LIMIT];
  int frame_returns [FRAME_LIMIT];
  int frame_last_edge [FRAME_LIMIT];
  int frame_gap [FRAME_LIMIT];
  int frames_per_count = 0;
  int frames_checked = 0;
  int arm_edge = -1;
  int disarm_edge = -1;
  int latency_checked = 0;
  int latency_worst_slack = 1 << 30;
  int latency_previous = -(1 << 30);
  int slot_cycles = 0;

  function automatic bit slot_exists(int slot);
    return !rate_96 || slot < 4;
  endfunction

  function automatic int frame_of(int edge_number);
    if (frame_origin < 0 || edge_number < frame_origin)
      return -1;
    return (edge_number - frame_origin) / frame_length;
  endfunction

  // only events after the frame checks started end them
  function automatic void disarm(int edge_number);
    if (arm_edge >= 0 && disarm_edge < 0)
      disarm_edge = edge_number;
  endfunction

  function automatic void model_reset();
    for (int slot = 0; slot < 8; slot++) begin
      slot_enabled[slot] = 0;
      left_pending[slot] = 0;
      slot_outstanding[slot] = 0;
      slot_pairs[slot].delete();
    end
    rate_96 = 0;
    packet_state = 0;
    clear_from = -1;
    clear_to = -1;
    mute_forget();
  endfunction

  function automatic void mute_forget();
    mute_slot.delete();
    mute_value.delete();
    mute_accepted.delete();
    mute_passed.delete();
    coef_accepted = -1;
    coef_passed = -1;
  endfunction

  function automatic void register_write(int edge_number);
    int number = int'(packet_address[1:0]);
    bit value = packet_low[0];
    int slot = int'(packet_slot);
    bit any_enabled = 0;

    for (int index = 0; index < 8; index++)
      any_enabled |= slot_enabled[index];

    case (number)
      0: begin
        if (slot_exists(slot)) begin
          if (!value)
            left_pending[slot] = 0;
          slot_enabled[slot] = value;
        end
      end
      1: begin
        if (!any_enabled && value != rate_96) begin
          rate_96 = value;
          clear_from = edge_number + 4;
          clear_to = edge_number + CLEAR_CYCLES;
        end
      end
      2: begin
        if (slot_exists(slot)) begin
          mute_slot.push_back(slot);
          mute_value.push_back(value);
          mute_accepted.push_back(edge_number);
          mute_passed.push_back(-1);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_beat(logic [39:0] beat, int edge_number);
    int slot = int'(beat[39:37]);
    int kind = int'(beat[36:32]);
    int frame;

    beats_accepted++;
    note_progress();
    if (clear_from >= 0 && edge_number >= clear_from && edge_number <= clear_to)
      fail($sformatf("beat %h accepted during the full clear of a rate change", beat));

    case (kind)
      0: begin
        if (slot_enabled[slot] && slot_exists(slot))
          left_pending[slot] = 1;
      end
      1: begin
        if (slot_enabled[slot] && slot_exists(slot) && left_pending[slot]) begin
          left_pending[slot] = 0;
          if (slot_outstanding[slot] > 0)
            disarm(edge_number);
          slot_outstanding[slot]++;
          slot_pairs[slot].push_back(edge_number);
          pair_edge.push_back(edge_number);
          pair_slot.push_back(slot);
          frame = frame_of(edge_number);
          if (frame >= 0 && frame < FRAME_LIMIT)
            frame_pairs[frame]++;
        end
      end
      2: begin
        disarm(edge_number);
        packet_state = 1;
        packet_slot = beat[39:37];
        packet_address = beat[31:0];
      end
      3: begin
        disarm(edge_number);
        if (packet_state == 1) begin
          packet_state = 2;
          packet_low = beat[31:0];
        end
      end
      4: begin
        disarm(edge_number);
        if (packet_state == 2) begin
          packet_state = 0;
          if (packet_address[31]) begin
            register_write(edge_number);
          end else begin
            coef_accepted = edge_number;
            coef_passed = -1;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // ====================================================================
  // Return checker
  // ====================================================================

  function automatic bit return_matches(logic [71:0] beat, logic [95:0] entry);
    logic [71:0] mask = {3'b111, entry[81], entry[80], 67'h7_FFFF_FFFF_FFFF_FFFF};
    return (beat & mask) == (entry[71:0] & mask);
  endfunction

  // The MUTE bit of a slot in cycle at, which a write changes from the
  // cycle after its CFG_HI is passed on
  function automatic bit mute_bit(int slot, int at);
    bit value = 0;
    for (int index = 0; index < mute_slot.size(); index++)
      if (mute_slot[index] == slot && mute_passed[index] >= 0 && mute_passed[index] + 1 <= at)
        value = mute_value[index];
    return value;
  endfunction

  // The bit is read in the cycle before the entry, which is known exactly
  // for a return into an empty FIFO and bounded by its pair otherwise.
  function automatic void check_mute(logic [71:0] beat, logic [95:0] entry, int pair_accepted);
    int slot = int'(beat[71:69]);
    int distance = int'(entry[79:72]);
    int low;
    int high = head_first;
    bit value;
    bit known = 1;
    int last_pass = -1;

    if (head_exact)
      low = head_first;
    else if (pair_accepted >= 0)
      low = pair_accepted + 1;
    else
      low = -1;

    value = mute_bit(slot, high - 1);
    if (low >= 0 && mute_bit(slot, low - 1) != value)
      known = 0;
    for (int index = 0; index < mute_slot.size(); index++) begin
      if (mute_slot[index] != slot || mute_passed[index] < 0)
        continue;
      if (mute_passed[index] < head_first)
        last_pass = mute_passed[index];
      if ((low < 0 || mute_passed[index] + 1 > low - 1) && mute_passed[index] + 1 <= high - 1
          && mute_value[index] != value)
        known = 0;
    end
    if (known && value != entry[83])
      fail($sformatf("return %h of slot %0d entered the FIFO in cycles %0d to %0d with MUTE %0d, the vectors have %0d",
                     beat, slot, low, high, value, entry[83]));

    if (distance != 0) begin
      timed_checked++;
      if (!head_exact)
        fail($sformatf("return %h of slot %0d is placed against a MUTE write but did not enter an empty FIFO",
                       beat, slot));
      else if (last_pass < 0 || head_first - last_pass != distance)
        fail($sformatf("return %h of slot %0d entered in cycle %0d, %0d cycles after its MUTE write was passed on, the vectors place it %0d after",
                       beat, slot, head_first, head_first - last_pass, distance));
    end
  endfunction

  function automatic void check_return(logic [71:0] beat, int edge_number);
    int slot = int'(beat[71:69]);
    int index;
    int frame;
    int pair_number;
    int bound;
    int pair_accepted = -1;
    logic [71:0] want;
    logic [7:0] flags;

    returns_total++;
    note_progress();
    if (slot_pairs[slot].size() > 0)
      pair_accepted = slot_pairs[slot].pop_front();
    if (head_exact && pair_accepted >= 0)
      slot_latency[slot] = head_first - pair_accepted;

    // per-slot order against the expected entries of the current sync
    while (slot_queue[slot].size() > 0 && expected[slot_queue[slot][0]][95:88] < current_sync)
      void'(slot_queue[slot].pop_front());

    // optional entries that this return does not match were left out
    while (slot_queue[slot].size() > 1 && expected[slot_queue[slot][0]][95:88] == current_sync
           && expected[slot_queue[slot][0]][82]
           && !return_matches(beat, expected[slot_queue[slot][0]]))
      void'(slot_queue[slot].pop_front());
    if (slot_queue[slot].size() == 0 || expected[slot_queue[slot][0]][95:88] != current_sync) begin
      fail($sformatf("unexpected return %h of slot %0d", beat, slot));
    end else begin
      index = slot_queue[slot].pop_front();
      flags = expected[index][87:80];
      want = expected[index][71:0];
      if (!return_matches(beat, expected[index]))
        fail($sformatf("return %0d of slot %0d is %h, expected %h (entry %0d)",
                       matched_current, slot, beat, want, index));
      check_mute(beat, expected[index], pair_accepted);
      if (!flags[2]) begin
        matched_current++;
        remaining_current--;
      end
    end

    // pairs and returns leave in the same order
    pair_number = returns_epoch;
    returns_epoch++;
    if (slot_outstanding[slot] > 0)
      slot_outstanding[slot]--;

    // latency bound
    if (pair_number < pair_edge.size()) begin
      if (arm_edge >= 0 && pair_edge[pair_number] >= arm_edge
          && (disarm_edge < 0 || pair_edge[pair_number] < disarm_edge)) begin
        if (pair_slot[pair_number] != slot) begin
          fail($sformatf("return of slot %0d arrived where the pair of slot %0d was due",
                         slot, pair_slot[pair_number]));
        end else begin
          bound = pair_edge[pair_number] + LATENCY_LIMIT;
          if (latency_previous + SLOT_PERIOD > bound)
            bound = latency_previous + SLOT_PERIOD;
          latency_previous = bound;
          if (edge_number > bound)
            fail($sformatf("return of slot %0d at cycle %0d, later than the bound %0d (pair accepted at %0d)",
                           slot, edge_number, bound, pair_edge[pair_number]));
          if (bound - edge_number < latency_worst_slack)
            latency_worst_slack = bound - edge_number;
          latency_checked++;
        end
      end
    end

    // spacing within a frame
    frame = frame_of(edge_number);
    if (frame >= 0 && frame < FRAME_LIMIT) begin
      if (frame_returns[frame] > 0 && edge_number - frame_last_edge[frame] > frame_gap[frame])
        frame_gap[frame] = edge_number - frame_last_edge[frame];
      frame_returns[frame]++;
      frame_last_edge[frame] = edge_number;
    end
  endfunction

  // frame k is checked once its last cycle has passed
  function automatic void close_frame(int frame);
    int boundary = frame_origin + frame * frame_length;

    if (arm_edge < 0 || boundary < arm_edge)
      return;
    if (disarm_edge >= 0 && boundary + frame_length > disarm_edge)
      return;
    if (frame_pairs[frame] == 0 && frame_returns[frame] == 0)
      return;
    frames_checked++;
    if (frame_returns[frame] > 1 && frame_gap[frame] > slot_cycles)
      slot_cycles = frame_gap[frame];
    if (frames_per_count == 0)
      return;
    if (frame_pairs[frame] != frames_per_count)
      fail($sformatf("frame %0d carried %0d pairs, the test needs %0d", frame, frame_pairs[frame], frames_per_count));
    if (frame_returns[frame] != frame_pairs[frame])
      fail($sformatf("frame %0d returned %0d beats for %0d pairs", frame, frame_returns[frame], frame_pairs[frame]));
    if (frame_gap[frame] > SLOT_PERIOD)
      fail($sformatf("frame %0d returns left %0d cycles apart", frame, frame_gap[frame]));
  endfunction

  // ====================================================================
  // Return side and port rules
  // ====================================================================
  // Every check runs on the falling edge of clk, where the outputs of
  // the rising edge have settled; a transfer seen here is taken on the
  // next rising edge.

  int aout_mode = 0;
  int aout_probability = 0;
  logic [31:0] aout_seed = 32'h1;
  int aout_hold = 0;
  bit hold_seen = 0;
  logic [71:0] hold_data;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  always @(negedge clk) begin
    int upcoming;
    int frame;
    int pairs_before;

    upcoming = cycle + 1;

    // reset and full clear
    if (!rst_n) begin
      if (ain_ready)
        fail("ain_ready high while rst_n is asserted");
      if (aout_valid)
        fail("aout_valid high while rst_n is asserted");
    end else if (release_cycle >= 0) begin
      if (upcoming <= release_cycle + CLEAR_CYCLES) begin
        if (ain_ready)
          fail($sformatf("ain_ready high %0d cycles after rst_n rose, inside the clear", upcoming - release_cycle));
        if (aout_valid)
          fail("aout_valid high before the clear after reset ended");
      end else if (!ready_seen && !mbist_requested
                   && upcoming > release_cycle + CLEAR_CYCLES + CLEAR_SLACK) begin
        fail("ain_ready still low after the clear following reset");
        ready_seen = 1;
      end
      if (ain_ready && upcoming > release_cycle + CLEAR_CYCLES)
        ready_seen = 1;
    end
    if (clear_from >= 0 && upcoming >= clear_from && upcoming <= clear_to && ain_ready)
      fail("ain_ready high during the full clear of a rate change");

    // a CFG_HI is passed on in the first cycle after its transfer with ain_ready high
    if (rst_n && ain_ready) begin
      for (int index = 0; index < mute_passed.size(); index++)
        if (mute_passed[index] < 0 && upcoming > mute_accepted[index])
          mute_passed[index] = upcoming;
      if (coef_accepted >= 0 && coef_passed < 0 && upcoming > coef_accepted)
        coef_passed = upcoming;
    end

    // frame boundary: close the frame, arm the frame checks
    if (frame_origin >= 0 && upcoming > frame_origin && (upcoming - frame_origin) % frame_length == 0) begin
      frame = (upcoming - frame_origin) / frame_length;
      if (frame - 1 < FRAME_LIMIT)
        close_frame(frame - 1);
      pairs_before = pair_edge.size();
      if (pairs_before > 0 && pair_edge[pairs_before - 1] >= upcoming)
        pairs_before--;
      if (arm_edge < 0 && disarm_edge < 0 && aout_mode == 0 && rst_n && pairs_before == returns_epoch)
        arm_edge = upcoming;
    end

    // return backpressure
    case (aout_mode)
      1: begin
        aout_seed = next_random(aout_seed);
        aout_ready = int'(aout_seed[7:0]) < aout_probability;
      end
      2: begin
        if (aout_hold > 0) begin
          aout_ready = 1'b0;
          aout_hold--;
        end else begin
          aout_ready = 1'b1;
          aout_mode = 0;
        end
      end
      default: aout_ready = 1'b1;
    endcase

    // return transfer and the valid/ready rule
    if (rst_n) begin
      if (aout_valid && !head_shown) begin
        head_shown = 1;
        head_first = upcoming;
        head_exact = !valid_before;
      end
      if (hold_seen && !(aout_valid && aout_data == hold_data))
        fail($sformatf("return %h changed or withdrawn while aout_ready was low", hold_data));
      if (aout_valid && aout_ready) begin
        check_return(aout_data, upcoming);
        head_shown = 0;
      end
      hold_seen = aout_valid && !aout_ready;
      hold_data = aout_data;
      valid_before = aout_valid;
    end else begin
      hold_seen = 0;
      head_shown = 0;
      valid_before = 0;
    end

    // watchdog and end after a failure
    if (!finishing) begin
      if (upcoming - progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end else if (upcoming > RUN_LIMIT_CYCLES) begin
        fail("watchdog: run limit reached");
        finish_run();
      end else if (error_count > 0 && (error_count >= 8 || upcoming - first_error_cycle > 2000)) begin
        finish_run();
      end
    end
  end

  // ====================================================================
  // TAP driver
  // ====================================================================
  // TMS and TDI change on the falling edge of TCK, TDO is sampled on the
  // rising edge.

  bit tap_busy = 0;
  bit ready_at_capture = 0;
  event update_dr;
  bit tap_reset_state = 1;
  logic [3:0] ir_shadow = IR_IDCODE;
  logic [11:0] ctrl_shadow = '0;
  bit ctrl_known = 0;

  task automatic tck_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    note_progress();
  endtask

  task automatic tap_idle(input int count);
    bit tdo;
    repeat (count) tck_step(tap_reset_state, 1'b0, tdo);
  endtask

  task automatic tap_trst(input int count);
    @(posedge jtag_tck);
    #12.5;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    repeat (count) @(posedge jtag_tck);
    #12.5;
    jtag_trst_n = 1'b1;
    tap_reset_state = 1;
    ir_shadow = IR_IDCODE;
    ctrl_shadow = '0;
    ctrl_known = 1;
  endtask

  task automatic tms_reset();
    bit tdo;
    repeat (5) tck_step(1'b1, 1'b0, tdo);
    tap_reset_state = 1;
    ir_shadow = IR_IDCODE;
    ctrl_known = 0;
  endtask

  task automatic leave_reset_state();
    bit tdo;
    if (tap_reset_state) begin
      tck_step(1'b0, 1'b0, tdo);
      tap_reset_state = 0;
    end
  endtask

  task automatic shift_ir(input logic [3:0] code);
    bit tdo;
    logic [3:0] captured;

    leave_reset_state();
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_step(bit_index == 3, code[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);

    if (captured != IR_CAPTURE)
      fail($sformatf("IR captured %b, expected %b", captured, IR_CAPTURE));
    ir_shadow = code;
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    bit tdo;
    logic [31:0] used;

    captured = '0;
    leave_reset_state();
    tck_step(1'b1, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    tck_step(1'b0, 1'b0, tdo);
    ready_at_capture = ain_ready;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tck_step(bit_index == length - 1, data[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tck_step(1'b1, 1'b0, tdo);
    @(negedge jtag_tck);
    -> update_dr;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);

    // register rules of the selected instruction
    used = (length >= 32) ? 32'hFFFF_FFFF : ((32'h1 << length) - 1);
    case (ir_shadow)
      IR_IDCODE: begin
        if (length == 32 && captured != IDCODE_VALUE)
          fail($sformatf("IDCODE read %h, expected %h", captured, IDCODE_VALUE));
      end
      IR_MBIST_CTRL: begin
        if (length == 12 && ctrl_known && captured[10:0] != ctrl_shadow[10:0])
          fail($sformatf("MBIST_CTRL captured %h, last written %h", captured[11:0], ctrl_shadow));
        ctrl_shadow = data[11:0];
        ctrl_known = length == 12;
        // a run may start during the clear, so the clear length is no
        // longer visible at ain_ready
        if (data[0])
          mbist_requested = 1;
      end
      IR_MBIST_STATUS: begin
        if (length == 13 && captured[2] != |captured[12:3])
          fail($sformatf("MBIST_STATUS %h: fail differs from the memory flags", captured[12:0]));
        if (length == 13 && !captured[1] && captured[12:2] != 0)
          fail($sformatf("MBIST_STATUS %h: fail flags set while done is 0", captured[12:0]));
      end
      default: begin
        if ((captured & used) != ((data << 1) & used))
          fail($sformatf("BYPASS (IR %b) returned %h for %h over %0d bits", ir_shadow, captured & used, data, length));
      end
    endcase
  endtask

  task automatic mbist_write(input logic [11:0] control);
    logic [31:0] captured;
    shift_ir(IR_MBIST_CTRL);
    shift_dr(12, {20'h0, control & 12'hFFE}, captured);
    shift_dr(12, {20'h0, control | 12'h001}, captured);
  endtask

  // Status reaches the TAP through a synchronizer and a run may first
  // wait for a slot-sample, so ain_ready is judged only at a capture with
  // busy read two polls before and one poll after it.
  task automatic mbist_poll(output logic [12:0] status);
    logic [31:0] captured;
    int polls = 0;
    int busy_polls = 0;
    bit busy_seen = 0;
    bit ready_before = 0;

    shift_ir(IR_MBIST_STATUS);
    forever begin
      shift_dr(13, 32'h0, captured);
      status = captured[12:0];
      polls++;
      if (status[0]) begin
        busy_seen = 1;
        busy_polls++;
        if (busy_polls >= 4 && ready_before)
          fail("ain_ready high during an MBIST run");
        ready_before = ready_at_capture;
      end else begin
        busy_polls = 0;
      end
      if (busy_seen && !status[0] && status[1])
        break;
      if (polls >= POLL_LIMIT) begin
        fail($sformatf("MBIST did not finish, status %h after %0d polls", status, polls));
        break;
      end
    end
  endtask

  task automatic tap_action(input logic [63:0] word, input bit compare, input logic [31:0] expect_value);
    int action = int'(word[39:36]);
    int arg = int'(word[55:40]);
    logic [31:0] data = word[31:0];
    logic [31:0] captured;
    logic [31:0] used;
    logic [12:0] status;

    case (action)
      0: tap_trst(int'(data[15:0]));
      1: shift_ir(data[3:0]);
      2: begin
        if (arg < 1 || arg > 32) begin
          fail($sformatf("DR shift of %0d bits", arg));
        end else begin
          shift_dr(arg, data, captured);
          used = (arg >= 32) ? 32'hFFFF_FFFF : ((32'h1 << arg) - 1);
          if (compare && (captured & used) != (expect_value & used))
            fail($sformatf("DR (IR %b) captured %h, expected %h", ir_shadow, captured & used, expect_value & used));
        end
      end
      3: begin
        mbist_write(data[11:0]);
        mbist_poll(status);
        if (status[12:3] & ~data[10:1])
          fail($sformatf("MBIST_STATUS %h flags a memory that MBIST_CTRL %h did not select", status, data[11:0]));
        if (!compare)
          fail("MBIST run without JTAGEXP");
        else if (status != expect_value[12:0])
          fail($sformatf("MBIST_STATUS %h at the end of the run, expected %h", status, expect_value[12:0]));
        mbist_ended();
      end
      4: tms_reset();
      5: tap_idle(arg);
      default: fail($sformatf("unknown TAP action %0d", action));
    endcase
  endtask

  // a run ends with a full clear and every slot disabled
  function automatic void mbist_ended();
    for (int slot = 0; slot < 8; slot++) begin
      slot_enabled[slot] = 0;
      left_pending[slot] = 0;
    end
    rate_96 = 0;
    packet_state = 0;
    mute_forget();
    disarm(cycle + 1);
  endfunction

  task automatic tap_start(input logic [63:0] word, input bit compare, input logic [31:0] expect_value);
    wait (!tap_busy);
    tap_busy = 1;
    fork
      begin
        tap_action(word, compare, expect_value);
        tap_busy = 0;
      end
    join_none
  endtask

  // own checks of the TAP registers after power-on
  task automatic tap_power_on_checks();
    logic [31:0] captured;

    shift_dr(32, 32'h0, captured);
    shift_ir(4'b1111);
    shift_dr(8, 32'hA5, captured);
    shift_ir(4'b0011);
    shift_dr(9, 32'h13C, captured);
    shift_ir(IR_MBIST_STATUS);
    shift_dr(13, 32'h0, captured);
    if (captured[12:0] != 13'h000)
      fail($sformatf("MBIST_STATUS %h after reset, expected idle", captured[12:0]));
    shift_ir(IR_MBIST_CTRL);
    shift_dr(12, 32'h0, captured);
    shift_ir(IR_IDCODE);
    shift_dr(32, 32'hFFFF_FFFF, captured);
    tms_reset();
  endtask

  // ====================================================================
  // Stimulus driver
  // ====================================================================

  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_seen = 0;
  endtask

  task automatic drive_reset(input int length, input int phase, input bit with_trst);
    ain_valid = 1'b0;
    if (with_trst)
      wait (!tap_busy);
    @(posedge clk);
    #((phase + 0.5) * period_ns / 16.0);
    rst_n = 1'b0;
    if (with_trst) begin
      jtag_trst_n = 1'b0;
      jtag_tms = 1'b1;
    end
    model_reset();
    pair_edge.delete();
    pair_slot.delete();
    returns_epoch = 0;
    disarm(cycle + 1);
    repeat (length) @(posedge clk);
    #((phase + 0.5) * period_ns / 16.0);
    release_reset();
    if (with_trst) begin
      jtag_trst_n = 1'b1;
      tap_reset_state = 1;
      ir_shadow = IR_IDCODE;
      ctrl_shadow = '0;
      ctrl_known = 1;
    end
    @(negedge clk);
  endtask

  bit armed_reset_busy = 0;

  task automatic arm_reset(input int length, input int phase, input int delay);
    armed_reset_busy = 1;
    fork
      begin
        @(update_dr);
        repeat (delay) @(posedge clk);
        drive_reset(length, phase, 0);
        armed_reset_busy = 0;
      end
    join_none
  endtask

  task automatic offer_beat(input logic [39:0] beat);
    ain_data = beat;
    ain_valid = 1'b1;
    while (!ain_ready)
      @(negedge clk);
    accept_beat(beat, cycle + 1);
    @(negedge clk);
  endtask

  task automatic place_beat(input logic [39:0] beat, input int lead);
    int slot = int'(beat[39:37]);
    int target;

    if (slot_pairs[slot].size() == 0 || slot_latency[slot] <= 0) begin
      fail($sformatf("PLACE with no pair of slot %0d in flight or no latency measured", slot));
      offer_beat(beat);
      return;
    end
    target = slot_pairs[slot][0] + slot_latency[slot] - lead;
    while (cycle + 1 < target) begin
      note_progress();
      @(negedge clk);
    end
    if (cycle + 1 > target || !ain_ready)
      fail($sformatf("beat %h could not be accepted in cycle %0d", beat, target));
    offer_beat(beat);
  endtask

  task automatic wait_coefficient(input int cycles);
    if (coef_accepted < 0) begin
      fail("WAITCOEF with no coefficient packet");
      return;
    end
    while (coef_passed < 0)
      @(negedge clk);
    while (cycle + 1 < coef_passed + cycles) begin
      note_progress();
      @(negedge clk);
    end
  endtask

  task automatic go_idle();
    ain_valid = 1'b0;
    ain_data = {8'($urandom), $urandom};
  endtask

  function automatic int received_count();
    return below_sync[current_sync] + matched_current;
  endfunction

  task automatic wait_frame(input int length);
    if (length < 1) begin
      fail("WAITFRAME of zero cycles");
      return;
    end
    if (frame_origin < 0) begin
      frame_length = length;
      frame_origin = cycle + 1;
      return;
    end
    if (length != frame_length)
      fail("frame length changed");
    while ((cycle + 1 - frame_origin) % frame_length != 0) begin
      note_progress();
      @(negedge clk);
    end
  endtask

  task automatic finish_run();
    if (finishing)
      @(negedge clk);
    finishing = 1;
    $display("beats accepted %0d, returns %0d, matched in the last sync %0d", beats_accepted, returns_total, matched_current);
    if (frames_checked > 0)
      $display("frames checked %0d, latency checked on %0d returns, least slack %0d cycles",
               frames_checked, latency_checked, latency_worst_slack);
    if (timed_checked > 0)
      $display("returns placed against a MUTE write %0d", timed_checked);
    if (frames_per_count > 0)
      $display("FIGURE slot_cycles %0d", slot_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;

    // $finish takes effect at the end of the time step, so stop here
    @(negedge clk);
  endtask

  task automatic end_of_stimulus();
    go_idle();
    wait (!tap_busy);
    @(negedge clk);
    while (remaining_current > 0)
      @(negedge clk);

    // late or extra returns
    repeat (400) begin
      note_progress();
      @(negedge clk);
    end

    // let the last frame close
    if (frame_origin >= 0 && arm_edge >= 0) begin
      while ((cycle + 1 - frame_origin) % frame_length != 0) begin
        note_progress();
        @(negedge clk);
      end
      @(negedge clk);
    end

    for (int slot = 0; slot < 8; slot++)
      for (int position = 0; position < slot_queue[slot].size(); position++)
        if (expected[slot_queue[slot][position]][95:88] > current_sync)
          fail($sformatf("expected entry %0d has sync %0d, never reached", slot_queue[slot][position],
                         expected[slot_queue[slot][position]][95:88]));
    if (frames_per_count > 0) begin
      if (frames_checked < 16)
        fail($sformatf("only %0d frames of traffic checked, at least 16 needed", frames_checked));
      if (latency_checked == 0)
        fail("latency never checked");
    end
    finish_run();
  endtask

  task automatic run_stimulus();
    logic [63:0] word;
    logic [7:0] op;
    int arg;
    logic [31:0] expect_value;
    bit compare;

    for (int pc = 0; pc < stim_count; pc++) begin
      word = stim[pc];
      op = word[63:56];
      arg = int'(word[55:40]);
      op_index = pc;
      note_progress();
      if (op != 8'h07)
        wait (!armed_reset_busy);
      if (op != 8'h00)
        go_idle();

      case (op)
        8'h00: offer_beat(word[39:0]);
        8'h01: repeat (arg) begin
          note_progress();
          @(negedge clk);
        end
        8'h02: while (received_count() < int'(word[31:0]))
          @(negedge clk);
        8'h03: drive_reset(arg, int'(word[3:0]), word[8]);
        8'h04: begin
          aout_mode = int'(word[7:0]);
          aout_probability = int'(word[15:8]);
          aout_seed = {8'h5A, word[39:16]};
          aout_hold = arg;
          if (aout_mode != 0)
            disarm(cycle + 1);
        end
        8'h05: wait_frame(arg);
        8'h06: begin
          if (word[7:0] < current_sync)
            fail("sync number goes backwards");
          current_sync = word[7:0];
          matched_current = 0;
          remaining_current = 0;
          for (int index = 0; index < expected_count; index++)
            if (expected[index][95:88] == current_sync && !expected[index][82])
              remaining_current++;
        end
        8'h07: begin
          compare = 0;
          expect_value = '0;
          if (pc + 1 < stim_count && stim[pc + 1][63:56] == 8'h08) begin
            compare = 1;
            expect_value = stim[pc + 1][31:0];
            pc++;
          end
          if (word[39:36] == 4'hF) begin
            wait (!tap_busy);
          end else begin
            tap_start(word, compare, expect_value);
            if (!word[35])
              wait (!tap_busy);
          end
          @(negedge clk);
        end
        8'h08: fail("JTAGEXP without a DR shift before it");
        8'h09: $display("checkpoint %0d at cycle %0d", arg, cycle);
        8'h0A: arm_reset(arg, int'(word[3:0]), int'(word[31:16]));
        8'h0B: place_beat(word[39:0], arg);
        8'h0C: wait_coefficient(arg);
        8'h0D: while (slot_outstanding[arg & 7] > 0)
          @(negedge clk);
        8'hFF: end_of_stimulus();
        default: fail($sformatf("unknown op %h", op));
      endcase
    end
    fail("stimulus ran out without END");
    finish_run();
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic void load_vectors();
    string stim_path;
    string exp_path;
    int sync;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    stim_path = {VECTOR_DIR, test_name, ".stim.hex"};
    exp_path = {VECTOR_DIR, test_name, ".exp.hex"};
    if (!file_exists(stim_path) || !file_exists(exp_path)) begin
      fail($sformatf("missing vector file %s or %s", stim_path, exp_path));
      return;
    end

    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = '1;
    for (int index = 0; index < EXP_DEPTH; index++)
      expected[index] = '1;
    $readmemh(stim_path, stim);
    $readmemh(exp_path, expected);

    // the sentinel of all ones marks the end of the loaded words
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count] != '1 && stim[stim_count][63:56] != 8'hFF)
      stim_count++;
    if (stim_count == STIM_DEPTH || stim[stim_count] == '1)
      fail("stimulus has no END word");
    else
      stim_count++;
    while (expected_count < EXP_DEPTH && expected[expected_count] != '1)
      expected_count++;

    for (int index = 0; index < 256; index++)
      below_sync[index] = 0;
    for (int index = 0; index < expected_count; index++) begin
      sync = int'(expected[index][95:88]);
      slot_queue[expected[index][71:69]].push_back(index);
      if (!expected[index][82]) begin
        for (int higher = sync + 1; higher < 256; higher++)
          below_sync[higher]++;
        if (sync == 0)
          remaining_current++;
      end
      if (expected[index][66:64] != 0)
        fail($sformatf("expected entry %0d has nonzero reserved bits", index));
    end
    $display("test %s: %0d stimulus words, %0d expected returns", test_name, stim_count, expected_count);

    if (test_name == "workload")
      frames_per_count = 8;
    else if (test_name == "rate96")
      frames_per_count = 4;
  endfunction

  initial begin
    for (int frame = 0; frame < FRAME_LIMIT; frame++) begin
      frame_pairs[frame] = 0;
      frame_returns[frame] = 0;
      frame_gap[frame] = 0;
      frame_last_edge[frame] = 0;
    end
    model_reset();
    load_vectors();
    if (error_count > 0)
      finish_run();

    // power-on reset of both domains
    #1.0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    fork
      begin
        tap_busy = 1;
        repeat (4) @(posedge jtag_tck);
        #12.5;
        jtag_trst_n = 1'b1;
        ctrl_shadow = '0;
        ctrl_known = 1;
        tap_power_on_checks();
        tap_busy = 0;
      end
    join_none
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    release_reset();
    @(negedge clk);
    go_idle();
    run_stimulus();
  end

endmodule
