// ======================================================================
// out_tx.sv
// Stereo return sums and the return beat FIFO
// ======================================================================

module out_tx (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               reserve,
  output logic               can_start,

  input  logic               sum_load,
  input  logic               sum_left,
  input  logic               sum_right,
  input  logic               sum_first,
  input  logic signed [47:0] product,

  input  logic               push,
  input  logic [2:0]         push_slot,
  input  logic               push_phase,
  input  logic               push_clipped,
  input  logic [7:0]         mute,

  output logic               aout_valid,
  output logic [71:0]        aout_data,
  input  logic               aout_ready
);

  localparam int DEPTH = 8;

  // ====================================================================
  // Return sums, exact
  // ====================================================================

  // The lane products cross the band to the sums in a cycle of their own,
  // and the push is delayed with them so that it still follows the last sum.
  // The clip flag comes registered from the Hadamard unit, a cycle late.
  // sum_load loads the product register, and sum_left and sum_right come a
  // cycle later, when it holds the product.
  logic signed [47:0] product_q;
  logic               sum_first_q;
  logic               push_in_q;
  logic [2:0]         push_slot_in_q;
  logic               push_phase_in_q;

  logic [1:0] product_clk;

  clk_gate u_cg_product_0 (.clk(clk), .enable(sum_load), .scan_en(scan_en), .gclk(product_clk[0]));
  clk_gate u_cg_product_1 (.clk(clk), .enable(sum_load), .scan_en(scan_en), .gclk(product_clk[1]));

  always_ff @(posedge product_clk[0]) if (sum_load) product_q[23:0]  <= product[23:0];
  always_ff @(posedge product_clk[1]) if (sum_load) product_q[47:24] <= product[47:24];

  always_ff @(posedge clk) begin
    sum_first_q       <= sum_first;
    push_slot_in_q    <= push_slot;
    push_phase_in_q   <= push_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_in_q <= 1'b0;
    end else begin
      push_in_q <= push;
    end
  end

  logic signed [52:0] left_q;
  logic signed [52:0] right_q;
  logic signed [52:0] left_next;
  logic signed [52:0] right_next;
  logic [2:0]         left_clk;
  logic [2:0]         right_clk;

  assign left_next  = sum_first_q ? 53'(product_q) : left_q + 53'(product_q);
  assign right_next = sum_first_q ? 53'(product_q) : right_q + 53'(product_q);

  clk_gate u_cg_left_0  (.clk(clk), .enable(sum_left),  .scan_en(scan_en), .gclk(left_clk[0]));
  clk_gate u_cg_left_1  (.clk(clk), .enable(sum_left),  .scan_en(scan_en), .gclk(left_clk[1]));
  clk_gate u_cg_left_2  (.clk(clk), .enable(sum_left),  .scan_en(scan_en), .gclk(left_clk[2]));
  clk_gate u_cg_right_0 (.clk(clk), .enable(sum_right), .scan_en(scan_en), .gclk(right_clk[0]));
  clk_gate u_cg_right_1 (.clk(clk), .enable(sum_right), .scan_en(scan_en), .gclk(right_clk[1]));
  clk_gate u_cg_right_2 (.clk(clk), .enable(sum_right), .scan_en(scan_en), .gclk(right_clk[2]));

  always_ff @(posedge left_clk[0])  if (sum_left)  left_q[17:0]   <= left_next[17:0];
  always_ff @(posedge left_clk[1])  if (sum_left)  left_q[35:18]  <= left_next[35:18];
  always_ff @(posedge left_clk[2])  if (sum_left)  left_q[52:36]  <= left_next[52:36];
  always_ff @(posedge right_clk[0]) if (sum_right) right_q[17:0]  <= right_next[17:0];
  always_ff @(posedge right_clk[1]) if (sum_right) right_q[35:18] <= right_next[35:18];
  always_ff @(posedge right_clk[2]) if (sum_right) right_q[52:36] <= right_next[52:36];

  // sat_32((sum + 2^12) >>> 13), with the clip flag
  function automatic logic [32:0] round_return(input logic signed [52:0] value);
    logic signed [52:0] shifted;
    logic [32:0]        packed_result;
    shifted = (value + 53'sd4096) >>> 13;
    if (shifted > 53'sh7FFF_FFFF) begin
      packed_result = {1'b1, 32'h7FFF_FFFF};
    end else if (shifted < -53'sh8000_0000) begin
      packed_result = {1'b1, 32'h8000_0000};
    end else begin
      packed_result = {1'b0, shifted[31:0]};
    end
    return packed_result;
  endfunction

  // Rounding takes a cycle of its own, because the sums sit beside the
  // lanes and the FIFO beside the west pins.
  logic [32:0] left_round_q;
  logic [32:0] right_round_q;
  logic        push_q;
  logic [2:0]  push_slot_q;
  logic        push_phase_q;
  logic        push_clipped_q;
  logic        muted;
  logic [71:0] beat;

  // The rounded sums are used only in the push cycle, so they load only
  // in the cycle before it.
  logic [32:0] left_round;
  logic [32:0] right_round;
  logic [3:0]  round_clk;

  assign left_round  = round_return(left_q);
  assign right_round = round_return(right_q);

  clk_gate u_cg_round_0 (.clk(clk), .enable(push_in_q), .scan_en(scan_en), .gclk(round_clk[0]));
  clk_gate u_cg_round_1 (.clk(clk), .enable(push_in_q), .scan_en(scan_en), .gclk(round_clk[1]));
  clk_gate u_cg_round_2 (.clk(clk), .enable(push_in_q), .scan_en(scan_en), .gclk(round_clk[2]));
  clk_gate u_cg_round_3 (.clk(clk), .enable(push_in_q), .scan_en(scan_en), .gclk(round_clk[3]));

  always_ff @(posedge round_clk[0]) if (push_in_q) left_round_q[16:0]   <= left_round[16:0];
  always_ff @(posedge round_clk[1]) if (push_in_q) left_round_q[32:17]  <= left_round[32:17];
  always_ff @(posedge round_clk[2]) if (push_in_q) right_round_q[16:0]  <= right_round[16:0];
  always_ff @(posedge round_clk[3]) if (push_in_q) right_round_q[32:17] <= right_round[32:17];

  always_ff @(posedge clk) begin
    push_slot_q    <= push_slot_in_q;
    push_phase_q   <= push_phase_in_q;
    push_clipped_q <= push_clipped;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push_in_q;
    end
  end

  // Muted at the entry write, because a beat already queued must keep its data
  assign muted = mute[push_slot_q];

  assign beat = {push_slot_q, push_phase_q,
                 push_clipped_q | left_round_q[32] | right_round_q[32],
                 3'b000,
                 right_round_q[31:0] & ~{32{muted}},
                 left_round_q[31:0] & ~{32{muted}}};

  // ====================================================================
  // FIFO
  // ====================================================================

  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [3:0] count_q;
  logic [3:0] reserved_q;
  logic       pop;
  logic [71:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign pop = aout_valid & aout_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q    <= 3'd0;
      read_q     <= 3'd0;
      count_q    <= 4'd0;
      reserved_q <= 4'd0;
    end else begin
      if (push_q) begin
        write_q <= write_q + 3'd1;
      end
      if (pop) begin
        read_q <= read_q + 3'd1;
      end
      count_q    <= count_q + 4'(push_q) - 4'(pop);
      reserved_q <= reserved_q + 4'(reserve) - 4'(push_q);
    end
  end

  // A start reserves its entry, so a return always finds room
  assign can_start = (count_q + reserved_q) < 4'(DEPTH);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clk_gate u_entry_gate (
      .clk     (clk),
      .enable  (push_q && write_q == 3'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [71:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= beat;
    end

    assign entry_data[e] = entry_q;
  end

  assign aout_valid = (count_q != 4'd0);
  assign aout_data  = entry_data[read_q];

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_q && count_q == 4'(DEPTH)));
      assert (!(push_q && reserved_q == 4'd0));
    end
  end

endmodule
