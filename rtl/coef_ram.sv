// ======================================================================
// coef_ram.sv
// Coefficient RAM with configuration write arbitration
// ======================================================================

module coef_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  input  logic        clear_en,
  input  logic [9:0]  clear_addr,
  output logic [63:0] rd_data,

  input  logic        cfg_valid,
  input  logic        cfg_allowed,
  input  logic [2:0]  cfg_slot,
  input  logic [6:0]  cfg_addr,
  input  logic [63:0] cfg_data,
  output logic        cfg_take,

  input  logic        bist_en,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_din_ones,
  output logic [63:0] rd_q
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_q;
  logic [9:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] capture_q;
  logic [63:0] dout;
  logic        write;
  logic        access;
  logic [9:0]  addr;
  logic        ram_clk;
  logic        din_clk;
  logic        capture_clk;

  // ====================================================================
  // Arbitration
  // ====================================================================

  // Reads own their cycles; a queued write takes a cycle with no read
  assign cfg_take = cfg_valid & cfg_allowed & ~rd_en & ~clear_en;
  assign write    = clear_en | cfg_take;
  assign access   = rd_en | write;

  always_comb begin
    if (rd_en) begin
      addr = rd_addr;
    end else if (clear_en) begin
      addr = clear_addr;
    end else begin
      addr = {cfg_slot, cfg_addr};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      read_q <= 1'b0;
    end else begin
      men_q  <= access;
      wen_q  <= write & ~rd_en;
      ren_q  <= rd_en;
      read_q <= (men_q & ren_q) | (bist_men & bist_ren);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      addr_q <= addr;
    end
  end

  clk_gate u_din_gate (
    .clk     (clk),
    .enable  (write & ~rd_en),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din_q <= clear_en ? 64'd0 : cfg_data;
  end

  // ====================================================================
  // Macro
  // ====================================================================

  // The macro clock stops while the chains shift, because its enable
  // registers hold shift data then.
  clk_gate u_ram_gate (
    .clk     (clk),
    .enable  ((men_q | bist_men | bist_hold) & ~scan_en),
    .scan_en (1'b0),
    .gclk    (ram_clk)
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_ram (
    .A_CLK       (ram_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (ram_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_din_ones}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ====================================================================
  // Read capture
  // ====================================================================

  clk_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= dout;
  end

  assign rd_q    = capture_q;
  assign rd_data = test_mode ? din_q : capture_q;

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && clear_en));
    end
  end

endmodule
