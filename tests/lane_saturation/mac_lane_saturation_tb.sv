// ======================================================================
// mac_lane_saturation_tb.sv
// Lane accumulator sums and saturation against the model
// ======================================================================

`timescale 1ns/1ps

module mac_lane_saturation_tb;

  localparam real        CLK_PERIOD = 11.625;
  localparam int         MAX_TERMS  = 16;
  localparam logic [3:0] A_C0       = 4'd0;
  localparam logic [3:0] B_X        = 4'd8;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               op_load = 1'b0;
  logic               acc_first = 1'b0;
  logic               acc_next = 1'b0;
  logic               acc_last = 1'b0;
  logic               mul_en = 1'b0;
  logic               sum_en = 1'b0;
  logic [31:0]        coefficient = '0;
  logic [31:0]        sample = '0;
  logic [31:0]        result;
  logic signed [47:0] product;
  logic [31:0]        pos_next;
  logic [31:0]        ph_next;
  logic signed [34:0] h;

  mac_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .op_load    (op_load),
    .a_sel      (A_C0),
    .b_sel      (B_X),
    .acc_first  (acc_first),
    .acc_next   (acc_next),
    .acc_last   (acc_last),
    .side_en    (1'b0),
    .pgx_en     (1'b0),
    .mul_en     (mul_en),
    .sum_en     (sum_en),
    .ld_b1b0    (1'b0),
    .ld_kw      (1'b0),
    .ld_b0p     (1'b0),
    .ld_bpre    (1'b0),
    .ld_y1      (1'b0),
    .ld_y2      (1'b0),
    .ld_z1      (1'b0),
    .ld_z2      (1'b0),
    .ld_ph      (1'b0),
    .tap        (32'd0),
    .c0         (coefficient),
    .c1         (32'd0),
    .c2         (32'd0),
    .c3         (32'd0),
    .coef_data  (64'd0),
    .state_data (32'd0),
    .x          (sample),
    .result     (result),
    .product    (product),
    .pos_next   (pos_next),
    .ph_next    (ph_next),
    .h          (h)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Case in hand
  string       case_name;
  string       case_kind;
  int          terms;
  logic [31:0] expected_result;
  logic [31:0] coefficients [MAX_TERMS];
  logic [31:0] samples [MAX_TERMS];
  logic [47:0] expected_products [MAX_TERMS];
  logic [47:0] expected_sums [MAX_TERMS];

  int passed = 0;
  int failed = 0;

  task automatic check(input string what, input int term, input logic [47:0] got,
                       input logic [47:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s %s term %0d %s got %012h expected %012h",
               case_name, case_kind, term, what, got, want);
    end
  endtask

  // The lane pipeline as slot_sched drives it, one term a cycle
  task automatic run_case();
    for (int k = 0; k <= terms + 4; k++) begin
      op_load     = k < terms;
      coefficient = k < terms ? coefficients[k] : 32'd0;
      sample      = k < terms ? samples[k] : 32'd0;
      mul_en      = k >= 1 && k - 1 < terms;
      sum_en      = k >= 2 && k - 2 < terms;
      acc_first   = k == 3;
      acc_next    = k > 3 && k - 3 < terms - 1;
      acc_last    = k - 3 == terms - 1;

      @(posedge clk);
      #1;

      if (k >= 2 && k - 2 < terms) begin
        check("product", k - 2, product, expected_products[k - 2]);
      end
      if (k >= 3 && k - 3 < terms) begin
        check("sum", k - 3, dut.acc_q, expected_sums[k - 3]);
      end
      if (k == terms + 3) begin
        check("result", terms - 1, 48'(result), 48'(expected_result));
      end
    end

    // Gated accumulator holds between sums
    check("hold", terms - 1, dut.acc_q, expected_sums[terms - 1]);
  endtask

  // Case file
  string case_file;
  string tag;
  int    file;
  int    count;
  int    cases = 0;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      $display("lane_saturation: no +cases file given");
      $fatal(1);
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $display("lane_saturation: %s cannot be opened", case_file);
      $fatal(1);
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    while ($fscanf(file, "%s %s %s %d %h", tag, case_name, case_kind, terms, expected_result) == 5) begin
      if (tag != "case" || terms < 2 || terms > MAX_TERMS) begin
        $display("lane_saturation: case line %0d not understood", cases + 1);
        $fatal(1);
      end
      for (int j = 0; j < terms; j++) begin
        count = $fscanf(file, "%s %h %h %h %h", tag, coefficients[j], samples[j],
                        expected_products[j], expected_sums[j]);
        if (count != 5 || tag != "term") begin
          $display("lane_saturation: term %0d of %s not understood", j, case_name);
          $fatal(1);
        end
      end
      run_case();
      cases++;
      repeat (2) @(posedge clk);
      #1;
    end
    if (!$feof(file)) begin
      $display("lane_saturation: case file not read to its end after %0d cases", cases);
      $fatal(1);
    end
    $fclose(file);

    $display("lane_saturation: %0d cases", cases);
    $display("lane_saturation: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
