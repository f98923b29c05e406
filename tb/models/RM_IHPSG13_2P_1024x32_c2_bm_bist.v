// ======================================================================
// RM_IHPSG13_2P_1024x32_c2_bm_bist.v
// Behavioural model of the 1024x32 two-port SRAM
// ======================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [9:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [9:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;
  input B_CLK;
  input B_MEN;
  input B_WEN;
  input B_REN;
  input [9:0] B_ADDR;
  input [31:0] B_DIN;
  input B_DLY;
  output [31:0] B_DOUT;
  input [31:0] B_BM;
  input B_BIST_CLK;
  input B_BIST_EN;
  input B_BIST_MEN;
  input B_BIST_WEN;
  input B_BIST_REN;
  input [9:0] B_BIST_ADDR;
  input [31:0] B_BIST_DIN;
  input [31:0] B_BIST_BM;

  // Contents are left uninitialised on purpose, so a design that reads
  // a word before writing it shows unknown or random data.
  reg [31:0] memory [0:1023];
  reg [31:0] read_data_a;
  reg [31:0] read_data_b;
  reg [31:0] word_a;
  reg [31:0] word_b;

  // BIST pin select, port A
  wire clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0] address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;

  // BIST pin select, port B
  wire clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire read_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [9:0] address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

  // Stuck bit for the MBIST fail test
  // +mem_fault=NAME arms every instance whose path contains NAME.
  reg fault_armed = 1'b0;
  reg [9:0] fault_address = 968;
  integer fault_bit = 5;
  reg fault_value = 1'b1;

  initial begin : fault_setup
    string target;
    string path;
    integer index;

    path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", target)) begin
      for (index = 0; index + target.len() <= path.len(); index = index + 1)
        if (path.substr(index, index + target.len() - 1) == target)
          fault_armed = 1'b1;
      void'($value$plusargs("mem_fault_address=%d", fault_address));
      void'($value$plusargs("mem_fault_bit=%d", fault_bit));
      void'($value$plusargs("mem_fault_value=%d", fault_value));
      if (fault_armed)
        $display("memory fault in %m: word %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
    end
  end

  // Access, port A
  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      word_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);
      if (fault_armed && address_a == fault_address)
        word_a[fault_bit] = fault_value;
      memory[address_a] <= word_a;
      if (read_a)
        read_data_a <= word_a;
    end else if (enable_a && read_a) begin
      word_a = memory[address_a];
      if (fault_armed && address_a == fault_address)
        word_a[fault_bit] = fault_value;
      read_data_a <= word_a;
    end
  end

  // Access, port B
  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      word_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);
      if (fault_armed && address_b == fault_address)
        word_b[fault_bit] = fault_value;
      memory[address_b] <= word_b;
      if (read_b)
        read_data_b <= word_b;
    end else if (enable_b && read_b) begin
      word_b = memory[address_b];
      if (fault_armed && address_b == fault_address)
        word_b[fault_bit] = fault_value;
      read_data_b <= word_b;
    end
  end

  // Same-address accesses of both ports
  // The macro has no collision handling, so a write on one port and any
  // access on the other to one word in the same cycle is an error.
  real time_a = -1.0;
  real time_b = -1.0;
  reg [9:0] seen_address_a;
  reg [9:0] seen_address_b;
  reg seen_access_a = 1'b0;
  reg seen_access_b = 1'b0;
  reg seen_write_a = 1'b0;
  reg seen_write_b = 1'b0;
  integer edges_a = 0;
  integer edges_b = 0;

  always @(posedge clock_a) begin
    time_a = $realtime;
    seen_address_a = address_a;
    seen_access_a = enable_a && (write_a || read_a);
    seen_write_a = enable_a && write_a;
    if (edges_a >= 32 && time_b == time_a && seen_access_a && seen_access_b
        && seen_address_a == seen_address_b && (seen_write_a || seen_write_b))
      $error("%m: ports A and B access word %0d in one cycle with a write", seen_address_a);
  end

  always @(posedge clock_b) begin
    time_b = $realtime;
    seen_address_b = address_b;
    seen_access_b = enable_b && (write_b || read_b);
    seen_write_b = enable_b && write_b;
    if (edges_b >= 32 && time_a == time_b && seen_access_a && seen_access_b
        && seen_address_a == seen_address_b && (seen_write_a || seen_write_b))
      $error("%m: ports A and B access word %0d in one cycle with a write", seen_address_b);
  end

  // Enables around a change of A_BIST_EN or B_BIST_EN
  // The datasheet forbids any access in the cycle before and after the
  // change. Checks start after 32 edges so a random start is not judged.
  reg bist_select_last_a = 1'b0;
  reg bist_select_last_b = 1'b0;
  reg [1:0] enables_last_a = 2'b00;
  reg [1:0] enables_last_b = 2'b00;

  always @(posedge clock_a) begin
    if (edges_a >= 32 && A_BIST_EN !== bist_select_last_a && (enables_last_a != 2'b00 || A_MEN || A_BIST_MEN))
      $error("%m: A_BIST_EN %b to %b with A_MEN, A_BIST_MEN %b before and %b%b after the change",
             bist_select_last_a, A_BIST_EN, enables_last_a, A_MEN, A_BIST_MEN);
    bist_select_last_a <= A_BIST_EN;
    enables_last_a <= {A_MEN, A_BIST_MEN};
    if (edges_a < 32)
      edges_a <= edges_a + 1;
  end

  always @(posedge clock_b) begin
    if (edges_b >= 32 && B_BIST_EN !== bist_select_last_b && (enables_last_b != 2'b00 || B_MEN || B_BIST_MEN))
      $error("%m: B_BIST_EN %b to %b with B_MEN, B_BIST_MEN %b before and %b%b after the change",
             bist_select_last_b, B_BIST_EN, enables_last_b, B_MEN, B_BIST_MEN);
    bist_select_last_b <= B_BIST_EN;
    enables_last_b <= {B_MEN, B_BIST_MEN};
    if (edges_b < 32)
      edges_b <= edges_b + 1;
  end

endmodule
