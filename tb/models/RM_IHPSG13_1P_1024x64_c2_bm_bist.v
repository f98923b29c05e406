// ======================================================================
// RM_IHPSG13_1P_1024x64_c2_bm_bist.v
// Behavioural model of the 1024x64 single-port SRAM
// ======================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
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
  A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [9:0] A_ADDR;
  input [63:0] A_DIN;
  input A_DLY;
  output [63:0] A_DOUT;
  input [63:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [9:0] A_BIST_ADDR;
  input [63:0] A_BIST_DIN;
  input [63:0] A_BIST_BM;

  // Contents are left uninitialised on purpose, so a design that reads
  // a word before writing it shows unknown or random data.
  reg [63:0] memory [0:1023];
  reg [63:0] read_data;
  reg [63:0] word;

  // BIST pin select
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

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

  // Access
  always @(posedge clock) begin
    if (enable && write) begin
      word = (memory[address] & ~mask) | (data & mask);
      if (fault_armed && address == fault_address)
        word[fault_bit] = fault_value;
      memory[address] <= word;
      if (read)
        read_data <= word;
    end else if (enable && read) begin
      word = memory[address];
      if (fault_armed && address == fault_address)
        word[fault_bit] = fault_value;
      read_data <= word;
    end
  end

  // Enables around a change of A_BIST_EN
  // The datasheet forbids any access in the cycle before and after the
  // change. Checks start after 32 edges so a random start is not judged.
  reg bist_select_last = 1'b0;
  reg [1:0] enables_last = 2'b00;
  integer edges = 0;

  always @(posedge clock) begin
    if (edges >= 32 && A_BIST_EN !== bist_select_last && (enables_last != 2'b00 || A_MEN || A_BIST_MEN))
      $error("%m: A_BIST_EN %b to %b with A_MEN, A_BIST_MEN %b before and %b%b after the change",
             bist_select_last, A_BIST_EN, enables_last, A_MEN, A_BIST_MEN);
    bist_select_last <= A_BIST_EN;
    enables_last <= {A_MEN, A_BIST_MEN};
    if (edges < 32)
      edges <= edges + 1;
  end

endmodule
