// ======================================================================
// ain_rx.sv
// Input beat decoder, stereo pairs and queue
// ======================================================================

module ain_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ain_valid,
  input  logic [39:0] ain_data,
  output logic        ain_ready,

  input  logic        core_hold,
  input  logic        disable_all,
  input  logic [7:0]  slot_busy,

  output logic        cand_valid,
  output logic [2:0]  cand_slot,
  output logic [31:0] cand_left,
  output logic [31:0] cand_right,
  input  logic        cand_take,

  output logic        cfg_valid,
  output logic [2:0]  cfg_slot,
  output logic [6:0]  cfg_addr,
  output logic [63:0] cfg_data,
  input  logic        cfg_take,

  output logic [7:0]  slot_en,
  output logic        rate,
  output logic [7:0]  mute,
  output logic [7:0]  slot_clear_req,
  output logic        rate_clear_req
);

  // ====================================================================
  // Beat kinds and packet states
  // ====================================================================

  localparam logic [4:0] KIND_LEFT     = 5'd0;
  localparam logic [4:0] KIND_RIGHT    = 5'd1;
  localparam logic [4:0] KIND_CFG_ADDR = 5'd2;
  localparam logic [4:0] KIND_CFG_LO   = 5'd3;
  localparam logic [4:0] KIND_CFG_HI   = 5'd4;

  localparam logic [1:0] PACKET_NONE = 2'd0;
  localparam logic [1:0] PACKET_ADDR = 2'd1;
  localparam logic [1:0] PACKET_LO   = 2'd2;

  localparam int QUEUE_DEPTH = 4;

  // ====================================================================
  // Declarations
  // ====================================================================

  logic        ready_q;
  logic        stage_valid_q;
  logic [39:0] stage_data_q;
  logic        skid_valid_q;
  logic [39:0] skid_data_q;

  logic [7:0]  slot_en_q;
  logic        rate_q;
  logic [7:0]  mute_q;
  logic [7:0]  slot_clear_req_q;
  logic        rate_clear_req_q;

  logic [1:0]  packet_state_q;
  logic [2:0]  packet_slot_q;
  logic        packet_register_q;
  logic [6:0]  packet_addr_q;
  logic [31:0] packet_low_q;

  logic [7:0]       pending_valid_q;
  logic [7:0][31:0] pending_left_q;
  logic [7:0]       pair_full_q;
  logic [7:0][31:0] pair_left_q;
  logic [7:0][31:0] pair_right_q;
  logic [2:0]       older_writes_q [8];
  logic [7:0]       older_pair_q [8];

  logic [QUEUE_DEPTH-1:0]       queue_valid_q;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_slot_q;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_addr_q;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data_q;

  // ====================================================================
  // Input stage
  // ====================================================================

  logic        hold;
  logic        transfer;
  logic        stage_blocked;
  logic        pass;
  logic        stage_free;

  // The clear request pulse also holds the stage, so that no beat acts in
  // the cycle before the core raises core_hold for the full clear.
  assign hold       = core_hold | rate_clear_req_q;
  assign transfer   = ain_valid & ready_q;
  assign pass       = stage_valid_q & ~stage_blocked & ~hold;
  assign stage_free = ~stage_valid_q | pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      stage_valid_q <= 1'b0;
      skid_valid_q  <= 1'b0;
    end else begin
      ready_q <= ~hold & stage_free;
      if (stage_free) begin
        stage_valid_q <= skid_valid_q | transfer;
        skid_valid_q  <= 1'b0;
      end else if (transfer) begin
        skid_valid_q  <= 1'b1;
      end
    end
  end

  // A beat that arrives while the stage holds a blocked beat waits in the
  // skid register, because ready only falls one cycle later.
  logic       skid_open;
  logic [1:0] skid_clk;

  assign skid_open = stage_valid_q & ~skid_valid_q;

  clk_gate u_cg_skid_0 (.clk(clk), .enable(skid_open), .scan_en(scan_en), .gclk(skid_clk[0]));
  clk_gate u_cg_skid_1 (.clk(clk), .enable(skid_open), .scan_en(scan_en), .gclk(skid_clk[1]));

  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_data_q <= skid_valid_q ? skid_data_q : ain_data;
    end
  end

  always_ff @(posedge skid_clk[0]) begin
    if (!stage_free && !skid_valid_q) begin
      skid_data_q[19:0] <= ain_data[19:0];
    end
  end

  always_ff @(posedge skid_clk[1]) begin
    if (!stage_free && !skid_valid_q) begin
      skid_data_q[39:20] <= ain_data[39:20];
    end
  end

  assign ain_ready = ready_q;

  // ====================================================================
  // Beat decode
  // ====================================================================

  logic [2:0]  beat_slot;
  logic [4:0]  beat_kind;
  logic [31:0] beat_payload;
  logic        beat_left;
  logic        beat_right;
  logic        beat_config;
  logic        queue_full;

  assign beat_slot    = stage_data_q[39:37];
  assign beat_kind    = stage_data_q[36:32];
  assign beat_payload = stage_data_q[31:0];
  assign beat_left    = (beat_kind == KIND_LEFT);
  assign beat_right   = (beat_kind == KIND_RIGHT);
  assign beat_config  = (beat_kind == KIND_CFG_ADDR)
                      | (beat_kind == KIND_CFG_LO)
                      | (beat_kind == KIND_CFG_HI);
  assign queue_full   = queue_valid_q[QUEUE_DEPTH-1];

  assign stage_blocked = (beat_right & slot_en_q[beat_slot] & pair_full_q[beat_slot]
                          & pending_valid_q[beat_slot])
                       | (beat_config & queue_full);

  // Actions of the passed beat
  logic store_left;
  logic complete_pair;
  logic packet_addr;
  logic packet_low;
  logic packet_high;
  logic register_write;
  logic queue_push;

  // Gate enables from the stage register alone: a beat of this kind is in
  // the stage, passed or not.
  logic       stage_low;
  logic       stage_high;
  logic [7:0] stage_left;
  logic [7:0] stage_right;

  assign stage_low  = stage_valid_q & (beat_kind == KIND_CFG_LO);
  assign stage_high = stage_valid_q & (beat_kind == KIND_CFG_HI) & (packet_state_q == PACKET_LO);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stage_left[s]  = stage_valid_q & (stage_data_q[39:32] == {3'(s), KIND_LEFT});
      stage_right[s] = stage_valid_q & (stage_data_q[39:32] == {3'(s), KIND_RIGHT});
    end
  end

  assign store_left     = pass & beat_left & slot_en_q[beat_slot];
  assign complete_pair  = pass & beat_right & slot_en_q[beat_slot] & pending_valid_q[beat_slot];
  assign packet_addr    = pass & (beat_kind == KIND_CFG_ADDR);
  assign packet_low     = pass & (beat_kind == KIND_CFG_LO) & (packet_state_q == PACKET_ADDR);
  assign packet_high    = pass & (beat_kind == KIND_CFG_HI) & (packet_state_q == PACKET_LO);
  assign register_write = packet_high & packet_register_q;
  assign queue_push     = packet_high & ~packet_register_q;

  // ====================================================================
  // Configuration packet
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state_q <= PACKET_NONE;
    end else if (disable_all) begin
      packet_state_q <= PACKET_NONE;
    end else if (packet_addr) begin
      packet_state_q <= PACKET_ADDR;
    end else if (packet_low) begin
      packet_state_q <= PACKET_LO;
    end else if (packet_high) begin
      packet_state_q <= PACKET_NONE;
    end
  end

  logic [1:0] low_clk;

  clk_gate u_cg_low_0 (.clk(clk), .enable(stage_low), .scan_en(scan_en), .gclk(low_clk[0]));
  clk_gate u_cg_low_1 (.clk(clk), .enable(stage_low), .scan_en(scan_en), .gclk(low_clk[1]));

  always_ff @(posedge clk) begin
    if (packet_addr) begin
      packet_slot_q     <= beat_slot;
      packet_register_q <= beat_payload[31];
      packet_addr_q     <= beat_payload[6:0];
    end
  end

  always_ff @(posedge low_clk[0]) if (packet_low) packet_low_q[15:0]  <= beat_payload[15:0];
  always_ff @(posedge low_clk[1]) if (packet_low) packet_low_q[31:16] <= beat_payload[31:16];

  // ====================================================================
  // Control registers
  // ====================================================================

  logic enable_write;
  logic rate_write;
  logic slot_enable;
  logic slot_disable;
  logic rate_change;
  logic mute_write;
  logic mute_change;

  assign enable_write = register_write & (packet_addr_q[1:0] == 2'd0);
  assign rate_write   = register_write & (packet_addr_q[1:0] == 2'd1);
  assign mute_write   = register_write & (packet_addr_q[1:0] == 2'd2);

  // Slots 4 to 7 do not exist at 96 kHz
  assign slot_enable  = enable_write & packet_low_q[0] & ~slot_en_q[packet_slot_q]
                      & ~(rate_q & packet_slot_q[2]);
  assign slot_disable = enable_write & ~packet_low_q[0];
  assign rate_change  = rate_write & (slot_en_q == 8'd0) & (packet_low_q[0] != rate_q);
  assign mute_change  = mute_write & ~(rate_q & packet_slot_q[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_en_q        <= 8'd0;
      rate_q           <= 1'b0;
      mute_q           <= 8'd0;
      slot_clear_req_q <= 8'd0;
      rate_clear_req_q <= 1'b0;
    end else begin
      slot_clear_req_q <= 8'd0;
      rate_clear_req_q <= 1'b0;
      if (disable_all) begin
        slot_en_q <= 8'd0;
        rate_q    <= 1'b0;
        mute_q    <= 8'd0;
      end else begin
        if (slot_enable) begin
          slot_en_q[packet_slot_q]        <= 1'b1;
          slot_clear_req_q[packet_slot_q] <= 1'b1;
        end
        if (slot_disable) begin
          slot_en_q[packet_slot_q] <= 1'b0;
        end
        if (rate_change) begin
          rate_q           <= packet_low_q[0];
          rate_clear_req_q <= 1'b1;
        end
        if (mute_change) begin
          mute_q[packet_slot_q] <= packet_low_q[0];
        end
      end
    end
  end

  assign slot_en        = slot_en_q;
  assign rate           = rate_q;
  assign mute           = mute_q;
  assign slot_clear_req = slot_clear_req_q;
  assign rate_clear_req = rate_clear_req_q;

  // ====================================================================
  // Coefficient queue
  // ====================================================================

  logic                   queue_pop;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [2:0]             head_slot;
  logic                   head_blocked;

  assign queue_pop = cfg_take;
  assign head_slot = queue_slot_q[0];

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (e == QUEUE_DEPTH - 1) begin
        shifted_valid[e] = queue_valid_q[e] & ~queue_pop;
      end else begin
        shifted_valid[e] = queue_pop ? queue_valid_q[e+1] : queue_valid_q[e];
      end
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (e == 0) begin
        queue_load[e] = queue_push & ~shifted_valid[e];
      end else begin
        queue_load[e] = queue_push & ~shifted_valid[e] & shifted_valid[e-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else if (disable_all) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= shifted_valid | queue_load;
    end
  end

  // Four gates an entry. A push can come only with a high beat in the
  // stage, and a pop only while the head is valid and the core not held.
  logic queue_shift;

  assign queue_shift = queue_valid_q[0] & ~core_hold & ~rate_clear_req_q;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        open;
    logic        shift;
    logic [2:0]  slot_next;
    logic [6:0]  addr_next;
    logic [63:0] data_next;
    logic [3:0]  entry_clk;

    if (e < QUEUE_DEPTH - 1) begin : g_shift
      assign open      = stage_high | queue_shift;
      assign shift     = queue_pop;
      assign slot_next = queue_slot_q[e+1];
      assign addr_next = queue_addr_q[e+1];
      assign data_next = queue_data_q[e+1];
    end else begin : g_last
      assign open      = stage_high;
      assign shift     = 1'b0;
      assign slot_next = 3'd0;
      assign addr_next = 7'd0;
      assign data_next = 64'd0;
    end

    clk_gate u_cg_queue_0 (.clk(clk), .enable(open), .scan_en(scan_en), .gclk(entry_clk[0]));
    clk_gate u_cg_queue_1 (.clk(clk), .enable(open), .scan_en(scan_en), .gclk(entry_clk[1]));
    clk_gate u_cg_queue_2 (.clk(clk), .enable(open), .scan_en(scan_en), .gclk(entry_clk[2]));
    clk_gate u_cg_queue_3 (.clk(clk), .enable(open), .scan_en(scan_en), .gclk(entry_clk[3]));

    always_ff @(posedge entry_clk[0]) begin
      if (queue_load[e]) begin
        queue_data_q[e][18:0] <= packet_low_q[18:0];
      end else if (shift) begin
        queue_data_q[e][18:0] <= data_next[18:0];
      end
    end

    always_ff @(posedge entry_clk[1]) begin
      if (queue_load[e]) begin
        queue_data_q[e][37:19] <= {beat_payload[5:0], packet_low_q[31:19]};
      end else if (shift) begin
        queue_data_q[e][37:19] <= data_next[37:19];
      end
    end

    always_ff @(posedge entry_clk[2]) begin
      if (queue_load[e]) begin
        queue_data_q[e][55:38] <= beat_payload[23:6];
      end else if (shift) begin
        queue_data_q[e][55:38] <= data_next[55:38];
      end
    end

    always_ff @(posedge entry_clk[3]) begin
      if (queue_load[e]) begin
        queue_data_q[e][63:56] <= beat_payload[31:24];
        queue_slot_q[e]        <= packet_slot_q;
        queue_addr_q[e]        <= packet_addr_q;
      end else if (shift) begin
        queue_data_q[e][63:56] <= data_next[63:56];
        queue_slot_q[e]        <= slot_next;
        queue_addr_q[e]        <= addr_next;
      end
    end
  end

  // A head whose slot holds a pair with no older write is younger than that pair
  assign head_blocked = pair_full_q[head_slot] & (older_writes_q[head_slot] == 3'd0);

  assign cfg_valid = queue_valid_q[0] & ~head_blocked & ~hold;
  assign cfg_slot  = queue_slot_q[0];
  assign cfg_addr  = queue_addr_q[0];
  assign cfg_data  = queue_data_q[0];

  // ====================================================================
  // Pending words and pairs
  // ====================================================================

  logic [2:0] queued_same_slot;

  always_comb begin
    queued_same_slot = 3'd0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_valid_q[e] && queue_slot_q[e] == beat_slot) begin
        queued_same_slot = queued_same_slot + 3'd1;
      end
    end
    if (queue_pop && head_slot == beat_slot) begin
      queued_same_slot = queued_same_slot - 3'd1;
    end
  end

  logic [7:0] eligible;
  logic [7:0] winner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 8'd0;
      pair_full_q     <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (disable_all || (slot_disable && packet_slot_q == 3'(s))) begin
          pending_valid_q[s] <= 1'b0;
          pair_full_q[s]     <= 1'b0;
        end else begin
          if (store_left && beat_slot == 3'(s)) begin
            pending_valid_q[s] <= 1'b1;
          end
          if (complete_pair && beat_slot == 3'(s)) begin
            pending_valid_q[s] <= 1'b0;
            pair_full_q[s]     <= 1'b1;
          end
          if (cand_take && winner[s]) begin
            pair_full_q[s] <= 1'b0;
          end
        end
      end
    end
  end

  // Two gates for each pending left word and four for each pair
  for (genvar s = 0; s < 8; s++) begin : g_pair
    logic       store;
    logic       complete;
    logic [1:0] pending_clk;
    logic [3:0] pair_clk;

    assign store    = store_left & (beat_slot == 3'(s));
    assign complete = complete_pair & (beat_slot == 3'(s));

    clk_gate u_cg_pending_0 (.clk(clk), .enable(stage_left[s]),  .scan_en(scan_en), .gclk(pending_clk[0]));
    clk_gate u_cg_pending_1 (.clk(clk), .enable(stage_left[s]),  .scan_en(scan_en), .gclk(pending_clk[1]));
    clk_gate u_cg_pair_0    (.clk(clk), .enable(stage_right[s]), .scan_en(scan_en), .gclk(pair_clk[0]));
    clk_gate u_cg_pair_1    (.clk(clk), .enable(stage_right[s]), .scan_en(scan_en), .gclk(pair_clk[1]));
    clk_gate u_cg_pair_2    (.clk(clk), .enable(stage_right[s]), .scan_en(scan_en), .gclk(pair_clk[2]));
    clk_gate u_cg_pair_3    (.clk(clk), .enable(stage_right[s]), .scan_en(scan_en), .gclk(pair_clk[3]));

    always_ff @(posedge pending_clk[0]) if (store)    pending_left_q[s][15:0]  <= beat_payload[15:0];
    always_ff @(posedge pending_clk[1]) if (store)    pending_left_q[s][31:16] <= beat_payload[31:16];
    always_ff @(posedge pair_clk[0])    if (complete) pair_left_q[s][15:0]     <= pending_left_q[s][15:0];
    always_ff @(posedge pair_clk[1])    if (complete) pair_left_q[s][31:16]    <= pending_left_q[s][31:16];
    always_ff @(posedge pair_clk[2])    if (complete) pair_right_q[s][15:0]    <= beat_payload[15:0];
    always_ff @(posedge pair_clk[3])    if (complete) pair_right_q[s][31:16]   <= beat_payload[31:16];
  end

  // Older queued writes of each pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        older_writes_q[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (complete_pair && beat_slot == 3'(s)) begin
          older_writes_q[s] <= queued_same_slot;
        end else if (queue_pop && head_slot == 3'(s) && older_writes_q[s] != 3'd0) begin
          older_writes_q[s] <= older_writes_q[s] - 3'd1;
        end
      end
    end
  end

  // Completion order of pairs: bit j of row s is set when slot j completes
  // a pair and cleared when slot s does. Each bit is written with its own
  // enable, because Yosys otherwise rebuilt the bits of neighbouring slots
  // as new registers without their names.
  for (genvar s = 0; s < 8; s++) begin : g_order
    for (genvar j = 0; j < 8; j++) begin : g_bit
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          older_pair_q[s][j] <= 1'b0;
        end else if (complete_pair && (beat_slot == 3'(j) || beat_slot == 3'(s))) begin
          older_pair_q[s][j] <= (beat_slot == 3'(j)) && (j != s);
        end
      end
    end
  end

  // ====================================================================
  // Candidate pair
  // ====================================================================

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      eligible[s] = slot_en_q[s] & pair_full_q[s] & ~slot_busy[s] & (older_writes_q[s] == 3'd0);
    end
    for (int s = 0; s < 8; s++) begin
      winner[s] = eligible[s];
      for (int j = 0; j < 8; j++) begin
        if (j != s && eligible[j] && older_pair_q[j][s]) begin
          winner[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    cand_slot  = 3'd0;
    cand_left  = 32'd0;
    cand_right = 32'd0;
    for (int s = 0; s < 8; s++) begin
      cand_slot  = cand_slot | ({3{winner[s]}} & 3'(s));
      cand_left  = cand_left | ({32{winner[s]}} & pair_left_q[s]);
      cand_right = cand_right | ({32{winner[s]}} & pair_right_q[s]);
    end
  end

  assign cand_valid = (|eligible) & ~hold;

endmodule
