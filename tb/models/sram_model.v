// ======================================================================
// sram_model.v
// Shared behavioural core of the SRAM models
// ======================================================================

`timescale 1ns/1ps

module sram_model #(
  parameter WORDS         = 1024,
  parameter BITS          = 64,
  parameter PORTS         = 1,
  parameter FAULT_ADDRESS = 0,
  parameter ADDRESS_BITS  = $clog2(WORDS)
) (
  input  [PORTS-1:0]              CLK,
  input  [PORTS-1:0]              MEN,
  input  [PORTS-1:0]              WEN,
  input  [PORTS-1:0]              REN,
  input  [PORTS*ADDRESS_BITS-1:0] ADDR,
  input  [PORTS*BITS-1:0]         DIN,
  output [PORTS*BITS-1:0]         DOUT,
  input  [PORTS*BITS-1:0]         BM,
  input  [PORTS-1:0]              BIST_CLK,
  input  [PORTS-1:0]              BIST_EN,
  input  [PORTS-1:0]              BIST_MEN,
  input  [PORTS-1:0]              BIST_WEN,
  input  [PORTS-1:0]              BIST_REN,
  input  [PORTS*ADDRESS_BITS-1:0] BIST_ADDR,
  input  [PORTS*BITS-1:0]         BIST_DIN,
  input  [PORTS*BITS-1:0]         BIST_BM
);

  // Contents are left uninitialised on purpose, so a design that reads
  // a word before writing it shows unknown or random data.
  reg [BITS-1:0] memory [0:WORDS-1];

  // ====================================================================
  // Stuck bit for the MBIST fail test
  // ====================================================================

  // +mem_fault=NAME arms every instance whose path contains NAME.
  reg fault_armed = 1'b0;
  reg [ADDRESS_BITS-1:0] fault_address = FAULT_ADDRESS;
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

  // ====================================================================
  // Ports
  // ====================================================================

  genvar port;
  generate
    for (port = 0; port < PORTS; port = port + 1) begin : g_port
      localparam [7:0] LETTER = (port == 0) ? "A" : "B";

      reg [BITS-1:0] read_data;
      reg [BITS-1:0] word;

      // Last access, for the same-address check
      real seen_time = -1.0;
      reg [ADDRESS_BITS-1:0] seen_address;
      reg seen_access = 1'b0;
      reg seen_write = 1'b0;

      // BIST pin select
      wire clock = BIST_EN[port] ? BIST_CLK[port] : CLK[port];
      wire enable = BIST_EN[port] ? BIST_MEN[port] : MEN[port];
      wire write = BIST_EN[port] ? BIST_WEN[port] : WEN[port];
      wire read = BIST_EN[port] ? BIST_REN[port] : REN[port];
      wire [ADDRESS_BITS-1:0] address = BIST_EN[port] ? BIST_ADDR[port*ADDRESS_BITS +: ADDRESS_BITS]
                                                      : ADDR[port*ADDRESS_BITS +: ADDRESS_BITS];
      wire [BITS-1:0] data = BIST_EN[port] ? BIST_DIN[port*BITS +: BITS] : DIN[port*BITS +: BITS];
      wire [BITS-1:0] mask = BIST_EN[port] ? BIST_BM[port*BITS +: BITS] : BM[port*BITS +: BITS];

      assign DOUT[port*BITS +: BITS] = read_data;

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

      // Enables around a change of the BIST select
      // The datasheet forbids any access in the cycle before and after the
      // change. Checks start after 32 edges so a random start is not judged.
      reg bist_select_last = 1'b0;
      reg [1:0] enables_last = 2'b00;
      integer edges = 0;

      always @(posedge clock) begin
        if (edges >= 32 && BIST_EN[port] !== bist_select_last
            && (enables_last != 2'b00 || MEN[port] || BIST_MEN[port]))
          $error("%m: %s_BIST_EN %b to %b with %s_MEN, %s_BIST_MEN %b before and %b%b after the change",
                 LETTER, bist_select_last, BIST_EN[port], LETTER, LETTER, enables_last,
                 MEN[port], BIST_MEN[port]);
        bist_select_last <= BIST_EN[port];
        enables_last <= {MEN[port], BIST_MEN[port]};
        if (edges < 32)
          edges <= edges + 1;
      end

      // Same-address accesses of both ports
      // The macro has no collision handling, so a write on one port and any
      // access on the other to one word in the same cycle is an error.
      if (PORTS == 2) begin : g_collision
        localparam OTHER = 1 - port;

        always @(posedge clock) begin
          seen_time = $realtime;
          seen_address = address;
          seen_access = enable && (write || read);
          seen_write = enable && write;
          if (edges >= 32 && g_port[OTHER].seen_time == seen_time && seen_access && g_port[OTHER].seen_access
              && seen_address == g_port[OTHER].seen_address && (seen_write || g_port[OTHER].seen_write))
            $error("%m: ports A and B access word %0d in one cycle with a write", seen_address);
        end
      end
    end
  endgenerate

endmodule
